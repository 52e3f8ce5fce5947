ds_fec release 1.0
==================

Release 1.0 hands ``ds_fec``, the downstream demapper and LDPC/BCH decoder
of the DOCSIS 3.1 cable-modem chip, to the chip's top level as a flat ASAP7
hard macro. It decodes the downstream (16200, 14400) LDPC code and the
(14400, 14232) BCH code with 36 lanes and nine fakeram memories, on
``core_clk`` (1.125 GHz) and ``cfg_clk`` (200 MHz), and carries two stages of
the MAC's upstream-transmit bus. The chip holds two instances.

**Release 1.0 is not signed off.** Its sign-off verdict is SIGNOFF OPEN, not
SIGNOFF PASS: hold misses by up to 8.9 ps and 297 pins are over the slew limit (see What
is open). It is the best routed layout of the design, and it is released so
that the top level can start with real views.

Contents
--------

Release 1.0 is commit da42b29. Its layout is run N9: the RTL of commit
33c9a69 (36 lanes, nine memories), taken through detailed routing and fill
by the flow of commit 4d4c117 (run N8), and through the ECO and final stage
of the release commit, which swap the threshold voltage of 132 cells and
change no place, pin or wire. Its sign-off is ``make signoff`` from a clean
checkout of the release commit.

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

On N9's views ``make views_check`` ended ``VIEWS CHECK PASS``. The LEF
matched the DEF on all 819 pins (346.086 x 217.890 um, 32 straps each of
``VDD`` and ``VSS`` on M7), the netlist matched the RTL on its 36 ports, and
the Liberty views matched OpenSTA on the routed block on 84 figures a
corner, both arcs of ``cfg_rst_n`` among them:

=======  ========  ============================================
Corner   Figures   Largest difference
=======  ========  ============================================
SS       84        5.4 ps (``sc_ready`` clock-to-output, 0.7%)
TT       84        3.7 ps (``sc_ready`` clock-to-output)
FF       84        2.8 ps (``sc_ready`` clock-to-output)
=======  ========  ============================================

What is closed
--------------

* The function is that of the specification: the decoder, the BCH decoder
  and the model match GNU Radio's DVB encoders bit for bit, and the RTL
  matches the bit-true model in the unit and top-level testbenches.
* The interface is that of the interface description, including the through
  bus's fixed two cycles on every bit and the reset rules.
* Sign-off passes setup at SS, TT and FF in both modes (+7.7 ps at SS),
  routing (no marker, open or short), LVS (no open net; the kit has no LVS
  deck, so the metal was traced to the cells' pins), DRC on the sampled
  windows, the supply grid, the static IR drop (VDD 1.52%, VSS 1.58%), clock
  slew, crossings, equivalence of the final netlist with synthesis and with
  the RTL, the testbench, coverage and mutants.
* The views are built and checked (above).
* The die is 75,409 um2, within the 77,000 um2 goal.

Release figures
---------------

Every figure of this table is from run N9. The timing, skew, power and IR
figures rest on the memories' typical-only models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Limit
     - N9
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF OPEN``: 26 checks passed; open: slack (hold) and
       electrical (slew and capacitance), both listed as pending
   * - Cycles per codeword, sustained workload
     - at most 8,400
     - 7,595
   * - Lone codeword latency
     - at most 14,000 cycles
     - 13,266 cycles
   * - Setup slack
     - no violation
     - +7.7 ps at SS (sign-off, both modes)
   * - Hold slack
     - no violation
     - -8.9 ps at SS and -2.0 ps at TT (one scan hop), -5.8 ps at FF
       (22 channel-buffer write-data endpoints), sign-off
   * - ``core_clk`` skew (``make skew``)
     - 80 ps
     - 83.4 ps at SS (fails), 66.9 ps at FF
   * - Slew and capacitance
     - Liberty's limits
     - 297 pins over the slew limit at SS, 2 over the capacitance limit
   * - Static IR drop
     - 3% of the supply on each rail
     - VDD 1.52%, VSS 1.58%
   * - Power on the sustained workload
     - reported
     - 150.75 mW
   * - Die area
     - at most 77,000 um2
     - 75,409 um2 (346.086 x 217.890 um)
   * - Utilization (``check_utilization``)
     - at most 54%
     - 56.7% (fails)
   * - Project checks (``make checks``)
     - ``CHECKS PASS``
     - ``CHECKS FAIL: utilization mac`` (scan, reset, SLVT 6.8%, through bus and broadcast pass)
   * - View checks (``make views_check``)
     - ``VIEWS CHECK PASS``
     - ``VIEWS CHECK PASS``
   * - Stall and broadcast nets (``check_broadcast``)
     - no negative slack
     - 0 of 458 nets miss, worst ``u_core.rotation_high[6]`` at +12.1 ps
   * - Release run and commit
     -
     - N9, ``make signoff`` from a clean checkout of da42b29

What is open
------------

* Hold misses by 8.9 ps at SS and 2.0 ps at TT on one scan hop (a lane
  register's output straight into ``cross_result[26]``'s scan input) and by
  up to 5.8 ps at FF on 22 channel-buffer write-data endpoints. The ECO
  swaps threshold voltage only, because its routed variant with hold
  buffers did not converge.
* 297 pins are over the slew limit at SS. The worst is one tie cell that
  drives 176 constant loads across the die, because the floorplan stage does
  not split tie fanout; the others are register-port nets on ``cfg_clk``.
  ``cfg_rdata[31]`` and the core reset synchronizer's first stage are over
  the capacitance limit.
* ``core_clk`` skew is 83.4 ps at SS, 3.4 ps over its limit.
* Utilization is 56.7% against the project's limit of 54%.
* ``check_mac`` finds 14 misses. Each ``mac_info_bits`` register has 4 logic
  cells after ``mac_ready`` (the port's open term, the load, the hold mux and
  the synchronous reset), where the specification allows 3. The fix is an
  RTL change that lets ``mac_ready`` select between next values computed
  from registered state.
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
  early one lies up to 34.9 ps lower at SS.
