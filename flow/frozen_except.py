import re
import sys

import odb

# The cells of the start database that the change removed or moved, written into the except list
# of the [frozen] table of a sign-off configuration. The ECO rounds legalize a cell that they resize,
# so a few cells of the release move by a site or a row. Fill cells are left out, since every ECO
# fills again.
start_path, final_path, config_path = sys.argv[1:4]
FILL = re.compile(r"sg13g2_fill_\d+")


def places(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()
            if not FILL.fullmatch(inst.getMaster().getName())}


start = places(start_path)
final = places(final_path)
removed = sorted(name for name in start if name not in final)
moved = sorted(name for name in start if name in final and start[name] != final[name])
if not removed:
    sys.exit("frozen: the change removed no cell, which a functional change cannot do")
entries = ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in removed + moved)
text = open(config_path).read()
updated, count = re.subn(r"^except = \[.*\]$", f"except = [{entries}]", text, flags=re.M)
if count != 1:
    sys.exit(f"frozen: {config_path} has no single except line")
open(config_path, "w").write(updated)
print(f"frozen: {len(removed)} removed and {len(moved)} moved cells written into {config_path}")
