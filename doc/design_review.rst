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
     - ``core_reset`` and ``thru`` runs: numbered words across a core reset
       pulse leave exactly two cycles later; a one-word burst gives one word.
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
       45,610 um2.
