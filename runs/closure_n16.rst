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
