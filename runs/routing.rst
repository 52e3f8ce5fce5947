Routing
=======

Run R1 routed the repaired clock-tree database of C1 (``clock_tree.rst``)
on M2 to M7 with 8 threads.

Global route
------------

The first global route used these resource reductions, chosen because M2 and
M3 carry the cells' pin access and the local wiring: 0.50 on M2, 0.40 on M3,
0.25 on M4 and M5, and 0.20 on M6 and M7. It needed three extra iterations
to remove overflow, and then left none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              987484        386752           39.17%             0 /  0 /  0
   M3             1573212        547948           34.83%             0 /  0 /  0
   M4             1576826        480018           30.44%             0 /  0 /  0
   M5             1773780        347367           19.58%             0 /  0 /  0
   M6             1546396        243619           15.75%             0 /  0 /  0
   M7             1563453         76930            4.92%             0 /  0 /  0
   Total          9021151       2082634           23.09%             0 /  0 /  0

The congestion picture therefore gives no reason to change the reductions. M7
is almost empty, because the signal nets are short and the supply straps
take its width.

On global-route parasitics the worst setup slack was -157.1 ps (TNS
-3,160 ps) and the worst hold slack -30.9 ps, against -135.8 ps and -27.3 ps
on placement parasitics after the tree. The setup figure includes the reset
input bound of ``clock_tree.rst``, which no repair can meet.

By group and corner, on global-route parasitics in functional mode:

==============  ==============  ==============
Group           SS              FF
==============  ==============  ==============
``core_clk``    setup -56.0     hold -30.9
                hold -15.4      setup +147.8
``cfg_clk``     setup +1,071.8  hold -4.0
                hold +16.3      setup +1,721.2
path delay      -157.1          +92.3
==============  ==============  ==============

The worst setup endpoints are the NW profile memory's address pins
(-56.0 ps), one command register (-55.9 ps) and two clock-gate enables
(-54.7 ps). The memory's clock pin hangs on a leaf 55 um away and arrives
late, and a gate's enable loses the delay of the branch below the gate.

The stage first repaired on these parasitics, as the clock tree stage does.
``repair_design`` put 230 buffers on 100 nets (98 slew and 9 capacitance
violations), and the incremental global route of the nets that the
legalization then moved was still running after 25 minutes, in the maze
router (``GlobalRouter::endIncremental`` under ``mazeRouteMSMDOrder3D``). It
was stopped. The second attempt left out that repair, and then sat in
``check_antennas`` for over 25 minutes on a kit that has no antenna rules
and no diode cell (``GRT-0246``), and was stopped too. The stage as committed
routes, skips antenna repair when the libraries hold no diode cell (it says
so in its log), and leaves the timing repair after routing to the ECO stage
on extracted parasitics. It took 13 minutes, and gave the congestion and
slack figures above.

Detailed route
--------------

The first detailed route stopped at once, because this OpenROAD refuses the
router's own layer options (``DRT-0509``); the stage now takes the layers
that the setup sets. The second started at 01:47 on 8 threads, at most 30
search and repair passes. Its first pass alone was 60% done after 29.5
minutes, with 13,830 markers and 32 GB in use::

   Completing 60% with 13830 violations.
   elapsed time = 00:29:31, memory = 32003.16 (MB).

A routing run of another build on the same machine was ended by the
out-of-memory handler beside it. At this pace the route needs a few hours,
so the ECO and sign-off on a routed layout wait for it. No routed database, marker count, GDS of a
routed layout or layout picture exists yet.

Dry run of the later stages
---------------------------

To try fill, the final stage, the GDS merge and sign-off before routing
ends, the globally routed database was taken through them in a scratch
folder (``build/scratch``) on two pinned cores. Fill first stopped without
fillers of each threshold::

   [ERROR DPL-0050] No fillers found for RVTN.

With fillers of all three it placed 1,100,510 cells. The GDS merge took 22 s
and left only the fakerams empty, as they ship no GDS. Sign-off on that
layout (``signoff run signoff/ds_fec.toml -D layout=build/scratch``) passed
design, size, bench, coverage, macros, grid and placement, and failed routing
and lvs on the open nets, as it must. Every check that reads the final
netlist stopped on one name::

   ERROR: Cannot add cell `\clock_pad10000' because a signal with the same name was already created

The clock padding had given each buffer and its net the same base name. The
tree stage now names them apart, and the final stage renames any net that
shares an instance's name (5,900 on this database, whose tree predates the
change). The timing checks could not run without routed nets. Gatesim passed
on the synthesized netlist and failed on the final one for the same name.

With the nets renamed, ``--only structure,crossings`` read the final
netlist and failed on three findings that the layout does not cause:

* ``cfg_addr[0]`` and ``cfg_addr[1]`` are unread inputs with no ``[[allow]]``
  entry.
* The 16 ``scan_out`` nets have drivers that can fight, by the structure
  check's rule.
* One crossing has no entry, from ``u_core_reset.g_copy[4].reset_copy``
  (``core_clk``) to ``u_regs.u_core_reset_sync.meta`` (``cfg_clk``); the
  entry for ``core_reset`` matches no crossing under the synthesized names.

Not run: detailed routing to the end, the ECO, extraction of a routed
layout, routed skew and hold, IR drop, DRC on a routed GDS, the views on a
routed layout, and a full sign-off run on one.

Detailed route and sign-off of the frozen RTL (N3)
--------------------------------------------------

Run N3 takes N2's globally routed database (the RTL of 1602f4c, flow scripts
of a17a16c up to global route) through detailed route, fill, the final stage
and the GDS merge with the scripts of d7ca656, on 8 threads. The ECO stage
was left out (``FINAL_INPUT=6_1_fill.odb``).

The first detailed route, with 30 search and repair passes allowed, finished
its first pass after 1 h 39 min with 44,909 markers and 41.2 GB at its peak.
Its second pass was 10% done after 16 minutes, so the run could not end
within hours, and it was stopped. The stage now takes the number of passes
from ``ROUTE_END_ITER``, and N3 was routed again with ``ROUTE_END_ITER=0``:
one pass, 1 h 41 min wall time, 42.2 GB, the same 44,909 markers::

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing   64    903      0   2481      0   1304      0    500
   Recheck         57  11055      0   6923      0   1688      0    349
   Short            0   2525     84    711     32   1057     94    458
   eolKeepOut       0   8034      0    945      0   1900      0    264

Most markers sit on M2 and M3, where the pin access and the local wiring
run. The layout is therefore routed but not clean, and every figure below
that rests on the wires (extracted slack, skew, LVS, DRC) carries the
shorts. The cure is a less crowded placement: fewer hold cells (run S2 and
N4 cut them by more than half) and a lower density, not more router passes.

The final stage, on OpenROAD's own extraction, reported WNS -136.0 ps at SS
(-38.5 ps in the other ``core_clk`` group), TNS -18,749 ps and worst hold
-102.3 ps at FF, with 46,032 um2 of cells (56%). ``make skew`` on the
extracted layout failed at both corners (SS late 579.9 to 714.1 ps, skew
134.3 ps, limit 80).

The full sign-off run (``signoff run signoff/ds_fec.toml --record``) ran on
this GDS from a checkout of 6531f4a, whose RTL is the frozen one, in both
modes at every corner:

=============  =======  ====================================================
Check          Verdict  Finding
=============  =======  ====================================================
design, size   pass
bench          pass     15 of 15 items
coverage       pass     no exclusion of the project's own
mutants        pass     the 3 known survivors
gatesim        pass     22 of 22 runs, synthesized and final netlists
equiv          pass     final netlist against synthesis, scan_enable 0
crossings      pass     8 of 8 entries
placement      pass
grid, macros   pass
corners        pass
parasitics     pass
sdc            pass
constrained    pass
exceptions     pass
structure      fail     16 scan_out nets with two drivers (N2's stitch)
rtl            fail     570 of 27,874 registers differ, 255 unpartnered
lvs            fail     1,851 shorts from the route markers
drc            fail     18 of 21 rules on the window sample
electrical     fail     28,191 pins over slew, nearly all scan_enable loads
slack          fail     setup -144.2 ps (mac_ready), hold -102.3 ps (FF)
clocks         fail     clock slew 140.5 ps at TT on 268 pins (limit 60)
power, ir      error    the locked power table names fakeram7_256x32
routing        fail     4 of 43 items; spacing, cut and short rules on the
                        route markers, many on scan_enable
goals          pass
=============  =======  ====================================================

The project's checks on the final netlist: ``check_reset`` passed (9
control outputs known after the power-up resets, ``core_rst_n`` released
with ``cfg_rst_n``), ``check_vt`` passed (SLVT 5.6%), ``check_thru`` passed
(273 of 273 bits through two stages), and ``check_scan`` (the double
drivers), ``check_utilization`` (56.3%) and ``check_broadcast`` (3 of 431
nets, worst -11.0 ps) failed. The reset input bound met: the path-delay
group, which holds it, has +410 ps at SS.

Lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (the checkout had no lock folder beside it; the kit has no antenna
rules). The run took 1 h 44 min and ended ``SIGNOFF FAIL``, with 17 checks
passed. Its ``--record`` wrote ``runs/signoff.csv`` (WNS -144.2 ps, hold
-102.3 ps, 103,308 synthesized cells, 1,293,827 um of wire), so the record
check compares later runs with N3.


Tree, repair and global route with the later changes (N4)
---------------------------------------------------------

Run N4 builds the RTL with the MAC port slice (e19b5f2) from synthesis to
global route with the flow of 699a4d7: the scan chains restitched in tree
order after the tree (runs S1 and S2 in ``clock_tree.rst``) and the leaf
padding that pads true leaves only, up to the unpadded tree's latest arrival.
It ran on 4 threads in 1 h 4 min, beside N3's route.

The padding converged in four passes (3,377 buffers), and the restitch left
2,950 of the scan hops between clock leaves. Against N2 on the same kind of
database:

===========================  ==============  ==============
Figure                       N2              N4
===========================  ==============  ==============
Skew at SS, ``make skew``    107.7 ps        81.7 ps (early 77.2 ps)
Hold endpoints before repair 21,826          6,519
WNS at SS after repair       -155.1 ps       -21.8 ps
Worst hold at FF, repair     -53.4 ps        -50.3 ps
WNS at SS, global route      -160.4 ps       -117.8 ps
TNS at SS, global route      -21,784 ps      -4,189 ps
Worst hold at FF, global     -88.9 ps        -61.2 ps
Global-route overflow        0               0
Cell area                    46,032 um2 56%  44,568 um2 55%
===========================  ==============  ==============

The ``mac_ready`` path no longer leads the list. The worst setup paths at
global route end on lane output registers (``u_core.g_lane[18].u_lane.app_out[3]``),
and the worst hold misses are the channel buffer's write data
(``u_input.u_chanbuf.u_ram_even.u_macro/wd_in[60]``), where hold repair stopped
with RSZ-0064. ``make check_mac`` passed on N4's global-route netlist
(``mac_ready`` reaches 93 slice register pins through at most 3 logic cells,
none behind a clock gate). Skew at FF was not measured for N4, and neither were the
project checks, the scan shift on its netlist or a detailed route.
