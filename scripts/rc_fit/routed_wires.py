# Routed wire length and vias per net, and along the driver-to-sink paths of a sample
# usage: openroad -python -exit -no_init routed_wires.py ROUTED_ODB OUT_DIR
import heapq
import json
import sys
from collections import defaultdict

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
SAMPLE_EVERY = 10
SAMPLE_PIN_LIMIT = 40

odb_file, out_dir = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
dbu = float(database.getTech().getDbUnitsPerMicron())
Decoder = odb.dbWireDecoder


def decode(wire):
    segments, vias = [], []
    decoder = Decoder()
    decoder.begin(wire)
    layer, previous = None, None
    while True:
        op = decoder.next()
        if op == Decoder.END_DECODE:
            break
        if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif op in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint() if op == Decoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and tuple(point) != tuple(previous):
                segments.append((layer, previous[0], previous[1], point[0], point[1]))
            previous = point
        elif op in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getTechVia() if op == Decoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            vias.append((previous[0], previous[1], bottom, top, "V" + bottom[1:]))
            layer = top if layer == bottom else bottom
    return segments, vias


# dbTransform.apply cannot be called from Python in this build, so the four
# orientations that the placement uses are written out.
def transform(orient, origin_x, origin_y, x, y):
    if orient == "R0":
        return origin_x + x, origin_y + y
    if orient == "MX":
        return origin_x + x, origin_y - y
    if orient == "MY":
        return origin_x - x, origin_y + y
    if orient == "R180":
        return origin_x - x, origin_y - y
    raise ValueError("orientation %s" % orient)


def pin_shapes(net):
    pins = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        inst = iterm.getInst()
        orient = inst.getOrient()
        origin_x, origin_y = inst.getOrigin()
        boxes = []
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None:
                    continue
                a = transform(orient, origin_x, origin_y, shape.xMin(), shape.yMin())
                b = transform(orient, origin_x, origin_y, shape.xMax(), shape.yMax())
                boxes.append((layer.getName(), min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
        pins.append((inst.getName() + ":" + mterm.getName(), iterm.isOutputSignal(), boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append((bterm.getName(), bterm.getIoType() == "INPUT", boxes))
    return pins


def sink_paths(segments, vias, pins):
    nodes = defaultdict(set)
    for layer, x1, y1, x2, y2 in segments:
        nodes[layer].update(((x1, y1), (x2, y2)))
    for x, y, bottom, top, cut in vias:
        nodes[bottom].add((x, y))
        nodes[top].add((x, y))

    # wire graph, segments split at every node on them
    edges = defaultdict(list)
    for layer, x1, y1, x2, y2 in segments:
        if x1 == x2:
            low, high = sorted((y1, y2))
            on = sorted(p for p in nodes[layer] if p[0] == x1 and low <= p[1] <= high)
        else:
            low, high = sorted((x1, x2))
            on = sorted(p for p in nodes[layer] if p[1] == y1 and low <= p[0] <= high)
        for a, b in zip(on, on[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            edges[(layer,) + a].append(((layer,) + b, length, layer))
            edges[(layer,) + b].append(((layer,) + a, length, layer))
    for x, y, bottom, top, cut in vias:
        edges[(bottom, x, y)].append(((top, x, y), 0, cut))
        edges[(top, x, y)].append(((bottom, x, y), 0, cut))

    # pins attach to the wire nodes inside their shapes
    attached = {}
    for name, is_driver, boxes in pins:
        attached[name] = [(layer,) + p for layer, x1, y1, x2, y2 in boxes
                          for p in nodes.get(layer, ()) if x1 <= p[0] <= x2 and y1 <= p[1] <= y2]
    drivers = [pin for pin in pins if pin[1]]
    if len(drivers) != 1 or not attached[drivers[0][0]]:
        return None

    # Each step costs one dbu more than its length, so that of two paths of
    # equal length the one with fewer steps is taken.
    distance, parent = {}, {}
    heap = [(0, node) for node in attached[drivers[0][0]]]
    for _, node in heap:
        distance[node] = 0
        parent[node] = None
    heapq.heapify(heap)
    while heap:
        here, node = heapq.heappop(heap)
        if here > distance[node]:
            continue
        for other, length, kind in edges[node]:
            there = here + length + 1
            if other not in distance or there < distance[other]:
                distance[other] = there
                parent[other] = (node, length, kind)
                heapq.heappush(heap, (there, other))

    sinks = {}
    for name, is_driver, boxes in pins:
        if is_driver:
            continue
        reached = [node for node in attached[name] if node in distance]
        if not reached:
            sinks[name] = None
            continue
        node = min(reached, key=lambda n: distance[n])
        figures = defaultdict(float)
        while parent[node] is not None:
            node, length, kind = parent[node]
            figures[kind] += length / dbu if kind.startswith("M") else 1
        sinks[name] = dict(figures)
    return drivers[0][0], sinks


nets_file = open(out_dir + "/routed_nets.tsv", "w")
nets_file.write("net\tsigtype\tpins\t" + "\t".join(LAYERS + CUTS) + "\n")
paths_file = open(out_dir + "/routed_paths.jsonl", "w")
count = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    count += 1
    segments, vias = decode(wire)
    length = defaultdict(float)
    cuts = defaultdict(int)
    for layer, x1, y1, x2, y2 in segments:
        length[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu
    for via in vias:
        cuts[via[4]] += 1
    pins = pin_shapes(net)
    nets_file.write("%s\t%s\t%d\t" % (net.getName(), net.getSigType(), len(pins))
                    + "\t".join("%.4f" % length[layer] for layer in LAYERS) + "\t"
                    + "\t".join("%d" % cuts[cut] for cut in CUTS) + "\n")

    if count % SAMPLE_EVERY == 0 and len(pins) <= SAMPLE_PIN_LIMIT:
        found = sink_paths(segments, vias, pins)
        if found:
            paths_file.write(json.dumps({"net": net.getName(), "driver": found[0], "sinks": found[1]}) + "\n")
nets_file.close()
paths_file.close()
print("routed_wires: %d nets" % count)
