#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

UNIT_SCALES = {
    "T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER") + tuple("*" + key for key in UNIT_SCALES)
CONN_LINE = re.compile(r"^\*([PI]) (\S+) ([IOB])(.*)$")
INDEX_NODE = re.compile(r"^\*(\d+)(:\S+)?$")


class StitchError(Exception):
    pass


class Net:
    def __init__(self, name, total, total_text, line):
        self.name = name
        self.total = total
        self.total_text = total_text
        self.line = line
        self.conn = []
        self.caps = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.keys = {}
        self.names = {}
        self.ports = []
        self.port_directions = {}
        self.nets = []
        self.read()

    def fail(self, number, text):
        raise StitchError(f"{self.path}:{number}: {text}")

    def read(self):
        with open(self.path) as stream:
            lines = stream.read().split("\n")
        section = "header"
        net = None
        for number, line in enumerate(lines, 1):
            line = line.rstrip()
            if not line or line.startswith("//"):
                continue
            words = line.split()

            # body
            if section in ("body", "conn", "cap", "res"):
                if words[0] == "*D_NET":
                    if net is not None:
                        self.fail(number, "*D_NET before the *END of the previous net")
                    if len(words) != 3:
                        self.fail(number, f"malformed *D_NET line: {line}")
                    net = Net(words[1], self.number(number, words[2]), words[2], number)
                    section = "body"
                elif net is None:
                    self.fail(number, f"unsupported or malformed line outside a *D_NET: {line}")
                elif words[0] == "*CONN":
                    section = "conn"
                elif words[0] == "*CAP":
                    section = "cap"
                elif words[0] == "*RES":
                    section = "res"
                elif words[0] == "*END":
                    self.nets.append(net)
                    net = None
                    section = "body"
                elif section == "conn":
                    found = CONN_LINE.match(line)
                    if not found:
                        self.fail(number, f"malformed *CONN line: {line}")
                    net.conn.append(found.groups())
                elif section == "cap" and len(words) in (3, 4):
                    net.caps.append((words[1:-1], words[-1], self.number(number, words[-1])))
                elif section == "res" and len(words) == 4:
                    self.number(number, words[3])
                    net.resistors.append((words[1], words[2], words[3]))
                else:
                    self.fail(number, f"malformed or unsupported line in *D_NET {net.name}: {line}")
                continue

            # header, name map and ports
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] == "*D_NET":
                if len(words) != 3:
                    self.fail(number, f"malformed *D_NET line: {line}")
                section = "body"
                net = Net(words[1], self.number(number, words[2]), words[2], number)
            elif words[0].startswith("*") and not INDEX_NODE.match(words[0]):
                if words[0] not in HEADER_KEYS:
                    self.fail(number, f"unsupported header line: {line}")
                if section != "header":
                    self.fail(number, f"header line after the name map or ports: {line}")
                self.header.append(line)
                self.keys[words[0]] = words[1:]
            elif section == "names" and len(words) == 2 and INDEX_NODE.match(words[0]):
                self.names[int(words[0][1:])] = words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                self.ports.append(line)
                self.port_directions[words[0]] = words[1]
            else:
                self.fail(number, f"malformed line: {line}")
        if net is not None:
            self.fail(net.line, f"*D_NET {net.name} has no *END")
        for key in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT"):
            if key not in self.keys:
                raise StitchError(f"{self.path}: no {key} line")

    def number(self, line_number, text):
        try:
            return float(text)
        except ValueError:
            self.fail(line_number, f"not a number: {text}")

    def design(self):
        return self.keys["*DESIGN"][0].strip('"')

    def unit(self, key):
        words = self.keys.get("*" + key)
        if words is None:
            return None
        if len(words) != 2 or words[1] not in UNIT_SCALES[key]:
            raise StitchError(f"{self.path}: cannot convert *{key} {' '.join(words)}")
        return float(words[0]) * UNIT_SCALES[key][words[1]]

    def name(self, node):
        found = INDEX_NODE.match(node)
        if not found:
            return node
        index = int(found.group(1))
        if index not in self.names:
            raise StitchError(f"{self.path}: {node} is not in the name map")
        return self.names[index] + (found.group(2) or "")


# conversion of the partition's values into the top's units
def unit_factors(top, partition):
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.keys[key] != partition.keys[key]:
            raise StitchError(f"{key} differs: {' '.join(top.keys[key])} in {top.path}, "
                              f"{' '.join(partition.keys[key])} in {partition.path}")
    if top.keys["*DELIMITER"] != [":"]:
        raise StitchError(f"*DELIMITER {' '.join(top.keys['*DELIMITER'])} in {top.path}, where only : is handled")
    factors = {}
    for key in ("C_UNIT", "R_UNIT"):
        top_unit = top.unit(key)
        partition_unit = partition.unit(key)
        ratio = partition_unit / top_unit
        factors[key] = 1.0 if abs(ratio - 1.0) < 1e-9 else ratio
    for key in ("T_UNIT", "L_UNIT"):
        top.unit(key)
        partition.unit(key)
    return factors


def scaled(text, value, factor):
    if factor == 1.0:
        return text
    return f"{value * factor:.6g}"


class Stitcher:
    def __init__(self, top, partition):
        self.top = top
        self.partition = partition
        self.factors = unit_factors(top, partition)
        self.cell = partition.design()
        self.find_copies()
        self.find_port_nets()
        self.join_boundary_nets()

    # copies of the partition, by their cell name in the top's *CONN
    def find_copies(self):
        self.copies = {}
        for net in self.top.nets:
            for kind, node, direction, rest in net.conn:
                words = rest.split()
                if kind == "I" and "*D" in words[:-1] and words[words.index("*D") + 1] == self.cell:
                    self.copies[node.rpartition(":")[0]] = None
        if not self.copies:
            raise StitchError(f"{self.top.path} has no instance of {self.cell}")

        # the copies' names are numbered after the top's
        top_size = max(self.top.names, default=0)
        partition_size = max(self.partition.names, default=0)
        ordered = sorted(self.copies, key=lambda node: self.top.name(node))
        self.copies = {instance: top_size + number * partition_size for number, instance in enumerate(ordered)}
        self.names = dict(self.top.names)
        divider = self.top.keys["*DIVIDER"][0]
        for instance, offset in self.copies.items():
            prefix = self.top.name(instance) + divider
            for index, name in self.partition.names.items():
                self.names[index + offset] = prefix + name

    def flat_name(self, node):
        found = INDEX_NODE.match(node)
        if not found:
            return node
        return self.names[int(found.group(1))] + (found.group(2) or "")

    def find_port_nets(self):
        self.port_net = {}
        for index, net in enumerate(self.partition.nets):
            for kind, node, direction, rest in net.conn:
                if kind != "P":
                    continue
                if node not in self.partition.port_directions:
                    raise StitchError(f"{self.partition.path}: *P {node} of *D_NET {net.name} is not in *PORTS")
                if node in self.port_net:
                    raise StitchError(f"{self.partition.path}: port {node} has two nets")
                self.port_net[node] = index

    # union of the top's nets and the copies' nets that a partition pin joins
    def join_boundary_nets(self):
        parent = {}

        def root(key):
            while parent.setdefault(key, key) != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        for index, net in enumerate(self.top.nets):
            for kind, node, direction, rest in net.conn:
                instance, _, port = node.rpartition(":")
                if kind != "I" or instance not in self.copies:
                    continue
                if port not in self.partition.port_directions:
                    raise StitchError(f"pin {self.top.name(node)} of top net {self.top.name(net.name)} "
                                      f"is not a port of {self.cell}")
                if port not in self.port_net:
                    raise StitchError(f"pin {self.top.name(node)} of top net {self.top.name(net.name)} "
                                      f"has no net in {self.partition.path}")
                if direction != self.partition.port_directions[port]:
                    raise StitchError(f"pin {self.top.name(node)} is {direction} in {self.top.path} but port {port} "
                                      f"is {self.partition.port_directions[port]} in {self.partition.path}")
                parent[root(("top", index))] = root(("copy", instance, self.port_net[port]))

        groups = {}
        for key in parent:
            groups.setdefault(root(key), []).append(key)
        self.groups = [sorted(members, key=lambda key: (key[0] != "top", key)) for members in groups.values()]
        self.merged_top = {}
        self.merged_copy = set()
        for number, members in enumerate(self.groups):
            for key in members:
                if key[0] == "top":
                    self.merged_top[key[1]] = number
                else:
                    self.merged_copy.add(key[1:])

    # node names of one copy
    def copy_node(self, instance, node):
        found = INDEX_NODE.match(node)
        if found:
            index = int(found.group(1))
            if index not in self.partition.names:
                raise StitchError(f"{self.partition.path}: {node} is not in the name map")
            return f"*{index + self.copies[instance]}{found.group(2) or ''}"
        if node not in self.partition.port_directions:
            raise StitchError(f"{self.partition.path}: node {node} is neither in the name map nor a port")
        return f"{instance}:{node}"

    def net_of(self, key):
        if key[0] == "top":
            return self.top.nets[key[1]]
        return self.partition.nets[key[2]]

    # pieces of one net in the top's names: conn, ground caps, coupling caps, resistors, total
    def pieces(self, key, drop_ports):
        net = self.net_of(key)
        conn = []
        grounds = []
        couplings = []
        resistors = []
        if key[0] == "top":
            for kind, node, direction, rest in net.conn:
                conn.append(f"*{kind} {node} {direction}{rest}")
            for nodes, text, value in net.caps:
                (grounds if len(nodes) == 1 else couplings).append((nodes, text, value))
            resistors = list(net.resistors)
            return conn, grounds, couplings, resistors, net.total

        instance = key[1]
        cap_factor = self.factors["C_UNIT"]
        res_factor = self.factors["R_UNIT"]
        for kind, node, direction, rest in net.conn:
            if kind == "P":
                if not drop_ports:
                    conn.append(f"*I {instance}:{node} {direction} *D {self.cell}")
                continue
            conn.append(f"*I {self.copy_node(instance, node)} {direction}{rest}")
        for nodes, text, value in net.caps:
            renamed = [self.copy_node(instance, node) for node in nodes]
            (grounds if len(nodes) == 1 else couplings).append((renamed, scaled(text, value, cap_factor),
                                                                value * cap_factor))
        for first, second, text in net.resistors:
            resistors.append((self.copy_node(instance, first), self.copy_node(instance, second),
                              scaled(text, float(text), res_factor)))
        return conn, grounds, couplings, resistors, net.total * cap_factor

    def driver(self, key):
        net = self.net_of(key)
        for kind, node, direction, rest in net.conn:
            if key[0] == "top":
                instance = node.rpartition(":")[0]
                if kind == "I" and direction in "OB" and instance not in self.copies:
                    return True
                if kind == "P" and direction in "IB":
                    return True
            elif kind == "I" and direction in "OB":
                return True
        return False

    def describe(self, key):
        if key[0] == "top":
            return f"top net {self.top.name(self.top.nets[key[1]].name)}"
        net = self.partition.nets[key[2]]
        return f"net {self.flat_name(self.copy_node(key[1], net.name))}"

    def merged_net(self, members):
        drivers = [key for key in members if self.driver(key)]
        if len(drivers) != 1:
            names = ", ".join(self.describe(key) for key in members)
            raise StitchError(f"{len(drivers)} drivers on the boundary net made of {names}")

        # The timer finds a driver's parasitics under the highest net that it
        # connects to, so a joined net takes the top's name also where a partition
        # drives it. Under the partition's name its driver reads as unannotated.
        top_nets = [key for key in members if key[0] == "top"]
        if len(top_nets) != 1:
            names = ", ".join(self.describe(key) for key in top_nets)
            raise StitchError(f"{names} are joined through {self.cell}, so the flat net has no single name")
        name = self.top.nets[top_nets[0][1]].name

        conn = []
        grounds = {}
        couplings = []
        resistors = []
        total = 0.0
        halves = []
        for key in members:
            piece_conn, piece_grounds, piece_couplings, piece_resistors, piece_total = self.pieces(key, True)
            conn.extend(piece_conn)
            for nodes, text, value in piece_grounds:
                if nodes[0] in grounds:
                    summed = grounds[nodes[0]][1] + value
                    grounds[nodes[0]] = (f"{summed:.6g}", summed)
                else:
                    grounds[nodes[0]] = (text, value)
            couplings.extend(piece_couplings)
            resistors.extend(piece_resistors)
            total += piece_total
            halves.append({node for pair in piece_resistors for node in pair[:2]})

        # joins must be resistor nodes of both halves
        top_pins = {node for key in members if key[0] == "top" for _, node, _, _ in self.net_of(key).conn}
        for key in members:
            if key[0] != "copy":
                continue
            for kind, node, direction, rest in self.net_of(key).conn:
                joint = f"{key[1]}:{node}"
                if kind == "P" and joint in top_pins and sum(joint in nodes for nodes in halves) < 2:
                    raise StitchError(f"{joint} does not join {self.describe(key)} to the top's wire")

        listed = sum(value for text, value in grounds.values()) + sum(value for _, _, value in couplings)
        if abs(listed - total) > 1e-6 + 1e-3 * total:
            raise StitchError(f"net {self.flat_name(name)}: capacitors sum to {listed:.6g}, "
                              f"the halves' totals to {total:.6g}")
        return name, total, conn, grounds, couplings, resistors

    def write(self, path, report):
        out = open(path, "w", buffering=1 << 20)
        for line in self.top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        for index in sorted(self.names):
            out.write(f"*{index} {self.names[index]}\n")
        out.write("\n*PORTS\n")
        for line in self.top.ports:
            out.write(line + "\n")

        # top nets, with the boundary nets at their first top piece
        written_groups = set()
        for index, net in enumerate(self.top.nets):
            if index in self.merged_top:
                number = self.merged_top[index]
                if number in written_groups:
                    continue
                written_groups.add(number)
                name, total, conn, grounds, couplings, resistors = self.merged_net(self.groups[number])
                self.write_net(out, name, f"{total:.6g}", conn, [([node], text) for node, (text, _) in grounds.items()]
                               + [(nodes, text) for nodes, text, _ in couplings], resistors)
                report.append((self.flat_name(name), total, [self.net_of(key).total * (
                    1.0 if key[0] == "top" else self.factors["C_UNIT"]) for key in self.groups[number]]))
                continue
            out.write(f"\n*D_NET {net.name} {net.total_text}\n*CONN\n")
            for kind, node, direction, rest in net.conn:
                out.write(f"*{kind} {node} {direction}{rest}\n")
            self.write_body(out, [(nodes, text) for nodes, text, _ in net.caps], net.resistors)

        # inner nets of each copy
        for instance in self.copies:
            for index, net in enumerate(self.partition.nets):
                if (instance, index) in self.merged_copy:
                    continue
                conn, grounds, couplings, resistors, total = self.pieces(("copy", instance, index), False)
                total = scaled(net.total_text, net.total, self.factors["C_UNIT"])
                self.write_net(out, self.copy_node(instance, net.name), total, conn,
                               [(nodes, text) for nodes, text, _ in grounds + couplings], resistors)
        out.close()

    def write_net(self, out, name, total, conn, caps, resistors):
        out.write(f"\n*D_NET {name} {total}\n*CONN\n")
        for line in conn:
            out.write(line + "\n")
        self.write_body(out, caps, resistors)

    def write_body(self, out, caps, resistors):
        out.write("*CAP\n")
        for number, (nodes, text) in enumerate(caps, 1):
            out.write(f"{number} {' '.join(nodes)} {text}\n")
        out.write("*RES\n")
        for number, (first, second, text) in enumerate(resistors, 1):
            out.write(f"{number} {first} {second} {text}\n")
        out.write("*END\n")


def main():
    parser = argparse.ArgumentParser(description="Join a top-level SPEF and its partition's SPEF into one flat SPEF.")
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--partition", required=True, help="SPEF of the partition placed in the top")
    parser.add_argument("--output", required=True, help="flat SPEF to write")
    parser.add_argument("--show", action="append", default=[],
                        help="print the total capacitance of this boundary net (flat name)")
    options = parser.parse_args()

    # The output is renamed into place when whole, to avoid a partial SPEF that the timer
    # would read. A device or pipe is written directly, because a rename would replace it.
    start = time.time()
    partial = options.output
    if not os.path.exists(options.output) or os.path.isfile(options.output):
        partial = options.output + ".partial"
    try:
        top = Spef(options.top)
        partition = Spef(options.partition)
        stitcher = Stitcher(top, partition)
        report = []
        stitcher.write(partial, report)
        if partial != options.output:
            os.replace(partial, options.output)
    except (StitchError, OSError) as error:
        if partial != options.output and os.path.exists(partial):
            os.remove(partial)
        print(f"spef_stitch: FAIL {error}", file=sys.stderr)
        return 1

    copies = ", ".join(top.name(instance) for instance in stitcher.copies)
    count = len(top.nets) + len(stitcher.copies) * len(partition.nets) \
        - sum(len(members) - 1 for members in stitcher.groups)
    unit = " ".join(top.keys["*C_UNIT"])
    print(f"spef_stitch: {options.output}: {count} nets, {len(stitcher.groups)} joined across the boundary "
          f"of {copies} ({stitcher.cell}), capacitance in units of {unit}, {time.time() - start:.0f} s")
    wanted = set(options.show)
    for name, total, parts in report:
        if name in wanted:
            pieces = " + ".join(f"{value:.6g}" for value in parts)
            print(f"spef_stitch: {name} total {total:.6g} = {pieces}")
            wanted.discard(name)
    for name in sorted(wanted):
        print(f"spef_stitch: {name} is not a joined net", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
