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

![Final layout of the 36-lane RTL, run N12, drawn by make picture: the nine memories in brown with their names, input unit green, decoder blue, BCH and MAC port purple, registers orange, through bus red in its outlined column, other logic grey, and the ports at the die edges labelled by interface](doc/ds_fec_layout.png)

The M5 to M7 signal wires of N13's routed GDS, with the nine memories
outlined and named, are shown in `doc/ds_fec_routed.png` (`make
picture_routed PAGE_RUN=N13`). Run N13 has N12's placement and wires, with
193 cells swapped to another threshold-voltage flavour, so both pictures
show it. Both show release 1.2, whose demapper computes the simplified soft
bits; the max-log RTL of 2af57cd is routed in runs N16 and E16, which are not released.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | at most 8,400 cycles per codeword | 7,595 (0 stall cycles, 0 bank conflicts) | bench `test=workload` at df8bdef |
| Lone codeword latency | at most 14,000 cycles (specified here) | 13,263 (13,266 with the 10-stage demapper of release 1.2) | bench `test=lone` at 2af57cd |
| Through-bus latency | fixed, at most 3 cycles, equal on every bit | 2 cycles on every bit | bench `test=reset_ports`, which ends with the through-bus test (`test=thru` alone runs it too) |
| Codewords | the downstream code | equal to GNU Radio's DVB-S2 short-frame rate 8/9 encoders, BCH and LDPC | `tests/model/test_downstream_code.py` |
| Soft bits | max-log, scaled, rounded to nearest, saturated to 5 bits | equal to the model's search over the levels for every 12-bit amplitude of both axes of every loading code at 15 reliabilities (17,723,880 LLRs, 0 mismatches) | input unit testbench at 2af57cd |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 (3 survivors listed below) | `signoff --only mutants` at 2af57cd |
| Coverage | 90% of lines and branches | 99.3% of lines (1,671 of 1,683), 97.9% of branches (826 of 844) | `signoff --only coverage` at 2af57cd |
| Cells | about 50,000 (estimate); sign-off bar 1.5 x 100,000 after synthesis | 95,826 after synthesis (24,393 scan flops after the swap), with nine macros; 95,817 by sign-off's count; 99,210 with the max-log demapper of 2af57cd (24,279 flops) | N12 (`make synth` at 4155d92); N15 and N16 |
| Starting utilization | 52% | 51.95% at the start of placement (cells after scan, taps and macros over the core), within the 0.14 points that whole rows and sites give; 51.88% with the max-log demapper | N13 (`check_utilization`, N12's floorplan); N15 |
| Region density after global placement | at most about 60% | west 24.1%, middle 36.2%, east 35.0% of the free area (36 lanes) | F2 |
| Outline | about 1.6:1, long sides north and south; die at most 77,000 um2 | die 346.1 x 217.9 um, 75,409 um2; with the max-log demapper of 2af57cd the floorplan stage gives 347.8 x 219.0 um, 76,161 um2 | N12's floorplan; DM3 and N15 (`runs/closure_n15.rst`) |
| `core_clk` at SS | 888.8 ps, no violation | sign-off: met at every corner, both modes (+3.0 ps at SS, on the through bus's first stage; +121.3 ps at TT, +176.3 ps at FF); +10.1 ps on the flow's extraction | N13 sign-off; N13 (final stage) |
| Hold | no violation | sign-off: met at SS, TT and FF in both modes (+5.0 ps at SS, +10.9 ps at TT, +2.3 ps at FF) | N13 sign-off |
| `core_clk` skew | 80 ps | 69.9 ps at SS and 71.8 ps at FF extracted, after 39 clock buffers were swapped to SL (SS 96.8 ps and FF 83.3 ps before); RTL of 98b170c: 70.0 ps at SS and 67.5 ps at FF after 21 swaps (92.1 and 76.2 ps before) | N13 (`make skew`); N17 (`check_skew`) |
| Clock slew | 60 ps at TT (sign-off) | 47.9 ps, the worst clock pin (the clocks check passes) | N13 sign-off |
| Global-route overflow | none | 0; max-log RTL: 0 | N12 (N13 is N12's route); N16 |
| Detailed route | clean | 0 markers after seven passes (1 h 43 min on 10 threads, 44.2 GB); sign-off's routing check passes; max-log RTL: 0 markers after eight passes (2 h 15 min, 42.2 GB) | N12; N13 sign-off; N16 |
| Signal layers | M2 to M7 | M2 to M7 | N12 |
| Utilization of the final layout | reported (tree, hold and repair cells go into the whitespace) | 57.1% (3,733 um2 of clock, hold, repair, port, scan-enable and tie cells on top of the start) | N13 (`check_utilization`) |
| SLVT share | at most 35% of cells | 6.8% of standard cells (8,133 of 119,194) | N13 (`check_vt`) |
| Slew | Liberty's limits | no pin over the slew or capacitance limit at any corner in either mode | N13 sign-off |
| Static IR drop | 3% per rail | VDD 1.32%, VSS 1.32% (static, ideal supplies on the M7 pins; an estimate) | N13 sign-off |
| Workload power | reported | 150.11 mW (an estimate: the memories' power is the specification's) | N13 sign-off |
| Setup and hold in `shift` mode | no violation | setup and hold met (hold as in functional mode) | N13 sign-off |
| DRC, LVS | clean | DRC passes on the window sample (154 of 770 windows); LVS passes (the kit has no LVS deck; metal traced to the cells' pins, 0 shorts, 0 of 120,186 nets open) | N13 sign-off |
| Views | built and checked | `VIEWS CHECK PASS`: LEF 819 pins, netlist 36 ports, Liberty 84 figures a corner at SS, TT and FF (largest difference 4.75 ps, `sc_ready` at SS) | N13 (`make views_check`) |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record | N13 sign-off (`make signoff` from a clean checkout of 59ca325) |
Figures that rest on the fakeram models, which have a typical view only, are
estimates. Run N8 is the 36-lane RTL of 33c9a69 laid out with the flow of
4d4c117. Run N9 takes N8's detailed route and fill through the ECO and final
stages of 318ec7f (132 threshold-voltage swaps, no place or wire changed).
Run N10 takes N8's clock tree through the global-route stage of 585a983
(tie nets split, slew and capacitance repaired, room for hold at the
memories' inputs and the scan hops between clock leaves), a new detailed
route, the ECO and the final stage (`runs/closure_n10.rst`). Run N11 takes
N10's detailed route and fill through the ECO and final stages of 41cc984
(148 threshold-voltage swaps, 11 of them clock buffers, no place or wire
changed), and its sign-off is `make signoff` from a clean checkout of
41cc984 (`runs/closure_n11.rst`). Run N12 is the RTL of 4155d92, with the
MAC slice's depth fix, laid out from synthesis with the flow of f1007e2,
which differs from N11's only in ending the global route with a full
route (`runs/closure_n12.rst`); its sign-off is `make signoff` from a clean
checkout of d9168c7. Run N13 takes N12's detailed route and fill through
the ECO and final stages of 59ca325, whose skew step reads each corner on
its own (193 threshold-voltage swaps, 39 of them clock buffers, no place or
wire changed); its sign-off is `make signoff` from a clean checkout of
59ca325 (`runs/closure_n13.rst`). Runs are recorded in `runs/`.

## State

The design is not signed off at its present RTL and flow. The RTL of
98b170c closes the subcarrier port one edge ahead of the core reset copies,
so that no subcarrier is taken at an edge at which the core domain is in
reset. It is the only RTL change since the freeze at 2af57cd, and its reason
is the testbench run `reset_ports`, which fails without it
(`runs/reset_ports.rst`). Run N17, `make signoff` from a clean checkout of
98b170c with an empty build folder, gave `SIGNOFF PASS ds_fec: 27 passed`
(setup +10.6 ps at SS, hold +5.2 ps at FF, IR drop VDD 1.87% and VSS
1.85%, 151.14 mW, estimates where the memories count). Its `make checks` passes
every check but `check_utilization`, whose start of placement was 51.86%
against 52% within 0.14 points; since 3b36472 the floorplan rounds the core
to the nearest whole rows and sites (51.99% on N17's synthesis), which
changes the layout from the floorplan on. `core_clk` skew on N17's
extracted layout is 70.0 ps at SS and 67.5 ps at FF (`check_skew`, now part
of `make checks` and so of `make signoff`). The sign-off of the present
commit needs a new run from a clean checkout.

Since release 1.2 the
demapper computes max-log soft bits, as the requirements (Function,
Demapper) ask, in place of the simplified Gray PAM form, which differed in
the outer regions of every order (`runs/maxlog_demapper.rst`, `runs/soft_bits.rst`).
This functional change is made in the RTL itself and laid out again from
synthesis, since the outline, the pins and the demapper's pipeline all
change. RTL freeze is declared again at commit 2af57cd, with that reason.
The change was reviewed before its RTL (design review D1 to D4), and its
first version was cut from 1,603 to 1,132 um2 (demapper alone) so that the
die stays within the 77,000 um2 goal (76,161 um2 at the floorplan stage).
Run N14 laid out the demapper of b52ab37, one commit before the freeze,
to global route with the flow of 38c88f0 (no overflow, setup -43.09 ps at
SS on through-bus inputs, hold -9.51 ps at FF on memory write data), and
the flow was changed after it (the repair order of run G2, the through
bus's first-stage lead taken out; `runs/maxlog_demapper.rst`). Run N15,
`make signoff` from a clean checkout of 94f7ad1 with an empty build
folder, was stopped in the detailed route: its global route left seven
leaf-buffer inputs of `core_clk` over the slew limit (up to 392.3 ps at FF,
limit 320 ps), all on the net that fed the buffer at `u_core.u_magnitude`'s
clock pin, which no later step mends. Since 27831c1 the tree stage puts each
memory's clock buffer beside the leaf buffer that it hangs from, and the
global-route stage stops on any clock pin over its limit (run G15 shows it
stopping on N15's tree). Run F15 took N15's placement through the fixed
tree with no clock pin within the slew margin at global route (worst
176.8 ps), no overflow, setup -32.75 ps on a through-bus input and hold
+8.24 ps there, and a detailed route with no marker. Its ECO stage stopped
on one through-bus input, `u_thru.stage1_data[46]`, at -6.23 ps of setup at
SS, once the swaps that changed a cell's size were undone
(`runs/closure_n15.rst`). Those inputs carried whole HB4xp67 delay cells
from the hold repairs (+52 ps of hold at FF against -28 ps of setup at SS on
`stage1_data[72]` at global route). Since 582dea3 the global-route stage
trims the delay cells on every path under 15 ps of setup back to 10 ps of
hold (`flow/scripts/hold_trim.tcl`; on F15's global route, run T15, worst
setup -32.75 to -0.21 ps with hold unchanged at +8.24 ps). Run N16, `make
signoff` from a clean checkout of 582dea3 with an empty build folder at the
pinned thread counts, was meant as release 1.3's run: its global route ended
with no overflow, setup -5.03 ps and hold +8.98 ps, and its detailed route
with no marker, but its ECO stage stopped on one memory input,
`u_core.u_sign.u_ram.u_macro/wd_in[181]`, at -0.01 ps of hold at FF, whose
path cells were all at the slowest flavour while the memory's clock buffer
drove 26 fF with 86 ps of delay. Since 0b1d70e the ECO swaps such a
memory's clock buffer to the fastest flavour; run E16, N16's filled layout
through the ECO of 0b1d70e, passed the ECO's check in all six sessions
(setup +2.19 ps at SS, hold +3.37 ps at FF; `runs/closure_n16.rst`).
`make signoff` on E16's build folder (the final stage and GDS of
0b1d70e, then the sign-off) gave `SIGNOFF PASS ds_fec: 27 passed` (not
applicable: lock, since that checkout has no lock folder beside it, frozen,
antenna, rebuilt, levels, faults, record): setup +2.2 ps at SS, +126.3 ps
at TT, +183.7 ps at FF, hold +12.5, +12.3 and +3.4 ps, static IR drop
VDD 2.21% and VSS 2.76% (limit 3%), 150.99 mW on the workload (estimates),
and `make skew` reads 67.3 ps at SS and 61.3 ps at FF. `make checks` on
E16 passes scan, reset, SLVT (7.3%), utilization (51.88% at the start,
57.3% final), through bus and broadcast, and fails `check_mac`: 18
`mac_data` registers have four logic cells after `mac_ready` where the
specification allows three, already in the synthesis netlist of 2af57cd
(release 1.2's had at most two). E16 is not a release run, since its build folder holds
N16's stages before the ECO, so no signed layout of the max-log RTL from an
empty build folder exists yet, and release 1.2 (the simplified demapper)
is the last released layout.

Release 1.2's SIGNOFF PASS holds for the build folder that runs N12 and N13
made, not for what its commit rebuilds. `make signoff THREADS=10` from a
clean checkout of cf12227 with an empty build folder, on another machine of
the same kind, diverged from N12 at global route (4,065 cells added or
changed against 4,028, since no stage's thread count was pinned), and its
ECO left one pin over the slew limit and went on. Its sign-off ended:

```
fail slew/func/SS: 1 pins over; worst _102567_/C 0.3228 ns (at most 0.32)
SIGNOFF FAIL ds_fec (not signed off): 26 passed; failed: electrical
```

That miss stands in `signoff/pending` (row `rebuild`) until a release run
from an empty build folder passes with the fixed flow. The flow now:

* pins each stage's thread count in the Makefile and hashes it into the
  stage's stamp (`runs/threads_slew.rst`). The detailed route runs on 10
  threads; about 41 GB of its peak is the design's on any count, so CI
  (6.1 GB at its peak) must not run beside it;
* repairs slew to 59% and capacitance to 80% of their limits at global
  route, from the largest rise between that stage's estimate and the
  extraction on N12 (+69.4% and +24.5%), before setup repair, again before
  hold repair, and in up to three rounds after the final route; on N12's
  tree (run G3, the stage as it stands) no data pin is left within the
  margin and hold ends at +10.0 ps (N12: -3.1 ps), with setup -24.5 ps
  (N12: -25.6 ps) and 1,918 more cells added or changed, 145 um2
  (`runs/threads_slew.rst`);
* stops the ECO stage on any setup, hold, slew or capacitance violation
  left at SS, TT or FF in either mode on its own extraction, one corner and
  mode a session (it fails on N13's filled layout before the swaps and
  passes after them, runs E1, E2 and N13d in `runs/eco_check.rst`), and
  keeps the delay cells with under 45 ps of hold out of the ECO's setup
  step, which had swapped one for a BUFx4 (run N13c);
* reads the constraints again after the parasitics in the ECO and final
  stages, and the final stage then agrees with sign-off within 2.0 ps at
  SS, TT and FF on N13's layout (run N13b, `runs/eco_check.rst`; it read
  -13.85 ps of hold at FF on the through bus before, where sign-off finds
  +6.1 ps on that pin);
* judges utilization at the start of placement against the specification's
  52%, in `check_utilization` and in CI's floorplan check
  (`runs/utilization_check.rst`);
* puts each memory's clock buffer beside the leaf buffer whose input net it
  hangs from, so that the wire to the memory is the buffer's own net, and
  stops the global-route stage on any clock pin over its slew or
  capacitance limit (runs N15, G15 and F15, `runs/closure_n15.rst`);
* undoes every ECO setup swap that changes a cell's size, which the filled
  layout cannot take (run F15);
* trims the delay cells on every path under 15 ps of setup at global route
  back to 10 ps of hold (run T15, `runs/closure_n16.rst`);
* swaps a memory's clock buffer to the fastest flavour in the ECO where a
  memory input stays under 5 ps of hold after the hold step (run E16).

`make signoff` from a clean checkout of 59ca325 (run N13) gives SIGNOFF
PASS on the kept build folder, and `make checks` on N13's final layout
passes all seven checks since the utilization check judges the start of
placement against the specification's 52% (51.95%; the final layout is at
57.1%, `runs/utilization_check.rst`). `make
skew` passes at SS and FF since the ECO's skew step reads each corner
(`runs/closure_n13.rst`). Release 1.2 is run N13's layout (tag `1.2`); `signoff run --release` on
the sign-off's checkout and build gives SIGNOFF PASS (29 passed). Release 1.1 is run N11's layout
(tag `1.1`, the RTL before the MAC slice fix); release 1.0 was commit
da42b29 (run N9). The last full sign-off of a released layout is that of run N13 at 59ca325; the last full sign-off is E16's (the max-log RTL, not released, above). Release 1.2's RTL
froze at commit 4155d92: the RTL of 33c9a69 (36 lanes with nine SRAMs and
the register bridge that takes either reset first) with the MAC port
slice's depth fix merged, whose reason is `check_mac` failing on the
layouts of N8 to N11 (record M2 in `runs/mac_port.rst`). The present
freeze is at 2af57cd (above). Later RTL changes need a reason from a
report, a review or a failing test, recorded in `runs/`.
The lane count went from 45 to 36 because at 45 lanes the block
synthesized to 103,808 cells with eleven SRAMs against the planned 36
lanes and nine SRAMs (`runs/lanes.rst`). The change was reviewed before
its RTL and its nine findings are in the design review. The bridge change
removed the interface's rule on the order in which the resets are
released (run B1, `runs/reset_bridge.rst`).

The block decodes the downstream code: its matrix, encoder and BCH code
match GNU Radio's DVB encoders bit for bit, and the RTL matches the bit-true
model in the decoder unit testbench and the top-level testbench, which
passes every run at 36 lanes with 7,595 cycles a codeword. The sign-off rtl
check passes on a fresh synthesis since register arrays are mapped to flops
before `synth` (`runs/rtl_check.rst`).

The last full sign-off of a released layout is that of run N13, `make signoff` from a clean
checkout of 59ca325 (8 threads): SIGNOFF PASS, 28 checks passed (not
applicable: frozen, antenna, rebuilt, levels, faults, and record, since the
run wrote its figures), in 62 minutes. Setup is met at every corner in both
modes (+3.0 ps at SS, on a through-bus input), hold too (+5.0 ps at SS,
+10.9 ps at TT, +2.3 ps at FF), no pin is over a slew or capacitance limit,
and routing, LVS, DRC on its window sample, the grid, parasitics, IR drop
(VDD 1.32%, VSS 1.32%), clocks and power (150.11 mW) pass. Run N12 took
the merged RTL through every stage: the global route ended without
overflow after the stage's new full route and the detailed route ended with
no marker after seven passes. Run N13's ECO on N12's filled layout swapped
193 cells between threshold-voltage flavours (39 clock buffers for skew at
both corners, 56 for setup, 11 slew drivers, 88 for hold), and `make skew`
on its extracted final layout reads 69.9 ps at SS and 71.8 ps at FF (N12:
83.3 ps at FF). `make checks` on N13's final layout: scan (16 chains,
24,393 flops), reset (three power-up orders, 9 control outputs known), SLVT
(6.8%), through bus (273 bits, two stages), broadcast (458 nets, worst
+18.1 ps at `u_core.u_output.offset`) and `check_mac` (at most two logic
cells after `mac_ready`) pass (`runs/closure_n13.rst`), and utilization
passes with the corrected check (51.95% at the start of placement, 57.1%
final; `make checks` gave CHECKS PASS, `runs/utilization_check.rst`).

Known weaknesses:

* The register bridge ignores the crossing request while `cfg_rst_n` is
  low, so the resets can be released in either order (run B1,
  `runs/reset_bridge.rst`). The four-state reset check passes on N13's final
  netlist with scan, but it drives no register traffic. The top-level
  testbench is two-state, so in the `reset_sweep` run an unrequested commit
  shows only as a wrong decode or as `sc_ready` falling before the first
  commit.
* A random start fires some of the decoder's assertions before its reset
  arrives (6 of the first 12 seeds of the `reset_sweep` run), because they are
  gated by a reset copy that is random at time 0. The run uses seed 4, which
  passes them and is the seed that exposed the old bridge.
* The scan check passes on N13's final netlist (16 chains, 24,393 flops,
  one driver on each `scan_out`).
* `scan_enable` is driven by a tree of 1,302 buffers built in detailed
  placement (`runs/scan_enable.rst`; N12's placement, used by N13). Its slew
  at sign-off is in the table's slew row.
* `core_clk` skew on N13's extracted layout is 69.9 ps at SS and 71.8 ps
  at FF (`make skew`). It rests on the ECO's swaps of 39 clock buffers to
  SL, chosen on the ECO's extraction one corner at a time; before them the
  skew was 96.8 ps at SS and 83.3 ps at FF. The FF-late registers are the
  delay registers of lanes 4 to 6 under six leaves of one clock gate, which
  are near the latest at SS too; the input of one of those leaves has the
  block's worst slew at TT and FF (285 ps at FF, limit 320 ps). On N11's
  layout the estimate at global route and the extraction agreed on skew
  within 0.8 ps (89.8 and 90.6 ps at SS) and the placement estimate read
  78.1 ps, while both estimates put every register 30 to 54 ps later on
  average than the extraction (`runs/closure_n12.rst`).
* Clock, hold and repair cells take the placement from 51.95% to 57.1%.
  Until this release the utilization check held the final layout to 54%,
  an allowance that the specification no longer plans, and three attempts
  at a smaller tree on N12's placement did not reach it
  (`runs/closure_n13.rst`). The check now judges the start of placement
  and reports the final figure (`runs/utilization_check.rst`).
* The stages before detailed routing still read the constraints before
  their parasitics estimate. The ECO and final stages read them again after
  the SPEF, and on N13's layout the final stage agrees with sign-off within
  2.0 ps (run N13b). With three corners in one session the final stage
  picks the port budgets' reference across all corners (1.7 ps of setup at
  SS) and OpenSTA times one lane path at FF through the other output edge
  (+4.26 against +2.26 ps of hold), so the ECO's own check times one corner
  a session; the ECO still chooses its swaps with three corners loaded.
* The ECO's setup step swaps cells of the same footprint between functions
  as well as flavours (HB4xp67 to BUFx4, 15 times in N13). Delay cells with
  under 45 ps of hold are kept out of it since run N13d.
* The layout picture writes its labels in capitals, because KLayout's
  built-in font has no lower case, so the port prefixes read `SC_`, `MAC_`
  and so on.
* The ECO stage swaps threshold-voltage flavours only, chosen on extracted
  parasitics in one session and applied to the filled database in another
  (run N9). An ECO on N8's layout that inserted 383 hold buffers and 6
  clock pads and routed their 1,046 nets again did not converge (each
  router pass took 39 minutes over the whole block, and the third stopped
  on a pin without access point, DRT-1231), and on N10's layout three
  delay cells with the guides of all other nets cleared again took the
  router over the whole block. A layout that the swaps cannot mend needs
  its repairs before detailed routing.
* A rebuild at the pinned thread counts is not exact in every stage: from
  the same global placement, N16's detailed placement (8 threads) mirrored
  39,928 cells where N15's mirrored 39,929, and the global route's first
  slew repair then found 1,152 violations against F15's 1,151
  (`runs/closure_n16.rst`). The cause was not looked for.
* The memories' write-data pins lose about 15 ps of hold from the global
  route's estimate to the extraction (the sign memory's in N16), where
  their paths have over 600 ps of setup. Hold repair at global route gives
  them the same 10 ps margin as other pins; the ECO mends what is left by
  flavour swaps, the memory's clock buffer included since 0b1d70e.
* `check_mac` failed on the synthesis of 2af57cd (18 `mac_data`
  registers with four logic cells after `mac_ready`, limit three; run E16,
  `runs/closure_n16.rst`) and passes on that of 98b170c and on N17's final
  layout (at most three). The MAC port slice's RTL is that of release 1.2
  in both; the mapper's choice was not traced, so another synthesis can
  give four again.
* The worst static drop of E16's sign-off is 2.76% on VSS against 1.32% in
  N13, with the same grid and a similar average drop; where the worst node
  lies was not looked at.
* The tie nets are split at global route since N10 (45 tie cells, loads
  within 10 um sharing one); `repair_tie_fanout` stops on this database
  with a floating-point exception in the placer's legality check.
* The sign-off rtl check passes on N13's final netlist, since synthesis maps
  every register array to flops before `synth` (`runs/rtl_check.rst`).
* `check_mac` failed on N8 to N11: each of the 14 `mac_info_bits` registers
  had four logic cells after `mac_ready` (NOR2 for the port's open term,
  AO21 for the load, NAND2 and OA211 for the hold mux and the synchronous
  reset), where the specification allows three, because the mapper folded
  `mac_ready` into the register enable. Since 4155d92 every slice register
  that `mac_ready` reaches selects between a taken and a held next value,
  both computed from registered state and kept through synthesis; the
  change was proven equivalent to the old slice in Yosys (record M2 in
  `runs/mac_port.rst`). On N12's synthesis `mac_ready` reaches its
  registers through at most two logic cells.
* Four mutants survived the top-level testbench in the 36-lane mutant runs at
  fd44e7c and 1416677, with the bars met. At 2af57cd three survive and the
  first below was proved equivalent. No input at the ports reaches any of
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
* The `reset_ports` run resets the core domain faster than a codeword
  decodes, so it checks decoding only after its last reset. It checks
  `mac_valid` from the fifth edge after the fall, as every run does, and no
  run aims at a `cfg_ack` at the fourth `cfg_clk` edge after `cfg_rst_n`
  falls, which the interface's Resets section gives from the RTL.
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
* The static drop of N13's sign-off (VDD 1.32%, VSS 1.32%) is computed with
  ideal supplies on the 32 M7 pin shapes of each rail and the
  specification's memory power. An earlier estimate on F2's global route,
  with the tool's default activity, read 4.04% in the BCH decoder's XOR
  networks.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, structure, memories, throughput, clocking, floorplan, open items |
| `doc/interface.rst` | ports, transfers, registers, resets, outcomes of requests that meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | integration guide for the chip's top level: views, pins, clocks, resets, through bus, scan, power, memories, the two instances |
| `doc/pin_map.rst` | every pin in order along each edge (generated by `tools/make_pin_map.py`, `make pin_map`) |
| `doc/stall_broadcast.rst` | slack and reach of the decoder's stall and broadcast nets (generated by `tools/make_stall_broadcast.py`, `make stall_broadcast`) |
| `doc/release_notes.rst` | release 1.2 (run N13): contents, views, what is closed and open; the figures come from the release run |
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
and a changed count reruns the stage. On 15 cores with an empty HOME `.ci/run`
took 17 min 25 s at 582dea3, beside the synthesis and placement of a layout run. CI must not run
beside a detailed route, which holds about 41 GB of the machine's 48 GB.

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
