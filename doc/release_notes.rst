ds_fec release 1.1
==================

Release 1.1 hands ``ds_fec``, the downstream demapper and LDPC/BCH decoder
of the DOCSIS 3.1 cable-modem chip, to the chip's top level as a flat ASAP7
hard macro. It decodes the downstream (16200, 14400) LDPC code and the
(14400, 14232) BCH code with 36 lanes and nine fakeram memories, on
``core_clk`` (1.125 GHz) and ``cfg_clk`` (200 MHz), and carries two stages of
the MAC's upstream-transmit bus. The chip holds two instances.

**Release 1.1 is signed off.** ``make signoff`` from a clean checkout of its
layout's commit gives SIGNOFF PASS: 28 checks passed and none is open. Two
of the project's own checks still fail (utilization and ``check_mac``, see
What is open). ``signoff run --release`` on the same checkout and build,
with the release bars, also gives SIGNOFF PASS (29 checks passed). It replaces release 1.0, whose verdict was SIGNOFF OPEN.

Contents
--------

Release 1.1 is tag ``1.1``. Its layout is run N11: the RTL of commit 33c9a69
(36 lanes, nine memories), with N8's floorplan, placement and clock tree,
taken through global and detailed routing and fill by the flow of commit
585a983 (run N10), and through the ECO and final stage of commit 41cc984,
which swap the threshold-voltage flavour of 148 cells (11 of them clock
buffers) and change no place, pin or wire. Its sign-off is ``make signoff``
from a clean checkout of 41cc984; the tagged commit adds records, documents and a
comment in ``skew_vt.tcl`` only.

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

On N11's views ``make views_check`` ended ``VIEWS CHECK PASS``. The LEF
matched the DEF on all 819 pins (346.086 x 217.890 um, 32 straps each of
``VDD`` and ``VSS`` on M7), the netlist matched the RTL on its 36 ports, and
the Liberty views matched OpenSTA on the routed block on 84 figures a
corner, both arcs of ``cfg_rst_n`` among them:

=======  ========  ============================================
Corner   Figures   Largest difference
=======  ========  ============================================
SS       84        6.2 ps (``sc_ready`` clock-to-output)
TT       84        4.2 ps (``sc_ready`` clock-to-output)
FF       84        3.2 ps (``sc_ready`` clock-to-output)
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
* The views are built and checked (above).
* The die is 75,409 um2, within the 77,000 um2 goal.

Release figures
---------------

Every figure of this table is from run N11. The timing, skew, power and IR
figures rest on the memories' typical-only models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Limit
     - N11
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
     - +10.1 ps at SS (sign-off, both modes)
   * - Hold slack
     - no violation
     - +10.7 ps at SS, +8.7 ps at TT, +3.4 ps at FF (sign-off, both modes)
   * - ``core_clk`` skew (``make skew``)
     - 80 ps
     - 68.4 ps at SS, 62.8 ps at FF
   * - Slew and capacitance
     - Liberty's limits
     - no pin over either limit
   * - Static IR drop
     - 3% of the supply on each rail
     - VDD 1.50%, VSS 1.74%
   * - Power on the sustained workload
     - reported
     - 150.87 mW
   * - Die area
     - at most 77,000 um2
     - 75,409 um2 (346.086 x 217.890 um)
   * - Utilization (``check_utilization``)
     - at most 54%
     - 57.1% (fails)
   * - Project checks (``make checks``)
     - ``CHECKS PASS``
     - ``CHECKS FAIL: utilization mac`` (scan, reset, SLVT 6.7%, through bus and broadcast pass)
   * - View checks (``make views_check``)
     - ``VIEWS CHECK PASS``
     - ``VIEWS CHECK PASS``
   * - Stall and broadcast nets (``check_broadcast``)
     - no negative slack
     - 0 of 458 nets miss, worst ``u_core.rotation_high[]`` at +13.3 ps
   * - Release run and commit
     -
     - N11, ``make signoff`` from a clean checkout of 41cc984

What is open
------------

* Utilization is 57.1% against the project's limit of 54% (52% at the
  start of placement, with the hold, repair and tree cells on top).
* ``check_mac`` finds 14 misses. Each ``mac_info_bits`` register has 4 logic
  cells after ``mac_ready`` (the port's open term, the load, the hold mux and
  the synchronous reset), where the specification allows 3. The fix is an
  RTL change that lets ``mac_ready`` select between next values computed
  from registered state; it needs a layout from a new synthesis.
* ``core_clk`` skew meets its limit through the ECO's swaps of 11 clock
  buffers; the tree itself, estimated at global route, does not show the
  ten late registers that those buffers serve.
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
  early one lies up to 34.6 ps lower at SS.

Release 1.0
-----------

Release 1.0 (commit da42b29, run N9) was not signed off: SIGNOFF OPEN, with
hold missed by up to 8.9 ps, 297 pins over the slew limit and ``core_clk``
skew at 83.4 ps. Release 1.1 has the same RTL, floorplan, pins, straps and
clock tree; its placement and routing are new (run N10), so the views of
1.0 must be replaced as a set.
