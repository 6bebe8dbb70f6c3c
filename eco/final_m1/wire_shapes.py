# ----------------------------------------------------------------------
# wire_shapes.py
# Shapes of a routed net, decoded from its wire
# ----------------------------------------------------------------------

import odb

# Opcode of a rectangle in a wire's data, followed by its four offsets.
# The decoder's getRect cannot be called from Python, so the offsets are
# read from the data in the order that the decoder meets the rectangles.
RECT_OPCODE = 14


def wire_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return rects


def wire_shapes(wire, layer_width):
    """Segments as (layer, box) and vias as (via, x, y), decoded from a
    regular wire. A point extends its segment by half the width unless
    it carries its own extension."""
    rects = iter(wire_rects(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    shapes = []
    previous = None
    half = 0
    layer = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            half = layer_width(layer, None) // 2
            previous = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            half = layer_width(layer, None) // 2
            previous = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.RULE:
            half = layer_width(layer, decoder.getRule()) // 2
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = half
            else:
                x, y, extension = decoder.getPoint_ext()
            current = (x, y, extension)
            if previous is not None:
                px, py, pext = previous
                if py == y:
                    low, high = (previous, current) if px <= x else (current, previous)
                    box = (low[0] - low[2], y - half, high[0] + high[2], y + half)
                else:
                    low, high = (previous, current) if py <= y else (current, previous)
                    box = (x - half, low[1] - low[2], x + half, high[1] + high[2])
                shapes.append((layer, box))
            previous = current
            points[decoder.getJunctionId()] = current
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            shapes.append((via, previous[0], previous[1]))
            layer = decoder.getLayer()
            half = layer_width(layer, None) // 2
            previous = (previous[0], previous[1], half)
            points[decoder.getJunctionId()] = previous
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = next(rects)
            shapes.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
        opcode = decoder.next()
    return shapes


def layer_width(layer, rule):
    if rule is not None:
        return rule.getWidth()
    return layer.getWidth()


