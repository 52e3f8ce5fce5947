Floorplan for 36 lanes
======================

Runs F1 and F2 take the 36-lane RTL with nine memories (df8bdef) from
synthesis to global route with the floorplan, macro and grid scripts of the
``floorplan`` branch and the placement, tree and routing scripts of main
(7133b3c), on 3 threads. Slack is at SS on global-route parasitics, hold at FF,
in functional mode. The fakerams have a typical view only, so every path
through them is an estimate.

Outline
-------

The core is sized from the synthesized netlist so that the cells after the
scan swap, the taps and the memories fill 52% of it. Hold and tree cells are
left to the whitespace. The scan database of F1 gives these figures:

======================================  ===============
Figure                                  F1
======================================  ===============
Cells after synthesis                   13,453 um2, 24,399 flops
Cells after the scan swap               15,232 um2
Taps                                    199 um2 (0.27% of the core)
Memories                                22,360 um2
Core                                    341.334 x 213.300 um, 72,807 um2
Die                                     345.654 x 217.620 um, 75,221 um2
Starting utilization                    51.9%
======================================  ===============

The die is 1,779 um2 under the limit of 77,000 um2. The floorplan of main, which
plans 1,001 um2 of hold buffers and 609 um2 of tree into the core, asks for
75,389 um2 of core on the same netlist, which at 1.6:1 makes a die of
77,855 um2.

F1
--

The nine memories were placed as the specification's floorplan gives them,
and the grid had its core M5 straps at 10.8 um instead of 5.4 um. On the
45-lane netlist the wider pitch cut the via stacks from the M2 rails to M5 from
35,398 to 17,391 on the same floorplan.

The floorplan check passed on the globally placed database. Region density,
as cells over the area that memories and halos leave free::

     ok    west region (2.2 to 122.5 um): cells 3426 um2 in 13202 um2 free, 26.0%, at most 60%; 56.9% with its memories
     ok    middle region (122.5 to 295.8 um): cells 9563 um2 in 25559 um2 free, 37.4%, at most 60%; 52.4% with its memories
     ok    east region (295.8 to 343.5 um): cells 2441 um2 in 8530 um2 free, 28.6%, at most 60%; 37.8% with its memories

The placer put 1,323 um2 of cells into the corridor between the channel
buffers and bank 0, most of them unnamed logic beside decoder and parity-load
registers, so the west region is over its planned 53% once the memories are
counted. The
global route left no overflow after one extra iteration (27 min 33 s)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              880318        315244           35.81%             0 /  0 /  0
   M3             1424361        554629           38.94%             0 /  0 /  0
   M4             1421745        389014           27.36%             0 /  0 /  0
   M5             1633085        324424           19.87%             0 /  0 /  0
   M6             1392182        116930            8.40%             0 /  0 /  0
   M7             1405065         71495            5.09%             0 /  0 /  0

The router's congestion map (``gui::dump_heatmap Routing`` on
``5_1_grt.odb``, gcells of 0.57 um, memories left out) had 1,508 gcells at 90%
or more, against 2,365 for the 45-lane design of N4. They were on the pin edges of the profile
memories and channel buffers near mid height, and in one block of about
30 x 40 um where the corridor opens east onto the lanes, beside bank 0's pins.
That block held the load's cells at 43% density in the placement.

The worst setup path runs from the transposer's ``data_select`` to the write
data of the south channel buffer (-36.2 ps). Its last buffer drives 37 fF
into two loads with a slew of 296 ps, and the memory's clock arrives 78 ps
before the register's. The buffers are not repaired before the ECO stage. Hold misses by 1.6 ps at
most, on lane delay lines.

Power grid estimate
-------------------

The static drop was estimated with ``analyze_power_grid`` on F1's detailed
placement, at SS with the tool's default activity, placement parasitics and
the fakerams' typical power, fed over the whole M7 strap layer. The worst drop
was local, under the hard-decision memory, in the XOR networks of the BCH
syndrome and Chien search:

==========================================  ================  ===========
M5 straps                                   Worst VSS drop    99.9th pct
==========================================  ================  ===========
5.4 um everywhere (main)                    20.3 mV, 3.22%    13.1 mV
10.8 um everywhere (F1)                     43.8 mV, 6.96%    24.9 mV
10.8 um, 3.6 um in the east region (F2)     15.3 mV, 2.43%    10.1 mV
==========================================  ================  ===========

The grid of F2 therefore adds two M5 straps in each pitch of the east region,
which is the emptiest, and keeps 10.8 um elsewhere. On F2's global-route
database, with the clock tree and hold cells (196 mW in all), the same
analysis gives 4.04% on VDD and 3.91% on VSS at worst. The worst nodes are
again in the BCH's XOR networks, 66 of them over 3%, while the 99.9th
percentile is 18.5 mV (2.9%). The grid therefore does not yet meet 3% in this
estimate. These are estimates: the activity is not the workload's, and
sign-off's IR check has not been run.

F2
--

F2 adds the east straps and a soft blockage over the corridor between the
channel buffers and bank 0, which also covers bank 0's pin channel where the
corridor opens onto the lanes.

==========================================  ==================  ==================
Figure                                      F1                  F2
==========================================  ==================  ==================
Cells in the corridor after placement       1,323 um2           20 um2
West region, cells over free area           26.0%               24.1%
Middle region                               37.4%               36.2%
East region                                 28.6%               35.0%
WNS at SS after the tree and repair         -20.3 ps            -22.7 ps
Worst hold after repair                     +6.0 ps             -17.4 ps
TNS at SS after the tree and repair         -149 ps             -504 ps
Cell and memory area after repair           40,757 um2, 56%     40,881 um2, 56%
Extra global-route iterations               1                   5
==========================================  ==================  ==================

The blockage emptied the corridor as intended. The west and middle regions
lost 242 and 304 um2 of cells, and the east region gained 546 um2. After the tree the worst setup paths in both runs end
on the through bus's first stage, whose inputs have 490 ps of the period
outside the block. In F2 hold repair stopped (RSZ-0064) with the north channel
buffer's write data 17.4 ps short. The cause has not been traced.

At global route F2 also left no overflow, after five extra iterations
(29 min 29 s)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              880371        329467           37.42%             0 /  0 /  0
   M3             1415418        541543           38.26%             0 /  0 /  0
   M4             1415345        402036           28.41%             0 /  0 /  0
   M5             1618332        375317           23.19%             0 /  0 /  0
   M6             1391561        146459           10.52%             0 /  0 /  0
   M7             1405065         69387            4.94%             0 /  0 /  0

==========================================  ==================  ==================
Figure at global route                      F1                  F2
==========================================  ==================  ==================
Overflow                                    0                   0
Gcells at 90% or more, memories left out    1,508               1,292
Of these, at the corridor's east mouth      840                 11
Wire length                                 1,219,781 um        1,275,254 um
WNS at SS                                   -36.2 ps            -35.0 ps
TNS at SS                                   -2,071 ps           -1,813 ps
Worst hold at FF                            -1.6 ps             -32.3 ps
Hold cells                                  6,158               6,606
==========================================  ==================  ==================

The hot block at the corridor's mouth is gone, and the corridor itself now
carries little demand, since the load's wires cross the memories on M5 and M6
(M5 use rose from 19.9% to 23.2%). The remaining hot gcells are on the pin
edges of the profile memories and channel buffers and in small spots inside
the lanes' column. The worst setup paths are the channel buffers' write data
from the transposer (-35.0 ps) and a lane's ``app_out`` register (-34.9 ps).
The worst hold misses are the north channel buffer's write data at FF
(-32.3 ps), where hold repair had stopped. The scripts of the branch build F2.
Its database is the better one for routing, F1's the better one for hold.

Floorplan check
---------------

``make check`` holds the placed design to this floorplan: the nine memories by
wrapper path and master, each in its region with its orientation, pin side,
flush edges, halo and pin channel, the corridor blockage, the through-bus
column, starting utilization within a point of 52%, each region's cell density
at most 60%, the pins, layers and scan chains. It passed on F2's globally
placed database and failed on three bad inputs (the first before the
corridor blockage was checked):

=========================================  ==========================================
Input                                      Failures
=========================================  ==========================================
F1 with bank 0 turned to R0                orientation (pins west) and pin channel
F1 (no corridor blockage)                  corridor blockage
45-lane netlist, eleven memories           memory count, two memories outside the plan
=========================================  ==========================================

``signoff run --early`` on F2's globally placed database passed placement
(taps), constrained, exceptions and sdc (SIGNOFF PARTIAL). It does not judge
the die area goal, which rests on the figures above.

Not run
-------

Detailed route, the ECO, extraction, skew at FF, the project's checks other
than the floorplan check, and sign-off (timing, IR and routing) were not run
on F1 or F2. The clock tree, hold repair and scan restitch are those of main,
not of the ``flowwork`` branch.
