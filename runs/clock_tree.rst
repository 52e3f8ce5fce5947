Clock tree
==========

Run C1 took the placed database of P7 (the RTL of af05907, placed again from
synthesis with the flow of f89e372, on 8 threads) through the clock tree
stage. P7 placed
like P6: WNS +8.6 ps, TNS 0 and worst hold +12.5 ps at SS with ideal clocks,
and 41,414 um2 of cells (51%).

Tree trials
-----------

``core_clk`` drives 27,642 flops, 292 clock gates and the 12 memories. The
gates split the flops into 283 gated groups of 3 to 974 flops, and 2,892 flops
are ungated. Three settings of ``clock_tree_synthesis`` were tried on the same
placed database, each followed by the memory hook-up and legalization, and
measured with the skew script at SS on placement parasitics (M5 clock wires):

=====  ==================================================  ===============  =========
Trial  Settings                                            Flop insertion   Skew
=====  ==================================================  ===============  =========
T1     BUFx4, x8 and x12 (LVT), BUFx24 root, 24 sinks or   486 to 672 ps    186.1 ps
       20 um a cluster
T2     the tool's own buffer choice (BUFx24, LVT) and      518 to 682 ps    163.6 ps
       clustering, ``-balance_levels``
T3     as T1 with 30 sinks or 30 um, ``-balance_levels``   475 to 680 ps    205.0 ps
=====  ==================================================  ===============  =========

Grouping T2's flops by the clock gate above them showed the cause. Inside a
group the arrivals agree within a few picoseconds (974 flops of one gate span
551 to 562 ps), but the group means run from 549 to 664 ps, and the ungated
flops from 599 to 682 ps. The tool balances the gated branches only by whole
delay buffers on the gates' tree (it put eight BUFx24 in front of the ungated
register tree alone), so the spread stays between the groups::

   _148798_          62 flops  min 548.0  max 553.3  mean 549.6
   _148821_         974 flops  min 550.9  max 561.7  mean 557.0
   ROOT            2892 flops  min 599.2  max 681.9  mean 615.3
   _148775_           4 flops  min 664.4  max 664.5  mean 664.5

Fix
---

T2 is kept, and its early leaves are padded. The target is the 97th
percentile of the flops' late arrivals at SS (639.3 ps for ``core_clk``,
390.7 ps for ``cfg_clk``). Every leaf buffer or clock gate whose flops arrive
on average more than 12 ps before the target gets BUFx2 cells in front of its
clock input, where the load is a single pin. The first pass assumes 28 ps a
buffer and falls short, and later passes add one buffer at a time. Five
passes placed 5,898 buffers on ``core_clk`` and 9 on ``cfg_clk``::

   Clock core_clk: target 639.3 ps, flops from 518.3 to 681.9 ps, 3067 buffers in 2004 groups
   Clock core_clk: target 639.3 ps, flops from 575.6 to 678.5 ps, 1803 buffers in 1767 groups
   Clock core_clk: target 639.3 ps, flops from 597.4 to 677.3 ps, 929 buffers in 929 groups
   Clock core_clk: target 639.3 ps, flops from 610.9 to 676.0 ps, 92 buffers in 92 groups
   Clock core_clk: target 639.3 ps, flops from 624.5 to 676.0 ps, 0 buffers in 0 groups

An earlier form padded whole gated groups with buffers in front of the gate,
and raised the latest arrival from 682 to 718 ps, because a padded group's own
late leaves went past the target. Padding per leaf does not.

==========================  ================  ================
``make skew`` (limit 80)    T2 as built       T2 padded
==========================  ================  ================
SS, late insertion          518 to 682 ps     625.0 to 674.9 ps
SS, skew                    163.6 ps          49.9 ps
FF, late insertion          not measured      398.1 to 456.4 ps
FF, skew                    not measured      58.3 ps
==========================  ================  ================

The memories' clock pins hang on the nearest leaf that clocks flops, 4 to
55 um from its driver, and arrive at 624 to 715 ps at SS, up to 40 ps after
the latest flop. ``make skew SKEW_LIMIT=30`` on the same database failed as
it should (``FAIL skew 49.9 ps is over the limit of 30.0 ps``, exit 1).

The trials and the padding ran in separate sessions with the same commands
as the tree stage, whose database ``4_1_tree.odb`` is the padded T2. The
committed stage was not run in one piece on this database.

Repair
------

The repair stage re-reads the constraints with the tree built, repairs setup
in functional mode, and then repairs hold at both corners with
``scan_enable`` left free and its own paths cut, so that the shift paths
through the scan inputs are repaired too. With plain BUFx2 cells and a 15 ps
margin, hold repair stopped on the buffer limit::

   [INFO RSZ-0032] Inserted 24423 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Almost every scan hop missed hold at FF (26,958 endpoints), because a hop
joins two leaves and the 5% derates apply to 400 ps of insertion that they
do not share. The stage now lets hold repair use the platform's delay cells
(HB1xp67 to HB4xp67) and a margin of 10 ps, which covers the move from
placement parasitics to routed ones (the margin shrinks to 5 ps at global
route and in the ECO):

===========================  ==================  ===================
Figure                       Before repair       After repair
===========================  ==================  ===================
WNS at SS, ``core_clk``      -213.5 ps (all)     -50.7 ps
WNS, reset input bound       -144.8 ps           -135.8 ps
TNS at SS                    -5,066.6 ps         -822.9 ps
Worst hold (FF)              -134.5 ps           -27.3 ps
Hold buffers                 none                5,504 (22,260 endpoints)
Cell area                    41,414 um2 (51%)    45,610 um2 (56%)
===========================  ==================  ===================

The worst setup path after repair reaches the NW profile memory's address
pin, whose clock arrives late and whose inputs took hold delay. The reset
input bound fails by itself: ``core_rst_n`` has a 355 ps input delay counted
from the reference register's clock arrival (about 640 ps after the tree),
and ``set_max_delay 888.8 -ignore_clock_latency`` then leaves it no room::

   u_core_reset.u_sync.meta$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  866.68 1002.50 -135.82 (VIOLATED)

No setting of the flow can meet that bound, so the constraint itself needs
a decision (see the run table's open items).

Scan chains by clock leaf (S1, S2)
----------------------------------

Run N2 took the frozen RTL through the tree and repair stages with the chains
that global placement stitches along a serpentine of 20 um columns.
Consecutive flops of such a chain seldom share a clock leaf, so a hop sees
the derates on up to 400 ps of insertion that its two clock paths do not
share. Hold repair found 21,826 endpoints below its margin, and after global
route the worst hold slack at FF was still -88.9 ps on a scan input
(``u_core.parity_write_data[199]$_DFF_P_/SI``).

The tree stage now stitches every chain again after the padding, just before
it writes its database. Each chain keeps its flops, its first and last flop,
and the port buffers and repeaters that join those to ``scan_in`` and
``scan_out``. The flops are ordered by a depth-first walk of the clock tree
from the clock port. At each net the walk takes that net's own flops,
nearest neighbour first, and then its branches in the order of their flops'
mean position in the old chain. The branch that holds the first flop goes
first and the one that holds the last flop goes last. The flops of one leaf
therefore follow each other, leaves under one branch stay together, and the
chain keeps its direction. Linking QN to the next SI, the rule that no chain
ends on a synchronizer's first stage and the removal of tie-low logic are
the same procedures that the stitch at global placement uses.

Only nets change, except that buffers which fed nothing but scan inputs are
removed. On N2's placed database these were 7 repeaters and 1 slew buffer of
old hops, and the 16 tie-low buffers that an older stitch had left on the
``scan_out`` net names. No cell is placed or moved.

Orders
~~~~~~

Four orders were tried in separate sessions on N2's tree database, which is
the same tree that the stage builds from N2's placement. The count is of scan
inputs with a hold slack under 10 ps (the repair margin) at either corner, on
placement parasitics, with ``scan_enable`` free. The wire is the sum of the
Manhattan distances from each scan input to the cell that drives it.

=============================================  ==========  ============  ========
Order                                          Leaf hops   Under 10 ps   Wire
=============================================  ==========  ============  ========
N2's chains                                    not counted 16,775        162 mm
Leaves along a serpentine, cut into 15 chains  2,327       1,726         75 mm
Tree walk, nearest branch first, cut into 15   2,325       828           79 mm
Tree walk inside each chain (S2)               2,959       725           92 mm
=============================================  ==========  ============  ========

Run S1 took the third order through the tree and repair stages (flow of
15dd822). Every scan port is on the east edge, and the new chain ends were
up to 460 um away from the port buffers, on wires whose repeaters the
restitch had removed. After repair the worst setup path was one of them::

   u_input.u_transposer.store[0][120]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 1268.95 1445.56 -176.61 (VIOLATED)

Run S2 (flow of c82825a) keeps each chain's ends and repeaters, which is the
fourth order. Both runs started from N2's placed database and ran the
stage commands of the Makefile on 4 threads. The tree came out as N2's, with
the same five padding passes to a target of 643.8 ps.

Results
~~~~~~~

Figures after the repair stage, on placement parasitics in functional mode.
The repair's closing message (RSZ-0032) counts only its last pass. S2's said
2 hold buffers and N2's said 6,707, so the table gives the instances named
``hold`` in each database instead.

===================================  ==================  ==================  ==================
Figure                               N2                  S1                  S2
===================================  ==================  ==================  ==================
Hold endpoints before repair         21,826              6,221               6,091
Hold cells inserted                  21,410              9,687               8,695
Worst hold at FF after repair        -53.4 ps            +0.95 ps            -40.8 ps
Setup WNS at SS, ``core_clk``        -133.7 ps           -176.6 ps           -46.9 ps
TNS at SS                            -10,792 ps          -10,520 ps          -1,293 ps
Cell area                            46,032 um2 (56%)    44,819 um2 (55%)    44,732 um2 (55%)
===================================  ==================  ==================  ==================

N2's repair read the constraints of 4a4136a, where the reset pins' bound was
one core period, so only the ``core_clk`` group compares across the runs.
S2's worst setup path is a through-bus register's D input
(``u_thru.stage1_data[245]``). Fewer hold cells on register paths may
account for much of the setup gain over N2, but this was not analysed.

S2's hold repair stopped with RSZ-0064 on the write data of the channel
buffer's even memory::

   u_input.u_chanbuf.u_ram_even.u_macro/wd_in[119] (fakeram7_256x256)  522.35  481.54  -40.81 (VIOLATED)

S1 repaired the same pins. Why S2 did not was not found. The cell area is
still over the 54% that the utilization check allows.

Scan check
~~~~~~~~~~

``make check_scan CHECKS_STAGE=4_cts CHECKS_OUT=build/checks_cts`` passed on
S2's repaired database. Every chain traced from ``scan_out`` to ``scan_in``
with one driver on each port, and 1,985 shift cycles gave no wrong bit::

   [scan] 27672 of 27672 scan flops on the chains, 0 flops without scan
   [scan] chain 14: ok   173 bits checked after 1812 cycles, 0 wrong (0 unknown)
   [scan] RESULT PASS: 16 chains, 27672 flops, 0 misses

To see the check fail, one hop was broken by hand in a copy of that netlist.
The scan input of ``cb_cw_info_bits[10]$_SDFFE_PP0P_`` was moved from the
output of ``cb_cw_info_bits[4]$_SDFFE_PP0P_`` to the net before it, so the
chain skips that flop. The check failed with exit status 1::

   [scan] MISS 1 scan flops on no chain, e.g. cb_cw_info_bits[4]$_SDFFE_PP0P_
   [scan] RESULT FAIL: 16 chains, 27671 flops, 1 misses

The skipped flop leaves the shorter chain consistent, so the shift itself
passed on every chain and only the count of chained flops caught the break.

Skew
~~~~

``make skew SKEW_INPUT=4_cts.odb`` on S2 failed at SS, as N2 does, because
the tree is N2's::

   late: 27362 registers, insertion 623.2 to 730.4 ps, skew 107.2 ps
   FAIL skew 107.2 ps is over the limit of 80.0 ps
   early: 27362 registers, insertion 539.4 to 631.3 ps, skew 91.8 ps

The target stops at the first failing corner, so FF was not measured.

Not run
~~~~~~~

Global route of S2 (``make grt THREADS=4``) was stopped after 40 minutes,
still in its fourth extra iteration to remove overflow, where N2's route had
finished five in about 27 minutes. S2's hold and setup on global-route
parasitics, its overflow and its wire length are therefore not known. Timing
in ``shift`` mode, the utilization check and the rest of ``make checks`` were
not run on S2, and its remaining hold misses were not split between scan
inputs and memory inputs. The stitch at global placement now calls the
shared procedures but was not run again, and neither was ``make check`` on a
new placement.

Leaf padding on the frozen RTL
------------------------------

Run N2's tree stage put 6,370 padding buffers on ``core_clk`` and still missed the
skew limit (107.7 ps at SS). Its passes raised the latest flop from 682.3 to
729.1 ps, although every pass aimed at 643.8 ps. The latest flops hung on
leaves below ``clkbuf_3_7_0__086243_``, a buffer that drives 11 loads, flops
and leaf buffers together. The padding counted it as a leaf and put six
buffers in front of it, and then two more in front of each leaf below it::

   clkbuf_1_1_0__086243_/Y (BUFx24_ASAP7_75t_L)   478.1
   clock_pad6989 ... clock_pad10892 (6 x BUFx2)    611.9
   clkbuf_3_7_0__086243_/Y (BUFx24_ASAP7_75t_L)   643.1
   clock_pad6952, clock_pad6953 (2 x BUFx2)        699.3
   clkbuf_leaf_64__086243_/Y (BUFx24_ASAP7_75t_L) 730.7

The stage now pads only true leaves. The flops of a driver that also feeds
other clock buffers first get a BUFx4 of their own, and then count as a leaf.
A group is padded only as far as its latest flop stays under the latest
arrival of the unpadded tree (682.3 ps here), so padding can no longer raise
the maximum. The first pass adds one buffer to each short group, and later
passes divide the remaining shortfall by the gain that the group showed, since
one buffer added 20 ps in front of a small leaf and up to 70 ps in front of a
BUFx24.

The forms were compared on N2's tree database with its 6,370 padding buffers
removed, at SS on placement parasitics with clock wires on M5, with the
padding part of the stage only:

============================================  ==================  ==========  =======
Padding                                       Flop arrivals (ps)  Spread      Buffers
============================================  ==================  ==========  =======
none (the tree as built)                      525.3 to 682.3      157.0 ps    0
N2's stage (every driver, 28 ps a buffer)     629.3 to 729.1      99.8 ps     6,370
true leaves only, one buffer a pass           524.5 to 682.3      157.8 ps    1,821
as committed                                  606.1 to 682.3      76.2 ps     4,654
============================================  ==================  ==========  =======

The figures are those that the padding prints at the start of its last pass,
before legalization. The committed form has not been run as a whole tree
stage, and its skew has not been measured by ``make skew`` or after routing.
The flops that stay at 606 ps belong to groups whose latest flop already
reaches the ceiling, so padding them would raise the maximum.

Clock slew (N5)
---------------

The full sign-off of run N3 failed its clocks check on slew::

   slew/func/TT  fail  140.49 ps (at most 60), cfg_rdata[28]$_SDFF_PP0_/CLK; 268 of 27672 pins over

Its timing report of TT names the pins. Of the 272 clock pins over 60 ps
(memories included), 233 are in ``u_core``, 32 are the ``cfg_rdata``
registers, 4 are in ``u_input`` and 3 in the ``cfg_clk`` reset synchronizer.
The worst are a memory clock (``u_core.u_app0.u_ram_wide``, 141.3 ps) and
the ``cfg_rdata`` registers (128 to 140 ps).

N4's tree shows the same on placement parasitics. Every clock net of the
tree was walked at TT and SS, with the clock wires estimated on M5 as in the
tree stage. 161 pins were over 60 ps at TT, on 61 nets, and the slews of a
net differed by 0 to 10% between SS and TT, so they come from the wires, not
from the drivers. Three kinds of net carried them:

* The last H-tree level of each tree drives up to 24 leaf buffers over up to
  240 um (``clknet_4_14_0_core_clk_regs``: 17 loads, 238 um, 118 ps at TT).
  The tree builder used BUFx24 alone, whose input is 2.3 fF.
* The memories hung on the nearest leaf. Their wire took a leaf of 21 flops
  to 135 um and 187 ps (``clknet_leaf_60_core_clk_regs``, the memory
  ``u_core.u_app0.u_ram_wide`` and 18 flops).
* ``cfg_clk`` has 310 flops spread over the die, so each of its leaf
  buffers drives 8 to 13 flops up to 180 um apart
  (``clknet_2_2_0_cfg_clk_regs``: the reset synchronizer and ``cfg_rdata``,
  199 ps). Some of its flops hang on long-wire buffers that the tree
  builder's own net repair (``-repair_clock_nets``) put in
  (``max_length4986``, 13 flops, 120 ps). They are not in the placed
  database.

Two clock-gate outputs were over 60 ps at TT (67 and 64 ps), each on the
input of its gate's root buffer, not on a flop. Gates whose output drives
flops directly were not listed separately.

Fix
~~~

The tree stage changes in three places, all found by query:

* Each memory hangs on the net that feeds its nearest leaf, through a BUFx8
  of its own at the clock pin. The long wire then ends on one buffer input,
  and the memory's clock arrives with the leaf's flops instead of after
  them.
* After the first legalization, every clock net whose slowest pin is over
  50 ps at SS is split. Its loads are grouped by location (up to 6 within
  20 um) and each group gets a BUFx12 at its centre, so that the loads of
  the net stay balanced and the padding that follows levels the rest. The
  target leaves 10 ps for the routed wires, since these slews change little
  with the corner. A second pass takes the nets that are still slow.
* The buffer that the padding puts in front of the flops of a driver that
  also feeds the tree is a BUFx8, not a BUFx4, which had 75 ps on 12 flops.

``cfg_clk`` goes through the same split, so its tree is built by the tree
builder and finished by the split like ``core_clk``'s. No maximum transition
was set on the clocks, since the tree builder and its net repair do not read
it for slew, and sign-off would then hold every corner to it.

Results
~~~~~~~

Run N5 took N4's global placement through the detailed placement stage of
this flow (with the scan enable tree) and the tree stage, on 3 threads. The
tree stage took 18 minutes, against N4's 15. Clock
pins are every register clock pin, clock-gate pin and memory clock pin
(27,769), read on placement parasitics with the clock wires on M5. Skew is
``clock_skew.tcl`` at the flops, as ``make skew`` runs it.

=================================  ==================  ==================
Figure                             N4 tree             N5 tree
=================================  ==================  ==================
Clock pins over 60 ps, TT          161                 3
Clock pins over 60 ps, SS          414                 3
Clock pins over 60 ps, FF          155                 3
Worst clock pin, TT                199.2 ps            66.8 ps
Memory clock pins, late at FF      374.7 to 478.0 ps   381.4 to 441.8 ps
Skew at SS                         81.7 ps             79.8 ps
Skew at FF                         83.7 ps (fails)     71.8 ps
Split buffers                      none                404 on 93 nets
Padding buffers                    3,377               3,955
=================================  ==================  ==================

N4's skew at SS is the figure of its own record; its skew at FF was measured
here for the first time. The tree stage printed::

   Split 93 of 104 clock nets over 50.0 ps with 404 buffers
   Split 0 of 249 clock nets over 50.0 ps with 0 buffers
   Clock core_clk: target 619.9 ps, ceiling 668.2 ps, flops from 588.5 to 668.2 ps, 0 buffers

The second pass found 249 nets still over 50 ps at SS, but none that
grouping would help. Most are nets whose loads are all apart, and their
slews lie on buffer inputs, not on clock pins.

An earlier trial put one buffer in front of every slow net that formed a
single group, in three passes. It chained up to three buffers on the same
207 nets without making them faster, raised the unpadded tree's latest flop
from 682 to 755 ps, and was stopped.

Three clock pins stay over 60 ps at every corner, on nets whose loads lie
apart: ``u_regs.core_in_reset`` and ``u_regs.u_core_reset_sync.meta``
(66.8 ps at TT, ``cfg_clk``, two flops 94 um apart on ``wire4991``, a
buffer of the tree builder's net repair) and
``u_core.sign_next_full`` (65.0 ps, three loads over 144 um).

A trial of the tree stage (same placed database, 3 threads) changed the split
so that a clock pin far from the other loads gets a buffer of its own, a lone
buffer input is left on its net, and a net that forms one group is split only
when the group lies 20 um or more from the driver. It left no clock pin over
60 ps at TT, but the unpadded tree's latest flop moved from 668.2 to
686.6 ps, and the skew at SS went over the limit::

   late: 27448 registers, insertion 601.5 to 686.6 ps, skew 85.0 ps
   FAIL skew 85.0 ps is over the limit of 80.0 ps

Its skew at FF was 69.8 ps. The flow keeps the split that meets the skew
limit, and the three pins above stay open. Why the trial's latest flop moved
was not traced.

After the repair stage of N5 the same three pins are over 60 ps at TT, the
worst at 66.2 ps.

Not checked
~~~~~~~~~~~

Clock slews were not read on global-route or extracted parasitics, and the
tree has not been through sign-off.

Memory write data hold (N5)
---------------------------

N4's global route left hold at FF on the write data of the channel buffer's
even memory, where the repair stage had already stopped::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   u_input.u_chanbuf.u_ram_even.u_macro/wd_in[60] (fakeram7_256x256)  560.79  499.55  -61.23 (VIOLATED)

On N4's repaired tree at FF, 182 of the memory's 225 connected ``wd_in``
pins missed hold. The worst path starts at a transposer register whose
clock arrives at 334 ps. The memory's clock arrives at 451 ps, at the end of
a 112 um leaf wire with 143 ps of slew. With the memory's 50 ps hold time
the data needs 176 ps, and it has 118 ps. Setup on the same pin had
137.8 ps at SS. One HB4xp67 put in front of the pin by hand took hold to
+3.2 ps at FF and setup to -10.9 ps at SS: the delay cell adds 53 ps at FF
and 148 ps at SS, so hold repair refused every move on these pins.

Two changes act on this. The tree stage now clocks each memory through a
buffer of its own from the net above its leaf (see the clock slew section
above), which took the memory's late clock at FF from 451 to 436 ps and its
slew to a few picoseconds. The repair stage then repairs hold a second time
after the delay cells are barred again, so that what they leave is taken by
plain buffers, whose delay grows less from FF to SS. The second pass found
198 endpoints and inserted 1,006 buffers without RSZ-0064.

Figures after the repair stage, on placement parasitics, in functional mode:

=====================================  ==================  ==================  ==================
Figure                                 N4                  N5, one pass        N5, two passes
=====================================  ==================  ==================  ==================
``u_ram_even`` ``wd_in`` under 0, FF   182 of 225          not counted         0 of 225
Worst hold on ``wd_in``, FF            -50.3 ps            -46.7 ps            +10.6 ps
``wd_in[60]``: hold FF, setup SS       -50.3, +137.8 ps    not read            +25.8, +23.4 ps
Worst hold, whole design, FF           -50.3 ps            -46.7 ps            +4.7 ps
WNS at SS                              -21.8 ps            -17.5 ps            -17.5 ps
TNS at SS                              -141 ps             -172 ps             -179 ps
Hold cells, last pass                  333                 166                 166 and 1,006
Cell area                              44,568 um2 (55%)    44,840 um2 (55%)    44,913 um2 (55%)
=====================================  ==================  ==================  ==================

The one-pass column is the repair stage before the second pass, on the same
tree. The figures rest on the memories'
typical-only timing views and are estimates.

Global route of N5
~~~~~~~~~~~~~~~~~~

Both repaired databases of N5 were routed globally with the stage as
committed (3 threads, about 7 minutes each):

=================================  ==============  ==============  ==============
Figure                             N4              N5, one pass    N5, two passes
=================================  ==============  ==============  ==============
Overflow                           0               0               0
WNS at SS                          -117.8 ps       -102.1 ps       -107.4 ps
TNS at SS                          -4,189 ps       -5,435 ps       -9,240 ps
Worst hold at FF                   -61.2 ps        -41.9 ps        -26.2 ps
Worst hold at FF, write data       -61.2 ps        -41.9 ps        +18.2 ps
=================================  ==============  ==============  ==============

With two passes no write data pin of the memory misses hold at global route
(0 of 225). The worst hold is then on register paths, the parity store
(``u_core.u_parity.store[4][100]``, -26.2 ps) and ``cfg_clk``'s
``cross_select`` (-15.6 ps). The plain buffers cost setup: TNS at global
route doubles, while WNS moves by 5 ps. The worst setup paths are the lane
output registers, as in N4.

Not run
~~~~~~~

The transposer registers' early clock (334 ps at FF, against flops from
366 ps) was not traced. The shift-mode hold, the scan check and the other
project checks were not run on N5, and neither was a detailed route.
