Closure run N12: the MAC slice fix, laid out from synthesis
===========================================================

Run N12 takes the RTL with the MAC slice's depth fix (record M2 in
``mac_port.rst``) through every stage from synthesis, with the flow of
N11 and one change at global route (below). Every figure that rests on
the fakerams' typical-only models is an estimate.

Why a new layout
----------------

``check_mac`` failed on the layouts of N8 to N11 with 14 misses (four logic
cells between ``mac_ready`` and each ``mac_info_bits`` register, against
three). The RTL fix changes only the slice, so it needs a new synthesis and
every stage after it.

Synthesis
---------

``make synth`` on the merged RTL (8 threads):

==========================  ==================  ==================
Figure                      N8 to N11           N12
==========================  ==================  ==================
Cells after synthesis       95,725              95,826
Area after synthesis        35,578 um2          35,597 um2
(macros included)
``check_mac`` on it         not run             PASS, at most 2
                                                logic cells
==========================  ==================  ==================

The floorplan stage measured 13,582 um2 of cells, 1,778 um2 of scan growth
(24,393 flops) and 22,360 um2 of memories, and gave the same core as N8:
341.766 x 213.570 um (72,991 um2), die 346.086 x 217.890 um (75,409 um2).

Clock tree
----------

The tree stage ran as in N8. Its padding placed 3,225 buffers on
``core_clk`` in three passes and 5 on ``cfg_clk``; the chains were
restitched with 2,669 hops between clock leaves::

   Clock core_clk: target 635.5 ps, ceiling 669.6 ps, flops from 555.2 to 669.6 ps, 1956 buffers
   Clock core_clk: target 635.5 ps, ceiling 669.6 ps, flops from 580.6 to 668.9 ps, 1083 buffers
   Clock core_clk: target 635.5 ps, ceiling 669.6 ps, flops from 602.5 to 668.9 ps, 186 buffers
   Clock core_clk: target 635.5 ps, ceiling 669.6 ps, flops from 602.5 to 668.9 ps, 0 buffers

The flops' late arrivals at SS on placement parasitics span 602.5 to
668.9 ps, a skew of 66.4 ps (N8's tree, measured the same way on N11's
``4_cts.odb``: 78.1 ps).

A smaller tree, tried and left out
----------------------------------

The tree's cells make the largest share of the growth in utilization after
placement: on N11's final layout 7,407 cells of 1,684 um2 (2.3 points of
the core), 1,147 um2 of it in 2,621 BUFx24 leaf and branch buffers, where
the specification planned about 600 um2. A copy of N12's placed database
went through the tree and repair stages with the tree builder limited to
BUFx4, BUFx8 and BUFx12 and a BUFx24 root (8 threads, the rest of the
stage unchanged):

==========================  ==================  ======================
Figure, tree stage          N12 as built        BUFx4 to BUFx12 list
==========================  ==================  ======================
Clock cells                 7,318               13,789
Clock cell area             1,676 um2           2,064 um2
BUFx24 area                 1,142 um2           589 um2
Padding buffers             3,225               7,610
Flops' spread, SS           555.2 to 669.6 ps   536.0 to 683.6 ps
(before padding)
Skew after padding, SS      66.4 ps             62.2 ps
WNS after repair, SS        -51.8 ps            -65.5 ps
==========================  ==================  ======================

The builder still used BUFx24 above the leaves, and the smaller leaves
spread the arrivals wider, so the padding more than doubled and the tree
grew by 388 um2. The list was not kept.

Skew estimate and extraction (N11's layout)
-------------------------------------------

The late arrivals of N11's 24,092 ``core_clk`` registers at SS were read
three ways on N11's databases, with M5's resistance for the clock wires
where parasitics are estimated:

========================================  ===================  ==========
Parasitics                                Late arrivals        Skew
========================================  ===================  ==========
Placement estimate (``4_cts.odb``)        610.2 to 688.3 ps    78.1 ps
Global-route estimate (``5_1_grt.odb``)   630.2 to 720.1 ps    89.8 ps
Extracted, before the ECO (fill stage)    572.6 to 663.2 ps    90.6 ps
========================================  ===================  ==========

The global-route estimate and the extraction agree within 0.8 ps on skew,
though the estimate puts every register 53.7 ps later on average (standard
deviation 6.7 ps). The placement estimate reads 12.5 ps less skew than the
extraction: register by register, the extraction is 12.3 to 65.4 ps
earlier than the placement estimate. The latest registers in all three are
``u_core.read_position[5]`` to ``[9]`` under ``clkbuf_leaf_41__081199_``,
and the earliest those of lanes 4, 5 and 7 under ``clkbuf_leaf_68__081199_``.

Global route
------------

The stage's first run (8 threads) repaired setup from -59.3 ps to about
-15.8 ps and placed 4,028 new or changed cells, and then its incremental
route stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The full route at the start of the stage had ended with no overflow on
116,436 nets in 33 seconds. The incremental route has a shorter budget for
removing overflow, and wrote no report when it stopped. The stage now ends
the incremental route allowing congestion, writes its report, and routes
every net again with the full budget; that route stops the stage if
overflow remains (commit f1007e2). The stage was run again from the tree's
database. The incremental route again ended with congestion
(``GRT-0115``, now a warning) and, as before, wrote neither overflow
figures nor a report; the full route that followed removed the overflow
in two extra iterations and ended with none on any layer (M2 38.9%, M3
41.2% of their capacity).

=======================================  ==================  ==================
Figure, global-route stage               N11 (N10's stage)   N12
=======================================  ==================  ==================
Setup WNS before repair, SS              -33.6 ps            -59.3 ps
Setup WNS after repair, SS               -22.6 ps            -25.6 ps
Setup TNS after repair, SS               -46.5 ps            -241.2 ps
Hold after repair, FF                    +3.5 ps             -3.1 ps
Scan hops between clock leaves           1,898               1,873
Cells added or changed                   3,588               4,028
Cell area (``report_design_area``)       41,681 um2 (57%)    41,652 um2 (57%)
Overflow                                 0                   0
=======================================  ==================  ==================

The worst setup paths at this stage are the through bus's first register
stage (``u_thru.stage1_data[149]``, -25.6 ps, behind two hold delay cells
on its input port) and ``mac_valid`` (-22.5 ps). The worst hold endpoints
are two demapper registers (-3.1 ps) and three memory data inputs (-2.1 to
-1.1 ps). Detailed routing was started on these figures, since N11 met
setup and hold at sign-off from -22.6 and +3.5 ps here through the
routed parasitics and the ECO's swaps.

Detailed route
--------------

The detailed route (10 threads) ended with no marker after seven passes,
in 1 h 43 min at a peak of 44.2 GB (N10: seven passes, 1 h 45 min, 41.9 GB)::

   [INFO DRT-0199]   Number of violations = 30371.
   [INFO DRT-0199]   Number of violations = 3711.
   [INFO DRT-0199]   Number of violations = 2134.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

ECO and final stage
-------------------

The ECO of N11 ran unchanged on the extraction of the filled layout
(10 threads)::

   Skew by threshold voltage: 24083 registers, latest arrival 558.4 to 655.3 ps, skew 96.8 ps, target 70.0 ps
   Skew by threshold voltage: 28 of 30 swaps kept, latest arrival 558.4 to 628.3 ps, skew 69.9 ps
   [INFO RSZ-0051] Resized 44 instances: 0 up, 0 up match, 0 down, 44 VT
   Slew by threshold voltage: 11 of 11 swaps kept, 0 pins left over the limit
   Hold by threshold voltage: 88 of 88 swaps kept
   ECO swaps: 170 cells

By flavour: 53 R to SL and 30 L to SL (clock buffers, setup and slew),
69 L to R, 17 SL to L and 1 SL to R (hold). Six of the clock-buffer swaps
are in the trunk above lane 23 (``clkbuf_1_1_0_core_clk_regs`` down to
``clkbuf_4_10_0_core_clk_regs``), so they move about half of the registers.

==============================  ==========================  ==========================
Figure                          N11                         N12
==============================  ==========================  ==========================
Setup, SS (final stage)         +10.1 ps                    +10.4 ps
Hold, FF (final stage)          +5.0 ps                     -10.5 ps (see below)
Slew over the limit             none                        none
Cell area                       41,681 um2                  41,652 um2
==============================  ==========================  ==========================

The final stage's hold figure is not sign-off's. Its worst endpoints are
the through bus's first stage (``u_thru.stage1_data[51]`` D, -10.5 ps at
FF), whose input delay counts from a reference register that the SDC
chose when the stage read it, before the extraction was loaded. On the
extraction that register (``u_core.g_lane[12].u_lane.delta_in[0]``) is
clocked at 318.3 ps at FF, where the registers' mean early arrival is
335.8 ps. ``signoff run signoff/ds_fec.toml --only slack`` on the same
final layout (19 minutes) passed all 36 items, with a worst setup slack of
+0.58 ps and a worst hold slack of +1.83 ps. The flow's stages read the
constraints before the parasitics in ``setup.tcl``, which every stage
sources, so a change there reruns the whole flow; it was left for a later
run.

``make skew`` on the final layout with its extraction:

=============  ==================  ==================
Corner         N11                 N12
=============  ==================  ==================
SS, late       68.4 ps             69.9 ps
SS, early      63.4 ps             62.3 ps
FF, late       62.8 ps             83.3 ps (FAIL)
FF, early      55.2 ps             65.8 ps
=============  ==================  ==================

At FF the latest registers are the delay registers of lanes 4 to 6 under
the leaves ``clkbuf_leaf_58__081119_`` to ``clkbuf_leaf_63__081119_`` of
one clock gate (441.5 ps, against 358.2 ps for the earliest); 76 registers
are more than 78 ps after the earliest, all under those six leaves. At SS
the same registers arrive at 622 to 628 ps, near the latest. The ratio of
FF to SS arrival runs from 0.624 to 0.703 over the registers, and that
branch is at the top of it. The ECO's skew step reads the latest arrival
over both corners, which is always SS's, so it never saw the FF spread.

Sign-off
--------

``make signoff`` ran from a clean checkout of d9168c7 beside the locked
limits. Every stage was reused by its stamp, and the sign-off took 63
minutes on 8 threads::

    PASS  lock, size, structure, design, bench, equiv, placement, coverage, mutants, gatesim, lvs, grid, drc, rtl, crossings, power, macros
    PASS  parasitics, electrical, slack (36 of 36), corners, ir, exceptions, clocks, constrained, sdc, routing, goals
    SIGNOFF PASS ds_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===============================  ===============================
Figure                     N11 sign-off                     N12 sign-off
=========================  ===============================  ===============================
Verdict                    SIGNOFF PASS (28 passed)         SIGNOFF PASS (28 passed)
Synthesis cells (count)    95,716                           95,817
Setup, SS / TT / FF        +10.1 ps at SS                   +0.6 / +120.7 / +175.2 ps
Hold, SS / TT / FF         +10.7 / +8.7 / +3.4 ps           +7.1 / +8.9 / +1.8 ps
Slew over the limit        none                             none
Clock skew (sign-off)      75.1 ps                          74.6 ps
Clock slew                 51.7 ps                          47.9 ps
IR drop, VDD / VSS         1.50% / 1.74%                    1.32% / 1.32%
Workload power             150.87 mW                        149.95 mW
Wire length                1,110,890 um                     1,092,383 um
=========================  ===============================  ===============================

Setup and hold are the worst of both modes at each corner; shift mode has
the same hold figures. The worst setup path at SS is a through-bus input,
``thru_in_side[0]`` to ``u_thru.stage1_side[0]`` (+0.6 ps), and the worst
hold path at FF runs from ``u_core.g_lane[13].u_lane.delay[228]`` to
``u_core.g_lane[13].u_lane.app_out[5]`` (+1.8 ps). The through bus's first
stage is clocked late by the tree's padding, and its inputs carry hold
delay cells, so its setup at SS and its hold at FF leave little between
them. The power, IR and memory-path figures rest on the fakerams'
typical-only models and are estimates. ``runs/signoff.csv`` holds the
run's recorded figures.

On the same build, ``make views`` and ``make views_check`` ended
``VIEWS CHECK PASS``: the LEF's 819 pins equal the final DEF's, the
netlist has the RTL's 36 ports, and the Liberty views' 84 port figures a
corner agree with OpenSTA on the routed block within 4.7 ps (SS,
``sc_ready`` output rise), 2.6 ps at FF.

Project checks
--------------

``make checks`` (inside ``make signoff``) on the final layout::

   [scan] RESULT PASS: 16 chains, 24393 flops, 0 misses
   [reset] RESULT PASS: 3 power-up orders, 9 control outputs, 0 unknown after reset
   [vt] RESULT PASS: SLVT 6.8% within 35%
   [util] RESULT FAIL: utilization 57.1%, 1 misses
   [thru] RESULT PASS: 273 of 273 bits through exactly 2 register stages
   [broadcast] RESULT FAIL: 458 nets, 1 misses
   [mac] RESULT PASS: mac_ready reaches only slice registers, through at most 3 logic cells, and the slice is ungated
   CHECKS FAIL: utilization broadcast

``check_mac`` passes for the first time on a layout netlist: ``mac_ready``
reaches its 93 pins through at most two logic cells. Utilization is 57.1%
(clock 7,318 cells, hold 9,342, repair 4,464), with region densities of
32.1% west, 45.9% middle and 40.6% east.

The broadcast check's one miss was ``u_core.update_position[7]`` at
-396.4 ps. In N12 that register ends scan chain 4, so its output also
drives ``scan_out[4]``, whose output budget counts from the registers' mean
clock arrival once the tree is built. The check read the constraints before
it knew that the database had a tree, so the budget counted from the ideal
clock edge, about 596 ps early; the flow's final stage reads the same path
at +199.4 ps. The check now reads the constraints again with the tree
marked built before it propagates the clocks.

``make check_broadcast`` with the fix, on the same final layout::

   [broadcast] propagated clocks (2599 tree buffers), constraints read with the tree built
   kept u_core.update_position[7]            u_core.update_position[7]                       199.4      8      8     0    0  none
   [broadcast] RESULT PASS: 458 nets, 0 misses

The worst net is ``u_core.rotation_high[12]`` at +13.2 ps, as before the
fix. The other checks were not run again; ``make checks`` as a whole now
fails only on utilization.

Open after N12
--------------

* Utilization 57.1% against the check's 54% (``signoff/pending``).
* ``make skew`` at FF, 83.3 ps against 80 ps (``signoff/pending``). A skew
  step per corner is the next ECO change; ``report_clock_latency -scenes
  fast`` reads the FF latencies in the ECO's two-corner session.
* The flow's stages read the constraints before the parasitics, which
  makes the final stage's port-path figures differ from sign-off's (above).
* Sign-off's setup slack is +0.6 ps at SS, on the through bus's first
  stage, which the padding clocks late and whose inputs carry hold delay
  cells.
