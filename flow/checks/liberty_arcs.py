#!/usr/bin/env python3
"""Liberty views against OpenSTA on the routed block."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import CheckError, main_guard, say  # noqa: E402

TAG = "liberty"
REPOSITORY = Path(__file__).resolve().parents[2]
TOLERANCE = 0.01
FLOOR_PS = 0.1
TIMEOUT_S = 1800


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, position):
    """Parse the body of a group from just after its '{'; return (group, position)."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(items):
        item = items[position]
        if item == "}":
            return group, position + 1
        name = item
        following = items[position + 1] if position + 1 < len(items) else None
        if following == ":":
            value = []
            position += 2
            while items[position] != ";":
                value.append(items[position].strip('"'))
                position += 1
            group["attributes"][name] = " ".join(value)
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while items[position] != ")":
                if items[position] != ",":
                    arguments.append(items[position].strip('"'))
                position += 1
            position += 1
            if position < len(items) and items[position] == "{":
                child, position = parse_group(items, position + 1)
                child["type"], child["arguments"] = name, arguments
                group["groups"].append(child)
            else:
                group["complex"][name] = arguments
                if position < len(items) and items[position] == ";":
                    position += 1
        else:
            raise CheckError(f"unparsed Liberty item {item!r} before {following!r}")
    raise CheckError("Liberty ends inside a group")


def read_liberty(path):
    """Return {pin: {direction, capacitance, clock, arcs: [{related, type, tables}]}} of the one cell."""
    if not Path(path).exists():
        raise CheckError(f"Liberty {path} does not exist")
    items = tokens(Path(path).read_text())
    if items[:2] != ["library", "("]:
        raise CheckError(f"{path} does not start with a library group")
    start = items.index("{")
    library, _ = parse_group(items, start + 1)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} has {len(cells)} cells, not one")
    pins = {}

    def add_pin(group):
        arcs = []
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            tables = {}
            for table in timing["groups"]:
                values = [float(value) for text in table["complex"].get("values", []) for value in text.split(",")]
                index = [float(value) for text in table["complex"].get("index_1", []) for value in text.split(",")]
                tables[table["type"]] = (index, values)
            arcs.append({"related": timing["attributes"].get("related_pin"),
                         "type": timing["attributes"].get("timing_type"), "tables": tables})
        pins[group["arguments"][0]] = {
            "direction": group["attributes"].get("direction"),
            "capacitance": float(group["attributes"].get("capacitance", "nan")),
            "clock": group["attributes"].get("clock") == "true",
            "arcs": arcs}

    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            add_pin(group)
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    add_pin(member)
    if not pins:
        raise CheckError(f"{path} has no pins")
    return pins


def arc(pin, kind, related=None):
    found = [entry for entry in pin["arcs"]
             if entry["type"] == kind and (related is None or entry["related"] == related)]
    return found[0] if found else None


def related_clocks(pin):
    """The clocks that an input's setup arcs count from, in the Liberty's order."""
    clocks = []
    for entry in pin["arcs"]:
        if entry["type"] == "setup_rising" and entry["related"] not in clocks:
            clocks.append(entry["related"])
    return clocks


def interface(name):
    return "reset" if name.endswith("_rst_n") else name.split("_")[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def spread(names, count):
    names = sorted(names, key=natural)
    if len(names) <= count:
        return names
    return [names[round(step * (len(names) - 1) / (count - 1))] for step in range(count)]


def run_session(arguments, corner, port_file, log_path):
    environment = dict(os.environ, PROJECT_DIR=str(REPOSITORY), CHECK_DB=arguments.db, CHECK_SPEF=arguments.spef,
                       CHECK_CORNER=corner, CHECK_PORTS=str(port_file))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", str(REPOSITORY / "flow/checks/liberty_timing.tcl")]
    measured = {}
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment)
        except OSError as error:
            raise CheckError(f"openroad could not start: {error}")
        for line in process.stdout:
            log.write(line)
            if not line.startswith("[liberty]"):
                continue
            words = line.split()
            if words[1] == "MEASURE":
                measured[tuple(words[2:5])] = words[5:]
            else:
                print(line.rstrip(), flush=True)
        try:
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"the {corner} session ran over {TIMEOUT_S} s")
    if status != 0:
        raise CheckError(f"the {corner} session ended with status {status} (log {log_path})")
    return measured


def check_corner(arguments, corner):
    misses = []
    tag = corner.lower()
    library_path = Path(arguments.views) / f"ds_fec_{tag}.lib"
    say(TAG, f"corner {corner}: {library_path}")
    pins = read_liberty(library_path)
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    say(TAG, f"  {len(pins)} pins, clocks {clocks}")

    # Clock pins carry the tree's insertion
    for clock in clocks:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if not arc(pins[clock], kind):
                misses.append(f"{corner} {clock}: no {kind} arc")

    # Sort the ports by the arcs the model gives them
    groups = {}
    bare = []
    for name, pin in pins.items():
        if pin["clock"]:
            continue
        if pin["direction"] == "input":
            kinds = [kind for kind, liberty_type in (("setup", "setup_rising"), ("hold", "hold_rising"))
                     if not arc(pin, liberty_type)]
            if "setup" not in kinds:
                groups.setdefault((interface(name), "input"), []).append(name)
        elif pin["direction"] == "output":
            kinds = [] if arc(pin, "rising_edge") else ["output"]
            if not kinds:
                groups.setdefault((interface(name), "output"), []).append(name)
        else:
            misses.append(f"{corner} {name}: direction {pin['direction']}")
            continue
        if kinds:
            bare.append((name, kinds))
        if pin["direction"] == "input" and not pin["capacitance"] >= 0:
            misses.append(f"{corner} {name}: no pin capacitance")

    # List the sample and the bare ports for the timing session
    lines = []
    samples = []
    for (group, direction), names in sorted(groups.items()):
        chosen = spread(names, arguments.samples)
        samples.extend((direction, name) for name in chosen)
        say(TAG, f"  {group} {direction}s: {len(names)} with arcs, sampled {', '.join(chosen)}")
    for direction, name in samples:
        if direction == "input":
            # An input with arcs to both clocks (cfg_rst_n) is measured against each
            for clock in related_clocks(pins[name]):
                lines.append(f"input {name} {clock}")
        else:
            index, _ = arc(pins[name], "rising_edge")["tables"]["cell_rise"]
            if not index:
                raise CheckError(f"{corner} {name}: clock-to-output table has no load index")
            load = min(index, key=lambda value: abs(value - arguments.load))
            lines.append(f"output {name} - {load}")
    for name, kinds in bare:
        lines.append(f"bare {name} {','.join(kinds)}")
    port_file = Path(arguments.work) / f"ports_{tag}.txt"
    port_file.parent.mkdir(parents=True, exist_ok=True)
    port_file.write_text("\n".join(lines) + "\n")

    # Measure in OpenSTA and compare
    measured = run_session(arguments, corner, port_file, Path(arguments.work) / f"timing_{tag}.log")
    compared = 0
    worst = (0.0, "")
    early_gap = (0.0, "")
    for direction, name in samples:
        pin = pins[name]
        if direction == "input":
            checks = []
            for clock in related_clocks(pin):
                checks += [("setup", "setup_rising", "rise_constraint", "rise", clock),
                           ("setup", "setup_rising", "fall_constraint", "fall", clock)]
                # A missing hold arc is judged with the bare ports below
                if arc(pin, "hold_rising", clock):
                    checks += [("hold", "hold_rising", "rise_constraint", "rise", clock),
                               ("hold", "hold_rising", "fall_constraint", "fall", clock)]
        else:
            checks = [("output", "rising_edge", "cell_rise", "rise", None),
                      ("output", "rising_edge", "cell_fall", "fall", None)]
        for base_kind, liberty_type, table, transition, clock in checks:
            kind = base_kind if clock is None else f"{base_kind}:{clock}"
            entry = arc(pin, liberty_type, clock)
            if entry is None:
                misses.append(f"{corner} {name}: no {liberty_type} arc")
                continue
            if table not in entry["tables"]:
                misses.append(f"{corner} {name}: {liberty_type} has no {table}")
                continue
            index, values = entry["tables"][table]
            if index:
                position = min(range(len(index)), key=lambda at: abs(index[at] - arguments.load))
                liberty_value = values[position]
            elif len(values) == 1:
                liberty_value = values[0]
            else:
                raise CheckError(f"{corner} {name}: {liberty_type} {table} is a table without an index")
            result = measured.get((name, kind, transition))
            if result is None:
                raise CheckError(f"{corner} {name}: the timing session gave no {kind} {transition}")
            if result[0] in ("none", "missing"):
                misses.append(f"{corner} {name}: {kind} {transition} is {liberty_value:.1f} ps in the Liberty, "
                              f"OpenSTA finds {result[0]}")
                continue
            sta_value = float(result[0])
            difference = abs(liberty_value - sta_value)
            allowed = max(TOLERANCE * abs(sta_value), FLOOR_PS)
            compared += 1
            if difference > worst[0]:
                worst = (difference, f"{name} {kind} {transition}")
            say(TAG, f"  {name:22} {kind:6} {transition:4} Liberty {liberty_value:9.2f} ps, "
                     f"OpenSTA {sta_value:9.2f} ps")
            if difference > allowed:
                misses.append(f"{corner} {name}: {kind} {transition} {liberty_value:.2f} ps in the Liberty, "
                              f"{sta_value:.2f} ps in OpenSTA ({difference:.2f} ps apart, {allowed:.2f} allowed)")
            if base_kind == "output":
                early = measured.get((name, "output_early", transition))
                if early and early[0] not in ("none", "missing"):
                    gap = sta_value - float(early[0])
                    if gap > early_gap[0]:
                        early_gap = (gap, f"{name} {transition}")

    # Ports the model leaves without an arc must be untimed in OpenSTA too
    for name, kinds in bare:
        for kind in kinds:
            result = measured.get((name, "bare", kind))
            if result is None:
                raise CheckError(f"{corner} {name}: the timing session gave no answer for its missing {kind} arc")
            if len(result) < 6:
                raise CheckError(f"{corner} {name}: unparsed answer {result}")
            timed, held, use = result[1], result[3], result[5]
            if use in ("POWER", "GROUND"):
                say(TAG, f"  {name}: supply pin, no {kind} arc")
            elif timed == "1":
                misses.append(f"{corner} {name}: no {kind} arc in the Liberty, but OpenSTA times it")
            else:
                reason = f"held at {held}" if held != "none" else "no constrained path"
                say(TAG, f"  {name}: no {kind} arc, and none in OpenSTA ({reason})")
    say(TAG, f"  {corner}: {compared} figures compared, largest difference {worst[0]:.3f} ps ({worst[1]})")
    if early_gap[1]:
        say(TAG, f"  {corner}: OpenSTA's early clock-to-output is up to {early_gap[0]:.1f} ps below its late one "
                 f"({early_gap[1]}), and the Liberty has the late one only")
    if compared == 0:
        misses.append(f"{corner}: nothing compared")
    return misses


def run(arguments):
    misses = []
    for corner in arguments.corners:
        misses.extend(check_corner(arguments, corner))
    for miss in misses[:40]:
        say(TAG, f"MISS {miss}")
    if len(misses) > 40:
        say(TAG, f"MISS and {len(misses) - 40} more")
    say(TAG, f"RESULT {'FAIL' if misses else 'PASS'}: {len(arguments.corners)} corners, {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with ds_fec_ss.lib and the others")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--samples", type=int, default=3, help="ports per interface and direction")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF, taken to the nearest index")
    parser.add_argument("--work", default="build/checks/liberty")
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
