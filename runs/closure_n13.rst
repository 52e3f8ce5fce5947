Closure run N13: skew at each corner in the ECO, and the utilization attempts
=============================================================================

Run N13 takes N12's detailed route and fill through the ECO and final
stages of 59ca325, whose skew step reads each corner on its own. Nothing
was placed or routed again: the ECO swaps threshold-voltage flavours only.
The section on utilization records three attempts at a smaller clock tree
on N12's placement, none of which was kept. Every figure that rests on the
fakerams' typical-only models is an estimate.

Why a new ECO
-------------

``make skew`` on N12's extracted final layout read 83.3 ps at FF against
the limit of 80 ps (69.9 ps at SS). The ECO's skew step read the latest
arrival over both corners loaded, which is always the SS one, so the FF
spread was never seen. The latest registers at FF were the delay
registers of lanes 4 to 6 under the six leaves ``clkbuf_leaf_58__081119_``
to ``clkbuf_leaf_63__081119_`` of one clock gate.

The skew step per corner
------------------------

OpenSTA's Tcl interface has no per-corner arrival at a pin, but each path
on a pin's vertex carries a tag whose second word names its corner. Read
on N12's final layout with both corners loaded, the latest register's
clock pin gave::

   u_core.g_lane[5].u_lane.delay[172]$_DFFE_PN_/CLK max arrival 627.87 tag 20 slow ^max core_clk ^ (clock prop) ...
   u_core.g_lane[5].u_lane.delay[172]$_DFFE_PN_/CLK max arrival 441.50 tag 28 fast ^max core_clk ^ (clock prop) ...

which are the figures that ``make skew`` reads at SS and FF one corner at
a time (627.9 ps is within 0.5 ps of N12's SS latest, 441.5 ps is its FF
latest). The step (``flow/scripts/skew_vt.tcl``) now:

* reads every register's arrival at SS and at FF from those tags and takes
  the registers more than 70 ps after the earliest at either corner;
* follows each one's clock path from the leaf up through buffers and clock
  gates (a gate's clock comes in on ``CLK``), swapping each cell to SL;
* keeps a swap only where that register arrives earlier at both corners and
  at neither corner does any register arrive before the earliest or after
  the latest;
* tries each cell once.

A first version tried a cell again for every late register below it and
read each corner in a pass of its own over the 24,083 registers (21.7 s a
pass on two threads). It was stopped after 10 minutes with 21 swaps kept,
since its 373 late registers would have taken hours. With one pass for
both corners and each cell tried once, the ECO session took about 9
minutes (N12's: 4).

ECO and final stage
-------------------

``make eco final gds`` on a copy of N12's build folder (8 threads)::

   Before the swaps, corner slow: latest arrival 558.4 to 655.3 ps, skew 96.8 ps
   Before the swaps, corner fast: latest arrival 358.2 to 441.5 ps, skew 83.3 ps
   Skew by threshold voltage: 373 registers beyond the target
   Skew by threshold voltage: 39 of 55 swaps kept
   After the swaps, corner slow: latest arrival 558.4 to 628.3 ps, skew 69.9 ps
   After the swaps, corner fast: latest arrival 358.2 to 429.9 ps, skew 71.8 ps
   [INFO RSZ-0051] Resized 56 instances: 0 up, 0 up match, 0 down, 56 VT
   Slew by threshold voltage: 11 of 11 swaps kept, 0 pins left over the limit
   Hold by threshold voltage: 88 of 88 swaps kept
   ECO swaps: 193 cells

The 39 clock swaps are 7 leaf buffers (four of them the FF-late leaves of
lanes 4 to 6, ``clkbuf_leaf_58``, ``60``, ``61`` and ``62__081119_``), 26
branch and trunk buffers (five of them above those leaves, up to the leaf
that drives their clock gate) and 6 padding buffers; no clock gate swap was
kept. By flavour the ECO made 64 R to SL and 42 L to SL
swaps (clock, setup and slew), and 69 L to R, 17 SL to L and 1 SL to R
(hold).

==============================  ==========================  ==========================
Figure                          N12                         N13
==============================  ==========================  ==========================
Skew swaps kept                 28 of 30 (SS read only)     39 of 55 (SS and FF)
Skew after the step, SS         69.9 ps                     69.9 ps
Skew after the step, FF         not read                    71.8 ps
Setup, SS (after the ECO)       +10.4 ps                    +10.1 ps
Hold (after the ECO)            -1.00 ps                    -0.94 ps
ECO swaps                       170                         193
==============================  ==========================  ==========================

The skew step's script changed once more after this run (its opening
comment only), so ``make skew`` ran the ECO, final stage and extraction
again before measuring. The rerun wrote the same 193 swaps, byte for byte,
at the same thread count.

As in N12, the final stage reports a hold miss on the through bus's first
stage at FF (``u_thru.stage1_data[51]`` D, -13.85 ps, N12: -10.5 ps),
because the flow reads the constraints before the parasitics and chooses
the port budgets' reference register on unannotated delays. ``signoff run
signoff/ds_fec.toml --only slack`` on the layout (19 minutes) passed with
a worst setup slack of +3.0 ps and a worst hold slack of +2.3 ps::

   figures: period_ns=0.8888 setup_slack_ns=0.003041 hold_slack_ns=0.002264

``make skew SKEW_INPUT=6_final.odb SKEW_SPEF=build/flow/6_final.spef`` on
the final layout:

=============  ==================  ==================
Corner         N12                 N13
=============  ==================  ==================
SS, late       69.9 ps             69.9 ps (PASS)
SS, early      62.3 ps             63.0 ps
FF, late       83.3 ps (FAIL)      71.8 ps (PASS)
FF, early      65.8 ps             62.2 ps
=============  ==================  ==================

At FF the latest register is now ``u_core.g_lane[23].u_lane.app_out[5]``
(429.9 ps) and the earliest is unchanged (``u_input.u_transposer.tail_count[0]``,
358.2 ps).

Sign-off
--------

``make signoff`` ran from a clean checkout of 59ca325 on the build folder
of this run. Its stamps matched, so only the GDS was written again (the
final database was newer), and the sign-off took 62 minutes on 8 threads,
with the continuous-integration run of the same commit (4 threads) and
``make views`` beside it for part of the time::

    PASS  lock, size, structure, design, equiv, bench, coverage, crossings, placement, gatesim, grid, mutants, lvs, drc, rtl, power, macros
    PASS  electrical, parasitics, slack (36 of 36), corners, constrained, exceptions, clocks, sdc, ir, routing, goals
    SIGNOFF PASS ds_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===============================  ===============================
Figure                     N12 sign-off                     N13 sign-off
=========================  ===============================  ===============================
Verdict                    SIGNOFF PASS (28 passed)         SIGNOFF PASS (28 passed)
Synthesis cells (count)    95,817                           95,817
Setup, SS / TT / FF        +0.6 / +120.7 / +175.2 ps        +3.0 / +121.3 / +176.3 ps
Hold, SS / TT / FF         +7.1 / +8.9 / +1.8 ps            +5.0 / +10.9 / +2.3 ps
Slew over the limit        none                             none
Clock skew (sign-off)      74.6 ps                          67.0 ps
Clock slew                 47.9 ps                          47.9 ps
IR drop, VDD / VSS         1.32% / 1.32%                    1.32% / 1.32%
Workload power             149.95 mW                        150.11 mW
Wire length                1,092,383 um                     1,092,383 um
=========================  ===============================  ===============================

Setup and hold are the worst of both modes at each corner; shift mode has
the same hold figures. The worst setup path at SS is still the through-bus
input ``thru_in_side[0]`` to ``u_thru.stage1_side[0]`` (+3.0 ps); the worst
hold path at FF is still ``u_core.g_lane[13].u_lane.delay[228]`` to
``u_core.g_lane[13].u_lane.app_out[5]`` (+2.3 ps), and at SS it is
``u_core.fetch_row_group[3]`` to ``u_core.magnitude_read_row_group[3]``
(+5.0 ps). The worst slew at TT and FF is at the input of
``clkbuf_leaf_61__081119_``, one of the FF-late leaves (271 and 285 ps,
limit 320 ps). The power, IR and memory-path figures rest on the fakerams'
typical-only models and are estimates. ``runs/signoff.csv`` holds the run's
recorded figures.

``signoff run signoff/ds_fec.toml --release`` on the same checkout and
build, with the release bars, gave ``SIGNOFF PASS ds_fec: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (65 minutes). The
layout is release 1.2.

On the same build, ``make views`` and ``make views_check`` ended ``VIEWS
CHECK PASS``: the LEF's 819 pins equal the final DEF's, with 32 straps of
each supply on M7, the netlist has the RTL's 36 ports, and the Liberty
views' 84 port figures a corner agree with OpenSTA on the routed block
within 4.75 ps at SS, 3.3 ps at TT and 2.6 ps at FF (each at ``sc_ready``'s
rising output). The early clock-to-output lies up to 34.0 ps (SS), 25.2 ps
(TT) and 20.5 ps (FF) below the late one that the views hold, at
``scan_out[0]``. The pin map generated from the final DEF lists every pin
where N11's did.

Utilization: three attempts at a smaller tree
---------------------------------------------

The final layout's utilization is 57.1% (the ECO changes no cell's
footprint). The check allows 54%, which on the core's 72,991 um2 means
2,263 um2 fewer cells than N12 and N13 have. At the tree stage N12 added
3,074 um2 on top of the placed cells: 1,339 um2 of tree buffers and dummy
loads, 337 um2 of padding buffers, 676 um2 of hold cells and 723 um2 of
repair buffers (the repair buffers come mostly from placement). Three
changes to the tree builder were each run on N12's placed database through
the tree and repair stages, with the rest of the stage unchanged (6 or 8
threads). Skew is ``make skew`` on the tree stage's database, with M5's
resistance for the clock wires.

=============================  ==============  ===================  ====================  =================
Figure, tree and repair        N12 as built    BUFx4 to BUFx12      clusters of up to 25  no dummy loads
stages                                         buffers (N12)        sinks within 60 um
=============================  ==============  ===================  ====================  =================
Tree buffers and dummy loads   1,339 um2       not split            1,053 um2             1,142 um2
Padding buffers                3,230, 337 um2  7,610                5,244, 427 um2        5,444, 397 um2
Tree and padding               1,676 um2       2,064 um2            1,479 um2             1,539 um2
Hold cells (repair stage)      676 um2         not read             709 um2               651 um2
Repair buffers                 723 um2         not read             726 um2               724 um2
Added after placement          3,074 um2       not read             2,914 um2             2,914 um2
Flops before padding, SS       555.2 to        536.0 to 683.6 ps    518.7 to 697.4 ps     547.7 to 667.8 ps
                               669.6 ps
Skew, SS, late                 66.3 ps         62.2 ps (padding's   208.6 ps              137.2 ps
                                               own figure)
Skew, FF, late                 72.8 ps         not read             123.5 ps              86.3 ps
Setup WNS after repair, SS     -51.8 ps        -65.5 ps             -35.1 ps              -49.5 ps
=============================  ==============  ===================  ====================  =================

* BUFx4 to BUFx12 (recorded in ``closure_n12.rst``): the builder still used
  BUFx24 above the leaves, the smaller leaves spread the arrivals wider, and
  the padding more than doubled.
* Clusters of up to 25 sinks within 60 um (``-sink_clustering_size 25
  -sink_clustering_max_diameter 60``, where the builder chose 10 and 50 um
  by itself): about 420 BUFx24 fewer (958 against 1,142 um2), but the
  arrivals before padding spread over 179 ps, the padding grew by 2,014
  buffers, and after its second pass the latest registers arrived at
  798.8 ps (lane 24's delay registers, 811.8 ps by ``make skew``).
* No dummy loads (``-dont_use_dummy_load``; N12's final layout has 1,466
  of them, inverters of about 160 um2 that balance the branches' loads):
  the padding grew by 2,214 buffers, and after its second pass the latest
  registers arrived at 748.5 ps (lane 19's delay registers, 760.1 ps by
  ``make skew``).

No attempt took off more than 161 um2 of the 2,263 um2 needed, and both
builder changes broke skew at the tree stage. In both, the padding's second
pass took registers past the ceiling that it is meant to keep (697.4 and
667.8 ps); the pass caps the number of buffers by the gain a buffer gave in
the first pass, so a group whose first buffer gained little may be padded
far past the ceiling. That cause was not confirmed. Neither change was
kept. Utilization stays open in ``signoff/pending``: the tree, the padding
and the hold cells that the tree's spread brings take the placement from
51.9% to 57.1%, where the check's 54% assumed about 600 um2 of tree and
1,000 um2 of hold cells.

Project checks
--------------

``make checks`` (inside ``make signoff``) on the final layout::

   [scan] RESULT PASS: 16 chains, 24393 flops, 0 misses
   [reset] RESULT PASS: 3 power-up orders, 9 control outputs, 0 unknown after reset
   [vt] RESULT PASS: SLVT 6.8% within 35%
   [util] RESULT FAIL: utilization 57.1%, 1 misses
   [thru] RESULT PASS: 273 of 273 bits through exactly 2 register stages
   [broadcast] RESULT PASS: 458 nets, 0 misses
   [mac] RESULT PASS: mac_ready reaches only slice registers, through at most 3 logic cells, and the slice is ungated
   CHECKS FAIL: utilization

Every check but utilization passes. SLVT is 8,133 of 119,194 standard cells
(N12: 8,110), the 23 more being the ECO's additional swaps to SL. The worst
broadcast group is ``u_core.u_output.offset[]`` at +18.1 ps (N12's worst,
``u_core.rotation_high[]``, is now at +19.0 ps). ``make skew`` passes at both
corners (above). The stall and broadcast page and the pin map are generated
again from this run.

Open after N13
--------------

* Utilization 57.1% against the check's 54% (``signoff/pending``), after
  the three attempts above.
* The flow's stages read the constraints before the parasitics, which
  makes the final stage's port-path figures differ from sign-off's.
* Sign-off's setup slack is +3.0 ps at SS, on the through bus's first
  stage.
