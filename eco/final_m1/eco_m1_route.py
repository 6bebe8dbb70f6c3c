# ----------------------------------------------------------------------
# eco_m1_route.py
# Route the changed nets with every other wire held
# ----------------------------------------------------------------------

# Run as: openroad -python -no_init -exit flow/eco_m1_route.py
#
# A router pass in a new session on a routed database reroutes nets that
# it did not route (runs r08, r09 and r12). Here the edited layout is
# read from its DEF into a scratch database, where every net that keeps
# its wire becomes a special net whose shapes the router must keep clear
# of. Only the changed nets are routed there, and their wires are then
# copied into the edited database, which keeps everything else as it was.

import os
import shutil
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import layer_width, wire_rects, wire_shapes  # noqa: E402

root_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.environ["BUILD_DIR"]
threads = int(os.environ.get("THREADS", "6"))
reports = os.path.join(build_dir, "reports")


def fail(message):
    print(f"eco_m1_route: {message}", file=sys.stderr)
    sys.exit(1)


def read_names(path):
    if not os.path.exists(path):
        return set()
    with open(path) as stream:
        return set(line.strip() for line in stream if line.strip())


# The first pass routes the changed nets. A pass that leaves router
# violations writes its result, and the next pass starts from it and
# routes again every net that takes part in a violation, held nets
# included, with all other wires held.
changed = read_names(os.path.join(build_dir, "eco_m1_nets.txt"))
route_pass = int(os.environ.get("ECO_PASS", "1"))
last_pass = int(os.environ.get("ECO_PASSES", "10"))
if route_pass == 1:
    source_name = "6_eco_m1_edit"
    routed = set(changed)
else:
    source_name = f"6_eco_m1_pass{route_pass - 1}"
    routed = read_names(os.path.join(build_dir, f"eco_m1_pass{route_pass}_nets.txt"))
moved_file = os.path.join(build_dir, "eco_m1_moved_nets.txt")
moved = read_names(moved_file) if route_pass > 1 else set()

tech = Tech()
design = Design(tech)


def tcl(command):
    """Runs a Tcl command of the session and stops on its error."""
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ set message \"error: $message\" }}; set message")
    if result.startswith("error: "):
        fail(f"{command.split()[0]}: {result[7:]}")
    return result


tcl(f"set ::env(BUILD_DIR) {build_dir}")
tcl(f"source {root_dir}/flow/settings.tcl")
tcl("read_lef $tech_lef")
tcl("read_lef $cell_lef")
tcl("foreach master $sram_masters { read_lef $platform_dir/lef/$master.lef }")
tcl(f"read_def {build_dir}/{source_name}.def")
tcl(f"set_thread_count {threads}")
block = openroad.get_db_block()

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# Nets routed in this pass start without a wire.
for name in routed:
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())

held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for shape in wire_shapes(wire, layer_width):
        if len(shape) == 2:
            layer, (x1, y1, x2, y2) = shape
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        else:
            via, x, y = shape
            odb.dbSBox.create(swire, via, x, y, "NONE")
        held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_m1_route: {held} nets held as special wiring, {held_shapes} shapes")

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer")
tcl("dict for {layer adjustment} $route_adjustment { set_global_routing_layer_adjustment $layer $adjustment }")
if os.environ.get("ECO_HIGH_LAYERS") == "1":
    tcl("set_global_routing_layer_adjustment Metal2 0.95")
    tcl("set_global_routing_layer_adjustment Metal3 0.95")
drc_report = os.path.join(reports, "eco_m1_drc.rpt")
if os.path.exists(drc_report):
    os.remove(drc_report)
tcl(f"global_route -allow_congestion -congestion_report_file {reports}/eco_m1_congestion.rpt")
# Two abutting spares can have pins whose Metal2 landings clash, and a
# long held net may cover a pin's landings. From the sixth pass on the
# router may leave such a pin on Metal1. In run r25 moving a long held
# net instead put it over an antenna ratio (594 on Metal3).
bottom = os.environ.get("ECO_BOTTOM", "Metal1" if route_pass >= 6 else "$min_routing_layer")
tcl(f"set_routing_layers -signal {bottom}-$max_routing_layer -clock $min_routing_layer-$max_routing_layer")
# A pass of a few nets takes seconds an iteration, and the router's later
# iterations widen their search.
iterations = os.environ.get("ECO_DR_ITER", "10" if len(routed) > 50 else "40")
tcl(f"detailed_route -output_drc {reports}/eco_m1_drc.rpt -verbose 1 -droute_end_iter {iterations}")

unrouted = [name for name in sorted(routed) if block.findNet(name) is not None
            and block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets without a wire: {unrouted[:10]}")

shutil.copy(drc_report, os.path.join(reports, f"eco_m1_drc_pass{route_pass}.rpt"))

# Router violations, the nets that take part in them, and the held nets
# with a shape near one. A violation between two routed nets that stays
# in the next pass needs room that only a neighbour can give. Long held
# nets and held nets with a diode stay held, since routed again they
# could break an antenna ratio.
def movable(net):
    if not net.isSpecial():
        return True
    if any(iterm.getInst().getMaster().getName() == "sg13g2_antennanp" for iterm in net.getITerms()):
        return False
    span = net.getTermBBox()
    return span.dx() + span.dy() <= 300000


violations = 0
involved = set()
boxes = []
with open(drc_report) as stream:
    for line in stream:
        line = line.strip()
        if line.startswith("violation type"):
            violations += 1
        elif line.startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:"):
                    net = block.findNet(source[4:])
                    if net is not None and net.getSigType() not in ("POWER", "GROUND") and movable(net):
                        involved.add(net.getName())
        elif line.startswith("bbox"):
            numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                       if value.replace(".", "").replace("-", "").isdigit()]
            boxes.append([round(value * 1000) for value in numbers[:4]])

# Neighbours join only when a pass has not lowered the count of
# violations, since moving them also disturbs wires that were clean.
NEIGHBOURHOOD = 1500
last_violations = int(os.environ.get("ECO_LAST_VIOLATIONS", "-1"))
if boxes and route_pass > 1 and violations >= last_violations:
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or not movable(net):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                for x1, y1, x2, y2 in boxes:
                    if (sbox.xMin() < x2 + NEIGHBOURHOOD and sbox.xMax() > x1 - NEIGHBOURHOOD
                            and sbox.yMin() < y2 + NEIGHBOURHOOD and sbox.yMax() > y1 - NEIGHBOURHOOD):
                        involved.add(net.getName())
# No diode can be added. A routed net over an antenna ratio is routed
# again in the next pass, whose global route holds back most of Metal2
# and Metal3, so that long runs go up to Metal4 and Metal5 and the lower
# layers near its gates stay short.
antenna_report = os.path.join(reports, "eco_m1_antenna_pass.rpt")
antenna_count = int(tcl(f"check_antennas -report_file {antenna_report}") or 0)
over_ratio = set()
if antenna_count:
    with open(antenna_report) as stream:
        over_ratio = set(line.split()[1] for line in stream if line.startswith("Net: "))
    if len(over_ratio) != antenna_count:
        fail(f"check_antennas found {antenna_count} nets, its report names {len(over_ratio)}")
involved |= over_ratio & routed
print(f"eco_m1_route: pass {route_pass}, {len(routed)} nets routed, {violations} router violations, "
      f"{len(over_ratio & routed)} of them over an antenna ratio, {len(involved)} nets for the next pass")

# ----------------------------------------------------------------------
# Copy into the edited database
# ----------------------------------------------------------------------

edited_db = odb.dbDatabase.create()
odb.read_db(edited_db, os.path.join(build_dir, f"{source_name}.odb"))
edited = edited_db.getChip().getBlock()
edited_tech = edited_db.getTech()


def block_via(via):
    found = edited.findVia(via.getName())
    if found is not None:
        return found
    copy = odb.dbVia.create(edited, via.getName())
    for box in via.getBoxes():
        odb.dbBox.create(copy, edited_tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def copy_wire(source, target_net):
    rects = iter(wire_rects(source))
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        layer = edited_tech.findLayer(layer.getName()) if layer is not None else None
        wire_type = decoder.getWireType()
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer, wire_type)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type)
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(
                edited_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*next(rects))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = edited.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(edited.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"{target_net.getName()}: a non-default rule on a changed net")
        opcode = decoder.next()
    encoder.end()


def wire_length(wire):
    length = 0
    for shape in wire_shapes(wire, layer_width):
        if len(shape) == 2:
            layer, (x1, y1, x2, y2) = shape
            length += max(x2 - x1, y2 - y1) - layer.getWidth()
    return length / 1000.0


lengths = {}
copied = 0
for name in sorted(routed):
    source = block.findNet(name)
    target = edited.findNet(name)
    if source is None or target is None:
        fail(f"net {name} missing from a database")
    if target.getWire() is not None:
        if route_pass == 1:
            fail(f"changed net {name} still has a wire in the edited database")
        odb.dbWire.destroy(target.getWire())
    if source.getWire() is not None:
        copy_wire(source.getWire(), target)
        lengths[name] = wire_length(source.getWire())
        copied += 1
moved |= routed - changed

# Lengths of this pass's wires, added to those of earlier passes
lengths_file = os.path.join(reports, "eco_m1_nets.rpt")
if route_pass > 1 and os.path.exists(lengths_file):
    with open(lengths_file) as stream:
        for line in stream.readlines()[1:]:
            name, value = line.split()
            lengths.setdefault(name, float(value))
with open(lengths_file, "w") as stream:
    stream.write(f"{'net':48s} {'wire (um)':>10s}\n")
    for name in sorted(lengths, key=lambda key: -lengths[key]):
        stream.write(f"{name:48s} {lengths[name]:10.1f}\n")
print(f"eco_m1_route: pass {route_pass}, {copied} nets copied, {len(moved)} held nets moved so far")

if (violations or over_ratio & routed) and route_pass < last_pass:
    odb.write_db(edited_db, os.path.join(build_dir, f"6_eco_m1_pass{route_pass}.odb"))
    odb.write_def(edited, os.path.join(build_dir, f"6_eco_m1_pass{route_pass}.def"))
    with open(os.path.join(build_dir, f"eco_m1_pass{route_pass + 1}_nets.txt"), "w") as stream:
        stream.write("\n".join(sorted(involved)) + "\n")
    with open(moved_file, "w") as stream:
        stream.write("\n".join(sorted(moved)) + "\n")
    os.environ["ECO_PASS"] = str(route_pass + 1)
    os.environ["ECO_LAST_VIOLATIONS"] = str(violations)
    os.environ["ECO_HIGH_LAYERS"] = "1" if over_ratio & routed else "0"
    sys.stdout.flush()
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__)])

odb.write_db(edited_db, os.path.join(build_dir, "6_eco_m1_routed.odb"))
with open(os.path.join(reports, "eco_m1_route.rpt"), "w") as stream:
    stream.write(f"passes {route_pass}\nchanged nets {len(changed)}\nheld nets moved {len(moved)}\n"
                 f"router violations {violations}\n")
    stream.write("".join(f"moved {name}\n" for name in sorted(moved)))
# What is left is written down and the layout goes on to sign-off's DRC
# and antenna checks, as the route stage does with its own violations.
print(f"eco_m1_route: {violations} router violations and {len(over_ratio & routed)} routed nets over an "
      f"antenna ratio after {route_pass} passes")
