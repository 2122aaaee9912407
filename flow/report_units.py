import os
import re
from collections import defaultdict

import odb

build = os.environ["FLOW_BUILD"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/3_3_repair.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Only registers keep their unit's name after flat synthesis, so each unit is located by its registers.
units = defaultdict(list)
for inst in block.getInsts():
    if inst.findITerm("SCD") is None:
        continue
    parts = inst.getName().replace("\\", "").split(".")
    unit = ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]
    unit = re.sub(r"\[\d+\]", "[k]", unit)
    box = inst.getBBox()
    units[unit].append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))

width, height = core.dx(), core.dy()
with open(f"{build}/reports/units.txt", "w") as report:
    report.write("unit registers centre_x_pct centre_y_pct spread_x_pct spread_y_pct\n")
    for unit, points in sorted(units.items(), key=lambda item: -len(item[1])):
        xs, ys = [x for x, _ in points], [y for _, y in points]
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        sx = (sum((x - cx) ** 2 for x in xs) / len(xs)) ** 0.5
        sy = (sum((y - cy) ** 2 for y in ys) / len(ys)) ** 0.5
        report.write(f"{unit} {len(points)} {100 * (cx - core.xMin()) / width:.0f} {100 * (cy - core.yMin()) / height:.0f} "
                     f"{100 * sx / width:.0f} {100 * sy / height:.0f}\n")
