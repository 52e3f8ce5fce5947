#!/usr/bin/env python3
"""Scan shift simulation."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import (BUFFER, INVERTER, REPOSITORY, CheckError, Netlist, bench_ports, clock_root,  # noqa: E402
                     main_guard, model_directions, prepare_models, say, simulate)

TAG = "scan"
CHAINS = 16
CHAIN_CLOCK = {chain: "core_clk" for chain in range(15)} | {15: "cfg_clk"}
EXTRA_BITS = 160
SCAN_FLOP = re.compile(r"^SDF")


def constant_driver(netlist, driver, depth=0):
    """True for a tie cell, or a buffer or inverter fed by one."""
    cell, _ = driver
    if cell == "<port>" or depth > 8:
        return False
    cell_type, _ = netlist.cells[cell]
    if cell_type.startswith("TIE"):
        return True
    if BUFFER.match(cell_type) or INVERTER.match(cell_type):
        drivers = netlist.drivers.get(netlist.pin_net[(cell, "A")], [])
        return len(drivers) == 1 and constant_driver(netlist, drivers[0], depth + 1)
    return False


def trace_chain(netlist, chain, problems):
    """Walk from scan_out back to scan_in and return the flops and inversions."""
    net = netlist.find(f"scan_out[{chain}]")
    scan_in = netlist.find(f"scan_in[{chain}]")
    flops = []
    inversions = 0
    while True:
        if net == scan_in:
            return flops, inversions
        drivers = netlist.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{cell}/{pin}" for cell, pin in drivers)
            live = [driver for driver in drivers if not constant_driver(netlist, driver)]
            tied = f", {len(drivers) - len(live)} fed by a tie cell" if len(live) < len(drivers) else ""
            problems.append(f"chain {chain}: net {net} has {len(drivers)} drivers ({names}{tied})")
            drivers = live
        if len(drivers) != 1:
            problems.append(f"chain {chain}: net {net} has no single driver after {len(flops)} flops")
            return None, None
        cell, pin = drivers[0]
        if cell == "<port>":
            problems.append(f"chain {chain}: reaches port {pin}, not scan_in[{chain}]")
            return None, None
        cell_type, _ = netlist.cells[cell]
        if SCAN_FLOP.match(cell_type) and pin == "QN":
            flops.append(cell)
            inversions += 1
            net = netlist.pin_net[(cell, "SI")]
        elif BUFFER.match(cell_type):
            net = netlist.pin_net[(cell, "A")]
        elif INVERTER.match(cell_type):
            inversions += 1
            net = netlist.pin_net[(cell, "A")]
        else:
            problems.append(f"chain {chain}: passes through {cell_type} {cell} after {len(flops)} flops")
            return None, None
        if len(flops) > 200000:
            problems.append(f"chain {chain}: does not end")
            return None, None


def write_bench(path, netlist, chains, total, pattern_file):
    port_lines, inputs, _, instance = bench_ports(netlist)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""] + port_lines
    lines += [
        f"  reg [{total - 1}:0] pattern [0:{CHAINS - 1}];",
        f"  integer length [0:{CHAINS - 1}];",
        f"  reg polarity [0:{CHAINS - 1}];",
        f"  integer checked [0:{CHAINS - 1}];",
        f"  integer errors [0:{CHAINS - 1}];",
        f"  integer unknown [0:{CHAINS - 1}];",
        f"  integer first_error [0:{CHAINS - 1}];",
        "  integer core_cycles = 0;",
        "  integer cfg_cycles = 0;",
        "  integer chain;",
        "",
        instance,
        "",
        "  // Compare one scan_out bit and drive the next scan_in bit",
        "  task automatic step(input integer chain, input integer cycle);",
        "    reg expected;",
        "    begin",
        f"      if (cycle >= length[chain] && cycle < {total}) begin",
        "        expected = pattern[chain][cycle - length[chain]] ^ polarity[chain];",
        "        checked[chain] = checked[chain] + 1;",
        "        if (scan_out[chain] !== expected) begin",
        "          errors[chain] = errors[chain] + 1;",
        "          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) unknown[chain] = unknown[chain] + 1;",
        "          if (first_error[chain] < 0) first_error[chain] = cycle;",
        "        end",
        "      end",
        f"      scan_in[chain] = cycle < {total} ? pattern[chain][cycle] : 1'b0;",
        "    end",
        "  endtask",
        "",
        "  // Hold every functional input idle and both resets released",
        "  initial begin",
    ]
    for port in inputs:
        if port in ("core_rst_n", "cfg_rst_n"):
            lines.append(f"    {port} = 1'b1;")
        elif port == "scan_enable":
            lines.append(f"    {port} = 1'b1;")
        else:
            lines.append(f"    {port} = '0;")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    for chain, (length, polarity) in sorted(chains.items()):
        lines.append(f"    length[{chain}] = {length}; polarity[{chain}] = {polarity};")
    lines += [
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        "      checked[chain] = 0; errors[chain] = 0; unknown[chain] = 0; first_error[chain] = -1;",
        "      scan_in[chain] = pattern[chain][0];",
        "    end",
        "  end",
        "",
        "  // Shift both clocks at 100 MHz, cfg_clk a quarter period behind",
        "  always #5 core_clk = ~core_clk;",
        "  initial begin",
        "    #2.5;",
        "    forever #5 cfg_clk = ~cfg_clk;",
        "  end",
        "",
        "  always @(posedge core_clk) core_cycles = core_cycles + 1;",
        "  always @(posedge cfg_clk) cfg_cycles = cfg_cycles + 1;",
        "",
        "  always @(negedge core_clk) begin",
        "    for (integer index = 0; index < 15; index = index + 1) step(index, core_cycles);",
        "    if (core_cycles % 500 == 0) begin",
        "      $display(\"[scan] shifted %0d core_clk cycles\", core_cycles);",
        "      $fflush;",
        "    end",
        "  end",
        "",
        "  always @(negedge cfg_clk) step(15, cfg_cycles);",
        "",
        "  // Report each chain",
        "  initial begin",
        f"    wait (core_cycles > {total} && cfg_cycles > {total});",
        "    #1;",
        f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin",
        "      $display(\"CHAIN %0d length %0d polarity %0d checked %0d errors %0d unknown %0d first %0d\",",
        "               chain, length[chain], polarity[chain], checked[chain], errors[chain], unknown[chain], first_error[chain]);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    problems = []

    # Read the netlist and its cells
    say(TAG, f"netlist {arguments.netlist}")
    model_files = prepare_models(work / "models")
    netlist = Netlist(arguments.netlist, model_directions(model_files))
    say(TAG, f"read {len(netlist.cells)} cells")
    port_bits = {bit for name in netlist.ports for bit in netlist.bits(name)}
    for chain in range(CHAINS):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in port_bits:
                raise CheckError(f"port {port} missing")

    # Trace every chain and its clock
    chains = {}
    chained = set()
    for chain in range(CHAINS):
        flops, inversions = trace_chain(netlist, chain, problems)
        if flops is None:
            continue
        roots = {}
        for flop in flops:
            root = clock_root(netlist, netlist.pin_net[(flop, "CLK")])
            roots[root] = roots.get(root, 0) + 1
        if set(roots) != {CHAIN_CLOCK[chain]}:
            problems.append(f"chain {chain}: flops clocked by {roots}, expected {CHAIN_CLOCK[chain]} only")
        if not flops:
            problems.append(f"chain {chain}: holds no flop")
        chains[chain] = (len(flops), inversions % 2)
        chained.update(flops)
        say(TAG, f"chain {chain:2d}: {len(flops)} flops on {CHAIN_CLOCK[chain]}, "
                 f"{inversions} inversions, scan_out {'inverted' if inversions % 2 else 'true'}")
    scan_flops = {name for name, (cell_type, _) in netlist.cells.items() if SCAN_FLOP.match(cell_type)}
    other_flops = {name for name, (cell_type, _) in netlist.cells.items()
                   if re.match(r"^(DFF|DHL|DLL)", cell_type)}
    say(TAG, f"{len(chained)} of {len(scan_flops)} scan flops on the chains, {len(other_flops)} flops without scan")
    if scan_flops - chained:
        problems.append(f"{len(scan_flops - chained)} scan flops on no chain, e.g. {sorted(scan_flops - chained)[0]}")
    if other_flops:
        problems.append(f"{len(other_flops)} flops without scan, e.g. {sorted(other_flops)[0]}")
    if not chains:
        raise CheckError("no chain could be traced")

    # Write the patterns and the testbench
    generator = random.Random(arguments.seed)
    total = max(length for length, _ in chains.values()) + EXTRA_BITS
    pattern_file = work / "patterns.mem"
    with open(pattern_file, "w") as stream:
        for chain in range(CHAINS):
            bits = [generator.randrange(2) for _ in range(total)]
            bits[:4] = [0, 0, 1, 1]
            stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    for chain in range(CHAINS):
        chains.setdefault(chain, (0, 0))
    bench = work / "scan_shift_tb.v"
    write_bench(bench, netlist, chains, total, pattern_file)

    # Compile and shift
    say(TAG, f"shifting {total} cycles on every chain")
    log = simulate(TAG, work, bench, "scan_shift_tb", arguments.netlist, model_files, arguments.timeout)

    # Judge each chain
    results = {}
    for line in log.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) polarity (\d) checked (\d+) errors (\d+) unknown (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if len(results) != CHAINS:
        raise CheckError(f"simulation reported {len(results)} of {CHAINS} chains (log {work / 'simulation.log'})")
    for chain, (length, polarity, checked, errors, unknown, first) in sorted(results.items()):
        ok = checked >= EXTRA_BITS and errors == 0 and length > 0
        verdict = "ok" if ok else "MISS"
        first_wrong = f", first at cycle {first}" if errors else ""
        say(TAG, f"chain {chain:2d}: {verdict:4s} {checked} bits checked after {length} cycles, "
                 f"{errors} wrong ({unknown} unknown){first_wrong}")
        if not ok:
            problems.append(f"chain {chain}: {errors} of {checked} bits wrong at scan_out")

    for problem in problems:
        say(TAG, f"MISS {problem}")
    say(TAG, f"RESULT {'FAIL' if problems else 'PASS'}: {len(results)} chains, {len(chained)} flops, "
             f"{len(problems)} misses")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final or placed netlist")
    parser.add_argument("--work", default=str(REPOSITORY / "build/checks/scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
