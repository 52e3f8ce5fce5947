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

![Layout of the frozen RTL after global route, run N2: cells by unit, SRAMs in brown](doc/ds_fec_layout.png)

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
| Starting utilization | 52% | 50.1% after global placement | N1 |
| Region density after global placement | at most about 60% | west 26.8%, middle 37.8%, east 26.7% | N1 |
| Outline | about 1.6:1, long sides north and south | 359.5 x 224.6 um core | P1 |
| `core_clk` at SS | 888.8 ps, no violation | WNS -160.4 ps (port path), -27.5 ps on register paths, after global route; the port path is changed in M1, not yet laid out | N2 |
| Hold at FF | no violation | WNS -88.9 ps on scan-shift hops after global route | N2 |
| `core_clk` skew | 80 ps | 107.7 ps at SS after global route | N2 |
| Global-route overflow | none | 0 | N2 |
| Signal layers | M2 to M7 | M2 to M7 | N2 |
| Earlier RTL (upstream code), tree and global route | as above | skew 49.9 ps at SS after the tree; WNS -56.0 ps, hold -30.9 ps at global route | C1, R1, `runs/clock_tree.rst`, `runs/routing.rst` |
| SLVT share | at most 35% of cells | not measured on the frozen RTL | |
| Static IR drop | 3% per rail | not measured | |
| Setup and hold in `shift` mode | no violation | not measured | |
| DRC, LVS, full `signoff run` | SIGNOFF PASS | not run: no routed GDS of the frozen RTL yet | |

Figures that rest on the fakeram models, which have a typical view only, are
estimates. Runs are recorded in `runs/`.

## State

RTL freeze is declared at commit 1602f4c. Later RTL changes need a reason
from a report, a review or a failing test, recorded in `runs/`. One has been
made since: a register slice at the MAC port (run M1), because `mac_ready`
failed setup by 160.4 ps in run N2. It has been simulated and synthesized,
not laid out.

The block decodes the downstream code: its matrix, encoder and BCH code
match GNU Radio's DVB encoders bit for bit, and the RTL matches the bit-true
model in the decoder unit testbench and the top-level testbench. The design
is not signed off. The flow's scripts are written from synthesis to GDS,
hand-off views and `make signoff`. The frozen RTL has been through synthesis,
placement, the clock tree and global routing (run N2), and the earlier RTL of
the upstream code through the tree, global routing and into detailed routing
(runs C1 and R1). Detailed routing, fill, GDS, the ECO stage and a full
`signoff run` of the frozen RTL are open. The open targets and their figures
are listed in `signoff/pending`.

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
  one driver on each port after the tree in run S2. It has not been run on a
  final netlist.
* After the tree, run S2 still misses hold at FF by 40.8 ps on the channel
  buffer's memory inputs. Its cell area is 55% of the core by
  `report_design_area`, over the 54% that the utilization check allows. The
  check itself was not run on S2.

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
* The east region is 61.7 um wide, not the plan's 39 um, to fit the 273
  through-bus pins, and the core is 359.5 x 224.6 um, not 338 x 211 um.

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
