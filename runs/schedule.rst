Decoder schedule
================

The schedule package ``rtl/ds_fec_schedule_pkg.sv`` is written by
``python3 tools/make_schedule.py``. The generator takes the base matrix from the model,
splits the 45 column blocks over the two APP banks (17 and 16 columns of layer 0, 17 and 17
of layers 1 to 4), places the columns of each bank on alternate positions of every row group
and orders them so that no read comes within the read-to-write latency of the write-back of its
word. A cycle model of the decode pipeline then counts stalls, bank conflicts and stale reads.

Results
-------

The read-to-write latency is D = 41 cycles: the freeze part has 40 stages from the bank
inputs to the lanes' last adder, followed by the lanes' output register and the bank input
registers. A read is stalled when it comes 40 or 41 slots after a read of the same word, and
may never come 39 slots or fewer after one.

========================================  =============  =============
Figure                                    45 lanes       40 lanes
========================================  =============  =============
Columns in bank 0 / bank 1                22 / 23        22 / 23
Idle slots before layers 0 to 4           2, 0, 0, 0, 0  0, 0, 0, 0, 0
Slots per iteration                       1,362          1,530
Smallest read-to-read distance of a word  42             42
Stall cycles per codeword                 0              0
Bank conflicts, stale reads               0, 0           0, 0
Decode cycles per codeword                6,852          7,692
Load and output pass, overlapped          399            448
Cycles per codeword, sustained            7,260          8,149
Cycles per codeword, lone codeword        7,555          8,480
========================================  =============  =============

The two idle slots before layer 0 at 45 lanes pad an iteration to a whole number of
check-message sign words (6 slots each). Layer 0 has 33 circulants, and its idle slot sits at
position 1 of each row group so that every row group ends at position 33. The lanes need that,
because a row group's minima replace the previous group's exactly 34 slots after its last read.

The unit testbench measured the same figures at 45 lanes: 7,555 cycles from ``load_start`` to
``hd_done`` for a lone codeword and 7,253 cycles between codewords back to back, with no stall
and no bank conflict.

Test schedules
--------------

``--distance N`` and ``--odd-gaps`` write schedules for the unit testbench that move reads into
the stall window. With only even idle gaps, two reads of a word are always an even number of
slots apart, so distances of 39 and 41 need the odd gaps, which also make reads meet the
previous layer's write-backs in their own bank.

============================  ================  ==========================  ===============
Schedule                      Distance          Stall cycles in simulation  Result
============================  ================  ==========================  ===============
``--distance 40``             40 (inside)       76 in 2 codewords           pass
``--odd-gaps --distance 41``  41 (at the edge)  800 in 2 codewords          pass
``--odd-gaps``                42 (outside)      400 in 1 codeword           pass
``--odd-gaps --distance 39``  39 (freeze part)  none                        assertion fires
============================  ================  ==========================  ===============

The first run of the odd-gap schedules failed in the last row group of layer 4: with no idle
slot before layer 0, layer 0's last read at position 32 came 33 slots after the previous last
read and overwrote the minima one slot early. Moving the idle slot to position 1 fixed it. The
normal 40-lane schedule has no idle slot before layer 0 either and had the same fault. The
generator now refuses a layer order whose row groups do not read at positions 0 and 33.

Not checked: the 40-lane configuration was elaborated (Verilator lint, Icarus) but not
simulated, because the model writes 45-lane vectors only.
