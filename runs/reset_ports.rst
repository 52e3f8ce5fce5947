Subcarrier port at a core reset, the skew check in make signoff, and run N17
============================================================================

This record gives the reason for the RTL change of 98b170c after the freeze
at 2af57cd, the testbench run that shows it, the skew check that
``make signoff`` now runs, and run N17, ``make signoff`` from a clean
checkout of 98b170c with an empty build folder. Every figure that rests on
the fakerams' typical-only models is an estimate.

Fault
-----

The requirements ask that no port accepts a transfer while the logic behind
it is in reset. The core domain enters reset on the third ``core_clk`` edge
after ``core_rst_n`` falls, when the synchronizer's reset copies go to 1.
The ``sc_ready`` flop was cleared by its copy alone, so at that third edge
it still loaded ``advance_next & ~prof_write_req``, which is 1 in a running
block. At the fourth edge ``sc_valid`` and ``sc_ready`` were both 1, so the
source gave up a subcarrier, and the same edge cleared ``input_valid``, so
the subcarrier was dropped. A codeword start taken there costs the whole
codeword, since the subcarriers after a reset are discarded until the next
start.

Fix (98b170c)
-------------

``ds_fec_reset_sync`` also gives the synchronizer's second stage, inverted,
as ``reset_early``, which is 1 from the second edge after the pin falls to
the second edge after it rises. The ``sc_ready`` flop is cleared by either,
so it is 0 from the fourth edge after the fall and first 1 at the fifth
edge after the rise, as before. No other flop uses ``reset_early``.

``mac_valid`` can still be 1 at the fourth edge with a beat that the port
register held before the reset, and ``cfg_ack`` at the fourth ``cfg_clk``
edge after ``cfg_rst_n`` falls acknowledges an access performed at the
third. Both complete a transfer that the block took before its reset, so
they are left as they are, and the interface's Resets section gives the
edges of each port.

Test
----

The top-level testbench's run ``reset_ports`` pulls ``core_rst_n`` low for
8 cycles 36 times at random phases of ``core_clk``, a third of them with a
codeword's first subcarrier offered at the fall, while subcarriers are
offered without a gap and the through bus carries a word in every cycle.
Every run now fails on ``sc_ready`` at the fourth edge after the fall and
on any transfer while the domain is in reset. After the resets the rest of
the case and the whole case again must decode, and the run ends with the
through-bus test, so it takes the ``thru`` run's place in the bench's list
of 12 runs. On the RTL of 8239212::

       4052.4 ns  reset 1 of 36: core_rst_n falls 27 ps after a core_clk edge with subcarrier 0 of codeword 1 offered, sc_ready 1
       4055.9 ns  ERROR a subcarrier was taken at the fourth core_clk edge after core_rst_n fell
   BENCH FAIL: 20 errors in test reset_ports

and ``core_reset``, ``registers`` and ``reset_sweep`` fail there too. On
b67a8da ``signoff run --only lock,design,bench,mutants,coverage`` passes
(bench 16 of 16 items, coverage 99.3% of lines and 97.9% of branches,
mutants 29 of 30 and 18 of 20 caught, with the three survivors listed in
``signoff/pending``), and ``--only gatesim`` passes all twelve runs on N17's
synthesis netlist from four start states (the final netlist did not exist
yet, so that item failed).

The run resets faster than a codeword decodes, so no codeword is decoded
between two of its resets, only after the last one.

Skew check
----------

``make checks``, and so ``make signoff``, runs ``check_skew``:
``flow/scripts/clock_skew.tcl`` on the final database with the SPEF beside
it, at SS and at FF, against the specification's 80 ps. It fails on a
database without its SPEF and on N17's clock-tree database (placement
estimate)::

   Error: clock_skew.tcl, 18 cannot read file /nonexistent/6_final.spef.
   late: 23969 registers, insertion 546.6 to 648.0 ps, skew 101.4 ps
   FAIL skew 101.4 ps is over the limit of 80.0 ps

Run N17
-------

N17 is ``make signoff`` from a clean checkout of 98b170c with an empty build
folder at the pinned thread counts, on 15 cores. Its flow stages are those of
afbb7ef. It took 4 h 11 min to the GDS: synthesis 5 min, floorplan to
detailed placement 6 min, tree and repair 23 min, global route 75 min,
detailed route 1 h 59 min, fill, ECO, final stage and GDS 24 min.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - N16 (2af57cd)
     - N17 (98b170c)
   * - Cells after synthesis
     - 99,210
     - 98,999
   * - Global route: setup at SS, TNS, hold at FF
     - -5.03, -22.51, +8.98 ps
     - -5.72, -17.95, +10.00 ps
   * - Delay cells trimmed at global route
     - 146
     - 94
   * - Detailed route
     - 0 markers after eight passes, 2 h 15 min
     - 0 markers after seven passes, 1 h 59 min, 42.2 GB
   * - ECO input: setup at SS, hold at FF
     - -5.81, -6.14 ps
     - -2.25, -0.84 ps
   * - ECO swaps (skew, memory clock)
     - 118 (3, 1) in E16's ECO
     - 79 (21, 0)
   * - ECO check: setup at SS, hold at FF
     - stopped at -0.01 ps of hold (E16: +2.19 and +3.37 ps)
     - passes in all six sessions, +10.64 and +5.24 ps
   * - ``check_skew``: SS, FF
     - 67.3, 61.3 ps (E16, ``make skew``)
     - 70.0, 67.5 ps (92.1 and 76.2 ps before the ECO's 21 swaps)

``make checks`` on N17's final layout (run beside the sign-off, into
``build/checks_n17``) passes scan (16 chains, 24,279 flops), reset, SLVT
(7.2%), through bus (273 bits, two stages), broadcast (458 nets, worst
+11.7 ps at ``u_core.rotation_high[18]``), ``check_mac`` (at most three
logic cells after ``mac_ready``, where the synthesis of 2af57cd had four)
and ``check_skew``, and fails ``check_utilization``::

   [util] start utilization 51.86%, specification 52% within 0.14 points (rows of 0.270 um, sites of 0.054 um); floorplan sized for 52%
   [util] MISS start utilization 51.86% outside 52% +- 0.14
   [util] RESULT FAIL: start 51.86% (52% +- 0.14), final 57.2%, 1 misses

Cells (15,667 um2), taps (207 um2) and macros (22,360 um2) fill 51.857% of
the 73,731 um2 core. The floorplan stage rounded the row count up, which
puts the start up to 0.13 points under 52%, and its tap estimate (0.31% of
the core against the 0.28% placed) took the rest. Since 3b36472 it rounds
rows and sites to the nearest. On N17's synthesis that gives a core of
343.008 x 214.380 um (die 347.328 x 218.700 um, 75,961 um2), a start of
51.99%, and the floorplan check passes on its global placement. That
changes the layout from the floorplan on, so N17's placement and route do
not carry it.

The sign-off of N17 (``signoff run`` of 98b170c, 68 min) ends::

   PASS  ir           2 of 2 items passed, 3656 s
   SIGNOFF PASS ds_fec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable because the checkout has no lock folder beside
it. Setup is met with +10.6 ps at SS, +115.5 ps at TT and +172.0 ps at FF,
hold with +12.3, +12.7 and +5.2 ps, static IR drop is 1.87% on VDD and
1.85% on VSS (limit 3%, E16: 2.21% and 2.76%), the workload takes
151.14 mW, the worst clock pin's slew at TT is 45.5 ps, and synthesis gave
98,990 cells by the sign-off's count. Power, IR drop and the paths at the
memories are estimates, since the fakerams have typical views only. The
sign-off ran the testbench of 98b170c, which has no ``reset_ports`` run;
there the mutant ``u_core_reset.reset_early`` stuck at 0 survives, while the
testbench of b67a8da catches it in the ``registers`` run.

Its routed M5 to M7 wires are drawn in ``runs/n17_routed.png`` (``make
picture_routed PAGE_RUN=N17 ROUTED_PICTURE=runs/n17_routed.png``).

N17 is not a release: its checkout does not hold the testbench, documents
and floorplan of the later commits, and its ``make checks`` failed. The
layout of the present commit needs its own ``make signoff`` from a clean
checkout with an empty build folder.
