Placement with the closed RTL
=============================

Runs P5 and P6 took the RTL with the core and input fixes of
``core_timing.rst`` and ``first_placement.rst`` through the whole flow from
synthesis to detailed placement, on 8 threads, from an empty build folder.

P5 (commit 299830f)
-------------------

Detailed placement stopped on one buffer that ``repair_design`` had put on a
long net over an 84 um channel-buffer macro::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire4838
   [ERROR DPL-0036] Detailed placement failed.

The legalizer searches only 27 um around each cell by default, and the nearest
free row was farther. With ``-max_displacement {60 60}`` it legalized. The
run then gave WNS -72.3 ps and TNS -978 ps. Every failing path but one lane
path started at the core's reset copy and ended in the sign-memory control,
which is placed at the south edge beside the sign memory, away from the rest
of the core's resettable flops:

=========================================================  =========  ==========
Startpoint to endpoint                                      Endpoints  Worst (ps)
=========================================================  =========  ==========
core reset copy to the sign-memory control                  26         -72.3
lane to lane                                                9          -17.9
=========================================================  =========  ==========

P6 (commit af05907)
-------------------

The sign-memory control now takes its own copy of the core's reset, one cycle
later, which is harmless because the decoder cannot reach its sign stream
within a cycle of leaving reset. Placement now ends with ``repair_timing``
at the slow corner on placement parasitics, followed by a second detailed
placement.

==================================  =================  ============
Figure                              Before repair      After repair
==================================  =================  ============
WNS (ps)                            -59.1              +2.1
TNS (ps)                            -1,084             0
Failing endpoints                   27                 0
Worst hold (ps)                     +12.6              +12.6
==================================  =================  ============

``repair_timing`` resized 4 cells and inserted 2 buffers. The worst endpoint
before repair was a lane's ``result`` register and the worst after it the
magnitude-memory write data, the two groups with the thinnest margin in
``core_timing.rst``.

=======================================  ==================================
Figure                                   P6
=======================================  ==================================
Cells after synthesis                    98,400 (293 clock gates)
Scan flops                               27,970, in 15 chains of 1,844 on
                                         ``core_clk`` and one of 310 on
                                         ``cfg_clk``
Placed cells                             107,004
Standard-cell area                       41,489 um2 (51% with macros)
Utilization after global placement      50.1% (16,497 um2 of cells,
                                         24,116 um2 of macros)
Region density after global placement    west 26.5%, middle 37.4%,
                                         east 25.2%
=======================================  ==================================

The floorplan and scan check (``make check``) passed on the globally placed
database.

Not run: the clock tree, hold repair, global and detailed routing, and any
timing at the fast corner or in shift mode. The slack above uses ideal clocks,
so the tree's skew and latency will move it. The fakerams' timing is from
their typical-only Liberty derated by 10%, so paths through them are
estimates.
