#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_nets.py
# Resistance and capacitance of long nets across SPEF files
# ----------------------------------------------------------------------

import argparse
import re
import sys


def read_spef(path):
    names = {}
    nets = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3])
            elif net is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return nets


def main():
    parser = argparse.ArgumentParser(
        description="Summed segment resistance and total capacitance of the nets "
                    "with the most resistance in the first SPEF, in every SPEF given.")
    parser.add_argument("spef", nargs="+", help="SPEF files, the first one ranks the nets")
    parser.add_argument("--nets", type=int, default=5, help="number of nets")
    args = parser.parse_args()

    files = [read_spef(path) for path in args.spef]
    first = files[0]
    ranked = sorted((net for net in first if all(net in other for other in files)),
                    key=lambda net: -first[net][1])[:args.nets]
    if not ranked:
        sys.exit("spef_nets: no net common to every file")

    print("net," + ",".join(f"R{index} ohm,C{index} fF" for index in range(len(files))))
    for net in ranked:
        cells = [f"{spef[net][1]:.0f},{spef[net][0] * 1000:.1f}" for spef in files]
        print(f"{net}," + ",".join(cells))
    for index, spef in enumerate(files[1:], 1):
        resistance = [spef[net][1] / first[net][1] for net in ranked]
        capacitance = [spef[net][0] / first[net][0] for net in ranked]
        print(f"file {index} against file 0: R {min(resistance):.3f} to {max(resistance):.3f},"
              f" C {min(capacitance):.3f} to {max(capacitance):.3f}")


if __name__ == "__main__":
    main()
