#!/usr/bin/env python3

import argparse
import difflib
import re
import subprocess
import sys
from collections import defaultdict

EDGES = ("south", "west", "north", "east")
ALONG = {"south": "x", "north": "x", "west": "y", "east": "y"}
GENERATOR = "scripts/pin_table.py"


class PinTableError(Exception):
    pass


def microns(value, units):
    text = f"{value / units:.3f}"
    return text[:-1] if text.endswith("0") else text


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    expected = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                in_pins = True
                expected = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words,
                           "direction": None, "ports": []}
                    pins.append(pin)
                if pin is None:
                    raise PinTableError(f"unparsed line in PINS: {line.strip()}")
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1].lower()
                if "PORT" in words:
                    pin["ports"].append({"rects": [], "origin": None})
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(n) for n in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
                    if len(numbers) != 4 or not pin["ports"]:
                        raise PinTableError(f"unparsed shape of {pin['name']}: {line.strip()}")
                    pin["ports"][-1]["rects"].append((words[at + 1], numbers))
                for status in ("FIXED", "PLACED"):
                    if status in words:
                        at = words.index(status)
                        if words[at + 5] != "N":
                            raise PinTableError(f"{pin['name']} is turned {words[at + 5]}, only N is read")
                        pin["ports"][-1]["origin"] = (int(words[at + 2]), int(words[at + 3]))
        else:
            raise PinTableError(f"{path}: no END PINS")
    if units is None or die is None or expected is None:
        raise PinTableError(f"{path}: no UNITS, DIEAREA or PINS line")
    if len(pins) != expected:
        raise PinTableError(f"{path}: PINS says {expected}, {len(pins)} read")
    return units, die, pins


def shapes(pin):
    boxes = []
    for port in pin["ports"]:
        if port["origin"] is None:
            raise PinTableError(f"{pin['name']} has a port that is not placed")
        x0, y0 = port["origin"]
        for layer, (xa, ya, xb, yb) in port["rects"]:
            boxes.append((layer, (x0 + min(xa, xb), y0 + min(ya, yb), x0 + max(xa, xb), y0 + max(ya, yb))))
    if not boxes:
        raise PinTableError(f"{pin['name']} has no shape")
    return boxes


def edge_of(box, die):
    touching = [edge for edge, hit in zip(EDGES, (box[1] == die[1], box[0] == die[0], box[3] == die[3], box[2] == die[2])) if hit]
    if len(touching) != 1:
        raise PinTableError(f"pin shape {box} touches {len(touching)} die edges, one expected")
    return touching[0]


def signal_buses(pins, die):
    buses = defaultdict(list)
    for pin in pins:
        if pin["special"]:
            continue
        boxes = shapes(pin)
        if len(boxes) != 1:
            raise PinTableError(f"{pin['name']} has {len(boxes)} shapes, one expected")
        layer, box = boxes[0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses[base].append({"bit": bit, "layer": layer, "box": box, "edge": edge_of(box, die),
                            "direction": pin["direction"]})

    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry["bit"] is None else entry["bit"])
        first = bits[0]
        for entry in bits:
            for key in ("edge", "layer", "direction"):
                if entry[key] != first[key]:
                    raise PinTableError(f"{base}: bits differ in {key}")
            size = (entry["box"][2] - entry["box"][0], entry["box"][3] - entry["box"][1])
            if size != (first["box"][2] - first["box"][0], first["box"][3] - first["box"][1]):
                raise PinTableError(f"{base}: bits differ in size")
        if bits[0]["bit"] is not None and [entry["bit"] for entry in bits] != list(range(len(bits))):
            raise PinTableError(f"{base}: bits are not 0 to {len(bits) - 1}")
        axis = 0 if ALONG[first["edge"]] == "x" else 1
        centres = [(entry["box"][axis] + entry["box"][axis + 2]) // 2 for entry in bits]
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(steps) > 1 or (steps and min(steps) <= 0):
            raise PinTableError(f"{base}: bits are not at one pitch in bit order along the {first['edge']} edge")
        across = {(entry["box"][1 - axis] + entry["box"][3 - axis]) // 2 for entry in bits}
        if len(across) != 1:
            raise PinTableError(f"{base}: bits are not in one line")
        name = f"{base}[{len(bits) - 1}:0]" if bits[0]["bit"] is not None else base
        rows.append({"name": name, "edge": first["edge"], "layer": first["layer"], "direction": first["direction"],
                     "count": len(bits), "first": centres[0], "last": centres[-1],
                     "pitch": steps.pop() if steps else None, "across": across.pop(),
                     "size": (first["box"][2] - first["box"][0], first["box"][3] - first["box"][1])})
    return rows


def supply_straps(pins, die):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        straps = {}
        for layer, box in shapes(pin):
            if box[1] == die[1] and box[3] == die[3]:
                straps[box] = layer
        if not straps:
            raise PinTableError(f"{pin['name']}: no shape spans the die from south to north")
        layers = set(straps.values())
        widths = {box[2] - box[0] for box in straps}
        centres = sorted((box[0] + box[2]) // 2 for box in straps)
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(steps) > 1:
            raise PinTableError(f"{pin['name']}: straps differ in layer or width, or are not at one pitch")
        rows.append({"name": pin["name"], "layer": layers.pop(), "count": len(centres), "width": widths.pop(),
                     "first": centres[0], "last": centres[-1], "pitch": steps.pop() if steps else None})
    return rows


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def generator_commit():
    try:
        result = subprocess.run(["git", "log", "-1", "--format=%h", "--", GENERATOR],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise PinTableError(f"no commit of {GENERATOR} found: {error}")
    commit = result.stdout.strip()
    if not commit:
        raise PinTableError(f"{GENERATOR} is not committed, so the table can't name its commit")
    return commit


def render(def_path, units, die, pins):
    buses = signal_buses(pins, die)
    straps = supply_straps(pins, die)
    um = lambda value: microns(value, units)
    lines = [f".. generated by make pin-table ({GENERATOR} at commit {generator_commit()}) from {def_path}; do not edit", ""]

    for edge in EDGES:
        rows = sorted((row for row in buses if row["edge"] == edge), key=lambda row: row["first"])
        if not rows:
            continue
        along = ALONG[edge]
        across = "y" if along == "x" else "x"
        layers = sorted({row["layer"] for row in rows})
        sizes = sorted({row["size"] for row in rows})
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        size_text = ", ".join(f"{um(w)} um in x by {um(h)} um in y" for w, h in sizes)
        centre_text = ", ".join(sorted({um(row['across']) for row in rows}))
        lines += [f"{sum(row['count'] for row in rows)} pins on {', '.join(layers)}, each {size_text}, with centres at"
                  f" {across} = {centre_text} um. The rows are in order along the edge. Bit 0 of a bus has the"
                  f" smallest {along}, and bit i lies i pitches beyond it.", ""]
        table = []
        for row in rows:
            table.append([f"``{row['name']}``", row["direction"], str(row["count"]), um(row["first"]),
                          um(row["last"]) if row["count"] > 1 else "", um(row["pitch"]) if row["pitch"] else ""])
        lines += list_table(["Port", "Direction", "Pins", f"{along} of bit 0 (um)", f"{along} of the last bit (um)",
                             "Pitch (um)"], table)

    title = "Supply pins"
    lines += [title, "~" * len(title), ""]
    lines += [f"Each strap runs the die's height, y = {um(die[1])} to {um(die[3])} um.", ""]
    table = [[f"``{row['name']}``", row["layer"], str(row["count"]), um(row["width"]), um(row["first"]),
              um(row["last"]), um(row["pitch"]) if row["pitch"] else ""] for row in straps]
    lines += list_table(["Net", "Layer", "Straps", "Width (um)", "x of the first (um)", "x of the last (um)",
                         "Pitch (um)"], table)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--check")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        parser.error("give either OUT or --check FILE")

    try:
        text = render(args.def_path, *read_pins(args.def_path))
    except (OSError, PinTableError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"pin_table: wrote {args.out}")
        return 0

    try:
        with open(args.check) as committed:
            old = committed.read()
    except OSError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    if old == text:
        print(f"pin_table: {args.check} equals the table made from {args.def_path}")
        return 0
    diff = difflib.unified_diff(old.splitlines(), text.splitlines(), args.check, "regenerated", lineterm="", n=0)
    print("\n".join(list(diff)[:20]))
    print(f"FAIL pin_table: {args.check} differs from the table made from {args.def_path}; run make pin-table")
    return 1


if __name__ == "__main__":
    sys.exit(main())
