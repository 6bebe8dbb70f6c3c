#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rc_correlate.py
# Per-layer wire RC fitted to an extracted SPEF
# ----------------------------------------------------------------------

# Usage: rc_correlate.py ROUTED.def EXTRACTED.spef
# Prints resistance (kohm/um) and capacitance (pF/um) per layer in the
# units of set_layer_rc, fitted by least squares over nets of 200 um and
# more, with each net's routed length per layer from the DEF.

import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MIN_LENGTH_UM = 200.0


def plain(name):
    return name.replace("\\", "")


# Routed length per layer
def read_lengths(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    lengths = {}
    for body in text[start:end].split(";\n"):
        found = re.search(r"^\s*-\s+(\S+)", body, re.M)
        if not found:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", body):
            layer = segment.group(1)
            last_x = last_y = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2)):
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
                if last_x is not None and layer in per_layer:
                    per_layer[layer] += (abs(x - last_x) + abs(y - last_y)) / units
                last_x, last_y = x, y
        lengths[plain(found.group(1))] = per_layer
    return lengths


# Total capacitance (pF) and summed resistance (ohm) per net
def read_parasitics(path):
    names = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]) and net is None:
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                net = plain(names.get(fields[1], fields[1]))
                capacitance[net] = float(fields[2])
                resistance[net] = 0.0
                section = None
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0].startswith("*"):
                section = None
            elif section == "res" and len(fields) == 4:
                resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    lengths = read_lengths(sys.argv[1])
    capacitance, resistance = read_parasitics(sys.argv[2])

    nets = [net for net in capacitance if net in lengths and sum(lengths[net].values()) >= MIN_LENGTH_UM]
    if not nets:
        sys.exit("rc_correlate: no routed net of the SPEF is in the DEF")
    matrix = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])

    print(f"nets {len(nets)}")
    print("length share " + " ".join(f"{layer} {share:.3f}" for layer, share in zip(LAYERS, matrix.sum(0) / matrix.sum())))
    for label, values, scale in (("resistance", resistance, 1e-3), ("capacitance", capacitance, 1.0)):
        target = numpy.array([values[net] for net in nets])
        fit, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
        print(f"{label:12s}" + " ".join(f"{layer} {value * scale:.4g}" for layer, value in zip(LAYERS, fit)))


if __name__ == "__main__":
    main()
