#!/usr/bin/env python3
"""Ports of the final netlist against the RTL's top module."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import CheckError, main_guard, say, strip_comments  # noqa: E402

TAG = "ports"
REPOSITORY = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TIMEOUT_S = 600
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(\S+)$")


def rtl_ports(design):
    """Elaborate the RTL with the memories as black boxes and list the top's ports."""
    files = [str(REPOSITORY / name) for name in design["files"]]
    for name in files:
        if not Path(name).exists():
            raise CheckError(f"RTL file {name} does not exist")
    libraries = [FLOW_HOME / f"platforms/asap7/lib/NLDM/{macro}.lib" for macro in design.get("macros", [])]
    for library in libraries:
        if not library.exists():
            raise CheckError(f"memory Liberty {library} does not exist")
    with tempfile.TemporaryDirectory() as work:
        listing = Path(work) / "ports.txt"
        blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in design.get("macros", []))
        script = "".join(f"read_liberty -lib {library}\n" for library in libraries)
        script += f"read_slang {' '.join(files)} --top {design['top']} {blackboxes}\n"
        script += f"tee -q -o {listing} portlist {design['top']}\n"
        (Path(work) / "ports.ys").write_text(script)
        say(TAG, f"elaborating {len(files)} RTL files with yosys read_slang, top {design['top']}")
        try:
            result = subprocess.run(["yosys", "-q", "-s", str(Path(work) / "ports.ys")], capture_output=True,
                                    text=True, timeout=TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"yosys did not finish: {error}")
        if result.returncode != 0 or not listing.exists():
            detail = (result.stderr or result.stdout).strip().splitlines()[-3:]
            raise CheckError(f"yosys failed: {' / '.join(detail)}")
        lines = listing.read_text().splitlines()
    if not lines or lines[0].strip() != f"module {design['top']}":
        raise CheckError(f"yosys listed no module {design['top']}")
    ports = {}
    for line in lines[1:]:
        line = line.strip()
        if not line:
            continue
        match = DECLARATION.match(line)
        if not match:
            raise CheckError(f"unparsed yosys port line: {line}")
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, int(msb or 0), int(lsb or 0))
    return ports


def netlist_ports(path, top):
    """Read the port declarations of the netlist's top module."""
    if not Path(path).exists():
        raise CheckError(f"netlist {path} does not exist")
    text = strip_comments(Path(path).read_text())
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise CheckError(f"netlist {path} has no module {top}")
    header = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    for statement in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", module.group(2), re.M):
        words = f"{statement.group(1)} {statement.group(2).strip()}"
        match = DECLARATION.match(re.sub(r"\s+", " ", words).replace("[ ", "[").replace(" ]", "]"))
        if not match:
            raise CheckError(f"unparsed netlist declaration: {words}")
        direction, msb, lsb, name = match.groups()
        ports[name.lstrip("\\")] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    missing = [name for name in header if name.lstrip("\\") not in ports]
    if missing:
        raise CheckError(f"ports in the module header without a declaration: {missing[:5]}")
    return ports


def run(arguments):
    design = json.loads((REPOSITORY / "design.json").read_text())
    top = design["top"]
    rtl = rtl_ports(design)
    say(TAG, f"RTL top {top}: {len(rtl)} ports, {sum(abs(m - l) + 1 for _, m, l in rtl.values())} bits")
    say(TAG, f"netlist {arguments.netlist}")
    netlist = netlist_ports(arguments.netlist, top)
    say(TAG, f"netlist top {top}: {len(netlist)} ports")

    # Compare name, direction and range
    misses = []
    for name in sorted(set(rtl) - set(netlist)):
        misses.append(f"{name} is in the RTL and not in the netlist")
    for name in sorted(set(netlist) - set(rtl)):
        misses.append(f"{name} is in the netlist and not in the RTL")
    for name in sorted(set(rtl) & set(netlist)):
        rtl_direction, rtl_msb, rtl_lsb = rtl[name]
        net_direction, net_msb, net_lsb = netlist[name]
        if rtl_direction != net_direction:
            misses.append(f"{name}: {rtl_direction} in the RTL, {net_direction} in the netlist")
        scalar = net_msb is None
        if scalar and rtl_msb != rtl_lsb:
            misses.append(f"{name}: [{rtl_msb}:{rtl_lsb}] in the RTL, one bit in the netlist")
        elif not scalar and (net_msb, net_lsb) != (rtl_msb, rtl_lsb):
            misses.append(f"{name}: [{rtl_msb}:{rtl_lsb}] in the RTL, [{net_msb}:{net_lsb}] in the netlist")
    say(TAG, f"{len(set(rtl) & set(netlist))} ports compared by direction and range")

    for miss in misses:
        say(TAG, f"MISS {miss}")
    say(TAG, f"RESULT {'FAIL' if misses else 'PASS'}: {len(rtl)} RTL ports, {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
