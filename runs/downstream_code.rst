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
