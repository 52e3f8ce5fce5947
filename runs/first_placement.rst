First placement of the full RTL
===============================

Run P1 took the complete RTL (commit 141f958) through ORFS synthesis at the
slow corner and the block's own stages to detailed placement: floorplan sized
from the synthesized area, macros by region, power grid to M7, scan swap and
stitching, global placement, port buffers, ``repair_design`` and detailed
placement. Timing used placement parasitics, ideal clocks, 5% OCV and the
specification's uncertainties. ``repair_timing`` was not run.

Synthesis
---------

=========================  ==========
Class                      Cells
=========================  ==========
Logic                      about 42,000
Buffers and inverters      about 26,400
Flip-flops                 27,436
Clock gates (ICG)          161
Total                      about 96,000
=========================  ==========

Cell area after synthesis was about 14,000 um2, of which 8,000 um2 are
flip-flops. The Vt mix was 29.5% LVT, 63.0% RVT and 7.5% SLVT. The core came to
359.5 x 224.6 um (80,750 um2), wider than the plan's 338 x 211 um, because the
flip-flop count is higher than the plan's estimate and the east region needs
61.7 um instead of 39 um for the 273 through-bus pins at two M5 tracks each,
the hard-decision memory and its pin channel.

Timing
------

WNS was -266.9 ps and TNS -124 ns at SS. The failing groups were:

===========================================================  =========  ===========
Startpoint to endpoint                                        Endpoints  Worst (ps)
===========================================================  =========  ===========
``u_core.read_position`` to the lanes                         63         -266.9
synchronized core reset to every unit                         about 40   -254.0
``u_core.sign_group`` to the lanes                            129        -185.6
``u_input.u_transposer.remaining`` to the transposer store    1,601      -118.7
lane to lane                                                  38         -99.5
``u_input.u_profile.read_slice`` to the demapper              8          -97.3
``u_input.u_transposer.lanes_left`` to the transposer store   110        -74.5
``u_core.hold_full`` to the stall counter                     5          -68.3
``u_bch.stored_count`` to the Chien search                    8          -7.2
===========================================================  =========  ===========

Causes and fixes
----------------

Flat synthesis had merged every register that has the same input as another:
the 54 copies of the decoder's read position became 6 flops, and the reset
synchronizer drove every resettable flop of the die from one flop through
about 1.1 ns of buffers. The synthesis script now keeps each register whose
output wire carries a keep attribute, and the reset synchronizer ends in one
kept copy per unit. A first version of the copies was one 5-bit register,
whose bits Yosys still merged. Each copy is now a register of its own.

The decoder core's fixes are recorded in ``runs/core_timing.rst``. In the
input unit, the transposer's step logic drove the enables and data selects of
all 1,800 store flops, so the store is now written one cycle after the step
from 45 per-lane enable flops. The profile memory's code select became a
one-hot AND-OR straight into the demapper's group registers, and the Chien
search's entry enables became one-hot.

Run P4 with all of these gave WNS -33.3 ps and TNS -217 ps after detailed
placement (``runs/core_timing.rst``, run C). The record of the run from the
landed commit is in ``runs/placement.rst``.
