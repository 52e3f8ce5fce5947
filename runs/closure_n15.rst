Run N15: the max-log RTL from an empty build folder, and the memory clock buffers
================================================================================

Run N15 is ``make signoff`` from a clean checkout of 94f7ad1 (the RTL frozen
at 2af57cd, the flow after the review of release 1.2) with an empty build
folder, at the pinned thread counts. It was meant as release 1.3's run. It
was stopped 13 minutes into the detailed route, because its global route
left six leaf-buffer inputs of ``core_clk`` over the slew limit, which no
later step mends. Run G15 shows the new check at global route failing on
N15's tree, and run F15 takes N15's placement through the corrected tree
stage. Every figure that rests on the fakerams' typical-only models is an
estimate.

Synthesis and outline
---------------------

Cells by class after synthesis, from the synthesis statistics of N15 and
of N12 (release 1.2's RTL, 4155d92):

==============================  ===============  ===============
Class                           N12 (4155d92)    N15 (2af57cd)
==============================  ===============  ===============
Flops                           24,393           24,279
Clock gates                     298              298
Adders and XOR cells            7,134            7,725
Other logic                     39,796           42,229
Buffers and inverters           24,194           24,668
Ties                            2                2
Memories                        9                9
All cells                       95,826           99,210
Standard-cell area              13,579 um2       13,918 um2
==============================  ===============  ===============

N15 has 2,433 more other logic cells, 591 more adder and XOR cells and 114
fewer flops; its demapper's pipeline has seven stages where release 1.2's
had ten. The floorplan stage sized the die at 347.814 x 218.970 um (76,161 um2)
for 52% at the start of placement, as run DM3 predicted, within the goal of
77,000 um2. ``check_utilization`` on N15's databases::

   [util] RESULT PASS: start 51.88% (52% +- 0.14), final 56.6%, 0 misses

(the final figure there is of the tree-stage database, since N15 was not
routed).

Global route
------------

The tree stage made the same four padding passes as N12 (2,296, 1,681,
524 and 0 buffers) and restitched the chains with 2,672 hops between clock
leaves. The global route ended without overflow, with 5,727 cells added or
changed (N12: 4,028), 42,243 um2 of standard cells (57%) and::

   worst slack max -31.26
   worst slack min 8.80
   tns max -108.91

The worst setup endpoints at SS are two through-bus inputs
(``u_thru.stage1_data[72]`` -31.26 ps, ``[46]`` -10.49 ps), then
``u_core.u_output.pending[438]`` (-7.44 ps), ``u_bch.stored_count[3]``
(-6.01 ps) and ``u_input.u_transposer.residue[1][0]`` (-5.16 ps). The
stage's report ended::

   Pins within 41% of the slew limit or 20% of the capacitance limit: 0 data pins, 22 clock pins
   clkbuf_leaf_103_core_clk_regs/A       320.00  392.33  -72.33 (VIOLATED)
   clkbuf_leaf_98_core_clk_regs/A        320.00  385.28  -65.28 (VIOLATED)
   clkbuf_leaf_99_core_clk_regs/A        320.00  383.74  -63.74 (VIOLATED)
   clkbuf_leaf_102_core_clk_regs/A       320.00  380.03  -60.03 (VIOLATED)
   clkbuf_leaf_101_core_clk_regs/A       320.00  378.32  -58.32 (VIOLATED)
   clkbuf_leaf_44_core_clk_regs/A        320.00  333.43  -13.43 (VIOLATED)
   clkbuf_leaf_46_core_clk_regs/A        320.00  323.79   -3.79 (VIOLATED)

at FF (the same pins read 368.1 to 380.7 ps at SS), and the flow went on
into the detailed route. The stage counted clock pins
near the limit but did not stop on them. On N12's layout the extraction
read the clock pins within 2.4% of the global-route estimate
(``threads_slew.rst``), the ECO keeps every clock cell dont_touch, and its
check stops on a slew violation, so N15 would have stopped at the ECO after
about two hours of detailed routing. It was stopped in the detailed route.

Cause
-----

All seven pins are loads of one net, ``clknet_4_13__leaf_core_clk_regs``,
driven by ``clkbuf_4_13__f_core_clk_regs`` (a BUFx24 at 246.6, 151.7 um).
Its twelve loads are eleven leaf buffers, the tree builder's dummy load
``clkload10`` beside the driver, and ``memory_clock_3``, the buffer that the
tree stage put at ``u_core.u_magnitude``'s clock pin (276.3, 216.3 um). The
leaf buffers lie in three groups: west (193 to 203 um, 129 to 196 um), north
(222 to 233 um, 203 um) and east (274 to 299 um, 121 to 139 um). A session
on N15's ``5_1_grt.odb`` read the driver's output slew at 29.8 ps and its
loads at 380.7 ps (``clkbuf_leaf_103``), 327.9 ps (``clkbuf_leaf_44``) and
282.1 ps (``memory_clock_3``), on 62.8 fF of wire. The placement estimate on
``4_cts.odb`` had read the same loads at 135.3, 121.2 and 115.3 ps on
57.2 fF: nearly the same wire, differently shaped.

The net's global-route guides show the shape. From the driver the route runs
north on M5 to 203 um, east on M4 to the memory buffer's column at 276 um,
and back south on M5 from 203 to 125 um beside the memory to the east group;
the west group hangs from the northern trunk as well. The memory buffer's
65 um at the top of the die drew the whole net into one trunk past it, so
the east leaves sit at the end of about 160 um of wire instead of 55 um.
No other clock net comes near: over all of N15's clock nets the next worst
load at global route read 153.2 ps, and the widest net after this one spans
172 um (half perimeter) with 89.5 ps.

Fix
---

The tree stage now places each memory's clock buffer beside the leaf buffer
whose input net it hangs from, so that the wire to the memory's clock pin is
the buffer's own net (``flow/scripts/cts.tcl``). The earlier choice, a
buffer at the clock pin, came from run N7, where the memory on the leaf net
itself slowed the leaf's flops; a buffer of its own still keeps the memory's
wire off the leaf's flops. On N15's ``4_cts.odb``, with the nine memory
buffers moved beside their leaf buffers and legalized, a global route of
the whole design read::

   clknet_4_13__leaf_core_clk_regs   clkbuf_leaf_53_core_clk_regs/A              157.4
   clknet_4_10__leaf_core_clk_regs   clkbuf_leaf_136_core_clk_regs/A             147.3
   memory_clock_7_out                u_input.u_profile.u_ram_high.u_macro/clk    139.6

(worst load of each net, ps at SS), with ``memory_clock_3_out`` at
106.2 ps. The memories' wires are now up to 64.9 um behind a BUFx8
(``u_input.u_profile.u_ram_high``).

The global-route stage now stops, after writing ``5_1_grt_failed.odb``, on
any clock pin over its slew or capacitance limit at either corner
(``flow/scripts/global_route.tcl``), since nothing after it mends one.

Run G15 (check on a bad input)
------------------------------

G15 runs the global-route stage of 27831c1, with the new check, on N15's
``4_cts.odb`` (8 threads, the pinned count, so that it repeats N15's stage).
It repeated N15's figures (5,727 cells added or changed, the same 22 clock
pins within the margin) and stopped::

     fast max_slew        clkbuf_leaf_103_core_clk_regs/A                392.33 of  320.00
     fast max_slew        clkbuf_leaf_98_core_clk_regs/A                 385.28 of  320.00
     ...
     slow max_slew        clkbuf_leaf_101_core_clk_regs/A                368.05 of  320.00
   Error: global_route.tcl, 346 13 clock pins over the slew or capacitance limit at global route (database in 5_1_grt_failed.odb)

The 13 are seven pins at FF and six at SS, each pin counted at each corner
where it is over. The stage took 56 minutes, so N15 would have stopped
there instead of after the detailed route.

Run F15 (the fixed tree on N15's placement)
-------------------------------------------

F15 takes N15's synthesis and placement (the same inputs as in a clean
build of the fixed commit, whose stages up to detailed placement are
unchanged) through the tree stage of 27831c1 and the stages after it, at
the pinned thread counts.

The tree stage hung the nine memory buffers 2.9 to 64.9 um from their
memories' clock pins (``u_core.u_magnitude``: 57.8 um) and otherwise
repeated N15's tree: the same four padding passes within 6 buffers
(2,299, 1,687, 524, 0), 2,672 hops between clock leaves, and after the
tree's repair setup -30.29 ps and TNS -609.91 ps as in N15, hold +1.06 ps
(N15: -0.78 ps). The global route ended without overflow, with 5,205 cells
added or changed (N15: 5,727), 42,216 um2 of standard cells (57%),
1,336,777 um of wire, and::

   Pins within 41% of the slew limit or 20% of the capacitance limit: 0 data pins, 0 clock pins
   worst slack max -32.75
   worst slack min 8.24
   tns max -68.85

(N15: 22 clock pins within the margin, seven over the limit, and TNS
-108.91 ps). The worst clock pin at global route, in a session on F15's
``5_1_grt.odb``, is ``clkbuf_leaf_53_core_clk_regs/A`` at 176.6 ps at SS
and 176.8 ps at FF, with ``memory_clock_3/A`` at 176.2 ps.

The through bus's first stage
-----------------------------

Four of F15's five worst setup endpoints at global route are through-bus
inputs (``u_thru.stage1_data[72]`` -32.75 ps, ``[46]`` -9.94 ps, ``[181]``
-5.52 ps, ``[55]`` -4.63 ps), the fifth ``mac_data[24]`` (-4.32 ps). On
``stage1_data[72]`` the stage's two repairs pull against each other. After
the tree's repair its input path holds two HB4xp67 delay cells, and a
session on ``4_cts.odb`` with a global route read +42.54 ps of hold at FF
and -9.79 ps of setup at SS. By the end of the stage the first delay cell
had become a BUFx4 (SL) and a new HB4xp67 stood before it; the step that
made each change (presumably setup repair, then hold repair) was not
traced.
With the constraints read again after the estimate, as sign-off reads them,
the path at the end of the stage has +52.23 ps of hold at FF and -27.91 ps
of setup at SS (-32.75 ps and +54.28 ps with the constraints read before
the estimate, as the stage reads them, so the order of reading explains
about 5 ps of it). The new delay cell has more than the 45 ps of hold that
the ECO's setup step requires before it may swap a delay cell, so the ECO
may mend this path by a swap; F15's ECO below shows what it could do.

Detailed route and ECO
----------------------

F15's detailed route (10 threads) ended with no marker after seven passes
(31,736 after the first; N12: 30,371) in 1 h 58 min, at a peak of 43.3 GB.
On the ECO's extraction, with the constraints read after the parasitics::

   Before the ECO
   worst slack max -20.90
   worst slack min -4.47
   tns max -40.36

The skew step swapped four clock buffers to SL (SS 82.1 to 69.1 ps, FF
68.8 ps). The setup step then read +1.46 ps, but two of its 49 swaps
changed a cell's size: ``input259`` and ``input327``, the BUFx2 at two
through-bus inputs, became BUFx3 (SL), since the ``vt_swap`` sequence also
takes another drive strength. Applied to the filled database they
overlapped the filler beside each, and ``eco_apply.tcl`` stopped::

   input259 (BUFx3_ASAP7_75t_SL) overlaps FILLER_767_5785 (FILLER_ASAP7_75t_L)
   input327 (BUFx3_ASAP7_75t_SL) overlaps FILLER_771_5943 (FILLER_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The ECO stage now undoes each setup swap that changes a cell's size, holds
the cell and runs the setup step again, up to three times
(``flow/scripts/eco.tcl``). Run again on F15's filled layout, it undid the
two and the second setup pass found nothing else on that path::

   Setup swap undone, size changes: input259 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   Setup swap undone, size changes: input327 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   After the ECO
   worst slack max -6.92
   worst slack min 2.08
   ECO swaps: 146 cells

and the ECO check stopped the stage (its own extraction, one corner and
mode a session)::

   [eco_check] func SS setup: worst slack -6.23 ps, 1 endpoints below zero
   [eco_check]   u_thru.stage1_data[46]$_DFFE_PP_/D -6.23 ps
   [eco_check] func SS hold: worst slack 9.83 ps, 0 endpoints below zero
   [eco_check] func SS slew: 0 pins over the limit, nearest _112552_/B 268.86 of 320.00 ps
   [eco_check] RESULT FAIL: func mode at SS, 1 of 4 items violated (setup)
   ...
   ECO check failed, database moved to build/flow/6_2_eco_failed.odb

The other five sessions passed (functional mode at TT and FF, shift mode at
SS, TT and FF); the worst hold was +2.08 ps at FF in functional mode.

So after the tree fix the layout fails on one through-bus input, whose
path carries two HB4xp67 delay cells held through the setup step (under
45 ps of hold each) and a BUFx2 that no swap of the same size speeds up
enough. Slew, capacitance and hold pass at SS. The cause lies before the
detailed route, in the global-route stage's setup and hold repairs on the
through bus's input paths (above); it is not fixed in this record.

Not done
--------

* No sign-off run was made on N15 or F15.
* The fix of the through-bus input paths at global route, and a release
  run from an empty build folder with it, are still to come.

