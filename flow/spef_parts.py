#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_parts.py
# Nets whose extracted RC network falls apart
# ----------------------------------------------------------------------

import argparse
import re
import sys


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")

# Lines of the sections of a net
CAP_LINE = re.compile(r"^\d+ \S+( \S+)? [-+\deE.]+$")
RES_LINE = re.compile(r"^\d+ (\S+) (\S+) [-+\deE.]+$")
CONN_LINE = re.compile(r"^\*[IP] (\S+) [IOB]\b")


class SpefReader:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.delimiter = ":"

    def nets(self):
        """Yields (net, pins, drivers, edges) for each *D_NET of the file."""
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                line = line.strip()
                where = f"{self.path}:{number}"
                if not line or line.startswith("//"):
                    continue
                keyword = line.split(None, 1)[0]

                if keyword == "*D_NET":
                    fields = line.split()
                    if net is not None or len(fields) != 3:
                        raise SpefError(f"{where}: cannot read '{line}'")
                    net = (self.names.get(fields[1], fields[1]), [], [], [])
                    section = "net"
                elif keyword == "*END":
                    if net is None:
                        raise SpefError(f"{where}: *END outside a net")
                    yield net
                    net = None
                    section = "nets"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise SpefError(f"{where}: {keyword} outside a net")
                    section = keyword
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword in HEADER and section == "header":
                    if keyword == "*DELIMITER":
                        self.delimiter = line.split()[1]
                elif section == "names" and re.match(r"^\*\d+ \S+$", line):
                    key, name = line.split()
                    self.names[key] = name
                elif section == "ports" and re.match(r"^\S+ [IOB]\b", line):
                    pass
                elif section == "*CONN" and CONN_LINE.match(line):
                    pin = CONN_LINE.match(line).group(1)
                    net[1].append(pin)
                    if line.split()[:3] in (["*I", pin, "O"], ["*P", pin, "I"]):
                        net[2].append(pin)
                elif section == "*CAP" and CAP_LINE.match(line):
                    pass
                elif section == "*RES" and RES_LINE.match(line):
                    net[3].append(RES_LINE.match(line).group(1, 2))
                else:
                    raise SpefError(f"{where}: cannot read '{line}'")
        if net is not None:
            raise SpefError(f"{self.path}: file ends inside {net[0]}")
        if section != "nets":
            raise SpefError(f"{self.path}: no net")

    def node_name(self, node, pins):
        key, _, rest = node.partition(self.delimiter)
        name = self.names.get(key, key)
        if not rest:
            return name
        return name + ("/" if node in pins else ":") + rest


# ----------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------

class Parts:
    def __init__(self):
        self.parent = {}

    def add(self, node):
        self.parent.setdefault(node, node)

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        self.add(first)
        self.add(second)
        self.parent[self.find(first)] = self.find(second)

    def groups(self):
        found = {}
        for node in self.parent:
            found.setdefault(self.find(node), []).append(node)
        return list(found.values())


def net_parts(pins, edges):
    parts = Parts()
    for pin in pins:
        parts.add(pin)
    for first, second in edges:
        parts.join(first, second)
    return parts.groups()


def main():
    parser = argparse.ArgumentParser(
        description="Lists the nets of a SPEF file whose pins and resistors form more "
                    "than one connected part. Exits 2 on a file it cannot read.")
    parser.add_argument("spef", help="SPEF file")
    parser.add_argument("--list", help="file to write the names of the nets in parts to")
    args = parser.parse_args()

    reader = SpefReader(args.spef)
    count = 0
    found = []
    try:
        for name, pins, drivers, edges in reader.nets():
            count += 1
            groups = net_parts(pins, edges)
            if len(groups) > 1:
                found.append((name, pins, drivers, groups))
    except (SpefError, OSError, UnicodeDecodeError) as error:
        print(f"spef_parts: {error}", file=sys.stderr)
        sys.exit(2)

    for name, pins, drivers, groups in found:
        print(f"spef_parts: {name} in {len(groups)} parts, {len(pins)} pins")
        label = "apart from its driver" if drivers else "part without a driver"
        for group in groups:
            if set(drivers) & set(group):
                continue
            nodes = " ".join(reader.node_name(node, pins) for node in sorted(group))
            print(f"spef_parts:   {label}: {nodes}")

    if args.list:
        with open(args.list, "w") as output:
            output.writelines(f"{name}\n" for name, *_ in found)
    print(f"spef_parts: {len(found)} of {count} nets in parts")


if __name__ == "__main__":
    main()
