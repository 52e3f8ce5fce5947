# ds_fec: downstream demapper and LDPC/BCH decoder

`ds_fec` is the downstream forward-error-correction block of a DOCSIS 3.1
cable-modem chip, one instance per OFDM channel. It demaps equalized
subcarriers (zero-bit and 16- to 4096-QAM) to 5-bit max-log LLRs, decodes the
downstream (16200, 14400) rate 8/9 LDPC code with layered offset min-sum over
36 lanes and five iterations, corrects up to 12 errors with the (14400, 14232)
BCH code, and streams the information bits to the MAC 64 bits a beat. It also
carries two register stages of the MAC's upstream-transmit bus. It is a flat
ASAP7 macro with nine fakeram SRAMs, on `core_clk` (1.125 GHz) and
`cfg_clk` (200 MHz).

![Final layout of run N18, drawn by make picture: the nine memories in brown with their names, input unit green, decoder blue, BCH and MAC port purple, registers orange, through bus red in its outlined column, other logic grey, and the ports at the die edges labelled by interface](doc/ds_fec_layout.png)

The M5 to M7 signal wires of N18's routed GDS, with the nine memories
outlined and named, are shown in `doc/ds_fec_routed.png` (`make
picture_routed PAGE_RUN=N18`).

## Targets and results

Run N18 is `make signoff` from a clean checkout of 22f878e with an empty
build folder: the RTL of 98b170c and the flow of 3b36472. Figures that rest
on the fakeram models, which have a typical view only, are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 8,400 cycles per codeword | 7,595 (0 stall cycles, 0 bank conflicts) | N18 sign-off (bench `test=workload`) |
| Lone codeword latency | at most 14,000 cycles (specified here) | 13,263 | N18 sign-off (bench `test=lone`) |
| Through-bus latency | fixed, at most 3 cycles, equal on every bit | 2 cycles on every bit, in the RTL (bench `test=reset_ports`, which ends with the through-bus test) and in the final netlist (`check_thru`, 273 bits) | N18 |
| Codewords | the downstream code | equal to GNU Radio's DVB-S2 short-frame rate 8/9 encoders, BCH and LDPC | `tests/model/test_downstream_code.py` |
| Soft bits | max-log, scaled, rounded to nearest, saturated to 5 bits | equal to the model's search over the levels for every 12-bit amplitude of both axes of every loading code at 15 reliabilities (17,723,880 LLRs, 0 mismatches) | input unit testbench at 2af57cd |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 (survivors below) | N18 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines (1,671 of 1,683), 97.9% of branches (826 of 844) | N18 sign-off |
| Cells | about 50,000 (estimate); sign-off bar 1.5 x 100,000 after synthesis | 98,990 after synthesis (91,780 without buffers and ties, sign-off's count), 24,279 flops, nine macros | N18 sign-off (size) |
| Starting utilization | 52% | 51.99% at the start of placement (cells after scan, taps and macros over the core), within the 0.14 points that whole rows and sites give | N18 (`check_utilization`) |
| Outline | about 1.6:1, long sides north and south; die at most 77,000 um2 | die 347.328 x 218.700 um (1.59:1), 75,961 um2 | N18 |
| `core_clk` at SS | 888.8 ps, no violation | met at every corner in both modes: +10.6 ps at SS (through-bus input `thru_in_valid` at its first stage's clock gate), +110.6 ps at TT, +168.8 ps at FF | N18 sign-off |
| Hold | no violation | met at every corner in both modes: +18.1 ps at SS, +11.0 ps at TT, +1.9 ps at FF | N18 sign-off |
| `core_clk` skew | 80 ps | 70.0 ps at SS and 53.3 ps at FF at the registers, extracted | N18 (`check_skew`) |
| Clock slew | 60 ps at TT (sign-off) | 59.4 ps, the worst clock pin (the clocks check passes) | N18 sign-off |
| Global-route overflow | none | 0 (setup -3.97 ps at SS and hold +7.74 ps at FF at that stage) | N18 |
| Detailed route | clean | 0 markers after seven passes (1 h 40 min on 10 threads, 42.9 GB); sign-off's routing check passes | N18 |
| Signal layers | M2 to M7 | M2 to M7 | N18 sign-off (routing) |
| Utilization of the final layout | reported (tree, hold and repair cells go into the whitespace) | 57.2% (3,866 um2 of clock, hold, repair, port, scan-enable and tie cells on top of the start) | N18 (`check_utilization`) |
| SLVT share | at most 35% of cells | 7.3% of standard cells | N18 (`check_vt`) |
| Slew | Liberty's limits | no pin over the slew or capacitance limit at any corner in either mode | N18 sign-off |
| Static IR drop | 3% per rail | VDD 2.00%, VSS 1.73% (static, ideal supplies on the M7 pins; an estimate) | N18 sign-off |
| Workload power | reported | 150.84 mW (an estimate: the memories' power is the specification's) | N18 sign-off |
| Setup and hold in `shift` mode | no violation | setup and hold met (hold as in functional mode) | N18 sign-off |
| DRC, LVS | clean | DRC passes on the window sample (154 of 770 windows); LVS passes (the kit has no LVS deck; metal traced to the cells' pins, 0 shorts, 0 of 124,925 nets open) | N18 sign-off |
| Project checks | `CHECKS PASS` | `CHECKS PASS`: scan (16 chains, 24,279 flops), reset, SLVT, utilization, through bus, broadcast (458 nets, worst +15.0 ps), `mac_ready` (at most three logic cells), skew | N18 (`make checks`, run by `make signoff`) |
| Views | built and checked | `VIEWS CHECK PASS`: LEF 819 pins, netlist 36 ports, Liberty 84 figures a corner at SS, TT and FF (largest difference 4.08 ps, `sc_ready` at SS) | N18 (`make views_check`) |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | N18 (`make signoff`) |
| Release bars | SIGNOFF PASS with nothing open | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | N18 (`signoff run --release`) |

## State

Release 1.3 is the layout of run N18. N18 is `make signoff` from a clean
checkout of 22f878e with an empty build folder, at the thread counts
pinned in the Makefile: synthesis to GDS in 3 h 01 min, then the sign-off
and `make checks` side by side in 65 min. It gave `SIGNOFF PASS ds_fec: 28
passed` and `CHECKS PASS`; `signoff run --release` on the same checkout and
build gave `SIGNOFF PASS ds_fec: 29 passed`, and `make views_check` gave
`VIEWS CHECK PASS` (`runs/release_n18.rst`). It is the first release of the max-log demapper
and the first whose sign-off comes from an empty build folder. Release 1.2
(run N13, recorded in commit cf12227) computed the simplified soft bits,
and its SIGNOFF PASS held for the build folder that runs N12 and N13 made,
not for what its commit rebuilt (run table, `runs/README.rst`).

The one item open in `signoff/pending` is `mutant_survivors`: the mutant
bars are met, and the three survivors are listed below with the reason that
no input at the ports reaches them.

The RTL is frozen at 2af57cd, where the demapper took max-log soft bits as
the requirements (Function, Demapper) ask (`runs/maxlog_demapper.rst`,
`runs/soft_bits.rst`). The one change since is 98b170c, which closes the
subcarrier port one edge ahead of the core reset copies, so that no
subcarrier is taken at an edge at which the core domain is in reset; its
reason is the testbench run `reset_ports`, which fails without it
(`runs/reset_ports.rst`). Later RTL changes need a reason from a report, a
review or a failing test, recorded in `runs/`.

The block decodes the downstream code: its matrix, encoder and BCH code
match GNU Radio's DVB encoders bit for bit, and the RTL matches the bit-true
model in the decoder unit testbench and the top-level testbench, which
passes every run at 36 lanes with 7,595 cycles a codeword. The lane count is
36, not 45, since 45 lanes synthesized to 103,808 cells with eleven SRAMs
(`runs/lanes.rst`).

The flow's closure steps, each with the run that showed the need for it:

* each stage runs at a thread count pinned in the Makefile and hashed into
  its stamp (`runs/threads_slew.rst`). The detailed route runs on 10
  threads and holds about 42 GB at its peak, so CI (6.1 GB at its peak) must
  not run beside it;
* the floorplan sizes the core for the specification's 52% at the start of
  placement and rounds it to the nearest whole rows and sites (run N17,
  `runs/reset_ports.rst`);
* the tree stage puts each memory's clock buffer beside the leaf buffer
  whose input net it hangs from, and the global-route stage stops on any
  clock pin over its slew or capacitance limit (runs N15, G15 and F15,
  `runs/closure_n15.rst`);
* the global-route stage repairs slew to 59% and capacitance to 80% of their
  limits, from the largest rise between its estimate and the extraction
  seen on N12, before setup repair, again before hold repair, and in up to
  three rounds after the final route (`runs/threads_slew.rst`), and trims
  the delay cells on every path under 15 ps of setup back to 10 ps of hold
  (run T15, `runs/closure_n16.rst`);
* the ECO stage swaps threshold-voltage flavours only, chosen on its own
  extraction: clock buffers for skew, then setup, slew and hold, and a
  memory's clock buffer to the fastest flavour where a memory input stays
  under 5 ps of hold (run E16). It undoes every setup swap that changes a
  cell's size (run F15), keeps the delay cells with under 45 ps of hold out
  of its setup step (run N13d), and stops on any setup, hold, slew or
  capacitance violation left at SS, TT or FF in either mode, one corner and
  mode a session (`runs/eco_check.rst`);
* the ECO and final stages read the constraints again after the parasitics,
  and the final stage then agrees with sign-off within 2.0 ps at SS, TT and
  FF on N13's layout (run N13b, `runs/eco_check.rst`).

Known weaknesses:

* N18 is one sample of the flow from an empty build folder. A rebuild at the
  pinned thread counts is not exact in every stage: from the same global
  placement, N16's detailed placement (8 threads) mirrored 39,928 cells where
  N15's mirrored 39,929, and the global route's first slew repair then found
  1,152 violations against 1,151 (`runs/closure_n16.rst`). The cause was not
  looked for, so another machine may close with other figures or miss.
* Setup at SS has +10.6 ps left (sign-off), on the through-bus input
  `thru_in_valid` at its first stage's clock gate. The through bus's input
  budget (integration guide, Clocks) is the block's side of a contract with
  little margin.
* Two more sign-off figures are close to their bars: hold at FF has +1.9 ps
  (`u_core.g_lane[31].u_lane.sign_out` to `u_core.sign_write_data[103]`),
  and the worst clock pin's slew at TT is 59.4 ps against 60 ps
  (`u_regs.core_in_reset`, a `cfg_clk` register). Both pass; a rebuild that
  moves them by that much fails.
* Sign-off's clocks check reports a clock skew figure of 86.8 ps, which it
  does not judge (N17: 68.7 ps), where `check_skew` reads 70.0 ps at SS over
  the 23,969 `core_clk` registers (74.3 ps with the memories' clock pins).
  Which pins sign-off's figure spans was not looked into.
* `core_clk` skew on N18's extracted layout is 70.0 ps at SS and 53.3 ps at
  FF at the registers (`check_skew`), after the ECO swapped 38 clock buffers
  to a faster flavour (80.4 ps at SS before); it rests on those swaps,
  chosen on the ECO's extraction one corner at a time.
* Clock, hold and repair cells take the placement from 51.99% at its start
  to 57.2% in the final layout. The utilization check judges the start
  against the specification's 52% and reports the final figure
  (`runs/utilization_check.rst`).
* The stages before detailed routing read the constraints before their
  parasitics estimate. The ECO and final stages read them again after the
  SPEF. With three corners in one session the final stage picks the port
  budgets' reference across all corners (1.7 ps of setup at SS on N13) and
  OpenSTA times one lane path at FF through the other output edge, so the
  ECO's own check times one corner a session; the ECO still chooses its swaps
  with three corners loaded.
* The ECO stage swaps threshold-voltage flavours only. An ECO on N8's layout
  that inserted 383 hold buffers and routed their nets again did not converge
  (each router pass took 39 minutes, and the third stopped on a pin without
  access point, DRT-1231), so a layout that the swaps cannot mend needs its
  repairs before detailed routing.
* The ECO's setup step can swap cells of the same footprint between
  functions as well as flavours (HB4xp67 to BUFx4, 15 times in N13). Delay
  cells with under 45 ps of hold are kept out of it since run N13d.
* The memories' write-data pins lose about 15 ps of hold from the global
  route's estimate to the extraction (the sign memory's in N16), where their
  paths have over 600 ps of setup. Hold repair at global route gives them the
  same 10 ps margin as other pins, and the ECO mends what is left by flavour
  swaps, the memory's clock buffer included.
* `check_mac` failed on the synthesis of 2af57cd (18 `mac_data` registers
  with four logic cells after `mac_ready`, limit three; run E16) and passes
  on N17 and N18 (at most three). The MAC port slice's RTL is that of
  release 1.2 in all of them; the mapper's choice was not traced, so another
  synthesis can give four again.
* The tie nets are split at global route (loads within 10 um share one tie
  cell); `repair_tie_fanout` stops on this database with a floating-point
  exception in the placer's legality check.
* Three mutants survive the top-level testbench with the bars met (row
  `mutant_survivors` in `signoff/pending`). No input at the ports reaches any
  of them:
  * Bit 1 of the demapper's in-phase axis size stuck at 0 in the compare with
    3 clears slot 8 of the item. Only a 32- or 64-QAM subcarrier has a 3-bit
    in-phase axis, and its item counts 5 or 6 bits. The transposer writes a
    lane only when all its slots fall within the counted bits, so slot 8 of
    such an item is never stored.
  * The sign-memory control's reset copy stuck at 0 leaves `sign_select`
    unreset. Every decode passes through the start state, which loads the
    same value, and until then no lane reads an edge, so the selected sign is
    never used.
  * Lane group 8's freeze stuck at 0 in its copy of `update_edge` matters only
    while the decoder stalls. Stalls come from the schedule alone, and the
    committed schedule never stalls (0 stall cycles in the `workload` run),
    so only the decoder unit testbench shows it. With this change made to a
    copy of the core, its three stall schedules fail (`distance_34`: a write
    of column 37, word 0, differs in one lane) and its committed-schedule
    runs pass.

  A fourth, `u_core.state[0]` stuck at 0 in the transfer compare of
  `output_done`, survived at fd44e7c and 1416677 and was proved equivalent at
  2af57cd. Assertions for it and for the sign-select survivor (no
  `output_go` in the start state, no edge read between reset and the first
  start state) were placed in a copy of the core and held in all eleven
  top-level runs at 1416677.
* The top-level testbench never stalls the decoder; stalls and the freeze
  hold register are exercised only by the decoder unit testbench.
* The `reset_ports` run resets the core domain faster than a codeword
  decodes, so it checks decoding only after its last reset. It checks
  `mac_valid` from the fifth edge after the fall, as every run does, and no
  run aims at a `cfg_ack` at the fourth `cfg_clk` edge after `cfg_rst_n`
  falls, which the interface's Resets section gives from the RTL.
* The register bridge ignores the crossing request while `cfg_rst_n` is
  low, so the resets can be released in either order (run B1,
  `runs/reset_bridge.rst`). The four-state reset check (`check_reset`) drives
  no register traffic. The top-level testbench is two-state, so in the
  `reset_sweep` run an unrequested commit shows only as a wrong decode or as
  `sc_ready` falling before the first commit.
* A random start fires some of the decoder's assertions before its reset
  arrives (6 of the first 12 seeds of the `reset_sweep` run), because they are
  gated by a reset copy that is random at time 0. The run uses seed 4, which
  passes them and is the seed that exposed the old bridge.
* The two parity-rearrangement codewords of the `bch` case are each tuned to
  one stuck bit (the second to a survivor of the 36-lane parity load) and are
  not a general check of that module from the ports. Its own unit testbench
  checks every output word.
* Yosys's `clockgate` gates nothing at all when a module is only partly
  selected, so synthesis removes the MAC port slice's enables with `dffunmap`
  before the pass. The slice's registers are found by name, in synthesis and
  in `check_mac` alike.
* Verilator 5.046 reads a part-select with a negative start, as Yosys writes a
  variable part-select write, as if it started at 0. The decoder writes its
  sign word through constant part-selects to avoid this.
* The decoder core is simulated at 36 lanes only. It stops at elaboration on
  another lane count, since 45 and 40 lanes need two macros an APP bank. The
  parity load is simulated at 36, 45, 40 and 30 lanes.
* The positions of the absent bits, the constellation mappings, and the
  equality of the DVB-C2 16K and DVB-S2 short-frame tables at rate 8/9 are not
  confirmed against the DOCSIS 3.1 Physical Layer Specification (see the
  specification's open items).
* In run F2 the east region is 47.7 um wide, for the 273 through-bus pins,
  and starts at about 38% with its memory against 53% in the other
  regions. Global placement packs cells to its density target of 60% in
  places, while the free area holds them at 33% on average.
* The static drop (VDD 2.00%, VSS 1.73% in N18) is computed with ideal
  supplies on the M7 pin shapes of each rail and the specification's memory
  power. The worst VDD node is at the `core_clk` root buffer. An earlier
  estimate on F2's global route, with the tool's default activity, read 4.04%
  in the BCH decoder's XOR networks.
* The layout picture writes its labels in capitals, because KLayout's
  built-in font has no lower case, so the port prefixes read `SC_`, `MAC_`
  and so on.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, structure, memories, throughput, clocking, floorplan, open items |
| `doc/interface.rst` | ports, transfers, registers, resets, outcomes of requests that meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | integration guide for the chip's top level: views, pins, clocks, resets, through bus, scan, power, memories, the two instances |
| `doc/pin_map.rst` | every pin in order along each edge (generated by `tools/make_pin_map.py`, `make pin_map`) |
| `doc/stall_broadcast.rst` | slack and reach of the decoder's stall and broadcast nets (generated by `tools/make_stall_broadcast.py`, `make stall_broadcast`) |
| `doc/release_notes.rst` | release 1.3 (run N18): what changed, contents, views, what is closed and open; the figures come from the release run |
| `runs/` | run table and records of the runs that decided something |
| `signoff/pending` | every target not yet met, with its figure |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and GNU Radio
(Debian's `gnuradio`, for the system Python), whose DVB encoders check the
model's codewords. `.ci/run` installs GNU Radio when it is missing.

## Test command

```
make ci
```

This runs the testbench through `signoff run signoff/ds_fec.toml --only
lock,design,bench,mutants,coverage`, the unit testbenches and the model's self-tests,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan and scan check. `.ci/run` calls it on a clean
checkout. Each stage runs at the thread count pinned in the Makefile
(synthesis to global placement 4, the tree and global route 8, the
detailed route 10, the ECO and final stages 8), whatever `THREADS` says,
and a changed count reruns the stage. On 15 cores with an empty HOME
`.ci/run` took 15 min 38 s on 22f878e. CI must not run beside a detailed
route, which holds about 43 GB of the machine's 48 GB.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make picture`, `make unit` (the unit benches and the model's self-test) and
`make cases` (regenerates `tests/cases/` from the model).

`make checks` runs the project's own checks of what the sign-off does not
measure, on `build/flow/6_final.odb` and a netlist written from it: a scan
shift through all 16 chains, known control outputs after the minimum resets
in either order of release,
the SLVT share, utilization and region density, the register stages of the
through bus, the slack and reach of the decoder's stall and broadcast nets,
the reach of `mac_ready` (only the MAC port slice's registers, at most
three logic cells, no clock gate), and `core_clk` skew at the flops at SS and
FF with the extracted parasitics written beside the database
(`build/flow/6_final.spef`, limit 80 ps). Each has a target of its own
(`make check_scan`, `check_reset`, `check_vt`, `check_utilization`,
`check_thru`, `check_broadcast`, `check_mac`, `check_skew`), and
`CHECKS_STAGE=3_place_detail` points them at another stage (`check_skew`
then needs `CHECKS_SPEF`, since only the final stage writes a SPEF). The whole set
takes about 15 minutes on one thread, most of it in the scan shift.

The layout targets follow the stages: `make cts` (tree, padding and repair),
`make grt`, `make route`, `make fill`, `make eco`, `make final`, `make gds`
and `make views` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC in `build/flow/views/`, from the final database alone, one corner or
mode a session). `make views_check` then compares the LEF with the final DEF,
the Liberty views' port arcs with OpenSTA on the routed block at each corner,
and the netlist's ports with the RTL. `make pin_map` and `make
stall_broadcast` regenerate their pages (`PAGE_RUN` names the run). `make skew` checks `core_clk` skew at the
flops at SS and FF (`SKEW_INPUT`, `SKEW_SPEF`, `SKEW_LIMIT`, default 80 ps).
`make signoff` builds everything from synthesis to GDS, ECO included, and
runs `signoff run signoff/ds_fec.toml` into `build/signoff/full` with `make
checks` beside it (log in `build/checks/checks.log`). It fails when either
fails.

A stage reruns when the content of its inputs changes, not their dates. Each
stage depends on a stamp in `build/flow/stamps/` that holds the hash of its
scripts and of the settings it takes (`ROUTE_END_ITER`, `ECO_SPEF_DIR`,
`FINAL_INPUT`), and the stamp is rewritten only when that hash changes. A
checkout laid anew over a kept build folder therefore reruns nothing, and a
changed script reruns its own stage and the stages after it. A build folder
without stamps, or one whose databases were copied in, reruns every stage
once. To adopt copied databases, make the stamps first (for example `make
build/flow/stamps/synth`) and then touch the databases in stage order.
