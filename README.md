# ds_fec: downstream demapper and LDPC/BCH decoder

`ds_fec` is the downstream forward-error-correction block of a DOCSIS 3.1
cable-modem chip, one instance per OFDM channel. It demaps equalized
subcarriers (zero-bit and 16- to 4096-QAM) to 5-bit LLRs, decodes the
downstream (16200, 14400) rate 8/9 LDPC code with layered offset min-sum over
36 lanes and five iterations, corrects up to 12 errors with the (14400, 14232)
BCH code, and streams the information bits to the MAC 64 bits a beat. It also
carries two register stages of the MAC's upstream-transmit bus. It is a flat
ASAP7 macro with nine fakeram SRAMs, on `core_clk` (1.125 GHz) and
`cfg_clk` (200 MHz).

![Placement of the 36-lane RTL at global route, run N7, drawn by make picture: the nine memories in brown with their names, input unit green, decoder blue, BCH and MAC port purple, registers orange, through bus red in its outlined column, other logic grey, and the ports at the die edges labelled by interface](doc/ds_fec_layout.png)

The routed layout of the 45-lane RTL with eleven SRAMs (run N3, one
detailed-route pass) is shown in `doc/ds_fec_routed.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 8,400 cycles per codeword | 7,595 (0 stall cycles, 0 bank conflicts) | bench `test=workload` at df8bdef |
| Lone codeword latency | at most 14,000 cycles (specified here) | 13,266 | bench `test=lone` at df8bdef |
| Through-bus latency | fixed, at most 3 cycles, equal on every bit | 2 cycles on every bit | bench `test=thru` |
| Codewords | the downstream code | equal to GNU Radio's DVB-S2 short-frame rate 8/9 encoders, BCH and LDPC | `tests/model/test_downstream_code.py` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 (4 survivors listed below) | `signoff --only mutants` at fd44e7c |
| Coverage | 90% of lines and branches | 98.8% of lines (1,608 of 1,627), 96.4% of branches (802 of 832) | `signoff --only coverage` at fd44e7c |
| Cells | about 50,000 (estimate); sign-off bar 1.5 x 100,000 after synthesis | 94,477 after synthesis (24,399 flip-flops), with nine macros | L36 (`make synth` at df8bdef) |
| Starting utilization | 52% | 51.9% (floorplan check, cells and taps 15,539 um2, macros 22,360 um2) | N7 |
| Region density after global placement | at most about 60% | west 24.1%, middle 36.2%, east 35.0% of the free area (36 lanes) | F2 |
| Outline | about 1.6:1, long sides north and south; die at most 77,000 um2 | die 346.1 x 217.9 um, 75,409 um2 | N7 |
| `core_clk` at SS | 888.8 ps, no violation | -34.4 ps, TNS -4,147 ps at global route (36 lanes); sign-off of the 45-lane N3: -144.2 ps | N7; N3 sign-off |
| Hold | no violation | -4.5 ps at global route (36 lanes); sign-off of the 45-lane N3: -102.3 ps on scan hops at FF | N7; N3 sign-off |
| `core_clk` skew | 80 ps | 112.1 ps at SS and 101.4 ps at FF after the tree (36 lanes); 79.8 and 71.8 ps on the 45-lane placement of N5; 134.3 and 142.5 ps extracted in N3 | N7 (`make skew`); N5; N3 |
| Clock slew | 60 ps at TT (sign-off) | 140.5 ps on 268 pins; 3 pins over (66.8 ps) after the tree, placement parasitics | N3 sign-off; N5 |
| Global-route overflow | none | 0 | N7 |
| Detailed route | clean | 44,909 markers after one pass (more passes needed hours) | N3 |
| Signal layers | M2 to M7 | M2 to M7 | N3 |
| Utilization | at most 54% (project check) | 57% at global route (36 lanes); 56.3% in N3 | N7; N3 (`check_utilization`) |
| SLVT share | at most 35% of cells | 5.6% of standard cells | N3 (`check_vt`) |
| Slew | Liberty's limits | 28,191 pins over, nearly all the `scan_enable` loads; none on the `scan_enable` tree after repair, placement parasitics | N3 sign-off; N5 |
| Static IR drop | 3% per rail | 4.04% on VDD and 3.91% on VSS, an estimate at global route with the tool's default activity; not measured by sign-off | F2 |
| Setup and hold in `shift` mode | no violation | setup met; hold as in functional mode | N3 sign-off |
| DRC, LVS | clean | DRC: 18 of 21 rules fail on the route markers; LVS: 1,851 shorts | N3 sign-off |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL; failures listed in `signoff/pending` | N3 sign-off |

Figures that rest on the fakeram models, which have a typical view only, are
estimates. Runs N6 and N7 took the 36-lane RTL with nine SRAMs to global
route. The rows of runs N3, N4 and N5 and the sign-off of N3 were measured
on the 45-lane RTL with eleven SRAMs. Runs are recorded in `runs/`.

## State

The design is not signed off. RTL freeze is declared again at commit
33c9a69, which holds 36 lanes with nine SRAMs and the register bridge that
takes either reset first. Later RTL changes need a reason from a report, a
review or a failing test, recorded in `runs/`. The lane count went from 45
to 36 because at 45 lanes the block synthesized to 103,808 cells with eleven
SRAMs against the planned 36 lanes and nine SRAMs (`runs/lanes.rst`). The
change was reviewed before its RTL and its nine findings are in the design
review. The bridge change removed the interface's rule on the order in which
the resets are released (run B1, `runs/reset_bridge.rst`).

The block decodes the downstream code: its matrix, encoder and BCH code
match GNU Radio's DVB encoders bit for bit, and the RTL matches the bit-true
model in the decoder unit testbench and the top-level testbench, which
passes every run at 36 lanes with 7,595 cycles a codeword. The sign-off rtl
check passes on a fresh synthesis since register arrays are mapped to flops
before `synth` (`runs/rtl_check.rst`).

The 36-lane design has been taken to global route twice (runs N6 and N7,
`runs/first_36_lanes.rst`) with the floorplan sized for 52% at the start of
placement, the `scan_enable` buffer tree, the split clock nets and the
second hold pass. N7 has no overflow, setup -34.4 ps and hold -4.5 ps at
global route, and a tree skew of 112.1 ps at SS. It has not been
detailed-routed, and no sign-off run has been made on the 36-lane design.
The last full `signoff run` is that of the 45-lane run N3 (SIGNOFF FAIL, 17
checks passed). The open targets and their figures are listed in
`signoff/pending`, and the run table and records are in `runs/`.

Known weaknesses:

* The register bridge now ignores the crossing request while `cfg_rst_n` is
  low, so the resets can be released in either order (run B1,
  `runs/reset_bridge.rst`). The four-state reset check of that fix ran on the
  synthesized netlist only, not on a placed netlist with scan, and it drives
  no register traffic. The top-level testbench is two-state, so in the
  `reset_sweep` run an unrequested commit shows only as a wrong decode or as
  `sc_ready` falling before the first commit.
* A random start fires some of the decoder's assertions before its reset
  arrives (6 of the first 12 seeds of the `reset_sweep` run), because they are
  gated by a reset copy that is random at time 0. The run uses seed 4, which
  passes them and is the seed that exposed the old bridge.
* Every written netlist up to run N2 had two drivers on each `scan_out`
  port, the chain's end and the tie-low buffer that held the port before
  scan. The stitch now removes that buffer, and the scan check passed with
  one driver on each port after the tree in run S2. Run N3 was laid out from
  N2's database, so its final netlist still has both drivers, and its scan
  check and sign-off structure check fail on them.
* `scan_enable` had no buffer tree up to run N4, because the port is held by
  case analysis in every repair step, and sign-off found 28,191 pins over
  the slew limit in run N3. Detailed placement now builds a tree of 1,318
  buffers (`runs/scan_enable.rst`). It has not been routed or through
  sign-off.
* The 36-lane tree misses the skew limit (112.1 ps at SS, 101.4 ps at FF in
  run N7), with a lane delay-line flop latest, although the same scripts met
  it on the 45-lane placement of run N5. Hold and tree cells take the
  36-lane placement from 51.9% to 57%.
* The layout picture writes its labels in capitals, because KLayout's
  built-in font has no lower case, so the port prefixes read `SC_`, `MAC_`
  and so on.
* Three clock pins stay at 63 to 67 ps of slew after the tree (run N5), on
  nets whose loads lie far apart.
* One detailed-route pass left 44,909 markers in run N3, mostly on M2 and M3,
  and a second pass was 10% done after 16 minutes. The placement is too
  crowded for the router at 56%, and the LVS shorts and DRC failures of N3
  come from these markers.
* The sign-off rtl check fails on the netlists of N3 and N4 (570 of 27,874
  registers in N3), because their synthesis joined the words of register
  arrays, such as the Chien search's error list, into wider words whose flops
  took the names of other RTL registers. Synthesis now maps every array to
  flops before `synth`, and the check passes on a fresh synthesis
  (`runs/rtl_check.rst`), but no layout has been built from it yet.
* Runs S2 and N4 missed hold at FF by 40 to 61 ps on the channel buffer's
  memory write data, where the delay cells cost more setup at SS than the
  pins had. The repair stage now repairs the rest with plain buffers, and
  in run N5 the write data met hold at global route (+18.2 ps), while
  register paths still miss by up to 26.2 ps and TNS at SS doubled to
  -9,240 ps. The cell area is 55% of the core, over the 54% that the
  utilization check allows.

* Four mutants survive the top-level testbench in the 36-lane mutant runs at
  fd44e7c and 1416677, with the bars met. No input at the ports reaches any of
  them:
  * `u_core.state[0]` stuck at 0 in the transfer compare of `output_done`
    makes the start state step the output pass. The decoder leaves the
    transfer state only when the output pass is done or was never started,
    so `output_go` is low throughout the start state and `output_done` holds
    either way.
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

  Assertions for the first and third reasons (no `output_go` in the start
  state, no edge read between reset and the first start state) were placed
  in a copy of the core and held in all eleven top-level runs at 1416677.
* Yosys's `clockgate` gates nothing at all when a module is only partly
  selected, so synthesis removes the MAC port slice's enables with `dffunmap`
  before the pass. The slice's registers are found by name, in synthesis and
  in `check_mac` alike.
* The top-level testbench never stalls the decoder; stalls and the freeze
  hold register are exercised only by the decoder unit testbench.
* The two parity-rearrangement codewords of the `bch` case are each tuned to
  one stuck bit (the second to a survivor of the 36-lane parity load) and are
  not a general check of that module from the ports. Its own unit testbench
  checks every output word.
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
* The east region is 47.7 um wide, for the 273 through-bus pins, and starts
  at about 38% with its memory against 53% in the other regions. Global
  placement packs cells to its density target of 60% in places, while the
  free area holds them at 33% on average.
* The static drop has only been estimated, with the tool's default activity:
  4.04% at worst on F2's global route, in the BCH decoder's XOR networks,
  although the east region has denser M5 straps (2.9% at the 99.9th
  percentile). The limit is 3%.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, structure, memories, throughput, clocking, floorplan, open items |
| `doc/interface.rst` | ports, transfers, registers, resets, outcomes of requests that meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | integration guide for the chip's top level: views, pins, clocks, resets, through bus, scan, power, memories, the two instances |
| `doc/pin_map.rst` | every pin in order along each edge (generated by `tools/make_pin_map.py`, `make pin_map`) |
| `doc/stall_broadcast.rst` | slack and reach of the decoder's stall and broadcast nets (generated by `tools/make_stall_broadcast.py`, `make stall_broadcast`) |
| `doc/release_notes.rst` | release 1.0: contents, views, what is closed and open; the figures come from the release run |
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
lock,design,bench,mutants`, the unit testbenches and the model's self-tests,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan and scan check. `.ci/run` calls it on a clean
checkout. On 15 cores with an empty HOME it took 23 minutes (at 858d0a1).

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make picture`, `make unit` (the unit benches and the model's self-test) and
`make cases` (regenerates `tests/cases/` from the model).

`make checks` runs the project's own checks of what the sign-off does not
measure, on `build/flow/6_final.odb` and a netlist written from it: a scan
shift through all 16 chains, known control outputs after the minimum resets
in either order of release,
the SLVT share, utilization and region density, the register stages of the
through bus, the slack and reach of the decoder's stall and broadcast nets,
and the reach of `mac_ready` (only the MAC port slice's registers, at most
three logic cells, no clock gate). Each has a target of its own (`make
check_scan`, `check_reset`, `check_vt`, `check_utilization`, `check_thru`,
`check_broadcast`, `check_mac`), and
`CHECKS_STAGE=3_place_detail` points them at another stage. The whole set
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
`make signoff` builds everything from synthesis to GDS, ECO included, runs
`signoff run signoff/ds_fec.toml` into `build/signoff/full`, and then
`make checks`.

A stage reruns when the content of its inputs changes, not their dates. Each
stage depends on a stamp in `build/flow/stamps/` that holds the hash of its
scripts and of the settings it takes (`ROUTE_END_ITER`, `ECO_SPEF_DIR`,
`FINAL_INPUT`), and the stamp is rewritten only when that hash changes. A
checkout laid anew over a kept build folder therefore reruns nothing, and a
changed script reruns its own stage and the stages after it. A build folder
without stamps, or one whose databases were copied in, reruns every stage
once. To adopt copied databases, make the stamps first (for example `make
build/flow/stamps/synth`) and then touch the databases in stage order.
