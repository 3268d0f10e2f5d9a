"""Writes one SPEF of the chip: the top's nets with each double column's own nets inside its instances.

Reading a block's SPEF under its instance path loses the wires of its port nets, since their drivers or
loads lie across the boundary. Here each port net of the block joins the top's net at the block's pin,
so the wire on both sides reaches the driver.
"""
import argparse
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class Spef:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.header = {}
        for key in HEADER_KEYS:
            match = re.search(rf"^\{key}\s+(.+)$", text, re.M)
            if not match:
                sys.exit(f"FAIL stitch: {path} has no {key}")
            self.header[key] = match.group(1).split()
        start = text.find("*NAME_MAP")
        first_net = text.find("*D_NET")
        if first_net < 0:
            sys.exit(f"FAIL stitch: {path} holds no net")
        self.names = {}
        if start >= 0:
            block = text[start:first_net]
            block = block.split("*PORTS")[0]
            for number, name in re.findall(r"^\*(\d+)\s+(\S+)\s*$", block, re.M):
                self.names[number] = name
        self.nets = []
        for chunk in text[first_net:].split("*D_NET")[1:]:
            self.nets.append(self.parse_net(chunk))

    def name(self, token):
        if token.startswith("*"):
            number, _, rest = token[1:].partition(":")
            if number not in self.names:
                sys.exit(f"FAIL stitch: {self.path} uses *{number}, which its name map lacks")
            return self.names[number] + (":" + rest if rest else "")
        return token

    def parse_net(self, chunk):
        lines = [line.split() for line in chunk.strip().splitlines() if line.strip()]
        net = {"name": self.name(lines[0][0]), "cap": float(lines[0][1]), "conn": [], "caps": [], "res": []}
        section = None
        for words in lines[1:]:
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                break
            elif section == "*CONN":
                net["conn"].append([words[0], self.name(words[1])] + words[2:])
            elif section == "*CAP":
                net["caps"].append([self.name(word) for word in words[1:-1]] + [float(words[-1])])
            elif section == "*RES":
                net["res"].append([self.name(words[1]), self.name(words[2]), float(words[3])])
            else:
                sys.exit(f"FAIL stitch: {self.path}, net {net['name']}: unread line {' '.join(words)}")
        if section is None:
            sys.exit(f"FAIL stitch: {self.path}, net {net['name']} has no sections")
        return net


def write_net(stream, net):
    stream.write(f"\n*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
    for entry in net["conn"]:
        stream.write(" ".join(entry) + "\n")
    stream.write("*CAP\n")
    for index, entry in enumerate(net["caps"], 1):
        stream.write(f"{index} {' '.join(entry[:-1])} {entry[-1]:.6g}\n")
    stream.write("*RES\n")
    for index, (first, second, value) in enumerate(net["res"], 1):
        stream.write(f"{index} {first} {second} {value:.6g}\n")
    stream.write("*END\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the block's SPEF")
    parser.add_argument("--instances", nargs="+", required=True, help="the block's instances, as the top's SPEF names them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    block = Spef(args.block)
    for key in HEADER_KEYS:
        if top.header[key] != block.header[key]:
            sys.exit(f"FAIL stitch: {key} is {top.header[key]} in the top and {block.header[key]} in the block")
    divider = top.header["*DIVIDER"][0]
    delimiter = top.header["*DELIMITER"][0]

    # BLOCK PORT NETS
    ports = {}
    inner = []
    for net in block.nets:
        port = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        if len(port) > 1:
            sys.exit(f"FAIL stitch: block net {net['name']} reaches {len(port)} ports")
        if port:
            ports[port[0]] = net
        else:
            inner.append(net)

    # JUNCTIONS
    # Each pin of a block instance on a top net becomes an inner node of that net, where the block's port
    # net joins. Coupling to the pin from other nets follows it there.
    instances = set(args.instances)
    junction = {}
    found = set()
    for net in top.nets:
        for entry in net["conn"]:
            if entry[0] == "*I" and entry[1].split(delimiter)[0] in instances:
                found.add(entry[1].split(delimiter)[0])
                junction[entry[1]] = f"{net['name']}{delimiter}{900000 + len(junction)}"

    # The inner nodes of a port net become nodes of the top net that it joins, numbered on from the
    # junctions, since a node belongs to the net that its name gives.
    moved = {}
    for pin, node in junction.items():
        instance, _, port = pin.rpartition(delimiter)
        if port not in ports:
            sys.exit(f"FAIL stitch: {pin} has no port net in {args.block}")
        top_net = node.rpartition(delimiter)[0]
        prefix = ports[port]["name"] + delimiter
        for cap in ports[port]["caps"]:
            for inner_node in cap[:1]:
                if inner_node.startswith(prefix) and (instance, inner_node) not in moved:
                    moved[(instance, inner_node)] = f"{top_net}{delimiter}{800000 + len(moved)}"

    def top_node(node):
        return junction.get(node, node)

    def block_node(instance, node):
        if delimiter not in node and node in ports:
            return junction.get(instance + delimiter + node)
        return moved.get((instance, node), instance + divider + node)

    # The timer grounds a coupling only at a node whose own net is the net being read, and a pin inside
    # an instance belongs to the instance's port net, not to the top net that it joins here. The couplings
    # at the pins of a port net are therefore written as ground caps at those pins, as the timer would
    # count them in the block alone.
    def block_caps(instance, caps, pins=()):
        kept = []
        for cap in caps:
            nodes = [block_node(instance, node) for node in cap[:-1]]
            if nodes[0] is None:
                continue
            grounded = [node for node in nodes if node in pins]
            if len(nodes) == 2 and grounded:
                nodes = grounded[:1]
            kept.append([node for node in nodes if node is not None] + [cap[-1]])
        return kept

    def block_res(instance, resistors):
        return [[block_node(instance, first), block_node(instance, second), value] for first, second, value in resistors]

    joined = 0
    with open(args.out, "w") as stream:
        stream.write('*SPEF "ieee 1481-1999"\n*DESIGN "viburnum"\n*DATE ""\n*VENDOR ""\n')
        stream.write('*PROGRAM "scripts/stitch_spef.py"\n*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in HEADER_KEYS:
            stream.write(f"{key} {' '.join(top.header[key])}\n")

        # TOP NETS
        for net in top.nets:
            pins = [entry for entry in net["conn"] if entry[1] in junction]
            net["conn"] = [entry for entry in net["conn"] if entry[1] not in junction]
            net["caps"] = [[top_node(node) for node in cap[:-1]] + [cap[-1]] for cap in net["caps"]]
            net["res"] = [[top_node(first), top_node(second), value] for first, second, value in net["res"]]
            for entry in pins:
                instance, _, port = entry[1].rpartition(delimiter)
                if port not in ports:
                    sys.exit(f"FAIL stitch: {entry[1]} has no port net in {args.block}")
                inner_net = ports[port]
                net["conn"] += [[conn[0], block_node(instance, conn[1])] + conn[2:] for conn in inner_net["conn"] if conn[0] == "*I"]
                pins = {block_node(instance, conn[1]) for conn in inner_net["conn"] if conn[0] == "*I"}
                net["caps"] += block_caps(instance, inner_net["caps"], pins)
                net["res"] += block_res(instance, inner_net["res"])
                net["cap"] += inner_net["cap"]
                joined += 1
            write_net(stream, net)

        # BLOCK INNER NETS
        for instance in args.instances:
            for net in inner:
                renamed = {"name": instance + divider + net["name"], "cap": net["cap"],
                           "conn": [[entry[0], instance + divider + entry[1]] + entry[2:] for entry in net["conn"]],
                           "caps": block_caps(instance, net["caps"]), "res": block_res(instance, net["res"])}
                write_net(stream, renamed)

    missing = instances - found
    if missing:
        sys.exit(f"FAIL stitch: no pin of {sorted(missing)} in {args.top}")
    print(f"stitch: {args.out}, {len(top.nets)} top nets with {joined} block port nets joined, "
          f"{len(inner)} inner nets in each of {len(args.instances)} instances")


if __name__ == "__main__":
    main()
