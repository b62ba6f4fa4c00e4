#!/usr/bin/env python3
"""Join the top's SPEF and the partition's SPEF, once for each partition copy, into one SPEF of the flat top."""

import argparse
import os
import re
import sys

UNITS = {"C": {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}, "R": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}}


def plain(name):
    return name.replace("\\", "")


def literal(name):
    """Both netlists are flat below the copies, so every slash in a name is part of it and is escaped."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def inside(instance, name):
    return f"{instance}/{literal(name)}"


class Spef:
    """Header, name map, ports and nets of one SPEF file, with values in farads and ohms."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.scale = {}
        section = "header"
        net = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key.startswith("//"):
                    continue
                if key == "*D_NET":
                    net = {"name": self.name(words[1]), "total": float(words[2]) * self.scale["C"],
                           "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = "net"
                elif key == "*END":
                    net = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key in ("*C_UNIT", "*R_UNIT"):
                    self.scale[key[1]] = float(words[1]) * UNITS[key[1]][words[2].upper()]
                    self.header.append(line.rstrip("\n"))
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                elif section == "names":
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    self.ports.append(" ".join([self.name(words[0])] + words[1:]))
                elif net is not None and section == "conn":
                    net["conn"].append([key, self.node(words[1])] + words[2:])
                elif net is not None and section == "cap":
                    # A coupling capacitance is grounded at this net's node, as the timer does by default. Either
                    # of its two nodes may be this net's, so the other net's node is dropped.
                    nodes = [self.node(word) for word in words[1:-1]]
                    if len(nodes) == 2:
                        nodes = [node for node in nodes if self.owns(net, node)]
                    if len(nodes) != 1:
                        sys.exit(f"flat_spef: {path}: capacitance '{line.strip()}' of net {net['name']} "
                                 f"names {len(nodes)} nodes of that net")
                    net["cap"].append((nodes[0], float(words[-1]) * self.scale["C"]))
                elif net is not None and section == "res":
                    net["res"].append((self.node(words[1]), self.node(words[2]), float(words[3]) * self.scale["R"]))
        if "C" not in self.scale or "R" not in self.scale or not self.nets:
            sys.exit(f"flat_spef: {path} has no units or no nets")
        self.divider = next((line.split()[1] for line in self.header if line.startswith("*DIVIDER")), "/")

    def name(self, word):
        return self.names.get(word, word)

    @staticmethod
    def owns(net, node):
        """A node is the net's when it is one of the net's own points or a pin or port in its connections."""
        return classify(node, net["name"])[0] == "internal" or any(entry[1] == node for entry in net["conn"])

    def node(self, word):
        # *12:A or *12:3 or *12 (a name map entry with a pin, an index or alone)
        if word.startswith("*"):
            head, _, tail = word.partition(":")
            word = self.names.get(head, head) + (":" + tail if tail else "")
        return word


def classify(node, net):
    """('internal', index), ('pin', instance, pin) or ('port', name) for a node of the named net."""
    head, colon, tail = node.rpartition(":")
    if colon and tail.isdigit() and plain(head) == plain(net):
        return ("internal", int(tail))
    if colon:
        return ("pin", head, tail)
    return ("port", node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.top, args.partition):
        if not os.access(path, os.R_OK):
            sys.exit(f"flat_spef: cannot read {path}")
    top = Spef(args.top)
    part = Spef(args.partition)
    if top.divider not in "/|" or part.divider not in "/|":
        sys.exit("flat_spef: unexpected divider")

    # The partition's nets that reach its ports
    port_nets = {}
    for net in part.nets:
        ports = [plain(entry[1]) for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            sys.exit(f"flat_spef: partition net {net['name']} reaches ports {ports}")
        if ports:
            port_nets[ports[0]] = net

    instances = set(args.instances)
    joined = 0
    unused = set()
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "ulc_top"', '*DATE ""', '*VENDOR ""', '*PROGRAM "flat_spef.py"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
             '*T_UNIT 1 PS', '*C_UNIT 1 FF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*PORTS'] + top.ports + ['']
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

        def write_net(name, total, conn, caps, resistances):
            out.write(f"*D_NET {name} {total * 1e15:.6g}\n*CONN\n")
            out.writelines(" ".join(entry) + "\n" for entry in conn)
            out.write("*CAP\n")
            out.writelines(f"{index} {node} {value * 1e15:.6g}\n" for index, (node, value) in enumerate(caps, 1))
            out.write("*RES\n")
            out.writelines(f"{index} {one} {two} {value:.6g}\n" for index, (one, two, value) in enumerate(resistances, 1))
            out.write("*END\n\n")

        # top nets, each joined with the partition nets behind the copies' pins that it reaches
        for net in top.nets:
            name = net["name"]
            boundary = [entry for entry in net["conn"] if classify(entry[1], name)[0] == "pin"
                        and classify(entry[1], name)[1] in instances]
            conn = [[kind, literal(node)] + rest for kind, node, *rest in net["conn"] if [kind, node] + rest not in boundary]
            caps = [(literal(node), value) for node, value in net["cap"]]
            resistances = [(literal(one), literal(two), value) for one, two, value in net["res"]]
            total = net["total"]
            if not boundary:
                write_net(literal(name), total, conn, caps, resistances)
                continue
            joined += 1
            next_index = 1 + max([classify(node, name)[1] for node, _ in caps if classify(node, name)[0] == "internal"] +
                                 [classify(node, name)[1] for pair in resistances for node in pair[:2]
                                  if classify(node, name)[0] == "internal"] + [0])
            for entry in boundary:
                _, instance, pin = classify(entry[1], name)
                inner = port_nets.get(plain(pin))

                # The copy's pin on the top and the port inside the copy become one inner node of the top net.
                junction = f"{literal(name)}:{next_index}"
                next_index += 1
                caps = [(junction if node == entry[1] else node, value) for node, value in caps]
                resistances = [(junction if one == entry[1] else one, junction if two == entry[1] else two, value)
                               for one, two, value in resistances]
                if inner is None:
                    # a port that nothing inside the partition reads
                    unused.add(plain(pin))
                    continue
                port = next(node for kind, node, *rest in inner["conn"] if kind == "*P")
                renamed = {port: junction}
                for node in [node for node, _ in inner["cap"]] + [node for pair in inner["res"] for node in pair[:2]] + \
                        [node for kind, node, *rest in inner["conn"]]:
                    if node in renamed:
                        continue
                    kind = classify(node, inner["name"])
                    if kind[0] == "pin":
                        renamed[node] = f"{inside(instance, kind[1])}:{kind[2]}"
                    elif kind[0] == "port":
                        sys.exit(f"flat_spef: partition net {inner['name']} has a second port node {node}")
                    else:
                        renamed[node] = f"{literal(name)}:{next_index}"
                        next_index += 1

                conn += [[kind, renamed[node]] + rest for kind, node, *rest in inner["conn"] if kind == "*I"]
                caps += [(renamed[node], value) for node, value in inner["cap"]]
                resistances += [(renamed[one], renamed[two], value) for one, two, value in inner["res"]]
                total += inner["total"]
            write_net(literal(name), total, conn, caps, resistances)

        # the partition's inner nets, once for each copy
        for instance in args.instances:
            for net in part.nets:
                if any(entry[0] == "*P" for entry in net["conn"]):
                    continue
                name = net["name"]

                def prefixed(node):
                    kind = classify(node, name)
                    return f"{inside(instance, kind[1])}:{kind[2]}" if kind[0] == "pin" else inside(instance, node)

                write_net(inside(instance, name), net["total"],
                          [[kind, prefixed(node)] + rest for kind, node, *rest in net["conn"]],
                          [(prefixed(node), value) for node, value in net["cap"]],
                          [(prefixed(one), prefixed(two), value) for one, two, value in net["res"]])

    print(f"flat_spef: {len(top.nets)} top nets, {joined} joined across the partition pins, "
          f"{len(part.nets) - len(port_nets)} inner nets in each of {len(args.instances)} copies, written to {args.out}")
    if unused:
        print(f"flat_spef: partition ports with no net inside: {' '.join(sorted(unused))}")


if __name__ == "__main__":
    main()
