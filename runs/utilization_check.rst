Utilization check and the through bus's input margin
====================================================

The specification sizes the outline so that the cells after scan insertion,
the taps and the nine memories fill 52% of the core when placement starts,
and it places the hold and tree cells in the whitespace, so utilization rises
after the tree. This record covers the check that holds the layout to that
target (runs U1 and N13) and the setup margin of the through bus's inputs on
N13's layout, with a change to the tree stage tried on N12's placement (run
U2). Runs U1 and U2 used 2 threads, the project checks 1.

The utilization check
---------------------

``check_utilization`` held the final layout to 52% plus 2 points. The
allowance stood for about 1,600 um2 of tree and hold cells planned into the
outline, which the specification no longer does, so N10 to N13 failed it at
57.1% while their floorplans met the target. The check now reads two
databases from one build folder: the final layout and the scan stage's
database beside it (``3_scan.odb``), which is the start of placement, after
scan insertion and before global placement. It judges the start of placement
against the specification's 52% and reports the final utilization, its
growth by class and each region's density beside it. It fails when the start
figure is outside the tolerance, when either database is missing, or when
the two differ in core or memory placement, and it no longer fails on region
density, which the floorplan check judges after global placement.

The tolerance comes from the floorplan stage's rounding. The core height is
rounded up to whole rows (r = 0.27 um) and the width, 1.6 times the height,
up to whole sites (s = 0.054 um). The core therefore exceeds the area that
52% needs by less than 2 r / H + s / W of itself, 0.27% for the core of
213.570 x 341.766 um, and the start figure lies at most 0.14 points below
52%. The check computes the band from the rows and the core of the database
and allows it on both sides, because the taps' share is an estimate when
the core is sized (0.31% allowed, 0.27% measured on N12). The derivation
stands in the specification's Floorplan section (Outline).

Run U1 took N12's synthesis through the floorplan, macro, power-grid and scan
stages with a scratch copy of the floorplan script, kept outside the
repository, that sizes the core for 56%::

   Core 67732 um2 needed, 329.670 x 206.010 um given
   Die 333.990 x 210.330 um, 70248 um2
   [util] start utilization 55.82%, specification 52% within 0.14 points (rows of 0.270 um, sites of 0.054 um); floorplan sized for 56%
   [util] MISS start utilization 55.82% outside 52% +- 0.14
   [util] RESULT FAIL: start 55.82% (52% +- 0.14), final 55.8%, 1 misses

The U1 check ran with ``CHECKS_DB`` on U1's scan database, which has no
final layout beside it. On a folder without a scan database, and on N13's
final layout with U1's scan database beside it, the check stopped::

   [util] ERROR database build/missing/3_scan.odb not found
   [util] ERROR the start database's core differs from the final layout's (xMax)

On N13's layout (its ``3_scan.odb`` and ``6_final.odb`` linked into the
build folder) it passes::

   [util] start of placement: cells 15360 um2, taps 199 um2, macros 22360 um2
   [util] start utilization 51.95%, specification 52% within 0.14 points (rows of 0.270 um, sites of 0.054 um); floorplan sized for 52%
   [util] final utilization 57.1% (cells, taps and macros over the core), +3733 um2 since the start
   [util] RESULT PASS: start 51.95% (52% +- 0.14), final 57.1%, 0 misses

==================  =====================  ========================================
Class               N13, start (um2)       N13, final (um2)
==================  =====================  ========================================
Synthesis cells     15,360 (95,817)        15,379 (95,794)
Clock tree          0                      1,728 (7,441, with 114 delay buffers)
Hold cells          0                      935 (9,342)
Repair buffers      0                      828 (4,464)
Port buffers        0                      59 (812)
Scan enable tree    0                      163 (1,296)
Tie cells           0                      2 (45)
Taps                199 (6,826)            199
Memories            22,360 (9)             22,360
==================  =====================  ========================================

Cell counts are in parentheses, and fill and decap cells are not counted.
The regions' density on the final layout is 32.1% west, 45.9% middle and
40.6% east of the free area.

==========================  ==============================  ==============================
Check on                    Before                          After
==========================  ==============================  ==============================
Figure judged               final layout, at most 54%       start of placement, 52% +- 0.14
N13                         FAIL, 57.1%                     PASS, 51.95% (final 57.1%)
U1 (core sized for 56%)     not run                         FAIL, 55.82%
==========================  ==============================  ==============================

``make checks`` ran on N13's final layout in the build folder, with the
final database marked old for every sub-make so that no stage was rebuilt
(``make -o build/flow/6_final.odb checks MAKE='make -o
build/flow/6_final.odb'``, 16 min 38 s, 3.8 GB)::

   [scan] RESULT PASS: 16 chains, 24393 flops, 0 misses
   [reset] RESULT PASS: 3 power-up orders, 9 control outputs, 0 unknown after reset
   [vt] RESULT PASS: SLVT 6.8% within 35%
   [util] RESULT PASS: start 51.95% (52% +- 0.14), final 57.1%, 0 misses
   [thru] RESULT PASS: 273 of 273 bits through exactly 2 register stages
   [broadcast] RESULT PASS: 458 nets, 0 misses
   [mac] RESULT PASS: mac_ready reaches only slice registers, through at most 3 logic cells, and the slice is ungated
   CHECKS PASS

The scan shift took 466 s on 1,766 cycles, SLVT is 8,133 of 119,194
standard cells, the worst broadcast net is ``u_core.u_output.offset[1]`` at
+18.1 ps (483 flops), and ``mac_ready`` reaches 93 pins through at most two
logic cells. The broadcast figures rest on the fakerams' typical-only models
where a net reaches a memory and are estimates.

The through bus's input margin
------------------------------

Sign-off's worst setup on N13 is the through-bus input ``thru_in_side[0]``
into ``u_thru.stage1_side[0]`` at SS (+3.0 ps). Its worst hold at FF
(+2.3 ps) is a lane path, and the through bus's own worst hold at FF is
``thru_in_data[51]`` into ``u_thru.stage1_data[51]`` at +6.6 ps (0.003041
and 0.006556 ns in sign-off's timing facts for these two paths). OpenSTA on
N13's final database with its extracted SPEF, one corner a session and the
constraints read after the parasitics, gives the same figures. At SS
the budget counts from the reference register ``u_core.sign_next[128]``::

              25.4236    0.8654  598.7172 ^ u_core.sign_next[128]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       490.0000 1088.7173 v input external delay
     1.2840   16.4486    2.7394 1091.4565 v thru_in_side[0] (in)
     1.3966   45.3435  115.5525 1207.0090 v hold15644/Y (HB4xp67_ASAP7_75t_R)
     0.7441   34.4231  115.7758 1323.0405 v hold9049/Y (HB4xp67_ASAP7_75t_R)
     2.0771   16.1727   32.4442 1355.5548 v input387/Y (BUFx2_ASAP7_75t_L)
              24.3055    1.1705 1403.6611 ^ u_thru.stage1_side[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                       -17.3359 1359.3253   library setup time
                                   3.0408   slack (MET)

and at FF from ``u_bch.coefficient[81]``::

               9.7119    0.3322  335.3783 ^ u_bch.coefficient[81]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         0.0000  335.3783 v input external delay
     1.0484   17.4414   44.2776  381.3364 v hold13689/Y (HB4xp67_ASAP7_75t_R)
              15.6561    1.3267  378.3170 ^ u_thru.stage1_data[51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         5.6664  391.9834   library hold time
                                   6.5559   slack (MET)

The input path is set by its delay cells, not by its wire or its clock.

* The pin-to-flop distance is 2.4 to 17.4 um (median 7.5 um), and the
  nets of a path add 2.7 to 10.2 ps at SS.
* The first stage is clocked at the mean arrival that the port budgets
  count from. Midway between early and late, its 273 registers average
  559.6 ps at SS against a mean of 558.8 ps, and 356.5 ps at FF against
  361.0 ps. Of the 83.8 ps between the reference register's late arrival
  and the capture register's early arrival at SS, 80.2 ps are the 5% derate
  on the two clock paths, which get no common-path credit on a port path,
  and 3.6 ps are the capture register's own offset from the mean.
* Without delay cells, hold at FF misses by 43 ps on placement estimates at
  the tree stage (38 ps on the extracted layout), from the same derate, 8 ps
  of uncertainty and 5.7 ps of hold time. With the repair's 10 ps margin
  that is more than one HB4xp67 gives at FF (44 ps), so the repair after the
  tree put two on 272 of the 273 inputs, and the global route stage took one
  off 153 of them again.

================================  =======================  ========================
N13, through-bus inputs           two HB4xp67              one HB4xp67
================================  =======================  ========================
Inputs                            111                      162
Delay cells at SS / FF, median    219.4 / 73.2 ps          112.3 / 44.9 ps
Setup at SS, worst                +3.0 ps (``side[0]``)    +54.4 ps
Hold at FF, worst                 +20.4 ps (``valid``)     +6.6 ps (``data[51]``)
================================  =======================  ========================

The one input without a delay cell is ``thru_in_valid`` into the first
stage's clock gate.

The second delay cell buys about 28 ps of hold at FF for about 107 ps of
setup at SS, and that is what leaves the bus's setup margin thin. Clocking
the first stage later would gain 1.5 ps at SS for each ps lost at FF, but
the repair would pay back each ps at FF with 2.5 ps at SS in delay cells.
Clocking it earlier does the opposite. The tree stage now pads the first
stage's clock leaves to 25 ps short of the padding target
(``flow/scripts/cts.tcl``, the padding's ``first_stage_lead``), which keeps
the stage about 27 ps before the mean at SS, inside sign-off's 44.4 ps for
port registers.

Run U2 took N12's placed database through the tree and repair stages with
this change (11 min 34 s and 7 min 18 s, 2.4 GB at most). Its padding
matched N12's except on the first stage's 14 groups (1,954, 1,070 and 186
buffers in the three passes against 1,956, 1,083 and 186)::

   Clock core_clk: 14 groups of the through bus's first stage aimed at 610.5 ps

Both tree-stage databases were timed the same way, one corner a session on
placement estimates with the constraints read after them:

=======================================  =====================  =====================
Tree and repair stages                   N12                    U2
=======================================  =====================  =====================
First stage from the mean, SS            -8.1 to +7.6 ps        -30.7 to +7.8 ps
First stage from the mean, FF            -8.9 to +17.7 ps       -22.0 to +17.9 ps
Inputs with two / one HB4xp67            272 / 0                81 / 191
Input setup at SS, worst / median        -54.4 / -2.5 ps        -31.3 / +58.1 ps
Input hold at FF, worst / median         +26.0 / +43.8 ps       +14.4 / +31.4 ps
Hold from the first stage at FF, worst   +7.6 ps                +10.6 ps
Block setup at SS, worst / total         -54.4 / -1,825.5 ps    -31.3 / -955.4 ps
Block hold at FF, worst                  +3.0 ps                +3.0 ps
Hold cells                               676 um2                658 um2
=======================================  =====================  =====================

At the tree stage the through-bus inputs are the block's worst setup paths
in both runs, and global route repairs them further (N12: from -54.4 ps here
to +3.0 ps at sign-off). The block figures include memory paths and are
estimates where they rest on the fakerams' models.

Not run or not checked
----------------------

* U2 was not taken through global route, detailed route and extraction, so
  the gain at sign-off is not shown. The next layout run from synthesis
  carries the change and gives that figure and sign-off's port-skew item for
  the first stage, which U2 puts 30.7 ps before the mean at SS on placement
  estimates (the bar is 44.4 ps). TT was not timed in U2.
* The 81 inputs that keep two delay cells in U2 still limit the bus's worst
  setup at the tree stage. A larger lead would take the stage nearer the
  port-skew bar, and the choice of delay cell in the hold repair was not
  changed.
* U2 ran on 2 threads and N12's tree stage on 8. Their padding differs only
  on the first stage, but the repair's results were not compared at one
  thread count.
* The tolerance's upper side rests on the tap estimate, not on the rounding.
* N13's figures come from its databases in the build folder as links, and
  the check and ``make checks`` were not run on a layout rebuilt from a clean
  checkout.

Floorplan check in CI
---------------------

The floorplan check that CI runs after global placement compared the
utilization with the target that the floorplan stage records in the
database, so a floorplan sized for another utilization passed it. It now
judges the specification's 52% and fails when the recorded target differs.
On run U1's scan database (sized for 56%) it gives::

   FAIL  floorplan sized for 56.0% (specification 52%)
   FAIL  utilization 55.8% (cells and taps 15552 um2, macros 22360 um2), specification 52% +- 1

and on N13's global placement::

   ok    floorplan sized for 52.0% (specification 52%)
   ok    utilization 51.9% (cells and taps 15558 um2, macros 22360 um2), specification 52% +- 1
   FLOORPLAN CHECK PASS

U1 has no global placement, so the check read its scan database, and its
other lines were not judged.

The first-stage lead taken out
------------------------------

Run N14 (the max-log demapper's RTL to global route, ``maxlog_demapper.rst``)
carried the lead. At the end of its global route, with the constraints read
again after the estimate, the eight worst setup endpoints were all
through-bus inputs, from -28.3 to -43.09 ps at SS. The worst,
``thru_in_data[49]``, still had two HB4xp67 cells (120.2 and 130.3 ps at
SS), and its first-stage register was clocked at 535.7 ps against the
reference register's 642.8 ps. The lead therefore cost these inputs setup
and did not save their hold cells, so it was taken out of the tree stage
again. The through bus's input margin stays as in release 1.2 (+3.0 ps of
setup at SS at sign-off) and is still open.
