#!/usr/bin/env python3
"""Abstract LEF against the final DEF."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import CheckError, main_guard, say  # noqa: E402

TAG = "lef"
SUPPLY_LAYER = "M7"
OBSTRUCTED = [f"M{index}" for index in range(1, 8)]
CHIP_LAYERS = ("M8", "M9")

# DEF orientations as maps of a point relative to the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Return the die box, the DEF units and {pin: (direction, use, {(layer, rect)})}."""
    if not Path(path).exists():
        raise CheckError(f"DEF {path} does not exist")
    units = die = None
    pins = {}
    in_pins = False
    statement = ""
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise CheckError(f"die area is not a rectangle: {line.strip()}")
                    die = tuple(numbers)
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name, entry = parse_pin(statement)
                pins[name] = entry
                statement = ""
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    if not in_pins:
        raise CheckError(f"{path} has no PINS section")
    return die, units, pins


def parse_pin(statement):
    """Turn one DEF pin statement into its shapes in absolute DEF units."""
    name_match = re.match(r"\s*-\s+(\S+)", statement)
    if not name_match:
        raise CheckError(f"unparsed DEF pin: {statement[:120]}")
    name = name_match.group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = set()
    for port in statement.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            raise CheckError(f"pin {name} has a port without a placement")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            raise CheckError(f"pin {name} has the orientation {orientation}")
        transform = ORIENTATIONS[orientation]
        layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not layers:
            raise CheckError(f"pin {name} has a port without a layer shape")
        for layer, *corners in layers:
            x1, y1, x2, y2 = (int(value) for value in corners)
            a = transform(x1, y1)
            b = transform(x2, y2)
            shapes.add((layer, (min(a[0], b[0]) + origin_x, min(a[1], b[1]) + origin_y,
                                max(a[0], b[0]) + origin_x, max(a[1], b[1]) + origin_y)))
    return name, (direction.group(1) if direction else None, use.group(1) if use else None, shapes)


def read_lef(path, units):
    """Return the macro's name, size in DEF units, pins and obstructed layers."""
    if not Path(path).exists():
        raise CheckError(f"LEF {path} does not exist")
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise CheckError(f"macro {name} has no SIZE")

    def to_units(value):
        return round(float(value) * units)

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise CheckError(f"unparsed LEF line in pin {pin_name}: {line.strip()}")
                shapes.add((layer, tuple(to_units(value) for value in words[1:5])))
            elif words and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "CLASS"):
                raise CheckError(f"unparsed LEF line in pin {pin_name}: {line.strip()}")
        pins[pin_name] = (direction.group(1) if direction else None, use.group(1) if use else None, shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return name, (to_units(size.group(1)), to_units(size.group(2))), pins, obstructed


def side_of(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = []
    if x1 <= 0:
        sides.append("west")
    if x2 >= width:
        sides.append("east")
    if y1 <= 0:
        sides.append("south")
    if y2 >= height:
        sides.append("north")
    return sides


def run(arguments):
    misses = []

    # Read both views
    say(TAG, f"DEF {arguments.def_file}")
    die, units, def_pins = read_def(arguments.def_file)
    say(TAG, f"  die {die}, {units} units a micron, {len(def_pins)} pins")
    say(TAG, f"LEF {arguments.lef}")
    name, size, lef_pins, obstructed = read_lef(arguments.lef, units)
    say(TAG, f"  macro {name}, {size[0] / units:.3f} x {size[1] / units:.3f} um, {len(lef_pins)} pins, "
             f"obstructions on {', '.join(sorted(obstructed))}")

    # Compare the outline
    die_size = (die[2] - die[0], die[3] - die[1])
    if name != arguments.top:
        misses.append(f"macro is named {name}, not {arguments.top}")
    if size != die_size:
        misses.append(f"size {size} differs from the die {die_size} (DEF units)")
    else:
        say(TAG, "outline equal to the DEF's die area")

    # Compare the pins shape by shape, in the macro's frame
    for pin in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {pin} is in the DEF and not in the LEF")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {pin} is in the LEF and not in the DEF")
    sides = {}
    compared = 0
    for pin in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_use, def_shapes = def_pins[pin]
        lef_direction, lef_use, lef_shapes = lef_pins[pin]
        def_shapes = {(layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                      for layer, (x1, y1, x2, y2) in def_shapes}
        compared += 1
        if def_shapes != lef_shapes:
            extra = sorted(lef_shapes - def_shapes)[:2]
            missing = sorted(def_shapes - lef_shapes)[:2]
            misses.append(f"pin {pin}: LEF shapes differ, only in LEF {extra}, only in DEF {missing}")
            continue
        if (def_direction or "INPUT") != (lef_direction or "INPUT") or (def_use or "SIGNAL") != (lef_use or "SIGNAL"):
            misses.append(f"pin {pin}: {lef_direction} {lef_use} in the LEF, {def_direction} {def_use} in the DEF")
        if (lef_use or "SIGNAL") in ("POWER", "GROUND"):
            layers = {layer for layer, _ in lef_shapes}
            if layers != {SUPPLY_LAYER}:
                misses.append(f"supply pin {pin} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
            else:
                say(TAG, f"supply pin {pin}: {len(lef_shapes)} straps on {SUPPLY_LAYER}")
            continue
        for layer, rect in lef_shapes:
            touching = side_of(rect, *size)
            if len(touching) != 1:
                misses.append(f"pin {pin} on {layer} touches {touching or 'no edge'}")
                continue
            sides[(touching[0], layer)] = sides.get((touching[0], layer), 0) + 1
    say(TAG, f"{compared} pins compared shape by shape")
    for (side, layer), count in sorted(sides.items()):
        say(TAG, f"  {side:5} {layer}: {count} signal pins")
    supplies = [pin for pin, entry in lef_pins.items() if entry[1] in ("POWER", "GROUND")]
    if len(supplies) < 2:
        misses.append(f"supply pins {supplies}: a power and a ground pin are needed")

    # Check the obstructions
    for layer in OBSTRUCTED:
        if layer not in obstructed:
            misses.append(f"no obstruction on {layer}")
    for layer in CHIP_LAYERS:
        if layer in obstructed:
            misses.append(f"obstruction on {layer}, which belongs to the chip")

    for miss in misses[:40]:
        say(TAG, f"MISS {miss}")
    if len(misses) > 40:
        say(TAG, f"MISS and {len(misses) - 40} more")
    say(TAG, f"RESULT {'FAIL' if misses else 'PASS'}: {compared} pins, {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--top", default="ds_fec")
    arguments = parser.parse_args()
    main_guard(TAG, lambda: run(arguments))


if __name__ == "__main__":
    main()
