Sign-off rtl check
==================

The sign-off ``rtl`` check reads the RTL with ``read_slang``, maps every
register array to flops word by word (``memory_collect; memory_map``), and
pairs each flop of the final netlist with an RTL register, by name where it
can. It then proves each pair's next state, and leaves what it can't prove to
64 random runs of 20,000 cycles.

Failure in run N3
-----------------

In the full sign-off run of N3, whose netlist was synthesized from the frozen
RTL (the RTL of 1602f4c and of 6531f4a, where sign-off ran), the check failed while ``equiv`` and ``gatesim`` passed on
the same netlist::

   FAIL  rtl          4 of 6 items passed, 1262 s
         fail registers: 570 of 27874 registers' next states differ from the RTL: u_bch.u_chien.entry[1][0], ...
         fail macros: 20 of 2297 macro inputs differ from the RTL: u_input.u_chanbuf.u_ram_odd.u_macro/wd_in[5], ...
         note: 51 registers of the RTL have no partner: u_core.load_stage_address[5][7], ...
         note: 204 registers of the final netlist have no partner: u_bch.u_chien.entry[0][14], ...

The counterexample file (``abc.cases``) held no case. The cause shows in the
names that ``points.txt`` gives without a partner::

   only in the final netlist: u_bch.u_chien.entry[0][41]
   only in the final netlist: u_bch.u_locator.window[0][55]
   only in the final netlist: u_input.u_transposer.store[0][119]
   only in the RTL: u_core.load_stage_address[5][7]

``entry`` is declared ``logic [13:0] entry [12]``, so no RTL register has a
bit 41. In the netlist, ``entry`` had three words of 56 bits. Synthesis of
the Chien search alone, with the flow's order of passes, shows where the
words were joined::

   Consolidating write ports of memory ds_fec_bch_chien.entry by address:
     Merging ports 0, 1 (address 4'0000).
   ...
   Widening base width of memory entry in module ds_fec_bch_chien by factor 4.

``synth`` runs ``memory_share`` and ``opt_mem_widen`` before it maps memories
to flops. Every entry is written at a constant address from its own generate
branch, so ``memory_share`` merged the write ports of four neighbouring
entries into one wide port, and ``opt_mem_widen`` then made the words four
entries wide. ``memory_map`` named the joined words ``entry[0]`` to
``entry[2]``, so the flop ``u_bch.u_chien.entry[1][0]`` held bit 0 of RTL
entry 4. The check paired it with RTL entry 1 by its name and found the next
states different. The locator's ``window`` and ``correction``, the
transposer's ``store``, the rotator's ``middle`` and the core's
``load_stage_address`` were joined in the same way.

The other failing registers (the lanes' ``q_value``, ``u_core.u_output.block``,
``bank_address``, the APP bank enables) and the 20 channel-buffer write-data
pins read these words. They passed once the words kept their names, so they
are taken to follow from the wrong pairs. The netlist was always correct,
which is why ``equiv`` (netlist against netlist, with the same names) and
``gatesim`` passed.

Fix
---

The synthesis script now runs ``memory_collect`` and ``memory_map`` right
after ``proc``, as the check reads the RTL. ``synth`` then finds no memory to
share or widen, and each flop keeps the name of its own array word. No RTL was
changed, so the top-level testbench was not run again.

Results
-------

Both fresh syntheses ran with ``make synth THREADS=2`` on the RTL of 29d9cb2
(the MAC port slice included), the first with the synthesis script of 29d9cb2
and the second with that of 1b839d0. Each check ran with
``signoff run signoff/ds_fec.toml --only design,rtl`` and ``-D layout=`` a
folder whose ``6_final.odb`` is that synthesis's ``1_synth.odb``.

======================================  =================  =================  =================
Figure                                  N3 (6531f4a)       Before (29d9cb2)   After (1b839d0)
======================================  =================  =================  =================
Netlist judged                          N3's final layout  fresh synthesis    fresh synthesis
Cells after synthesis                   103,308            103,808            104,766
Registers compared                      27,874             27,960             28,016
Registers that differ or are unmatched  570                514                0
Registers left to random cycles         100                104                26
RTL registers without a partner         51                 51                 0
Netlist registers without a partner     204                162                0
Macro inputs that differ                20 of 2,297        20 of 2,297        0 of 2,297
Random runs (64 of 20,000 cycles)       not run            not run            0 differences
Verdict                                 FAIL               FAIL               PASS
Check time                              1,262 s            758 s              611 s
======================================  =================  =================  =================

N3's cell count is the sign-off figure ``synth_cells``. The fresh counts are
taken from the synthesis report. N3's netlist predates the MAC port slice,
so it has fewer registers. The check printed for the fresh syntheses::

   FAIL  rtl          4 of 6 items passed, 758 s
         fail registers: 514 of 27960 registers' next states differ from the RTL: u_bch.u_chien.entry[1][0], ...

   PASS  rtl          7 of 7 items passed, 611 s
         note: not a full proof: 26 of 86404 compare points rest on 20000 random cycles (u_bch.u_chien.value[15], ...)

The 26 points that rest on random cycles are 19 bits of the Chien search's
``value`` sums and 7 bits of the core's row-group, gap and entry state, all
of them among the 100 undecided points of N3. On the same netlist,
``--only design,size,gatesim,equiv`` passed: 22 of 22 gatesim runs, equiv 6
of 6 items, 97,968 logic cells against the bar of 150,000. The array mapping
adds 958 cells (0.9%) and 108 um2 of synthesis area, with 8 fewer flops and 3
fewer clock gates.

Open
----

The layouts of N3 and N4 were built from syntheses without the fix, so the
check still fails on their final netlists. The block must be laid out again
from this synthesis before the check can pass on a final layout, and that has
not been done. Timing of the new netlist was not run.
