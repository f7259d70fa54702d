"""Summary of the strict antenna check: one line a gate shape, at the lowest layer it breaks.

Reads the report database that the strict copy of the kit's antenna deck wrote and lists
each gate over the limit with the layer, the cumulative ratio there and the largest ratio
over all layers. With a database (--odb, run under openroad -python), each gate is named
by the instance that holds it and that instance's input nets; a gate inside a partition is
looked up in the partition's own database (--partition-odb). Writes the summary to --out.
Exit status 1 if any gate is over the limit, 2 if the report is missing or unreadable.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_strict: cannot read {path}: {error}")
        sys.exit(2)
    if root.find("items") is None:
        print(f"antenna_strict: no items section in {path}")
        sys.exit(2)
    gates = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text
        if polygon is None:
            print(f"antenna_strict: item without a shape in category {category}")
            sys.exit(2)
        rule, _, layer = category.partition("_")
        # Metal layers carry their cumulative ratio; vias and the other rules are named only
        key = CUMULATIVE.get(layer) if rule in ("Ant.b", "Ant.e") else None
        ratio = values.get(key) if key else None
        entry = gates.setdefault((cell, polygon), {"rules": [], "first": None})
        entry["rules"].append((category, ratio))
        order = LAYERS.index(layer) if layer in LAYERS else len(LAYERS)
        if entry["first"] is None or order < entry["first"][0]:
            entry["first"] = (order, category, ratio)
    return gates


def centre(polygon):
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", polygon.split(":", 1)[1])]
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def locate(block, x, y):
    """Instance of the block whose box holds the point, the smallest if several do."""
    dbu = block.getDbUnitsPerMicron()
    px, py = int(round(x * dbu)), int(round(y * dbu))
    best = None
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
            area = box.getDX() * box.getDY()
            if best is None or area < best[0]:
                best = (area, inst)
    return best[1] if best else None


def input_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal():
            nets.append(f"{iterm.getMTerm().getName()}={net.getName()}")
    return " ".join(nets)


def describe(blocks, cell, x, y):
    if not blocks:
        return ""
    top, partition = blocks
    inst = locate(top, x, y)
    if inst is None:
        return "no instance"
    if partition is not None and inst.getMaster().getName() == partition.getName():
        transform = inst.getTransform()
        dbu = top.getDbUnitsPerMicron()
        point = odb.Point(int(round(x * dbu)), int(round(y * dbu)))
        transform.invert()
        transform.apply(point)
        inner = locate(partition, point.x() / dbu, point.y() / dbu)
        if inner is None:
            return f"{inst.getName()} (no instance inside)"
        return f"{inst.getName()}/{inner.getName()} ({inner.getMaster().getName()}) {input_nets(inner)}"
    return f"{inst.getName()} ({inst.getMaster().getName()}) {input_nets(inst)}"


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--out", required=True)
parser.add_argument("--odb")
parser.add_argument("--partition-odb")
args = parser.parse_args()

gates = read_items(args.report)
blocks = None
if args.odb:
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    partition = None
    if args.partition_odb:
        partition_database = odb.dbDatabase.create()
        odb.read_db(partition_database, args.partition_odb)
        partition = partition_database.getChip().getBlock()
    blocks = (database.getChip().getBlock(), partition)

lines = []
for (cell, polygon), entry in sorted(gates.items(), key=lambda kv: kv[1]["first"][0]):
    _, category, ratio = entry["first"]
    largest = max((r for _, r in entry["rules"] if r is not None), default=None)
    x, y = centre(polygon)
    ratio_text = f"{ratio:.1f}" if ratio is not None else "n/a"
    largest_text = f"{largest:.1f}" if largest is not None else "n/a"
    lines.append(f"{category:18s} ratio {ratio_text:>8s}  largest {largest_text:>8s}  at ({x:.2f}, {y:.2f}) in {cell}"
                 f"  {describe(blocks, cell, x, y)}".rstrip())

with open(args.out, "w") as out:
    out.write(f"strict antenna check: {len(gates)} gate shapes over the limit, from {args.report}\n")
    for line in lines:
        out.write(line + "\n")
print(f"strict antenna check: {len(gates)} gate shapes over the limit")
for line in lines[:40]:
    print(line)
sys.exit(1 if gates else 0)
