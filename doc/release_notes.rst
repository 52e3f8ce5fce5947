ds_fec release 1.2
==================

Release 1.2 hands ``ds_fec``, the downstream demapper and LDPC/BCH decoder
of the DOCSIS 3.1 cable-modem chip, to the chip's top level as a flat ASAP7
hard macro. It decodes the downstream (16200, 14400) LDPC code and the
(14400, 14232) BCH code with 36 lanes and nine fakeram memories, on
``core_clk`` (1.125 GHz) and ``cfg_clk`` (200 MHz), and carries two stages of
the MAC's upstream-transmit bus. The chip holds two instances.

**Release 1.2 passes sign-off, but is not signed off against all of its
targets.** ``make signoff`` from a clean checkout of its layout's commit
gives SIGNOFF PASS: 28 checks passed and none is open. ``signoff run --release`` on the same
checkout and build, with the release bars, also gives SIGNOFF PASS (29
checks passed).
One of the project's own checks still fails: utilization is 57.1% against
its limit of 54% (see What is open). It replaces release 1.1, whose RTL had
the MAC port slice before its depth fix.

Contents
--------

Release 1.2 is tag ``1.2``. Its layout is run N13: the RTL of commit
4155d92 (36 lanes, nine memories, the MAC port slice's depth fix), laid out
from synthesis to fill by the flow of commit f1007e2 (run N12), and taken
through the ECO and final stage of commit 59ca325, which swap the
threshold-voltage flavour of 193 cells (39 of them clock buffers) and change
no place, pin or wire. Its sign-off is ``make signoff`` from a clean
checkout of 59ca325; the tagged commit adds records and documents only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Content
   * - RTL
     - the block's SystemVerilog, with the files listed in ``design.json``
   * - Constraints
     - the functional and shift modes' SDC, from which every view is timed
   * - Flow
     - the scripts from synthesis to GDS, the views and the project's checks
   * - Documents
     - the specification, the interface description, the integration guide,
       the pin map, and the stall and broadcast nets
   * - Memories
     - seven ``fakeram7_256x256`` (APP, channel LLRs, check-message signs,
       profiles) and two ``fakeram_256x128`` (check-message magnitudes,
       hard decisions), each behind a wrapper
   * - Views (built, not committed)
     - GDS, abstract LEF, Liberty at SS, TT and FF, final netlist with the
       scan chains, SPEF for each corner, SDC for each mode

Building the views
------------------

The views are built from the final routed database in ``build/flow``, and
checked against their sources:

::

   make signoff       # synthesis to GDS, sign-off, then the project's checks
   make views         # the views, into build/flow/views
   make views_check   # LEF against the DEF, Liberty against OpenSTA, netlist ports against the RTL

``make views`` reads ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
``6_final.spef`` and remakes nothing before them, so it also serves a final
database copied from another build. Each Liberty view is written in an
OpenROAD session of its own, with one corner loaded. The integration guide
(Integrating ds_fec, Views) says what each view holds and what it leaves to
the top.

On N13's views ``make views_check`` ended ``VIEWS CHECK PASS``. The LEF
matched the DEF on all 819 pins (346.086 x 217.890 um, 32 straps each of
``VDD`` and ``VSS`` on M7), the netlist matched the RTL on its 36 ports, and
the Liberty views matched OpenSTA on the routed block on 84 figures a
corner, both arcs of ``cfg_rst_n`` among them:

=======  ========  ============================================
Corner   Figures   Largest difference
=======  ========  ============================================
SS       84        4.75 ps (``sc_ready`` clock-to-output)
TT       84        3.3 ps (``sc_ready`` clock-to-output)
FF       84        2.6 ps (``sc_ready`` clock-to-output)
=======  ========  ============================================

What is closed
--------------

* The function is that of the specification: the decoder, the BCH decoder
  and the model match GNU Radio's DVB encoders bit for bit, and the RTL
  matches the bit-true model in the unit and top-level testbenches.
* The interface is that of the interface description, including the through
  bus's fixed two cycles on every bit and the reset rules.
* Sign-off passes every check: setup and hold at SS, TT and FF in both
  modes, slew and capacitance, routing (no marker, open or short), LVS (no
  open net; the kit has no LVS deck, so the metal was traced to the cells'
  pins), DRC on the sampled windows, the supply grid, the static IR drop,
  clock slew, crossings, equivalence of the final netlist with synthesis
  and with the RTL, the testbench, coverage and mutants.
* ``core_clk`` skew is within its 80 ps at SS and FF (``make skew``).
* ``mac_ready`` reaches only the MAC port slice's registers, through at
  most two logic cells (``check_mac``), which release 1.1 missed.
* The views are built and checked (above).
* The die is 75,409 um2, within the 77,000 um2 goal.

Release figures
---------------

Every figure of this table is from run N13. The timing, skew, power and IR
figures rest on the memories' typical-only models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Limit
     - N13
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``: 28 checks passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record
   * - Cycles per codeword, sustained workload
     - at most 8,400
     - 7,595
   * - Lone codeword latency
     - at most 14,000 cycles
     - 13,266 cycles
   * - Setup slack
     - no violation
     - +3.0 ps at SS, +121.3 ps at TT, +176.3 ps at FF (sign-off, both
       modes)
   * - Hold slack
     - no violation
     - +5.0 ps at SS, +10.9 ps at TT, +2.3 ps at FF (sign-off, both modes)
   * - ``core_clk`` skew (``make skew``)
     - 80 ps
     - 69.9 ps at SS, 71.8 ps at FF
   * - Slew and capacitance
     - Liberty's limits
     - no pin over either limit
   * - Static IR drop
     - 3% of the supply on each rail
     - VDD 1.32%, VSS 1.32%
   * - Power on the sustained workload
     - reported
     - 150.11 mW
   * - Die area
     - at most 77,000 um2
     - 75,409 um2 (346.086 x 217.890 um)
   * - Utilization (``check_utilization``)
     - at most 54%
     - 57.1% (fails)
   * - Project checks (``make checks``)
     - ``CHECKS PASS``
     - ``CHECKS FAIL: utilization`` (scan, reset, SLVT 6.8%, through bus,
       broadcast and ``check_mac`` pass)
   * - View checks (``make views_check``)
     - ``VIEWS CHECK PASS``
     - ``VIEWS CHECK PASS``
   * - Stall and broadcast nets (``check_broadcast``)
     - no negative slack
     - 0 of 458 nets miss, worst ``u_core.u_output.offset[]`` at +18.1 ps
   * - Release run and commit
     -
     - N13, ``make signoff`` from a clean checkout of 59ca325

What is open
------------

* Release 1.2's SIGNOFF PASS holds for the build folder that runs N12 and
  N13 made, not for what its commit rebuilds. ``make signoff THREADS=10``
  from a clean checkout of cf12227 with an empty build folder, on another
  machine of the same kind, rebuilt synthesis, the outline and the clock
  tree exactly as N12 and then diverged at global route (4,065 cells added
  or changed against N12's 4,028), because the thread count was not part of
  the build. Its ECO found one pin over the slew limit that no swap could
  mend and went on, and its sign-off failed electrical on that pin:

  ::

     Slew by threshold voltage: 0 of 0 swaps kept, 1 pins left over the limit
     fail slew/func/SS: 1 pins over; worst _102567_/C 0.3228 ns (at most 0.32)
     SIGNOFF FAIL ds_fec (not signed off): 26 passed; failed: electrical

  The flow after this release pins each stage's thread count, stops the ECO
  stage on any violation that it leaves, and repairs slew before detailed
  routing with a margin for the routed parasitics. The proof that the fixed
  flow rebuilds is the next release run from an empty build folder.
* Utilization is 57.1% against the project's limit of 54% (52% at the
  start of placement, with the hold, repair and tree cells on top). Three
  attempts at a smaller clock tree on N12's placement took off at most
  161 um2 of the 2,263 um2 needed, and two of them broke skew.
* Setup at SS has 3.0 ps left, on the through bus's first stage, whose
  inputs carry hold delay cells and which the tree's padding clocks late.
  The through bus's input budget (Integrating ds_fec, Clocks) is therefore
  the block's side of a contract with little margin.
* The flow's stages read the constraints before the parasitics, so their
  own reports of the through bus's port paths differ from sign-off's (the
  final stage reports a hold miss of 13.85 ps there, which sign-off does
  not find). Sign-off's figures are the ones in the table.
* The code tables, the positions of the absent bits of a shortened codeword
  and the constellation mappings are not confirmed against the DOCSIS 3.1
  Physical Layer Specification (specification, Open items).
* Four mutants survive the top-level testbench with the bars met, and the
  top-level testbench never stalls the decoder. Stalls are exercised by the
  decoder unit testbench only.
* The memories' Liberty views are typical only, so every timing figure
  through a memory is an estimate, and the GDS holds the memories as empty
  cells that the chip must fill.
* The Liberty views carry no clock uncertainty or on-chip variation and one
  clock-to-output per output (the late one), as OpenSTA writes them; the
  early one lies up to 34.0 ps lower at SS.

Earlier releases
----------------

Release 1.1 (tag ``1.1``, run N11) was signed off with the RTL before the
MAC port slice's depth fix, and its ``check_mac`` failed. Release 1.2 has a
new synthesis, placement, clock tree and routing (run N12) on the same
floorplan, pins and straps, so the views of 1.1 must be replaced as a set.
Release 1.0 (commit da42b29, run N9) was not signed off: SIGNOFF OPEN, with
hold missed by up to 8.9 ps, 297 pins over the slew limit and ``core_clk``
skew at 83.4 ps.
