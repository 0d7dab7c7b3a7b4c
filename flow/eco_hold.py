import sys

import odb

RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def patch_rects(wire):
    # The decoder gives the path layer and the point that a patch hangs on,
    # and the raw opcode stream gives the patch offsets, in the same order.
    anchors = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            anchors.append((layer, point))
        opcode = decoder.next()

    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append([wire.getData(index + k) for k in range(4)])
    if len(offsets) != len(anchors):
        raise RuntimeError(f"patch count mismatch on net {wire.getNet().getName()}")

    for (layer, (x, y)), (dx1, dy1, dx2, dy2) in zip(anchors, offsets):
        yield layer, x + dx1, y + dy1, x + dx2, y + dy2


def add_rect(swire, layer, x1, y1, x2, y2):
    # The router reads a special box as a centre line and a width, so the
    # width must be even; an odd one grows by a unit, which only makes the
    # obstacle more conservative.
    if x2 - x1 >= y2 - y1:
        if (y2 - y1) % 2:
            y2 += 1
        direction = odb.dbSBox.HORIZONTAL
    else:
        if (x2 - x1) % 2:
            x2 += 1
        direction = odb.dbSBox.VERTICAL
    odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "STRIPE", direction)


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = 0
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            point = path_shape.point
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                odb.dbSBox_create(swire, via, point.getX(), point.getY(), "STRIPE")
            else:
                add_rect(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                         shape.xMax(), shape.yMax())
            shapes += 1
    for layer, x1, y1, x2, y2 in patch_rects(wire):
        add_rect(swire, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        shapes += 1
    net.clearGuides()
    net.setSpecial()
    return shapes


def main(source, target, wire_map):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()

    held = 0
    open_nets = 0
    shapes = 0
    with open(wire_map, "w") as listing:
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            if net.getWire() is None:
                if net.getITermCount() + net.getBTermCount() > 1:
                    open_nets += 1
                continue
            shapes += hold(net)
            # The router rewrites the wire of every net that it reads, held
            # ones included, so the wire is detached from its net for the
            # route and attached again after it (flow/eco_droute.tcl).
            wire = net.getWire()
            listing.write(f"{wire.getId()}\t{net.getName()}\n")
            wire.detach()
            held += 1

    total = held + open_nets
    print(f"eco hold: {held} routed nets held as special wiring ({shapes} shapes), "
          f"{open_nets} nets to route ({100.0 * open_nets / max(total, 1):.2f}% of {total})")
    odb.write_db(db, target)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
