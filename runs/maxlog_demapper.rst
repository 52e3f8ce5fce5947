Max-log demapper (DM1 to DM3, N14)
==================================

Cause
-----

The requirements (Function, Demapper) ask for max-log LLRs. Up to release
1.2 the demapper computed the simplified form for Gray PAM (``L_0 = y``,
``L_j = 2^(m-j) u - |L_(j-1)|``), which equals max-log only next to the
decision boundaries. On a 16-QAM axis at the outer level ``y = 3u`` it gave
``3u`` where max-log gives ``4u``, and the first bit of a 4096-QAM axis had a
slope of 1 where max-log has up to 32. The specification (Demapper, Soft
bits) now defines the soft bits as max-log, and the model computes them by a
search over the levels.

Change
------

The demapper computes the specification's integer form (Demapper, Integer
form). The fold distances ``|z_j|`` are taken from the low bits of ``|y|``,
the pair index is clipped by capping the distance below ``2^(11-j)``, and the
pair number ``i_j + 1`` is recoded into radix-4 digits of -2 to 2, so that the
metric takes at most three rows. Each axis scales the reliability to
``w = r 2^(6-m)``, with ``3r`` shared by both axes, so the LLR is always read
from the same product bit. The product is exact below ``2^15`` only: every
row is nonnegative, so a bit at or above ``2^15`` sets a flag that saturates
the LLR, as any product at or above ``15.5 x 2^(5+m)`` does. The carry-save
rows of the metric and of the product are not registered, and the pipeline
has 7 stages where it had 10. Ports, scaling, rounding, saturation and the
absent code are unchanged.

A first version (DM1) kept the 10 stages with registered carry-save rows and
a reliability copy for each bit. It was correct but put the die over the
outline goal, so DM2 replaced it before any layout. After DM2's placement the
demapper's worst path was -2.47 ps at SS, from ``g_axis[0].weight[3]`` to
``g_slot[4].overflow``, with 179 ps in the weight register's fanout to six
bit positions. DM3 gives each two bit positions their own copy of the
weight, which takes the demapper's worst after placement to +36.66 ps. The
RTL freeze is declared at DM3.

Figures
-------

Stand-alone figures come from a synthesis of the demapper alone with the
flow's settings and OpenSTA at SS (888.8 ps, 27 ps setup uncertainty, no
wire load), so they are estimates. The floorplan figures come from the
floorplan stage, which sizes the core for 52% at the start of placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - DM1 (16a26df)
     - DM2 (b52ab37)
     - DM3 (2af57cd)
   * - Demapper cells, stand-alone
     - 6,377
     - 11,861
     - 9,036
     - 9,222
   * - Demapper area, stand-alone
     - 821.8 um2
     - 1,603.3 um2
     - 1,100.9 um2
     - 1,131.7 um2
   * - Demapper flops
     - 984
     - 1,751
     - 786
     - 870
   * - Worst path, stand-alone
     - +305.4 ps
     - +455.1 ps
     - +299.9 ps
     - +285.1 ps
   * - Worst path, inputs registered
     - +276.6 ps
     - +420.5 ps
     - +322.4 ps
     - +290.5 ps
   * - Demapper's worst after placement (SS, placement parasitics)
     - +63.8 ps (N12)
     - +108.4 ps
     - -2.47 ps
     - +36.66 ps
   * - Cells before scan (floorplan stage)
     - 13,582 um2
     - 14,367 um2
     - 13,884 um2
     - 13,918 um2
   * - Die (floorplan stage)
     - 75,409 um2
     - 77,106 um2
     - 75,972 um2
     - 76,161 um2 (347.814 x 218.970 um)
   * - Latency, subcarrier to LLR item
     - 10 cycles
     - 10 cycles
     - 7 cycles
     - 7 cycles

DM1's die was over the specification's 77,000 um2::

   Cells 14367 um2, scan growth 1834 um2 (25160 flops), macros 22360 um2
   Die 349.974 x 220.320 um, 77106 um2

N14's floorplan stage, on DM2's RTL, gives::

   Cells 13884 um2, scan growth 1764 um2 (24195 flops), macros 22360 um2
   Core 73530 um2 needed, 343.062 x 214.380 um given
   Die 347.382 x 218.700 um, 75972 um2

and DM3's floorplan stage (``make place`` at 2af57cd, 4 threads)::

   Cells 13918 um2, scan growth 1770 um2 (24279 flops), macros 22360 um2
   Core 73607 um2 needed, 343.494 x 214.650 um given
   Die 347.814 x 218.970 um, 76161 um2

After DM3's placement the block's worst path is -2.45 ps, inside the
transposer (``residue_count[0]`` to ``head_llr[12]``), whose RTL did not
change; the same path had +16.12 ps on DM1's placement.

Run N14
-------

N14 laid out DM2's RTL (b52ab37) from synthesis to global route with the
flow of 38c88f0, which carries the pinned thread counts, the first margin
repair at global route (94267ac) and the through bus's first-stage lead in
the tree stage (95cd26e). It was started before DM3 and stopped at global
route, so it judges the flow, not the frozen RTL. Synthesis gave 98,948
cells (N12: 95,826), the floorplan the die above, and the placement a worst
setup of -2.47 ps at SS on placement parasitics (the weight fanout that DM3
mends). After the tree's repair the worst setup was -5.65 ps and the worst
hold -16.77 ps at the channel buffer's write data (N12: -51.77 and
+3.01 ps).

The global route ended without overflow (1,355,184 um of wire, M2 39.8%,
M3 42.1%), with 5,852 cells added or changed (N12: 4,028) and 42,310 um2 of
cells (58%). Read again with the constraints after the estimate, in a
session of its own on the stage's database::

   Constraints read after the estimate
   worst slack max -43.09
   worst slack min -9.51
   u_thru.stage1_data[49]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1379.24 1422.34  -43.09 (VIOLATED)
   u_input.u_chanbuf.u_ram_even.u_macro/wd_in[115] (fakeram7_256x256)  546.08  536.57   -9.51 (VIOLATED)
   u_input.u_profile.u_ram_high.u_macro/wd_in[210] (fakeram7_256x256)  554.98  545.57   -9.41 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - At the end of global route
     - N12 (release 1.2's RTL)
     - N14
   * - Worst setup at SS
     - -25.6 ps
     - -43.09 ps, through-bus inputs (TNS -514 ps)
   * - Worst hold
     - -3.1 ps
     - -9.51 ps at FF, channel-buffer and profile memory inputs
   * - Cells added or changed
     - 4,028
     - 5,852
   * - Overflow
     - 0
     - 0

Every one of the eight worst setup endpoints is a through-bus input, so
the first-stage lead that the tree stage now gives (run U2) costs those
inputs more setup than the hold cells it saves give back at this stage; U2
showed its gain at the tree stage only. The hold misses sit on memory write
data whose setup is also near zero, which the stage's hold repair may not
break. On these figures the first-stage lead was taken out of the tree stage
again (``utilization_check.rst``). N14 is not routed.

Tests
-----

The input unit testbench sweeps every 12-bit amplitude of both axes of
every loading code at 15 reliabilities, at full rate and with gaps and
backpressure, and compares every LLR at the demapper's output with the
model::

   SWEEP PASS: 2 passes of 1107135 subcarriers, 17723880 LLRs compared, 0 mismatches

The released RTL fails the same sweep against the max-log model (2,640,730
of 17,723,880 LLRs differ, all outside the innermost region). The model's
self-test compares the integer form with the search for every 12-bit input,
axis size and bit (``21 passed, 0 failed``), and fails when the simplified
form, a wrong shift, a missing clip or labels with the sign of every later
bit turned are put in. The top-level testbench's stream cases decode to the
same MAC beats with either form, so only the input unit testbench and the
decoder case see the demapper's arithmetic. At DM3 the top-level testbench
gives ``bench_codeword_cycles=7595`` and ``bench_lone_latency_cycles=13263``
(13,266 with the 10-stage demapper). Mutants: 29 of 30 and 18 of 20 caught;
coverage 99.3% of lines (1,671 of 1,683) and 97.9% of branches (826 of
844). The survivors are three of the four listed before (the demapper's
pack compare, ``reset_sign``'s copy and ``freeze_lane[8]``), and the
``output_done`` mutant was proved equivalent this time. No new demapper
mutant survives, so no test was added.

Not checked
-----------

* The stand-alone figures leave out placement and wires, and vary by
  about 30 um2 and tens of ps between near-equal RTL, since synthesis trades
  slack for area.
* N14 is a layout of DM2 (b52ab37), started before DM3; DM3 has been placed
  but not taken through the tree or routing.
* The committed input unit sweep uses 15 reliabilities. A comparison of DM3
  with DM2 over all 256 reliabilities (9,551,872 subcarriers, 0 mismatches
  in counted slots) was run once and is not part of the testbenches.
* The effect on decoding is in the soft bits record (``soft_bits.rst``).
