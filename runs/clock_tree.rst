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

Leaf padding on the frozen RTL
------------------------------

Run N2's tree stage padded 6,370 leaves of ``core_clk`` and still missed the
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
