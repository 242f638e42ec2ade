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


def routed_lengths(net):
    lengths = {}
    vias = 0
    wire = net.getWire()
    if wire is None:
        return lengths, vias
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
    return lengths, vias


# A guide is a run of global-routing cells, so its length is counted from
# cell centre to cell centre, as the parasitics estimate counts it.
def guide_lengths(net):
    lengths = {}
    vias = 0
    for guide in net.getGuides():
        box = guide.getBox()
        name = guide.getLayer().getName()
        span = max(box.dx(), box.dy()) - min(box.dx(), box.dy())
        if span == 0:
            vias += 1
            continue
        lengths[name] = lengths.get(name, 0) + span / unit
    return lengths, vias


measure = routed_lengths if arguments.source == "routed" else guide_lengths
with open(arguments.table, "w") as stream:
    stream.write("\t".join(["net", "type", "vias"] + layers) + "\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths, vias = measure(net)
        if not lengths and not vias:
            continue
        row = [net.getName(), net.getSigType(), str(vias)]
        row += ["%.3f" % lengths.get(name, 0) for name in layers]
        stream.write("\t".join(row) + "\n")
