Runs
====

Every run of the flow that decided something, in order. Slack is at SS
(0.63 V, 100 C) with 5% OCV, the specification's uncertainties, placement
parasitics and ideal clocks. Hold is the worst hold slack at SS before any hold
repair. No run has reached global routing or DRC yet, so those columns are
empty. Area is the standard-cell area that ``report_design_area`` gives after
detailed placement (macros excluded) and the utilization of the core.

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

Runs P2 to P4 were made from working copies between commits 141f958 and
299830f, each with the whole RTL resynthesized. P5 failed its first detailed
placement on one long-wire buffer (DPL-0036) and was legalized again with a
larger displacement limit.

Other records: ``schedule.rst`` (the decoder schedule and its cycle figures)
and ``lanes.rst`` (the lane count).
