Register crossing at reset (B1)
===============================

Cause
-----

The core side of the register crossing (``ds_fec_cfg_bridge``) passed the
register block's ``cross_request`` through a two-flop synchronizer and took
it as a request as soon as the core domain left reset. The request flop has a
synchronous reset, so it is unknown until the register domain has been reset,
which is the fourth ``cfg_clk`` edge after ``cfg_rst_n`` falls (up to 20 ns).
At the minimum lengths the core domain leaves reset about 10 ns after
power-up. In the four-state reset check with ``core_rst_n`` released first,
the bridge captured the unknown request, and its state, ``prof_write_req`` and
``sc_ready`` went unknown. From a random start in the top-level testbench, the
same capture wrote the profile memory with a word that the register port
never committed.

The interface description had worked around this with a power-up rule
(``core_rst_n`` released no earlier than ``cfg_rst_n``), and the reset check
held ``core_rst_n`` to that edge. The bridge was unchanged.

Fix
---

The bridge now samples ``cfg_rst_n`` through a synchronizer of its own on
``core_clk`` and takes the request only while it sees the pin high. The pin is
known from power-up, and it stays low for 8 ``cfg_clk`` cycles, long enough
for the register block to clear its request and for the core side's request
synchronizer to carry the 0 (see the specification, Clocks and resets). The
rule on the order of release is removed. The register block, the reset
synchronizers and the synchronizer wrapper are unchanged, and every new flop
is a synchronizer stage without a reset.

The reset check (``flow/checks/reset_known.py``) now simulates three power-up
orders (``core_rst_n`` first, both at once, ``cfg_rst_n`` first). Each is
followed by minimum-length pulses of ``cfg_rst_n`` alone, ``core_rst_n``
alone, both overlapping with either pin released first, and both together.
The top-level testbench has a new run, ``reset_sweep``, from a random start
(``+verilator+rand+reset+2``, seed 4). It releases ``core_rst_n`` first at
power-up and then cuts 215 commits and 215 counter reads with the five kinds
of reset, at 43 assertion points from the rise of ``cfg_req`` over the whole
handshake, while subcarriers are being fed. After each reset it reads
``PROFILE_ADDRESS`` in the first cycle and one ``PROFILE_DATA`` word, which
must be unchanged. During the counter reads a wrong word is staged for a
profile address that the last codeword uses, so any commit that the port did
not request breaks that codeword's decode. The run also fails when
``sc_ready`` falls before the first commit, and when a control output is
unknown.

Results
-------

Both netlists come from ``make synth THREADS=2``: the old one on 29d9cb2,
the new one on 42765a4. The reset check was run on each ``1_synth.v``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Old bridge (29d9cb2)
     - New bridge (42765a4)
   * - Cells after synthesis
     - 103,808
     - 103,675
   * - Reset check, former default (core held to the release of ``cfg_rst_n``)
     - pass
     - not run
   * - Reset check, ``core_rst_n`` first
     - fail: ``sc_ready`` unknown in 270 of 785 cycles
     - pass
   * - Reset check, both at once and ``cfg_rst_n`` first
     - pass
     - pass
   * - ``reset_sweep`` run, seed 4
     - fail at 12.9 ns
     - pass (65,964 core cycles)
   * - ``reset_sweep`` run, seeds 1 to 8
     - 1 fail, 5 pass, 2 stopped by decoder assertions
     - 6 pass, 2 stopped by decoder assertions
   * - ``make bench`` (design, bench, mutants)
     - not run
     - pass: 16 of 16 bench items, 29 of 30 and 18 of 20 mutants caught
   * - Register unit testbench (Icarus), seeds 1 to 5 at core periods of 890, 4,100 and 9,000 ps
     - not run
     - 15 of 15 runs pass

The check on the old netlist reported::

  [reset] MISS sc_ready         core 785 cycles sampled, 270 unknown, first at core_clk edge 14
  [reset]      unknown registers one stage behind sc_ready: prof_write_req$_SDFFE_PP0P_, ...
  [reset] RESULT FAIL: 3 power-up orders, 9 control outputs, 1 unknown after reset

and the ``reset_sweep`` run on the old bridge, with the command line that
sign-off uses::

  12.9 ns  ERROR sc_ready fell before any profile commit: a profile write that the register port did not request
  BENCH FAIL: 2 errors in test reset_sweep

To see that the staged wrong word is caught, a copy of the testbench with one
extra commit after the counter-read sweep was run on the new bridge. It failed
on the watchdog at 124,001 core cycles, because the last codeword never left
the block.

``make bench`` ran on c57576f, which holds the new run. The three mutants
that survive are the ones listed in the README (demapper axis compare,
sign-select reset copy, one lane group's freeze), and the workload and lone
figures are unchanged (6,087 cycles per codeword, 11,694 cycles).

Not checked
-----------

The reset check ran on the synthesized netlist only. ``make check_reset``
reads the netlist of ``6_final.odb``, and no layout was built from the new
RTL, so the check on a placed and routed netlist with scan is still to be run.
Sign-off's crossings and gatesim checks need that final netlist and were not
run either. The reset check drives no register traffic, so an unknown
acknowledge seen by the register block would not show there. The testbench
is two-state, so its check of unknown outputs fires only under a four-state
simulator.

A random start fires the decoder's own assertions on some seeds (3, 7 and 9
to 12 of the first 12) before its reset arrives, because they are gated by a
reset copy that is itself random at time 0. The ``reset_sweep`` run therefore
uses seed 4. The failure of the old bridge needs a start in which the request
and write flops of the register crossing are 1, which seed 4 gives and seeds
1, 2, 5, 6 and 8 do not.
