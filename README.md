# ds_fec: downstream demapper and LDPC/BCH decoder

`ds_fec` is the downstream forward-error-correction block of a DOCSIS 3.1
cable-modem chip, one instance per OFDM channel. It demaps equalized
subcarriers (zero-bit and 16- to 4096-QAM) to 5-bit LLRs, decodes the
downstream (16200, 14400) rate 8/9 LDPC code with layered offset min-sum over
45 lanes and five iterations, corrects up to 12 errors with the (14400, 14232)
BCH code, and streams the information bits to the MAC 64 bits a beat. It also
carries two register stages of the MAC's upstream-transmit bus. It is a flat
ASAP7 macro with eleven fakeram SRAMs, on `core_clk` (1.125 GHz) and
`cfg_clk` (200 MHz).

![Routed layout of the frozen RTL, run N3: signal wires on M2 to M7, one detailed-route pass](doc/ds_fec_routed.png)

The placement by unit is shown in `doc/ds_fec_layout.png` (run F2, 36 lanes, after global route).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 8,400 cycles per codeword | 6,087 (0 stall cycles, 0 bank conflicts) | bench `test=workload` at e19b5f2 |
| Lone codeword latency | at most 14,000 cycles (specified here) | 11,694 | bench `test=lone` at e19b5f2 |
| Through-bus latency | fixed, at most 3 cycles, equal on every bit | 2 cycles on every bit | bench `test=thru` |
| Codewords | the downstream code | equal to GNU Radio's DVB-S2 short-frame rate 8/9 encoders, BCH and LDPC | `tests/model/test_downstream_code.py` |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 (3 survivors listed below) | `signoff --only mutants` at 80418f5 |
| Coverage | 90% of lines and branches | 98.8% of lines, 96.4% of branches | `signoff --only coverage` at 80418f5 |
| Cells | about 50,000 (estimate); sign-off bar 1.5 x 100,000 after synthesis | 103,808 after synthesis | M1 |
| Starting utilization | 52% | 51.9% (36 lanes, nine memories) | F1 |
| Region density after global placement | at most about 60% | west 24.1%, middle 36.2%, east 35.0% of the free area (36 lanes) | F2 |
| Outline | about 1.6:1, long sides north and south; die at most 77,000 um2 | 341.3 x 213.3 um core, die 345.7 x 217.6 um (75,221 um2) for 36 lanes | F1 |
| `core_clk` at SS | 888.8 ps, no violation | sign-off: setup -144.2 ps (`mac_ready` into a clock-gate enable), 585 endpoints; -117.8 ps at global route with the MAC port slice; -35.0 ps at global route with 36 lanes (channel-buffer write data) | N3 sign-off; N4; F2 |
| Hold at FF | no violation | sign-off: -102.3 ps on scan hops, 803 endpoints; -61.2 ps on memory write data at global route; -32.3 ps at global route with 36 lanes (channel-buffer write data) | N3 sign-off; N4; F2 |
| `core_clk` skew | 80 ps | 134.3 ps at SS and 142.5 ps at FF on the extracted layout; 81.7 ps at SS after the tree with the new padding | N3 (`make skew`); N4 |
| Global-route overflow | none | 0 | N3 (N2's global route), N4, F2 |
| Detailed route | clean | 44,909 markers after one pass (more passes needed hours) | N3 |
| Signal layers | M2 to M7 | M2 to M7 | N3 |
| Utilization | at most 54% (project check) | 56.3%; 55% with the restitched scan | N3 (`check_utilization`); N4 |
| SLVT share | at most 35% of cells | 5.6% of standard cells | N3 (`check_vt`) |
| Slew | Liberty's limits | 28,191 pins over, nearly all the `scan_enable` loads, which have no buffer tree | N3 sign-off |
| Static IR drop | 3% per rail | not measured: the locked power table names a memory the design no longer has | N3 sign-off |
| Setup and hold in `shift` mode | no violation | setup met; hold as in functional mode | N3 sign-off |
| DRC, LVS | clean | DRC: 18 of 21 rules fail on the route markers; LVS: 1,851 shorts | N3 sign-off |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF FAIL; failures listed in `signoff/pending` | N3 sign-off |

Figures that rest on the fakeram models, which have a typical view only, are
estimates. Runs are recorded in `runs/`.

## State

RTL freeze is declared at commit 1602f4c. Later RTL changes need a reason
from a report, a review or a failing test, recorded in `runs/`. One has been
made since: a register slice at the MAC port (run M1), because `mac_ready`
failed setup by 160.4 ps in run N2. It has been simulated, synthesized and
taken to global route (run N4), not routed in detail.

The block decodes the downstream code: its matrix, encoder and BCH code
match GNU Radio's DVB encoders bit for bit, and the RTL matches the bit-true
model in the decoder unit testbench and the top-level testbench. The design
is not signed off. The frozen RTL has been through every stage to GDS (run
N3, on N2's global route), but its detailed route was stopped after one pass
with 44,909 markers, since further passes needed hours. A full `signoff run`
on that GDS, in both modes, passed 17 checks (design, size, bench, coverage,
mutants, gatesim, equiv, crossings, placement, grid, macros, corners,
parasitics, sdc, constrained, exceptions and goals) and failed structure,
rtl, routing, lvs, drc, electrical, slack and clocks; power and IR stopped
on the locked power table. Run N4 then took the MAC port slice, the scan
chains restitched in clock-tree order and the corrected leaf padding to
global route, with skew at the tree down from 107.7 to 81.7 ps and TNS from
-21,784 to -4,189 ps. The open targets and their figures are listed in
`signoff/pending`; the run table and records are in `runs/`.

Known weaknesses:

* At the minimum reset lengths of the interface description, with both pins
  released at once, the core domain left reset before the register domain
  entered it, and the register bridge sampled an uninitialised request:
  `sc_ready` went unknown in the four-state check on the placed netlist
  (`make check_reset`). The interface description now requires `core_rst_n`
  to be released no earlier than `cfg_rst_n` at power-up, as the top-level
  testbench already did, and the check holds `core_rst_n` until that edge. The
  bridge is unchanged, so a top that breaks the rule can still start with a
  spurious register commit.
* Every written netlist up to run N2 had two drivers on each `scan_out`
  port, the chain's end and the tie-low buffer that held the port before
  scan. The stitch now removes that buffer, and the scan check passed with
  one driver on each port after the tree in run S2. Run N3 was laid out from
  N2's database, so its final netlist still has both drivers, and its scan
  check and sign-off structure check fail on them.
* `scan_enable` reaches 28,085 scan-flop pins with no buffer tree, because
  the port is held by case analysis in every repair step. Sign-off found
  28,191 pins over the slew limit in run N3, nearly all of them these.
* One detailed-route pass left 44,909 markers in run N3, mostly on M2 and M3,
  and a second pass was 10% done after 16 minutes. The placement is too
  crowded for the router at 56%, and the LVS shorts and DRC failures of N3
  come from these markers.
* The sign-off rtl check left 570 registers of N3's netlist unequal to the
  RTL and 255 registers without a partner on one side, most in the BCH
  Chien search and error list, while equiv (netlist against synthesis) and
  gatesim pass. The cause has not been found.
* After the tree, runs S2 and N4 still miss hold at FF by 40 to 61 ps on the
  channel buffer's memory write data, where hold repair stops (RSZ-0064).
  Their cell area is 55% of the core, over the 54% that the utilization check
  allows.
* The locked power table lists `fakeram7_256x32`, which the design no longer
  has, so sign-off's power and IR checks stop before they start.

* Three mutants survive the top-level testbench with the bars met: one bit of
  the demapper's axis-bit compare (it selects only a slot that no 3-bit axis
  fills), the sign-memory control's reset copy stuck at 0 (every decode passes
  through the start state, which sets the same value), and one lane group's
  freeze stuck at 0 (the committed schedule never stalls, so only the decoder
  unit testbench, with its test schedules, shows it).
* Yosys's `clockgate` gates nothing at all when a module is only partly
  selected, so synthesis removes the MAC port slice's enables with `dffunmap`
  before the pass. The slice's registers are found by name, in synthesis and
  in `check_mac` alike.
* The top-level testbench never stalls the decoder; stalls and the freeze
  hold register are exercised only by the decoder unit testbench.
* The parity-rearrangement test in the `bch` case is tuned to one stuck bit
  and is not a general check of that module from the ports; its own unit
  testbench checks every output word.
* Verilator 5.046 reads a part-select with a negative start, as Yosys writes a
  variable part-select write, as if it started at 0. The decoder writes its
  sign word through constant part-selects to avoid this.
* LANES = 40 is simulated in the decoder and parity-load unit testbenches only
  (`runs/lanes.rst`).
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
shift through all 16 chains, known control outputs after the minimum resets,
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
and SDC in `build/flow/views/`). `make skew` checks `core_clk` skew at the
flops at SS and FF (`SKEW_INPUT`, `SKEW_SPEF`, `SKEW_LIMIT`, default 80 ps).
`make signoff` builds everything from synthesis to GDS, ECO included, runs
`signoff run signoff/ds_fec.toml` into `build/signoff/full`, and then
`make checks`.
