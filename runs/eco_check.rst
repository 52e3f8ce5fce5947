ECO check and constraint order: runs N13b and N13c
==================================================

Runs N13b and N13c take N13's layout (N12's route and fill with N13's
ECO) through the final stage of 6e5ec55 and the ECO of ad09476, and runs
E1 to E3 try the ECO check and the slew step's messages on N13's
databases. Nothing was placed or routed again. Every figure that rests on
the fakerams' typical-only models (the memory paths) is an estimate.

Causes
------

A rebuild of cf12227 ended its ECO with a pin over the slew limit, and the
flow went on to a sign-off that failed on it::

   Slew by threshold voltage: 1 pins over the limit
   Slew by threshold voltage: 0 of 0 swaps kept, 1 pins left over the limit
   ECO swaps: 123 cells

The ECO printed what it left but never failed on it, and the slew step
did not say why it had no move for the pin. That rebuild's database is not
available, so the reason for ``_102567_/C`` remains unknown.

The ECO and the final stage read the constraints before the parasitics. The
SDC counts the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``), and that register was chosen on unannotated
delays. N13's final stage therefore read -13.85 ps of hold at FF on the
through bus, where sign-off's worst hold is +2.3 ps. The ECO chose its
swaps on the same figures.

Two more differences from sign-off turned up while the figures were
compared:

* With SS, TT and FF in one session, OpenSTA misses paths that a session of
  one corner finds. N13's worst hold path at FF
  (``u_core.g_lane[13].u_lane.delay[228]`` to ``app_out[5]``) reads
  +5.51 ps with three corners loaded, through the launching register's
  rising output, and +2.26 ps with FF alone, through its falling output,
  as in sign-off.
* The final stage timed shift-mode hold with ``scan_enable`` held at 1.
  That holds the clock gates' SE pins at 1, and OpenSTA passes no clock
  edge through such a gate, so every gated register went untimed. On
  N13's layout with the shift constraints, ``report_checks -to
  u_core.magnitude_read_row_group[3]$_DFFE_PP_/D`` gives ``No paths
  found.`` with ``scan_enable`` at 1 and +5.05 ps with it free, which is
  sign-off's shift figure at SS.

Fix
---

* ``eco.tcl`` and ``final.tcl`` load SS, TT and FF, read the constraints
  first without the tree mark, then the SPEF, then the constraints again
  with ``::clock_tree_built`` set, and the SPEF once more. The second SPEF
  read follows sign-off's note on a later ``set_load``. In a trial session
  on N13's layout it changed no figure.
* ``final.tcl`` times shift-mode hold with ``scan_enable`` free and a false
  path from the port, as the ECO's hold step does, and prints the worst
  setup and hold at each corner.
* ``eco_check.tcl`` times the swapped database on the ECO's own parasitics,
  one mode and one corner a session (func and shift, SS, TT and FF), and
  fails on negative setup or hold slack and on any pin over its slew or
  capacitance limit, Liberty's or the SDC's. Shift mode reads the shift
  constraints and frees ``scan_enable`` for the same reason as above.
  ``make eco`` runs it after ``eco_apply.tcl``. On any failure it moves
  the database to ``6_2_eco_failed.odb``, so that a later make runs the
  ECO again. A check that cannot run (no database, no parasitics, no
  constrained path, an unparsed report) exits with 2.
* The slew step prints every pin that it leaves over the limit, with its
  slew and limit, its driver cell and master, and the reason. The reason is
  one of: memory, dont_touch, already SL, no SL flavour, no slew gained, the
  hold loss in ps, or still over after the swap. Its two count lines are
  unchanged.

Final stage on N13's ECO database (N13b)
----------------------------------------

N13's ``6_2_eco.odb`` was copied into the build folder, and ``final.tcl``
was run there with openroad directly (4 threads, 6 min 2 s, 7.3 GB). It wrote
the same final database as N13, byte for byte, and its SPEF equals
sign-off's apart from the date line::

   Functional mode, corner slow: worst setup slack 1.33 ps, worst hold slack 5.05 ps
   Functional mode, corner typical: worst setup slack 121.17 ps, worst hold slack 10.87 ps
   Functional mode, corner fast: worst setup slack 176.17 ps, worst hold slack 4.26 ps
   Shift mode, corner slow: worst hold slack 5.05 ps
   Shift mode, corner typical: worst hold slack 10.87 ps
   Shift mode, corner fast: worst hold slack 4.26 ps

Sign-off's figures are from N13's ``report.json`` (``setup_slack_func_SS_ns``
and so on). Run E1 is ``eco_check.tcl`` on the same database with N13's ECO
extraction, below:

==================  =================  ==============  ===========  ===========
Figure (ps)         N13 final stage    N13b            E1           Sign-off
==================  =================  ==============  ===========  ===========
Setup, func, SS     +10.11             +1.33           +3.04        +3.04
Setup, func, TT     not loaded         +121.17         +121.35      +121.35
Setup, func, FF     +201.62            +176.17         +176.34      +176.34
Hold, func, SS      -10.35             +5.05           +5.05        +5.05
Hold, func, TT      not loaded         +10.87          +10.87       +10.87
Hold, func, FF      -13.85             +4.26           +2.26        +2.26
Hold, shift, SS     +36.27             +5.05           +5.05        +5.05
Hold, shift, TT     not loaded         +10.87          +10.87       +10.87
Hold, shift, FF     +5.30              +4.26           +2.26        +2.26
Setup, shift, SS    not reported       not reported    +6,439.04    +6,456.67
==================  =================  ==============  ===========  ===========

The final stage now agrees with sign-off within 2.0 ps at every corner.
The setup difference at SS (the through-bus input ``thru_in_side[0]``,
+1.33 against +3.04 ps) comes from the reference register, which a session
of three corners chooses to be near the mean at all of them at once
(``u_core.g_lane[10].u_lane.delay[198]``, 600.43 ps at SS, against
598.72 ps for the register that a session of SS alone chooses). The hold
difference at FF is the missed path above. The through bus's first stage at
FF (``u_thru.stage1_data[51]``) reads +6.09 ps, where N13's final stage read
-13.85 ps. The check, one corner a session, equals sign-off to the
hundredth of a picosecond in functional mode. Its shift setup reads 16 to
18 ps below sign-off's at every corner. This was not traced, and it is
about 6.4 ns from failing.

The check, seen to fail and to pass
-----------------------------------

``eco_check.tcl`` ran six times on N13's ECO database (run E1) and six
times on N13's filled database before the swaps (run E2), each with N13's
``6_2_eco_input.spef`` (4 threads, 95 to 114 s a session)::

   [eco_check] func FF hold: worst slack 2.26 ps, 0 endpoints below zero
   [eco_check] RESULT PASS: func mode at FF, 4 items, no violation

   [eco_check] func SS setup: worst slack -36.18 ps, 21 endpoints below zero
   [eco_check] func SS slew: 21 pins over the limit, nearest _091331_/A2 388.55 of 320.00 ps
   [eco_check] RESULT FAIL: func mode at SS, 2 of 4 items violated (setup, slew)

================  ===============================  ==================================
Mode and corner   E1, N13's ECO database           E2, N13's filled database
================  ===============================  ==================================
func, SS          PASS                             FAIL: setup -36.18 ps (21
                                                   endpoints), 21 slew pins
func, TT          PASS                             FAIL: hold -2.98 ps (1 endpoint)
func, FF          PASS                             FAIL: hold -19.39 ps (19 endpoints)
shift, SS         PASS                             FAIL: 21 slew pins
shift, TT         PASS                             FAIL: hold -2.98 ps
shift, FF         PASS                             FAIL: hold -19.39 ps
================  ===============================  ==================================

N13's ECO database passes at TT and in both modes. The nearest pins to
their limits are ``_102306_/A`` at SS (318.01 of 320 ps, as in sign-off)
and ``_146019_/Y`` (19.41 of 23.04 fF at FF). Two runs without a database
and without parasitics ended ``RESULT FAIL (check could not run)`` with
exit status 2.

The slew step's messages
------------------------

No pin was left over the limit in N13c, so the messages were tried with an
SDC limit set for the trial (run E3, two sessions that wrote nothing). At
300 ps on N13's ECO database the step kept 16 of 16 swaps and left 3 pins,
all behind one SL register. At 270 ps on N13c's database it kept 69 of 69
swaps and left 18 pins::

   Slew by threshold voltage: 190 pins over the limit
   Slew left over the limit: _107944_/A, 314.23 ps (limit 270.00 ps), driver load_data\[5\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL): the driver is already the fastest flavour
   Slew left over the limit: clkbuf_leaf_61__081119_/A, 284.83 ps (limit 270.00 ps), driver clkbuf_3_5_0__081119_ (BUFx24_ASAP7_75t_SL): the driver is dont_touch (clock network)
   Slew left over the limit: _102306_/A, 276.30 ps (limit 270.00 ps), driver u_input.u_profile.read_slice\[0\]$_SDFFCE_PP0P_ (SDFHx1_ASAP7_75t_SL): still over the limit after the swap to SL
   Slew by threshold voltage: 69 of 69 swaps kept, 18 pins left over the limit

Of the 18, 11 have an SL driver already, 6 a clock driver and 1 a driver
that the step had just swapped. The memory, hold-loss and no-driver reasons
were not reached.

ECO on N13's filled database (N13c)
-----------------------------------

N13's ``6_1_fill.odb`` and ``6_2_eco_input.spef`` were copied in, and
``make -o build/flow/6_1_fill.odb -o build/flow/6_2_eco_input.spef
build/flow/6_2_eco.odb THREADS=4`` ran the ECO, the swaps and the six
checks (25 min 39 s, 8.9 GB)::

   Skew by threshold voltage: 39 of 55 swaps kept
   [INFO RSZ-0051] Resized 77 instances: 0 up, 0 up match, 0 down, 77 VT
   Slew by threshold voltage: 11 of 11 swaps kept, 0 pins left over the limit
   Hold by threshold voltage: 57 of 57 swaps kept
   ECO swaps: 181 cells
   [eco_check] func FF hold: worst slack -1.29 ps, 1 endpoints below zero
   [eco_check]   u_thru.stage1_valid$_DFF_P_/D -1.29 ps
   [eco_check] RESULT FAIL: func mode at FF, 1 of 4 items violated (hold)
   ECO check failed, database moved to build/flow/6_2_eco_failed.odb

==========================  ==============  ==============  ==============
Figure (eco_check.tcl, ps)  Before the ECO  N13             N13c
==========================  ==============  ==============  ==============
Swaps (clock, setup,        none            193 (39, 56,    181 (39, 77,
slew, hold)                                 11, 88)         11, 57)
Setup, func, SS             -36.18          +3.04           +10.11
Setup, func, TT             +107.70         +121.35         +117.03
Setup, func, FF             +173.54         +176.34         +173.38
Hold, func, SS              +7.09           +5.05           +5.05
Hold, func, TT              -2.98           +10.87          +10.87
Hold, func, FF              -19.39          +2.26           -1.29
Hold, shift, FF             -19.39          +2.26           +2.10
Slew pins over, SS          21              0               0
Verdict                     FAIL            PASS            FAIL
==========================  ==============  ==============  ==============

The ECO's own session read +10.11 ps of setup and -0.90 ps of hold after
its swaps. 159 of the 181 cells were swapped exactly as in N13. N13 made
34 swaps that N13c does not, 33 of them hold swaps of input buffers and
hold buffers behind input ports (mostly the through bus's), made against
the port budgets that N13's ECO read wrongly. The steps made 184 swaps on
181 cells, since two cells were swapped more than once (``hold13593``
three times). ``clock_skew.tcl``, run as ``make skew`` runs it, on the
failed database with N13's ECO extraction reads 69.9 ps at SS and 71.8 ps
at FF, as in N13.

The miss at ``u_thru.stage1_valid`` (from ``thru_in_valid``) was made by
the setup step. Its path at FF is ``input403`` (BUFx2), ``hold8488``
(HB4xp67) and ``hold13593``, with the capture register 70.6 ps after the
reference at FF. ``hold13593`` was an HB4xp67 of R flavour, and
``repair_timing -sequence vt_swap`` replaced it with a BUFx4 of SL flavour,
of the same size, while the path was the block's worst at +5.67 ps of
setup, under the step's 10 ps margin. The hold step then took both buffers to R, from -8.25 to
-0.90 ps, and every cell of the path is now of the slowest flavour. A swap
between flavours cannot give back the delay cell, so the miss remains, with
+68.24 ps of setup left at SS. N13c's setup step made 36 such HB4xp67 to
BUFx4 swaps, N13's 15. In shift mode the endpoint is not below +2.10 ps.
The shift constraints choose their reference register while ``scan_enable``
is held at 1, and this was not traced further.

Delay cells through the setup step (N13d)
-----------------------------------------

The setup step now keeps the master of every delay cell whose output has
less than 45 ps of hold slack, about the delay that a BUFx4 gives up against
an HB4xp67 at FF. A first version that kept all 8,585 delay cells left setup
at -11.35 ps after the ECO, because the delay cells on the through bus's
inputs also sit on its setup paths, and it was stopped before its check.
With the 45 ps bar, 2,929 delay cells are kept, and the ECO on N13's
filled layout (run N13d, 8 threads) makes 180 swaps and passes its check in
all six sessions::

   Delay cells held through the setup step: 2929
   ECO swaps: 180 cells
   [eco_check] func SS setup: worst slack 10.11 ps, 0 endpoints below zero
   [eco_check] func SS hold: worst slack 5.05 ps, 0 endpoints below zero
   [eco_check] func SS slew: 0 pins over the limit, nearest _102306_/A 318.01 of 320.00 ps
   [eco_check] func TT setup: worst slack 125.80 ps, 0 endpoints below zero
   [eco_check] func TT hold: worst slack 10.87 ps, 0 endpoints below zero
   [eco_check] func FF setup: worst slack 178.20 ps, 0 endpoints below zero
   [eco_check] func FF hold: worst slack 2.26 ps, 0 endpoints below zero
   [eco_check] func FF slew: 0 pins over the limit, nearest clkbuf_leaf_61__081119_/A 284.83 of 320.00 ps
   [eco_check] shift FF hold: worst slack 2.26 ps, 0 endpoints below zero

.. list-table::
   :header-rows: 1

   * - Run
     - Setup step
     - Swaps
     - Setup at SS
     - Hold at FF
     - Check
   * - N13c
     - every delay cell free
     - 181
     - +10.11 ps
     - -1.29 ps
     - FAIL
   * - N13d, first version
     - all 8,585 delay cells kept
     - 187
     - -11.35 ps (ECO session)
     - not checked
     - stopped
   * - N13d
     - 2,929 delay cells under 45 ps of hold kept
     - 180
     - +10.11 ps
     - +2.26 ps
     - PASS

N13d's database was not taken through the final stage or sign-off; N13's
released layout is unchanged.

Not checked
-----------

* The rebuild's database and its pin ``_102567_/C`` were not available, so
  the slew step's reason for it was not seen.
* Sign-off was not run on N13c. The failed database was not taken through
  the final stage.
* The ECO still chooses its swaps with three corners in one session, which
  misses paths at FF such as the one above.
* The check's shift mode frees ``scan_enable``, which times more paths
  than the shift constraints alone. Its shift setup difference from
  sign-off was not traced.
* Fanout and the minimum slew and capacitance limits are not checked (the
  SDC sets no fanout limit).
* The repair before detailed routing, and the margin it leaves slew for the
  routed parasitics, are not part of these runs.
