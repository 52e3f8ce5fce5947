#!/usr/bin/env python3
"""MAC port slice reach."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import (BUFFER, FLOP, INVERTER, REPOSITORY, CheckError, Netlist, main_guard,  # noqa: E402
                     model_directions, prepare_models, say)

TAG = "mac"
MAX_LOGIC = 3
MAX_NETS = 5000
SLICE = re.compile(r"^(mac_|stat_|u_bch\.u_mac_out\.u_slice\.)")


def cone(netlist, port):
    """Every load pin in the fan-out of a port, and the most logic cells before it."""
    depth = {}
    endpoints = {}
    order = [(netlist.find(port), 0)]
    while order:
        net, cells = order.pop()
        if depth.get(net, -1) >= cells:
            continue
        depth[net] = cells
        if cells > 64:
            raise CheckError(f"more than 64 logic cells after {port}, a loop")
        if len(depth) > MAX_NETS:
            raise CheckError(f"fan-out of {port} exceeds {MAX_NETS} nets")
        for cell, pin in netlist.loads.get(net, []):
            if cell == "<port>":
                endpoints[("<port>", pin)] = max(endpoints.get(("<port>", pin), 0), cells)
                continue
            cell_type, _ = netlist.cells[cell]
            if FLOP.match(cell_type) or cell_type.startswith(("ICG", "fakeram")):
                endpoints[(cell, pin)] = max(endpoints.get((cell, pin), 0), cells)
                continue
            step = 0 if BUFFER.match(cell_type) else 1
            for output_pin, direction in netlist.directions[cell_type].items():
                if direction == "output" and (cell, output_pin) in netlist.pin_net:
                    order.append((netlist.pin_net[(cell, output_pin)], cells + step))
    return endpoints


def gated(netlist, flop):
    """The first clock gate on a flop's clock path, or None."""
    net = netlist.pin_net[(flop, "CLK")]
    for _ in range(64):
        cell, pin = netlist.driver(net)
        if cell == "<port>":
            return None
        cell_type, _ = netlist.cells[cell]
        if cell_type.startswith("ICG"):
            return cell
        if not (BUFFER.match(cell_type) or INVERTER.match(cell_type)):
            return f"{cell_type} {cell}"
        net = netlist.pin_net[(cell, "A")]
    return "no port within 64 cells"


def run(arguments):
    say(TAG, f"netlist {arguments.netlist}")
    model_files = prepare_models(Path(arguments.work) / "models")
    netlist = Netlist(arguments.netlist, model_directions(model_files))
    say(TAG, f"read {len(netlist.cells)} cells")
    if netlist.ports.get("mac_ready") != "input":
        raise CheckError("no input port mac_ready")

    # Trace mac_ready forward to registers, gates and ports
    endpoints = cone(netlist, "mac_ready")
    if not endpoints:
        raise CheckError("mac_ready drives nothing")
    misses = []
    flops = set()
    for (cell, pin), cells in sorted(endpoints.items()):
        if cell == "<port>":
            misses.append(f"output {pin} without a register")
            continue
        cell_type, _ = netlist.cells[cell]
        if not FLOP.match(cell_type):
            misses.append(f"{cell_type} {cell} pin {pin}")
        elif not SLICE.match(cell):
            misses.append(f"register outside the slice: {cell} pin {pin}")
        flops.add(cell)
        if cells > MAX_LOGIC:
            misses.append(f"{cells} logic cells before {cell} pin {pin}")
    deepest = max(endpoints.values())
    say(TAG, f"mac_ready reaches {len(endpoints)} pins of {len(flops)} cells through at most {deepest} logic cells")
    for (cell, pin), cells in sorted(endpoints.items()):
        if cells == deepest:
            say(TAG, f"deepest: {cell} pin {pin}")
            break

    # Check that no register of the slice sits behind a clock gate
    slice_flops = sorted(cell for cell, (cell_type, _) in netlist.cells.items()
                         if FLOP.match(cell_type) and SLICE.match(cell))
    if not slice_flops:
        raise CheckError("no slice registers found by name")
    for cell in slice_flops:
        gate = gated(netlist, cell)
        if gate:
            misses.append(f"slice register {cell} clocked through {gate}")
    say(TAG, f"{len(slice_flops)} slice registers by name, none of them behind a clock gate"
             if not any(miss.startswith("slice register") for miss in misses) else
             f"{len(slice_flops)} slice registers by name, some behind a clock gate")

    # Report
    for miss in misses[:20]:
        say(TAG, f"MISS {miss}")
    if len(misses) > 20:
        say(TAG, f"MISS and {len(misses) - 20} more")
    say(TAG, f"RESULT {'FAIL' if misses else 'PASS'}: mac_ready reaches only slice registers, "
             f"through at most {MAX_LOGIC} logic cells, and the slice is ungated" if not misses else
             f"RESULT FAIL: {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized, placed or final netlist")
    parser.add_argument("--work", default=str(REPOSITORY / "build/checks/mac"))
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
