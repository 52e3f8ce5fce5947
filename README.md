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

FIGURES_TABLE

The figures come from commit FIGURES_COMMIT. Figures that rest on the fakeram
models, which have a typical view only, are estimates.

## State

STATE_TEXT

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
calls it on a clean checkout.

Other targets: `make synth`, `make floorplan`, `make place`, `make check`,
`make picture`, `make unit` (the unit benches and the model's self-test) and
`make cases` (regenerates `tests/cases/` from the model).
