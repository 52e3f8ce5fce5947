Run N16: delay cells trimmed on setup-failing paths at global route, and the release run
========================================================================================

Run F15 (``closure_n15.rst``) routed with no marker, and its ECO stage
stopped on setup at SS on a through-bus input whose path carried whole
HB4xp67 delay cells from the hold repairs before the detailed route. This
record gives the cause, the fix of 582dea3 and its probe on F15's global
route (run T15), and run N16, ``make signoff`` from a clean checkout of
582dea3 with an empty build folder at the pinned thread counts. Every figure
that rests on the fakerams' typical-only models is an estimate.

Cause
-----

The through bus's input budget is 490 ps, counted from the mean clock
arrival at the block's registers. At SS that arrival, late-derated, is
630.87 ps on F15's layout against 546.54 ps, early-derated, at the clock pin
of ``u_thru.stage1_data[72]``, so the path from the pin to the first stage
has about 269 ps at SS after the setup time and uncertainty. Hold at FF
needs it to take more than the tree's arrival there, which the repairs meet
with delay cells. Hold repair inserts whole cells, mostly HB4xp67, at 114 to
119 ps each at SS, where a margin of 10 ps at FF is asked. F15's
global-route stage ended with this path (its report, SS)::

   thru_in_data[72] (in)                                   1124.73
   hold17969/Y (HB4xp67_ASAP7_75t_R)       119.47          1244.20
   hold10218/Y (BUFx4_ASAP7_75t_SL)         37.61          1281.81
   input356/Y (BUFx2_ASAP7_75t_L)           25.98          1307.78
   hold10219/Y (HB4xp67_ASAP7_75t_R)       114.35          1422.13
   slack (VIOLATED)                                         -32.75

with +54.28 ps of hold at FF on the same endpoint. ``hold10218`` and
``hold10219`` came from the tree stage's hold repair as two HB4xp67; the
global-route stage's setup repair made the first a BUFx4 (SL), and its hold
repair then put ``hold17969`` before it. The stage's repairs have no step
that gives delay back where hold has more than its margin. Four of F15's
five worst setup endpoints at global route, and its ECO's last miss
(``u_thru.stage1_data[46]``, -6.23 ps), are such paths.

Fix (582dea3)
-------------

After each hold repair in the global-route stage (``repair_hold`` in
``flow/scripts/global_route.tcl``, also in the stage's later repair rounds),
``trim_delay_cells`` (``flow/scripts/hold_trim.tcl``) takes the delay cells
on the worst path of every endpoint under 15 ps of setup and tries each as
BUFx2, HB1xp67, HB2xp67 and HB3xp67 of its own flavour. A master qualifies
when the worst hold slack through the cell's output stays at 10 ps or more
(the hold repair's margin, with the scan hops' extra uncertainty still set)
and no other load of the net that drives the cell drops below 10 ps (or
below its own slack, where that was already lower). Of these it keeps the
slowest that brings the endpoint to 15 ps, else the one with the most setup,
and it moves to the next endpoint once 15 ps is reached. The 15 ps are the
ECO's setup margin (10 ps) and the 5 ps that F15 read between the stage's
order of reading the constraints and sign-off's. The changed cells are
placed and routed with the stage's other changes.

Probe on F15's global route (run T15)
-------------------------------------

T15 read F15's ``5_1_grt.odb`` with its global routes, set the session up as
``repair_hold`` does (scan enable free, delay cells allowed), ran the trim
and read the slack again (4 threads). A first version, which took the most
setup on every cell down to 10 ps of hold and did not look at the driving
net's other loads, brought the worst setup from -32.75 to -0.21 ps but the
block's worst hold from +8.24 to +3.99 ps, so the check of the other loads
and the stop at the target were added. The committed version::

   Delay-cell trim: 282 endpoints under 15 ps of setup, 161 with delay cells
   Delay cells trimmed: 159
   trim took 25 s

==========================  ====================  ====================
Endpoint                    Before (setup/hold)   After (setup/hold)
==========================  ====================  ====================
u_thru.stage1_data[72]      -32.75 / +54.28       +24.03 / +36.59
u_thru.stage1_data[46]      -9.94 / +41.80        +39.86 / +23.87
u_thru.stage1_data[181]     -5.52 / +41.48        +36.72 / +26.99
u_thru.stage1_data[55]      -4.63 / +40.88        +37.41 / +26.50
Worst of the block          -32.75 / +8.24        -0.21 / +8.24
==========================  ====================  ====================

(ps, setup at SS, hold at FF, functional mode, constraints read before the
estimate as the stage reads them). The worst setup left, -0.21 ps, is on a
path with no delay cell. T15 places and routes nothing, so its figures stand
before the stage's last placement and route.

Run N16 to global route
-----------------------

N16 is ``make signoff`` from a clean checkout of 582dea3 with an empty
build folder (``build`` a link to a new folder), started at 22:12 UTC. Its
synthesis, floorplan and global placement logs equal N15's line for line
(apart from times and source paths); its detailed placement mirrored
39,928 cells where N15 mirrored 39,929 (total wire length 995,053.2 against
995,053.1 um), although both ran on the pinned 8 threads. From there the
layouts differ slightly: the tree stage's log equals F15's, and the global
route's first slew repair found 1,152 violations against F15's 1,151. I did
not look for the cause of the one mirrored cell.

The global-route stage ended with no overflow (23.53% of the routing
resources used, M2 39.43%, M3 42.25%), no data or clock pin within the slew
and capacitance margins, 5,346 cells added or changed (F15: 5,205),
42,215 um2 of standard cells (57%), and::

   Delay-cell trim: 283 endpoints under 15 ps of setup, 145 with delay cells
   Delay cells trimmed: 144
   ...
   Delay-cell trim: 119 endpoints under 15 ps of setup, 2 with delay cells
   Delay cells trimmed: 2
   Repair round 1: 159 cells added or changed
   worst slack max -5.03
   worst slack min 8.98
   tns max -22.51

(F15: -32.75, +8.24 and -68.85 ps). The worst setup endpoints at SS are now
``u_bch.u_syndrome.g_syndrome[11].u_carry.value[1]`` (-5.03 ps) and
``[13]`` (-4.60 ps), ``mac_data[24]`` (-4.41 ps), ``mac_data[7]``
(-4.06 ps) and one through-bus input, ``u_thru.stage1_data[77]``
(-2.79 ps); the worst hold is a channel-buffer memory's write data at
+8.98 ps at FF. The stage took 62 minutes on 8 threads.

Detailed route and ECO of N16
-----------------------------

The detailed route (10 threads) ended with no marker after eight passes
(31,881 after the first; F15: 31,736) in 2 h 15 min, at a peak of 42.2 GB.
On the ECO's extraction, with the constraints read after the parasitics::

   Before the ECO
   worst slack max -5.81
   worst slack min -6.14
   tns max -5.81

(F15: -20.90 and -4.47 ps). The skew step swapped three clock buffers to SL
(SS 77.3 to 67.3 ps, FF 61.3 ps), the setup step swapped four cells (one
HB4xp67 with more than 45 ps of hold became a BUFx4 of the same footprint;
no size change to undo), and the hold step kept 110 of 111 swaps, 94 of them
registers from L to R. The ECO then read +2.19 ps of setup and -0.01 ps of
hold, and its check stopped the stage at FF in both modes::

   [eco_check] func FF hold: worst slack -0.01 ps, 1 endpoints below zero
   [eco_check]   u_core.u_sign.u_ram.u_macro/wd_in[181] -0.01 ps
   [eco_check] RESULT FAIL: func mode at FF, 1 of 4 items violated (hold)
   ...
   ECO check failed, database moved to build/flow/6_2_eco_failed.odb

The other four sessions passed (worst setup at SS +2.19 ps, worst hold at
SS and TT +12.52 and +12.30 ps). So N16, the third attempt at a layout of
the frozen RTL from an empty build folder, stopped at the ECO after
4 h 2 min, and ``make signoff`` ended there with no sign-off.

The failing path, read at FF alone on the ECO's extraction (one corner, the
constraints read after the SPEF, as the check reads them)::

   u_core.sign_write_data[181]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)   319.56
   .../QN (SDFHx1_ASAP7_75t_R)                          33.69       353.26
   hold12288/Y (HB4xp67_ASAP7_75t_R)                    56.67       409.92
   _134723_/Y (INVx1_ASAP7_75t_R)                       34.45       444.37
   u_core.u_sign.u_ram.u_macro/wd_in[181]                3.73       448.11
   ...
   clkbuf_4_1__f_core_clk_regs/Y (BUFx24_ASAP7_75t_L)               302.07
   memory_clock_4/Y (BUFx8_ASAP7_75t_L)       26.07 fF  86.28       388.36
   u_core.u_sign.u_ram.u_macro/clk                       6.80       395.16
   library hold time                                    50.00       448.12
   slack (VIOLATED)                                                  -0.01

Every cell of the data path was already at the slowest flavour (R; the hold
step had just moved the register from L), and the path has 640 ps of setup.
The memory's clock buffer, which the tree stage places beside its leaf
buffer (27831c1), drives 26 fF of wire with 86 ps of delay at FF, so the
memory samples late. Seven of the sign memory's write-data pins were among
the eight worst hold endpoints.

Fix (0b1d70e): after the hold step, ``memory_clock_hold_swap``
(``flow/scripts/hold_vt.tcl``) takes each memory input still under 5 ps of
hold and swaps the buffer at that memory's clock pin to the fastest
flavour, with the hold step's rule for keeping a swap (the pin's hold rises,
the total negative hold slack does not fall, the worst setup stays at 2 ps
or where it was). The buffer is released from dont_touch for that swap
alone.

I did not change the global-route stage for these pins. Its hold repair
left the worst memory input at +8.98 ps there, and the extraction read the
same pin group 15 ps lower; a larger hold margin on the memories' clock
pins at global route, as the scan hops between clock leaves have, would
cost no setup on paths with 640 ps to spare, but it changes the layout
from global route on and was not tried.

Run E16: N16's filled layout through the ECO of 0b1d70e
-------------------------------------------------------

E16 copies N16's build folder (its stamps and every database up to the fill
and the ECO's extraction) into a new folder beside a clean checkout of
0b1d70e, so that ``make eco`` reran the ECO stage alone (``Inputs of stage
eco changed``; 19 min on 8 threads). Its skew, setup and hold steps made
the same swaps as N16's, and the new step then kept its one swap::

   Memory clock buffers behind memory inputs under 5 ps of hold: 1
   Memory clock swap kept: memory_clock_4 BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, u_core.u_sign.u_ram.u_macro/wd_in[181] -0.013517 to 5.667550 ps
   After the ECO
   worst slack max 2.19
   worst slack min 3.37
   ECO swaps: 118 cells

and the ECO check passed in all six sessions (func and shift at SS, TT and
FF): worst setup +2.19 ps at SS, worst hold +3.37 ps at FF, +12.52 ps at SS
and +12.30 ps at TT, no slew or capacitance violation. The final stage read
the same +2.19 and +3.37 ps, with 42,215 um2 of standard cells (57%).

``make skew SKEW_INPUT=6_final.odb SKEW_SPEF=build/flow/6_final.spef`` on
E16's final layout::

   late: 23969 registers, insertion 542.9 to 610.1 ps, skew 67.3 ps
   PASS core_clk skew at corner SS
   late: 23969 registers, insertion 344.1 to 405.4 ps, skew 61.3 ps
   PASS core_clk skew at corner FF

``make picture_routed PAGE_RUN=E16 ROUTED_PICTURE=runs/e16_routed.png``
drew E16's signal wires on M5 to M7 over the memories
(``runs/e16_routed.png``).

Sign-off of E16
---------------

``make signoff`` on E16's build folder (a clean checkout of 0b1d70e) ran
the final stage and the GDS, then ``signoff run signoff/ds_fec.toml
--record`` (77 minutes, beside CI and ``make skew`` for part of it)::

   PASS  size, structure, design, equiv, coverage, bench, mutants, gatesim, grid, lvs, drc, rtl, placement, power, macros
   PASS  parasitics, electrical, slack (36 of 36), corners, crossings, ir, exceptions, clocks, constrained, sdc, routing, goals
   SIGNOFF PASS ds_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because that checkout has no lock folder beside
it. From the run's timing reports and ``runs/signoff.csv``:

=========================  ===============================  ===============================
Figure                     N13 sign-off (release 1.2)       E16 sign-off
=========================  ===============================  ===============================
Verdict                    SIGNOFF PASS (28 passed)         SIGNOFF PASS (27 passed)
Synthesis cells (count)    95,817                           99,201
Setup, SS / TT / FF        +3.0 / +121.3 / +176.3 ps        +2.2 / +126.3 / +183.7 ps
Hold, SS / TT / FF         +5.0 / +10.9 / +2.3 ps           +12.5 / +12.3 / +3.4 ps
IR drop, VDD / VSS         1.32% / 1.32%                    2.21% / 2.76%
Workload power             150.11 mW                        150.99 mW
Wire length                1,092,383 um                     1,110,590 um
Die                        75,409 um2                       76,161 um2
=========================  ===============================  ===============================

Setup and hold are the worst of both modes at each corner (shift mode has
the same hold figures). The power, IR and memory-path figures rest on the
fakerams' typical-only models and are estimates. The worst static drop rose
from 1.32% to 2.76% on VSS with the same grid and a similar average drop
(1.40 mV against 1.39 mV); I did not look for where the worst node lies.

E16 is not a release run: its stages up to the fill and the ECO's
extraction are N16's, taken over through the stamps. The release run is
``make signoff`` from a clean checkout with an empty build folder; with the
flow of 0b1d70e it is expected to repeat N16 and E16, apart from the
one-cell difference at detailed placement seen between N15 and N16.

After E16, the keep-or-restore rule that the hold step and the memory clock
step shared line for line became one procedure (``hold_swap_kept``). Run
V16 reran the ECO stage with it on a copy of E16's build folder: the same
118 swaps (``6_2_eco_swaps.txt`` equal) and the same swap lines in the log.

Project checks on E16
---------------------

``make signoff`` then ran ``make checks`` on E16's final layout::

   [scan] RESULT PASS: 16 chains, 24279 flops, 0 misses
   [reset] RESULT PASS: 3 power-up orders, 9 control outputs, 0 unknown after reset
   [vt] RESULT PASS: SLVT 7.3% within 35%
   [util] RESULT PASS: start 51.88% (52% +- 0.14), final 57.3%, 0 misses
   [thru] RESULT PASS: 273 of 273 bits through exactly 2 register stages
   [broadcast] RESULT PASS: 458 nets, 0 misses
   [mac] mac_ready reaches 93 pins of 93 cells through at most 4 logic cells
   [mac] MISS 4 logic cells before mac_data[10]$_DFF_P_ pin D
   ...
   [mac] RESULT FAIL: 18 misses
   CHECKS FAIL: mac

(worst broadcast net ``u_core.sign_select[34]`` at +12.7 ps). ``check_mac``
fails on 18 ``mac_data`` registers (bits 8 to 23, 25 and 26), each with four
logic cells after ``mac_ready`` where the specification allows three. The
same check on the synthesis netlist of the frozen RTL (``1_synth.v``, before
any layout step) finds the same 18 misses, so the extra cell comes from
synthesis, not from repair; on release 1.2's synthesis ``mac_ready``
reached its registers through at most two cells. The max-log RTL did not
change the MAC port slice, so the mapper has restructured it; I did not
trace which cells it chose. This is open: no fix is made here.
