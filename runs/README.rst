Runs
====

Every run of the flow that decided something, in order. Slack is at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainties. Up to P7
it uses placement parasitics and ideal clocks, and hold is the worst hold
slack at SS before any hold repair. From C1 on the clocks are propagated and
hold is the worst hold slack over SS and FF, in functional mode. Area is the
standard-cell area that ``report_design_area`` gives (macros excluded) and the
utilization of the core.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 10 8 9 6 18 10

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - 141f958
     - detailed placement
     - -266.9
     - -124,055
     - +12.6
     - not run
     - not run
     - 41,254 um2, 51%
     - ``first_placement.rst``
   * - P2
     - core run A
     - detailed placement
     - -229.9
     - -17,171
     - not read
     - not run
     - not run
     - not read
     - ``core_timing.rst``
   * - P3
     - core run B
     - detailed placement
     - -339.3
     - -22,633
     - +12.4
     - not run
     - not run
     - not read
     - ``core_timing.rst``
   * - P4
     - core run C
     - detailed placement
     - -33.3
     - -217
     - not read
     - not run
     - not run
     - not read
     - ``core_timing.rst``
   * - P5
     - 299830f
     - detailed placement
     - -72.3
     - -978
     - +12.7
     - not run
     - not run
     - 41,506 um2, 51%
     - ``placement.rst``
   * - P6
     - af05907
     - detailed placement
     - +2.1 (-59.1 before repair)
     - 0 (-1,084 before repair)
     - +12.6
     - not run
     - not run
     - 41,489 um2, 51%
     - ``placement.rst``
   * - P7
     - af05907 (flow f89e372)
     - detailed placement
     - +8.6
     - 0
     - +12.5
     - not run
     - not run
     - 41,414 um2, 51%
     - ``clock_tree.rst``
   * - C1
     - af05907 (flow 4a4136a)
     - clock tree and repair
     - -50.7 (-135.8 on the reset input bound)
     - -823
     - -27.3
     - not run
     - not run
     - 45,610 um2, 56%
     - ``clock_tree.rst``
   * - R1
     - af05907
     - global route; detailed route running
     - -56.0 (-157.1 on the reset input bound)
     - -3,160
     - -30.9
     - 0
     - not run
     - 45,610 um2, 56%
     - ``routing.rst``
   * - N1
     - 92de8a9
     - global placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - 38,858 um2 after synthesis, 50.1%
     - ``downstream_code.rst``
   * - N2
     - 1602f4c
     - global route
     - -160.4 (-27.5 on register paths)
     - -21,784
     - -88.9 at FF
     - 0
     - not run
     - 46,032 um2, 56%
     - ``downstream_code.rst``
   * - M1
     - e19b5f2 (flow 664a8eb)
     - synthesis
     - not read
     - not read
     - not read
     - not run
     - not run
     - 38,296 um2 after synthesis, macros included
     - ``mac_port.rst``
   * - S1
     - 1602f4c (flow 15dd822)
     - clock tree and repair
     - -176.6 (a restitched scan input)
     - -10,520
     - +0.95 at FF
     - not run
     - not run
     - 44,819 um2, 55%
     - ``clock_tree.rst``
   * - S2
     - 1602f4c (flow c82825a)
     - clock tree and repair
     - -46.9
     - -1,293
     - -40.8 at FF
     - not run
     - not run
     - 44,732 um2, 55%
     - ``clock_tree.rst``
   * - N3
     - 1602f4c (N2's database; route and later d7ca656)
     - detailed route (first pass only), fill, final, GDS, full sign-off
     - -136.0 (-38.5 in the other ``core_clk`` group), extracted
     - -18,749
     - -102.3 at FF
     - 0 at global route
     - 44,909 router markers
     - 46,032 um2, 56%
     - ``routing.rst``
   * - N4
     - e19b5f2 (flow 699a4d7)
     - global route
     - -117.8 (-32.6 in the other ``core_clk`` group)
     - -4,189
     - -61.2 at FF
     - 0
     - not run
     - 44,568 um2, 55%
     - ``routing.rst``
   * - B1
     - 42765a4
     - synthesis
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read (103,675 cells)
     - ``reset_bridge.rst``
   * - L36
     - df8bdef (36 lanes)
     - detailed placement
     - +1.7
     - 0
     - +12.8
     - not run
     - not run
     - 38,508 um2, 51%
     - ``lanes.rst``
   * - N5
     - e19b5f2 (N4's global placement, flow of this branch)
     - global route
     - -17.5 at repair, -107.4 at global route
     - -179 at repair, -9,240 at global route
     - +4.7 at FF at repair, -26.2 at global route
     - 0
     - not run
     - 44,913 um2, 55%
     - ``clock_tree.rst``, ``scan_enable.rst``
   * - N6
     - 33c9a69 (36 lanes), flow of 03fecce
     - global route
     - +1.3 at repair, -96.5 at global route
     - -7,660 at global route
     - -102.3 at repair, -39.1 at global route
     - 0
     - not run
     - 41,073 um2, 56%
     - ``first_36_lanes.rst``
   * - N7
     - 33c9a69 (36 lanes), flow of 5e37bba
     - global route
     - -9.9 at repair, -34.4 at global route
     - -150 at repair, -4,147 at global route
     - +5.1 at repair, -4.5 at global route
     - 0
     - not run
     - 41,300 um2, 57%
     - ``first_36_lanes.rst``
   * - N8
     - 33c9a69 (36 lanes), N7's placement, flow of 4d4c117
     - detailed route, VT-swap ECO, final, GDS, full sign-off
     - -13.4 at global route, +0.14 final (flow's extraction)
     - -467 at global route, 0 final
     - -9.7 at global route, -28.0 at FF final
     - 0
     - 0 router markers
     - 41,386 um2, 57%
     - ``closure_n8.rst``
   * - N9
     - 33c9a69 (36 lanes), N8's route and fill, flow of 318ec7f
     - ECO (threshold voltage, two sessions), final, GDS, full sign-off
     - -29.1 before the ECO, +10.1 after (flow's extraction)
     - -265.9 before the ECO, 0 after
     - -8.9 (a scan hop at SS)
     - not rerun
     - N8's route, unchanged
     - 41,386 um2, 57%
     - ``closure_n9.rst``
   * - N10
     - 33c9a69 (36 lanes), N8's tree, flow of 585a983
     - global route (tie split, design repair, targeted hold room), detailed route, ECO, final, GDS, full sign-off
     - -22.6 at global route, -8.9 before the ECO, +10.1 final (flow's extraction)
     - -46.5 at global route, 0 final
     - +3.5 at global route, -4.0 at FF final
     - 0
     - 0 router markers (seven passes, 1 h 45 min)
     - 41,681 um2, 57%
     - ``closure_n10.rst``
   * - N11
     - 33c9a69 (36 lanes), N10's route and fill, flow of 41cc984
     - ECO (threshold voltage: skew, setup, slew, hold), final, GDS, full sign-off
     - -8.9 before the ECO, +10.1 final (flow's extraction)
     - -21.7 before the ECO, 0 final
     - +5.0 at FF final
     - not rerun
     - N10's route, unchanged
     - 41,681 um2, 57%
     - ``closure_n11.rst``
   * - N12
     - 4155d92 (36 lanes, MAC slice fix), flow of f1007e2, from synthesis
     - synthesis to GDS, full sign-off
     - -25.6 at global route, -36.2 before the ECO, +10.4 final (flow's extraction), +0.58 at sign-off
     - -241.2 at global route, 0 final
     - -3.1 at global route, +1.83 at sign-off
     - 0
     - 0 router markers (seven passes, 1 h 43 min)
     - 41,652 um2, 57%
     - ``closure_n12.rst``
   * - N13
     - 4155d92, N12's route and fill, ECO and final stage of 59ca325
     - ECO to GDS, full sign-off
     - -36.2 before the ECO, +10.1 final (flow's extraction), +3.04 at sign-off
     - 0 final
     - -19.4 before the ECO, +2.26 at sign-off
     - 0
     - N12's route, unchanged
     - 41,652 um2, 57%
     - ``closure_n13.rst``
   * - N13b
     - 4155d92, N13's ECO database, final stage of 6e5ec55
     - final stage
     - +1.33 (+3.04 at SS one corner a session, as sign-off)
     - 0
     - +4.26 at FF (+2.26 one corner a session, as sign-off)
     - 0
     - N12's route, unchanged
     - 41,652 um2, 57%
     - ``eco_check.rst``
   * - N13c
     - 4155d92, N13's fill, ECO of ad09476
     - ECO, check failed
     - -36.2 before, +10.11 after
     - 0 after
     - -19.39 before, -1.29 at FF after
     - 0
     - N12's route, unchanged
     - 41,652 um2, 57%
     - ``eco_check.rst``
   * - N13d
     - 4155d92, N13's fill, ECO of aa05888
     - ECO, check passed
     - +10.11
     - 0
     - +2.26 at FF
     - 0
     - N12's route, unchanged
     - 41,652 um2, 57%
     - ``eco_check.rst``
   * - U1
     - 4155d92 (N12's synthesis), floorplan sized for 56%
     - scan
     - not run
     - not run
     - not run
     - not run
     - not run
     - 55.82% at the start
     - ``utilization_check.rst``
   * - U2
     - N12's placement, tree stage of 95cd26e
     - tree and repair
     - -31.3 on the through bus's inputs (placement estimate)
     - -955
     - +3.0 (block), +14.4 at FF on those inputs
     - not run
     - not run
     - 56.5%
     - ``utilization_check.rst``
   * - DM1 to DM3
     - 16a26df, b52ab37, 2af57cd (demapper alone, and floorplan)
     - synthesis, floorplan, placement
     - demapper +455.1, +299.9, +285.1 alone
     - not read
     - not read
     - not run
     - not run
     - die 77,106, 75,972, 76,161 um2
     - ``maxlog_demapper.rst``
   * - G1
     - 4155d92, N12's tree, global route of 94267ac (8 threads)
     - global route
     - -27.24
     - not read
     - -18.56 at FF
     - 0
     - not run
     - 5,699 cells added or changed
     - ``threads_slew.rst``
   * - G2
     - 4155d92, N12's tree, global route of 0431c79 (8 threads)
     - global route
     - -27.24
     - not read
     - +10.00
     - 0
     - not run
     - 5,916 cells added or changed
     - ``threads_slew.rst``
   * - G3
     - 4155d92, N12's tree, global route of 7fb23d1 (8 threads)
     - global route
     - -24.5
     - -291.2
     - +10.0
     - 0
     - not run
     - 5,946 cells added or changed, 41,797 um2
     - ``threads_slew.rst``
   * - N14
     - b52ab37 (max-log demapper, DM2), flow of 38c88f0
     - global route
     - -43.09 (through-bus inputs; constraints read after the estimate)
     - -514
     - -9.51 at FF
     - 0
     - not run
     - 42,310 um2, 58%; die 75,972 um2
     - ``maxlog_demapper.rst``
   * - N15
     - 2af57cd, flow of 94f7ad1, clean checkout and empty build folder
     - detailed route, stopped
     - -31.26 (through-bus input)
     - -108.91
     - +8.80 at FF
     - 0
     - not run
     - 42,243 um2, 57%; die 76,161 um2; seven clock pins over the slew limit
     - ``closure_n15.rst``
   * - G15
     - N15's tree, global route of 27831c1 (8 threads)
     - global route, stopped by its clock-pin check
     - -31.26
     - -108.91
     - +8.80 at FF
     - 0
     - not run
     - 13 clock pins over the limit, counted at each corner
     - ``closure_n15.rst``
   * - F15
     - N15's placement, tree and later stages of 27831c1 (ECO stage of the next commit)
     - ECO, stopped by its check
     - -32.75 at global route (through-bus input); -6.23 after the ECO
     - -68.85 at global route
     - +8.24 at FF at global route; +9.83 at SS after the ECO
     - 0
     - 0 markers after seven passes
     - 42,216 um2, 57%; worst clock pin 176.8 ps at global route
     - ``closure_n15.rst``
   * - T15
     - F15's global route, delay-cell trim of 582dea3 (4 threads, no place or route)
     - global route, probe
     - -0.21 (from -32.75)
     - not read
     - +8.24 at FF (unchanged)
     - not run
     - not run
     - 159 delay cells changed; through-bus inputs +24.03 to +39.86 ps of setup
     - ``closure_n16.rst``
   * - N16
     - 2af57cd, flow of 582dea3, clean checkout and empty build folder
     - ECO, stopped by its check
     - -5.03 at global route (BCH syndrome register); +2.19 after the ECO
     - -22.51 at global route
     - +8.98 at FF at global route; -0.01 at FF after the ECO (sign memory write data)
     - 0
     - 0 markers after eight passes
     - 42,215 um2, 57%; die 76,161 um2; 146 delay cells trimmed at global route
     - ``closure_n16.rst``
   * - E16
     - N16's filled layout, ECO of 0b1d70e
     - sign-off: SIGNOFF PASS (27 passed)
     - +2.19 after the ECO (ECO check)
     - 0
     - +3.37 at FF after the ECO (ECO check)
     - 0
     - N16's route
     - one memory clock buffer swapped to SL for hold
     - ``closure_n16.rst``
   * - N17
     - 98b170c (subcarrier port closed at a core reset, flow stages of afbb7ef), clean checkout and empty build folder
     - sign-off: SIGNOFF PASS (27 passed); ``make checks`` fails ``check_utilization`` (start 51.86%)
     - -5.72 at global route (clock gate enable); +10.64 after the ECO
     - -17.95 at global route
     - +10.00 at FF at global route; +5.24 at FF after the ECO
     - 0
     - 0 markers after seven passes
     - 42,172 um2, 57%; die 76,161 um2; 94 delay cells trimmed at global route; 79 swaps in the ECO
     - ``reset_ports.rst``
   * - N18
     - 22f878e (RTL of 98b170c, flow of 3b36472), clean checkout and empty build folder; release 1.3
     - sign-off: SIGNOFF PASS (28 passed; ``--release`` 29 passed); ``make checks`` CHECKS PASS; ``make views_check`` VIEWS CHECK PASS
     - -3.97 at global route (memory write data); +10.6 at sign-off
     - -19.34 at global route
     - +7.74 at FF at global route; +1.9 at FF at sign-off
     - 0
     - 0 markers after seven passes
     - 42,093 um2, 57%; die 75,961 um2; 179 delay cells trimmed at global route; 84 swaps in the ECO
     - ``release_n18.rst``
   * - F1
     - df8bdef (flow 7133b3c, floorplan a7a2772)
     - global route
     - -36.2
     - -2,071
     - -1.6 at FF
     - 0
     - not run
     - 40,757 um2, 56% (51.9% at the start)
     - ``floorplan36.rst``
   * - F2
     - df8bdef (flow 7133b3c, floorplan 9243702)
     - global route
     - -35.0
     - -1,813
     - -32.3 at FF
     - 0
     - not run
     - 40,881 um2, 56% (51.9% at the start)
     - ``floorplan36.rst``

Runs P2 to P4 were made from working copies between commits 141f958 and
299830f, each with the whole RTL resynthesized. P5 failed its first detailed
placement on one long-wire buffer (DPL-0036) and was legalized again with a
larger displacement limit.

C1 and R1 were made on the RTL of af05907 with the flow of this branch; the
slack of C1 is on placement parasitics, that of R1 on global-route
parasitics. Overflow is the global router's total.

S1 and S2 took N2's placed database through the tree and repair stages of
the named flow, which stitch the scan chains again after the tree. Their
slack is on placement parasitics.

L36 is the first 36-lane RTL with nine SRAMs, synthesized at df8bdef and
again at 26269c2 (the same 94,477 cells), then placed with the flow of
26269c2 on 4 threads. Every run before it used 45 lanes and eleven SRAMs.

N5 ran each stage from detailed placement on 3 threads with the scripts of
this branch, and its repair stage and global route twice, once before and
once after the second hold pass. The row gives the second.

F1 and F2 are the 36-lane design with nine memories, whose core is 11% smaller
than the 45-lane one.

Other records: ``schedule.rst`` (the decoder schedule and its cycle figures),
``lanes.rst`` (the lane count), ``floorplan36.rst`` (the 36-lane floorplan,
runs F1 and F2), ``first_36_lanes.rst`` (runs N6 and N7), ``closure_n8.rst`` (run N8, the clock tree's skew and the repair at global route), ``closure_n9.rst`` (run N9, the causes of N8's routing and LVS failures and the ECO), ``closure_n10.rst`` (run N10, repair before detailed routing), ``closure_n11.rst`` (run N11, skew, slew and hold by threshold voltage on the routed layout), ``closure_n12.rst`` (run N12, the MAC slice fix laid out from synthesis), ``closure_n13.rst`` (run N13, skew at each corner in the ECO, and three attempts at a smaller tree), ``views.rst`` (the hand-off views built
from N3 and their checks), ``rtl_check.rst`` (the sign-off rtl check
and the synthesis of register arrays), ``build.rst`` (the stage stamps) and
``threads_slew.rst`` (runs G1 to G3, the thread counts and the slew margin at global route), ``eco_check.rst`` (runs N13b to N13d and E1 to E3, the ECO check and the constraints read after the parasitics), ``utilization_check.rst`` (runs U1 and U2, the utilization check and the through bus's input margin), ``maxlog_demapper.rst`` (runs DM1 to DM3 and N14, the max-log demapper), ``closure_n15.rst`` (runs N15, G15 and F15, the max-log RTL from an empty build folder and the memory clock buffers), ``closure_n16.rst`` (runs T15, N16 and E16, the delay-cell trim at global route and the memory clock buffer swap in the ECO), ``reset_ports.rst`` (run N17, the subcarrier port at a core reset and the skew check in ``make signoff``), ``release_n18.rst`` (run N18, release 1.3), ``soft_bits.rst`` (decoding with the simplified and the max-log soft bits, in
the model).
``signoff.csv`` is written by the sign-off's ``--record`` (``make signoff``)
and holds the figures of the last full sign-off, run N18's (release 1.3).
