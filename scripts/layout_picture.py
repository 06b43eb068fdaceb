import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

ORIENTATIONS = {
    "N": db.Trans.R0,
    "S": db.Trans.R180,
    "W": db.Trans.R90,
    "E": db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
    "FW": db.Trans.M45,
    "FE": db.Trans.M135,
}

PALETTE = [
    0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0xb07aa1, 0xedc948,
    0x76b7b2, 0x9c755f, 0xff9da7, 0xd01c8b, 0xbcbd22, 0x393b79,
]
OTHER_COLOR = 0xe8c9e0
OWN_COLOR = 0x5f5f5f
BUFFER_COLOR = 0xb4b4b4
BLOCK_CELL_COLOR = 0xe6e6e6
MACRO_COLOR = 0xc9d3df
OUTLINE_COLOR = 0x202020
DIE_COLOR = 0x909090
TEXT_COLOR = 0x101010

Component = collections.namedtuple("Component", "name master x y orient")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "outputs": set()})
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
    return macros


def read_def(path, with_nets):
    design = None
    units = 1000
    die = None
    components = []
    nets = []
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS" and with_nets:
                    section = "nets"
                continue

            if words[0] == "END":
                if section == "nets":
                    break
                section = None
                continue

            if section == "components" and words[0] == "-":
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        place = words.index(status)
                        components.append(Component(unescape(words[1]), words[2], int(words[place + 2]),
                                                    int(words[place + 3]), words[place + 5]))

            # a net lists its connections first, up to its first option
            if section == "nets":
                if words[0] == "-":
                    net = {"use": "SIGNAL", "pins": []}
                    nets.append(net)
                    text = line.split("-", 1)[1]
                elif net is not None:
                    text = line
                else:
                    continue
                connections, plus, options = text.partition("+")
                for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if cell != "PIN":
                        net["pins"].append((unescape(cell), pin))
                if plus:
                    options = options.split()
                    if "USE" in options:
                        net["use"] = options[options.index("USE") + 1]
                    net = None

    return design, units, die, components, nets


def generate_scopes(text):
    scopes = []
    for label in re.finditer(r"\bbegin\s*:\s*(g_\w+)", text):
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", text[label.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                scopes.append((label.start(), label.end() + word.start(), label.group(1)))
                break
    return scopes


def read_module(rtl, module):
    with open(f"{rtl}/{module}.sv") as source:
        text = re.sub(r"//.*", "", source.read())
    ports = {}
    for direction, name in re.findall(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)*(\w+)", text):
        ports[name] = direction

    instances = []
    scopes = generate_scopes(text)
    pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.M | re.S):
        inside = [name for start, end, name in scopes if start < match.start() < end]
        connections = dict(re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)))
        instances.append((match.group(1), inside[-1] if inside else "", match.group(2), connections))
    return ports, instances


def signals(expression):
    return re.findall(r"\b([A-Za-z_]\w*)\b", re.sub(r"\[[^\]]*\]", "", expression))


def rtl_units(rtl, level):
    _, instances = read_module(rtl, level)
    units = {}
    drivers = {}
    for module, generate, name, connections in instances:
        ports, _ = read_module(rtl, module)
        units[(generate, name)] = (ports, connections)
        for port, expression in connections.items():
            if ports.get(port) == "output":
                for signal in signals(expression):
                    drivers[signal] = (generate, name)
    return units, drivers


def unit_label(key, name):
    generate, instance = key
    if not generate:
        return instance
    index = re.match(r"\w+(\[\d+\])", name)
    return f"{generate}{index.group(1) if index else ''}.{instance}"


def signal_base(name):
    return re.match(r"\w+?(?=\[|_reg|$)", name).group(0)


# synthesis flattens the design and names a register after the wire that it
# drives, often a port of the unit that it feeds or a net of the level, so
# such a name is traced back to the instance driving that wire
def unit_of_name(name, units, drivers):
    if re.match(r"_\d+_", name):
        return None
    parts = name.split(".")
    if len(parts) == 1:
        base = signal_base(name)
        return unit_label(drivers[base], name) if base in drivers else "own"

    generate = re.sub(r"\[\d+\]$", "", parts[0])
    if ("", parts[0]) in units:
        key, rest = ("", parts[0]), parts[1:]
    elif len(parts) > 2 and (generate, parts[1]) in units:
        key, rest = (generate, parts[1]), parts[2:]
    else:
        return None
    ports, connections = units[key]
    port = signal_base(rest[0])
    if len(rest) == 1 and ports.get(port) == "input" and port in connections:
        sources = [drivers[signal] for signal in signals(connections[port]) if signal in drivers]
        return unit_label(sources[0], name) if sources else "own"
    return unit_label(key, name)


def is_filler(component, macros):
    return macros[component.master]["class"].startswith(("CORE SPACER", "CORE ANTENNACELL"))


def is_buffer(component):
    if component.name.startswith(("u_", "g_", "_")):
        return False
    return component.name.startswith("clkload") or re.match(r"sg13g2_(buf|dlygate|dly)", component.master) is not None


def classify(components, nets, macros, units, drivers):
    labels = {}
    masters = {}
    for component in components:
        if not macros[component.master]["class"].startswith("CORE") or is_filler(component, macros):
            continue
        masters[component.name] = macros[component.master]
        labels[component.name] = "buffer" if is_buffer(component) else unit_of_name(component.name, units, drivers)

    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net in nets:
        if net["use"] != "SIGNAL":
            continue
        cells = [(cell, pin) for cell, pin in net["pins"] if cell in labels]
        sources = [cell for cell, pin in cells if pin in masters[cell]["outputs"]]
        sinks = [cell for cell, pin in cells if pin not in masters[cell]["outputs"]]
        for source in sources:
            fanout[source].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(sources)

    # buffers belong to no unit, so votes are taken through them
    def reach(name, edges):
        found = []
        front = [name]
        seen = {name}
        for _ in range(12):
            front = [other for cell in front for other in edges[cell] if other not in seen]
            seen.update(front)
            found.extend(other for other in front if labels[other] != "buffer")
            front = [other for other in front if labels[other] == "buffer"]
        return found

    # unnamed logic joins the unit that it feeds, else the one feeding it
    open_cells = [name for name, label in labels.items() if label is None]
    for edges in (fanout, fanin):
        voters = {name: reach(name, edges) for name in open_cells}
        while open_cells:
            changes = {}
            for name in open_cells:
                votes = collections.Counter(labels[other] for other in voters[name] if labels[other] is not None)
                if votes:
                    changes[name] = votes.most_common(1)[0][0]
            if not changes:
                break
            labels.update(changes)
            open_cells = [name for name in open_cells if name not in changes]
    for name in open_cells:
        labels[name] = "own"
    return labels


def placement(component, macros, units):
    width, height = macros[component.master]["size"]
    box = db.Box(0, 0, round(width * units), round(height * units))
    turned = db.Trans(ORIENTATIONS[component.orient], 0, 0) * box
    return db.Trans(ORIENTATIONS[component.orient], component.x - turned.left, component.y - turned.bottom), box


def placed_box(component, macros, units):
    trans, box = placement(component, macros, units)
    return trans * box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="DEF of a hard block, drawn into its instances")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    level, units, die, components, nets = read_def(args.def_file, True)
    blocks = {}
    for path in args.block:
        name, block_units, block_die, block_components, _ = read_def(path, False)
        blocks[name] = block_components
        size = (block_die.width() / block_units, block_die.height() / block_units)
        macros[name] = {"class": "BLOCK", "size": size, "outputs": set()}

    missing = sorted({component.master for component in components} - set(macros))
    if missing:
        parser.error(f"no LEF or block DEF for {', '.join(missing)}")

    rtl_instances, drivers = rtl_units(args.rtl, level)
    labels = classify(components, nets, macros, rtl_instances, drivers)

    # units in name order, the small ones pooled
    counts = collections.Counter(label for label in labels.values() if label not in ("buffer", "own"))
    total = sum(counts.values())
    shown = sorted(label for label, count in counts.most_common(len(PALETTE)) if count >= 0.01 * total)
    legend = list(zip(shown, PALETTE))
    if len(shown) < len(counts):
        legend.append(("other units", OTHER_COLOR))
    if "own" in labels.values():
        legend.append((f"{level} own logic", OWN_COLOR))
    legend.append(("clock tree and repair buffers", BUFFER_COLOR))
    block_cells = "cells of " + ", ".join(blocks)
    if blocks:
        legend.append((block_cells, BLOCK_CELL_COLOR))
    shade = {label: label for label in shown}
    shade.update({"own": f"{level} own logic", "buffer": "clock tree and repair buffers"})

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(level)
    styles = {}

    def add_style(key, fill, frame=None, width=1, hollow=False):
        number = len(styles) + 1
        styles[key] = (layout.layer(number, 0), number, fill, fill if frame is None else frame, width, hollow)

    add_style("die", 0xffffff, DIE_COLOR, 1, True)
    for label, color in legend:
        add_style(label, color)
    add_style("macro", MACRO_COLOR, OUTLINE_COLOR)
    add_style("block", 0xffffff, OUTLINE_COLOR, 2, True)
    add_style("text", TEXT_COLOR)

    def shapes(key):
        return top.shapes(styles[key][0])

    # labels are drawn by the viewer in its own font, of fixed pixel size
    margin = die.width() // 100
    pixel = (die.width() + 2 * margin) / args.width
    character = 8 * pixel

    def label(string, x, y, halign=db.Text.HAlignLeft, valign=db.Text.VAlignBottom):
        text = db.Text(string, db.Trans(round(x), round(y)))
        text.halign = halign
        text.valign = valign
        shapes("text").insert(text)

    shapes("die").insert(die)

    # standard cells
    for component in components:
        unit = labels.get(component.name)
        if unit is not None:
            shapes(shade.get(unit, "other units")).insert(placed_box(component, macros, units))

    # macros and hard blocks, with the macros inside the blocks
    for component in components:
        if macros[component.master]["class"] != "BLOCK":
            continue
        trans, box = placement(component, macros, units)
        placed = trans * box
        if component.master in blocks:
            inner_macros = db.Region()
            for inner in blocks[component.master]:
                if is_filler(inner, macros):
                    continue
                inner_box = trans * placed_box(inner, macros, units)
                if macros[inner.master]["class"] == "BLOCK":
                    shapes("macro").insert(inner_box)
                    inner_macros.insert(inner_box)
                else:
                    shapes(block_cells).insert(inner_box)
            shapes("block").insert(placed)

            # name at the top corner away from the block's own macros
            if inner_macros.bbox().center().x < placed.center().x:
                label(component.name, placed.right - 6 * pixel, placed.top - 4 * pixel,
                      db.Text.HAlignRight, db.Text.VAlignTop)
            else:
                label(component.name, placed.left + 6 * pixel, placed.top - 4 * pixel, valign=db.Text.VAlignTop)
            continue
        shapes("macro").insert(placed)
        name = re.sub(r"(\.u_ram)?\.u_macro$", "", component.name)
        if len(name) * character > 0.95 * placed.width():
            name = name.split(".")[-1]
        label(name, placed.center().x, placed.center().y, db.Text.HAlignCenter, db.Text.VAlignCenter)

    # legend under the die
    swatch = 10 * pixel
    x = die.left
    y = die.bottom - 24 * pixel
    entries = legend + [(f"die {die.width() / units:,.0f} x {die.height() / units:,.0f} um", None)]
    for name, color in entries:
        width = len(name) * character + (swatch + 6 * pixel if color is not None else 0)
        if x + width > die.right:
            x = die.left
            y -= 20 * pixel
        if color is not None:
            shapes(name).insert(db.Box(round(x), round(y), round(x + swatch), round(y + swatch)))
            x += swatch + 6 * pixel
        label(name, x, y)
        x += len(name) * character + 24 * pixel

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-color", f"#{TEXT_COLOR:06x}")
    view.clear_layers()
    for key, (_, number, fill, frame, width, hollow) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = key
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    frame = db.Box(die.left, round(y - 8 * pixel), die.right, die.top).enlarged(margin, margin).to_dtype(layout.dbu)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)
    print(f"{args.out}: {args.width} x {height} px, {len(labels)} cells, {len(shown)} units shown")


if __name__ == "__main__":
    main()
