#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import CheckError, main_guard, say, strip_comments  # noqa: E402

TAG = "vt"
LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Count every instance of the top module by its cell type."""
    if not Path(path).exists():
        raise CheckError(f"netlist {path} does not exist")
    text = strip_comments(Path(path).read_text())
    modules = re.findall(r"\bmodule\s+([^\s(;]+)", text)
    if modules != ["ds_fec"]:
        raise CheckError(f"expected the flat module ds_fec alone, found {modules[:4]}")
    counts = {}
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        cell_type = match.group(1)
        if cell_type in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        counts[cell_type] = counts.get(cell_type, 0) + 1
    if not counts:
        raise CheckError(f"no cells found in {path}")
    return counts


def run(arguments):
    say(TAG, f"netlist {arguments.netlist}")
    counts = count_cells(arguments.netlist)

    # Sort the cells by threshold
    flavours = {name: 0 for name in NAMES}
    physical = 0
    macros = 0
    for cell_type, count in counts.items():
        flavour = FLAVOUR.search(cell_type)
        if PHYSICAL.match(cell_type):
            physical += count
        elif flavour:
            flavours[flavour.group(1)] += count
        elif cell_type.startswith("fakeram"):
            macros += count
        else:
            raise CheckError(f"cell type {cell_type} is neither an ASAP7 cell nor a memory")
    logic = sum(flavours.values())
    if logic == 0:
        raise CheckError("no standard cells counted")
    say(TAG, f"{logic} standard cells, {physical} taps and other physical cells, {macros} memories")
    for flavour, name in NAMES.items():
        say(TAG, f"  {name:4s} {flavours[flavour]:7d}  {100 * flavours[flavour] / logic:5.1f}%")

    # Judge the share
    share = flavours["SL"] / logic
    with_physical = flavours["SL"] / (logic + physical)
    say(TAG, f"SLVT share {100 * share:.1f}% of standard cells ({100 * with_physical:.1f}% counting physical cells), "
             f"limit {100 * LIMIT:.0f}%")
    ok = share <= LIMIT
    say(TAG, f"RESULT {'PASS' if ok else 'FAIL'}: SLVT {100 * share:.1f}% {'within' if ok else 'over'} {100 * LIMIT:.0f}%")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final or placed netlist")
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
