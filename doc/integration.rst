Integrating ds_fec
==================

``ds_fec`` is the downstream FEC block of the chip: a flat ASAP7 hard macro
with its own clock trees, scan chains and power straps, on ``core_clk``
(1.125 GHz) and ``cfg_clk`` (200 MHz). The chip holds two instances, one per
downstream OFDM channel. This guide tells you what the block needs from the
chip and what it gives you in return: its views, pins, clocks, resets,
through bus, scan, power and memories.

The figures of this guide come from run N18, the layout of release 1.3:
``make signoff`` from a clean checkout of 22f878e (the RTL of 98b170c, the
flow of 3b36472) with an empty build folder, and the views that ``make
views`` wrote from its final database. Every timing, power and memory figure
rests on the memories' models, which have a typical view only, and is
therefore an estimate.

Views
-----

``make views`` writes the views from the final database into
``build/flow/views``, and ``make views_check`` then compares them with their
sources. Neither is committed, so you take them from a build of the release.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``ds_fec.gds``
     - layout merged with the standard cells; the memories are empty cells
       (see Memories)
   * - ``ds_fec.lef``
     - abstract: outline, every signal pin on its edge and layer, ``VDD`` and
       ``VSS`` on M7, obstructions on M1 to M7 over the whole outline
   * - ``ds_fec_ss.lib``, ``ds_fec_tt.lib``, ``ds_fec_ff.lib``
     - timing model of each corner: clock pins with their insertion delay,
       setup and hold of every input, clock-to-output of every output, pin
       capacitances
   * - ``ds_fec.v``
     - final netlist with the scan chains, without physical-only cells
   * - ``ds_fec_ss.spef``, ``ds_fec_tt.spef``, ``ds_fec_ff.spef``
     - parasitics of each corner for flat timing
   * - ``ds_fec_func.sdc``, ``ds_fec_shift.sdc``
     - each mode's constraints at the ports

Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, from the functional constraints without their driving cells
and output loads, so its tables count only the load that you connect. The
view carries no clock uncertainty and no on-chip variation, because OpenSTA
leaves both out of a timing model. You must apply the chip's own at
the top: the block was closed with 5% early and late derates on cells and
nets and the uncertainties under Clocks.

A view's clock-to-output is the late one, and the block's early
clock-to-output is lower. Hold at the top on paths from the block's outputs
is therefore optimistic when you time against the views. On N18's views the
early clock-to-output lies up to 35.5 ps below the late one at SS, 26.4 ps
at TT and 21.1 ps at FF, each at ``scan_out[0]`` (``make views_check``). Time
hold on those paths flat, with the netlist and SPEF, or keep a margin of
that size.

The kit has one set of extraction rules, so the three SPEF files are the
same extraction under three names.

Outline and pins
----------------

The outline of N18 is 347.328 x 218.700 um (75,961 um2), within the
sign-off's outline goal of 77,000 um2. The block's standard-cell rows start
2.16 um inside the outline on every side.

The pins lie on the outline, on M4 on the west and east edges and on M5 on
the north and south edges:

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Interface
     - Edge
     - Layer
     - Ports
   * - Subcarrier port
     - west
     - M4
     - ``sc_``
   * - Through bus in
     - north
     - M5
     - ``thru_in_``
   * - Through bus out
     - south
     - M5
     - ``thru_out_``
   * - MAC port
     - east
     - M4
     - ``mac_``
   * - Register port, clocks, resets, scan
     - east
     - M4
     - ``cfg_``, ``core_clk``, ``core_rst_n``, ``scan_``

The order and position of every pin are in the pin map (Pin map of ds_fec),
which is generated from the final DEF of N18. Neighbouring pins stand at
least 0.096 um apart, on M4 and M5 tracks with an offset of 0.012 um
and a pitch of 0.048 um from the block's origin.

The abstract obstructs M1 to M7 over the whole outline, so your wires can
cross the block on M8 and M9 only. Keep your standard cells at least 2.16 um
from the outline on every side, the same distance that the block keeps
between its rows and the outline, so that cells on both sides of the edge
stand as far apart as they do inside the block. Leave your router the tracks
just outside each pin edge to reach the pins, in particular the 64
subcarrier pins, which fill 6.05 um of the west edge, from y = 105.28 to
111.32 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 18 14

   * - Clock
     - Function period
     - Setup uncertainty
     - Hold uncertainty
     - Shift period
     - Relation
   * - ``core_clk``
     - 888.8 ps (1.125 GHz)
     - 27 ps
     - 8 ps
     - 10 ns (100 MHz)
     - asynchronous
   * - ``cfg_clk``
     - 5 ns (200 MHz)
     - 100 ps
     - 8 ps
     - 10 ns (100 MHz)
     - asynchronous

Every crossing between the two clocks is inside the block, with two-flop
synchronizers or data held under a synchronized handshake, so you need no
relation between the clocks at the top.

The block's clock trees start at its clock pins. Their insertion delay, from
the clock pin to the registers, is:

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - Clock
     - Corner
     - Earliest register (ps)
     - Latest register (ps)
     - Mean, for the budgets (ps)
   * - ``core_clk``
     - SS
     - 452.7
     - 539.3
     - 502.2
   * - ``core_clk``
     - TT
     - 357.5
     - 429.2
     - 392.5
   * - ``core_clk``
     - FF
     - 299.7
     - 368.1
     - 330.0
   * - ``cfg_clk``
     - SS
     - 272.8
     - 373.7
     - 301.4
   * - ``cfg_clk``
     - TT
     - 217.6
     - 300.8
     - 241.3
   * - ``cfg_clk``
     - FF
     - 185.9
     - 260.9
     - 207.3

All figures of this table are estimates from N18. The first two columns are
the rising clock tree paths of the Liberty views, and the mean is the one
that each corner's views session prints. Balance your tree so that the
registers that exchange data with the block are clocked at the block's mean
arrival of that corner.

Inside the block, ``core_clk`` skew on N18's extracted layout (``check_skew``)
is 70.0 ps at SS and 53.3 ps at FF, within the block's limit of 80 ps.

The block was closed against these budgets outside it, each counted from the
mean clock arrival at the block's registers, not from the clock pin:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Interface
     - Clock
     - Input (ps)
     - Output (ps)
     - Hold (ps)
   * - Subcarrier port
     - ``core_clk``
     - 355
     - 355
     - 0
   * - MAC port
     - ``core_clk``
     - 445
     - 445
     - 0
   * - Through bus
     - ``core_clk``
     - 490
     - 445
     - 0
   * - Register port
     - ``cfg_clk``
     - 2,500
     - 2,500
     - 0
   * - Scan chains 0 to 14, ``scan_enable``
     - ``core_clk``
     - 355
     - 355
     - 0
   * - Scan chain 15
     - ``cfg_clk``
     - 355
     - 355
     - 0

An input budget is the time that your logic may take from the mean clock
arrival to the block's pin, and an output budget the time that your logic
may take from the block's pin to your register's setup, both at the
functional period. The SDC views give these budgets against the ideal clock
at the port, with ``-clock`` alone, because a budget counted from a register
of the block can only be written with that register's pin. The Liberty views
give the exact requirement at each pin against the clock pin, so you should
time the chip with them and read the budgets as the block's side of the
contract. In shift mode every port has 2 ns.

The through bus's input budget has little margin left. N18's sign-off
reads the block's worst setup slack at SS as +10.6 ps (estimate), on the
path from ``thru_in_valid`` to the clock gate of the first stage, so your
logic must not take more than the 490 ps.

Resets
------

Each reset pin is asynchronous to both clocks and is sampled by a two-flop
synchronizer in its own domain. The domain enters reset on the third rising
edge of its clock after the pin falls and leaves it on the third edge after
the pin rises. Hold each pin low for at least 8 cycles of its own clock. The
resets can be released in either order: the core side of the register
crossing ignores the crossing request while ``cfg_rst_n``, synchronized on
``core_clk``, is low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Every codeword in flight is dropped, and ``mac_info_bits`` and the
       counters take the value 0. ``sc_ready`` is 0 from the fourth
       ``core_clk`` edge after the pin falls, and ``mac_valid`` from the
       fifth, until the domain has left reset. The profile memory, the
       register block and the through bus are not affected, and a register
       access in flight waits for the reset to end.
   * - ``cfg_rst_n``
     - The register block and the register side of the crossing are reset,
       and ``cfg_ack`` is 0 from the fifth ``cfg_clk`` edge after the pin
       falls until the domain has left reset. The staged profile word and
       ``PROFILE_ADDRESS`` keep their values. Decoding, the MAC port and the
       through bus are not affected.

The edges at which each port closes and opens, and the outcome of an access
that meets a reset, are given in the interface description (Interface of
ds_fec, Resets). In the Liberty views the reset pins have setup arcs only,
as the block times them to their synchronizers with a bound of two
``core_clk`` periods and no hold check.

Through bus
-----------

The block carries the MAC's upstream-transmit bus through two register
stages. ``thru_out_valid``, ``thru_out_data`` and ``thru_out_side`` repeat
``thru_in_valid``, ``thru_in_data`` and ``thru_in_side`` exactly two
``core_clk`` cycles later on every bit, and the stages have no reset. The
first stage sits near the north edge and the second near the south edge.

The 273 ``thru_in_`` pins on the north edge stand at the same x as their
``thru_out_`` pins on the south edge, from x = 298.524 to 324.636 um
(checked by the pin map's generator). An instance placed directly south of
another, in the same orientation and at the same x, therefore meets the upper instance's
``thru_out_`` pins with its own ``thru_in_`` pins, and the bus passes both
instances in four cycles. The budgets of the through bus (490 ps in, 445 ps
out) no longer apply between the two, and the path from the upper instance's
second stage to the lower instance's first stage is timed by the Liberty
arcs of both and the short wire between their pin edges.

Scan
----

``scan_enable`` selects shift on every scan flop and opens every clock gate.
Hold it at 0 in functional mode. During shift both clocks run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 13
     - ``core_clk``
     - 1,598
     - ``scan_in[0]`` to ``[13]``, ``scan_out[0]`` to ``[13]``
   * - 14
     - ``core_clk``
     - 1,597
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - ``cfg_clk``
     - 310
     - ``scan_in[15]``, ``scan_out[15]``

These lengths are from the scan check on N18's final netlist, 24,279 flops
in all, which shifted every chain with no wrong bit. The scan flops have an
inverting output, so a chain with an odd number of inversions delivers its
data inverted at ``scan_out``. In N18 this is chain 14 (1,597 inversions),
and the other chains deliver their data true.

``scan_enable`` is buffered inside the block. A tree of 21 trunk, 133
branch and 1,137 leaf buffers, built in detailed placement, drives its
24,577 loads in N18, and the pin capacitance in the SS Liberty view is
3.40 fF, so an ordinary cell of yours can drive it. Each
``scan_out`` port has one driver in N18, as both the scan check and the
sign-off's structure check find.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, as vertical straps on
M7 over the height of the standard-cell rows (y from 2.151 to 216.549 um).
N18 has 32 straps of each, 0.544 um wide, with one pair every 10.8 um. The
first ``VSS`` strap is centred at x = 4.160 um and the first ``VDD`` strap
at x = 4.928 um. Connect the chip's M8 grid to every strap with vias on V7.
The block's signal wiring ends at M7, so M8 and M9 over the outline are
yours.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Static IR drop inside the block
     - VDD 2.00%, VSS 1.73% of the supply (limit 3% on each rail), static,
       with ideal supplies on the 32 M7 pin shapes of each rail
     - N18, ``make signoff`` (its ir check)
   * - Share of the chip's drop budget used by the block
     - two thirds of the 3% that the specification allows each rail,
       leaving the rest to the chip's grid down to the block's straps
     - follows from N18's IR drop
   * - Power on the sustained workload
     - 150.84 mW (an estimate)
     - N18, ``make signoff`` (its power check)

The drop is computed with 4 mW for each 256x256 memory and 2 mW for each
256x128, as the specification gives them. Two instances draw from the
chip's grid, so budget the drop of both where they stand side by side.

Memories
--------

The block holds single-port fakeram macros of the ASAP7 kit, each behind a
wrapper:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Memory
     - Macro
     - Count
   * - APP, two banks
     - ``fakeram7_256x256``
     - 2
   * - Channel LLRs
     - ``fakeram7_256x256``
     - 2
   * - Check-message signs
     - ``fakeram7_256x256``
     - 1
   * - Check-message magnitudes
     - ``fakeram_256x128``
     - 1
   * - Profiles
     - ``fakeram7_256x256``
     - 2
   * - Hard decisions
     - ``fakeram_256x128``
     - 1

The nine memories are seven ``fakeram7_256x256`` and two
``fakeram_256x128``. The fakerams ship no layout, so ``ds_fec.gds`` holds
each of them as an empty cell named after its macro at its place. You must
merge a layout for each of these two cells into the chip's GDS before DRC
and LVS of the chip. Their Liberty views are typical only, so the block
derates their delays by 10%, and every timing figure through a memory is an
estimate. The timing views carry the memories' delays without that
derate.

Two instances
-------------

Place both instances in the same orientation, north up (R0). A mirrored copy
moves the subcarrier and MAC ports to the other edge, and a copy flipped
north to south puts ``thru_in_`` on the south edge. Put each instance's
origin on a multiple of 0.048 um in x and y, so that its M4 and M5 pins sit
on the chip's tracks, and keep the 2.16 um keep-out around each outline. The
two instances may abut north to south to chain the through bus, as described
under Through bus, or stand apart, each with its own through-bus wiring.
Note that the outline's height in N18 (218.700 um) is not a multiple of
0.048 um, so of two abutting instances only one can have its origin on that
grid in y, and the other's M4 pins on the west and east edges stand off the
chip's M4 tracks.

Each instance's subcarrier port faces west and its MAC, register, clock,
reset and scan pins face east, so the logic that drives the subcarrier port
belongs to the west of each instance and the MAC to the east. Clock each
instance from its own branch of the chip's tree, balanced to the mean
arrivals under Clocks, and give each its own reset pins or a reset tree that
meets the minimum length at both.
