Run N18: release 1.3 from an empty build folder
===============================================

N18 is ``make signoff`` from a clean checkout of 22f878e with an empty
build folder, at the thread counts pinned in the Makefile, on 15 cores. Its
RTL is that of 98b170c (the max-log demapper of 2af57cd, with ``sc_ready``
closed one edge ahead of the core reset copies) and its flow that of
3b36472 (the floorplan rounded to the nearest whole rows and sites). The
checkout had the specification's lock folder beside it, so the sign-off's
lock check ran and passed. Every figure that rests on the fakerams'
typical-only models is an estimate.

Stages
------

``make signoff`` took 4 h 06 min: 3 h 01 min to the GDS, then 65 min for
the sign-off with ``make checks`` beside it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage or figure
     - N17 (98b170c)
     - N18 (22f878e)
   * - Synthesis; floorplan to detailed placement
     - 5 min; 6 min
     - 3 min; 4 min
   * - Floorplan: core, die
     - 343.494 x 214.650 um, 347.814 x 218.970 um (76,161 um2)
     - 343.008 x 214.380 um, 347.328 x 218.700 um (75,961 um2)
   * - Tree and repair
     - 23 min
     - 14 min
   * - Global route: time; setup at SS, TNS, hold at FF
     - 75 min; -5.72, -17.95, +10.00 ps
     - 38 min; -3.97, -19.34, +7.74 ps
   * - Global route: overflow; delay cells trimmed
     - 0; 94
     - 0; 179
   * - Detailed route
     - 0 markers after seven passes, 1 h 59 min, 42.2 GB
     - 0 markers after seven passes, 1 h 40 min, 42.9 GB
   * - ECO input: setup at SS, hold at FF
     - -2.25, -0.84 ps
     - -9.48, -5.96 ps
   * - ECO swaps (skew, setup, hold)
     - 79 (21 skew)
     - 84 (38, 4, 42)
   * - ECO check: setup at SS, hold at FF
     - passes in all six sessions, +10.64 and +5.24 ps
     - passes in all six sessions, +10.60 and +1.93 ps
   * - Fill, ECO, final stage and GDS
     - 24 min
     - 21 min

The ECO's skew step read 80.4 ps at SS and 53.3 ps at FF on its own
extraction before its swaps and 70.0 ps at SS after them (433 registers
beyond its 70 ps target, 38 of 40 swaps kept).

Sign-off
--------

``signoff run signoff/ds_fec.toml --record`` (run by ``make signoff``)
ended::

   SIGNOFF PASS ds_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/ds_fec.toml --release --out build/signoff/release``,
started on the same checkout and build once the GDS was written and run
beside the first (63 min, 44.0 GB used at the peak of both), ended::

   SIGNOFF PASS ds_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - N17
     - N18
   * - Setup at SS, TT, FF (both modes)
     - +10.6, +115.5, +172.0 ps
     - +10.6, +110.6, +168.8 ps
   * - Hold at SS, TT, FF (both modes)
     - +12.3, +12.7, +5.2 ps
     - +18.1, +11.0, +1.9 ps
   * - Clock slew at TT (limit 60 ps)
     - 45.5 ps
     - 59.4 ps
   * - Static IR drop, VDD and VSS
     - 1.87%, 1.85%
     - 2.00%, 1.73%
   * - Workload power
     - 151.14 mW
     - 150.84 mW
   * - Wire length
     - 1,114,627 um
     - 1,116,459 um
   * - Cells after synthesis; flops
     - 98,990; 24,279
     - 98,990; 24,279
   * - Mutants; coverage
     - 29 of 30, 18 of 20; 99.3% lines, 97.9% branches
     - 29 of 30, 18 of 20; 99.3% lines, 97.9% branches

The worst setup path at SS runs from the through-bus input
``thru_in_valid`` to the clock gate ``_158815_`` (ICGx1) of the first
stage, +10.6 ps. The worst hold path at FF runs from
``u_core.g_lane[31].u_lane.sign_out`` to
``u_core.sign_write_data[103]``, +1.9 ps, and at SS and TT from
``u_input.u_transposer.odd_stage[32]`` to
``u_input.u_transposer.store[13][32]``. The worst clock slew at TT is at
``u_regs.core_in_reset``, a ``cfg_clk`` register. The worst VDD drop is
at the ``core_clk`` root buffer ``clkbuf_0__084021_``. The three mutant
survivors are those of ``signoff/pending``. ``runs/signoff.csv`` holds the
recorded figures.

The clocks check also reports a clock skew figure, which it does not judge:
86.8 ps (N17: 68.7 ps). ``check_skew`` reads 70.0 ps at SS over the 23,969
``core_clk`` registers, and the memories' clock pins arrive from 539.8 to
597.5 ps against the registers' 523.2 to 593.1 ps (74.3 ps with them). Which
pins the sign-off's figure spans was not looked into.

Project checks
--------------

``make checks``, run by ``make signoff`` beside the sign-off, ended
``CHECKS PASS``:

* ``check_scan``: 16 chains, 24,279 flops, chains 0 to 13 of 1,598 flops,
  chain 14 of 1,597 (its ``scan_out`` inverted), chain 15 of 310 on
  ``cfg_clk``; every chain shifted with 0 wrong bits.
* ``check_reset``: three power-up orders, 9 control outputs, 0 unknown.
* ``check_vt``: SLVT 7.3% of standard cells.
* ``check_utilization``: start of placement 51.99% (cells 15,667 um2, taps
  200 um2 and macros 22,360 um2 in a core of 73,534 um2), final 57.2%
  (+3,866 um2: clock 1,741, hold 918, repair 960, ports 59, scan enable 162
  and ties 2 um2).
* ``check_thru``: 273 of 273 bits through exactly two register stages.
* ``check_broadcast``: 458 nets, none below zero slack, worst
  ``u_core.rotation_high[6]`` at +15.0 ps.
* ``check_mac``: ``mac_ready`` reaches only the slice's registers, through
  at most three logic cells, and the slice is ungated.
* ``check_skew``: 70.0 ps at SS, 53.3 ps at FF (late arrivals; early 60.0 ps
  and 47.0 ps).

Views and pages
---------------

``make views`` on the build and ``make views_check`` ended
``VIEWS CHECK PASS``: the LEF's 819 pins equal the final DEF's, with 32
straps of each supply on M7, the netlist has the RTL's 36 ports, and the
Liberty views' 84 port figures a corner agree with OpenSTA on the routed
block within 4.08 ps at SS, 2.76 ps at TT and 2.03 ps at FF, each at
``sc_ready``'s rising output. The early clock-to-output lies up to 35.5 ps
(SS), 26.4 ps (TT) and 21.1 ps (FF) below the late one that the views
hold, at ``scan_out[0]``. The mean clock arrivals that the views sessions
print are 502.2, 392.5 and 330.0 ps for ``core_clk`` and 301.4, 241.3 and
207.3 ps for ``cfg_clk`` at SS, TT and FF.

``make pin_map PAGE_RUN=N18``, ``make stall_broadcast PAGE_RUN=N18``,
``make picture PICTURE_INPUT=6_final.odb`` and ``make picture_routed
PAGE_RUN=N18`` on the same build wrote ``doc/pin_map.rst``,
``doc/stall_broadcast.rst``, ``doc/ds_fec_layout.png`` and
``doc/ds_fec_routed.png``. The pin map has the 817 signal pins on the same
edges and layers as N17's, the west edge's 64 subcarrier pins from y =
105.276 to 111.324 um, and the through bus's 273 pin pairs from x = 298.524
to 324.636 um on the north and south edges.

What N18 does not show
----------------------

N18 is one rebuild from an empty build folder. The stages at pinned thread
counts are not exact in every step (``runs/closure_n16.rst``), and N17 and
N18 differ in their floorplan, so the two runs do not show how far a
second rebuild of 22f878e would differ from N18. Hold at FF (+1.9 ps) and
the clock slew at TT (59.4 ps against 60 ps) are closer to their bars than
in N17.
