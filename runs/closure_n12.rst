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
