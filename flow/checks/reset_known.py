#!/usr/bin/env python3
"""Known control outputs after reset."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import (FLOP, REPOSITORY, CheckError, Netlist, bench_ports, main_guard,  # noqa: E402
                     model_directions, prepare_models, say, simulate)

TAG = "reset"
DATA_OUTPUTS = {"mac_data", "cfg_rdata", "thru_out_data", "thru_out_side", "scan_out"}
CONTROL_INPUTS = {"core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "sc_valid", "mac_ready",
                  "cfg_req", "thru_in_valid", "scan_enable"}
MINIMUM_RESET_CYCLES = 8
CORE_HALF_PERIOD = 0.4444
CFG_HALF_PERIOD = 2.5
CFG_START = 0.3
PROBE_LIMIT = 400
LEAVE_EDGES = 3
CFG_CYCLES = 140


def core_edge_at(cfg_edge):
    """First core_clk edge at or after a cfg_clk edge."""
    cfg_time = CFG_START + (2 * cfg_edge - 1) * CFG_HALF_PERIOD
    return math.ceil((cfg_time / CORE_HALF_PERIOD + 1) / 2)


def pulses():
    """Resets after power-up at their minimum length: alone, overlapping in both orders, together."""
    length = MINIMUM_RESET_CYCLES
    return [
        ("cfg", 30, 0), ("cfg", 30 + length, 1),
        ("core", core_edge_at(50), 0), ("core", core_edge_at(50) + length, 1),
        ("cfg", 70, 0), ("core", core_edge_at(70) + 2, 0),
        ("core", core_edge_at(70) + 2 + length, 1), ("cfg", 70 + length, 1),
        ("core", core_edge_at(95), 0), ("cfg", 96, 0),
        ("cfg", 96 + length, 1), ("core", core_edge_at(96 + length) + 4, 1),
        ("core", core_edge_at(115), 0), ("cfg", 115, 0),
        ("cfg", 115 + length, 1), ("core", core_edge_at(115 + length), 1),
    ]


def scenarios(arguments):
    """Power-up release edges (core, cfg) of each run."""
    if arguments.core_reset_cycles is not None or arguments.cfg_reset_cycles is not None:
        cfg = arguments.cfg_reset_cycles or MINIMUM_RESET_CYCLES
        return {"given": (arguments.core_reset_cycles or MINIMUM_RESET_CYCLES, cfg)}
    length = MINIMUM_RESET_CYCLES
    return {
        "core_first": (length, length),
        "together": (core_edge_at(length), length),
        "cfg_first": (core_edge_at(length + 4), length),
    }


def fan_in_registers(netlist, net):
    """Registers whose outputs reach a net through logic alone."""
    registers = set()
    seen = set()
    stack = [netlist.find(net)]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("<"):
            continue
        seen.add(net)
        for cell, pin in netlist.drivers.get(net, []):
            if cell == "<port>":
                continue
            cell_type, _ = netlist.cells[cell]
            if FLOP.match(cell_type) or cell_type.startswith("fakeram"):
                registers.add((cell, pin))
                continue
            for input_pin, direction in netlist.directions[cell_type].items():
                if direction == "input" and (cell, input_pin) in netlist.pin_net:
                    stack.append(netlist.pin_net[(cell, input_pin)])
    return registers


def probes_for(netlist, port):
    """Register outputs one and two register stages behind an output port."""
    first = set()
    for bit in netlist.bits(port):
        first |= fan_in_registers(netlist, bit)
    second = set()
    for cell, _ in first:
        if (cell, "D") in netlist.pin_net:
            second |= fan_in_registers(netlist, netlist.pin_net[(cell, "D")])
    return sorted(first)[:PROBE_LIMIT], sorted(second - first)[:PROBE_LIMIT]


def reference(netlist, net):
    """Hierarchical reference to a net of the instance under test."""
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.ranges:
        base, index = match.groups()
        base = base if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", base) else f"\\{base} "
        return f"dut.{base}[{index}]"
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def write_bench(path, netlist, arguments, release):
    lines, inputs, outputs, instance = bench_ports(netlist)
    controls = [port for port in outputs if port not in DATA_OUTPUTS]
    missing = {"mac_valid", "mac_first", "mac_last", "sc_ready", "cfg_ack", "thru_out_valid"} - set(controls)
    if missing:
        raise CheckError(f"control outputs missing from the netlist: {sorted(missing)}")
    domain = {port: "cfg" if port.startswith("cfg_") else "core" for port in outputs}
    checks = []
    for port in outputs:
        width = abs(netlist.ranges[port][0] - netlist.ranges[port][1]) + 1 if port in netlist.ranges else 1
        checks.append((port, width, domain[port], port in controls))

    body = ["`timescale 1ns/1ps", "", "module reset_known_tb;", ""] + lines + [
        "  integer core_edges = 0;",
        "  integer cfg_edges = 0;",
        "  integer core_release = -1;",
        "  integer cfg_release = -1;",
    ]
    for index, (port, width, _, _) in enumerate(checks):
        body += [f"  integer unknown_{index} = 0;", f"  integer first_unknown_{index} = -1;",
                 f"  integer samples_{index} = 0;"]
    body += ["", instance, "",
             "  // Idle inputs, data idle as " + ("unknown" if arguments.idle == "x" else "zero"),
             "  initial begin"]
    for port in inputs:
        if port in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"):
            body.append(f"    {port} = 1'b0;")
        elif port == "mac_ready":
            body.append(f"    {port} = 1'b1;")
        elif port in CONTROL_INPUTS or arguments.idle == "0":
            body.append(f"    {port} = '0;")
        else:
            body.append(f"    {port} = 'x;")
    body += [
        "  end",
        "",
        "  // Clocks at their functional periods",
        f"  always #{CORE_HALF_PERIOD} core_clk = ~core_clk;",
        "  initial begin",
        f"    #{CFG_START};",
        f"    forever #{CFG_HALF_PERIOD} cfg_clk = ~cfg_clk;",
        "  end",
        "",
        "  // Drive each reset pin just after an edge of its own clock",
    ]
    events = [("core", release[0], 1), ("cfg", release[1], 1)] + pulses()
    for domain_name in ("core", "cfg"):
        body += [f"  always @(posedge {domain_name}_clk) begin",
                 f"    {domain_name}_edges = {domain_name}_edges + 1;"]
        for edge, value in sorted((edge, value) for name, edge, value in events if name == domain_name):
            body += [f"    if ({domain_name}_edges == {edge}) begin",
                     f"      #0.1 {domain_name}_rst_n = 1'b{value};"]
            if value:
                body.append(f"      if ({domain_name}_release < 0) {domain_name}_release = {domain_name}_edges;")
            body += [f"      $display(\"[reset] {domain_name}_rst_n {'released' if value else 'asserted'} "
                     f"at {domain_name}_clk edge %0d\", {domain_name}_edges);",
                     "    end"]
        body += ["  end", ""]
    body.append("  // Sample every output before each edge of its clock once its domain has first left reset")
    for domain_name in ("core", "cfg"):
        body.append(f"  always @(negedge {domain_name}_clk) begin")
        body.append(f"    if ({domain_name}_release >= 0 && {domain_name}_edges >= {domain_name}_release + {LEAVE_EDGES}) begin")
        for index, (port, width, port_domain, _) in enumerate(checks):
            if port_domain != domain_name:
                continue
            body += [
                f"      samples_{index} = samples_{index} + 1;",
                f"      if (^{port} === 1'bx) begin",
                f"        unknown_{index} = unknown_{index} + 1;",
                f"        if (first_unknown_{index} < 0) first_unknown_{index} = {domain_name}_edges;",
                "      end",
            ]
        body += ["    end", "  end", ""]
    body += [
        "  // Report each output",
        "  initial begin",
        f"    wait (core_edges >= {arguments.core_cycles} && cfg_edges >= {arguments.cfg_cycles});",
        "    #0.2;",
    ]
    for index, (port, width, port_domain, control) in enumerate(checks):
        kind = "control" if control else "data"
        body.append(f"    $display(\"OUTPUT {port} {width} {port_domain} {kind} samples %0d unknown %0d first_unknown %0d\", "
                    f"samples_{index}, unknown_{index}, first_unknown_{index});")
    probes = {}
    for port in controls:
        first, second = probes_for(netlist, port)
        for cell, pin in first + second:
            probes[(cell, pin)] = netlist.pin_net[(cell, pin)]
    for (cell, pin), net in sorted(probes.items()):
        if not net.startswith("<"):
            body.append(f"    $display(\"PROBE {cell} %b\", {reference(netlist, net)});")
    body += ["    $finish;", "  end", "", "endmodule"]
    Path(path).write_text("\n".join(body) + "\n")
    return controls


def judge(netlist, log, work, scenario):
    """Misses of one run: every control output sampled and never unknown."""
    unknown_registers = {line.split()[1] for line in log.splitlines()
                         if line.startswith("PROBE ") and line.split()[-1] in ("x", "z")}
    misses = []
    reported = 0
    for line in log.splitlines():
        match = re.match(r"OUTPUT (\S+) (\d+) (\w+) (\w+) samples (\d+) unknown (\d+) first_unknown (-?\d+)", line)
        if not match:
            continue
        reported += 1
        port, width, domain, kind = match.group(1), int(match.group(2)), match.group(3), match.group(4)
        samples, unknown, first_unknown = (int(match.group(index)) for index in (5, 6, 7))
        if kind == "control":
            ok = samples > 0 and unknown == 0
            first = f", first at {domain}_clk edge {first_unknown}" if unknown else ""
            say(TAG, f"{'ok  ' if ok else 'MISS'} {port:16s} {domain:4s} {samples} cycles sampled, {unknown} unknown{first}")
            if not ok:
                misses.append(f"{scenario}: {port} unknown in {unknown} of {samples} {domain} cycles after reset")
                for stage, registers in zip(("driving", "one stage behind"), probes_for(netlist, port)):
                    behind = [cell for cell, _ in registers if cell in unknown_registers]
                    if behind:
                        say(TAG, f"     unknown registers {stage} {port}: {', '.join(behind[:6])}"
                                 + (f" and {len(behind) - 6} more" if len(behind) > 6 else ""))
        else:
            state = "known" if unknown == 0 else f"unknown in {unknown} of {samples} cycles"
            say(TAG, f"info {port:16s} {domain:4s} data, {width} bits, {state}")
    if reported != len(netlist.ports) - sum(1 for kind in netlist.ports.values() if kind == "input"):
        raise CheckError(f"{scenario}: simulation reported {reported} outputs (log {work / 'simulation.log'})")
    return misses


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlist
    say(TAG, f"netlist {arguments.netlist}, idle data {arguments.idle}")
    model_files = prepare_models(work / "models")
    netlist = Netlist(arguments.netlist, model_directions(model_files))
    say(TAG, f"read {len(netlist.cells)} cells")

    # Simulate each power-up order, each followed by the same later pulses
    misses = []
    runs = scenarios(arguments)
    for scenario, release in runs.items():
        scenario_work = work / scenario
        scenario_work.mkdir(parents=True, exist_ok=True)
        bench = scenario_work / "reset_known_tb.v"
        controls = write_bench(bench, netlist, arguments, release)
        say(TAG, f"{scenario}: both resets low from power-up, core_rst_n released at core_clk edge {release[0]}, "
                 f"cfg_rst_n at cfg_clk edge {release[1]}, then {len(pulses()) // 2} pulses of "
                 f"{MINIMUM_RESET_CYCLES} cycles, {arguments.core_cycles} core_clk and "
                 f"{arguments.cfg_cycles} cfg_clk cycles in all")
        say(TAG, f"{scenario}: control outputs {' '.join(controls)}")
        log = simulate(TAG, scenario_work, bench, "reset_known_tb", arguments.netlist, model_files, arguments.timeout)
        misses += judge(netlist, log, scenario_work, scenario)

    for miss in misses:
        say(TAG, f"MISS {miss}")
    say(TAG, f"RESULT {'FAIL' if misses else 'PASS'}: {len(runs)} power-up orders, {len(controls)} control outputs, "
             f"{len(misses)} unknown after reset")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist (final, placed or synthesized)")
    parser.add_argument("--work", default=str(REPOSITORY / "build/checks/reset"))
    parser.add_argument("--idle", choices=("0", "x"), default="0",
                        help="value of the data inputs while their valid or request is 0")
    parser.add_argument("--core-reset-cycles", type=int,
                        help="release core_rst_n at this core_clk edge instead of the three standard orders")
    parser.add_argument("--cfg-reset-cycles", type=int,
                        help="release cfg_rst_n at this cfg_clk edge instead of the three standard orders")
    parser.add_argument("--core-cycles", type=int, default=core_edge_at(CFG_CYCLES) + 10)
    parser.add_argument("--cfg-cycles", type=int, default=CFG_CYCLES)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
