Closure run N9: the ECO on N8's routed layout
=============================================

Run N9 takes N8's detailed route and fill (``5_2_route.odb``,
``6_1_fill.odb``, unchanged) through a new ECO stage and the final stage,
on 8 threads. Every figure rests on the fakerams' typical-only models and is
an estimate.

What N8's sign-off failures came from
-------------------------------------

N8's sign-off found 37,456 router-rule markers and 61 nets without wires,
although the detailed router had ended with none. Three 4 x 4 um windows at
sign-off's marker sites (an M3 corner spacing at 313.1, 25.8 um, an M2
minimum area at 4.6, 109.4 um and an M2 corner spacing at 260.9, 175.6 um)
were checked with the router's own checker (``drt::check_drc -box``) on
each database of the run, and the signal nets with two pins or more and no
wire were counted:

=====================  ===========================  ======================
Database               Markers in the three windows  Nets without a wire
=====================  ===========================  ======================
``5_2_route.odb``      0, 0, 0                       0
``6_1_fill.odb``       0, 0, 0                       0
``6_2_eco.odb`` (N8)   1,707, 2,420, 2,234           61
=====================  ===========================  ======================

So both came from N8's ECO session, which extracted parasitics with OpenRCX,
swapped 24 cells and wrote its database. Sign-off notes that
``extract_parasitics`` drops the router's patches, which is the cause it
gives for the minimum-area markers. Which call of that session removed the
61 nets' wires was not traced; the stages now keep the extraction out of
any session that writes a database, and the ECO fails on any net without a
wire.

N8's worst hold miss at FF was one of those nets. The write-data net
``_135838_`` of the channel buffers, driven by a cell that N8's ECO had
swapped to SLVT, had no wire, so sign-off's SPEF gave it only its two pin
loads (10 fF). On the filled database with the flow's extraction the same
net has 41 fF. The same path, timed at FF alone (``report_checks -to
u_input.u_chanbuf.u_ram_even.u_macro/wd_in[40]``)::

    flow's SPEF of 6_1_fill.odb     _135838_/Y 41.00 fF   slack +47.20 ps
    N8 sign-off's FF SPEF           _135838_/Y 10.00 fF   slack -16.67 ps

A routed ECO
------------

The first new ECO extracted in a session of its own, repaired setup with a
10 ps margin (threshold voltage and sizing; the full sequence stopped on a
rebuffered net, ``RSZ-0074``), repaired hold with 383 delay buffers, and
padded six early clock leaves. The pads put one ``BUFx2`` ahead of each of
six leaf buffers in the gated branch of the ``load_data`` registers; their 76
registers arrived at 572.6 to 575.2 ps at SS against 586.5 ps for the next:
on N8's extraction the spread went from 83.4 to 70.4 ps before routing.
The ECO changed 518 cells and 1,046 nets, and its incremental global route
ended with overflow (``GRT-0116``), which the stage then allowed.

The detailed router, in a session of its own, worked over the whole block
in each pass, and did not converge::

    [INFO DRT-0199]   Number of violations = 5749.   (pass 0, 39 min)
    [INFO DRT-0199]   Number of violations = 4538.   (pass 1, 39 min)
    Metal Spacing     2999   1490  (M1, M2, after pass 1)
    [ERROR DRT-1231] Pin u_core.g_lane\[18\].u_lane.staging_magnitude1\[2\]$_DFFE_PP_/SE does not have access point

The 2,999 M1 spacing markers did not fall in either pass, their cause was
not found, and the peak was 41.8 GB. Routing the ECO's buffers is left to
a later run; the pads are left out with it, so the skew stays as N8's.

The ECO as it stands
--------------------

The ECO stage now chooses threshold-voltage swaps on the extracted
parasitics in one session (``eco.tcl``) and applies them to the filled
database in another (``eco_apply.tcl``), which fails if any net has no wire.
Setup takes faster flavours with a 10 ps margin; hold takes slower flavours
on the cells of each path that misses by less than 5 ps, and a swap is kept
only where that path's hold slack rises and the block's worst setup slack
stays at 2 ps or more (``hold_vt.tcl``)::

    Before the ECO
    worst slack max -29.13
    worst slack min -8.89
    [INFO RSZ-0051] Resized 129 instances: 0 up, 0 up match, 0 down, 129 VT
    Hold by threshold voltage: 5 of 69 swaps kept
    After the ECO
    worst slack max 10.14
    worst slack min -8.89
    ECO swaps applied: 132
    Nets without a wire: 0 before the swaps, 0 after

The hold miss left, -8.9 ps at SS, is a scan hop from a lane register's
``QN`` straight into ``cross_result[26]``'s ``SI``, with no cell between the
flops to swap.

Sign-off
--------

``make signoff`` ran from a clean checkout of 318ec7f beside the locked
limits, over the kept build folder: every stage up to the ECO was reused by
its stamp, and the final stage and the GDS were made again (the final
stage's script had changed since N8). It took 72 minutes on 8 threads. Its
summary, in the order printed::

    PASS  lock, size, structure, design, equiv, bench, coverage, mutants, gatesim
    FAIL  lvs          7 of 8 items passed     (only: nothing fails under the pending row)
    PASS  placement
    FAIL  drc          3 of 4 items passed     (the same)
    PASS  rtl, crossings
    FAIL  grid         7 of 8 items passed     (the same)
    PASS  power
    FAIL  parasitics   3 of 4 items passed     (the same)
    OPEN  electrical   1 of 13 items passed
    OPEN  slack        30 of 36 items passed
    PASS  corners
    FAIL  ir           2 of 3 items passed     (the same)
    PASS  exceptions, constrained, clocks, sdc, macros
    FAIL  routing      6 of 7 items passed     (the same)
    PASS  goals
    FAIL  record       0 of 1 items passed     (the same; 17 figures written)
    SIGNOFF FAIL ds_fec (not signed off): 20 passed; failed: grid, routing, ir, drc, lvs, parasitics, record; open: slack, electrical

Every failure but the two open checks was a row of ``signoff/pending`` that
no longer had anything to cover: routing (0 markers, 0 opens, 0 shorts), LVS
(no open net, no GDS wire missing), DRC on the window sample, grid,
parasitics and IR drop now pass. The rows are removed and
``runs/signoff.csv`` holds this run's figures (its ``--record``).

=========================  ===================================  ==========================
Figure                     N8 sign-off                          N9 sign-off
=========================  ===================================  ==========================
Setup at SS                -4.8 ps, 24 endpoints                +7.7 ps
Hold                       -28.0 ps at FF, -8.9 ps at SS        -8.9 ps at SS, -5.8 ps at FF
Router-rule markers        37,456                               0
Open nets (LVS)            61                                   0
DRC window sample          6 of 8 items fail                    pass
Static IR drop             not measured                         VDD 1.52%, VSS 1.58%
Workload power             150.7 mW                             150.75 mW
Slew over the limit at SS  297 pins                             297 pins
=========================  ===================================  ==========================

The IR drop is static, with ideal supplies on the 32 M7 pin shapes of each
rail, and the power and IR figures rest on the memories' typical-only
models and the specification's memory power: both are estimates.

The 297 slew pins are no longer on unrouted nets. The worst, 5.99 ns at
``u_core.parity_write_block[4]`` D, is one ``TIELOx1`` that drives 176
constant loads across the die (unused memory write-data bits and that
register, 954 fF), because the floorplan stage does not split tie fanout.
The next are register-port nets on ``cfg_clk`` (``u_regs.core_in_reset`` SI
at 0.84 ns, ``cfg_rdata[31]`` QN at 0.76 ns), whose cause was not traced.

Project checks
--------------

``make checks`` after the sign-off of 318ec7f, on N9's final layout::

    [scan] RESULT PASS: 16 chains, 24393 flops, 0 misses
    [reset] RESULT PASS: 3 power-up orders, 9 control outputs, 0 unknown after reset
    [vt] RESULT PASS: SLVT 6.8% within 35%
    [util] RESULT FAIL: utilization 56.7%, 1 misses
    [thru] RESULT PASS: 273 of 273 bits through exactly 2 register stages
    [broadcast] RESULT PASS: 458 nets, 0 misses
    [mac] RESULT FAIL: 14 misses
    CHECKS FAIL: utilization mac

``make skew`` on the final layout with its extraction: 83.4 ps at SS (fails)
and 66.9 ps at FF, N8's tree unchanged. ``make views`` and ``make
views_check`` on the final database: ``VIEWS CHECK PASS`` (LEF 819 pins,
netlist 36 ports, Liberty 84 figures at each of SS, TT and FF, largest
difference 5.4, 3.7 and 2.8 ps).

Release run
-----------

With the stale rows removed and the figures recorded, ``make signoff`` ran
again from a clean checkout of da42b29 beside the locked limits, over the
same build folder: every stage, the final one included, was reused by its
stamp, and the sign-off took 76 minutes on 8 threads. Its figures equal the
first run's, and its verdict line::

    SIGNOFF OPEN ds_fec (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's ``--record`` wrote ``runs/signoff.csv`` again with the same
content.

The release run's ``make checks`` gave the same results as listed above
(``CHECKS FAIL: utilization mac``), and ``doc/stall_broadcast.rst`` is
generated from its ``check_broadcast`` report.
