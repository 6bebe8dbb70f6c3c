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


# Nets that a pass found in a violation with a changed net lose their
# wire in the next pass and are routed again with the changed nets.
changed = read_names(os.path.join(build_dir, "eco_m1_nets.txt"))
moved_file = os.path.join(build_dir, "eco_m1_moved_nets.txt")
moved = read_names(moved_file) if os.environ.get("ECO_PASS", "1") != "1" else set()
routed = changed | moved
route_pass = int(os.environ.get("ECO_PASS", "1"))
last_pass = int(os.environ.get("ECO_PASSES", "3"))

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"set ::env(BUILD_DIR) {build_dir}")
tcl(f"source {root_dir}/flow/settings.tcl")
tcl("read_lef $tech_lef")
tcl("read_lef $cell_lef")
tcl("foreach master $sram_masters { read_lef $platform_dir/lef/$master.lef }")
tcl(f"read_def {build_dir}/6_eco_m1_edit.def")
tcl(f"set_thread_count {threads}")
block = openroad.get_db_block()

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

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
tcl(f"global_route -allow_congestion -congestion_report_file {reports}/eco_m1_congestion.rpt")
bottom = os.environ.get("ECO_BOTTOM", "$min_routing_layer")
tcl(f"set_routing_layers -signal {bottom}-$max_routing_layer -clock $min_routing_layer-$max_routing_layer")
tcl(f"detailed_route -output_drc {reports}/eco_m1_drc.rpt -verbose 1 -droute_end_iter {os.environ.get('ECO_DR_ITER', '8')}")

unrouted = [name for name in sorted(routed) if block.findNet(name) is not None
            and block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets without a wire: {unrouted[:10]}")

# Router violations, and the held nets that take part in them
violations = 0
blocking = set()
with open(os.path.join(reports, "eco_m1_drc.rpt")) as stream:
    for line in stream:
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:"):
                    name = source[4:].replace("\\", "")
                    net = block.findNet(name) or block.findNet(source[4:])
                    if net is not None and net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                        blocking.add(net.getName())
print(f"eco_m1_route: pass {route_pass}, {len(routed)} nets routed ({len(moved)} moved), "
      f"{violations} router violations, {len(blocking)} held nets in them")

if violations and blocking and route_pass < last_pass:
    with open(moved_file, "w") as stream:
        stream.write("\n".join(sorted(moved | blocking)) + "\n")
    os.environ["ECO_PASS"] = str(route_pass + 1)
    sys.stdout.flush()
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__)])

# ----------------------------------------------------------------------
# Copy into the edited database
# ----------------------------------------------------------------------

edited_db = odb.dbDatabase.create()
odb.read_db(edited_db, os.path.join(build_dir, "6_eco_m1_edit.odb"))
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


copied = 0
for name in sorted(routed):
    source = block.findNet(name)
    target = edited.findNet(name)
    if source is None or target is None:
        fail(f"net {name} missing from a database")
    if target.getWire() is not None:
        if name in changed:
            fail(f"changed net {name} still has a wire in the edited database")
        odb.dbWire.destroy(target.getWire())
    if source.getWire() is not None:
        copy_wire(source.getWire(), target)
        copied += 1

odb.write_db(edited_db, os.path.join(build_dir, "6_eco_m1_routed.odb"))
with open(os.path.join(reports, "eco_m1_route.rpt"), "w") as stream:
    stream.write(f"passes {route_pass}\nchanged nets {len(changed)}\nmoved nets {len(moved)}\n"
                 f"router violations {violations}\n")
    stream.write("".join(f"moved {name}\n" for name in sorted(moved)))
print(f"eco_m1_route: {copied} nets routed and copied, {len(moved)} of them moved held nets")
if violations:
    fail(f"{violations} router violations after {route_pass} passes, see {reports}/eco_m1_drc.rpt")
