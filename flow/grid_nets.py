"""Signal nets whose wire on a layer comes over a hardened block, for the grid stage: the stage puts
new rails on that layer over the blocks, and these nets are routed again around them.

Run under OpenROAD's Python:  openroad -python -exit flow/grid_nets.py ODB LAYER MARGIN_UM LIST

A net is listed when a point or a segment of its wire on the layer, widened by the layer's width,
lies within MARGIN_UM of a block instance's outline. Vias count by their points on the layer.
"""
import sys

import odb

odb_path, layer_name, margin_text, list_path = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
layer = db.getTech().findLayer(layer_name)
if layer is None:
    sys.exit(f"grid_nets: no layer {layer_name}")
units = block.getDbUnitsPerMicron()
reach = int(round(float(margin_text) * units)) + layer.getWidth()

areas = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        areas.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
if not areas:
    sys.exit("grid_nets: no hardened block in the design")


def touches(x0, y0, x1, y1):
    low_x, high_x = min(x0, x1), max(x0, x1)
    low_y, high_y = min(y0, y1), max(y0, y1)
    return any(low_x <= a[2] and high_x >= a[0] and low_y <= a[3] and high_y >= a[1] for a in areas)


def over_blocks(wire):
    """Walk the wire's paths: each point knows the layer that the path is on when it is reached."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            current = decoder.getLayer()
            if current is not None and current.getName() == layer_name:
                start = previous if previous is not None else point
                if touches(start[0], start[1], point[0], point[1]):
                    return True
                previous = point
            else:
                previous = None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            # The path goes on from the via on the via's other layer, at the same point.
            current = decoder.getLayer()
            if current is not None and current.getName() == layer_name and previous is not None:
                if touches(previous[0], previous[1], previous[0], previous[1]):
                    return True
        opcode = decoder.next()
    return False


names = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None and over_blocks(wire):
        names.append(net.getName())

with open(list_path, "w") as listing:
    for name in sorted(names):
        listing.write(name + "\n")
print(f"grid_nets: {len(names)} signal nets with wire on {layer_name} over the blocks")
