Lane count
==========

The plan sets ``LANES`` to 45 and allows 40 only if 40 comes nearer 50,000
cells and the cycle model gives at most 8,150 cycles per codeword at 40. The
figures below are for the downstream rate 8/9 code, with 27 circulants a layer.

Cells
-----

The decoder core was synthesized alone with Yosys (``read_slang``, the kept
replicas of the flow's synthesis script, ``synth -flatten``, generic cells,
assertions removed, the fakerams as black boxes). Both lane counts use the same
RTL and schedule package, with only ``LANES`` changed in a copy of the package.
The lane and the parity load were also synthesized on their own.

============================================  ===========  ========  ========
Figure                                        Before (45)  45 lanes  40 lanes
============================================  ===========  ========  ========
Decoder core cells                            44,006       53,644    48,633
One lane                                      645          691
Parity load (``ds_fec_ldpc_parity_load``)     none         6,236
============================================  ===========  ========  ========

The before column is commit a6f729a, which decoded the upstream matrix. The
core grew by 9,638 cells. The parity load accounts for 6,236 of them and the
lanes for about 2,070 (46 a lane, from a lane synthesized alone, which keeps
the missing-edge logic that only lane 0 has). A lane saves six delay stages
(48 flops) and adds the absent-bit test, the marker, the pair encoding and the
pair's adder. The remaining 1,332 cells are the pair network (45 six-bit
registers behind four fixed lane offsets), the wider schedule entries, the
tail flags, the parity write path and the output pass's test for -64, less
the sign words of five slots instead of six.

These are generic cell counts. The flow's synthesis (``make synth``) of the
whole block at commit 6f0af7b gave 103,442 ASAP7 cells, against 98,058 at
commit a6f729a and a locked limit of 100,000. The same run with the parity load
emptied (its outputs tied to 0, so that its write path in the core is removed
too) gave 97,157 cells. The parity rearrangement therefore costs about 6,300
cells, and the rest of the change saves about 900, mostly in the shorter delay
lines. At 45 lanes the block stays over the limit until the parity load
or the lanes shrink.

OpenSTA on the two synthesized netlists (slow corner, no wire load, no
placement) gives these worst slacks in the core, in ps:

======================================  ===========  ========
Endpoints                               Before (45)  45 lanes
======================================  ===========  ========
Any core register                       200.5        241.7
Lane APP output (``app_out``)           272.1        266.9
Lane minima (``result``)                283.0        308.4
Pair change registers                   none         376.1
======================================  ===========  ========

The pair change crosses up to 40 lanes from the earlier read's adder, so its
placed slack will be lower. No placement was run after the change.

Cycles
------

From the schedule generator's cycle model (``runs/schedule.rst``) and the
decoder's unit testbench:

==========================================  ========  ========
Figure                                      45 lanes  40 lanes
==========================================  ========  ========
Cycles per codeword, sustained (model)      6,087     6,841
Cycles per codeword, sustained (bench)      6,087     6,841
Cycles per codeword, lone codeword (model)  6,349     7,134
Cycles per codeword, lone codeword (bench)  6,350     7,135
==========================================  ========  ========

Decision
--------

The design still uses 45 lanes. With the downstream code, 40 lanes meets the
plan's bound of 8,150 cycles with 1,309 cycles to spare and is 5,011 cells
(9.3%) smaller in the core, so the plan's condition for 40 lanes is now met.

The 40-lane core was simulated in the unit testbench, bit-exact against the
model's row-group update run on the 40-lane row groups (rows ``g + 9k``), for
three codewords back to back, the pairs case and the shortened case. The model's
own decoder takes the 45-lane row groups, and the two lane counts give
different decoding orders. Note that the input unit and the top-level
testbench were not run at 40 lanes.
