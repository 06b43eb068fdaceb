#!/usr/bin/env python3
# usage: pin_table.py VIEW [--run NAME] [--output FILE]
# VIEW is a LEF (a block's abstract) or a DEF (its PINS section is read).
import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.01

# (x, y) in the pin's frame to the placed frame, by DEF orientation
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


def new_pin():
    return {"direction": "", "use": "SIGNAL", "shapes": []}


def read_lef(text):
    die = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    statements = [statement.split() for statement in re.sub(r"#.*", "", text).replace(";", " ;\n").splitlines()]
    for words in statements:
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE" and pin is None:
            die = (0.0, 0.0, float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], new_pin())
        elif keyword == "OBS":
            pin = None
        elif pin is None:
            continue
        elif keyword == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if keyword == "RECT" and words[1] == "MASK":
                values = values[1:]
            xs = [value + origin[0] for value in values[0::2]]
            ys = [value + origin[1] for value in values[1::2]]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if die is None:
        raise ValueError("no MACRO SIZE")
    return die, pins


def read_def(text):
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = [(float(x) / units, float(y) / units) for x, y in
              re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        pin = pins.setdefault(words[1], new_pin())
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                start = words.index("(", index)
                shapes.append((words[index + 1], [float(words[start + k]) / units for k in (1, 2, 5, 6)]))
                index = start + 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                transform = ORIENTATIONS[words[index + 5]]
                for layer, (x1, y1, x2, y2) in shapes:
                    corners = [transform(x1, y1), transform(x2, y2)]
                    pin["shapes"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
                shapes = []
                index += 5
            index += 1
    return die, pins


def natural(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def edge(die, box):
    left, bottom, right, top = die
    sides = []
    if box[0] <= left + TOLERANCE:
        sides.append("west")
    if box[2] >= right - TOLERANCE:
        sides.append("east")
    if box[1] <= bottom + TOLERANCE:
        sides.append("south")
    if box[3] >= top - TOLERANCE:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "--"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("--run", default="")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    with open(arguments.view) as handle:
        text = handle.read()
    die, pins = read_def(text) if re.search(r"^DESIGN\s", text, re.M) else read_lef(text)

    signals = []
    for name in sorted(pins, key=natural):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        box = (min(s[1] for s in pin["shapes"]), min(s[2] for s in pin["shapes"]),
               max(s[3] for s in pin["shapes"]), max(s[4] for s in pin["shapes"]))
        layers = ", ".join(sorted({s[0] for s in pin["shapes"]}))
        signals.append((name, pin["direction"].lower(), edge(die, box), layers,
                        (box[0] + box[2]) / 2 - die[0], (box[1] + box[3]) / 2 - die[1]))
    if not signals:
        raise ValueError("no signal pins")

    # one row per bus, with its span along its edge
    groups = defaultdict(list)
    for signal in signals:
        groups[natural(signal[0])[0]].append(signal)
    summary = []
    for base, members in groups.items():
        edges = sorted({member[2] for member in members})
        along = [member[5] if member[2] in ("west", "east") else member[4] for member in members]
        axis = "y" if edges[0] in ("west", "east") else "x"
        indices = [natural(member[0])[1] for member in members]
        bits = f"{base}[{max(indices)}:{min(indices)}]" if len(members) > 1 else base
        summary.append((f"``{bits}``", members[0][1], ", ".join(edges),
                        ", ".join(sorted({layer for member in members for layer in member[3].split(", ")})),
                        f"{axis} {min(along):.3f} to {max(along):.3f}" if len(members) > 1 else f"{axis} {along[0]:.3f}"))

    # the view is named from its build tree on, wherever that tree lies
    shown = arguments.view.split("/")
    if "build" in shown:
        shown = shown[len(shown) - 1 - shown[::-1].index("build"):]
    source = "/".join(shown) + (f", run {arguments.run}" if arguments.run else "")
    lines = [f".. generated by scripts/pin_table.py from {source}; do not edit", ""]
    lines += table(["Pins", "Direction", "Edge", "Layer", "Span along the edge (um)"], summary)
    lines += ["", f"Pin centres, from the lower left corner of the die ({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um):", ""]
    lines += table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"],
                   [(f"``{s[0]}``", s[1], s[2], s[3], f"{s[4]:.3f}", f"{s[5]:.3f}") for s in signals])
    output = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        sys.exit(1)
