#!/usr/bin/env python3
"""Join the top's and the slices' wires into one flat SPEF"""

import re
import sys

NODE = re.compile(r"^\*(\d+)(:.*)?$")


def read_spef(path):
    """Return the name map, the ports and the net blocks of a SPEF, names expanded."""
    names = {}
    ports = set()
    nets = []
    section = None
    units = {"*C_UNIT": 1.0, "*R_UNIT": 1.0}
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in units:
                units[key] = float(words[1]) * scale[words[2].upper()]
                continue
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                section = "net"
                net = {"name": expand(words[1], names), "cap": float(words[2]) * units["*C_UNIT"], "conn": [], "cap_lines": [], "res": []}
                nets.append(net)
                part = None
                continue
            if section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
                continue
            if section == "ports":
                ports.add(expand(key, names))
                continue
            if section == "net":
                if key in ("*CONN", "*CAP", "*RES"):
                    part = key
                elif key == "*END":
                    section = None
                elif part == "*CONN" and key in ("*I", "*P"):
                    net["conn"].append([key, expand(words[1], names)] + words[2:])
                    if key == "*P":
                        ports.add(expand(words[1], names))
                elif part == "*CAP":
                    value = float(words[-1]) * units["*C_UNIT"]
                    net["cap_lines"].append([expand(word, names) for word in words[1:-1]] + [f"{value:g}"])
                elif part == "*RES":
                    value = float(words[3]) * units["*R_UNIT"]
                    net["res"].append([expand(words[1], names), expand(words[2], names), f"{value:g}"])
    return ports, nets


def expand(token, names):
    match = NODE.match(token)
    if match and "*" + match[1] in names:
        return names["*" + match[1]] + (match[2] or "")
    return token


def main():
    top_path, slice_path, out_path = sys.argv[1:4]
    slices = sys.argv[4:]
    print(f"join_spef: reading {top_path}", flush=True)
    _, top_nets = read_spef(top_path)
    print(f"join_spef: reading {slice_path}", flush=True)
    slice_ports, slice_nets = read_spef(slice_path)

    # Name every slice node after its instance, and every slice pin after a node of the joined net
    def inner(slice_name, node):
        if node in slice_ports:
            return ("pin", f"{slice_name}:{node}")
        return ("node", f"{slice_name}/{node}")

    # Find the nets that meet at each slice pin
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(a, b):
        parent[find(a)] = find(b)

    pin_nets = {}
    for net in top_nets:
        for conn in net["conn"]:
            instance = conn[1].split(":")[0]
            if conn[0] == "*I" and instance in slices:
                pin_nets.setdefault(conn[1], []).append(("top", net["name"]))
    for slice_name in slices:
        for net in slice_nets:
            for conn in net["conn"]:
                if conn[0] == "*P":
                    pin_nets.setdefault(f"{slice_name}:{conn[1]}", []).append((slice_name, net["name"]))
    for pin, owners in pin_nets.items():
        find(owners[0])
        for owner in owners[1:]:
            union(owner, owners[0])

    # Name each joined net after its top-level net, because the timer keeps a net's wires under
    # the highest net above the driver, and wires named after a slice's inner net go unused
    top_names = {}
    for net in top_nets:
        key = ("top", net["name"])
        if key in parent:
            top_names[find(key)] = net["name"]
    groups = {}
    for key in list(parent):
        groups.setdefault(find(key), []).append(key)
    junction = {}
    joined_name = {}
    for root, members in groups.items():
        name = top_names.get(root) or (f"{root[0]}/{root[1]}" if root[0] != "top" else root[1])
        for member in members:
            joined_name[member] = name
    for number, (pin, owners) in enumerate(sorted(pin_nets.items())):
        junction[pin] = f"{joined_name[owners[0]]}:{900000 + number}"

    # Write every net, the joined ones last
    joined = {}
    written = 0
    grounded = 0
    with open(out_path, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "polecat_acq"\n*DATE ""\n*VENDOR ""\n*PROGRAM "join_spef"\n'
                  '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                  '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
        sources = [("top", None, top_nets)] + [(s, s, slice_nets) for s in slices]
        for owner, slice_name, nets in sources:
            for net in nets:
                key = (owner, net["name"])

                def rename(node):
                    if slice_name is None:
                        return junction.get(node, node)
                    kind, name = inner(slice_name, node)
                    return junction.get(name, name) if kind == "pin" else name

                # Ground the slice side's coupling capacitors of a joined net at its own node. The timer
                # keeps a coupling capacitor only at a node of the net it is reading, and these nodes
                # belong to the slice's inner net, so it would drop them.
                cap_lines = net["cap_lines"]
                if slice_name is not None and key in joined_name:
                    cap_lines = ground_coupling(net)
                    grounded += sum(len(line) == 3 for line in net["cap_lines"])

                conn = []
                for c in net["conn"]:
                    if slice_name is None and c[0] == "*I" and c[1] in junction:
                        continue
                    if slice_name is not None and c[0] == "*P":
                        continue
                    conn.append([c[0], rename(c[1])] + c[2:])
                caps = [[rename(n) for n in line[:-1]] + [line[-1]] for line in cap_lines]
                res = [[rename(line[0]), rename(line[1]), line[2]] for line in net["res"]]
                name = net["name"] if slice_name is None else f"{slice_name}/{net['name']}"
                if key in joined_name:
                    entry = joined.setdefault(joined_name[key], {"cap": 0.0, "conn": [], "cap_lines": [], "res": []})
                    entry["cap"] += net["cap"]
                    entry["conn"] += conn
                    entry["cap_lines"] += caps
                    entry["res"] += res
                    continue
                write_net(out, name, net["cap"], conn, caps, res)
                written += 1
        for name, entry in joined.items():
            write_net(out, name, entry["cap"], entry["conn"], entry["cap_lines"], entry["res"])
    print(f"join_spef: wrote {out_path}, {written} nets and {len(joined)} joined across {len(junction)} slice pins, "
          f"{grounded} coupling capacitors of the slice side grounded")


def ground_coupling(net):
    """Return the capacitors of a net with each coupling one grounded at the node on the net's side."""
    own = {conn[1] for conn in net["conn"]}
    own_node = re.compile(re.escape(net["name"]) + r":\d+")
    lines = []
    for line in net["cap_lines"]:
        if len(line) == 3:
            nodes = [node for node in line[:2] if node in own or own_node.fullmatch(node)]
            if not nodes:
                raise SystemExit(f"join_spef: no node of {net['name']} in the capacitor {' '.join(line)}")
            line = [nodes[0], line[2]]
        lines.append(line)
    return lines


def write_net(out, name, cap, conn, caps, res):
    out.write(f"*D_NET {name} {cap:g}\n*CONN\n")
    for c in conn:
        out.write(" ".join(c) + "\n")
    out.write("*CAP\n")
    for number, line in enumerate(caps, 1):
        out.write(f"{number} " + " ".join(line) + "\n")
    out.write("*RES\n")
    for number, line in enumerate(res, 1):
        out.write(f"{number} " + " ".join(line) + "\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    main()
