ds_fec release 1.0
==================

Release 1.0 hands ``ds_fec``, the downstream demapper and LDPC/BCH decoder
of the DOCSIS 3.1 cable-modem chip, to the chip's top level as a flat ASAP7
hard macro. It decodes the downstream (16200, 14400) LDPC code and the
(14400, 14232) BCH code with 36 lanes and nine fakeram memories, on
``core_clk`` (1.125 GHz) and ``cfg_clk`` (200 MHz), and carries two stages of
the MAC's upstream-transmit bus. The chip holds two instances.

Contents
--------

Release 1.0 has not been made yet. Its candidate is run N8, which took the
RTL of commit 33c9a69 (36 lanes, nine memories) through the flow of commit
4d4c117, and whose sign-off is ``make signoff`` from a clean checkout of
4d4c117. N8's layout has 61 nets without wires and its Liberty views are not
checked, so it is not handed over. This page gives what the release holds and
the state of N8.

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

On N8's views ``make views_check`` ended ``VIEWS CHECK FAIL: liberty``. The
LEF matched the DEF on all 819 pins (346.086 x 217.890 um, 32 straps each of
``VDD`` and ``VSS`` on M7), and the netlist matched the RTL on its 36 ports.
The Liberty comparison could not run, so the N8 Liberty views are not
checked against OpenSTA::

   [liberty] ERROR cfg_rst_n is still bounded by a path delay
   [liberty] RESULT FAIL (check could not run)

The check lifts the constraints' path delay on the reset pins before it
compares them, and on N8 the bound on ``cfg_rst_n`` remained.

What is closed
--------------

These hold for the release independently of its layout:

* The function is that of the specification: the decoder, the BCH decoder
  and the model match GNU Radio's DVB encoders bit for bit, and the RTL
  matches the bit-true model in the unit and top-level testbenches.
* The interface is that of the interface description, including the through
  bus's fixed two cycles on every bit and the reset rules.
* The views are built by ``make views`` from any final database. Their
  check closes only for the LEF and the netlist on N8 (see above).

These are closed on N8's layout:

* Detailed route converged to 0 markers in nine passes (2 h 15 min at 10
  threads).
* Setup in functional mode at SS is met in the flow's final timing, by
  +0.14 ps with a TNS of 0 (estimate, OpenRCX extraction). The worst path is the through-bus input
  ``thru_in_data[18]`` into the first stage.
* The scan check passed on N8's final netlist: 16 chains, 24,393 flops, 0
  misses. ``scan_enable`` is driven by its own tree of 1,317 buffers, and
  each ``scan_out`` has one driver.
* The die is 75,409 um2, within the 77,000 um2 goal.

Release figures
---------------

Every figure of this table is from run N8. The timing, skew and power
figures rest on the memories' typical-only models and are estimates. Slack
is the flow's final timing on OpenRCX parasitics in functional mode, skew
is ``make skew`` on the same extraction, the cycle counts are from the
sign-off's testbench, and the checks ran on N8's final layout.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Limit
     - N8
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     - not yet entered, because the sign-off of N8 had not ended
   * - Cycles per codeword, sustained workload
     - at most 8,400
     - 7,595
   * - Lone codeword latency
     - at most 14,000 cycles
     - 13,266 cycles
   * - Setup slack at SS
     - no violation
     - +0.14 ps, TNS 0 (functional mode). The flow does not time shift
       mode.
   * - Hold slack
     - no violation
     - -8.9 ps at SS and -28.0 ps at FF (functional mode), on the channel
       buffer memory's write data ``wd_in``. The flow does not time shift
       mode.
   * - ``core_clk`` skew (``make skew``)
     - 80 ps
     - 83.4 ps at SS (fails), 66.3 ps at FF
   * - Detailed route
     - no marker
     - 0 markers after nine passes
   * - Die area
     - at most 77,000 um2
     - 75,409 um2 (346.086 x 217.890 um)
   * - Utilization (``check_utilization``)
     - at most 54%
     - 56.7% (fails)
   * - SLVT share (``check_vt``)
     - at most 35% of standard cells
     - 6.7%
   * - Static IR drop
     - 3% of the supply on each rail
     - not yet measured by sign-off on N8
   * - Power on the sustained workload
     - reported
     - not yet measured by sign-off on N8
   * - DRC and LVS
     - clean
     - not yet entered (see What is open for the items reported so far)
   * - Project checks (``make checks``)
     - ``CHECKS PASS``
     - ``CHECKS FAIL: utilization mac``
   * - View checks (``make views_check``)
     - ``VIEWS CHECK PASS``
     - ``VIEWS CHECK FAIL: liberty``
   * - Stall and broadcast nets (``check_broadcast``)
     - no negative slack
     - 0 of 458 nets miss, worst ``u_core.rotation_high[18]`` at +2.9 ps
   * - Release run and commit
     -
     - N8, commit 4d4c117 (RTL of 33c9a69)

The design is not signed off. Release 1.0 counts as signed off only once
the verdict line of its ``make signoff`` reads ``SIGNOFF PASS``, and N8
already misses the skew, utilization, hold, MAC port and view checks above.

What is open
------------

These points are open on N8:

* Hold fails in functional mode by up to 28.0 ps at FF on the channel
  buffer memory's write data. The ECO of N8 swaps threshold voltage only,
  because rerouting its nets made the router start over on the whole block,
  so it inserted no hold buffer.
* ``core_clk`` skew is 83.4 ps at SS, 3.4 ps over its limit.
* Utilization is 56.7% against the project's limit of 54%.
* ``check_mac`` finds 14 misses on N8. Each ``mac_info_bits`` register has
  4 logic cells after ``mac_ready`` (the port's open term, the load, the hold
  mux and the synchronous reset), where the specification allows 3. The fix
  is an RTL change that lets ``mac_ready`` select between next values
  computed from registered state.
* The Liberty views of N8 are not checked against OpenSTA, because the
  comparison stopped on the path delay of ``cfg_rst_n`` (see Building the
  views).

The sign-off of N8 adds these faults (its verdict and figures are in the
README):

* LVS and parasitics: 61 of 117,458 nets have no wire at all, among them
  ``thru_in_data[101]`` from its port to its hold buffer, and 23 wires of the
  database are missing from the GDS. The kit has no LVS deck, so the check
  traced the GDS's metal and vias to the cells' pins and extracted no device.
* DRC: 6 of 8 items fail on the sampled windows, for example 38,298
  markers of V1.M2.EN.2 and 2,272 of M3.S.6.
* Setup misses by 4.8 ps at SS on 24 through-bus input paths.
* Slew is over the limit on 297 pins at SS, the worst on the unrouted nets.
* Grid and IR drop: 12,144 supply pins of clock cells were on no net, so the
  IR drop was not measured. The flow has connected them since N8.

These points are open whatever the release run gives:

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
  clock-to-output per output (the late one), as OpenSTA writes them.
