MAC port register slice (M1)
============================

Cause
-----

In run N2, the frozen RTL after global route, the worst setup path at SS was
the input port ``mac_ready`` into the MAC output registers, with a slack of
-160.4 ps. The port has 445 ps of input delay counted from the mean clock
arrival. Its path ran through the input buffer, a 144 ps hold delay cell
(HB4xp67), an OA211, an AND3, two buffers with a fanout of 10 and another
OA211 into the D pin of ``mac_info_bits[4]``. ``mac_ready`` also reached the
ENA pins of clock gates (ICGx1), whose clock pins arrive about 300 ps before
the registers' clock, so every port-to-enable path lost that time as well.

The cause was in the MAC output. Its step signal ``move`` contained
``!mac_valid || mac_ready``, and ``move`` enabled the beat counter, the read
request, ``word_held``, the error flips, every MAC output register and
``mac_data``. Synthesis turned those enables into clock gates.

Change
------

A two-entry register slice (``ds_fec_mac_slice``) now sits between the beat
logic and the port. A beat goes straight into the output registers when they
are empty or being taken, and into the skid registers when the MAC holds the
port. The beat logic sends a beat only while the skid registers are empty,
and it reads that state from a register. ``mac_ready`` therefore reaches only
the slice: the select of its output registers, its skid-valid register and
the three report registers that count a taken last beat. The report registers
moved into the slice unchanged.

Synthesis removes the enables of the slice's registers before ``clockgate``
runs, so none of them sits behind a clock gate. A selection given to
``clockgate`` itself does not work here, because the pass gates nothing at
all when the module is only partly selected. ``dffunmap -ce-only`` on the
slice's cells is used instead.

The port protocol, the throughput and the latency are unchanged. A beat
still reaches the port one cycle after the beat logic sends it, because an
empty or taken output register loads it directly.

Results
-------

Both syntheses ran with ``make synth THREADS=4``, the first on the commit
before the slice (ac9a425) and the second, M1, on the slice (e19b5f2 with the
synthesis script of 664a8eb). The cone figures come from ``make check_mac``
on the netlist written from each ``1_synth.odb``.

=====================================  ===========================  ===========================
Figure                                 Before the slice             M1
=====================================  ===========================  ===========================
Cells after synthesis                  103,319                      103,808
Flip-flops                             27,672                       27,758
Clock gates                            326                          325
Synthesis area with macros             38,237 um2                   38,296 um2
Loads of ``mac_ready``                 98 pins: 3 clock-gate ENA,   93 D pins, all in the slice
                                       67 beat-logic registers,
                                       28 port and report
                                       registers
Logic cells from ``mac_ready``         5                            3
``mac_ready`` slack, ideal clocks      +162.6 ps                    +199.1 ps
Codeword cycles, sustained workload    6,087                        6,087
Lone codeword latency                  11,694                       11,694
=====================================  ===========================  ===========================

The bench figures of the first column are those of 1602f4c, and those of the
second come from the bench at e19b5f2. The check's report on M1::

  [mac] mac_ready reaches 93 pins of 93 cells through at most 3 logic cells
  [mac] deepest: mac_corrected[0]$_SDFFE_PP0P_ pin D
  [mac] 178 slice registers by name, none of them behind a clock gate
  [mac] RESULT PASS: mac_ready reaches only slice registers, through at most 3 logic cells, and the slice is ungated

On the synthesis before the slice the same check fails with 154 misses,
among them the three clock-gate enables and five logic cells before
``mac_corrected[0]``.

The slack row comes from a short OpenROAD session on each ``1_synth.odb``
with the functional SDC, the platform's SS libraries and no wire
parasitics. Its worst paths
ended at ``mac_info_bits[10]`` before the slice (OA211, AND3, two buffers,
OA211 and a buffer) and at ``mac_data[43]`` after it (OA21, two buffers,
OA211 and AOI21). With ideal clocks the early clock of a gate does not show,
so these figures do not predict the slack after the clock tree.

Tests
-----

``signoff run signoff/ds_fec.toml --only lock,design,bench`` passed all 11
bench runs (lock not applicable, since the working tree has no lock folder
beside it). The BCH unit testbench passed all its runs, and its deliberately
broken run failed as it must. The register unit tests passed 21 of 21,
including the top-level bench that instantiates the whole block.

To see that the bench catches a broken slice, the slice's ready was tied to
1, so that a beat arriving while the skid registers are full overwrites them.
The backpressure run then ended with ``BENCH FAIL: 21 errors in test
backpressure``, the first of them being the hold on the first beat of
codeword 0 (``sc_ready was high in 1350 of the last 8400 cycles``) and a
wrong beat 1 of codeword 0. The change was reverted before any commit.

``signoff run signoff/ds_fec.toml --only coverage,mutants`` at 80418f5 took
6 minutes. Coverage reached 98.8% of lines (1,609 of 1,628) and 96.4% of
branches (800 of 830), with every line and branch of the slice covered. The
mutants were caught 29 of 30 over all modules and 18 of 20 in control logic.
One mutant of the draw fell in the slice (its reset condition inverted), and
the ``lone`` run caught it. The three survivors are the ones listed before the
change (the demapper's axis compare, the sign-select reset copy and one lane
group's freeze).

Open
----

The slice has been through synthesis only. Placement, the clock tree and
routing have not been run on it, so the setup slack of the port path after
layout is not known. Which registers the check counts as the slice is
decided by their names (``mac_``, ``stat_`` and the slice instance's path),
and the synthesis script's selection uses the same names.

Depth after the first layouts (M2)
----------------------------------

On the layout netlists of runs N8 to N11, ``check_mac`` failed with 14
misses: each ``mac_info_bits`` register had four logic cells between
``mac_ready`` and its D pin (NOR2 for the port's open term, AO21 for the
load, NAND2 and OA211 for the hold mux and the synchronous reset), one over
the specification's three. The mapper had folded ``mac_ready`` into the
register enable ahead of the hold mux and the reset.

The change (commit 75509bc, merged for run N12) gives every register that
``mac_ready`` reaches a taken and a held next value, reset included, both
computed from registered state and the beat inputs, and ``mac_ready``
selects between them with and-or terms. The two values carry a keep
attribute and the select is not a mux, so that register optimization
cannot rebuild an enable from ``mac_ready``. Ports and register names are
unchanged. Reason for the change after the freeze: the failing check on
four layout netlists.

Equivalence with the previous RTL was proven in Yosys two ways:
``equiv_make`` with ``equiv_simple`` and ``equiv_induct`` matched and
proved all 179 register and output bits, and a miter (``miter -equiv
-flatten -make_assert``, ``sat -prove-asserts -set-init-zero -seq 20
-tempinduct``) was proven by induction at length 3. A copy with a wrong
held data value left 64 unproven equivalence cells and failed a bounded
miter (``sat -seq 6``), as it should.

The slice synthesized alone with the steps of the synthesis script and the
SS libraries, traced by ``flow/checks/mac_port.py``:

================  ====================  ==============
Libraries         Before                After
================  ====================  ==============
RVT               4 cells, 85 misses    3 cells, PASS
LVT RVT SLVT      4 cells, 85 misses    3 cells, PASS
================  ====================  ==============

The slice's area goes from 105.7 to 155.5 um2 (RVT). On the full block's
synthesis of run N12 (``make synth`` on the merged RTL), the check reads::

   [mac] read 95826 cells
   [mac] mac_ready reaches 93 pins of 93 cells through at most 2 logic cells
   [mac] 178 slice registers by name, none of them behind a clock gate
   [mac] RESULT PASS: mac_ready reaches only slice registers, through at most 3 logic cells, and the slice is ungated

The BCH unit testbench passes its five suites and fails the wrong-data
copy. ``.ci/run`` on a clean clone of the merged commit (empty HOME,
THREADS=4) is recorded with run N12.
