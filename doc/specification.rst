Downstream FEC block specification
==================================

``ds_fec`` takes the equalized subcarriers of one DOCSIS 3.1 downstream OFDM
channel, demaps them to soft bits, decodes the (16200, 14400) LDPC code and
the (14400, 14232) BCH code, and passes the information bits to the MAC.
It also carries two pipeline stages of the MAC's upstream-transmit bus across
its outline. The chip holds two instances, one per downstream channel.

The block is one flat ASAP7 macro with two clocks. It is signed off at the
slow corner (SS, 0.63 V, 100 C), with hold also checked at the fast corner.
The ports, registers and the outcome of every request are given in the
interface description (``interface.rst``). This document gives the function
bit by bit, the structure, the clocking and the floorplan.

Data flow
---------

Data flows west to east through these units, all on ``core_clk`` except the
register block:

1. The demapper reads the bit loading of each subcarrier from the profile
   memory and computes its soft bits.
2. The transposer collects the soft bits of one column block (360 bits) and
   writes them into the channel buffer, which holds the next codeword.
3. The load copies the buffered codeword into the APP banks.
4. The layered decoder runs five iterations over the APP banks through the
   circulant rotator and 45 lanes.
5. The output pass reads the hard decisions of the 14,400 LDPC information
   bits and writes them to the hard-decision memory.
6. The BCH decoder corrects up to 12 errors and streams the information bits
   to the MAC, 64 bits a beat.
7. The register block on ``cfg_clk`` loads the profiles and reads the status
   counters through a request/acknowledge crossing.
8. The through bus passes the MAC's upstream-transmit bus through two
   register stages.

Codeword structure
------------------

A codeword has 16,200 bit positions, numbered ``p`` = 0 to 16199 in the order
in which they are transmitted when the codeword is not shortened.

.. list-table::
   :header-rows: 1

   * - Positions
     - Content
   * - 0 to 14231
     - BCH information bits (the MAC's data)
   * - 14232 to 14399
     - BCH parity (168 bits)
   * - 14400 to 16199
     - LDPC parity (1,800 bits)

Positions 0 to 14399 are the LDPC information part. Position ``p`` lies in
column block ``p / 360`` at bit ``p mod 360``. Blocks 0 to 39 are
information and blocks 40 to 44 are parity.

Shortening
~~~~~~~~~~

A codeword with ``K`` information bits (1 to 14,232, given by
``sc_cw_info_bits`` with ``sc_cw_start``) transmits ``K + 1968`` bits: the
information positions 0 to ``K - 1`` and then positions 14232 to 16199. The
absent positions ``K`` to 14231 are zeros that are not transmitted. The
transposer fills them with the absent code, and the load gives them the APP
value +63. A check message has a magnitude of at most 14, so the four messages
of an information column cannot change that sign (63 - 56 = 7), and an absent
bit always decodes as a zero.

Note that placing the absent bits at the end of the information part is this
design's choice. It keeps the MAC stream aligned to beat boundaries. The
position rule of the DOCSIS 3.1 Physical Layer Specification for shortened
codewords has not been confirmed (see Open items).

LDPC code
---------

The parity-check matrix has 5 layers of 360 rows and 45 column blocks of 360
bits. It is built from 169 circulants, each a 360 x 360 permutation. A
circulant with shift ``s`` connects row ``r`` of its layer to bit
``(r + s) mod 360`` of its column block. The base matrix below is typed from
the public SD-FEC parameter file for the DOCSIS 3.1 long codeword and follows
the LDPC section of the DOCSIS 3.1 Physical Layer Specification. Each entry is
``column:shift``.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Layer
     - Circulants
     - Column blocks and shifts
   * - 0
     - 33
     - 0:93 1:271 3:83 4:26 5:208 6:245 7:200 9:175 10:331 11:17 12:86
       14:337 16:238 17:81 19:307 21:165 23:47 24:76 25:73 26:150 27:349
       28:139 29:331 30:118 31:345 32:27 33:294 35:145 36:279 37:97 38:106
       39:160 40:143
   * - 1
     - 34
     - 0:274 1:115 2:329 3:338 4:124 6:293 8:69 9:64 10:342 12:88 13:139
       15:137 16:212 18:157 19:195 20:357 21:81 22:194 23:1 24:159 25:56
       26:72 27:126 28:277 29:156 30:32 31:111 32:175 34:306 35:224 37:206
       39:29 40:106 41:334
   * - 2
     - 34
     - 0:134 1:355 2:175 3:24 4:253 5:242 7:187 8:94 9:26 10:87 11:302
       13:191 14:323 15:22 17:245 18:294 19:240 20:84 21:76 22:342 23:345
       24:174 25:269 26:329 28:214 33:218 34:104 35:40 36:197 37:73 38:229
       39:63 41:270 42:72
   * - 3
     - 34
     - 2:184 3:70 4:247 5:14 6:22 7:7 8:285 9:54 11:352 12:26 13:108 14:10
       15:298 16:123 17:139 18:117 20:336 21:49 22:202 23:359 24:342 26:224
       27:106 29:273 30:177 31:245 32:98 33:355 34:178 35:176 36:147 38:280
       42:221 43:208
   * - 4
     - 34
     - 0:253 1:273 2:90 5:151 6:311 7:320 8:339 10:295 11:148 12:48 13:91
       14:62 15:100 16:232 17:146 18:200 19:135 20:12 22:179 25:232 27:21
       28:331 29:313 30:349 31:34 32:97 33:187 34:38 36:235 37:52 38:170
       39:58 43:257 44:0

Every information column has four circulants. Parity blocks 40 to 43 have two
each in a staircase and block 44 has one, so the encoder solves the parity
blocks layer by layer.

Decoding
~~~~~~~~

The decoder runs layered offset min-sum with these number formats:

.. list-table::
   :header-rows: 1

   * - Value
     - Format
   * - Channel LLR
     - 5-bit two's complement, -15 to +15; code ``10000`` marks an absent bit
   * - APP
     - 7-bit two's complement, saturated to -63 to +63
   * - Q = APP - R
     - 8-bit two's complement (-77 to +77, never saturates)
   * - Check message R
     - 5-bit sign and magnitude

A positive value favours a zero. The hard decision is 1 when the APP is
negative. For each row of the current layer the decoder forms
``Q_e = APP_e - R_e`` over the row's edges and keeps:

* ``min1``, the smallest ``|Q_e|`` saturated to 15, and its edge ``idx``,
* ``min2``, the second smallest (equal to ``min1`` on a tie),
* ``S``, the exclusive OR of the signs of all ``Q_e`` (a sign is 1 for a
  negative value).

The new message of edge ``e`` has the magnitude
``max((e = idx ? min2 : min1) - 1, 0)`` and the sign ``S xor sign(Q_e)``. The
new APP is ``Q_e + R_e`` saturated to plus or minus 63. The first iteration
takes every old message as 0. An iteration processes layers 0 to 4 in order,
and every codeword gets exactly five iterations.

Row groups of one layer touch disjoint APP words, and the hazard stall makes
every read see the last write of its word. The result therefore equals plain
sequential layered decoding, whatever the order of row groups within a layer
or of columns within a row group.

BCH code
--------

The BCH code works over GF(2^14) with the field polynomial
``x^14 + x^5 + x^3 + x + 1``. The generator is the product of the minimal
polynomials of alpha^1, alpha^3, ..., alpha^23 (degree 168, ``t`` = 12), as in
the DVB-S2 short frame that DOCSIS 3.1 adopts. Position ``p`` holds the
coefficient of ``x^(14399 - p)``. The code is systematic: the parity is the
remainder of ``m(x) x^168`` divided by ``g(x)``, with the coefficient of
``x^167`` at position 14232.

The decoder computes the syndromes S1 to S24 of the 14,400 hard decisions,
runs Berlekamp-Massey to find the error locator of degree ``L``, and searches
its roots over the transmitted positions only. The codeword is corrected when
``L`` is at most 12 and exactly ``L`` roots are found. The corrected-bit count
is then ``L``, which includes corrections in the BCH parity positions. It never
includes the errors that the LDPC decoder corrected. Otherwise the failure flag
is set, the count is 0 and the bits pass uncorrected. A root in an absent
position is not found by the search, so it also gives a failure.

Demapper
--------

Loading codes
~~~~~~~~~~~~~

Each profile holds a 4-bit loading code ``b`` for each of 8,192 subcarriers.

.. list-table::
   :header-rows: 1

   * - Code
     - Constellation
     - Bits on I
     - Bits on Q
   * - 0
     - zero-bit subcarrier
     - 0
     - 0
   * - 4, 6, 8, 10, 12
     - square 16, 64, 256, 1024, 4096-QAM
     - b / 2
     - b / 2
   * - 5, 7, 9, 11
     - rectangular 32, 128, 512, 2048-QAM
     - (b + 1) / 2
     - (b - 1) / 2
   * - 1, 2, 3, 13, 14, 15
     - reserved, taken as zero-bit
     - 0
     - 0

A zero-bit subcarrier is accepted and gives no bits.

Soft bits
~~~~~~~~~

Each axis with ``m`` bits is a Gray-mapped PAM with levels at the odd
multiples of ``u = 2^(11 - m)`` in the 12-bit input scale. The demapper uses
the simplified max-log form for Gray PAM (Tosato and Bisaglia), on the input
value ``y``:

* ``L_0 = y``
* ``L_j = 2^(m - j) u - |L_(j-1)|`` for ``j`` = 1 to ``m - 1``

Bit ``j`` of the axis has the soft value ``L_j``. The first bit of an axis is
0 for a positive amplitude. The bits of a subcarrier leave in the order I bit
0 to ``mi - 1``, then Q bit 0 to ``mq - 1``, and take consecutive transmit
positions.

Scaling
~~~~~~~

The LLR is ``v = L_j * reliability`` scaled down by ``2^(5 + m)``, rounded to
the nearest integer with halves away from zero, and saturated to -15 to +15.
The saturation is symmetric, so the code ``10000`` stays free for absent bits.
The scale makes a given reliability mean the same noise level for every
constellation, because the level spacing halves with each added bit.

Framing
~~~~~~~

A subcarrier with ``sc_cw_start`` set carries the first bit of a codeword.
Transmit index ``t`` maps to position ``t`` for ``t < K`` and to
``t + 14232 - K`` otherwise. Bits after the last transmitted bit of a codeword
are padding and are discarded until the next ``sc_cw_start``. If a codeword
start arrives before all ``K + 1968`` bits, the missing bits are loaded as LLR
0 and the short codeword is decoded normally. Subcarriers before the first
codeword start after a reset are discarded.

Decoder structure
-----------------

Lanes and words
~~~~~~~~~~~~~~~

``LANES`` (45, a divisor of 360) lanes each compute one check row. A column
block is stored as ``W = 360 / LANES = 8`` words, and word ``m`` holds bits
``m, m + 8, ..., m + 352``, one per lane. Row group ``r`` (0 to 7) of a layer
contains rows ``r + 8k``, one per lane ``k``. For a circulant with shift
``s``, the row group reads word ``(r + s) mod 8`` of the column block, rotated
by ``((r + s) div 8) mod 45`` lanes.

Rotation
~~~~~~~~

The 45-way, 7-bit cyclic rotator is a logarithmic shifter with stages of 1, 2,
4, 8, 16 and 32 positions modulo 45, pipelined at one point. Write-back is not
rotated, so a word keeps the rotation of its last read. A read applies the
difference between the rotation that the row group needs and the rotation at
which the word was stored. The load stores every word at rotation 0, so a
column's first read in the first iteration uses a different rotation than in
later iterations, and the schedule carries both. The output pass undoes each
column's last rotation.

Schedule and hazard stall
~~~~~~~~~~~~~~~~~~~~~~~~~

The address generators, the read stages, the rotator and the lanes form the
freeze part, a pipeline of fixed latency. At least two write stages follow it
and never freeze. The latency ``D`` from a read to the write-back of its word
is odd, so with reads alternating between the two APP banks every write-back
falls in the bank that is not being read.

The column-to-bank map puts 17 columns of each of layers 1 to 4 in each bank
and splits layer 0 as 17 and 16. Layer 0 cannot alternate across its row
groups, so each of its row groups ends with one idle slot.

The stall is decided in the cycle before the read. It compares the next read
address with every write-back that will not be in the SRAM by the read cycle,
including the one in the lanes' output register. When it is raised, the
freeze part stops for an even number of cycles and the write stages drain. The
schedule generator keeps each read at least the freeze depth away from the
write-back of its word, because a write still in the freeze part would be
frozen with the read, and inserts idle slots in pairs where it cannot.

The schedule generator (``tools/make_schedule.py``) writes the column order,
idle slots, banks and rotations into ``rtl/ds_fec_schedule_pkg.sv``. At 45
lanes ``D`` is 41 cycles: a freeze part of 40 stages, the lanes' output
register and the bank input registers. A read 40 or 41 slots after a read of
the same word is stalled, and one 39 slots or fewer after it is never
scheduled. The generated schedule keeps every such pair at least 42 slots
apart, so the sustained workload runs without a stall. Layer 0's idle slot
sits at position 1 of each row group, so that every row group ends at
position 33, and two idle slots before layer 0 make an iteration a whole
number of sign-memory words. An iteration takes 1,362 slots, and a codeword
takes 7,253 cycles when the next one is buffered and 7,555 from the start of
its load to its last hard decision when it is alone.

Memories
--------

Twelve single-port fakeram macros, each behind a wrapper:

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
   * - APP, two banks
     - 2 x (256x256 + 256x64)
     - 315 of 320 bits, 360 words split by the column map
   * - Channel LLRs
     - 2 x 256x256
     - 225 bits (45 x 5), block ``c`` in macro ``c mod 2`` at word
       ``(c / 2) * 8 + m``
   * - Check-message signs
     - 256x256 + 256x32
     - 288-bit words of 6 edges x 45 signs, 226 words, read and written as
       streams
   * - Check-message magnitudes
     - 256x128
     - min1, min2 and idx (14 bits) of 9 lanes a word, 5 words a row group,
       200 words
   * - Profiles
     - 2 x 256x256
     - 64 subcarriers x 4 bits a word, profiles 0 and 1 in one macro and 2
       and 3 in the other
   * - Hard decisions
     - 256x128
     - two codewords of 113 words

The macros have no write mask, so every write is a whole word. Their Liberty
views are typical only, so timing through them is an estimate and is derated
by 10%.

Throughput
----------

A codeword arrives every 8,400 cycles at 4096-QAM over 192 MHz. With ``W``
cycles a circulant, one iteration reads ``169 W`` words.

.. list-table::
   :header-rows: 1

   * - LANES
     - W
     - Reads, 5 iterations
     - Load
     - Output pass
     - Sum before idle slots and stalls
   * - 36
     - 10
     - 8,450
     - 450
     - 400
     - 9,300
   * - 40
     - 9
     - 7,605
     - 405
     - 360
     - 8,370
   * - 45
     - 8
     - 6,760
     - 360
     - 320
     - 7,440

At 36 lanes the reads alone exceed the 8,400 cycles, and at 40 only 30 cycles
remain for idle slots and stalls. The design therefore uses 45 lanes. When the
next codeword is already buffered, its load overlaps the previous output pass,
so a codeword takes the reads, 40 layer-0 idle slots, the hazard idle slots and
the pipeline drain. The measured figure is the testbench's
``FIGURE codeword_cycles`` on the sustained workload.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.125 GHz (888.8 ps)
     - 27 ps
     - 8 ps
   * - ``cfg_clk``
     - 200 MHz, asynchronous
     - 100 ps
     - 8 ps

Both clocks run at 100 MHz in scan shift. The SDC adds 5% on-chip variation
early and late. Crossings between the clocks use two-flop synchronizers, or
data held stable under a synchronized request/acknowledge handshake, and are
bounded by ``set_max_delay`` with the hold check removed.

Each reset is asserted asynchronously at its pin and sampled by a two-flop
synchronizer in its own domain. Every other flip-flop that needs a reset has a
synchronous one, because no scan flop of the library has an asynchronous
reset. The through-bus stages and the lanes' delay lines have no reset.

Test
~~~~

Every flip-flop becomes a scan flop after synthesis, and chains are stitched
by location, with chains 0 to 14 on ``core_clk`` and chain 15 on ``cfg_clk``.
No chain ends on the first stage of a synchronizer. Clock gates are inferred in
synthesis for every enabled register group, and their test enable is tied to
``scan_enable``.

Floorplan
---------

The core is a rectangle of about 1.6:1 with its long sides north and south,
sized for a starting utilization of 52% (cells, taps and macros over the
core). The first synthesis gave about 14,000 um2 of cells. With 2,000 um2 for
scan, 1,100 um2 for hold buffers, 640 um2 for the clock tree and 24,116 um2 of
macros, the core is 359.5 x 224.6 um (80,750 um2). A height of at least
222 um keeps the tallest macro column (84 + 84 + 42 um with halos) inside the
core. The regions are sized by their content:

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Content
   * - West
     - 124.4 um
     - profile memories flush west in the north-west and south-west corners,
       pins east; channel buffers in a second column, pins west; demapper and
       transposer between them; ``sc_`` pins in the middle of the west edge
   * - Middle
     - 173.4 um
     - the two APP banks in two columns facing each other with the rotator
       between; lanes and delay lines beside the rotator, reached over one
       bank on M5 to M7; check-message memories at the north and south edges
   * - East
     - 61.7 um
     - hard-decision memory, BCH decoder, MAC output registers, register
       block; ``mac_``, ``cfg_``, clock, reset and scan pins

The east region is wider than the 39 um of the first estimate, because the
273 through-bus pins at two M5 tracks each need a macro-free column of 29 um
beside the hard-decision memory and its pin channel. One APP bank stacks 126 um of pin edge (84 um for the 256x256 and 42 um for
the 256x64), so the two banks cannot share a 211 um column. The through bus
has its 273 pins at the same x on the north and south edges over a column of
the east region kept clear of macros, with its first register stage near the
north edge and its second near the south edge.

Signal routing uses M2 to M7. M8 and M9 belong to the chip's grid, so the
block's supply straps end on M7, where the chip connects to them. The static IR
drop is at most 3% of the supply on each rail, computed with 4 mW for each
256x256, 2 mW for each 256x128, 1 mW for each 256x32 macro and 1.3 mW for each
256x64 (interpolated).

Open items
----------

These points could not be confirmed against the DOCSIS 3.1 Physical Layer
Specification in this project and are open:

* the circulant shift convention (row ``r`` to bit ``(r + s) mod 360``),
* the BCH field polynomial and generator taken from the DVB-S2 short frame,
* the positions of the absent bits of a shortened codeword,
* the bit-to-axis mapping and bit order of each constellation, and the
  rectangular mapping used for the odd orders in place of the standard's
  cross constellations,
* the demapper uses the simplified max-log form, which equals the exact max-log
  LLR near each decision boundary and differs from it in the outer regions.
