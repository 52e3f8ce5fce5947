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
interface document (Interface of ds_fec). This document gives the function bit
by bit, the structure, the clocking and the floorplan.

Data flow
---------

Data flows west to east through these units, all on ``core_clk`` except the
register block:

1. The demapper reads the bit loading of each subcarrier from the profile
   memory and computes its soft bits.
2. The transposer collects the soft bits of one column block (360 bits) and
   writes them into the channel buffer, which holds the next codeword.
3. The load copies the buffered codeword into the APP banks, moving the
   parity bits into the decoder's positions.
4. The layered decoder runs five iterations over the APP banks through the
   circulant rotator and 36 lanes.
5. The output pass reads the hard decisions of the 14,400 LDPC information
   bits and writes them to the hard-decision memory.
6. The BCH decoder corrects up to 12 errors and streams the information bits
   to the MAC, 64 bits a beat, through a register slice at the port.
7. The register block on ``cfg_clk`` loads the profiles and reads the status
   counters through a request/acknowledge crossing.
8. The through bus passes the MAC's upstream-transmit bus through two
   register stages.

Codeword structure
------------------

A codeword has 16,200 bits, numbered ``n`` = 0 to 16199 in the order in which
they are transmitted when the codeword is not shortened.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 0 to 14231
     - BCH information bits (the MAC's data)
   * - 14232 to 14399
     - BCH parity (168 bits)
   * - 14400 to 16199
     - LDPC parity ``p_0`` to ``p_1799``, in the encoder's order

Bits 0 to 14399 are the LDPC information part.

Shortening
~~~~~~~~~~

A codeword with ``K`` information bits (1 to 14,232, given by
``sc_cw_info_bits`` with ``sc_cw_start``) transmits ``K + 1968`` bits: the
information bits 0 to ``K - 1`` and then bits 14232 to 16199. The absent bits
``K`` to 14231 are zeros that are not transmitted. The transposer fills them
with the absent code, and the load gives them the APP code -64, which no
decoded value takes. A lane treats an APP of -64 as a certain zero: it enters
the row as a positive value of the largest magnitude, and its write-back
leaves it at -64. The output pass reads -64 as a zero.

The code is kept apart from the value range on purpose. With an absent bit
loaded as an ordinary +63, the first iteration stores messages of +14 that the
saturated APP never gained, and four messages of -14 in the second iteration
then walk the bit through 35 and 7 to a negative value, so a known zero
would decode as a one.

Note that placing the absent bits at the end of the information part is this
design's choice. It keeps the MAC stream aligned to beat boundaries. The
position rule of the DOCSIS 3.1 Physical Layer Specification for shortened
codewords has not been confirmed (see Open items).

LDPC code
---------

The LDPC code is the rate 8/9 code of length 16,200 that the DOCSIS 3.1
Physical Layer Specification takes for the downstream from the DVB-C2 16K
frame. Its encoder adds information bit ``m`` (0 to 359) of group ``g`` (0 to
39, bits ``360 g`` to ``360 g + 359``) into the parity accumulators
``(x + 5 m) mod 1800`` for each address ``x`` of row ``g`` below, and then
forms ``p_j`` as the exclusive OR of accumulators 0 to ``j``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Groups
     - Accumulator addresses, one row a group
   * - 0 to 4
     - 0 1558 712 805 / 1 1450 873 1337 / 2 1741 1129 1184 / 3 294 806 1566 /
       4 482 605 923
   * - 5 to 14
     - 0 926 1578 / 1 777 1374 / 2 608 151 / 3 1195 210 / 4 1484 692 /
       0 427 488 / 1 828 1124 / 2 874 1366 / 3 1500 835 / 4 1496 502
   * - 15 to 24
     - 0 1006 1701 / 1 1155 97 / 2 657 1403 / 3 1453 624 / 4 429 1495 /
       0 809 385 / 1 367 151 / 2 1323 202 / 3 960 318 / 4 1451 1039
   * - 25 to 34
     - 0 1098 1722 / 1 1015 1428 / 2 1261 1564 / 3 544 1190 / 4 1472 1246 /
       0 508 630 / 1 421 1704 / 2 284 898 / 3 392 577 / 4 1155 556
   * - 35 to 39
     - 0 631 1000 / 1 732 1368 / 2 1328 329 / 3 1515 506 / 4 1104 1172

Check row ``j`` (0 to 1799) therefore contains its information bits, ``p_j``
and, for ``j`` > 0, ``p_(j-1)``. The model's encoder gives exactly the
codewords of GNU Radio's DVB-S2 short-frame encoders at rate 8/9, for the BCH
and the LDPC code alike (``tests/model/test_downstream_code.py``).

The decoder works on a quasi-cyclic form of the same matrix. Check row
``j = 5 r + l`` becomes row ``r`` of layer ``l``, and decoder position ``q``
(0 to 16199, column block ``q / 360``, bit ``q mod 360``) holds transmitted
bit ``n`` as follows:

* an information bit keeps its place, ``q = n`` for ``n`` < 14400,
* parity bit ``p_j`` goes to ``q = 14400 + 360 (j mod 5) + j / 5``, so
  parity block ``40 + l`` holds the parity bits of the rows of layer ``l``.

A circulant with shift ``s`` connects row ``r`` of its layer to bit
``(r + s) mod 360`` of its column block. Address ``x`` of group ``g`` gives
the circulant ``(g, -(x / 5) mod 360)`` in layer ``x mod 5``. The parity
staircase gives ``(40 + l, 0)`` in layer ``l``, ``(39 + l, 0)`` in layer ``l``
for ``l`` = 1 to 4, and ``(44, 359)`` in layer 0. Each layer has 27
circulants, 135 in all. Information blocks 0 to 4 have four circulants,
blocks 5 to 39 three and the parity blocks two.

Two properties need care in the decoder:

* The circulant ``(44, 359)`` of layer 0 would connect row 0 to bit 359 of
  block 44 (``p_1799``). That edge does not exist, because ``p_0`` has no
  predecessor. The decoder masks it.
* A column block can have two circulants in one layer (20 cases), so a layer
  can meet a bit twice.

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
     - 7-bit two's complement, saturated to -63 to +63; -64 marks an absent
       bit
   * - Q = APP - R
     - 8-bit two's complement (-77 to +77, never saturates)
   * - Check message R
     - 5-bit sign and magnitude

A positive value favours a zero. The hard decision is 1 when the APP is
negative and not -64. A layer is processed as 10 row groups of 36 rows each
(see Lanes and words), in the order 0 to 9, and each row group sees every
write-back of the row groups before it. For each row of the row group the
decoder forms ``Q_e = APP_e - R_e`` over the row's edges, from the APP values
as they were before the row group, and keeps:

* ``min1``, the smallest ``|Q_e|`` saturated to 15, and its edge ``idx``,
* ``min2``, the second smallest (equal to ``min1`` on a tie),
* ``S``, the exclusive OR of the signs of all ``Q_e`` (a sign is 1 for a
  negative value).

An absent bit and the masked edge enter as ``Q_e`` = +15. The new message of
edge ``e`` has the magnitude ``max((e = idx ? min2 : min1) - 1, 0)`` and the
sign ``S xor sign(Q_e)``. Each bit that the row group meets gets the new APP

``APP + sum of (R_new - R_old) over its edges in the row group``,

saturated once to plus or minus 63. A bit met by one edge gets
``Q_e + R_e`` as usual. A bit met by two edges of the same row group gets
both changes (see Lanes and words). An absent bit stays at -64, and the bit
of the masked edge keeps its value. The first iteration takes every old
message as 0. An iteration processes layers 0 to 4 in order, and every
codeword gets exactly five iterations.

The model (``model/ldpc.py``) follows these rules bit by bit.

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

Each axis with ``m`` bits (2 to 6, see the loading codes) is a Gray-mapped
PAM with ``2^m`` levels at the odd multiples of ``u = 2^(11 - m)`` in the
12-bit input scale. Level ``k``, counted from 0 at the most negative, lies at
``(2k + 1 - 2^m) u`` and carries the complement of the reflected binary code
of ``k``, with bit 0 as its most significant bit. Bit 0 is therefore 0 for a
positive amplitude, and the levels ``-3u``, ``-u``, ``u`` and ``3u`` of a
16-QAM axis carry 11, 10, 00 and 01.

The soft value of bit ``j`` for the input ``y`` is its max-log metric
``L_j = (d_1 - d_0) / 4u``, where ``d_1`` is the squared distance from ``y``
to the nearest level whose bit ``j`` is 1 and ``d_0`` that to the nearest
level whose bit ``j`` is 0. A positive ``L_j`` favours a 0. The squared
distances to two odd multiples of ``u`` differ by a multiple of ``4u``, so
``L_j`` is an integer, and ``L_0 = y`` in the innermost region
(``|y| <= 2u``). On a 16-QAM axis, for example, ``L_0`` is ``y`` up to
``|y| = 2u`` and ``2y - 2u`` above ``2u``, so the outer level ``y = 3u``
gives ``4u``. The decision boundaries of bit ``j`` (``L_j = 0``) are the same for
every order: 0 for bit 0 and the odd multiples of ``2^(11 - j)`` for the
others.

The bits of a subcarrier leave in the order I bit 0 to ``mi - 1``, then Q
bit 0 to ``mq - 1``, and take consecutive transmit positions.

Integer form
~~~~~~~~~~~~

The demapper computes ``L_j`` without a search, by folding the input:

* ``z_0 = y`` and ``z_j = 2^(11 - j) - |z_(j-1)|`` for ``j`` = 1 to ``m - 1``,
* ``i_j = min(|z_j| >> (12 - m), 2^(m - j - 1) - 1)``,
* ``L_j = sign(z_j) (i_j + 1) (|z_j| - i_j u)``.

Bit 0 is the sign of the amplitude, and every later bit is symmetric about
each earlier fold, so a fold keeps the distances to the nearest levels of
both values. After ``j`` folds, bit ``j`` is the sign bit of a PAM with
``2^(m - j)`` levels in ``z_j``. Its nearest level pair has the index
``i_j``, clipped at the outermost pair, and its max-log metric is
``(i_j + 1)(|z_j| - i_j u)`` with the sign of ``z_j``. The last bit has
``i_(m-1) = 0``, so ``L_(m-1) = z_(m-1)``. The fold chain does not depend on
``m``, because ``2^(m - j) u = 2^(11 - j)``. Note that the clip of ``i_j``
changes no ``L_j``, since the unclipped index passes the outermost pair only
at ``|z_j| = 2^(11 - j)``, where both indices give the same product, but it
keeps ``i_j`` to 5 bits.

The model computes ``L_j`` by the search over the levels
(``model/demapper.py``). Its self-test compares the integer form with the
search for every 12-bit input, every axis size from 1 to 6 and every bit, so
you can hold an implementation of the integer form to the model.

The largest values of the steps below were computed over every 12-bit input
and every axis size from 2 to 6 by ``tools/make_soft_bits_table.py``, not
worked by hand. The values are magnitudes, each sign is carried beside its
magnitude, and ``r`` is the reliability.

.. Generated by tools/make_soft_bits_table.py, do not edit. Command: python3 tools/make_soft_bits_table.py

.. list-table::
   :header-rows: 1

   * - Value
     - Largest
     - Bits, unsigned
     - First reached at (m, j, y)
   * - ``|z_0|`` (the input)
     - 2,048
     - 12
     - 2, 0, -2048
   * - ``|z_j|`` for j = 1 to m - 1
     - 1,024
     - 11
     - 2, 1, -2048
   * - ``i_j``
     - 31
     - 5
     - 6, 0, -2048
   * - ``i_j + 1``
     - 32
     - 6
     - 6, 0, -2048
   * - ``i_j u``
     - 992
     - 10
     - 6, 0, -2048
   * - ``|z_j| - i_j u``
     - 1,536
     - 11
     - 2, 0, -2048
   * - ``|L_j|``
     - 33,792
     - 16
     - 6, 0, -2048
   * - ``|L_j| r`` at r = 255
     - 8,616,960
     - 24
     - 6, 0, -2048
   * - ``(|L_j| r + 2^(4 + m)) >> (5 + m)``
     - 6,120
     - 13
     - 2, 0, -2048

Scaling
~~~~~~~

The LLR is ``v = L_j r``, with the subcarrier's reliability ``r`` (0 to
255), scaled down by ``2^(5 + m)``, rounded to the
nearest integer with halves away from zero, and saturated to -15 to +15. Its
magnitude is ``(|L_j| r + 2^(4 + m)) >> (5 + m)``, limited to 15, and the
sign of ``L_j`` is applied after. The saturation is symmetric, so the code
``10000`` stays free for absent bits. Because ``L_0 = y`` in the innermost
region of every order and the level spacing halves with each added bit, a
given reliability means the same noise level for every constellation.

Worked cases
~~~~~~~~~~~~

The table gives the soft values and LLRs of one axis for chosen inputs. It is
generated by ``tools/make_soft_bits_table.py`` from the model
(``python3 tools/make_soft_bits_table.py`` prints this table and the one
above). ``L_0`` at the outer level is ``2^(9 + m)``, which is ``16 r`` after
scaling and saturates at any reliability above 0. The rounding rows put the
products 64 and 960 at exactly half an LLR step (``2^7`` on a 16-QAM axis)
and 63 and 961 next to it.

.. Generated by tools/make_soft_bits_table.py, do not edit. Command: python3 tools/make_soft_bits_table.py

.. list-table::
   :header-rows: 1

   * - Case
     - m
     - y
     - Reliability
     - ``L_0`` to ``L_(m-1)``
     - LLRs
   * - outer level
     - 2
     - 1536
     - 1
     - 2048 -512
     - 15 -4
   * - beyond the outer level
     - 2
     - 1792
     - 1
     - 2560 -768
     - 15 -6
   * - outer level
     - 3
     - 1792
     - 1
     - 4096 -1024 -256
     - 15 -4 -1
   * - beyond the outer level
     - 3
     - 1920
     - 1
     - 4608 -1280 -384
     - 15 -5 -2
   * - outer level
     - 4
     - 1920
     - 1
     - 8192 -2048 -512 -128
     - 15 -4 -1 0
   * - beyond the outer level
     - 4
     - 1984
     - 1
     - 8704 -2304 -640 -192
     - 15 -5 -1 0
   * - outer level
     - 5
     - 1984
     - 1
     - 16384 -4096 -1024 -256 -64
     - 15 -4 -1 0 0
   * - beyond the outer level
     - 5
     - 2016
     - 1
     - 16896 -4352 -1152 -320 -96
     - 15 -4 -1 0 0
   * - outer level
     - 6
     - 2016
     - 1
     - 32768 -8192 -2048 -512 -128 -32
     - 15 -4 -1 0 0 0
   * - beyond the outer level
     - 6
     - 2032
     - 1
     - 33280 -8448 -2176 -576 -160 -48
     - 15 -4 -1 0 0 0
   * - decision boundary
     - 2
     - 0
     - 255
     - 0 1024
     - 0 15
   * - decision boundary
     - 2
     - 1024
     - 255
     - 1024 0
     - 15 0
   * - decision boundary
     - 2
     - -1024
     - 255
     - -1024 0
     - -15 0
   * - decision boundary
     - 6
     - 0
     - 255
     - 0 8704 -2304 -640 -192 -64
     - 0 15 -15 -15 -15 -8
   * - decision boundary
     - 6
     - 1024
     - 255
     - 8704 0 2304 -640 -192 -64
     - 15 0 15 -15 -15 -8
   * - decision boundary
     - 6
     - 512
     - 255
     - 2304 2304 0 640 -192 -64
     - 15 15 0 15 -15 -8
   * - decision boundary
     - 6
     - 256
     - 255
     - 640 4992 -640 0 192 -64
     - 15 15 -15 0 15 -8
   * - decision boundary
     - 6
     - 128
     - 255
     - 192 6720 -1344 -192 0 64
     - 15 15 -15 -15 0 8
   * - decision boundary
     - 6
     - 64
     - 255
     - 64 7680 -1792 -384 -64 0
     - 8 15 -15 -15 -8 0
   * - rounding
     - 2
     - 64
     - 1
     - 64 960
     - 1 8
   * - rounding
     - 2
     - -64
     - 1
     - -64 960
     - -1 8
   * - rounding
     - 2
     - 63
     - 1
     - 63 961
     - 0 8
   * - reliability 0
     - 6
     - -2048
     - 0
     - -33792 -8704 -2304 -640 -192 -64
     - 0 0 0 0 0 0
   * - full scale
     - 2
     - 2047
     - 255
     - 3070 -1023
     - 15 -15
   * - full scale
     - 2
     - -2048
     - 255
     - -3072 -1024
     - -15 -15
   * - full scale
     - 6
     - 2047
     - 255
     - 33760 -8688 -2296 -636 -190 -63
     - 15 -15 -15 -15 -15 -8
   * - full scale
     - 6
     - -2048
     - 255
     - -33792 -8704 -2304 -640 -192 -64
     - -15 -15 -15 -15 -15 -8
   * - zero-bit subcarrier
     - 0
     - any
     - any
     - none
     - none
   * - absent bit
     - none
     - none
     - none
     - none
     - ``10000`` (-16)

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

``LANES`` (36, a divisor of 360) lanes each compute one check row. A column
block is stored as ``W = 360 / LANES = 10`` words, and word ``m`` holds bits
``m, m + 10, ..., m + 350``, one per lane. Row group ``r`` (0 to 9) of a layer
contains rows ``r + 10k``, one per lane ``k``. For a circulant with shift
``s``, the row group reads word ``(r + s) mod 10`` of the column block,
rotated by ``((r + s) div 10) mod 36`` lanes.

Two circulants ``(c, s1)`` and ``(c, s2)`` of one layer read the same word in
every row group when ``s1 = s2 mod 10``. This happens for one column block in
each layer: 35 in layer 0 (shifts 0 and 160), 21 in layer 1 (0 and 330), 22
in layer 2 (0 and 320), 18 in layer 3 (0 and 70) and 39 in layer 4 (0 and
140). Each bit of the word is then met by two lanes, ``k1`` in the earlier
read and ``k2`` in the later one, with ``k1 = k2 + ((s2 - s1) mod 360) / 10``
mod 36, where ``s1`` is the earlier read's shift. The earlier read writes
nothing back and keeps its change ``R_new - R_old`` in its lane. The later
read's lane ``k2`` takes that change from lane ``k1`` over one of five fixed
lane offsets and writes ``Q + R_new`` plus the change, saturated once. The
other 15 double columns read different words, so their two edges meet a bit
in different row groups of the layer, one after the other.

The load takes the channel buffer's parity blocks, which hold the parity bits
in transmitted order, and rearranges them into decoder positions. Lane ``k``
of the decoder's parity word ``(40 + l, m')`` holds ``p_j`` with
``j = 50 k + 5 m' + l``. The load reads the five channel-buffer parity words
at one word index ``m`` and then writes the five APP words ``5 m' + l`` =
``m``, ``m + 10``, ``m + 20``, ``m + 30`` and ``m + 40``, which all lie in
parity block ``40 + (m mod 5)``. Laid end to end, the five words read hold 180
values, and lane ``k`` of the ``i``-th word written takes value ``5 k + i``.
Each of the five read words therefore gives 7 or 8 lanes to each word
written.

Rotation
~~~~~~~~

The 36-way, 7-bit cyclic rotator is a logarithmic shifter with stages of 1, 2,
4, 8, 16 and 32 positions modulo 36, pipelined at one point. Write-back is not
rotated, so a word keeps the rotation of its last write-back. A read applies
the difference between the rotation that the row group needs and the rotation
at which the word was stored. The load stores every word at rotation 0, so a
word's first read in the first iteration uses a different rotation than in
later iterations. Where a column block has two circulants in a layer, the last
writer of a word depends on the word and therefore on the row group, and the
schedule gives the rotation for each case. The output pass undoes each word's
last rotation.

Schedule and hazard stall
~~~~~~~~~~~~~~~~~~~~~~~~~

The address generators, the read stages, the rotator and the lanes form the
freeze part, a pipeline of fixed latency. At least two write stages follow it
and never freeze. The latency ``D`` from a read to the write-back of its word
is odd, so with reads alternating between the two APP banks every write-back
falls in the bank that is not being read.

The column-to-bank map puts 14 of each layer's 27 circulants in bank 0 and 13
in bank 1. A row group has 28 slots: bank 0 reads at the even positions 0 to
26, bank 1 at the odd positions 3 to 27, and position 1 is idle, because 27
reads cannot alternate on their own.

The stall is decided in the cycle before the read. It compares the next read
address with every write-back that will not be in the SRAM by the read cycle,
including the one in the lanes' output register. When it is raised, the
freeze part stops for an even number of cycles and the write stages drain. The
schedule generator keeps each read at least the freeze depth away from the
last write-back of its word, because a write still in the freeze part would be
frozen with the read, and inserts idle slots in pairs where it cannot. The
distance is taken over every access of the word in schedule order, so it also
covers a column that meets one word in two row groups of a layer. The
earlier read of a same-word pair writes nothing back, so the later read is
exempt from the rule.

The schedule generator (``tools/make_schedule.py``) writes the column order,
idle slots, banks and rotations into ``rtl/ds_fec_schedule_pkg.sv``, for the
lane count of the design only. ``D`` is 35 cycles: a freeze part of 34 stages,
the lanes' output register and the bank input registers. A read 34 or 35 slots
after the read that last wrote its word back is stalled, and one 33 slots or
fewer after it is never scheduled. The generated schedule keeps every such
pair at least 36 slots apart, so the sustained workload runs without a stall.
An iteration takes 1,400 slots, exactly 200 sign-memory words. A codeword
takes 7,595 cycles for every ``K`` when the next one is buffered, and 7,919
from the start of its load to its last hard decision when it is alone
(schedule generator's cycle model, equal within a cycle to the decoder unit
testbench at df8bdef). The last beats of codewords of unequal ``K`` leave at
other spacings, because the BCH decoder and the output take longer for a
larger ``K``.

Memories
--------

Nine single-port fakeram macros, each behind a wrapper:

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
   * - APP, two banks
     - 2 x 256x256
     - 252 of 256 bits (36 x 7), 450 words split by the column map, 240 in
       bank 0 and 210 in bank 1
   * - Channel LLRs
     - 2 x 256x256
     - 180 bits (36 x 5), block ``c`` in macro ``c mod 2`` at word
       ``(c / 2) * 10 + m``, at most word 229
   * - Check-message signs
     - 256x256
     - 252-bit words of 7 slots x 36 signs, 200 words, read and written as
       streams
   * - Check-message magnitudes
     - 256x128
     - min1, min2 and idx (13 bits) of 9 lanes a word, 4 words a row group,
       200 words
   * - Profiles
     - 2 x 256x256
     - 64 subcarriers x 4 bits a word, profiles 0 and 1 in one macro and 2
       and 3 in the other
   * - Hard decisions
     - 256x128
     - two codewords of 113 words

A sign word holds as many slots as fit 256 bits, so an iteration of 1,400
slots takes 200 words. Five slots a word, as at 45 lanes, would need 280
words, more than the macro holds. The macros have no write mask, so every
write is a whole word. Their Liberty views are typical only, so timing
through them is an estimate and is derated by 10%.

Throughput
----------

A codeword arrives every 8,400 cycles at 4096-QAM over 192 MHz. With ``W``
cycles a circulant and one idle slot a row group, one iteration takes
``5 x W x 28`` slots. The figures below come from the schedule generator's
cycle model at df8bdef.

.. list-table::
   :header-rows: 1

   * - LANES
     - W
     - Slots, 5 iterations
     - Load and output pass
     - Sustained, cycle model
   * - 36
     - 10
     - 7,000
     - 550
     - 7,595
   * - 40
     - 9
     - 6,300
     - 496
     - 6,841
   * - 45
     - 8
     - 5,600
     - 442
     - 6,087

The design uses 36 lanes, which meets the 8,400 cycles with 805 to spare (run
record Lane count). At 30 lanes the iterations alone would take 8,400 slots.
When the next codeword is already buffered, its load overlaps the previous
output pass except for the 50 reads of the parity rearrangement, so a codeword
takes the slots, the pipeline drain and that part of the load. The measured
figure is the testbench's ``FIGURE codeword_cycles`` on the sustained
workload, 7,595 cycles at df8bdef.

MAC port
--------

The beat logic of the BCH unit hands each beat to a two-entry register slice,
whose output registers drive every MAC output. A beat is loaded straight into
the output registers when they are empty or their beat is being taken, and
into the skid registers when the MAC holds the port. The beat logic sends a
beat only while the skid registers are empty, and it reads that state from a
register. ``mac_ready`` therefore reaches only the slice: the select of its
output registers, its skid-valid register and the three registers that report
a taken last beat to the counters.

The slice adds no cycle to the latency, and it passes one beat a cycle while
``mac_ready`` stays 1. Its registers are kept off clock gates, because a
gate's clock pin is early by the depth of the tree below it, and an enable
driven by the port would lose that time. The port path has 888.8 - 445 - 27 =
416.8 ps inside the block for the input buffer, at most three logic cells and
the register's setup, less any lead of the slice's clock over the mean
arrival. To keep the mapper from folding ``mac_ready`` into a register
enable ahead of the hold mux and the reset, every register that
``mac_ready`` reaches has a taken and a held next value, reset included,
computed from registered state and the beat inputs; the two carry a keep
attribute, and ``mac_ready`` selects between them with and-or terms.
``make check_mac`` checks the reach and depth of ``mac_ready`` in a stage
netlist.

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
reset. The ``sc_ready`` flop is also cleared from the synchronizer's second
stage, so it takes 0 on the third edge after the pin falls, one edge ahead of
the other flops, and no subcarrier is taken at an edge at which the domain is
in reset. The through-bus stages and the lanes' delay lines have no reset.

A reset of one domain leaves the other domain running. The register crossing
is a four-phase handshake: the register block raises a request and holds its
fields, the core side answers with an acknowledge and holds the counter value,
and each side sees the other's level through a two-flop synchronizer. The
core side also samples ``cfg_rst_n`` through a synchronizer of its own and
takes the request as low while it sees the pin low. The request flop is
unknown until the register domain has been reset, but the pin is known from
power-up, so the core side never acts on the register domain's state before
its reset, in either order of release. The core side's own reset returns it to
idle and keeps an acknowledge that is already raised until the request falls,
so the register block never takes a changing counter value, nor an old
acknowledge for its next request.

The minimum length of each reset is 8 cycles of its own clock. The domain
enters reset on the third edge after the pin falls, and its flops take their
reset values on the fourth, so 8 cycles hold the domain in reset for at least
4 edges and clear every register with a reset. For ``cfg_rst_n`` the length
must also cover the crossing: the request is 0 from the fourth ``cfg_clk``
edge, and the core side's request synchronizer then needs 2 ``core_clk``
cycles (1.8 ns) to carry the 0. Both must happen before the core side sees the
pin rise, which is at least 8 ``cfg_clk`` cycles after it fell, so the margin is
about 18 ns. The core side sees the pin fall within 3 ``core_clk`` cycles,
well before the register block is reset, so it stops taking requests first.

Test
~~~~

Every flip-flop becomes a scan flop after synthesis, with chains 0 to 14 on
``core_clk`` and chain 15 on ``cfg_clk``. The chains are stitched by location
at placement and stitched again after the clock tree, in the order of the
tree, so that the flops of one clock leaf follow each other. No chain ends on
the first stage of a synchronizer. Clock gates are inferred in synthesis for
every enabled register group except those of the MAC port slice (see MAC
port), and their test enable is tied to ``scan_enable``.

Floorplan
---------

The core is a rectangle of 1.6:1 with its long sides north and south. It is
sized so that the cells after scan insertion, the taps and the nine memories
fill 52% of it when placement starts. Hold buffers and clock-tree cells are
not planned into the outline. They are placed in the whitespace, which is why
the utilization rises after the tree.

Outline
~~~~~~~

The floorplan stage measures the synthesized netlist and adds the growth of
the scan swap (each DFFHQN becomes the SDFH of the same drive). Taps are
allowed 0.31% of the core, their share in the first layout of the 45-lane
design. The figures below are those of the released layout's floorplan stage
(run N18), with the taps counted in its scan database.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells after synthesis
     - 13,897
   * - Scan growth, 24,279 flops
     - 1,770
   * - Taps (measured after the grid)
     - 200
   * - Memories: 7 x 256x256 (33.25 x 84 um), 2 x 256x128 (16.72 x 84 um)
     - 22,360
   * - Total
     - 38,227

The cells, scan growth and memories (38,027 um2) divided by 52% less the
tap allowance need 73,568 um2 of core. At 1.6:1 the height is rounded to
the nearest whole row (0.27 um) and the width to the nearest whole site
(0.054 um), which gives a core of 343.008 x 214.380 um (73,534 um2) and a
starting utilization of 51.99%. A margin of 2.16 um on each side makes the
die 347.328 x 218.700 um, or 75,961 um2, which is 1,039 um2 under the limit
of 77,000 um2. Planning about 1,000 um2 of hold buffers and 600 um2 of clock
tree into the outline as well, as for the 45-lane design, would have put the
die over the limit.

The rounding moves the height by at most half a row ``r`` and the width by at
most 0.8 ``r`` plus half a site ``s``, so the core differs from the area that
52% needs by at most ``r`` / ``H`` + ``s`` / 2 ``W`` of itself (0.13% for
this core of height ``H`` and width ``W``). The starting utilization
therefore lies within 0.07 points of 52% on either side, before the error of
the tap estimate (0.31% of the core allowed, 0.27% placed). The
utilization check holds the scan database, the start of placement, to 52%
within 0.14 points on either side.

Two stacked memories with their halos need 172 um of height, so the core
height leaves a corridor of about 45 um between the north and south memory
rows in every column.

Regions
~~~~~~~

Data flows west to east, and each region is sized by its content. The east
region is set by the through-bus column and the hard-decision memory. The
rest is split between west and middle in proportion to their cells and
memories (41% west), so that both start near 53%.

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Cells and memories (run F1)
     - Share of the region
   * - West
     - 120.4 um
     - input unit 2,523 um2, four 256x256
     - 53.3%
   * - Middle
     - 173.2 um
     - lanes, rotator, parity load, output pass and decoder control
       10,287 um2, three 256x256 and one 256x128
     - 54.3%
   * - East
     - 47.7 um
     - BCH, MAC port slice, register block, counters and through bus
       2,423 um2, one 256x128
     - 37.6%

The east region is the emptiest, because the 273 through-bus pins need
26.2 um at two M5 tracks (0.096 um) each. With 1 um at each end the column is
29 um wide, and with the 2 um halo and the 16.72 um memory the region is
47.7 um. The hard-decision memory's pin channel lies inside the column, since
the bus pins and its register stages are only at the north and south edges
and the memory stands at mid height.

Memories
~~~~~~~~

Every fakeram has its signal pins on its west edge, on M4. Orientation R0
keeps them west and MY turns them east. Each memory is found by its wrapper's
instance path and its master.

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - Place
     - Orientation
   * - Profiles 0 and 1
     - ``u_input.u_profile.u_ram_low``
     - flush west and south
     - MY, pins east to the demapper
   * - Profiles 2 and 3
     - ``u_input.u_profile.u_ram_high``
     - flush west and north
     - MY, pins east to the demapper
   * - Channel buffer, even blocks
     - ``u_input.u_chanbuf.u_ram_even``
     - flush north, at the west region's east end
     - R0, pins west to the transposer
   * - Channel buffer, odd blocks
     - ``u_input.u_chanbuf.u_ram_odd``
     - flush south, below it
     - R0, pins west to the transposer
   * - APP bank 0
     - ``u_core.u_app0``
     - flush north, at the middle region's west end
     - MY, pins east to the lanes
   * - Check-message signs
     - ``u_core.u_sign``
     - flush south, below bank 0
     - MY, pins east to the lanes
   * - APP bank 1
     - ``u_core.u_app1``
     - flush south, at the middle region's east end
     - R0, pins west to the lanes
   * - Check-message magnitudes
     - ``u_core.u_magnitude``
     - flush north, above bank 1, back edges aligned
     - R0, pins west to the lanes
   * - Hard decisions
     - ``u_bch.u_hd``
     - flush east at mid height
     - R0, pins west to the BCH decoder

The banks sit diagonally, bank 0 north-west and bank 1 south-east of the
lanes, so that the reads of both banks reach the rotator over the same
distance. The channel buffers face the transposer, the larger of the two
units that use their pins. The load reaches them over the buffer column on M5
to M7, which the fakerams leave free.

Every memory has a hard placement halo of 2 um, as have the taps, and a soft
blockage 12 um deep in front of its pins. A 256x256 has 523 pins on its 84 um
edge. In 12 um the global router's derated M3 and M5 give about 390 vertical
tracks, so about three quarters of the pins can turn north or south inside
the channel and the rest leave straight on M4 and M6.

The corridor between the stacked channel buffers and the stacked bank 0 and
sign memory has a soft blockage too, which reaches across bank 0's pin channel
to where the corridor opens onto the lanes. Without it the placer packs the
parity load into the corridor, and the router's demand peaks at its mouth
(run F1). The load is then placed beside the lanes, and the corridor carries
its wires only.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
   * - ``sc_*``
     - west
     - between the two profile memories
   * - ``thru_in_*``
     - north
     - the through-bus column
   * - ``thru_out_*``
     - south
     - the same x as the bit's ``thru_in_`` pin
   * - ``mac_*``, ``cfg_*``
     - east
     - above the hard-decision memory
   * - clocks, resets, ``scan_*``
     - east
     - below the hard-decision memory

Pins on the west and east edges are on M4, those on the north and south edges
on M5, at least two tracks apart. The through bus has its first register
stage near the north edge and its second near the south edge.

Power grid
~~~~~~~~~~

Signal routing uses M2 to M7. M8 and M9 belong to the chip's grid, so the
block's straps end on M7, where the chip connects to them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width and spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - straps over the core
     - 0.12, 0.072 apart
     - 10.8
   * - M5
     - straps over the east region
     - 0.12, 0.072 apart
     - 3.6
   * - M5
     - straps over each memory (macro grid), tied to its M4 rails and to M6
     - 0.12, 0.072 apart
     - 5.4
   * - M6
     - straps
     - 0.288, 0.096 apart
     - 5.4
   * - M7
     - straps, the block's supply pins
     - 0.544, 0.224 apart
     - 10.8

Each M5 strap meets a rail of its own net every 0.54 um and drops a via stack
to it through M3 and M4. Each stack blocks M3 tracks along the strap and cuts
across M4, where the cells' pin access and local wiring run. At 10.8 um the
core has half the stacks that a 5.4 um pitch gives (17,391 against 35,398
on one test floorplan). Over the memories, which block M1 to M4, the denser
M5 pitch costs no signal track below M5.

The east region gets a 3.6 um pitch, because the XOR networks of the BCH
syndrome and Chien search there draw the most current per area. In the
estimate of run F1 (power grid analysis at SS with the tool's default
activity) their worst drop was 6.96% at 10.8 um and 2.43% at 3.6 um. The
region is the emptiest, so the extra stacks cost it little. With the clock
tree and hold cells of run F2 the estimate is 4.04%, still in those networks,
so the 3% limit is not yet shown to be met.

The static IR drop is at most 3% of the supply on each rail, computed with
4 mW for each 256x256 and 2 mW for each 256x128.

Open items
----------

These points could not be confirmed against the DOCSIS 3.1 Physical Layer
Specification in this project and are open:

* that the downstream LDPC and BCH codes are those of the DVB-S2 short frame
  at rate 8/9, which GNU Radio implements and the model matches bit for bit;
  the DOCSIS 3.1 text names the DVB-C2 16K frame, whose table is taken to be
  the same,
* the positions of the absent bits of a shortened codeword,
* the bit-to-axis mapping and bit order of each constellation, and the
  rectangular mapping used for the odd orders in place of the standard's
  cross constellations.
