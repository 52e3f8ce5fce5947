#!/usr/bin/env python3
"""Through-bus register stages."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import (FLOP, REPOSITORY, CheckError, Netlist, clock_root, main_guard, model_directions,  # noqa: E402
                     prepare_models, say)

TAG = "thru"
STAGES = 2
MAX_STAGES = 4
MAX_NETS = 20000
DATA_PINS = {"D"}


def sources(netlist, output_bit, clocks):
    """Every input port bit in the fan-in of an output bit, with its register stages."""
    found = set()
    seen = set()
    stack = [(netlist.find(output_bit), 0)]
    while stack:
        net, stages = stack.pop()
        if (net, stages) in seen:
            continue
        seen.add((net, stages))
        if len(seen) > MAX_NETS:
            raise CheckError(f"fan-in of {output_bit} exceeds {MAX_NETS} nets")
        if net.startswith("<"):
            found.add((f"constant {net}", stages))
            continue
        for cell, pin in netlist.drivers.get(net, []):
            if cell == "<port>":
                found.add((pin, stages))
                continue
            cell_type, pins = netlist.cells[cell]
            if FLOP.match(cell_type):
                if stages + 1 > MAX_STAGES:
                    found.add((f"more than {MAX_STAGES} stages", stages + 1))
                    continue
                clocks.add(clock_root(netlist, netlist.pin_net[(cell, "CLK")]))
                for data_pin in DATA_PINS:
                    stack.append((netlist.pin_net[(cell, data_pin)], stages + 1))
            elif cell_type.startswith(("fakeram", "ICG")):
                found.add((f"{cell_type} {cell}", stages))
            else:
                for input_pin, direction in netlist.directions[cell_type].items():
                    if direction == "input" and (cell, input_pin) in netlist.pin_net:
                        stack.append((netlist.pin_net[(cell, input_pin)], stages))
    return found


def run(arguments):
    say(TAG, f"netlist {arguments.netlist}")
    model_files = prepare_models(Path(arguments.work) / "models")
    netlist = Netlist(arguments.netlist, model_directions(model_files))
    say(TAG, f"read {len(netlist.cells)} cells")

    # Pair every output bit with its input bit
    pairs = []
    for output_port in sorted(port for port in netlist.ports if port.startswith("thru_out_")):
        input_port = output_port.replace("thru_out_", "thru_in_")
        if netlist.ports.get(input_port) != "input":
            raise CheckError(f"{output_port} has no input {input_port}")
        output_bits = netlist.bits(output_port)
        input_bits = netlist.bits(input_port)
        if len(output_bits) != len(input_bits):
            raise CheckError(f"{output_port} and {input_port} differ in width")
        pairs += list(zip(output_bits, input_bits))
    if not pairs:
        raise CheckError("no thru_out_ ports in the netlist")
    say(TAG, f"tracing {len(pairs)} bits")

    # Trace each bit back to the input ports
    misses = []
    histogram = {}
    enables = 0
    clocks = set()
    for index, (output_bit, input_bit) in enumerate(pairs):
        found = sources(netlist, output_bit, clocks)
        own = sorted(stages for source, stages in found if source == input_bit)
        others = sorted((source, stages) for source, stages in found
                        if source != input_bit and source != "thru_in_valid")
        if any(source == "thru_in_valid" for source, _ in found) and input_bit != "thru_in_valid":
            enables += 1
        histogram[tuple(own)] = histogram.get(tuple(own), 0) + 1
        if own != [STAGES] or others:
            misses.append(f"{output_bit}: {input_bit} at {own or 'no'} stages"
                          + (f", also from {others[:3]}" if others else ""))
        if (index + 1) % 64 == 0:
            say(TAG, f"traced {index + 1} of {len(pairs)} bits")

    # Report
    for stages, count in sorted(histogram.items()):
        if stages:
            say(TAG, f"{count} bits reach their own input through {', '.join(map(str, stages))} register stages")
        else:
            say(TAG, f"{count} bits do not reach their own input")
    say(TAG, f"{enables} bits also see thru_in_valid in their data cone, stage registers clocked by {sorted(clocks)}")
    if clocks != {"core_clk"}:
        misses.append(f"stage registers clocked by {sorted(clocks)}, expected core_clk")
    for miss in misses[:20]:
        say(TAG, f"MISS {miss}")
    if len(misses) > 20:
        say(TAG, f"MISS and {len(misses) - 20} more")
    say(TAG, f"RESULT {'FAIL' if misses else 'PASS'}: {len(pairs) - len(misses)} of {len(pairs)} bits "
             f"through exactly {STAGES} register stages")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final or placed netlist")
    parser.add_argument("--work", default=str(REPOSITORY / "build/checks/thru"))
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
