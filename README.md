# ds_fec: downstream demapper and LDPC/BCH decoder

`ds_fec` is the downstream forward-error-correction block of a DOCSIS 3.1
cable-modem chip, one instance per OFDM channel. It demaps equalized
subcarriers (zero-bit and 16- to 4096-QAM) to 5-bit LLRs, decodes the
(16200, 14400) LDPC code with layered offset min-sum over 45 lanes and five
iterations, corrects up to 12 errors with the (14400, 14232) BCH code, and
streams the information bits to the MAC 64 bits a beat. It also carries two
register stages of the MAC's upstream-transmit bus. It is a flat ASAP7 macro
with twelve fakeram SRAMs, on `core_clk` (1.125 GHz) and `cfg_clk` (200 MHz).

![Placed layout](doc/ds_fec_placed.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` at SS, placed | 888.8 ps, WNS within about 45 ps before sign-off | WNS +2.1 ps, TNS 0 after placement repair; -59.1 ps before it | P6, `runs/placement.rst` |
| `core_clk` at SS, global route | as above | WNS -56.0 ps with propagated clocks; the reset input bound -157.1 ps | R1, `runs/routing.rst` |
| Throughput, sustained workload | at most 8,400 cycles per codeword | 7,253 (0 stall cycles, 0 bank conflicts) | bench `test=workload` |
| Lone codeword latency | at most 14,000 cycles (specified here) | 12,899 | bench `test=lone` |
| Through-bus latency | fixed, at most 3 cycles, equal on every bit | 2 cycles on every bit | bench `test=thru` |
| SLVT share | at most 35% of cells | 7.5% after synthesis | P1 |
| Starting utilization | 52% | 50.1% after global placement | P6 |
| Region density after global placement | at most about 60% | west 26.5%, middle 37.4%, east 25.2% | P6 |
| Outline | about 1.6:1, long sides north and south | 359.5 x 224.6 um core | P1 |
| Cells | about 50,000 (estimate) | 98,400 after synthesis, 107,004 placed | P6 |
| Signal layers | M1 to M7 | M2 to M7, global route without overflow | R1, `runs/routing.rst` |
| `core_clk` skew | 80 ps | 49.9 ps at SS, 58.3 ps at FF after the tree (placement parasitics); not measured after routing | C1, `runs/clock_tree.rst` |
| Hold at FF | no violation | -30.9 ps at global route, after 5,504 hold buffers | C1, R1 |
| Static IR drop | 3% per rail | not measured | |
| Setup and hold in `shift` mode | no violation | not measured | |
| Mutants | 26 of 30 and 14 of 20 caught | bars met, 6 survivors listed below | `signoff --only mutants` |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage` at 299830f |

The figures come from commit af05907 (placement) and the head of main (benches). Figures that rest on the fakeram
models, which have a typical view only, are estimates.

## State

The RTL, the model, the testbench and the flow scripts from synthesis to
GDS, hand-off views and `make signoff` are in place. The design has been
taken through the clock tree, hold repair and global routing (runs C1 and
R1). It is not signed off: setup misses by 56 ps at global route, hold at FF
by 31 ps, the reset input bound cannot be met as constrained, and detailed
routing, the GDS and a full `signoff run` had not finished when this was
written (see `runs/routing.rst`).

Known weaknesses:

* Six mutants survive the benches (the bars are met): a stuck bit of the
  decoder's `TRANSFER` state in the output-done logic, one bit of the
  demapper's axis-bit compare, an inverted lane loop value in the output
  pass's block count, the profile memory's high-macro enable stuck at 1, the
  sign-memory control's reset copy stuck at 0, and one lane group's freeze
  stuck at 0. Each needs a better test.
* Wrong check-message signs from the second iteration on showed in only one
  codeword of the top-level testbench (the marginal shortened case). The
  decoder's unit testbench catches them at once by its bit-exact APP check.
* Verilator 5.046 reads a part-select with a negative start, as Yosys writes a
  variable part-select write, as if it started at 0. The decoder writes its
  sign word through constant part-selects to avoid this.
* The LANES = 40 configuration is elaborated but not simulated
  (`runs/lanes.rst`).
* The positions of the absent bits, the constellation mappings and the BCH
  generator are not confirmed against the DOCSIS 3.1 Physical Layer
  Specification (see the specification's open items).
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
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Test command

```
make ci
```

This runs the testbench through `signoff run signoff/ds_fec.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan and scan check. `.ci/run`
calls it on a clean checkout. On 15 cores with an empty HOME it took 18
minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make picture`, `make unit` (the unit benches and the model's self-test) and
`make cases` (regenerates `tests/cases/` from the model).

The layout targets follow the stages: `make cts` (tree, padding and repair),
`make grt`, `make route`, `make fill`, `make eco`, `make final`, `make gds`
and `make views` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF
and SDC in `build/flow/views/`). `make skew` checks `core_clk` skew at the
flops at SS and FF (`SKEW_INPUT`, `SKEW_SPEF`, `SKEW_LIMIT`, default 80 ps).
`make signoff` builds everything from synthesis to GDS, ECO included, runs
`signoff run signoff/ds_fec.toml` into `build/signoff/full`, and then
`make checks`.
