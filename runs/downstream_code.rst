Downstream code, first synthesis and global placement (N1)
==========================================================

Run N1 took commit 92de8a9, the first commit that decodes the downstream rate
8/9 code, through the CI part of the flow in a clean clone: synthesis, the
floorplan, macro, grid and scan stages, global placement, ``signoff run
--early`` and the floorplan check, on 4 threads in 15 minutes 44 seconds.

The decoder now holds the parity rearrangement of the load (1,386 flip-flops),
the row-group masks of the rotation entries and the lane offsets of the
same-word pairs. Synthesis gave these figures against the last synthesis of
the upstream code's RTL (98,058 cells, the commit before the change):

=====================  ==============  ===============
Figure                 Before          N1
=====================  ==============  ===============
Cells after synthesis  98,058          106,295
Flip-flops             not read        27,850
Clock gates            293             327
Cell area              not read        38,858 um2
=====================  ==============  ===============

The synthesized-cell bar is 1.5 times the locked setting of 100,000 cells,
so the growth is inside it. The scan stage stitched 27,850 flops into 15
chains of 1,836 on ``core_clk`` and one of 310 on ``cfg_clk``. The floorplan
check passed:

::

  ok    utilization 50.1% (cells 17416 um2, macros 24116 um2), at most 52% before hold repair
  ok    west region (2.2 to 128.2 um): 4260 um2 of cells in 15924 um2 free, 26.8%
  ok    middle region (128.2 to 304.7 um): 9846 um2 of cells in 26038 um2 free, 37.8%
  ok    east region (304.7 to 366.4 um): 3309 um2 of cells in 12401 um2 free, 26.7%

``signoff run --early`` passed its placement, exceptions, constrained and sdc
checks. Timing was not read at this stage, and the commit came before the
``mac_info_bits`` port and the decoder's last changes, which the later runs
carry.

Clock tree and global route of the frozen RTL (N2)
--------------------------------------------------

Run N2 took commit 1602f4c, the frozen RTL, through synthesis, placement, the
clock tree and its repair with the tree and repair stages of the flow as they
stood at 4a4136a, and then through global routing with the routing stage as
it was being written (the same layer adjustments, 0.50 on M2 down to 0.20 on
M7). Global routing read the constraints of 15dd3ad, with the reset pins'
bound at two core periods. It ran on 4 threads.

The tree padded early leaves with 3,346 buffers in the first of five passes,
to a target of 643.8 ps at SS. Hold repair at both corners inserted 21,410
hold cells and stopped with hold still missed (RSZ-0064). Its closing
message gave 6,707, which is the count of its last pass only. Figures at SS with
global-route parasitics unless named:

======================================  ==========================================
Figure                                  N2
======================================  ==========================================
Global-route overflow                   0 (M2 39.8%, M3 37.0%, M7 6.5% used)
Wire length                             1,540,609 um
Setup WNS, ``core_clk``, all paths      -160.4 ps (``mac_ready`` to the MAC
                                        output registers' enables)
Setup WNS, ``core_clk``, register       -27.5 ps
paths
Setup TNS                               -21,784 ps
Hold WNS at FF                          -88.9 ps (scan inputs of the parity
                                        rearrangement's output registers)
``core_clk`` skew (``make skew``)       107.7 ps late, 93.6 ps early: fails 80
Insertion delay at SS                   623.4 to 731.1 ps at the registers
Cell area                               46,032 um2 (56%)
======================================  ==========================================

The worst setup path is a port path. ``mac_ready`` has 445 ps of input delay
counted from the mean clock arrival (672 ps), and it gates the enables of the
MAC output registers, whose clock arrives 83 ps before the mean. The clock
gates above the decoder's registers see the same effect on their enables,
because a gate's clock pin is early by the depth of the tree below it. The
skew rose from the 49.9 ps that the same tree stage reached on the earlier
RTL, because padding ended with the latest flops at 729 ps against a target
of 644 ps. Detailed routing of this database was started on 6 threads
beside another routing run, and the kernel's out-of-memory handler ended it
after 13 minutes, in pin access, at 26 GB (exit 137). A detailed routing run
of this block takes 26 to 30 GB, so only one fits in the machine's 47 GB at
a time. The frozen RTL has no routed database yet.
