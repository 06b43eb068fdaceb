import argparse
import re
import sys

# Each level's SPEF ends a net at a hardened block's pin, and OpenSTA keeps
# one parasitic network per net across the hierarchy, so every net of the
# top that reaches a block is written again with the block's side joined at
# the pin. The block's inner nodes are numbered from OFFSET per instance.
OFFSET = 1000000


def fail(message):
    sys.exit(f"stitch_spef: {message}")


def sections(path):
    """header lines, name map and the D_NET groups of a SPEF, each as lines"""
    header = []
    names = {}
    nets = []
    with open(path) as spef:
        part = "header"
        for line in spef:
            if line.startswith("*NAME_MAP"):
                part = "names"
                header.append(line)
                continue
            if line.startswith("*D_NET"):
                part = "net"
                nets.append([line])
                continue
            if part == "names":
                if line.startswith("*") and not line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                    index, name = line.split(None, 1)
                    names[index] = name.strip()
                elif line.strip():
                    part = "after"
            if part == "net":
                nets[-1].append(line)
            else:
                header.append(line)
    return header, names, nets


def parse_net(lines):
    net = {"name": lines[0].split()[1], "total": float(lines[0].split()[2]),
           "ports": [], "pins": [], "ground": [], "coupling": [], "res": []}
    part = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            part = fields[0]
        elif fields[0] == "*END":
            break
        elif part == "*CONN" and fields[0] == "*P":
            net["ports"].append(line)
        elif part == "*CONN" and fields[0] == "*I":
            net["pins"].append(line)
        elif part == "*CAP" and len(fields) == 3:
            net["ground"].append(fields[1:])
        elif part == "*CAP" and len(fields) == 4:
            net["coupling"].append(fields[1:])
        elif part == "*RES" and len(fields) == 4:
            net["res"].append(fields[1:])
        else:
            fail(f"net {net['name']}: cannot read '{line.strip()}'")
    return net


def block_side(net, names, instance, top_net, offset):
    """the block's net renamed into the top's scope, its coupling grounded"""
    port = net["ports"][0].split()[1]
    local = {port: f"{instance['token']}:{port}"}
    for line in net["pins"]:
        node = line.split()[1]
        index, pin = node.split(":", 1)
        if index not in names:
            fail(f"{node} is not in the block's name map")
        local[node] = f"{instance['name']}/{names[index]}:{pin}"
    for node, _ in net["ground"]:
        if node in local:
            continue
        owner, _, suffix = node.partition(":")
        if owner != net["name"] or not suffix.isdigit() or int(suffix) >= OFFSET:
            fail(f"node {node} of block net {net['name']} is neither a pin nor its own")
        local[node] = f"{top_net}:{offset + int(suffix)}"

    pins = []
    for line in net["pins"]:
        fields = line.split()
        fields[1] = local[fields[1]]
        pins.append(" ".join(fields) + "\n")
    ground = [(local[node], float(value)) for node, value in net["ground"]]
    for first, second, value in net["coupling"]:
        node = first if first in local else second
        if node not in local:
            fail(f"coupling {first} {second} touches no node of block net {net['name']}")
        ground.append((local[node], float(value)))
    res = []
    for first, second, value in net["res"]:
        if first not in local or second not in local:
            fail(f"resistor {first} {second} leaves block net {net['name']}")
        res.append((local[first], local[second], value))
    return pins, ground, res


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=2, action="append", required=True, metavar=("MASTER", "SPEF"),
                        help="a hardened block's master name and its SPEF at the same corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block_names = {}
    ports = {}
    for block, path in args.block:
        _, block_names[block], block_nets = sections(path)
        for lines in block_nets:
            net = parse_net(lines)
            if len(net["ports"]) > 1:
                fail(f"net {net['name']} of {block} reaches {len(net['ports'])} ports")
            if net["ports"]:
                ports[block, net["ports"][0].split()[1]] = net

    header, top_names, top_nets = sections(args.top)
    instances = {}
    stitched = 0
    masters = "|".join(re.escape(block) for block, _ in args.block)
    pin_pattern = re.compile(r"^\*I (\S+):(\S+) [IOB] \*D (" + masters + r")\s*$")
    with open(args.out, "w") as out:
        sources = " ".join([args.top] + [path for _, path in args.block])
        out.write(f"// written by flow/stitch_spef.py from {sources}\n")
        out.writelines(header)
        for lines in top_nets:
            if not any(pin_pattern.match(line) for line in lines):
                out.writelines(lines)
                continue
            net = parse_net(lines)
            pins = []
            ground = [(node, float(value)) for node, value in net["ground"]]
            own = {node for node, _ in ground}
            for node in own:
                owner, _, suffix = node.partition(":")
                if owner == net["name"] and (not suffix.isdigit() or int(suffix) >= OFFSET):
                    fail(f"node {node} of top net {net['name']} is out of range")
            for first, second, value in net["coupling"]:
                if first not in own and second not in own:
                    fail(f"coupling {first} {second} touches no node of top net {net['name']}")
                ground.append((first if first in own else second, float(value)))
            res = list(net["res"])
            total = net["total"]
            for line in net["pins"]:
                match = pin_pattern.match(line)
                if not match:
                    pins.append(line)
                    continue
                token, port, block = match.groups()
                if (block, port) not in ports:
                    fail(f"{line.strip()}: the SPEF of {block} has no net at port {port}")
                if token not in instances:
                    instances[token] = {"token": token, "name": top_names.get(token, token),
                                        "offset": OFFSET * (len(instances) + 1)}
                instance = instances[token]
                side_pins, side_ground, side_res = block_side(ports[block, port], block_names[block], instance,
                                                              net["name"], instance["offset"])
                pins += side_pins
                ground += side_ground
                res += side_res
                total += ports[block, port]["total"]

            # coupling is grounded on the net's own node, as OpenSTA's reader
            # does without -keep_capacitive_coupling, and the block's port
            # node and the top's pin node become one
            merged = {}
            for node, value in ground:
                merged[node] = merged.get(node, 0.0) + value
            out.write(f"*D_NET {net['name']} {total:.6g}\n*CONN\n")
            out.writelines(net["ports"] + pins)
            out.write("*CAP\n")
            for i, (node, value) in enumerate(merged.items(), 1):
                out.write(f"{i} {node} {value:.6g}\n")
            out.write("*RES\n")
            for i, (first, second, value) in enumerate(res, 1):
                out.write(f"{i} {first} {second} {value}\n")
            out.write("*END\n\n")
            stitched += 1
    blocks = " ".join(block for block, _ in args.block)
    print(f"stitch_spef: {stitched} nets of {args.top} joined to {blocks} at {len(instances)} instances")
    if not stitched:
        fail(f"no net of {args.top} reaches {blocks}")


if __name__ == "__main__":
    main()
