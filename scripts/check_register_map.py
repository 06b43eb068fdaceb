#!/usr/bin/env python3
# usage: check_register_map.py [DOCUMENT]
# The register table of the interface document is compared with the
# definitions in rtl/ring_registers.sv, address by address: name, access,
# reset value and the bits that exist.
import math
import re
import sys

PACKAGE = "rtl/trg_pkg.sv"
REGISTERS = "rtl/ring_registers.sv"
BUS_PORTS = {"clk", "rst_n", "scan_en", "write", "address", "write_data", "read_data"}
COLUMNS = ["Address", "Register", "Access", "Reset", "Bits", "Field"]
BORDER = r"=+( +=+)+"

failures = 0


def item(ok, name, detail):
    global failures
    print(f"{'ok' if ok else 'FAIL':4} {name:18} {detail}")
    if not ok:
        failures += 1


def give_up(message):
    print(f"FAIL {'run':18} {message}")
    print("check_register_map: FAIL (could not run)")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        give_up(str(error))


def evaluate(expression, names):
    expression = expression.replace("$clog2", "clog2")
    if not re.fullmatch(r"[\w\s()+\-*/]+", expression):
        raise ValueError(f"cannot evaluate '{expression}'")
    scope = dict(names, clog2=lambda n: math.ceil(math.log2(n)) if n > 1 else 0)
    return int(eval(expression, {"__builtins__": {}}, scope))


def literal(text, constants):
    text = text.strip()
    if text == "'0":
        return 0
    match = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F_]+)", text)
    if match:
        return int(match.group(3).replace("_", ""), {"h": 16, "d": 10, "b": 2}[match.group(2)])
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if match and match.group(1) in constants:
        high, low = int(match.group(2)), int(match.group(3))
        return (constants[match.group(1)] >> low) & ((1 << (high - low + 1)) - 1)
    if text in constants:
        return constants[text]
    raise ValueError(f"cannot evaluate '{text}'")


class RegisterFile:
    def __init__(self, package, rtl):
        self.rtl = rtl
        self.names = {}
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package):
            self.names[name] = evaluate(expression, self.names)

        self.constants = {}
        for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s*(\w+)\s*=\s*([^;]+);", rtl):
            self.constants[name] = literal(value, self.constants)

        # declared widths, of one element where the signal is an array
        self.widths = {}
        inputs = set()
        pattern = r"(input|output)?\s*logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*[;,\n]"
        for direction, dimensions, name in re.findall(pattern, rtl):
            ranges = re.findall(r"\[([^:\]]+):([^\]]+)\]", dimensions)
            self.widths[name] = self.span(*ranges[-1]) if ranges else 1
            if direction == "input":
                inputs.add(name)
        self.status_inputs = inputs - BUS_PORTS
        self.entries = {}

    def span(self, high, low):
        return evaluate(high, self.names) - evaluate(low, self.names) + 1

    def addresses(self, base, indexed, position):
        count = 1
        if indexed:
            loops = re.findall(r"for\s*\(\s*(?:genvar|int)\s+\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)", self.rtl[:position])
            if not loops:
                raise ValueError(f"{base} is indexed outside a loop")
            count = self.names[loops[-1]]
        return range(self.constants[base], self.constants[base] + count)

    def source_width(self, source):
        match = re.fullmatch(r"(\w+)\[([^:\]]+):([^\]]+)\]", source)
        if match:
            return self.span(match.group(2), match.group(3))
        match = re.fullmatch(r"(\w+)(\[\w+\])?", source)
        if match and match.group(1) in self.widths:
            return self.widths[match.group(1)]
        raise ValueError(f"unknown width of '{source}'")

    def entry(self, address, name):
        return self.entries.setdefault(address, {"name": re.sub(r"_BASE$", "", name), "write": None, "read": None})

    # a clock gate per address and the register that it clocks
    def writes(self):
        for gate in re.finditer(r"clock_gate\s+\w+\s*\((.*?)\);", self.rtl, re.S):
            enable = re.search(r"\.enable\s*\(\s*write\s*&&\s*address\s*==\s*(\w+)(\s*\+\s*8'\(\w+\))?\s*\)", gate.group(1))
            clock = re.search(r"\.gated_clk\s*\(\s*(\w+)\s*\)", gate.group(1))
            if not enable or not clock:
                continue
            block = re.search(rf"always_ff\s*@\(posedge\s+{clock.group(1)}\b(.*?)"
                              r"(?=always_ff|always_comb|clock_gate|assign|endmodule)", self.rtl[gate.end():], re.S)
            if not block:
                raise ValueError(f"no register is clocked by {clock.group(1)}")
            reset, _, load = block.group(1).partition("else")
            targets = re.findall(r"(\w+)\s*<=\s*([^;]+);", load)
            write = {"width": 0, "reset": None}
            if len(targets) == 1 and targets[0][1].strip().startswith("write_data"):
                target, data = targets[0]
                initial = dict(re.findall(r"(\w+)\s*<=\s*([^;]+);", reset))
                write = {"width": min(self.widths[target], self.source_width(data.strip())),
                         "reset": literal(initial[target], self.constants)}
            for address in self.addresses(enable.group(1), enable.group(2), gate.start()):
                self.entry(address, enable.group(1))["write"] = write

    def read_entry(self, expression):
        expression = expression.strip()
        match = re.fullmatch(r"8'\((.*)\)", expression)
        if match:
            expression = match.group(1).strip()
        padding = 0
        match = re.fullmatch(r"\{\s*(\d+)'d0\s*,\s*(.*?)\s*\}", expression)
        if match:
            padding, expression = int(match.group(1)), match.group(2)
        if expression in self.constants:
            return {"width": 8, "kind": "constant", "value": self.constants[expression]}
        bits = self.source_width(expression)
        if padding and padding + bits != 8:
            raise ValueError(f"the read of '{expression}' is padded to {padding + bits} bits")
        kind = "status" if expression.split("[")[0] in self.status_inputs else "register"
        return {"width": bits, "kind": kind, "value": None}

    # the case items and the indexed reads of the read mux
    def reads(self):
        mux = re.search(r"always_comb\s+begin\s*read_data\s*=\s*8'd0;(.*?)\n  end\n", self.rtl, re.S)
        if not mux:
            raise ValueError("no read mux")
        for name, expression in re.findall(r"^\s*(\w+):\s*read_data\s*=\s*([^;]+);", mux.group(1), re.M):
            if name != "default":
                self.entry(self.constants[name], name)["read"] = self.read_entry(expression)
        pattern = r"if\s*\(address\s*==\s*(\w+)\s*\+\s*8'\(\w+\)\)\s*read_data\s*=\s*([^;]+);"
        for match in re.finditer(pattern, mux.group(1)):
            for address in self.addresses(match.group(1), True, mux.start(1) + match.start()):
                self.entry(address, match.group(1))["read"] = self.read_entry(match.group(2))

    # name, access, reset value (None where there is none) and width
    def registers(self):
        self.writes()
        self.reads()
        found = {}
        for address, entry in self.entries.items():
            write, read_back = entry["write"], entry["read"]
            if write and read_back:
                if write["width"] != read_back["width"]:
                    item(False, f"0x{address:02X} {entry['name']}",
                         f"written as {write['width']} bits, read as {read_back['width']}")
                found[address] = (entry["name"], "RW", write["reset"], write["width"])
            elif write:
                found[address] = (entry["name"], "WO", None, 0)
            else:
                found[address] = (entry["name"], "RO", read_back["value"], read_back["width"])
        return found


# rows of the table headed by COLUMNS, one per field
def document_registers(path):
    lines = read(path).splitlines()
    table = next((index for index, line in enumerate(lines[:-1])
                  if re.fullmatch(BORDER, line) and lines[index + 1].split()[:len(COLUMNS)] == COLUMNS), None)
    if table is None:
        raise ValueError(f"no table headed {' '.join(COLUMNS)}")
    spans = [match.span() for match in re.finditer(r"=+", lines[table])]
    found = {}
    for line in lines[table + 3:]:
        if re.fullmatch(BORDER, line) or not line.strip():
            break
        cells = [line[start:end].strip().strip("`") for start, end in spans[:-1]] + [line[spans[-1][0]:].strip()]
        address_text, name, access, reset, bits = cells[:5]
        span = re.fullmatch(r"(0x[0-9A-Fa-f]+)(?: to (0x[0-9A-Fa-f]+))?", address_text)
        if not span:
            raise ValueError(f"cannot read the address '{address_text}'")
        first = int(span.group(1), 16)
        last = int(span.group(2) or span.group(1), 16)
        field = set()
        if bits != "--":
            high, _, low = bits.partition(":")
            field = set(range(int(low or high), int(high) + 1))
        value = None if reset == "--" else int(reset.split()[0], 0) << min(field, default=0)
        for address in range(first, last + 1):
            entry = found.setdefault(address, {"name": re.sub(r"<\w+>$", "", name), "access": access,
                                               "resets": [], "bits": set()})
            if entry["bits"] & field:
                item(False, f"0x{address:02X} {name}", "a bit is documented twice")
            if access != entry["access"]:
                item(False, f"0x{address:02X} {name}", f"fields with access {entry['access']} and {access}")
            entry["bits"] |= field
            entry["resets"].append(value)

    # the fields of one register are either all reset or none
    for address, entry in found.items():
        entry["reset"] = None
        if None not in entry["resets"]:
            entry["reset"] = sum(entry["resets"])
        elif any(value is not None for value in entry["resets"]):
            item(False, f"0x{address:02X} {entry['name']}", "some fields have a reset value and some have none")
    return found


path = sys.argv[1] if len(sys.argv) > 1 else "doc/interface.rst"
try:
    expected = RegisterFile(read(PACKAGE), read(REGISTERS)).registers()
except (ValueError, KeyError, IndexError) as error:
    give_up(f"{REGISTERS}: {error}")
try:
    documented = document_registers(path)
except (ValueError, IndexError) as error:
    give_up(f"{path}: {error}")

for address in sorted(set(expected) | set(documented)):
    label = f"0x{address:02X}"
    if address not in documented:
        item(False, label, f"{expected[address][0]} is in the RTL, not in {path}")
        continue
    if address not in expected:
        item(False, label, f"{documented[address]['name']} is in {path}, not in the RTL")
        continue
    name, access, reset, bits = expected[address]
    entry = documented[address]
    label = f"{label} {name}"
    shown = "--" if reset is None else f"0x{reset:02X}"
    differences = []
    if entry["name"] != name:
        differences.append(f"named {entry['name']}")
    if entry["access"] != access:
        differences.append(f"access {entry['access']}")
    if entry["reset"] != reset:
        differences.append("reset " + ("--" if entry["reset"] is None else f"0x{entry['reset']:02X}"))
    if entry["bits"] != set(range(bits)):
        differences.append(f"bits {sorted(entry['bits'], reverse=True)}")
    detail = f"{access}, reset {shown}, {bits} bits"
    item(not differences, label, f"{', '.join(differences)} in the document against {detail} in the RTL" if differences else detail)

if failures:
    print(f"check_register_map: FAIL ({failures})")
    sys.exit(1)
print(f"check_register_map: PASS ({len(expected)} addresses)")
