Thread counts per stage, and slew margins at global route (runs G1 and G2)
===========================================================================

The flow of ``ds_fec`` ran each stage on whatever ``THREADS`` was given,
and the global-route stage repaired slew and capacitance to 80% of their
limits before setup and hold repair, which then added and resized cells
without another slew check. This record covers both fixes. Only N12's
databases were measured: the rebuild described below was made on another
machine, and its build folder is not here. Every figure that rests on the
fakerams' typical-only models is an estimate.

The rebuild of cf12227
----------------------

``make signoff THREADS=10`` from a clean checkout of cf12227 with an empty
build folder, on another machine of the same kind, rebuilt synthesis
(95,826 cells), the outline and the clock tree exactly as N12, and
diverged at global route: 4,065 cells added or changed against N12's
4,028, setup after repair -26.9 ps against -25.6 ps, hold -2.35 ps against
-3.1 ps. N12 had run its global route on 8 threads, its detailed route on
10 and N13's ECO on 8, while the Makefile's default was 8 and no stamp held
the count. The rebuild's ECO ended with a pin that no swap could mend, and
its sign-off failed on it::

   Slew by threshold voltage: 1 pins over the limit
   Slew by threshold voltage: 0 of 0 swaps kept, 1 pins left over the limit
   fail slew/func/SS: 1 pins over; worst _102567_/C 0.3228 ns (at most 0.32)

The same pin reads 307.1 ps in N12's own global-route estimate (96% of the
limit) and 226.0 ps in N12's extraction, so on N12's routes it fell. The
rebuild's routes differ and could not be read.

Thread counts
-------------

Each stage now has its own count in the Makefile (``THREADS_<stage>``),
passed to its ``openroad`` or ORFS call as a target-specific ``THREADS``
that a ``THREADS=`` on the command line does not override, and hashed into
its stamp with ``SETTINGS_<stage>``. ``make build/flow/stamps/route``
reports ``Inputs of stage route changed`` for ``THREADS_route=6`` and
nothing for ``THREADS=6``. ``THREADS`` (now 4 by default) sets only the
targets outside the stages.

==========================  =======  ==========================================
Stages                      Threads  Reason
==========================  =======  ==========================================
synth to place_global       4        CI's count; same results as N12's 8
place_detail, tree, cts     8        N12
grt                         8        N12
route                       10       N12; no count leaves room beside CI (below)
fill, eco_extract           10       N12 and N13
eco, final                  8        N13 (release 1.2)
==========================  =======  ==========================================

CI at 59ca325 ran these stages on 4 threads and N12 on 8. Their logs of
the floorplan, macro, grid, scan and global-placement stages agree line for
line (the global placement's 418 iterations included), and the synthesis
databases have the same hash (``94af56abe6ebb2897c66`` in both ORFS logs).

Detailed-route memory
---------------------

The router prints its memory and peak after each pass (``DRT-0267``, in
units of 1,048,576 bytes, which the figures below keep). Between passes the
routed design stays resident, and each pass adds a share that it frees
again, which is taken here as the workers' share and the part that grows
with the thread count. No route of one design at two counts exists, so
that split is an assumption.

======================  =======  ===================  ===========  =============
Log                     Threads  Resident after pass  Peak         Peak above it
======================  =======  ===================  ===========  =============
N8 (``n8_route.out``)   10       38,526 MB (pass 2)   41,627 MB    3,101 MB
N10                     10       38,179 MB (pass 3)   41,923 MB    3,743 MB
N12                     10       41,035 MB (pass 2)   44,006 MB    2,971 MB
N12                     10       40,620 MB (pass 3)   44,250 MB    3,630 MB
N9's routing ECO (N8)   8        39,342 MB (pass 2)   41,819 MB    2,477 MB
======================  =======  ===================  ===========  =============

So the design holds 40.6 to 41.0 GB on N12 and a thread adds 0.30 to
0.36 GB at the peak. N12's resident level at the end of the route was
40,109 MB. The rebuild peaked at 44.7 GB on 10 threads.

CI was measured in this build folder: ``.ci/run`` with an empty HOME took
16 min 50 s and passed, with other jobs on the machine. Its process tree
peaked at 6,285 MB (resident sets summed once a second) during the timing
step of ``signoff run --early``, which runs several one-thread sessions of
about 1 GB at once. ``make early`` alone peaked at 6,144 MB of
proportional set size (6,461 MB resident). The largest single process of
CI reached 2.1 GB (``/usr/bin/time -v``). The machine has 49,487,520 kB,
that is 48,328 MB.

=======  ==============================  ==================================
Threads  Route peak (N12's two passes)   Left beside CI's 6,144 MB
=======  ==============================  ==================================
1        40,983 to 41,332 MB             852 to 1,201 MB
2        41,346 to 41,629 MB             555 to 838 MB
3        41,709 to 41,926 MB             258 to 475 MB
4        42,072 to 42,223 MB             -39 to 112 MB
10       44,006 to 44,250 MB             -2,066 to -1,822 MB
=======  ==============================  ==================================

No count leaves real room for the kernel and the page cache beside CI.
One thread would leave the most, about 3 GB more than ten, but N12's route
used 14 h 41 min of CPU time in 1 h 43 min on 10 threads, so on one thread
it can be expected to take 10 to 15 hours (an estimate, since no route has
run on one thread), longer than a working session. The detailed route
therefore keeps N12's 10 threads, and CI must not run beside it.

Slew and capacitance rise on N12
--------------------------------

The global-route estimate was read on a copy of N12's ``5_1_grt.odb``
after routing it again with the stage's settings (layer adjustments,
``pin_access``, ``global_route -congestion_iterations 30``) on 4 threads.
It came out as the stage's last route within 5 um::

   Total          8148602       1909817           23.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1311621 um
   [INFO GRT-0014] Routed nets: 119898

against N12's 1,311,626 um on the same nets and no overflow (three extra
iterations against two), with setup -25.92 ps and hold -3.11 ps against
N12's -25.61 and -3.13 ps. The extraction was N12's ``6_1_fill.odb`` with
``6_2_eco_input.spef`` read for both corners, as the ECO reads it. In each
session ``report_check_types -max_slew`` and ``-max_capacitance`` listed
every pin at SS and at FF (399,763 slew pins and 120,302 driver pins, the
same in both). The rise is the extracted value over the estimate, on the
pins within 30% of their limit in either view.

==============  ====  ===============  ==========  =============================
Check           View  Pins near limit  Worst rise  Worst pin
==============  ====  ===============  ==========  =============================
Slew            SS    1,573            +69.4%      ``_107180_/B``, 138.0 to
                                                   233.7 ps
Slew            FF    12 (clock)       -2.4%       ``clkbuf_leaf_60__081119_/A``
Capacitance     SS    21               +24.5%      ``_144865_/Y``, 15.14 to
                                                   18.85 fF
Capacitance     FF    32               +24.0%      ``_144865_/Y``
==============  ====  ===============  ==========  =============================

Among the slew pins that were near the limit in the estimate itself the
worst rise was +56.4% (``_091331_/A2``, 248.4 to 388.6 ps, behind the
``INVx1`` ``_091329_``, whose net grew from 15.98 to 24.08 fF). Over all
pins the slew's median change at SS was -5.2% and its 99th percentile
+13.8%. The extraction had 21 pins over the slew limit at SS, the 21 that
N12's ECO found, and their estimates lay between 65% and 84% of the limit,
so the margin of 20% let 19 of them through. Every pin at or under 59% of
its limit in the estimate stayed at or under 88.2% extracted (worst
``_102577_/D``, 187.3 to 282.3 ps), and every net at or under 80% of its
capacitance limit stayed under 84.2%. That check uses the same data as the
margin and is no independent test.

Fix at global route
-------------------

A pin repaired to a fraction ``f`` of its limit stays within the limit
after a rise ``r`` when ``f (1 + r) <= 1``. ``global_route.tcl`` therefore
repairs slew with a margin of 41% (1 / 1.694 = 59%) and capacitance with
20% (1 / 1.245 = 80.3%), and:

* repairs slew, capacitance and fanout before setup repair, as before, and
  again after setup repair and before hold repair;
* lifts the case analysis on ``scan_enable`` during these repairs, since
  repair skips a net that the constraints hold constant;
* after the final full route, lists the data pins above 59% of the slew
  limit or 80% of the capacitance limit at SS and FF, and repairs them in
  up to three rounds of slew repair, hold repair and an incremental route,
  and stops the stage if data pins remain. Clock pins are counted and kept
  as built.

The rounds were tried first on a copy of N12's ``5_1_grt.odb``, with one
slew repair on its final routes (4 threads). With a full route after each
round, the pins within the margin went from 71 to 33 and 27, because each
full route moved other nets into the margin. With the incremental route
alone they went from 71 to 7, all on the ``scan_enable`` trunk, which
repair skipped under the case analysis. With the case analysis lifted, one
round ended with none (56 pins before it, 1,404 cells added or changed in
all).

Run G1
------

Run G1 is the stage as first changed (slew repair after hold repair, then
the rounds) on a copy of N12's ``4_cts.odb``, run as the Makefile's stage
line runs it, on 8 threads (1 h 12 min, 4.9 GB peak). The stage's own
lines::

   [INFO RSZ-0034] Found 1259 slew violations.
   [INFO RSZ-0036] Found 36 capacitance violations.
   [INFO RSZ-0038] Inserted 2119 buffers in 809 nets.
   Cells added or changed by design, setup and hold repair: 5625
   [INFO RSZ-0034] Found 15 slew violations.
   Pins within 41% of the slew limit or 20% of the capacitance limit: 84 data pins, 50 clock pins
   Repair round 1: 58 cells added or changed
   Pins within 41% of the slew limit or 20% of the capacitance limit: 0 data pins, 50 clock pins
   Cells added or changed at global route: 5699
   worst slack max -27.24
   worst slack min -18.56

Hold fell to -18.56 ps at FF on one endpoint,
``u_core.g_lane[24].u_lane.app_out[5]`` D (the next was -0.79 ps). Its
path starts at ``u_core.g_lane[24].u_lane.marker``, whose clock arrives
96 ps before the capture clock at FF, and runs through three gates. On
N12's routes the marker's QN net carried 14.22 fF and the path arrived at
471.2 ps; in G1 that net carried 3.49 fF, since its other loads had been
buffered, and the path arrived at 451.9 ps. The hold repair's last pass
had ended at +10.0 ps over every endpoint, so the buffering came after it,
from the slew repair that followed or from the round. Commit 0431c79 moves
that slew repair to before the hold repair and lets each round repair hold
after slew, with the hold commands unchanged.

Run G2
------

Run G2 is the stage of 0431c79, run as G1 (1 h 13 min, 4.9 GB peak)::

   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
   Scan hops between clock leaves: 1832
   Cells added or changed by repair: 5647
   Total          8148602       1910159           23.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1313326 um
   Pins within 41% of the slew limit or 20% of the capacitance limit: 91 data pins, 50 clock pins
   [INFO RSZ-0038] Inserted 57 buffers in 27 nets.
   [INFO RSZ-0046] Found 213 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Repair round 1: 270 cells added or changed
   Pins within 41% of the slew limit or 20% of the capacitance limit: 0 data pins, 50 clock pins
   Cells added or changed at global route: 5916
   worst slack max -27.24
   worst slack min 10.00
   Design area 41795 um^2 57% utilization.

The round's incremental route ended without congestion, and the final
``report_check_types -max_slew -max_capacitance -max_fanout -violators``
lists nothing. The round's hold repair also mended the hold that the full
route had taken below the 10 ps margin, so hold ends at +10.0 ps at FF
(``u_input.u_demapper.info_bits[6][11]``). The worst setup path is N12's,
``thru_in_data[149]`` to ``u_thru.stage1_data[149]``, with the same cells
and delays. It lost 1.6 ps to the clock estimate alone: its input delay
counts from the mean clock arrival, 0.85 ps later than in N12, and its
capture clock came 0.75 ps earlier. The 50 clock pins above 59% of the
slew limit are tree pins, which the stage keeps as built, and on N12 the
clock pins near the limit fell from the estimate to the extraction.

Run G3
------

Commit 7fb23d1 finds the scan hops between clock leaves before the stage's
first slew repair, which buffered long hops and hid 41 of them in G2 (1,832
against N12's 1,873). Run G3 is the stage of 7fb23d1, run as G1 (1 h 8 min,
4.8 GB peak)::

   Pins within 41% of the slew limit or 20% of the capacitance limit: 76 data pins, 49 clock pins
   Repair round 1: 279 cells added or changed
   Pins within 41% of the slew limit or 20% of the capacitance limit: 0 data pins, 49 clock pins

It counts 1,904 hops, adds or changes 5,946 cells, and ends with setup at
-24.5 ps (TNS -291.2 ps), hold at +10.0 ps, no overflow and 41,797 um2.

Before and after
----------------

The global-route stage on N12's tree, on 8 threads. N12's column is from
its stage log (f1007e2), and its pins within the new margins were counted
on its database routed again, as above.

===========================================  ==============  ==============  ==============
Figure                                       N12             G1              G2
===========================================  ==============  ==============  ==============
First slew repair: violations found          518             1,259           1,259
First slew repair: buffers, resized cells    887, 112        2,119, 477      2,119, 477
Cells added or changed before the route      4,028           5,625           5,647
Cells added or changed in all                4,028           5,699           5,916
Overflow                                     0               0               0
Wire length                                  1,311,626 um    1,313,224 um    1,313,326 um
Setup WNS, SS                                -25.6 ps        -27.2 ps        -27.2 ps
Setup TNS, SS                                -241.2 ps       -257.0 ps       -286.0 ps
Hold, FF                                     -3.1 ps         -18.6 ps        +10.0 ps
Pins over the slew limit                     2               0               0
Data pins above 59% of slew or 80% of cap    2,688           0               0
Design area                                  41,652 um2      41,773 um2      41,795 um2
===========================================  ==============  ==============  ==============

N12's stage also left 85 slew pins above its own 80% bound. The area grows
by 143 um2, 0.2 points of the core.

Not checked
-----------

* Only N12 was measured. The rebuild's database was not on this machine,
  so its rise and its pin ``_102567_/C`` were not read.
* No detailed route ran on G1's or G2's database, so the margin was not
  seen against a new extraction, and neither the route's memory nor its
  time on one thread was measured.
* The split of the router's memory between the design and its threads
  rests on the logs of routes on 8 and 10 threads only.
* CI was measured once, with other jobs on the machine, and its stages
  before this change ran on 4 threads too.
* The stage counts a hop only where a flop drives the SI net directly, so
  of the 2,669 hops behind N12's tree 765 get no extra hold uncertainty.
* Run N14 (``maxlog_demapper.rst``) ran the stage as in G1 (94267ac), on
  the max-log demapper's RTL, and ended with hold at -9.51 ps at FF on
  memory write data; G2's order was not yet in its flow.
