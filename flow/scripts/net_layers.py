import argparse

import odb

parser = argparse.ArgumentParser(description="Wire length of every net by routing layer (run with openroad -python).")
parser.add_argument("database")
parser.add_argument("source", choices=["routed", "guides"], help="detailed wires or global-route guides")
parser.add_argument("table")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


# length of an axis-parallel segment that runs over a macro
def over_macros(x_low, y_low, x_high, y_high):
    length = 0
    for box in macros:
        if x_low == x_high and box.xMin() <= x_low <= box.xMax():
            length += max(0, min(y_high, box.yMax()) - max(y_low, box.yMin()))
        elif y_low == y_high and box.yMin() <= y_low <= box.yMax():
            length += max(0, min(x_high, box.xMax()) - max(x_low, box.xMin()))
    return length


def routed_lengths(net):
    lengths = {}
    vias = 0
    covered = 0
    wire = net.getWire()
    if wire is None:
        return lengths, vias, 0
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                vias += 1
                continue
            # a segment's shape carries half a width of extension at each end
            width = min(shape.getDX(), shape.getDY())
            length = max(shape.getDX(), shape.getDY()) - width
            name = item.layer.getName()
            lengths[name] = lengths.get(name, 0) + length / unit
            half = width // 2
            if shape.getDX() > shape.getDY():
                middle = (shape.yMin() + shape.yMax()) // 2
                covered += over_macros(shape.xMin() + half, middle, shape.xMax() - half, middle)
            else:
                middle = (shape.xMin() + shape.xMax()) // 2
                covered += over_macros(middle, shape.yMin() + half, middle, shape.yMax() - half)
    return lengths, vias, covered / unit


# A guide is a run of global-routing cells, so its length is counted from
# cell centre to cell centre, as the parasitics estimate counts it.
def guide_lengths(net):
    lengths = {}
    vias = 0
    covered = 0
    for guide in net.getGuides():
        box = guide.getBox()
        name = guide.getLayer().getName()
        span = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
        if span == 0:
            vias += 1
            continue
        lengths[name] = lengths.get(name, 0) + span / unit
        if box.dx() > box.dy():
            middle = (box.yMin() + box.yMax()) // 2
            covered += over_macros(box.xMin() + box.dy() // 2, middle, box.xMax() - box.dy() // 2, middle)
        else:
            middle = (box.xMin() + box.xMax()) // 2
            covered += over_macros(middle, box.yMin() + box.dx() // 2, middle, box.yMax() - box.dx() // 2)
    return lengths, vias, covered / unit


measure = routed_lengths if arguments.source == "routed" else guide_lengths
with open(arguments.table, "w") as stream:
    stream.write("\t".join(["net", "type", "vias", "over_macros"] + layers) + "\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths, vias, covered = measure(net)
        if not lengths and not vias:
            continue
        row = [net.getName(), net.getSigType(), str(vias), "%.3f" % covered]
        row += ["%.3f" % lengths.get(name, 0) for name in layers]
        stream.write("\t".join(row) + "\n")
