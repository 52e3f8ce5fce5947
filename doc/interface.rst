Interface of ds_fec
===================

This page gives everything that is seen at the ports of ``ds_fec``: the
signals, the transfer rules, the registers, the resets, and the outcome
wherever two requests meet on one resource. The function behind the ports is
in the Downstream FEC block specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - 1.125 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core domain reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - 200 MHz register clock, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - register domain reset, active low
   * - ``sc_valid``
     - in
     - 1
     - core
     - a subcarrier is offered
   * - ``sc_ready``
     - out
     - 1
     - core
     - the block takes the offered subcarrier
   * - ``sc_i``, ``sc_q``
     - in
     - 12 each
     - core
     - equalized I and Q, two's complement
   * - ``sc_reliability``
     - in
     - 8
     - core
     - reliability, unsigned
   * - ``sc_profile``
     - in
     - 2
     - core
     - profile of the subcarrier
   * - ``sc_index``
     - in
     - 13
     - core
     - subcarrier index within the symbol, 0 to 8191
   * - ``sc_cw_start``
     - in
     - 1
     - core
     - the subcarrier's first bit starts a codeword
   * - ``sc_cw_info_bits``
     - in
     - 14
     - core
     - information bits ``K`` of the codeword, read with ``sc_cw_start``
   * - ``mac_valid``
     - out
     - 1
     - core
     - a beat is offered to the MAC
   * - ``mac_ready``
     - in
     - 1
     - core
     - the MAC takes the beat
   * - ``mac_data``
     - out
     - 64
     - core
     - information bits
   * - ``mac_first``, ``mac_last``
     - out
     - 1 each
     - core
     - first and last beat of a codeword
   * - ``mac_corrected``
     - out
     - 4
     - core
     - corrected-bit count, with ``mac_last``
   * - ``mac_failed``
     - out
     - 1
     - core
     - BCH failure flag, with ``mac_last``
   * - ``mac_info_bits``
     - out
     - 14
     - core
     - information bits ``K`` of the codeword, 1 to 14,232, on every beat
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - register access request
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - access done, one cycle
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - cfg
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - read data, with ``cfg_ack``
   * - ``thru_in_valid``, ``thru_in_data``, ``thru_in_side``
     - in
     - 1, 256, 16
     - core
     - upstream-transmit bus from the MAC
   * - ``thru_out_valid``, ``thru_out_data``, ``thru_out_side``
     - out
     - 1, 256, 16
     - core
     - the same bus two cycles later
   * - ``scan_enable``
     - in
     - 1
     - both
     - scan shift, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - both
     - chains 0 to 14 on ``core_clk``, chain 15 on ``cfg_clk``

Every output comes straight from a flip-flop. The timing budgets outside the
block are 355 ps for the subcarrier port, 445 ps for the MAC port, 490 ps in
and 445 ps out for the through bus and 2.5 ns for the register port.

Subcarrier port
---------------

A subcarrier is transferred at a rising edge of ``core_clk`` where
``sc_valid`` and ``sc_ready`` are both 1. The block takes at most one
subcarrier a cycle. ``sc_ready`` can fall at any time, for example while the
transposer writes a column block, while the channel buffer holds a codeword
that the decoder has not yet loaded, or while a profile write is pending. You
must hold the subcarrier's fields stable while ``sc_valid`` is 1 and
``sc_ready`` is 0. You may lower ``sc_valid`` before the subcarrier is taken,
and it is then not taken.

Set ``sc_cw_start`` on the subcarrier that carries a codeword's first bit and
give ``K`` on ``sc_cw_info_bits`` with it. A value of 0 or above 14,232 is
taken as 14,232. A start on a zero-bit subcarrier starts the codeword with
the next subcarrier's bits. The demapping, framing and shortening rules are
in the specification.

MAC port
--------

A beat is transferred at a rising edge where ``mac_valid`` and ``mac_ready``
are both 1. The block holds every output stable while ``mac_valid`` is 1 and
``mac_ready`` is 0. Only the beats that contain information bits are sent. A
codeword with ``K`` information bits gives ``ceil(K / 64)`` beats, and its BCH
parity never reaches the port. Bit ``i`` of beat ``b`` is information bit
``64 b + i``. The last beat therefore carries the last ``K mod 64`` bits in
its bits 0 up to ``(K mod 64) - 1`` (all 64 bits when ``K`` is a multiple of
64), and its bits above them are pad bits that are always 0.

``mac_first`` is 1 on the first beat, and ``mac_last``, ``mac_corrected`` and
``mac_failed`` are valid on the last beat. On other beats ``mac_corrected``
and ``mac_failed`` are 0. A one-beat codeword has both ``mac_first`` and
``mac_last`` set. ``mac_info_bits`` gives the ``K`` that the decoder used for
the codeword, from 1 to 14,232. A value of 0 or above 14,232 on
``sc_cw_info_bits`` appears here as 14,232. It is valid with ``mac_first`` and
holds the same value on every beat up to and including ``mac_last``, which
lets you size the codeword and find its pad bits at the first beat. It changes
only with the first beat of the next codeword and reads 0 after a reset of the
core domain.

A codeword's last beat is offered at most 14,000 ``core_clk`` cycles after
its last subcarrier was taken, whether or not another codeword follows, when
``mac_ready`` stays 1 and the MAC took the previous codeword's last beat
before this codeword's last subcarrier was taken. The load, five iterations
and the output pass take about 7,900 cycles, the BCH decoder about 5,330 and
the demapper's pipeline 7, and the testbench measured 13,263 cycles at
b52ab37.

While ``mac_ready`` is 0, the block goes on decoding until the hard-decision
memory, the decoder and the channel buffer are full. They hold at least four
codewords, counting the one at the port, and more when the codewords are short
(up to seven of one beat). The transposer holds part of the next.
``sc_ready`` then stays 0 until the MAC takes beats again, and no codeword is
lost or reordered however long the MAC waits.

A reset of the core domain ends an open codeword without its last beat. You
must drop a codeword that meets ``mac_first`` before its ``mac_last``.

Register port
-------------

An access starts when you raise ``cfg_req`` with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata``. Hold all of them until you sample ``cfg_ack`` as 1. The
access completes at that edge. ``cfg_rdata`` is valid in that cycle for a
read and is 0 in every other cycle. ``cfg_ack`` is 1 for exactly one cycle per
access. If ``cfg_req`` is still 1 in the cycle after the ack, a new access
starts.

.. list-table::
   :header-rows: 1
   :widths: 16 24 8 52

   * - Address
     - Register
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x0FEC0001
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0: the core domain is in reset; other bits read 0
   * - 0x0010
     - ``PROFILE_ADDRESS``
     - RW
     - bits 8:0, profile memory word ``profile * 128 + index / 64``. Bits
       31:9 are ignored and read 0.
   * - 0x0020 to 0x003C
     - ``PROFILE_DATA0`` to ``PROFILE_DATA7``
     - RW
     - staged word, ``PROFILE_DATAn`` holds bits ``32n + 31`` to ``32n``
   * - 0x0040
     - ``PROFILE_COMMIT``
     - WO
     - a write copies the staged word to the profile memory
   * - 0x0080
     - ``CODEWORDS``
     - RO
     - codewords whose last beat the MAC has taken
   * - 0x0084
     - ``FAILED``
     - RO
     - those with the failure flag
   * - 0x0088
     - ``CORRECTED``
     - RO
     - sum of their corrected-bit counts
   * - 0x008C
     - ``STALL_CYCLES``
     - RO
     - cycles in which the APP hazard stall froze the decoder
   * - 0x0090
     - ``BANK_CONFLICTS``
     - RO
     - cycles in which a read and a write met on one APP bank (always 0)
   * - 0x0094
     - ``LAST_CODEWORD_CYCLES``
     - RO
     - ``core_clk`` cycles from the edge at which the MAC took the
       next-to-last last beat to the edge at which it took the last

Reads of other addresses return 0 and writes to them are ignored, and both are
acknowledged. A read of ``PROFILE_COMMIT`` returns 0, and writes to the RO
registers are ignored. ``LAST_CODEWORD_CYCLES`` reads 0 until the second
codeword after a core reset. The counters are 32 bits wide, wrap, and are
cleared by a reset of the core domain. A counter read returns the count of one
``core_clk`` cycle between the request and the acknowledge, and a last beat is
counted from the second ``core_clk`` edge after the MAC takes it.

Profile word ``a`` holds the loading codes of 64 subcarriers: the code of
subcarrier ``index`` of profile ``p`` is at bits ``4 (index mod 64) + 3`` to
``4 (index mod 64)`` of word ``128 p + index / 64``. The profile memory is not
cleared by either reset and is undefined after power-up, so you must load all
profiles that the traffic uses.

A commit and each counter read cross to ``core_clk``, so they take longer than
the other registers. Counted from the edge that first samples the request to
the edge that samples ``cfg_ack``, the other registers take 1 ``cfg_clk``
cycle and a commit or counter read 4 to 5, or up to 6 when it starts in the
cycle after the acknowledge of another commit or counter read.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A commit and the demapper on the profile memory
     - The block stops taking subcarriers while the write is pending and
       writes in the first cycle without a demapper read, at most 4 cycles
       after the request reaches the core domain. A subcarrier taken before the
       commit is requested is demapped with the old word once ``sc_ready`` has
       been 1 at a later edge, and any other subcarrier taken before the
       acknowledge may be demapped with either word. Change a profile that the
       traffic is using only between codewords, once ``sc_ready`` has been 1
       after the last subcarrier of the earlier codeword was taken, or write a
       profile that is not in use and switch to it.
   * - The load of the next codeword and the output pass of the last
     - They run together, one APP read and one APP write a cycle, always in
       different banks. The output pass reads each word before the load
       overwrites it. Nothing of this is visible at the ports except the
       cycles per codeword.
   * - A commit or counter read while the core domain is in reset
     - The access waits and is acknowledged after the core domain has left
       reset. A commit is then performed once. A counter read returns the
       cleared value.
   * - Any access while the register domain is in reset
     - The request is not taken until the register domain has left reset (see
       Resets).

Resets
------

Each reset pin is sampled by a synchronizer in its own domain. In this section
an edge is a rising edge of the domain's own clock, and edges are numbered
from the change of the pin, which falls or rises between edge 0 and edge 1.
The domain enters reset on the third edge after the pin falls, and its flops
take their reset values on the fourth. It leaves reset on the third edge after
the pin rises. Hold each pin low for at least 8 cycles of its own clock, which
is the minimum length of either reset.

At power-up, assert both resets. You can release them in either order. Later
you can assert either reset alone, or both with any overlap and in any order
of release, at any point of a register transfer. The core side of the register
crossing takes no request while ``cfg_rst_n`` is low, so it never acts on the
register domain's state before that domain has been reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every codeword in flight is dropped: subcarriers not yet decoded, the
       decoder's and the BCH decoder's work and the codeword at the MAC port.
       ``mac_info_bits`` and the counters take the value 0 at the fourth
       ``core_clk`` edge after the pin falls, and ``STATUS`` bit 0 follows the
       domain's reset state within 3 ``cfg_clk`` cycles. ``sc_ready`` and
       ``mac_valid`` close and open as given below. The profile memory, the
       register block and the through bus are not affected. A register access
       in flight waits for the reset to end (see Requests that meet). A commit
       that was already written when the reset arrived is written a second
       time with the same data.
   * - ``cfg_rst_n``
     - The register block and the register side of the crossing are reset.
       The staged profile word and ``PROFILE_ADDRESS`` keep their values,
       because they are the data that the crossing holds, and are undefined
       after power-up. A commit in flight is either performed whole or not at
       all. If the reset cut off its acknowledge, repeating it performs it a
       second time with the same data. Decoding, the MAC port and the through
       bus are not affected.

Ports around a reset
~~~~~~~~~~~~~~~~~~~~

Each port closes and opens at these edges:

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - Port
     - Last transfer after the pin falls
     - Held at 0
     - First transfer after the pin rises
   * - ``sc_ready``
     - third edge
     - from the fourth edge after the fall to the fourth edge after the rise
     - fifth ``core_clk`` edge at the earliest
   * - ``mac_valid``
     - fourth edge
     - from the fifth edge until the domain has left reset
     - first beat of a codeword that starts after the reset
   * - ``cfg_ack``
     - fourth edge
     - from the fifth edge until the domain has left reset
     - fifth ``cfg_clk`` edge at the earliest

A subcarrier taken at the third edge after ``core_rst_n`` falls, or earlier,
is part of the traffic in flight, which the reset drops. Keep any subcarrier
that you offer from the fourth edge on, and offer it again after the reset. A
commit that waited for the reset keeps ``sc_ready`` at 0 longer.

At the fourth edge after ``core_rst_n`` falls, ``mac_valid`` can still offer a
beat that the port register held before the reset, and the MAC takes it if
``mac_ready`` is 1. No later beat of its codeword follows (see MAC port).

A ``cfg_ack`` at the fourth edge after ``cfg_rst_n`` falls acknowledges an
access performed at the third edge. A read returns valid data in
``cfg_rdata``, a write to ``PROFILE_ADDRESS`` or a ``PROFILE_DATA`` register is
kept, and a commit or counter read has completed. The register port serves a
request from the first cycle after the domain has left reset. A request
sampled at the fourth edge after the pin rises is therefore acknowledged at
the fifth, unless it is a commit or counter read.

Through bus
-----------

``thru_out_valid``, ``thru_out_data`` and ``thru_out_side`` repeat
``thru_in_valid``, ``thru_in_data`` and ``thru_in_side`` exactly two
``core_clk`` cycles later, on every bit. The output data and side bits are
defined only while ``thru_out_valid`` is 1. The stages have no reset, so
``core_rst_n`` neither drops nor repeats a word. The latency is fixed at two
cycles.

Scan
----

``scan_enable`` selects scan shift on every scan flop and opens every clock
gate. In functional mode it must be 0. Both clocks run at 100 MHz during shift.
``scan_in`` and ``scan_out`` are unused in the RTL, where ``scan_out`` is tied
to 0, and are connected by scan insertion after synthesis.
