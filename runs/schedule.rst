Decoder schedule
================

The schedule package ``rtl/ds_fec_schedule_pkg.sv`` is written by
``python3 tools/make_schedule.py``. The generator takes the base matrix of the downstream code
from the model and splits the 45 column blocks over the two APP banks so that every layer has
14 of its 27 circulants in bank 0 and 13 in bank 1. A row group has 28 slots. Bank 0 reads at
the even positions 0 to 26 and bank 1 at the odd positions 3 to 27, and position 1 is idle,
because 27 reads cannot alternate on their own. The generator then orders the circulants of
each bank inside each layer and checks the result in a cycle model of the decode pipeline,
which counts stalls, bank conflicts and stale reads.

Distances
---------

The read-to-write latency is D = 35 cycles. The freeze part has 34 stages from the bank inputs
to the lanes' last adder, and the lanes' output register and the bank input registers follow
it. The lanes' delay line is one row group plus one slot long (29 stages), which sets D. A read
that comes 34 or 35 slots after the read of the last write-back of its word is stalled. A read
33 slots or fewer after it would meet a write that is frozen with it, so the generator never
places one there.

The generator measures the distance for every read of every word over the cyclic schedule,
from the read back to the last read before it that writes the word back. This covers the 16
columns that appear twice in one layer with shifts that differ modulo 8. Such a column meets
word ``w`` in two different row groups of the layer, for example column 0 of layer 0 reads word
``w`` in row group ``w`` through shift 0 and in row group ``w + 1`` through shift 199, so its
second read must come at least 36 slots after the first.

Same-word pairs
---------------

Four columns appear twice in one layer with shifts that are equal modulo 8, so both circulants
read the same word in every row group. Both reads go to the SRAM. The earlier one writes
nothing back and leaves its change ``R_new - R_old`` in its lane, and the later one adds the
change that it takes from the lane ``offset`` places further on. The change is taken one cycle
after the earlier read's last adder and is needed one cycle before the later read's, so any two
positions of one bank will do.

=====  ======  ================  =================  ======
Layer  Column  Earlier read      Later read         Offset
=====  ======  ================  =================  ======
0      35      shift 160, pos 0  shift 0, pos 16    25
1      3       shift 47, pos 17  shift 199, pos 21  19
2      22      shift 0, pos 11   shift 320, pos 27  40
4      9       shift 64, pos 16  shift 0, pos 22    37
=====  ======  ================  =================  ======

Rotations
---------

A word is stored at the rotation of its last write-back. When a column appears twice in a
layer, the last writer of a word depends on the word and so on the row group. Each read entry
therefore holds two candidate writers, each as a rotation difference and a word shift, a mask
of the row groups that take the second candidate, and a mask of the row groups whose word is met
for the first time in the first iteration and still has the load's rotation 0. In the generated
schedule 48 of the 135 entries have two different candidates and 20 have a load mask that covers
only some row groups. The output pass takes the last writer of each word from a column entry of
the same form.

Results
-------

===========================================  =============  =============
Figure                                       45 lanes       40 lanes
===========================================  =============  =============
Columns in bank 0 / bank 1                   24 / 21        24 / 21
Idle slots before layers 0 to 4              0, 0, 0, 0, 0  0, 0, 0, 0, 0
Slots per iteration                          1,120          1,260
Smallest read-to-write-back distance         36             36
Stall cycles per codeword                    0              0
Bank conflicts, stale reads                  0, 0           0, 0
Decode cycles per codeword                   5,636          6,336
Load and output pass, overlapped             442            496
Cycles per codeword, sustained               6,087          6,841
Cycles per codeword, lone codeword           6,349          7,134
===========================================  =============  =============

An iteration is a whole number of check-message sign words (5 slots each), so no idle slot
is needed besides position 1 of each row group. The load writes the information blocks behind
the output pass and then reads the parity blocks through the parity rearrangement, 40 reads
that cannot overlap the output pass.

The unit testbench (``tests/unit/run_core.sh``) measured 6,350 cycles from ``load_start`` to
``hd_done`` for a lone codeword and 6,087 cycles between codewords back to back, with no stall
and no bank conflict. The cycle model's load and output latencies were set from that run. At
40 lanes the testbench measured 7,135 and 6,841 cycles.

Test schedules
--------------

``--distance N`` and ``--odd-gaps`` write schedules for the unit testbench that move reads into
the stall window. With only even idle gaps, a read and its write-back's read are always an
even number of slots apart, so the distances 33 and 35 need the odd gaps, which also make reads
meet the previous layer's write-backs in their own bank. The odd-gap schedules put 8 idle slots
before layer 0 to keep an iteration a whole number of sign words.

============================  ================  ==========================  ===============
Schedule                      Distance          Stall cycles in simulation  Result
============================  ================  ==========================  ===============
``--distance 34``             34 (inside)       200 in 2 codewords          pass
``--odd-gaps --distance 35``  35 (at the edge)  680 in 2 codewords          pass
``--odd-gaps``                36 (outside)      340 in 1 codeword           pass
``--odd-gaps --distance 33``  33 (freeze part)  none                        assertion fires
============================  ================  ==========================  ===============

The cycle model gives the same stall counts (100 and 340 a codeword, and 340). For the schedule
at distance 33 it stops with a stall longer than the write stages.

Not checked: the test schedules were run at 45 lanes only.
