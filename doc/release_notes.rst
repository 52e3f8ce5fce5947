ds_fec release 1.3
==================

Release 1.3 hands ``ds_fec``, the downstream demapper and LDPC/BCH decoder
of the DOCSIS 3.1 cable-modem chip, to the chip's top level as a flat ASAP7
hard macro. It decodes the downstream (16200, 14400) LDPC code and the
(14400, 14232) BCH code with 36 lanes and nine fakeram memories, on
``core_clk`` (1.125 GHz) and ``cfg_clk`` (200 MHz), and carries two stages of
the MAC's upstream-transmit bus. The chip holds two instances.

**Release 1.3 is signed off.** ``make signoff`` from a clean checkout of
22f878e with an empty build folder gives ``SIGNOFF PASS ds_fec: 28
passed``, and the project's own checks, which it runs beside the sign-off,
give ``CHECKS PASS``. ``signoff run --release`` on the same checkout and
build gives ``SIGNOFF PASS ds_fec: 29 passed``. Every figure that rests on
the memories' typical-only models is an estimate.

What changed since release 1.2
------------------------------

* The demapper computes max-log soft bits, as the requirements (Function,
  Demapper) ask, in place of the simplified Gray PAM form of release 1.2,
  which differed in the outer regions of every order. Its pipeline, the
  lone codeword latency (13,263 cycles, 13,266 before) and the die change
  with it.
* ``sc_ready`` is 0 from the fourth ``core_clk`` edge after ``core_rst_n``
  falls, one edge earlier than in release 1.2, which could take a
  subcarrier at that edge and drop it. The interface description (Interface
  of ds_fec, Resets) gives each port's last transfer, closed edges and first
  transfer around a reset.
* The layout is new from synthesis: outline, pin positions, clock trees and
  routing differ, so the views of release 1.2 must be replaced as a set.
  The die is 347.328 x 218.700 um (75,961 um2), against 346.086 x 217.890 um.
* The sign-off comes from an empty build folder. Release 1.2's held for the
  build folder of the runs that made it, and a rebuild of its commit failed
  on one pin's slew.

Contents
--------

Release 1.3's layout is run N18: ``make signoff`` from a clean checkout of
22f878e (the RTL of 98b170c, the flow of 3b36472) with an empty build
folder, at the thread counts pinned in the Makefile. The commit that records
the run adds records and documents only.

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

On N18's views ``make views_check`` ended ``VIEWS CHECK PASS``. The LEF
matched the DEF on all 819 pins (347.328 x 218.700 um, 32 straps each of
``VDD`` and ``VSS`` on M7), the netlist matched the RTL on its 36 ports, and
the Liberty views matched OpenSTA on the routed block on 84 figures a
corner, both arcs of ``cfg_rst_n`` among them:

=======  ========  ============================================
Corner   Figures   Largest difference
=======  ========  ============================================
SS       84        4.08 ps (``sc_ready`` clock-to-output)
TT       84        2.76 ps (``sc_ready`` clock-to-output)
FF       84        2.03 ps (``sc_ready`` clock-to-output)
=======  ========  ============================================

What is closed
--------------

* The function is that of the specification: the decoder, the BCH decoder
  and the model match GNU Radio's DVB encoders bit for bit, and the RTL
  matches the bit-true model in the unit and top-level testbenches, with
  max-log soft bits equal to the model's search over the levels.
* The top-level testbench checks the interface description's transfers,
  including the through bus's fixed two cycles on every bit and the
  subcarrier port's closing at the fourth edge of a core reset (run
  ``reset_ports``); no run aims at ``cfg_ack`` at the fourth ``cfg_clk``
  edge of a register reset (README, Known weaknesses).
* Sign-off passes every check: setup and hold at SS, TT and FF in both
  modes, slew and capacitance, routing (no marker, open or short), LVS (no
  open net; the kit has no LVS deck, so the metal was traced to the cells'
  pins), DRC on the sampled windows, the supply grid, the static IR drop,
  clock slew, crossings, equivalence of the final netlist with synthesis
  and with the RTL, the testbench, coverage and mutants, and the lock of
  the specification's limits.
* The project's checks pass: scan shift, known control outputs after the
  resets, SLVT share, utilization at the start of placement, the through
  bus's stages, the stall and broadcast nets, ``mac_ready``'s reach, and
  ``core_clk`` skew within 80 ps at SS and FF.
* The views are built and checked (above).

Release figures
---------------

Every figure of this table is from run N18. The timing, skew, power and IR
figures rest on the memories' typical-only models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Target
     - Limit
     - N18
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``: 28 checks passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record
   * - Release bars (``signoff run --release``)
     - ``SIGNOFF PASS``, nothing open
     - ``SIGNOFF PASS``: 29 checks passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - Cycles per codeword, sustained workload
     - at most 8,400
     - 7,595
   * - Lone codeword latency
     - at most 14,000 cycles
     - 13,263 cycles
   * - Setup slack
     - no violation
     - +10.6 ps at SS, +110.6 ps at TT, +168.8 ps at FF (sign-off, both
       modes)
   * - Hold slack
     - no violation
     - +18.1 ps at SS, +11.0 ps at TT, +1.9 ps at FF (sign-off, both modes)
   * - ``core_clk`` skew (``check_skew``)
     - 80 ps
     - 70.0 ps at SS, 53.3 ps at FF
   * - Clock slew
     - 60 ps at TT
     - 59.4 ps
   * - Slew and capacitance
     - Liberty's limits
     - no pin over either limit
   * - Static IR drop
     - 3% of the supply on each rail
     - VDD 2.00%, VSS 1.73%
   * - Power on the sustained workload
     - reported
     - 150.84 mW
   * - Die area
     - at most 77,000 um2
     - 75,961 um2 (347.328 x 218.700 um)
   * - Utilization at the start of placement (``check_utilization``)
     - 52% within 0.14 points
     - 51.99% (57.2% in the final layout)
   * - SLVT share (``check_vt``)
     - at most 35% of cells
     - 7.3%
   * - Project checks (``make checks``)
     - ``CHECKS PASS``
     - ``CHECKS PASS`` (scan, reset, SLVT, utilization, through bus,
       broadcast, ``check_mac``, skew)
   * - View checks (``make views_check``)
     - ``VIEWS CHECK PASS``
     - ``VIEWS CHECK PASS``
   * - Stall and broadcast nets (``check_broadcast``)
     - no negative slack
     - 0 of 458 nets miss, worst ``u_core.rotation_high[6]`` at +15.0 ps
   * - Release run and commit
     -
     - N18, ``make signoff`` from a clean checkout of 22f878e

What is open
------------

* Three mutants survive the top-level testbench with the bars met, none of
  them reachable from the ports (README, Known weaknesses), and the
  top-level testbench never stalls the decoder. Stalls are exercised by the
  decoder unit testbench only.
* N18 is one rebuild of the flow from an empty build folder. The stages at
  pinned thread counts are not exact in every step (one cell's mirroring
  differed between two detailed placements of the same global placement),
  so a rebuild on another machine may give other figures.
* Setup at SS has +10.6 ps left, on the through-bus input
  ``thru_in_valid`` at its first stage's clock gate, and hold at FF +1.9 ps;
  the worst clock pin's slew at TT is 59.4 ps against 60 ps. The through
  bus's input budget (Integrating ds_fec, Clocks) is therefore the block's
  side of a contract with little margin.
* The code tables, the positions of the absent bits of a shortened codeword
  and the constellation mappings are not confirmed against the DOCSIS 3.1
  Physical Layer Specification (specification, Open items).
* The memories' Liberty views are typical only, so every timing figure
  through a memory is an estimate, and the GDS holds the memories as empty
  cells that the chip must fill.
* The Liberty views carry no clock uncertainty or on-chip variation and one
  clock-to-output per output (the late one), as OpenSTA writes them; the
  early one lies up to 35.5 ps lower at SS.

Earlier releases
----------------

Release 1.2 (run N13, recorded in commit cf12227) had the simplified soft
bits. Its SIGNOFF PASS held for the build folder of runs N12 and N13, and
its own utilization check failed at 57.1% against a limit of 54% that the
specification no longer plans. Release 1.1 (run N11, recorded in commit
52be9bd) was signed off with the RTL before the MAC port slice's depth fix,
and its
``check_mac`` failed. Release 1.0 (commit da42b29, run N9) was not signed
off: SIGNOFF OPEN, with hold missed by up to 8.9 ps, 297 pins over the slew
limit and ``core_clk`` skew at 83.4 ps.
