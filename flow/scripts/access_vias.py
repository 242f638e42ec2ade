"""Moves pin access vias that the router left too close to a supply via stack.

Run inside openroad -python with STAGE_IN, STAGE_OUT (databases) and
ACCESS_REPORT (what was moved) in the environment:
    openroad -python -exit -no_init flow/scripts/access_vias.py

The scan flip-flop's SE pin has an M2 shape 36 nm from the row's M2 rail.
Where the router reaches it with a V2 via right under a supply stack (the
grid's V2 to V4 vias between the M2 rail and an M5 strap, whose M3 pad is
0.5 um wide), the via's M3 landing ends 14 nm from the pad, under the M3
spacing of 18 nm. The router's passes did not move such vias (run
route-top-10 and its repair round eco-top-7; sign-off's routing check found
three in the repair round's database, run signoff-top-9).

For each such via the script finds the access column that it heads: the
via on the pin's M2, one vertical M3 segment, and the via at the segment's
far end (V3 to a horizontal M4 segment, or V2 to a horizontal M2 segment).
The column moves along the pin to the nearest M3 track where its new shapes
keep, from every shape of other nets, of the supply and of the cells' pins
and obstructions, the layer's spacing beside a line and its end-to-end
spacing at a line's end or corner; the horizontal segment that the far via
sat on is lengthened to reach it. Nothing else changes.

The script fails where a flagged via does not head such a column, where
no track along the pin is free, or where the net's pins would not all stay
joined; a check that cannot do its work does not pass.
"""

import math
import os

import odb

# rules of the kit's technology LEF, in database units (nm): spacing beside
# a line, and end-to-end spacing, used at a line's end and at corners too
RULES = {
    "M2": (18, 31),
    "M3": (18, 31),
    "M4": (24, 40),
}
CUT_SPACING = {"V2": 18, "V3": 18}
WINDOW = 2000  # half width of the area searched around a moved column


def gap(a, b):
    """Gaps along x and y between two boxes (0 where they overlap)."""
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return dx, dy


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def clear(layer, direction, a, b):
    """Whether box a keeps the rules from box b of another net on layer."""
    if layer in CUT_SPACING:
        dx, dy = gap(a, b)
        return math.hypot(dx, dy) >= CUT_SPACING[layer]
    side, end = RULES[layer]
    dx, dy = gap(a, b)
    if dx == 0 and dy == 0:
        return False
    if dx > 0 and dy > 0:
        return math.hypot(dx, dy) >= end
    along = dy if direction == "VERTICAL" else dx
    across = dx if direction == "VERTICAL" else dy
    if across > 0:
        return across >= side
    return along >= end


# The decoder's getRect returns nothing in Python, so a patch's offsets are
# read from the wire's own opcodes: RECT (14 in the low five bits) with the
# first offset, then three operands.
RECT_OPCODE = 14


def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == RECT_OPCODE:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


def decode(wire):
    """The wire's paths, each a layer, a wire type, a rule and its ops."""
    rects = raw_rects(wire)
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    paths = []
    current = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            current = {"layer": dec.getLayer(), "type": dec.getWireType(), "rule": None, "ops": []}
            paths.append(current)
        elif op == odb.dbWireDecoder.RULE:
            current["rule"] = dec.getRule()
        elif op == odb.dbWireDecoder.POINT:
            x, y = dec.getPoint()
            current["ops"].append(["point", x, y, None])
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            current["ops"].append(["point", x, y, ext])
        elif op == odb.dbWireDecoder.TECH_VIA:
            current["ops"].append(["techvia", dec.getTechVia()])
        elif op == odb.dbWireDecoder.VIA:
            current["ops"].append(["via", dec.getVia()])
        elif op == odb.dbWireDecoder.RECT:
            if not rects:
                raise RuntimeError("more patches decoded than the wire's opcodes hold")
            current["ops"].append(["rect", *rects.pop(0)])
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pass
        else:
            # junctions, shorts and virtual wires would need the shape ids
            # kept; the flow's router writes none
            raise RuntimeError(f"wire opcode {op} is not handled")
    if rects:
        raise RuntimeError("fewer patches decoded than the wire's opcodes hold")
    return paths


def encode(wire, paths):
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for path in paths:
        if path["rule"] is not None:
            enc.newPath(path["layer"], path["type"], path["rule"])
        else:
            enc.newPath(path["layer"], path["type"])
        for op in path["ops"]:
            if op[0] == "point":
                if op[3] is None:
                    enc.addPoint(op[1], op[2])
                else:
                    enc.addPoint(op[1], op[2], op[3])
            elif op[0] == "techvia":
                enc.addTechVia(op[1])
            elif op[0] == "via":
                enc.addVia(op[1])
            elif op[0] == "rect":
                enc.addRect(*op[1:])
    enc.end()


def via_boxes(via, x, y):
    """(layer, box) of each shape of a via placed at x, y."""
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def path_shape(path):
    """Kind and (layer, box) shapes of one path: a segment, a via or a patch."""
    layer = path["layer"]
    points = [op for op in path["ops"] if op[0] == "point"]
    vias = [op for op in path["ops"] if op[0] in ("techvia", "via")]
    rects = [op for op in path["ops"] if op[0] == "rect"]
    if len(points) == 2 and not vias and not rects:
        (_, x1, y1, e1), (_, x2, y2, e2) = points
        width = layer.getWidth()
        if path["rule"] is not None and path["rule"].getWidth():
            width = path["rule"].getWidth()
        half = width // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2 and x1 != x2:
            (xa, ea), (xb, eb) = sorted(((x1, e1), (x2, e2)))
            return "segment", [(layer.getName(), (xa - ea, y1 - half, xb + eb, y1 + half))]
        if x1 == x2:
            (ya, ea), (yb, eb) = sorted(((y1, e1), (y2, e2)))
            return "segment", [(layer.getName(), (x1 - half, ya - ea, x1 + half, yb + eb))]
        raise RuntimeError("diagonal segment")
    if len(points) == 1 and len(vias) == 1 and not rects:
        _, x, y, _ = points[0]
        return "via", via_boxes(vias[0][1], x, y)
    if len(points) == 1 and len(rects) == 1 and not vias:
        _, x, y, _ = points[0]
        _, a, b, c, d = rects[0]
        return "patch", [(layer.getName(), (x + a, y + b, x + c, y + d))]
    shapes = []
    # a path of several pieces: its shapes, for the obstacle map only
    x = y = None
    for op in path["ops"]:
        if op[0] == "point":
            x, y = op[1], op[2]
        elif op[0] in ("techvia", "via"):
            shapes.extend(via_boxes(op[1], x, y))
    return "compound", shapes


def supply_shapes(block):
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    shapes.extend((layer, b, net.getName()) for layer, b in via_boxes(via, x, y))
                else:
                    shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName()))
    return shapes


class Grid:
    """Shapes by layer in buckets of a few microns, for nearby lookups."""

    def __init__(self, step=2000):
        self.step = step
        self.cells = {}

    def add(self, layer, box, owner):
        s = self.step
        for i in range(box[0] // s, box[2] // s + 1):
            for j in range(box[1] // s, box[3] // s + 1):
                self.cells.setdefault((layer, i, j), []).append((box, owner))

    def near(self, layer, box, margin):
        s = self.step
        seen = set()
        for i in range((box[0] - margin) // s, (box[2] + margin) // s + 1):
            for j in range((box[1] - margin) // s, (box[3] + margin) // s + 1):
                for item in self.cells.get((layer, i, j), ()):
                    key = (item[0], item[1])
                    if key not in seen:
                        seen.add(key)
                        yield item


def pin_shapes(iterm):
    return [(layer.getName(), (r.xMin(), r.yMin(), r.xMax(), r.yMax()))
            for layer, r in iterm.getGeometries() if layer is not None]


def instance_shapes(block, window):
    """Pins and obstructions of the instances over a window, with their nets."""
    shapes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if not touch((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = net.getName() if net is not None else f"{inst.getName()}/{iterm.getMTerm().getName()}"
            shapes.extend((layer, b, owner) for layer, b in pin_shapes(iterm))
        transform = inst.getTransform()
        for obs in inst.getMaster().getObstructions():
            layer = obs.getTechLayer()
            if layer is None:
                continue
            corners = []
            for x, y in ((obs.xMin(), obs.yMin()), (obs.xMax(), obs.yMax())):
                point = odb.Point(x, y)
                transform.apply(point)
                corners.append((point.x(), point.y()))
            (x1, y1), (x2, y2) = corners
            shapes.append((layer.getName(), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), f"{inst.getName()}/obstruction"))
    return shapes


def components(shapes, pins):
    """Groups of pin names that the shapes join."""
    items = [b for b in shapes] + [(layer, box) for _, layer, box in pins]
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(items)):
        for j in range(i + 1, len(items)):
            if items[i][0] == items[j][0] and touch(items[i][1], items[j][1]):
                parent[find(i)] = find(j)
    groups = {}
    for k, (name, _, _) in enumerate(pins):
        groups.setdefault(find(len(shapes) + k), set()).add(name)
    return sorted(sorted(g) for g in groups.values())


def net_shapes(paths):
    shapes = []
    for path in paths:
        shapes.extend(path_shape(path)[1])
    return shapes


def find_column(paths, index, pins):
    """The via at index, its M3 segment and the far via, with the horizontal
    segments that the far via sits on, as path indices."""
    kinds = [path_shape(p) for p in paths]
    live = [i for i, (kind, _) in enumerate(kinds) if kind in ("segment", "via")]

    def touching(i, layer):
        result = []
        for j in live:
            if j == i:
                continue
            for la, a in kinds[i][1]:
                if la != layer:
                    continue
                if any(lb == layer and touch(a, b) for lb, b in kinds[j][1]):
                    result.append(j)
                    break
        return result

    on_m3 = touching(index, "M3")
    columns = [j for j in on_m3 if kinds[j][0] == "segment"]
    if len(on_m3) != 1 or len(columns) != 1:
        return None, f"the via touches {len(on_m3)} pieces on M3, not one M3 segment"
    column = columns[0]
    box = kinds[column][1][0][1]
    if box[2] - box[0] != paths[column]["layer"].getWidth():
        return None, "the M3 segment is not vertical"
    ends = [j for j in touching(column, "M3") if j != index]
    if len(ends) != 1 or kinds[ends[0]][0] != "via":
        return None, f"the M3 segment meets {len(ends)} pieces beside the via, not one via"
    far = ends[0]
    far_layers = {layer for layer, _ in kinds[far][1]}
    other = "M4" if "M4" in far_layers else "M2"
    if other == "M2" and "M2" not in far_layers:
        return None, "the far via joins neither M2 nor M4"
    beyond = touching(far, other)
    if not beyond or any(kinds[j][0] != "segment" for j in beyond):
        return None, f"the far via meets {len(beyond)} pieces on {other}, not only segments"
    for j in beyond:
        b = kinds[j][1][0][1]
        if b[3] - b[1] != paths[j]["layer"].getWidth():
            return None, f"a segment on {other} at the far via is not horizontal"
    return (column, far, other, beyond), None


def point_of(path):
    return next(op for op in path["ops"] if op[0] == "point")


def moved(paths, via, column, far, beyond, x0, x1):
    """A copy of the paths with the column moved from x0 to x1; a patch on
    the column moves with it."""
    column_points = {(op[1], op[2]) for i in (via, column, far) for op in paths[i]["ops"] if op[0] == "point"}
    spans = [[op[1] for op in paths[i]["ops"] if op[0] == "point"] for i in beyond]
    covered = any(min(xs) <= x1 <= max(xs) for xs in spans)
    result = []
    for i, path in enumerate(paths):
        path = {**path, "ops": [list(op) for op in path["ops"]]}
        is_patch = path_shape(path)[0] == "patch"
        if i in (via, column, far) or is_patch and (point_of(path)[1], point_of(path)[2]) in column_points:
            for op in path["ops"]:
                if op[0] == "point":
                    op[1] = x1
        elif i in beyond:
            points = [op for op in path["ops"] if op[0] == "point"]
            xs = [op[1] for op in points]
            if not covered:
                # lengthen the end that sat at the far via
                end = min(points, key=lambda op: abs(op[1] - x0))
                end[1] = x1
        result.append(path)
    return result


def live_pieces(paths, removed):
    return [i for i, p in enumerate(paths) if i not in removed and path_shape(p)[0] in ("segment", "via")]


def trim_from(paths, start, pins):
    """Indices to remove: the piece at start, then each piece that touched a
    removed one and is left touching one other piece or pin at most, then
    the patches that sit on nothing left."""
    shapes = [path_shape(p) for p in paths]
    removed = {start}
    frontier = {start}
    while frontier:
        touched = set()
        for i in frontier:
            for j in live_pieces(paths, removed):
                if any(la == lb and touch(a, b) for la, a in shapes[i][1] for lb, b in shapes[j][1]):
                    touched.add(j)
        frontier = set()
        for j in touched:
            count = 0
            for k in live_pieces(paths, removed):
                if k != j and any(la == lb and touch(a, b) for la, a in shapes[j][1] for lb, b in shapes[k][1]):
                    count += 1
            count += sum(1 for _, layer, box in pins if any(la == layer and touch(a, box) for la, a in shapes[j][1]))
            if count <= 1:
                frontier.add(j)
        removed |= frontier
    live = live_pieces(paths, removed)
    for i, (kind, pshapes) in enumerate(shapes):
        if kind == "patch" and not any(la == lb and touch(a, b) for la, a in pshapes for k in live for lb, b in shapes[k][1]):
            removed.add(i)
    return removed


def reached(paths, index, pin_box, m2, half_m2, pins):
    """Trials that take the pin from a vertical M3 segment of the same net
    within a micron of it: a V2 via on that segment at the pin's height and,
    where the segment lies beyond the pin's ends, an M2 segment to the pin.
    The old access via goes, with what only it held."""
    y = (pin_box[1] + pin_box[3]) // 2
    via_path = paths[index]
    trials = []
    for i, path in enumerate(paths):
        kind, shapes = path_shape(path)
        if kind != "segment" or shapes[0][0] != "M3":
            continue
        points = [op for op in path["ops"] if op[0] == "point"]
        if points[0][1] != points[1][1]:
            continue
        xc = points[0][1]
        ya, yb = sorted((points[0][2], points[1][2]))
        if not ya <= y <= yb or not pin_box[0] - 1000 <= xc <= pin_box[2] + 1000:
            continue
        removed = trim_from(paths, index, pins)
        if i in removed:
            continue
        new = [{**via_path, "ops": [["point", xc, y, None], *[list(op) for op in via_path["ops"] if op[0] != "point"]]}]
        inside = min(max(xc, pin_box[0] + half_m2), pin_box[2] - half_m2)
        if inside != xc:
            new.append({"layer": m2, "type": via_path["type"], "rule": None,
                        "ops": [["point", xc, y, None], ["point", inside, y, None]]})
        kept = [p for k, p in enumerate(paths) if k not in removed]
        trials.append((xc, without_duplicates(kept + new), new, removed))
    return sorted(trials, key=lambda t: abs(t[0] - pin_box[0]) if t[0] < pin_box[0] else abs(t[0] - pin_box[2]))


def stack_trials(block, owner, pad, access):
    """Narrower V2 and V3 arrays for the supply stack whose M3 pad is pad:
    the cuts nearest the access via go, the far edge stays, and at least
    all but three cuts are kept. Yields (cuts, shift, sboxes, new M3 pads)."""
    net = block.findNet(owner)
    cx, cy = (pad[0] + pad[2]) // 2, (pad[1] + pad[3]) // 2
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            x, y = box.getViaXY()
            via = box.getBlockVia()
            if (x, y) != (cx, cy) or via is None or not via.hasParams():
                continue
            layers = {b.getTechLayer().getName() for b in via.getBoxes() if b.getTechLayer() is not None}
            if "M3" in layers:
                found.append((swire, box, via))
    if not found:
        return
    columns = {via.getViaParams().getNumCutCols() for _, _, via in found}
    pitches = {via.getViaParams().getXCutSize() + via.getViaParams().getXCutSpacing() for _, _, via in found}
    if len(columns) != 1 or len(pitches) != 1:
        return
    columns, pitch = columns.pop(), pitches.pop()
    sign = -1 if (access[0] + access[2]) // 2 > cx else 1
    for cuts in range(columns - 1, max(columns - 3, 1) - 1, -1):
        if (columns - cuts) * pitch % 2:
            continue
        trim = (columns - cuts) * pitch // 2
        shift = sign * trim
        pads = []
        for _, _, via in found:
            for b in via.getBoxes():
                if b.getTechLayer() is not None and b.getTechLayer().getName() == "M3":
                    pads.append((cx + shift + b.xMin() + trim, cy + b.yMin(), cx + shift + b.xMax() - trim, cy + b.yMax()))
        yield cuts, shift, found, pads


def narrow_stack(block, found, cuts, shift):
    """Replaces each via of the stack by its like with fewer cut columns."""
    for swire, box, via in found:
        params = via.getViaParams()
        params.setNumCutCols(cuts)
        pitch_x = params.getXCutSize() + params.getXCutSpacing()
        pitch_y = params.getYCutSize() + params.getYCutSpacing()
        name = f"{via.getName().split('_')[0]}_{params.getNumCutRows()}_{cuts}_{pitch_x}_{pitch_y}"
        new = block.findVia(name)
        if new is None:
            new = odb.dbVia_create(block, name)
            new.setViaParams(params)
        elif not new.hasParams() or new.getViaParams().getNumCutCols() != cuts:
            raise SystemExit(f"a via {name} exists with other cuts")
        x, y = box.getViaXY()
        shape = box.getWireShapeType()
        odb.dbSBox_destroy(box)
        odb.dbSBox_create(swire, new, x + shift, y, shape)


def path_key(path):
    return (path["layer"].getName(), tuple(
        tuple(op[1].getName() if op[0] in ("techvia", "via") else v for v in op) for op in path["ops"]))


def without_duplicates(paths):
    """The paths, each exact copy of an earlier one left out: a moved via
    that lands on a via of its own net at the same place would otherwise be
    a second cut on the first."""
    seen = set()
    result = []
    for path in paths:
        key = path_key(path)
        if key in seen:
            continue
        seen.add(key)
        result.append(path)
    return result


def main():
    for key in ("STAGE_IN", "STAGE_OUT", "ACCESS_REPORT"):
        if not os.environ.get(key):
            raise SystemExit(f"the environment variable {key} is not set")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["STAGE_IN"])
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit(f"no block in {os.environ['STAGE_IN']}")
    tech = db.getTech()
    m3 = tech.findLayer("M3")
    tracks = block.findTrackGrid(m3)
    if tracks is None:
        raise SystemExit("no M3 track grid")
    track_x = sorted(tracks.getGridX())

    supply = supply_shapes(block)
    supply_m3 = Grid()
    for layer, box, owner in supply:
        if layer == "M3":
            supply_m3.add(layer, box, owner)
    if not supply_m3.cells:
        raise SystemExit("the supply nets have no M3 shapes; nothing to check against")

    # access vias: a V2 via of a signal net whose M3 landing lies closer
    # than the M3 spacing to a supply shape
    flagged = []
    nets = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        nets += 1
        paths = decode(net.getWire())
        for index, path in enumerate(paths):
            kind, shapes = path_shape(path)
            if kind != "via" or not any(layer == "V2" for layer, _ in shapes):
                continue
            for layer, box in shapes:
                if layer != "M3":
                    continue
                for other, owner in supply_m3.near("M3", box, 40):
                    dx, dy = gap(box, other)
                    if (dx or dy) and math.hypot(dx, dy) < RULES["M3"][0]:
                        # the stack's V2 and V3 pads overlap: one entry a via
                        if not flagged or flagged[-1][:2] != (net, index):
                            flagged.append((net, index, owner, other))
    lines = [f"{nets} signal nets read, {len(flagged)} V2 vias closer than the M3 spacing to a supply shape"]

    # shapes of every net, of the supply and of the cells over the pins of
    # the flagged vias, for the moves' clearances
    windows = []
    for net, index, owner, pad in flagged:
        x, y = point_of(decode(net.getWire())[index])[1:3]
        windows.append((x - WINDOW, y - WINDOW, x + WINDOW, y + WINDOW))
    obstacles = Grid()

    def in_windows(box):
        return any(touch(box, w) for w in windows)

    if windows:
        for layer, box, owner_name in supply:
            if in_windows(box):
                obstacles.add(layer, box, owner_name)
        for other_net in block.getNets():
            if other_net.isSpecial() or other_net.getSigType() in ("POWER", "GROUND") or other_net.getWire() is None:
                continue
            for layer, box in net_shapes(decode(other_net.getWire())):
                if in_windows(box):
                    obstacles.add(layer, box, other_net.getName())
        for window in windows:
            for layer, box, owner_name in instance_shapes(block, window):
                obstacles.add(layer, box, owner_name)

    failures = []
    for net, index, owner, pad in flagged:
        paths = decode(net.getWire())
        name = net.getName()
        pins = [(it.getName(), layer, box) for it in net.getITerms() for layer, box in pin_shapes(it)]
        via_m2 = [box for layer, box in path_shape(paths[index])[1] if layer == "M2"][0]
        access = [(pname, box) for pname, layer, box in pins if layer == "M2" and touch(box, via_m2)]
        if len(access) != 1:
            failures.append(f"{name}: the via sits on {len(access)} pin shapes on M2, not one")
            continue
        pin_name, pin_box = access[0]
        column, problem = find_column(paths, index, pins)
        x0 = point_of(paths[index])[1]
        half_m2 = (via_m2[2] - via_m2[0]) // 2

        before = components(net_shapes(paths), pins)
        choice = None
        tried = []
        candidates = []
        if problem:
            tried.append(f"no column to move: {problem}")
        else:
            column_index, far, other, beyond = column
            candidates = [x for x in track_x if pin_box[0] + half_m2 <= x <= pin_box[2] - half_m2 and x != x0]
        def blocked_by(new_shapes):
            for layer, box in new_shapes:
                direction = tech.findLayer(layer).getDirection()
                for obstacle, owner_name in obstacles.near(layer, box, 60):
                    if owner_name == name:
                        # a cut of its own net may coincide, not overlap
                        if layer in CUT_SPACING and obstacle != box and touch(box, obstacle):
                            return f"{layer} of its own net at {tuple(v / 1000 for v in obstacle)}"
                        continue
                    if not clear(layer, direction, box, obstacle):
                        return f"{layer} of {owner_name} at {tuple(v / 1000 for v in obstacle)}"
            return None

        for x1 in sorted(candidates, key=lambda x: (abs(x - x0), x)):
            trial = moved(paths, index, column_index, far, beyond, x0, x1)
            new_shapes = []
            for i in (index, column_index, far, *beyond):
                new_shapes.extend(path_shape(trial[i])[1])
            trial = without_duplicates(trial)
            blocked = blocked_by(new_shapes)
            if blocked:
                tried.append(f"x = {x1 / 1000:.3f}: {blocked}")
                continue
            if components(net_shapes(trial), pins) != before:
                tried.append(f"x = {x1 / 1000:.3f}: the pins would be joined otherwise")
                continue
            choice = (x1, trial, f"moved with its column to x = {x1 / 1000:.3f}, the {other} segment lengthened")
            break
        if choice is None:
            for xc, trial, new, removed in reached(paths, index, pin_box, tech.findLayer("M2"), half_m2, pins):
                new_shapes = [shape for path in new for shape in path_shape(path)[1]]
                blocked = blocked_by(new_shapes)
                if blocked:
                    tried.append(f"reached from the M3 segment at x = {xc / 1000:.3f}: {blocked}")
                    continue
                if components(net_shapes(trial), pins) != before:
                    tried.append(f"reached from the M3 segment at x = {xc / 1000:.3f}: the pins would be joined otherwise")
                    continue
                choice = (xc, trial, f"taken out with the {len(removed) - 1} pieces that only it held; the pin is reached "
                                     f"from the net's M3 segment at x = {xc / 1000:.3f} by a V2 via"
                                     + (" and an M2 segment" if len(new) > 1 else ""))
                break
        if choice is None:
            access_m3 = [box for layer, box in path_shape(paths[index])[1] if layer == "M3"][0]
            for cuts, shift, found, pads in stack_trials(block, owner, pad, access_m3):
                if all(clear("M3", "VERTICAL", access_m3, new_pad) for new_pad in pads):
                    narrow_stack(block, found, cuts, shift)
                    names = sorted({via.getName() for _, _, via in found})
                    lines.append(f"{name}: access via on {pin_name} at ({x0 / 1000:.3f}, {point_of(paths[index])[2] / 1000:.3f}) "
                                 f"was within the M3 spacing of {owner}'s shape {tuple(v / 1000 for v in pad)}, and none of "
                                 f"{len(tried)} moves of the via kept the rules; the {owner} stack's {', '.join(names)} "
                                 f"narrowed to {cuts} cut columns, shifted {shift / 1000:.3f} um away from the via")
                    choice = "stack"
                    break
                tried.append(f"stack narrowed to {cuts} cut columns: still too close")
        if choice == "stack":
            continue
        if choice is None:
            failures.append(f"{name} at {pin_name}: no M3 track along the pin keeps the rules; "
                            + "; ".join(tried))
            continue
        x1, trial, how = choice
        odb.dbWire_destroy(net.getWire())
        encode(odb.dbWire_create(net), trial)
        check = decode(net.getWire())
        if components(net_shapes(check), pins) != before:
            raise SystemExit(f"{name}: the pins are joined otherwise after the move")
        lines.append(f"{name}: access via on {pin_name} at ({x0 / 1000:.3f}, {point_of(paths[index])[2] / 1000:.3f}) "
                     f"was within the M3 spacing of {owner}'s shape {tuple(v / 1000 for v in pad)}; "
                     f"{how}")

    lines.extend(f"not moved: {failure}" for failure in failures)
    lines.append(f"{len(flagged) - len(failures)} of {len(flagged)} access vias mended")
    with open(os.environ["ACCESS_REPORT"], "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        raise SystemExit(f"{len(failures)} access vias could not be moved; see {os.environ['ACCESS_REPORT']}")
    odb.write_db(db, os.environ["STAGE_OUT"])


main()
