Lane count
==========

The plan sets ``LANES`` to 45 and allows 40 only if 40 comes nearer 50,000
cells and the cycle model gives at most 8,150 cycles per codeword at 40. Both
figures were measured at the first synthesis of the full RTL.

Cells
-----

The decoder core was synthesized alone with Yosys (``read_slang``, ``synth
-flatten``, generic cells, assertions removed) at both lane counts, from the
same RTL and schedule package, with only ``LANES`` changed in the package.

=====================  ========  ========
Figure                 45 lanes  40 lanes
=====================  ========  ========
Decoder core cells     44,072    39,671
=====================  ========  ========

The whole block at 45 lanes came to about 96,000 cells after ORFS synthesis
on ASAP7 (about 42,000 logic cells, 26,400 buffers and inverters, 27,436 flops
and 161 clock gates). At 40 lanes it would be about 4,400 cells smaller, so 40
comes nearer the plan's 50,000 cells by about 5%.

Cycles
------

From the schedule generator's cycle model (``runs/schedule.rst``) and the
top-level workload run:

==========================================  ========  ========
Figure                                      45 lanes  40 lanes
==========================================  ========  ========
Cycles per codeword, sustained (model)      7,260     8,149
Cycles per codeword, sustained (workload)   7,253     not run
Cycles per codeword, lone codeword (model)  7,555     8,480
==========================================  ========  ========

Decision
--------

The design keeps 45 lanes. At 40 lanes the model meets the plan's bound of
8,150 cycles by one cycle, which is no margin against the 8,400-cycle goal
(3%), and it misses the plan's aim of 8,000 cycles or less. The 40-lane
configuration was only elaborated. It was not simulated, because the model's
vectors are written for 45 lanes. The 5% cell saving does not justify giving
up 14% of throughput margin.
