Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each working concrete cases for one kind of failure.
The table keeps each finding with its failing case, its severity, the fix that
the design carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A read and a write-back meet on one single-port APP bank. Layer 0 has 33
       circulants and cannot alternate banks, an even read-to-write latency puts
       every write in the bank being read, and an odd stall puts the write
       stages out of step.
     - high
     - Odd latency ``D``, column map 17/17 (layer 0 17/16), one idle slot after
       each layer-0 row group, hazard idle slots and stalls in even numbers.
     - Schedule generator's cycle model (no conflict); workload run prints
       ``FIGURE bank_conflicts``, which must be 0.
   * - R2
     - The stall is decided a cycle before the read. A word in the lanes'
       output register is not compared and its read returns the old value, and
       with one write stage a conflict freezes the write that would clear it.
     - high
     - The compare covers every write-back not in the SRAM by the read cycle,
       the lanes' output register included. Two write stages follow the freeze
       part and never freeze. The schedule keeps the distance rule.
     - Decoder unit testbench with reads inside, at and outside the stall
       window and a forced bank collision; assertions on the distance rule and
       the stall length.
   * - R3
     - Absent bits loaded as +15 are not certain zeros. Two bits received
       wrong at -15 in two checks of one absent bit turn it into a one.
     - medium
     - Symmetric saturation to plus and minus 15, the absent code ``10000``,
       absent bits loaded as +63.
     - ``shortened`` run: K = 1,000 with that error pattern, compared with the
       model.
   * - R4
     - The first iteration finds words at rotation 0, later iterations at the
       rotation of the column's last layer (345 of 360 first-use reads differ).
     - medium
     - The schedule carries a second rotation for the first-use circulants;
       the output pass undoes each column's last rotation.
     - Decoder unit testbench compares the APP banks with the model after
       each layer of iterations 1 and 2.
   * - R5
     - An output pass that waits for the next load never sends a lone
       codeword, and one that runs alone costs uncounted cycles.
     - medium
     - The output pass starts when the fifth iteration has drained and
       overlaps the next load only when that codeword is complete.
     - ``lone`` run checks the latency of a single codeword; workload run
       reports cycles per codeword.
   * - R6
     - A synchronous reset of the through-bus stages loses words, and a valid
       behind the data clock gate repeats the last word.
     - medium
     - No reset on the through bus; valid flops clocked every cycle, outside
       the data clock gate.
     - ``core_reset`` and ``reset_ports`` runs (the latter ends with the
       through-bus test): numbered words across core reset pulses leave
       exactly two cycles later; a one-word burst gives one word.
   * - R7
     - A core reset during a codeword's output joins two codewords at the MAC.
     - medium
     - ``mac_first`` on the first beat; a core reset ends any open codeword and
       the MAC drops a codeword that meets ``mac_first`` before ``mac_last``.
     - ``core_reset`` run: reset at beat 100 with ``mac_ready`` toggling; the
       MAC model checks framing and the next codeword's status.
   * - R8
     - A Chien search in stream order has not reached the last parity
       positions when ``mac_last`` leaves, so flag and count are wrong.
     - medium
     - The search completes before the first beat leaves, so flag and count
       are final at ``mac_last``.
     - ``bch`` run: 12 errors with 0, 1 and 2 in the last 128 parity bits, 13
       and 14 errors, shortest and longest codewords.
   * - R9
     - Equal thirds of the floorplan put 84% density in the middle, and one APP
       bank (126 um of pin edge) cannot share a column with the other.
     - medium
     - Regions sized by content (about 117, 182 and 39 um), APP banks in two
       facing columns with the rotator between.
     - Floorplan check after global placement: density of each region (run
       P6: 26.5%, 37.4% and 25.2%). Global route of run R1: no overflow, at
       most 39% of M2 used.
   * - R10
     - The cell estimate leaves out hold repair on 2,328 SRAM inputs and the
       clock tree (62,000 to 69,000 cells).
     - medium
     - Core sized from the first synthesis with those counted; SRAM clock pins
       on the register tree; 150 ps budget for SRAM input buffers.
     - First synthesis records cells by class (``runs/first_placement.rst``).
       Run C1 (``runs/clock_tree.rst``): memory clock pins on the register
       tree, 5,504 hold buffers and delay cells, cell area 41,414 to
       45,610 um2 on the earlier RTL; run N2 on the frozen RTL, 21,410,
       and run S2 with the chains restitched after the tree, 8,695.

Second review of the plan
-------------------------

A second review read the plan and the requirements again and worked five
cases. Each case below held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The plan's matrix is the upstream long codeword's. A valid downstream
       codeword fails 886 of its 1,800 checks, and the encoder, model and RTL
       shared the table, so every test passed.
     - high
     - The downstream rate 8/9 short-frame code in quasi-cyclic form (135
       circulants, parity permuted in the load, one masked edge, double
       circulants in a layer); schedule, bank map and memory use redone.
     - ``tests/model/test_downstream_code.py`` compares the model's BCH and
       LDPC codewords with GNU Radio's DVB-S2 encoders; the decoder unit
       testbench compares the APP banks with the model.
   * - S2
     - With ``mac_ready`` low, the output pass could write a codeword over
       the hard-decision half that the BCH decoder is still sending.
     - high
     - The output pass starts only when its half is free, and the wait
       reaches ``sc_ready``.
     - Top-level run with ``mac_ready`` low for three codeword times.
   * - S3
     - A stall loses the APP word that leaves the SRAM in the first frozen
       cycle, and an SRAM model that holds its output hides it.
     - high
     - A hold register, not frozen, keeps that word for the restart. The SRAM
       models give an unknown output after a write or an idle cycle.
     - Decoder unit testbench runs with stalls against the changed models.
   * - S4
     - An absent bit loaded as +63 stores messages of +14 that the saturated
       APP never gained, and four messages of -14 later walk it to -7, a one.
     - medium
     - APP code -64 for absent bits only; lanes treat it as a certain zero
       and write it back unchanged; the output pass reads it as 0.
     - Model test ``test_absent_saturation`` (35, 7, then negative with +63;
       -64 throughout with the code); ``shortened`` run with four wrong bits
       around an absent bit.
   * - S5
     - The MAC cannot tell how many bits of the last beat of a shortened
       codeword are valid.
     - medium
     - ``mac_info_bits[13:0]``, valid from ``mac_first`` to ``mac_last``;
       the interface description gives the last beat's alignment and pad.
     - Top-level runs check ``mac_info_bits`` and the pad on every codeword.

Review of the code change
-------------------------

The decoder changes for S1 were reviewed before their RTL, from the
requirements, the specification and the model alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The first read of a same-word pair keeps its old message in the delay
       line instead of ``Q``, so its write side loses the sign of ``Q`` that
       the new message and the sign memory need (layer 0, column 35, lane 0:
       ``Q`` = -5 gives +4 instead of -4).
     - high
     - The sign of ``Q`` travels with the old message.
     - Decoder unit testbench against the model after each layer.
   * - C2
     - Where a column has two circulants in a layer, the last writer of a word
       changes over a window of row groups, not at one threshold (layer 2,
       circulant ``(0, 218)``: amounts 2, 2, 2, 2, 2, 27, 3, 3).
     - high
     - Each read entry holds two candidate writers, a mask of the row groups
       that take the second, and a mask of the row groups whose word still
       has the load's rotation 0. The output pass takes the last writer of
       each word from a column entry of the same form.
     - Decoder unit testbench, which checks every APP read and write against
       the model.
   * - C3
     - The rules that no read falls within 39 slots of a read of its word,
       and that only layer 0 needs an idle slot, conflict with the pair's
       second read and with 27 circulants in every layer.
     - low
     - Pair exempt from the distance rule, one idle slot in every row group
       (position 1), no idle slots before layer 0.
     - Generator's cycle model (0 stalls, 0 conflicts); workload run, 6,087
       cycles a codeword.
   * - C4
     - The parity rearrangement and the pair's change add flip-flops to a
       design already at 98,400 cells.
     - low
     - None needed: the synthesized-cell bar is 1.5 times the locked 100,000.
     - Flow synthesis of the changed design: 106,295 cells (run N1).

Review of the 36-lane change
----------------------------

The change from 45 to 36 lanes (run record Lane count) was reviewed before its
RTL was simulated, from the requirements, the specification, the model, the
schedule generator and the RTL at 45 lanes with ``LANES`` set to 36. Each
case below held for that source.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L36-1
     - At ``W`` = 10 every layer has a same-word pair, five in all. The
       generator stops at four, and with a 2-bit pair index layer 4's pair
       would take its change 16 lanes away (layer 0's offset) instead of 14.
     - high
     - Five lane offsets, a 3-bit pair index in the schedule entries and
       the tail, and a package written for 36 lanes only.
     - Decoder unit testbench, ``pairs`` case and every other case,
       bit-exact against the model.
   * - L36-2
     - The 9-bit row-group masks lose row group 9. Layer 0, circulant
       ``(15, 0)``, row group 9 reads at rotation 21 instead of 34, and the
       first read of ``(1, 70)`` in row group 9 at 25 instead of 7.
     - high
     - Mask fields of ``W`` bits, widths taken from the lane count, and a
       generator that stops on a value wider than its field (seen to stop on
       512 in 9 bits).
     - Decoder unit testbench: every APP read and write of the first two
       iterations and the hard decisions after five.
   * - L36-3
     - Five slots a sign word give 280 words an iteration, more than the
       256 of the macro, and the 8-bit word counters wrap at 23.
     - high
     - Seven slots a word (252 bits, 200 words an iteration). The core stops
       at elaboration when the sign words exceed the macro's width or depth.
     - Decoder unit testbench over five iterations, with the assertion on
       the sign fetch; elaboration stop seen at 45 lanes.
   * - L36-4
     - Lane groups of 5 make 7 groups that cover lanes 0 to 34, so lane 35
       is never loaded from the bank and indexes a group that does not exist
       in the rotator.
     - high
     - 9 groups of 4 lanes, and an elaboration stop when the lane groups do
       not divide ``LANES``.
     - Decoder unit testbench; elaboration stop seen at 45 lanes; broadcast
       check on the detailed placement of run L36 (9 freeze copies, worst
       +331.4 ps, 1,280 flops).
   * - L36-5
     - The parity load refuses 36 lanes (36 is not a multiple of 5). Its
       transpose cells would hold 7 or 8 lanes, not 9, and the five words
       written after one channel-buffer word index all lie in one parity
       block.
     - high
     - Cells of 7 or 8 lanes, sized equally across the diagonal, so the
       alternating row and column order still needs one buffer. Lane ``k``
       of the ``i``-th word written takes value ``5 k + i`` of the five read
       words. Lane counts whose cells differ across the diagonal stop at
       elaboration (seen at 18 lanes).
     - Parity-load unit testbench at 36, 45, 40 and 30 lanes against the
       model, with two wrong mappings seen to fail; load check of the
       decoder unit testbench.
   * - L36-6
     - The transposer is fixed at ``W`` = 8. After the first 4096-QAM
       subcarrier it keeps 4 LLRs instead of 2, which shifts every later
       bit, and it writes only words 0 to 7 of a block.
     - high
     - Residue, lane thresholds, pad limits, the block fill and the word
       counter follow ``W``.
     - Input unit testbench (every loading, shortened codewords, resets)
       against the model; top-level testbench.
   * - L36-7
     - The channel buffer address ``{block[5:1], word}`` with a 4-bit word
       puts block 44 word 9 at 361, which wraps onto block 12 word 9.
     - medium
     - Address ``(c / 2) * 10 + m`` (at most 229) and 4-bit word ports. The
       buffer stops at elaboration when a codeword does not fit its two
       macros (seen at 30 lanes).
     - Input unit testbench; top-level testbench.
   * - L36-8
     - The floorplan keeps a 222 um macro column for the 256x64 halves, so
       the die is at least 81,445 um2 against the 77,000 um2 goal, and the
       macro placement and the floorplan check name the removed halves.
     - medium
     - Column height 180 um, nine macros placed, with APP bank 1 on the
       south edge, and nine planned in the floorplan check.
     - Floorplan check after global placement of run L36 (nine memories
       placed and planned). The die is 77,867 um2, still 867 um2 over the
       goal through the floorplan's hold and clock-tree allowances (run
       record Lane count).
   * - L36-9
     - The specification, the interface description and the lane record
       give figures derived from 45 lanes or ``W`` = 8 (eleven macros, 315
       of 320 APP bits, 224 sign words, 6,087 cycles a codeword).
     - low
     - Figures rederived at 36 lanes and named by their run.
     - This review of the documents against the generator's and the
       testbenches' output at df8bdef.

Review of the max-log change
----------------------------

The change of the demapper to max-log soft bits, an ECO after release 1.2,
was reviewed before its RTL from the requirements, the specification, the
interface description and the input unit's RTL. Figures called stand-alone
come from a synthesis of the released demapper and of the planned datapath
on their own, with the flow's ABC script and the SS libraries and without
placement, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Each of the 12 bit datapaths gets a 6x12 and a 16x8 multiplier, where
       the released demapper has one 12x8 multiplier per axis. Stand-alone,
       the planned datapath at the released depth takes 2,412 um2 and 1,916
       flops against 792 um2 and 982 flops. The floorplan stage sizes the
       core at 52% from the netlist, so N12's netlist with this growth gives
       a die of 353.9 x 222.8 um (78,823 um2), over the outline goal of
       77,000 um2. Kept at the released die, placement would start at about
       54.2% against 52% plus or minus 1. Operands sized for each bit still
       take 1,739 um2 (die 77,486 um2).
     - high
     - The goal leaves about 769 um2 for added cells and their scan growth,
       and the datapath must be cut below that before its RTL. Sizing each
       bit's operands by its own bound is not enough alone. Sharing the bit
       datapaths over two cycles per subcarrier would halve the multipliers
       (a 4096-QAM codeword of 1,350 subcarriers then takes 2,700 cycles).
       The RTL keeps one subcarrier a cycle instead: radix-4 recoding of
       ``i_j + 1``, products exact only below saturation, one weight register
       an axis and no registered carry-save rows.
     - Stand-alone synthesis of the RTL: 1,131.7 um2 and 870 flops at
       2af57cd (run DM3) against 821.8 um2 and 984 released (DM1, the first
       version, took 1,603.3 um2 and gave a 77,106 um2 die). DM3's floorplan
       stage: die 347.814 x 218.970 um, 76,161 um2.
   * - D2
     - The axis size is known only at stage 3, after the profile read, so
       the index, both multipliers and the rounding all come after it. The
       released multiplier runs at stage 1, ahead of the size. One bit in
       one cycle takes 1,232 ps stand-alone (6x12 511 ps, 16x8 627 ps), so
       the chain needs at least four stages and the released depth (output
       at stage 10) has none to spare. At that depth seven register groups
       of the planned datapath have +106 to +187 ps stand-alone (+160 ps at
       the worst with sized operands). The released demapper's worst stage
       has +217 ps in the same setup and +37.9 ps at SS in N13's sign-off, and
       the same loss of 179 ps puts the new stages near -73 ps (-19 ps
       sized).
     - medium
     - Add stages until each stage has at least +217 ps stand-alone. Every
       demapper register loads only on ``advance``, and the transposer's
       two-entry queue covers the registered ``advance`` at any depth, so
       extra stages need no buffer and leave ``sc_ready`` as released. Each
       stage adds one cycle of latency (lone codeword 13,266 of 14,000
       cycles), and its flops count against D1. The loading code must still
       be decoded at stage 2, because the profile group register is
       refilled by the read after next.
     - Stand-alone synthesis and timing at SS (run DM3): 7 stages, worst
       +285.1 ps, and +290.5 ps with its inputs registered (released
       +276.6 ps in the same setup); the demapper's worst after DM3's
       placement is +36.66 ps.
   * - D3
     - The plan gives the index ``i_j`` 5 bits (at most 31), which holds only
       after the clip. Before it, ``|z_0| >> 6`` is 32 at ``y`` = -2048 on a
       6-bit axis (the I axis of 2048-QAM, both axes of 4096-QAM). A 5-bit
       index wraps to 0 and gives ``L_0`` = -2048 instead of -33,792, so
       the LLR is -1 instead of -15 at reliability 1 and -14 instead of -15
       at 14. The clip itself changes no value for any ``y``, ``m`` and
       ``j``, because the outermost region ends at full scale and both
       indices give the same ``L_0`` at -2048, so no input can test it.
     - medium
     - The specification keeps the clip and notes that it changes no value
       and keeps ``i_j`` to 5 bits. The RTL takes the index from the fold
       distance capped below ``2^(11 - j)``, so it cannot wrap.
     - Input unit testbench's full-range comparison, with reliabilities 1,
       2 and 3 among its 15 (0 mismatches at y = -2048 on every 6-bit
       axis).
   * - D4
     - The definition takes its labels from the model's modulator, which
       derives them from the demapper's own metrics, the function that the
       change rewrites. A model with the sign of ``L_j`` turned for every
       ``j`` of 1 and up relabels the modulator, and the exhaustive check
       then finds no miss (61,326 misses against the released labels). The
       top-level runs, whose modulator takes the same labels, would not see
       it either.
     - low
     - Take the labels of the self-test and the modulator from a fixed
       table, the released decisions (a binary-reflected Gray code with the
       first bit 0 for a positive amplitude), and give that labelling in the
       specification.
     - The modulator's labels are the complement of the reflected binary
       code of the level index, stated in the specification and no longer
       taken from the demapper. With the sign of every later bit turned, the
       model's self-test fails (15 passed, 6 failed).

Review of release 1.2
---------------------

Release 1.2 was reviewed after its sign-off, with a rebuild from an empty
build folder on another machine of the same kind. The table keeps each
finding with the run that shows its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - ``make signoff THREADS=10`` from a clean checkout of cf12227 with an
       empty build folder diverged from N12 at global route (4,065 cells
       added or changed against 4,028), its ECO left ``_102567_/C`` at
       0.3228 ns against 0.32 ns and went on, and sign-off failed
       electrical.
     - high
     - Thread counts pinned per stage and hashed into the stamps; the ECO
       stage stops on any setup, hold, slew or capacitance violation left
       at SS, TT or FF in either mode; slew and capacitance repaired at
       global route to 59% and 80% of their limits; the slew step prints
       the driver and the reason when it has no move.
     - ``runs/threads_slew.rst`` (G2: no data pin within the margin, hold
       +10.0 ps); ``runs/eco_check.rst`` (E2 fails, E1 and N13d pass). The
       proof of the rebuild is the next release run from an empty build
       folder.
   * - V2
     - The final stage read the constraints before the parasitics, so the
       port budgets' reference was chosen on unannotated delays: -13.85 ps
       of hold at FF on ``u_thru.stage1_data[51]`` where sign-off finds hold
       met.
     - medium
     - The ECO and final stages read the constraints again after the SPEF.
     - Run N13b: within 2.0 ps of sign-off at SS, TT and FF
       (``runs/eco_check.rst``).
   * - V3
     - The utilization check held the final layout to 54%, a bar that the
       specification does not set, and CI's floorplan check judged the
       floorplan's own recorded target.
     - medium
     - Both judge the start of placement against the specification's 52%
       (0.14 points from whole rows and sites in the project check).
     - Run U1 fails (55.82%); N13 passes (51.95%, final 57.1%);
       ``runs/utilization_check.rst``.
   * - V4
     - The routed picture showed no layer legibly, a record named a folder
       outside the repository, and the specification's outline was run
       F1's.
     - low
     - M5 to M7 panels over the named memories; the record reworded; the
       outline of N12's floorplan.
     - ``doc/ds_fec_routed.png`` from N13's GDS.
   * - V5
     - Setup at SS is +3.0 ps on ``thru_in_side[0]``, set by two HB4xp67
       hold cells on most through-bus inputs (231 of 264 ps at SS).
     - low
     - A first-stage lead in the tree stage was tried (run U2) and taken
       out again, since on N14's global route it cost those inputs setup
       (-43.09 ps) without saving their hold cells. Open.
     - ``runs/utilization_check.rst``; run N14.
