Lane count
==========

The decoder runs 36 lanes (``W`` = 10 words a column block) with nine SRAMs
since commit df8bdef, after the RTL freeze. A change after the freeze needs a
recorded reason, which is given below with the figures at 45, 40 and 36
lanes.

Cause
-----

Finding L1: at 45 lanes the block synthesized to 103,808 cells with eleven
SRAMs (run M1), while the requirements plan 36 lanes and nine SRAMs. They
accept 30 to 45 lanes after trial synthesis and take the count nearest the
planned size that meets the throughput of one codeword every 8,400 cycles.

With the downstream code the schedule gives 6,087 cycles a codeword at 45
lanes and 6,841 at 40. The five iterations take ``25 x W x 28`` slots, so 36
lanes were expected near 7,600 cycles, and 30 lanes (``W`` = 12) would need
8,400 slots for the iterations alone, with nothing left for the load and the
drain. At 36 lanes a 252-bit APP word fits one 256x256, so each APP bank
loses its 256x64 half. At 40 lanes the APP word (280 bits) would still need
two macros a bank.

Change
------

Every size that followed from 45 lanes or ``W`` = 8 was rederived:

* the sign memory packs ``256 / LANES`` = 7 slots into a 252-bit word, so an
  iteration of 1,400 slots takes 200 words (five slots a word would need
  280),
* the magnitude memory takes 4 words of 9 lanes a row group, 200 words,
* every layer has one same-word pair, so the core has five lane offsets and
  a 3-bit pair index,
* the lane groups of the freeze and broadcast copies are 9 groups of 4
  lanes,
* the row-group masks of the schedule entries have 10 bits,
* the parity load's cells hold 7 or 8 lanes, and all five words written
  after one channel-buffer word index lie in one parity block,
* the transposer's residue, lane thresholds, pad limits and word counter,
  and the channel buffer's address ``(c / 2) * 10 + m``, follow ``W``.

The generator writes the 36-lane package only. The core stops at elaboration
on a package of another lane count and on a lane count whose words do not
fit the lane groups or the macros, and the parity load and the channel
buffer stop on lane counts that they cannot serve. Each stop was seen on a
bad input: a 40-lane package with the 36-lane schedule and 45 lanes with a
45-lane schedule (decoder unit testbench), 18 lanes (parity load), 30 lanes
(channel buffer, by hand with Verilator), and a 10-bit mask value in a 9-bit
field (generator, by hand).

Figures
-------

Cycles are from the schedule generator's cycle model at df8bdef and from the
testbenches. Cells are from ``make synth THREADS=4``: M1 on e19b5f2 for 45
lanes and L36 on df8bdef for 36 lanes. The 40-lane block was not
synthesized in the flow.

=======================================  ===========  ===========  ===========
Figure                                   45 lanes     40 lanes     36 lanes
=======================================  ===========  ===========  ===========
Cycles a codeword, sustained (model)     6,087        6,841        7,595
Cycles a codeword, sustained (bench)     6,087        6,841        7,595
Lone codeword, load to last decision     6,349        7,134        7,919
(model)
SRAM macros                              11           11           9
Cells after synthesis                    103,808      not run      94,477
Flip-flops                               27,758       not run      24,399
Clock gates                              325          not run      301
Buffers                                  6,534        not run      6,653
Inverters                                19,827       not run      17,308
Other logic cells                        49,351       not run      45,805
Standard-cell area after synthesis       14,901 um2   not run      13,449 um2
Synthesis area with macros               38,296 um2   not run      35,468 um2
=======================================  ===========  ===========  ===========

The bench figures at 45 and 40 lanes are those of the earlier RTL (45 lanes
in the top-level testbench, 40 in the decoder unit testbench). At 36 lanes
the top-level testbench gave ``FIGURE codeword_cycles 7595`` with 0 stall
cycles and 0 bank conflicts on the sustained workload, and a lone codeword
latency of 13,266 cycles (limit 14,000). The scan flops replace the
24,399 flip-flops after synthesis, so the flop count is also the scan count.

Synthesis at 36 lanes gave 9,331 cells fewer than at 45 lanes, which is
9.0%. The requirements' 50,000 cells are an estimate, and the block stays
about twice that size, now under the locked 100,000.

Floorplan
---------

The floorplan and macro stages ran on the L36 synthesis with the macro
column cut to 180 um (84 + 84 um, halos and margin) and APP bank 1 moved
down to the south edge, where its 256x64 half used to be. The stage's own
lines::

  Cells 13453 um2 (24399 flops), scan 1779, hold 1001 (13734 buffers), tree 609, macros 22360
  Core 75389 um2 needed, 347.382 x 217.080 um given
  Regions: west 120.2, middle 165.5, east 61.7 um wide; through-bus column 29.0 um

==========================  ======================  ======================
Figure                      45 lanes (P1 to N4)     36 lanes (L36)
==========================  ======================  ======================
Macro area                  24,116 um2              22,360 um2
Macro column height         222 um                  180 um
Core                        359.5 x 224.6 um        347.4 x 217.1 um
Die                         363.8 x 228.9 um        351.7 x 221.4 um
==========================  ======================  ======================

The die (77,867 um2) is 867 um2 over the goal of 77,000 um2. At 52% the goal
leaves about 16,400 um2 for cells, scan, hold buffers and the clock tree,
and the stage plans 16,842 um2, of which 1,610 um2 are its hold and tree
allowances. The outline is therefore left to the floorplan work, which sets
those allowances.

Placement
---------

L36 went on through scan insertion, global and detailed placement at
26269c2, whose synthesis gave the same cells (ideal clocks, placement
parasitics). The scan stage made 15 chains
of up to 1,606 ``core_clk`` flops and one of 310 ``cfg_clk`` flops, and the
floorplan check passed after global placement::

  ok    utilization 50.1% (cells 15443 um2, macros 22360 um2), at most 52% before hold repair
  ok    9 memories placed, 9 planned
  ok    west region (2.2 to 122.4 um): 3449 um2 of cells in 13332 um2 free, 25.9%
  ok    middle region (122.4 to 287.8 um): 9239 um2 of cells in 24262 um2 free, 38.1%
  ok    east region (287.8 to 349.5 um): 2755 um2 of cells in 11751 um2 free, 23.4%
  FLOORPLAN CHECK PASS

``signoff run --early`` on the globally placed database passed placement,
constrained, exceptions and sdc. After detailed placement and repair the
worst setup slack was +1.7 ps with no negative slack, hold +12.8 ps, and the
design area 38,508 um2 (51%).

The broadcast check (``make check_broadcast``) failed on the globally placed
database, before any repair, with 15 of 458 nets missing setup. The worst was
``u_core.sign_select[56]`` at -72.2 ps, through an unbuffered 43.5 fF wire
from the seven-way sign select to lane 34's old-message register. On the
repaired detailed placement it passed::

  [broadcast]   u_core.freeze_control                       1 nets     152.4 ps   1077 flops
  [broadcast]   u_core.freeze_lane[]                        9 nets     331.4 ps   1280 flops
  [broadcast]   u_core.rotation_high[]                     27 nets      10.4 ps    305 flops
  [broadcast]   u_core.sign_select[]                       63 nets     144.2 ps     23 flops
  [broadcast] RESULT PASS: 458 nets, 0 misses

These slacks use ideal clocks. The clock tree and routing were not run at 36
lanes.

Checks
------

At df8bdef:

* decoder unit testbench (``tests/unit/run_core.sh``): bit-exact against the
  model on every APP read and write of the first two iterations and on the
  hard decisions of every codeword, in the decoder, pairs, shortened, back to
  back, busy and lone cases, and the stall-window schedules at distances 34,
  35 and 36, with the assertion firing at 33,
* parity-load unit testbench at 36, 45, 40 and 30 lanes, and the input,
  BCH and register unit testbenches,
* the model's self-tests and the comparison with GNU Radio's encoders. The
  absent-bit saturation case now holds one bit of each row at -63, so that
  its outcome (35, 7, then negative) no longer depends on the row-group
  order. With -20 that bit turned positive in an earlier row group at 36
  lanes, and the case ended at 0.

The first mutant run at df8bdef caught 27 of 30 and 18 of 20, with a stuck
bit of the parity load's row-order cells among the survivors (mutant 5: lane
5 of the third word written after an even channel-buffer index, LLR bit 3).
The ``bch`` case then got a codeword whose output depends on bit 3 of those
four parity LLRs (fd44e7c), and the mutated bench fails on it::

  ERROR codeword 9 beat 102: expected ... data da34840b3f4d3f5c, seen ... data da34840b3f4d3f1c
  BENCH FAIL: 1 errors in test bch

``signoff run`` at fd44e7c:

=========================================  =====================================
Check                                      Result
=========================================  =====================================
bench, 11 runs                             pass; 7,595 cycles a codeword, 0
                                           stalls, 0 bank conflicts; lone
                                           latency 13,266 cycles
mutants                                    28 of 30 and 18 of 20 caught
coverage                                   98.8% of lines, 96.4% of branches
=========================================  =====================================

Of the four survivors, three are those of the 45-lane RTL (demapper axis
compare, sign-select reset copy, the freeze of lane group 8). The fourth is
the decoder state's low bit stuck at 0 in the output-pass step. It makes the
start state step the output pass, which is never running in that state, so
no test can show it.

Not run at 36 lanes: the clock tree, routing and later stages, the project's
other layout checks, and any simulation of the core at another lane count.
