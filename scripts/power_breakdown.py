#!/usr/bin/env python3
# usage: power_breakdown.py INSTANCES ACTIVITY [--report REPORT] [--block CELL=REPORT]
#                           [--level MODULE] [--rtl DIR] [--frame-pin PIN] [--clock-pin PIN] [--rows N]
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = r"sg13g2_(buf|inv|dlygate\w*)_\d+"
NAMED_ROLES = [
    ("clock tree", r"(clkbuf_|clkload\d|clock_split_|clock_copy_|early_clock_|delaybuf_|clk_trg_buffer_|clk_trg_trim_|clk_trg_stand_buffer_|clk_ro_buffer_)"),
    ("repair buffers", r"(gain|rebuffer|split|wire|load_slew|max_cap|fanout|place|eco_buffer_)\d+$"),
    ("port and pin buffers", r"(input|output|partition_output_|macro_input_)\d+$"),
    ("pass-through bus repeaters", r"pass_bus_buffer_\d+$"),
    ("scan_en and test_mode buffers", r"(scan_en|test_mode)_buffer_\d+$"),
    ("hold and delay cells", r"hold\d+$"),
]
LOGIC = r"sg13g2_(inv|buf|nand|nor|and|or|xor|xnor|mux|a\d+oi|o\d+ai|a\d+o|o\d+a)\w*_\d+"
TREE_NETS = [r"clkbuf_leaf_\d+_(.+)", r"clkbuf_\d+_\d+__f_(.+)", r"clkbuf_\d+_\d+_\d+_(.+)",
             r"clkbuf_regs_\d+_(.+)", r"clkbuf_\d+_(.+)", r"delaybuf_\d+_(.+)"]
ROOT_TREES = [("clk_trg_", "clk_trg"), ("clk_ro_", "clk_ro")]

UNITS = {
    "track_partition": "boundary and thresholds", "history_bank": "history banks",
    "read_sequencer": "read sequencer", "read_path": "read path", "track_lane": "lanes",
    "column_maximum": "column maximum", "row_reduce": "row reduce",
    "moonsnail_trg": "top level", "pixel_ingest": "pixel ingest", "frame_control": "frame control",
    "background_unit": "background unit", "broadcast_pipe": "broadcast pipes",
    "record_unit": "record unit", "ring_node": "ring node", "ring_registers": "ring registers",
    "pass_through": "pass-through", "handshake_request": "clock exchanges",
    "handshake_answer": "clock exchanges", "reset_sync": "reset synchronizers",
}

# accesses per frame from the specification, sections "Schedule", "Thresholds"
# and "History banks": reads of 16 rows by 18 ages, and a frame's 16 half-rows
# per bank written to the low macro in 16 of 18 slots
SCHEDULE = {
    "g_bank[*].u_bank.u_low": (256, 16 * 16 / 18),
    "g_bank[*].u_bank.u_high": (32, 16 * 2 / 18),
    "u_background.u_left.u_ram.u_macro": (5 * 16, 16),
    "u_background.u_right.u_ram.u_macro": (5 * 16, 16),
}

APPLY_BLOCK = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
foreach object $objects {
set name [string map {\\\\ {} / .} [get_full_name $object]]
if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
}
}""".split("\n")


def give_up(message):
    print(f"FAIL {message}")
    print("power_breakdown: FAIL")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        give_up(str(error))


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        return report["name"], float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        give_up(f"{path}: no power figure ({error})")


def plain(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def strip(component):
    return re.sub(r"\[.*", "", component)


# rtl

class Module:
    def __init__(self, body):
        self.ports, self.instances, self.registers, self.aliases, self.driven = {}, {}, {}, {}, {}
        self.labels = set()
        scopes, stack = [(0, [])], []
        for token in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", body):
            if token.group(0).startswith("begin"):
                stack.append(token.group(1))
            elif stack:
                stack.pop()
            labels = [label for label in stack if label]
            scopes.append((token.end(), labels))
            self.labels.add(".".join(labels))

        def prefix(position):
            return [labels for start, labels in scopes if start <= position][-1]

        for direction, name in re.findall(r"^\s*(input|output)\s+logic\b.*?(\w+)\s*,?\s*$", body, re.M):
            self.ports[name] = direction
        pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\n\s*\);"
        for match in re.finditer(pattern, body, re.M | re.S):
            connections = {}
            for port, expression in re.findall(r"\.(\w+)\s*\((.*)\)", match.group(3)):
                first = re.search(r"(?<![\w'])[A-Za-z_]\w*", expression)
                connections[port] = first.group(0) if first else None
            key = ".".join(prefix(match.start()) + [match.group(2)])
            self.instances[key] = (match.group(1), connections)
        for match in re.finditer(r"always_ff\s*@\(\s*posedge\s+(\w+)[^)]*\)", body):
            depth, end = 0, match.end()
            for token in re.finditer(r"\bbegin\b|\bend\b|;", body[match.end():]):
                depth += {"begin": 1, "end": -1, ";": 0}[token.group(0)]
                end = match.end() + token.end()
                if depth == 0:
                    break
            labels = prefix(match.start())
            for name in re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*(?:\.\w+\s*)?<=", body[match.end():end]):
                self.registers[".".join(labels + [name])] = match.group(1)
        for match in re.finditer(r"\bassign\s+(\w+)\s*(?:\[[^\]]*\]\s*)*=\s*(\w+)\s*(?:\[[^\]]*\]\s*)*;", body):
            self.aliases[".".join(prefix(match.start()) + [match.group(1)])] = match.group(2)
        for match in re.finditer(r"\bassign\s*\{([^}]*)\}\s*=\s*(\w+)\s*;", body):
            for name in re.findall(r"\w+", match.group(1)):
                self.aliases[".".join(prefix(match.start()) + [name])] = match.group(2)


def read_rtl(directory):
    modules = {}
    for path in sorted(Path(directory).glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = Module(match.group(2))
    if not modules:
        give_up(f"no modules in {directory}")
    for module in modules.values():
        for key, (kind, connections) in module.instances.items():
            for port, name in connections.items():
                if kind in modules and modules[kind].ports.get(port) == "output" and name:
                    module.driven[".".join(key.split(".")[:-1] + [name])] = (key, port)
    return modules


class Design:
    def __init__(self, modules, root):
        self.modules, self.root = modules, root

    def locate(self, components):
        frames, generate = [(self.root, [])], []
        for component in components:
            module = self.modules[frames[-1][0]]
            labels = [strip(part) for part in generate] + [strip(component)]
            key = ".".join(labels)
            if key in module.labels:
                generate.append(component)
            elif key in module.instances and module.instances[key][0] in self.modules:
                frames.append((module.instances[key][0], frames[-1][1] + generate + [component]))
                generate = []
            else:
                break
        return frames, generate

    # a register is named after its output net, which may carry the name of
    # the unit that reads it, so the name is followed back through the port
    # connections to the always block that assigns it
    def resolve(self, frames, generate, name, depth=0):
        module, path = frames[-1]
        if depth > 20:
            return "unknown", frames, generate, name
        if module == "clock_gate":
            return "gate", frames, [], ".".join(path + ["u_cell"])
        data = self.modules[module]
        labels = [strip(part) for part in generate]
        for count in range(len(generate), -1, -1):
            key = ".".join(labels[:count] + [name])
            scope = generate[:count]
            if key in data.registers:
                return "register", frames, scope, data.registers[key]
            if key in data.driven:
                instance, port = data.driven[key]
                kind = data.instances[instance][0]
                parts = instance.split(".")
                actual = [scope[i] if i < len(scope) else parts[i] + "[*]" for i in range(len(parts) - 1)]
                child = frames + [(kind, path + actual + [parts[-1]])]
                if kind == "clock_gate":
                    return "gate", child, [], ".".join(child[-1][1] + ["u_cell"])
                return self.resolve(child, [], port, depth + 1)
            if key in data.aliases:
                return self.resolve(frames, scope, data.aliases[key], depth + 1)
            if data.ports.get(key) == "input":
                if len(frames) == 1:
                    return "port", frames, [], key
                parent = self.modules[frames[-2][0]]
                between = path[len(frames[-2][1]):]
                instance = ".".join(strip(part) for part in between)
                source = parent.instances[instance][1].get(key)
                if source:
                    return self.resolve(frames[:-1], between[:-1], source, depth + 1)

        # a net assigned inside a generate block, whose index the name lacks
        deeper = [key for key in list(data.registers) + list(data.aliases) if key.endswith("." + name)]
        if deeper and not generate:
            return self.resolve(frames, [part + "[*]" for part in deeper[0].split(".")[:-1]], name, depth + 1)
        return "unknown", frames, generate, name

    def unit(self, frames):
        for module, _ in reversed(frames):
            if module in UNITS:
                return UNITS[module]
        return "not named"

    def register(self, name):
        components = name.split(".")
        match = re.fullmatch(r"(\w+?)((?:\[\d+\])*)_reg", components[-1])
        frames, generate = self.locate(components[:-1])
        if not match or len(frames[-1][1]) + len(generate) != len(components) - 1:
            return self.unit(frames), None
        kind, owner, scope, clock = self.resolve(frames, generate, match.group(1))
        if kind != "register":
            return self.unit(owner), None
        return self.unit(owner), self.clock(owner, scope, clock)

    def clock(self, frames, generate, name):
        kind, owner, _, found = self.resolve(frames, generate, name)
        if kind == "gate":
            return plain(found[:-len(".u_cell")]), found, self.unit(owner)
        if kind == "port":
            return f"{found} root", None, "clock root"
        return f"{name} (unresolved)", None, "not named"

    # tree cells carry the net they drive in their name, or else their root's
    def tree(self, name):
        kind = "early_clock" if name.startswith("early_clock_") else re.sub(r"_?\d.*", "", name)
        for prefix, root in ROOT_TREES:
            if name.startswith(prefix):
                return f"{root} root", kind, "clock root"
        if kind == "early_clock":
            return "clk_trg root", kind, "clock root"
        if kind == "clkload":
            return "dummy loads, net not named", None, "clock root"
        for pattern in TREE_NETS:
            match = re.fullmatch(pattern, name)
            if match:
                net = match.group(1)
                if re.sub(r"_regs$", "", net) in self.modules[self.root].ports:
                    return f"{re.sub(r'_regs$', '', net)} root", kind, "clock root"
                components = net.split(".")
                frames, generate = self.locate(components[:-1])
                label, _, unit = self.clock(frames, generate, components[-1])
                return label, None, unit
        return "tree cells not named after a net", None, "not named"


# inputs

def classify(name, cell, blocks):
    if cell in blocks:
        return f"hardened block {cell}"
    if re.fullmatch(r"RM_IHPSG13_\w+", cell):
        return "SRAMs"
    if re.fullmatch(r"sg13g2_(fill_\d+|decap_\d+|tiehi|tielo)", cell):
        return "fill and tie cells"
    if cell == "sg13g2_antennanp":
        return "antenna diodes"
    if re.fullmatch(r"sg13g2_s?lgcp_\d+", cell):
        return "clock gates"
    if re.fullmatch(r"sg13g2_(s?df\w+|dl[hl]\w+)", cell):
        return f"flip-flops {cell}"
    for role, pattern in NAMED_ROLES:
        if re.match(pattern, name):
            return role if re.fullmatch(BUFFER, cell) else None
    if re.fullmatch(r"sg13g2_dlygate\w+", cell):
        return "hold and delay cells"
    if re.fullmatch(LOGIC, cell):
        return "logic"
    return None


def read_instances(path, blocks):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        give_up(f"{path} line 1: not a power table header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except (ValueError, IndexError):
            give_up(f"{path} line {number}: unparsed line: {line}")
        if abs(total - internal - switching - leakage) > 1e-3 * abs(total) + 1e-15:
            give_up(f"{path} line {number}: total differs from its parts: {line}")
        role = classify(name, cell, blocks)
        if role is None:
            give_up(f"{path} line {number}: cell fits no role: {line}")
        power = blocks[cell] if cell in blocks else total
        rows.append(dict(name=name, cell=cell, role=role, internal=internal, switching=switching, leakage=leakage, total=power))
    return rows


def read_activity(path):
    lines = read_lines(path)
    activity = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            if [part.strip() for part in lines[number - 1:]] != APPLY_BLOCK:
                give_up(f"{path} line {number}: unparsed line: {line}")
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{([-+.\de]+) ([-+.\de]+)\}', line)
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            give_up(f"{path} line {number}: unparsed line: {line}")
    return activity


# tables

def table(level, title, header, rows, count=None):
    if count is not None and len(rows) > count:
        rows, title = rows[:count], f"{title}, the {count} of most power"
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    print(f".. generated by scripts/power_breakdown.py, {level}: {title}\n")
    print(border)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(border)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(border + "\n")


def mw(value):
    return f"{value * 1e3:.3f}"


def by_unit(run):
    units = defaultdict(lambda: defaultdict(float))
    for row in run.rows:
        kind = ("clock" if row["role"] in ("clock tree", "clock gates") else
                "flip-flops" if row["role"].startswith("flip-flops") else
                "SRAMs" if row["role"] == "SRAMs" else "other")
        units[row["unit"]][kind] += row["total"]
        units[row["unit"]]["cells"] += 1
    lines = []
    for unit, parts in units.items():
        power = sum(value for kind, value in parts.items() if kind != "cells")
        lines.append([unit, int(parts["cells"])] + [mw(parts[kind]) for kind in ("clock", "flip-flops", "SRAMs", "other")]
                     + [mw(power), f"{100 * power / run.total:.1f}"])
    lines.sort(key=lambda line: -float(line[-2]))
    table(run.level, "power by unit", ["Unit", "Cells", "Clock (mW)", "Flip-flops (mW)", "SRAMs (mW)", "Other (mW)",
                                       "Total (mW)", "Share (%)"], lines)


def by_role(run, count):
    roles = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in run.rows:
        role = f"clock tree, {row['group']}" if row["group"] else row["role"]
        for index, value in enumerate([1, row["internal"], row["switching"], row["leakage"], row["total"]]):
            roles[role][index] += value
    lines = [[role, count, mw(internal), mw(switching), mw(leakage), mw(power), f"{100 * power / run.total:.1f}"]
             for role, (count, internal, switching, leakage, power) in sorted(roles.items(), key=lambda item: -item[1][4])]
    table(run.level, "power by cell role", ["Role", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                                            "Total (mW)", "Share (%)"], lines, count)


GROUPS = [
    ("hardened blocks", lambda role: role.startswith("hardened block")),
    ("clock tree", lambda role: role == "clock tree"),
    ("flip-flops", lambda role: role.startswith("flip-flops")),
    ("SRAMs", lambda role: role == "SRAMs"),
    ("repair, port and bus buffers", lambda role: role in ("repair buffers", "port and pin buffers",
                                                           "pass-through bus repeaters", "scan_en and test_mode buffers")),
    ("clock gates", lambda role: role == "clock gates"),
    ("hold and delay cells", lambda role: role == "hold and delay cells"),
    ("logic and other", lambda role: True),
]


def by_group(run):
    # the roles summed into the few groups that the release note compares
    sums = defaultdict(float)
    counts = defaultdict(int)
    for row in run.rows:
        name = next(name for name, member in GROUPS if member(row["role"]))
        sums[name] += row["total"]
        counts[name] += 1
    lines = [[name, counts[name], mw(sums[name]), f"{100 * sums[name] / run.total:.1f}"]
             for name, member in GROUPS if counts[name]]
    table(run.level, "power by group", ["Group", "Cells", "Total (mW)", "Share (%)"], lines)


def by_gate(run, count):
    gates = defaultdict(lambda: dict(count=0, enabled=0.0, duty=0.0, registers=0, flops=0.0, tree=0.0, cells=0.0))
    for row in run.rows:
        if row["role"] == "clock gates":
            key = plain(re.sub(r"\.u_cell(_copy_\d+)?$", "", row["name"]))
            gates[key]["cells"] += row["total"]
            if row["name"].endswith(".u_cell"):
                clock, gated = run.pin(row["name"] + ".CLK")[0], run.pin(row["name"] + ".GCLK")[0]
                gates[key]["count"] += 1
                gates[key]["enabled"] += gated / 2 / run.frames
                gates[key]["duty"] += gated / clock if clock else 0.0
        elif row["group"]:
            gates[row["gate"]]["tree"] += row["total"]
        elif row["role"].startswith("flip-flops"):
            key = row["clock"][0] if row["clock"] else "registers not traced to a clock"
            gates[key]["registers"] += 1
            gates[key]["flops"] += row["total"]
    lines = []
    for key, gate in sorted(gates.items(), key=lambda item: -(item[1]["flops"] + item[1]["tree"] + item[1]["cells"])):
        gates_in_use = gate["count"]
        if key.endswith(" root"):
            gate["enabled"], gate["duty"], gates_in_use = run.pin(key[:-len(" root")])[0] / 2 / run.frames, 1.0, 1
        enabled = f"{gate['enabled'] / gates_in_use:.1f}" if gates_in_use else "--"
        duty = f"{100 * gate['duty'] / gates_in_use:.1f}" if gates_in_use else "--"
        lines.append([key, gate["count"] or "--", enabled, duty, gate["registers"], mw(gate["flops"]), mw(gate["tree"]),
                      mw(gate["cells"]), mw(gate["flops"] + gate["tree"] + gate["cells"])])
    table(run.level, "clock gates and the registers behind them",
          ["Gate or root", "Gates", "Enabled cycles a frame", "Duty (%)", "Registers", "Registers (mW)", "Tree (mW)",
           "Gates (mW)", "Total (mW)"], lines, count)


def by_register(run, count):
    groups = defaultdict(lambda: dict(bits=0, power=0.0, clock=0.0, changes=0.0, gate="--"))
    for row in run.rows:
        if row["role"].startswith("flip-flops"):
            group = groups[plain(row["name"])]
            group["bits"] += 1
            group["power"] += row["total"]
            group["clock"] += run.pin(row["name"] + ".CLK")[0] / 2
            group["changes"] += run.pin(row["name"] + ".Q")[0]
            if row["clock"]:
                group["gate"] = row["clock"][0]
    lines = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        changed = group["changes"] / group["clock"] if group["clock"] else 0.0
        lines.append([name, group["bits"], group["gate"], f"{group['clock'] / group['bits'] / run.frames:.1f}",
                      f"{100 * changed:.1f}", f"{group['changes'] / group['bits'] / run.frames:.1f}", mw(group["power"])])
    table(run.level, "register groups",
          ["Register group", "Bits", "Clock", "Clock edges a frame", "Q changes per edge (%)",
           "Q toggles a frame per bit", "Power (mW)"], lines, count)


def by_memory(run):
    lines = []
    for row in run.rows:
        if row["role"] == "SRAMs":
            name = row["name"]
            enable, write, read = (run.pin(f"{name}.{port}") for port in ("A_MEN", "A_WEN", "A_REN"))
            reads, writes = SCHEDULE.get(plain(name), (None, None))
            lines.append([name, f"{run.pin(name + '.A_CLK')[0] / 2 / run.frames:.1f}", f"{enable[1] * run.per_frame:.1f}",
                          f"{enable[0] / 2 / run.frames:.1f}", f"{write[1] * run.per_frame:.1f}",
                          f"{read[1] * run.per_frame:.1f}", f"{reads} + {writes:.1f}" if reads else "--", mw(row["total"])])
    if lines:
        table(run.level, "SRAM pin activity a frame",
              ["SRAM", "Clock edges", "A_MEN high cycles", "A_MEN pulses", "A_WEN high cycles", "A_REN high cycles",
               "Schedule reads + writes", "Power (mW)"], lines)


def by_port(run):
    ports = defaultdict(lambda: [0, 0.0])
    for key, (transitions, _) in run.activity.items():
        if "." not in key:
            ports[re.sub(r"\[\d+\]$", "", key)][0] += 1
            ports[re.sub(r"\[\d+\]$", "", key)][1] += transitions
    lines = [[name, bits, f"{transitions / run.frames:.1f}", f"{transitions / run.frames / bits:.2f}"]
             for name, (bits, transitions) in sorted(ports.items()) if bits > 1]
    table(run.level, "port bus transitions a frame", ["Port", "Bits", "Transitions", "Per bit"], lines)


# a buffer's name tells no net, but its input toggles exactly as the
# register or input port that drives the net
def by_driver(run, inputs, count):
    sources = defaultdict(set)
    for row in run.rows:
        if row["role"].startswith("flip-flops"):
            sources[run.pin(row["name"] + ".Q")].add(plain(row["name"]))
    for key, value in run.activity.items():
        port = re.sub(r"\[\d+\]$", "", key)
        if "." not in key and port in inputs:
            sources[value].add(port)
    drivers = defaultdict(lambda: [0, 0.0])
    for row in run.rows:
        if row["role"] in ("repair buffers", "port and pin buffers", "pass-through bus repeaters", "hold and delay cells"):
            value = run.pin(row["name"] + ".A")
            found = sources.get(value, set())
            driver = ("inputs without transitions" if value[0] == 0 else next(iter(found)) if len(found) == 1 else
                      "several registers or ports alike" if found else "logic")
            drivers[driver][0] += 1
            drivers[driver][1] += row["total"]
    lines = [[driver, number, mw(power)] for driver, (number, power) in sorted(drivers.items(), key=lambda item: -item[1][1])]
    table(run.level, "repair, port, repeater and hold buffers by the driver of their net",
          ["Driver", "Buffers", "Power (mW)"], lines, count)


class Run:
    def __init__(self, level, rows, activity, frame_pin, clock_pin):
        self.level, self.rows, self.activity = level, rows, activity
        self.total = sum(row["total"] for row in rows)
        self.frames = self.pin(frame_pin)[0] / 2
        if self.frames <= 0:
            give_up(f"{frame_pin} does not toggle")
        self.per_frame = self.pin(clock_pin)[0] / 2 / self.frames

    def pin(self, name):
        if name not in self.activity:
            give_up(f"no activity for pin {name}")
        return self.activity[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("--report")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--level")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--frame-pin", default="rd_start")
    parser.add_argument("--clock-pin", default="clk_trg")
    parser.add_argument("--rows", type=int, default=25)
    options = parser.parse_args()

    # power table, checked against the report
    blocks = {}
    for item in options.block:
        cell, _, path = item.partition("=")
        name, power = read_report(path)
        if name != cell:
            give_up(f"{path} is the report of {name}, not {cell}")
        blocks[cell] = power * 1e-3
    rows = read_instances(options.instances, blocks)
    total = sum(row["total"] for row in rows)
    level = options.level
    if options.report:
        level, expected = read_report(options.report)
        if abs(total * 1e3 - expected) > 1e-3 * expected:
            give_up(f"rows add up to {total * 1e3:.3f} mW against power_mw {expected:.3f} mW of {options.report}")

    modules = read_rtl(options.rtl)
    if level not in modules:
        give_up(f"no module '{level}' in {options.rtl} (the level comes from --report or --level)")
    design = Design(modules, level)
    run = Run(level, rows, read_activity(options.activity), options.frame_pin, options.clock_pin)

    # unit, clock group and register clock of every row
    for row in rows:
        row["group"], row["clock"] = None, None
        if row["role"] == "clock tree":
            row["gate"], kind, row["unit"] = design.tree(row["name"])
            if row["gate"].endswith(" root") and row["name"] + ".A" in run.activity:
                root = row["gate"][:-len(" root")]
                if run.activity[row["name"] + ".A"][0] < 0.99 * run.pin(root)[0]:
                    row["gate"] = row["unit"] = f"{root} under gates not named"
            row["group"] = f"{row['gate']} ({kind})" if kind else row["gate"]
        elif row["role"].startswith("flip-flops"):
            row["unit"], row["clock"] = design.register(row["name"])
        elif row["role"].startswith("hardened"):
            row["unit"] = "partitions"
        elif "." in row["name"]:
            row["unit"] = design.unit(design.locate(row["name"].split(".")[:-1])[0])
        else:
            row["unit"] = "not named"

    print(f"{level}: {len(rows)} rows, {total * 1e3:.3f} mW, {run.per_frame:.1f} cycles a frame ({options.frame_pin})\n")
    by_unit(run)
    by_role(run, options.rows)
    by_group(run)
    by_gate(run, options.rows)
    by_register(run, options.rows)
    by_memory(run)
    by_port(run)
    by_driver(run, {name for name, direction in modules[level].ports.items() if direction == "input"}, options.rows)


if __name__ == "__main__":
    main()
