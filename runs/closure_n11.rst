Closure run N11: skew, slew and hold by threshold voltage on the routed layout
==============================================================================

Run N11 takes N10's detailed route and fill (``5_2_route.odb``,
``6_1_fill.odb`` and the ECO's extraction, unchanged) through a new ECO
stage and the final stage. No cell is added, moved or routed: every change
is a swap between the kit's threshold-voltage flavours, which keeps the
cell's footprint, pins and wires. Every figure rests on the fakerams'
typical-only models and is an estimate.

What N10 left, and the causes
-----------------------------

N10's sign-off left hold at FF (-4.0 ps on 15 endpoints) and slew at SS
(22 pins), and ``make skew`` read 90.6 ps at SS (``closure_n10.rst``). The
final stage's reports on the flow's extraction gave the same endpoints and
pins to the hundredth of a picosecond, so the ECO can judge on them.

* The ECO's hold swaps had taken the flavours in the wrong order. The
  kit's flavours from fastest to slowest are SL (super-low threshold), L
  (low) and R (regular); ``hold_vt.tcl`` took R's slower flavour to be L,
  left registers out, and read its margin in seconds where the library's
  unit is the picosecond. On N10's layout an inverter swapped from R to L
  took the magnitude memory's ``we_in`` from -4.0 to -8.9 ps, and a NOR
  from R to L took ``u_core.stage[2]`` D from -3.0 to -6.0 ps, so the ECO
  kept 0 of its 14 swaps. The launching registers of the failing paths are
  L and their logic R: a register swapped from L to R gains 7 to 10 ps of
  hold at FF (``u_core.magnitude_write`` to ``we_in``: -4.0 to +6.2 ps)
  and loses at most 11.5 ps of setup on its own input.
* Slew: each of the 22 pins is driven by an AO22, AO221 or inverter of
  drive 1, or by a ``u_core.load_capture`` register's QN, on a net of two
  to four loads. Swapping the driver to SL takes the worst,
  ``_101686_`` C, from 402 to 291 ps, and a ``load_capture`` QN from 348 to
  300 ps.
* Skew: of 1,988 leaf nets at SS, five set the latest arrivals, with ten
  registers 646 to 663 ps against 640.4 ps for all others: three
  ``clock_split`` buffers that drive one or two registers of lane 12 behind
  ``clkbuf_leaf_62__081224_`` (59 ps on a 29 fF load), one that drives a
  lane 31 register through two ``clock_pad`` buffers, and
  ``clkbuf_leaf_41__081199_`` (five registers, among them
  ``u_core.read_position[6]``) behind a chain of ``clock_pad`` buffers.
  Without them the registers spread over 67.8 ps.

Routed ECO with new cells, tried and left out
---------------------------------------------

A routed ECO was probed first on N10's final layout. A repair on the
extraction with a 10% slew margin and a 4 ps hold margin added 89 cells
(42 buffers in 32 nets, 4 resized, 43 delay cells). To judge the router,
three delay cells were inserted at hold endpoints, placed with every other
cell locked, their six nets unrouted, and the guides of the 119,894 other
nets cleared, so that the router saw 46 guides. Its first pass still swept
the whole block: 20% after 8 minutes on 8 threads at 34.6 GB, and 1,327
markers at 30% after 12 minutes, where it was stopped. That is N9's routed
ECO again (a full pass of 39 minutes, 5,749 markers, then ``DRT-1231``),
so the ECO stays without new cells.

Changes to the ECO
------------------

* ``hold_vt.tcl``: the flavours in their order (SL to L to R for hold),
  the launching register of a path among the cells swapped, the margin in
  ps, and a swap kept only where the path's hold slack rises, the block's
  total negative hold slack does not fall and setup stays at or above
  2 ps. A new procedure swaps the driver of each pin over its slew limit to
  SL, kept where the net's slew falls and the total negative hold slack
  does not.
* ``skew_vt.tcl`` (new): the registers that arrive more than 70 ps after
  the earliest register have their clock buffers swapped to SL from the
  leaf up, a swap kept only where that register's arrival falls and no
  register's arrival comes before the earliest or after the latest.
* ``eco.tcl`` runs skew, then setup (as before), then slew, hold in both
  modes, and slew again; ``eco_apply.tcl`` lifts and restores the tree
  stages' dont_touch mark on a clock buffer around its swap.

ECO and final stage
-------------------

From ``6_2_eco.log`` of the sign-off's build (8 threads; the same 148 swaps
as a run on 4 threads)::

    Skew by threshold voltage: 24083 registers, latest arrival 572.6 to 663.2 ps, skew 90.6 ps, target 70.0 ps
    Skew by threshold voltage: 11 of 11 swaps kept, latest arrival 572.6 to 641.0 ps, skew 68.4 ps
    [INFO RSZ-0051] Resized 63 instances: 0 up, 0 up match, 0 down, 63 VT
    Slew by threshold voltage: 10 of 10 swaps kept, 0 pins left over the limit
    Hold by threshold voltage: 65 of 65 swaps kept
    ECO swaps: 148 cells
    Nets without a wire: 0 before the swaps, 0 after

The swaps by flavour: 67 R to SL and 16 L to SL (setup, slew and the 11
clock buffers), 1 R to L (setup), 56 L to R and 8 SL to L (hold).

==============================  ==========================  ==========================
Figure, final stage             N10                         N11
==============================  ==========================  ==========================
Setup, SS                       +10.1 ps                    +10.1 ps
Hold, FF                        -4.02 ps (8 endpoints)      +5.04 ps
Hold with ``scan_enable`` at 1  -4.02 ps                    +5.59 ps
Slew over the limit             22 pins, worst 402 ps       none
Cell area                       41,681 um2                  41,681 um2
==============================  ==========================  ==========================

``make skew`` on the final layout with its extraction:

=============  ==================  ==================
Corner         N10                 N11
=============  ==================  ==================
SS, late       90.6 ps (FAIL)      68.4 ps
SS, early      80.0 ps (FAIL)      63.4 ps
FF, late       69.6 ps             62.8 ps
FF, early      not recorded        55.2 ps
=============  ==================  ==================

At SS the earliest register is still ``u_core.g_lane[5].u_lane.delay[118]``
(572.6 ps) and the latest is now ``u_core.g_lane[12].u_lane.delay[196]``
(641.0 ps).

Sign-off
--------

``make signoff`` ran from a clean checkout of 41cc984 beside the locked
limits, over the kept build folder: the ECO, final and GDS stages ran again
(the ECO's inputs had changed), every stage before them was reused by its
stamp. The sign-off took 80 minutes on 8 threads::

    PASS  lock, size, design, structure, equiv, bench, placement, coverage, mutants, gatesim, lvs, drc, rtl, crossings, grid
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners, power, exceptions, clocks, constrained, sdc, macros, ir, routing, goals
    SIGNOFF PASS ds_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===============================  ===============================
Figure                     N10 sign-off                     N11 sign-off
=========================  ===============================  ===============================
Verdict                    SIGNOFF OPEN (26 passed)         SIGNOFF PASS (28 passed)
Setup, SS                  +10.0 ps                         +10.1 ps
Hold, SS / TT / FF         +4.9 / +1.9 / -4.0 ps            +10.7 / +8.7 / +3.4 ps
Hold, shift mode           as functional                    as functional
Slew over the limit        22 pins at SS                    none
Clock skew (sign-off)      85.3 ps                          75.1 ps
Clock slew                 51.7 ps                          51.7 ps
IR drop, VDD / VSS         1.50% / 1.64%                    1.50% / 1.74%
Workload power             150.84 mW                        150.87 mW
Utilization (sign-off)     57.1%                            57.1%
=========================  ===============================  ===============================

The hold figures are the worst of both modes at each corner. The worst
drop of VSS moved next to ``clkbuf_3_3_0__081224_``, a neighbour of the
lane 12 branch whose buffer went to SL. Every figure rests on the
fakerams' typical-only models and is an estimate. ``runs/signoff.csv``
holds the run's recorded figures.

``signoff run signoff/ds_fec.toml --release`` on the same checkout and
build, with the release bars, gave ``SIGNOFF PASS ds_fec: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` (71 minutes).

After the sign-off, ``make checks`` ran on the same final layout:
``CHECKS FAIL: utilization mac``. Scan (16 chains, 24,393 flops),
reset (three power-up orders, 9 control outputs known), SLVT (6.7%),
through bus (273 bits, two stages) and broadcast (458 nets, worst +13.3 ps
at ``u_core.rotation_high``) pass; utilization (57.1%) and ``check_mac``
(14 misses) fail. The stall and broadcast page is generated again from this run.
