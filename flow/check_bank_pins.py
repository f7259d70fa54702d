# Window bank pins reached by the detailed route, judged by overlap on the pin's layer
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def routed_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return shapes


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_")),
               key=lambda inst: inst.getName())
if not banks:
    sys.exit("check_bank_pins: no SRAM macro in the database")

total = 0
dangling = 0
missing = []
shapes_of = {}
for bank in banks:
    reached = 0
    pins = 0
    for iterm in bank.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            dangling += 1
            continue
        pins += 1
        boxes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                 for layer, rect in iterm.getGeometries()]
        if net.getName() not in shapes_of:
            shapes_of[net.getName()] = routed_shapes(net)
        if any(shape[0] == pin_layer and overlaps(shape[1:], pin_rect)
               for shape in shapes_of[net.getName()] for pin_layer, pin_rect in boxes):
            reached += 1
        else:
            pin_layer, pin_rect = boxes[0]
            missing.append(f"{bank.getName()}/{iterm.getMTerm().getName()} ({net.getName()}) on {pin_layer} "
                           f"at ({pin_rect[0] / dbu:.2f}, {pin_rect[1] / dbu:.2f})")
    total += pins
    print(f"{bank.getName()} {bank.getOrient()}: {reached} of {pins} signal pins reached")

for line in missing:
    print(f"not reached {line}")
print(f"{total - len(missing)} of {total} bank signal pins reached, {len(missing)} not, "
      f"{dangling} pins on nets with no other terminal left out")
sys.exit(1 if missing else 0)
