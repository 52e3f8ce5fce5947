Decoder core timing after placement
===================================

The decoder core was closed in the RTL against the first placed run (ASAP7 slow corner,
core_clk 888.8 ps, 27 ps setup uncertainty, placement parasitics, ideal clocks, no
repair_timing). Every group below starts in the core. You can repeat the
measurement with ``make place`` in a build folder of your own and the path-group listing on
its ``3_place_detail.odb``.

Causes and fixes
----------------

The worst group, ``read_position`` into the lanes, came from replicas that synthesis had
merged. The 54 copies of the read position had become 6 flops, each driving a tree of three
buffer levels to all 45 lanes before the position compare, the magnitude select and the
negation of the old message. Synthesis now keeps every register whose output wire carries
``(* keep *)``, so the nine copies stay apart. The lane also negates both stored magnitudes
from their own flops, so only the compare and a 4:1 select lie behind the read position.

The sign of the old message was chosen by a 3-bit ``sign_group`` register that drove a 6:1
select in every lane, 270 loads, through eleven buffers. Each lane group now has its own
one-hot copy of the sign group (``sign_select``), stepped by the same enable, and a lane
selects its sign with an AND-OR of six bits. ``sign_group`` now drives only the sign word's
own bookkeeping, so its update loop, which failed under the same load, is short.

Inside the lane, the minimum search negated the 8-bit Q, saturated it, compared it with both
minima and subtracted the offset from the chosen minimum. It now takes the magnitude of Q
from the ones' complement of a negative Q and a 4-bit increment, computes the offset of each
candidate beside the compare, and reads the sign from its own copy of the sign flop
(``q_negative``).
The new message is formed in two's complement a cycle ahead of the APP adder, which removes
a negation from the write-back path.

The stall counter's input flop had been merged with ``hold_full``, which drives the 315-bit
read-data select. The stall and conflict flags are now separate kept flops (``stall_flag``,
``conflict_flag``), and ``hold_full`` is one kept flop for each lane group.

Two paths that became visible once the rest had closed were fixed as well. The drain
decision took an OR over the slots of the 35 tail stages, so that OR is now tracked by a register
(``tail_busy``) one cycle ahead. The APP hazard compared the next read's address with the
last tail stage in the cycle before the read. Both possible next reads are now compared with
both possible last tail stages a cycle earlier, and the stall logic picks one of the four
registered results by whether the read advanced and the tail froze. An assertion checks
that pick against the direct compare in every cycle.

None of these changes moves a read, a write or a stall. D stays 41, and the schedule
package and its cycle model are unchanged.

Results
-------

The first placed run is the one before any of these changes. Run A has the kept replicas,
the one-hot sign select, the new minimum search and the separate status flags. Run B adds
the early new message, ``tail_busy`` and the split ``hold_full``. Run C adds the early
hazard compare. Each run re-synthesizes every unit, so the other units' changes show in the
totals too. Slack and TNS are in ps.

=====================================  ================  ===============  ===============  =============
Path group                             First placed run  Run A            Run B            Run C
=====================================  ================  ===============  ===============  =============
``read_position`` to lanes             63, -266.9        closed           closed           closed
``sign_group`` to lanes                129, -185.6       closed           closed           closed
``sign_group`` to ``sign_group``       3, -137.9         closed           closed           closed
lane to lane                           38, -99.5         3, -32.6         4, -37.7         closed
``hold_full`` to the stall counter     5, -68.3          closed           closed           closed
``tail`` to ``command`` and the banks  not listed        closed           28, -136.8       closed
``tail`` to the drain decision         not listed        1, -18.4         closed           closed
Failing endpoints in the core, TNS     238, -21,860.8    4, -109.8        44, -1,698.7     0, 0
Whole block, WNS and TNS               -266.9, -124,055  -229.9, -17,171  -339.3, -22,633  -33.3, -216.7
=====================================  ================  ===============  ===============  =============

Run B shows how much the hazard path moves with placement alone. It met timing in run A and
failed by 136.8 ps in run B with no change to its logic, because the last tail stage was
placed far from the read command. In run C the worst path that starts in the core has
12.5 ps of slack (``magnitude_write_index`` to ``magnitude_write_data``), and the worst lane
path has 39.1 ps. The two failing groups left in run C start in the reset synchronizer and
in the BCH unit.

Worst slack from each group of broadcast and stall flops in run C:

======================  =====  ==========  ==========================================
Register                Flops  Slack (ps)  Worst endpoint
======================  =====  ==========  ==========================================
``freeze_lane``         9      302.5       ``sign_select``
``freeze_control``      1      126.6       ``magnitude_enable``
``hold_full``           9      470.4       ``read_data``
``read_position``       54     239.1       lane ``read_message``
``sign_select``         54     225.4       lane ``read_message``
``rotation_low``        27     416.0       rotator ``middle``
``rotation_high``       27     73.7        lane ``q_value``
``update_position``     54     655.8       lane ``result``
``write_position``      54     163.2       lane ``write_message``
``stall_flag``          1      411.7       stall counter input
``tail_match``          4      211.8       ``state``
``command``             33     67.7        drain decision
======================  =====  ==========  ==========================================

The core has 21,063 flops after synthesis against 20,695 before (+368), most of them the
replicas that synthesis used to merge. The whole block grew from 97,871 to 98,738 cells, a
figure that also holds the other units' changes.

Tests
-----

The decoder unit test (``tests/unit/run_core.sh``) passed after each step, with the same
cycle and stall figures as before: 7,555 cycles for a lone codeword, 7,253 between codewords,
and 76, 800 and 400 stall cycles for the schedules at distance 40, 41 and 42. The schedule
at distance 39 still fires the freeze-part assertion. The new compare assertion was seen to
fail on a variant with the two select bits swapped. All ten top-level testbench runs print
``BENCH PASS``, and the workload still gives ``FIGURE codeword_cycles 7253``.

Not checked: routing, clock tree and repair_timing were not run, and hold was not looked at.
The slack figures come from one placement each, which can move a path by more than 100 ps.
