Closure run N10: repair before detailed routing
===============================================

Run N10 takes N8's clock tree and its repair (``4_cts.odb``, unchanged)
through a new global-route stage, a new detailed route, fill, the ECO and
the final stage. The global route ran on 8 threads and the detailed route
on 12. Every figure rests on the fakerams' typical-only models and is an
estimate.

What N9's sign-off left, and the causes
---------------------------------------

N9's sign-off left hold and electrical open (``closure_n9.rst``). Their
causes, read from its reports:

* Slew, 297 pins at SS. The worst, 5.99 ns, is the one ``TIELOx1`` of the
  block driving 176 constant loads across the die (954 fF). Most of the
  others are flop outputs whose scan hop the tree stage restitched after
  the design repair of placement, so no stage repaired those nets again
  (``u_regs.core_in_reset`` SI 0.84 ns on a ``cfg_clk`` register hop,
  ``cfg_rdata[31]`` QN 0.76 ns). The global-route stage repaired setup and
  hold only.
* Hold at FF, -5.8 ps on 22 write-data pins of the channel buffer's even
  memory. The memory's clock comes 64 ps after the launching transposer
  register (``memory_clock_5``, a ``BUFx8`` at the end of a register
  branch), the memory asks 50 ps of hold, and the repair at global route
  stopped on these pins because its delay would have broken setup, which
  was -3 ps there at SS.
* Hold at SS in shift mode, -8.9 ps on one scan hop from a lane register's
  QN straight into ``cross_result[26]`` SI, whose capture clock comes
  116 ps after its launch clock on the extracted layout. The repair at
  global route met it with its 10 ps margin on the global routes'
  parasitics.

Changes to the global-route stage
---------------------------------

``global_route.tcl`` now, on N8's tree:

* splits the tie nets before routing: constant loads within 10 um of each
  other, up to 8, share a tie cell at their centre (``repair_tie_fanout``
  stops in this database with a floating-point exception in the placer's
  legality check);
* repairs slew, capacitance and fanout on the global routes' parasitics,
  with 20% margins, before setup and hold;
* repairs setup with an extra 30 ps of setup uncertainty on the nine
  memories' clock pins, so that the memories' inputs get room for hold
  delay;
* repairs hold with 15 ps more uncertainty on the capture clocks of the
  scan hops between clock leaves whose scan input a register of another
  leaf drives directly: 1,898 on N8's tree (hops that the tree's repair had
  already given a delay cell are not among them; the tree stage counted
  2,699 hops between leaves at its restitch, which the script's comment
  quotes);
* places every new and changed cell on free sites with the others locked.

The two uncertainties exist in that session only; the constraints and
sign-off are unchanged.

Global route
------------

The stage's log (``5_1_grt.log``), against N8's run of the former script on
the same tree, both on the global routes' parasitics in functional mode:

==========================  ===============================  =======================================
Figure                      N8                               N10
==========================  ===============================  =======================================
Tie cells                   2                                45
Design repair               none                             782 buffers in 351 nets, 104 resized
Setup repair                42 buffers, 183 resized          40 buffers, 178 resized, 29 removed
Hold buffers                7 (one pass)                     17 delay cells, then 45 buffers
Worst setup at the end      -13.4 ps                         -22.6 ps (TNS -46.5 ps)
Worst hold at the end       -9.7 ps at FF                    +3.5 ps at FF
Overflow                    0                                0
Cell area                   41,386 um2                       41,681 um2
==========================  ===============================  =======================================

The design repair found 417 slew and 36 capacitance violations within its
margins. Setup repair met its target (+0.007 ps with the memories' extra
30 ps) before hold repair; hold repair and the incremental route then left
-22.6 ps, which is left to the ECO's threshold-voltage swaps on the
extracted layout (in N9 they took -29.1 ps to +10.1 ps). The first hold
pass stopped on ``u_thru.stage1_valid`` D at -3.9 ps within its margin
(``RSZ-0064``); the second pass, with plain buffers, met the margin on
every endpoint. The tightest hold endpoints left are the channel buffer's
write data at FF (+3.5 to +8.9 ps on ``u_ram_even`` ``wd_in``), where N8's
stage had left -9.7 ps and N9's sign-off read -5.8 ps. The stage took
34 minutes on 8 threads.

A first version of the stage padded early clock leaves on these
parasitics with the procedure of N9's routed ECO. On them the spread is
80.0 ps with the latest registers single loads of split buffers, and the
load_data leaves that are earliest on the extracted layout are not apart
from the rest (640.3 to 643.0 ps against 643.5 ps and up for the next
leaves); the procedure padded 215 leaves, and was taken out before any
routing. A repair of 20 ps hold margin everywhere found 20,232 endpoints
and was stopped; the targeted uncertainties replaced it.

Detailed route
--------------

The router ran on M2 to M7 with 10 threads and converged in seven passes,
1 h 45 min with a peak of 41.9 GB (``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 30723.   (first pass, 25 min)
    [INFO DRT-0199]   Number of violations = 3459.    (41 min)
    [INFO DRT-0199]   Number of violations = 1982.    (23 min)
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Router markers left: 0
    Total wire length = 1110888 um.
    Total number of vias = 1179012.

A first start on 12 threads held 37.3 GB after 15 minutes, 5 GB above N8's
10-thread route at that point, and was stopped before it could reach the
machine's 47 GB; the route was started again on 10.

ECO and final stage
-------------------

Fill, the ECO's extraction, the ECO and the final stage ran unchanged but
for two more reports in the final stage (electrical, and hold with
``scan_enable`` held at 1). On the flow's extraction (OpenRCX, the kit's
rules), from ``6_2_eco.log`` and ``6_final.log``::

    Before the ECO
    worst slack max -8.88
    worst slack min -4.02
    [INFO RSZ-0051] Resized 63 instances: 0 up, 0 up match, 0 down, 63 VT
    Hold by threshold voltage: 0 of 14 swaps kept
    After the ECO
    worst slack max 10.10
    worst slack min -4.02

The final stage's reports on its extraction:

==============================  =============================================
Figure                          N10, final stage
==============================  =============================================
Setup, SS                       +10.1 ps (``core_clk``)
Hold, FF                        -4.02 ps ``u_magnitude`` memory ``we_in``;
                                -3.02 ps ``u_core.stage[2]`` D; -2.39 ps a
                                transposer store D; -1.59 ps an APP memory
                                ``wd_in``
Hold, SS                        met
Hold with ``scan_enable`` at 1  worst scan hop +38.9 ps at SS, +13.7 ps at FF
Slew over the limit             22 pins, worst 402 ps against 320 ps
                                (``_101686_`` C); six are QN and SI
                                pins of ``u_core.load_capture`` hops
Capacitance, fanout             no violation
Cell area                       41,681 um2
==============================  =============================================

So the scan hop and the channel buffer's write data now meet hold, the
tie net is gone from the slew list, and of the scan hops only those among
the ``u_core.load_capture`` registers remain on it (up to 348 ps at their
SI, from neighbours' QN). The hold endpoints left
at FF met the 10 ps margin on the global routes' parasitics and miss by up
to 4 ps on the extracted layout, an error of 8 to 14 ps between the two for
these paths; the threshold-voltage swaps of the ECO found no slower flavour
that kept setup. The slew pins left are within 20% of the limit on the
global routes and over it on the extraction.

Clock skew
----------

``make skew`` on the final layout with its extraction::

    SS  late: 24083 registers, insertion 572.6 to 663.2 ps, skew 90.6 ps  FAIL
    FF  late: 24083 registers, insertion 371.6 to 441.1 ps, skew 69.6 ps  PASS

The tree is N8's; its clock nets were routed again with the rest. At SS
the earliest register is now a lane register
(``u_core.g_lane[5].u_lane.delay[118]``) and the latest
``u_core.read_position[6]`` (663.2 ps against 656.0 ps in N9). The spread
grew from N9's 83.4 ps.

Sign-off
--------

``make signoff`` ran from a clean checkout of 585a983 beside the locked
limits, over the kept build folder, every stage reused by its stamp; it
took 85 minutes on 8 threads::

    PASS  lock, placement, equiv, bench, crossings, coverage, mutants, gatesim, lvs, drc, rtl, parasitics
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 22 pins over; worst _101686_/C 0.402 ns (at most 0.32)
            fail slew/shift/SS: the same 22 pins
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.004024 ns, u_core.magnitude_write QN to
                 u_core.u_magnitude.u_ram.u_macro/we_in; 15 of 50770 endpoints miss, by 0.02364 ns in all
            fail hold/shift/FF: the same
    PASS  corners, grid, power, exceptions, clocks, constrained, sdc, macros, ir, routing, goals
    SIGNOFF OPEN ds_fec (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===============================  ===============================
Figure                     N9 sign-off                      N10 sign-off
=========================  ===============================  ===============================
Setup                      met, +7.7 ps at SS               met at every corner
Hold                       -8.9 ps at SS, -5.8 ps at FF     met at SS and TT; -4.0 ps at FF
Hold endpoints missing     22 at FF, 1 at SS                15 of 50,770 (FF), 23.6 ps in all
Slew over the limit        297 pins, worst 5.99 ns          22 pins, worst 0.402 ns
Capacitance over           2 pins                           none
Static IR drop             VDD 1.52%, VSS 1.58%             VDD 1.50%, VSS 1.64%
Workload power             150.75 mW                        150.84 mW
=========================  ===============================  ===============================

The IR drop is static with ideal supplies on the M7 pin shapes, and power
and IR drop rest on the memories' typical-only models and the
specification's memory power: both are estimates. The run's ``--record``
wrote ``runs/signoff.csv``. ``make checks`` on N10's final layout was not
run to its end in this session; ``check_utilization`` alone reads 57.1%
(limit 54%).

What is left
------------

The 15 hold endpoints and the 22 slew pins need a few cells on the routed
layout: an ECO that adds them, destroys the touched nets' wires and routes
them in a session of its own, destroying also the wires of any net that the
router then finds without an access point (``DRT-1231``). Skew (90.6 ps at
SS), utilization and ``check_mac`` need a new tree and a new synthesis.
