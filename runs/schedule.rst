Decoder schedule
================

The schedule package ``rtl/ds_fec_schedule_pkg.sv`` is written by ``python3
tools/make_schedule.py`` for the model's lane count (36), and the decoder stops at elaboration
when the package was written for another. The generator takes the base matrix of the downstream
code from the model and splits the 45 column blocks over the two APP banks so that every layer
has 14 of its 27 circulants in bank 0 and 13 in bank 1. A row group has 28 slots. Bank 0 reads
at the even positions 0 to 26 and bank 1 at the odd positions 3 to 27, and position 1 is idle,
because 27 reads cannot alternate on their own. The generator then orders the circulants of
each bank inside each layer and checks the result in a cycle model of the decode pipeline,
which counts stalls, bank conflicts and stale reads. It also prints the cycle figures of 45 and
40 lanes, which it does not write out. ``--lanes N`` writes a package for another lane count.

Distances
---------

The read-to-write latency is D = 35 cycles. The freeze part has 34 stages from the bank inputs
to the lanes' last adder, and the lanes' output register and the bank input registers follow
it. The lanes' delay line is one row group plus one slot long (29 stages), which sets D. A read
that comes 34 or 35 slots after the read of the last write-back of its word is stalled. A read
33 slots or fewer after it would meet a write that is frozen with it, so the generator never
places one there.

The generator measures the distance for every read of every word over the cyclic schedule,
from the read back to the last read before it that writes the word back. This covers the 15
columns that appear twice in one layer with shifts that differ modulo 10. Such a column meets
word ``w`` in two different row groups of the layer, for example column 0 of layer 0 reads word
``w`` in row group ``w`` through shift 0 and in row group ``w + 1`` through shift 199, so its
second read must come at least 36 slots after the first.

Same-word pairs
---------------

At 36 lanes every layer has one column that appears twice with shifts that are equal modulo 10,
so both circulants read the same word in every row group. Both reads go to the SRAM. The earlier
one writes nothing back and leaves its change ``R_new - R_old`` in its lane, and the later one
adds the change that it takes from the lane ``offset`` places further on. The change is taken one
cycle after the earlier read's last adder and is needed one cycle before the later read's, so
any two positions of one bank will do. The core has five lane offsets, one for each pair.

=====  ======  ==========  ======
Layer  Column  Shifts      Offset
=====  ======  ==========  ======
0      35      0, 160      16
1      21      0, 330      3
2      22      0, 320      32
3      18      0, 70       29
4      39      0, 140      14
=====  ======  ==========  ======

Rotations
---------

A word is stored at the rotation of its last write-back. When a column appears twice in a
layer, the last writer of a word depends on the word and so on the row group. Each read entry
therefore holds two candidate writers, each as a rotation difference and a word shift, a mask
of the row groups that take the second candidate, and a mask of the row groups whose word is met
for the first time in the first iteration and still has the load's rotation 0. Both masks have one
bit for each of the 10 row groups, and the generator stops on any field value that does not fit its
width. The output pass takes the last writer of each word from a column entry of the same form.

Results
-------

The generator at df8bdef gives these figures. Only the 36-lane schedule is written.

===========================================  =============  =============  =============
Figure                                       36 lanes       45 lanes       40 lanes
===========================================  =============  =============  =============
Columns in bank 0 / bank 1                   24 / 21        24 / 21        24 / 21
Idle slots before layers 0 to 4              0, 0, 0, 0, 0  0, 0, 0, 0, 0  0, 0, 0, 0, 0
Slots per iteration                          1,400          1,120          1,260
Sign words per iteration (slots a word)      200 (7)        224 (5)        210 (6)
Smallest read-to-write-back distance         36             36             36
Stall cycles per codeword                    0              0              0
Bank conflicts, stale reads                  0, 0           0, 0           0, 0
Decode cycles per codeword                   7,036          5,636          6,336
Load and output pass, overlapped             550            442            496
Cycles per codeword, sustained               7,595          6,087          6,841
Cycles per codeword, lone codeword           7,919          6,349          7,134
===========================================  =============  =============  =============

An iteration is a whole number of check-message sign words, so no idle slot is needed besides
position 1 of each row group. The load writes the information blocks behind the output pass and
then reads the parity blocks through the parity rearrangement, 50 reads at 36 lanes that cannot
overlap the output pass.

The decoder unit testbench (``tests/unit/run_core.sh``) measured 7,920 cycles from ``load_start``
to ``hd_done`` for a lone codeword and 7,595 cycles between codewords back to back at df8bdef,
with no stall and no bank conflict. The 45- and 40-lane figures of the testbench (6,350 and 6,087,
7,135 and 6,841) come from the earlier RTL, which built those lane counts.

Test schedules
--------------

``--distance N`` and ``--odd-gaps`` write schedules for the unit testbench that move reads into
the stall window. With only even idle gaps, a read and its write-back's read are always an
even number of slots apart, so the distances 33 and 35 need the odd gaps, which also make reads
meet the previous layer's write-backs in their own bank. The odd-gap schedules put 12 idle slots
before layer 0 to keep an iteration a whole number of sign words (1,414 slots, 202 words).

============================  ================  ==========================  ===============
Schedule                      Distance          Stall cycles in simulation  Result
============================  ================  ==========================  ===============
``--distance 34``             34 (inside)       120 in 2 codewords          pass
``--odd-gaps --distance 35``  35 (at the edge)  680 in 2 codewords          pass
``--odd-gaps``                36 (outside)      340 in 1 codeword           pass
``--odd-gaps --distance 33``  33 (freeze part)  none                        assertion fires
============================  ================  ==========================  ===============

The cycle model gives the same stall counts (60 and 340 a codeword, and 340). For the schedule
at distance 33 it stops with a stall longer than the write stages. These runs were made at 36
lanes (df8bdef).
