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

The release is a commit of the project, named below by the release run, and
the views that you build from it.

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

What is closed
--------------

These hold for the release independently of its layout:

* The function is that of the specification: the decoder, the BCH decoder
  and the model match GNU Radio's DVB encoders bit for bit, and the RTL
  matches the bit-true model in the unit and top-level testbenches.
* The interface is that of the interface description, including the through
  bus's fixed two cycles on every bit and the reset rules.
* The MAC port slice keeps ``mac_ready`` to its own registers, at most three
  logic cells deep (run M1, ``make check_mac``).
* The views are built and checked by ``make views`` and ``make views_check``
  from any final database.

Release figures
---------------

The figures of this table come from the release run's ``make signoff``
(which runs ``make checks`` after sign-off) and ``make views_check``, and are
entered from that run's records. The run that made them is named in the last
row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release run
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     -
   * - Cycles per codeword, sustained workload
     - at most 8,400
     -
   * - Lone codeword latency
     - at most 14,000 cycles
     -
   * - Setup slack at SS, both modes
     - no violation
     -
   * - Hold slack at FF, both modes
     - no violation
     -
   * - ``core_clk`` skew at SS and FF (``make skew``)
     - 80 ps
     -
   * - Die area
     - at most 77,000 um2
     -
   * - Utilization (``check_utilization``)
     - at most 54%
     -
   * - Static IR drop
     - 3% of the supply on each rail
     -
   * - Power on the sustained workload
     - reported
     -
   * - DRC and LVS
     - clean
     -
   * - Project checks (``make checks``)
     - ``CHECKS PASS``
     -
   * - View checks (``make views_check``)
     - ``VIEWS CHECK PASS``
     -
   * - Stall and broadcast nets (generated page)
     - no negative slack
     -
   * - Release run and commit
     -
     -

What is open
------------

These points are open whatever the release run gives:

* The code tables, the positions of the absent bits of a shortened codeword
  and the constellation mappings are not confirmed against the DOCSIS 3.1
  Physical Layer Specification (specification, Open items).
* A top that releases ``core_rst_n`` before ``cfg_rst_n`` at power-up can
  start with a spurious register commit, because the register bridge samples
  an uninitialised request. The interface description forbids that order.
* Three mutants survive the top-level testbench with the bars met, and the
  top-level testbench never stalls the decoder. Stalls are exercised by the
  decoder unit testbench only.
* The memories' Liberty views are typical only, so every timing figure
  through a memory is an estimate, and the GDS holds the memories as empty
  cells that the chip must fill.
* The Liberty views carry no clock uncertainty or on-chip variation and one
  clock-to-output per output (the late one), as OpenSTA writes them.

Items that only the release run can close or leave open, such as routing,
slack, skew, IR drop and the check results, are listed with that run's
figures in ``signoff/pending`` and in the table above.
