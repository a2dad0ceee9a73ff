"""Nets of a SPEF file whose pins the resistor network does not join into one piece."""

import argparse
import sys


def read_nets(path):
    names = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if keyword == "*D_NET":
                section = "conn"
                net = {"name": names.get(fields[1], fields[1]), "pins": [], "res": []}
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword[1:].lower()
                continue
            if keyword == "*END":
                if net is not None:
                    yield net
                net = None
                section = None
                continue
            if section == "map" and keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "conn" and keyword in ("*I", "*P"):
                net["pins"].append(fields[1])
            elif section == "res":
                if len(fields) != 4:
                    raise ValueError(f"unparsed resistor line in {net['name']}: {line.strip()}")
                net["res"].append((fields[1], fields[2]))


def pieces(net):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net["res"]:
        parent[find(first)] = find(second)
    return len({find(pin) for pin in net["pins"]})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--out", help="file that receives one open net name a line")
    args = parser.parse_args()

    count = 0
    opens = []
    for net in read_nets(args.spef):
        count += 1
        if len(net["pins"]) > 1 and pieces(net) > 1:
            opens.append(net["name"])
    if count == 0:
        print(f"spef opens: no net in {args.spef}")
        return 1
    for name in opens:
        print(f"spef opens: {name} is in more than one piece")
    print(f"spef opens: {len(opens)} of {count} nets open in {args.spef}")
    if args.out:
        with open(args.out, "w") as out:
            out.writelines(f"{name}\n" for name in opens)
    return 0


if __name__ == "__main__":
    sys.exit(main())
