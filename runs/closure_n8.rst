Closure run N8
==============

Run N8 took N7's placement (the 36-lane RTL of 33c9a69, flow of 5e37bba up to
detailed placement) through the clock tree, its repair and global route with
the flow of ff249ab, on 8 threads. Slack is at SS with 5% OCV and the
specification's uncertainties, on placement or global-route parasitics.
Every figure rests on the fakerams' typical-only models and is an estimate.

Clock skew
----------

N7's skew of 112.1 ps at SS came from one gated branch. Its latest flops, 60
delay-line registers of lane 12 under one clock gate, arrived at 690 to
738 ps while 99% of the registers were between 626 and 667 ps. The trace of
the latest one showed three split buffers in series below the gate::

    clock_split4630/A    554.7 ps  (split buffer, one load: a wire buffer)
    clock_split4751/A    627.5 ps  (split buffer, one load: a leaf buffer)
    clock_split4777/A    705.8 ps  (split buffer, one load: the flop)
    delay[204]/CLK       738.2 ps

The slow-net split gave every group of a split net its own buffer, also
groups that held only clock buffers. A buffer there delays the whole subtree
below it, and the padding that follows can only delay the early leaves. The
split now buffers only groups that hold a register, and leaves clock buffers
and gates on their net, since their input slew only changes their own delay.

================================  ================  ================
Tree stage, ``core_clk`` at SS    N7                N8
================================  ================  ================
Split buffers                     348               32
Padding buffers                   2,788             3,278
Flops after padding               626.1 to 738.2    623.6 to 690.7
Skew                              112.1 ps          67.1 ps
================================  ================  ================

The first attempt of N8 then lost this in the repair after the tree. The
skew script on that repaired database read 113.2 ps at SS (562.5 to
675.6 ps), with a transposer register earliest. Its clock path now ran
through ``BUFx24_ASAP7_75t_SL`` where the tree had built ``_L``, because
``repair_timing`` swaps threshold voltage on any cell of a failing path,
clock buffers included. The repair stages (after the tree, at global route
and in the ECO) now mark every cell of the clock network dont_touch first
(6,370 cells in N8), and the run was repeated from the tree.

Repair at global route
----------------------

In N7 setup fell from -9.9 ps after the tree's repair to -34.4 ps on the
global routes' parasitics. The global route stage now repairs setup and hold
on those parasitics, legalizes the changed cells and routes their nets again
incrementally (about 5 minutes for both). An earlier attempt at such a repair
on the 45-lane design stalled in the incremental route (``routing.rst``); this
one did not.

===========================  ============  ============  ============
Figure                       N7            N8, before    N8, after
===========================  ============  ============  ============
After the tree's repair      -9.9 / +5.1   -15.1 / -11.8
WNS at global route          -34.4 ps      -33.6 ps      -13.4 ps
TNS at global route          -4,147 ps     -2,494 ps     -467 ps
Worst hold at global route   -4.5 ps       -16.8 ps      -9.7 ps
Overflow                     0             0             0
Cell area                    41,300 um2    41,322 um2    41,386 um2
===========================  ============  ============  ============

The first row gives setup and hold after the tree's repair. The worst setup
path left is a parity store register (``u_core.u_parity.store[0][6]``,
-13.4 ps); the worst hold endpoints are a channel buffer's write data
(-9.7 ps) and one through-bus register (-7.9 ps).

Skew on N8's global route, with placement-estimated clock wires on M5::

    SS late: 24083 registers, insertion 623.6 to 691.9 ps, skew 68.3 ps
    FF late: 24083 registers, insertion 394.0 to 458.6 ps, skew 64.6 ps

Detailed route
--------------

The globally routed database was routed in detail on M2 to M7 with 10
threads. The router converged in nine passes and left no marker, in 2 h 15
min with a peak of 41.8 GB::

    [INFO DRT-0199]   Number of violations = 31234.     (first pass, 33 min)
    [INFO DRT-0199]   Number of violations = 3368.
    [INFO DRT-0199]   Number of violations = 1847.
    [INFO DRT-0199]   Number of violations = 56.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Router markers left: 0
    Total wire length = 1123686 um.
    Total number of vias = 1179627.

N3's route of the 45-lane design had left 44,909 markers after one pass of
1 h 41 min. The 36-lane floorplan, the ``scan_enable`` tree and the lower
local density are the differences between the two runs; this run does not
separate their shares.

ECO
---

On parasitics extracted from the filled layout (OpenRCX, the kit's rules),
before the ECO::

    worst slack max -29.13
    worst slack min -8.89
    tns max -265.89

The ECO repaired 38 setup and 72 hold endpoints (98 cells and 207 nets
changed, 73 hold buffers). Its first run did the repair and the routing in
one session and was stopped by the out-of-memory handler in the router at
49 GB, because the extracted parasitics and the timing graph stayed loaded
beside the router. The second run routed in a session of its own, and its
router started over on the whole block: 1,534,320 markers at 30% of its first
pass after 12 minutes, at 41.6 GB. It was stopped, since it could not
converge in the time left. The ECO stage now swaps threshold voltage only
(``repair_timing -sequence vt_swap``), which keeps every footprint and the
routing, and the hold misses stay open.

The third run swapped 24 cells to a faster flavour, and setup closed on the
flow's own extraction::

    After the ECO
    worst slack max 0.04
    tns max 0.00

Final layout
------------

The final stage's report on its own extraction (OpenRCX, one set of rules
for both corners), functional mode:

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Worst setup slack                   +0.14 ps        met
TNS                                 0               0
Worst hold slack                    -8.9 ps         -28.0 ps
Cell area                           41,386 um2, 57% of the core
==================================  ==============  ==============

The hold misses at FF are the channel buffers' memory write data
(``u_input.u_chanbuf.u_ram_even.u_macro/wd_in[40]`` at -28.0 ps and its
neighbours). At global route the same pins missed by 9.7 ps. The ECO that
would have mended them with delay cells is the one whose routing did not
converge, so they are open.

``make skew`` on the final layout with its extracted parasitics::

    SS late: 24083 registers, insertion 572.6 to 656.0 ps, skew 83.4 ps  (FAIL, limit 80)
    FF late: 24083 registers, insertion 371.1 to 437.4 ps, skew 66.3 ps

The extracted figure at SS is 15 ps over the placement estimate (68.3 ps).
The earliest register is ``load_data[155]`` and the latest
``u_core.read_position[8]``. The tree was built with M5 wire estimates and
was routed on M4 to M7; the spread between the two has not been traced per
layer.

Sign-off
--------

``make signoff`` ran from a clean checkout of 4d4c117 over the kept build
folder, so that every stage was reused by its stamp and only the sign-off
and the project checks ran. The checkout did not sit beside the locked
limits, so the lock check read nothing (N/A). Lines of the summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked limits beside the checkout, so nothing was compared)
    PASS  size         2 of 2 items passed, 64 s
    FAIL  structure    7 of 8 items passed, 69 s
    PASS  design       14 of 14 items passed, 77 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 268 s
    FAIL  grid         6 of 7 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 611 s
    OPEN  lvs          5 of 7 items passed, 661 s
    PASS  placement    4 of 4 items passed, 897 s
    PASS  crossings    8 of 8 items passed, 900 s
    OPEN  drc          2 of 8 items passed, 1172 s
    PASS  rtl          7 of 7 items passed, 1282 s
    PASS  macros       11 of 11 items passed, 2061 s
    OPEN  electrical   1 of 13 items passed, 2492 s
    FAIL  parasitics   0 of 3 items passed, 2495 s
    OPEN  slack        29 of 36 items passed, 2501 s
    PASS  corners      11 of 11 items passed, 2501 s
    FAIL  power        4 of 5 items passed, 3549 s
    OPEN  ir           0 of 1 items passed, 3550 s
    PASS  exceptions   3 of 3 items passed, 4274 s
    PASS  constrained  19 of 19 items passed, 4275 s
    FAIL  clocks       16 of 17 items passed, 4275 s
    PASS  sdc          21 of 21 items passed, 4276 s
    OPEN  routing      4 of 20 items passed, 5033 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       6 of 18 items passed, 0 s
    SIGNOFF FAIL ds_fec (not signed off): 16 passed; failed: structure, grid, p

The 61 nets without parasitics are the same 61 nets that LVS finds open:
each has no wire at all in the routed database (``thru_in_data[101]``,
from its port to the hold buffer ``hold8713``, has no ROUTED statement in
the DEF). The detailed router reported no marker for them, since it checks
spacing, not connectivity, and how they lost their guides has not been
traced. The worst slew pins of the electrical check are on these nets.

The 12,144 floating supply pins belong to the clock network's 6,370 cells.
The repair stages mark those cells dont_touch, and the final stage's
``global_connect`` skipped them. The final stage now clears the marks before
it connects the supplies. Built again from N8's ECO database with that
change, the grid check passes (``signoff run --only grid`` with
``-D layout=build/ecofix``, 7 of 7). The IR-drop analysis could not count
those cells' current in the full run.

An ECO that stopped short of ending the global router's incremental mode was
tried as well, on the idea that ending it had dropped the swapped cells'
wires. Its final DEF was identical to N8's, so that was not the cause, and
the ECO script was left as it ran.

Sign-off's figures: setup -4.8 ps at SS (24 through-bus input endpoints),
hold -28.0 ps at FF, core_clk skew 81.3 ps, clock slew 54.6 ps at worst,
workload power 150.7 mW (62.1 mW of it the memories, an estimate), 37,456
router-rule markers found by the routing check (23,926 M2 minimum area,
6,103 M3 corner spacing, 1,829 M4 and 709 M2 corner spacing and a few
end-of-line), although the router itself reported none. The record check
fails because ``runs/signoff.csv`` still holds N3's figures.

Not done here
-------------

``make signoff`` runs the project's checks after the sign-off, and that part
was still writing its netlist when the session's runs were stopped. The same
checks had run on the same final database beside the sign-off (``make
checks CHECKS_OUT=build/checks_n8final``), with the results given in the
README. The IR-drop analysis of the rebuilt final stage with its supplies
connected was started and had not finished either.

The split's rule leaves some clock buffer inputs above 50 ps of slew at SS.
Sign-off's clock slew limit (60 ps at TT) applies at clock pins, and this run
does not show whether it counts buffer inputs.
