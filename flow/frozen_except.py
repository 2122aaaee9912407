import re
import sys

import odb

# The cells of the start database that the change removed, written into the except list of the
# [frozen] table of a sign-off configuration. Fill cells are left out, since every ECO fills again.
start_path, final_path, config_path = sys.argv[1:4]
FILL = re.compile(r"sg13g2_fill_\d+")


def names(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return {inst.getName() for inst in block.getInsts() if not FILL.fullmatch(inst.getMaster().getName())}


removed = sorted(names(start_path) - names(final_path))
if not removed:
    sys.exit("frozen: the change removed no cell, which a functional change cannot do")
entries = ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in removed)
text = open(config_path).read()
updated, count = re.subn(r"^except = \[.*\]$", f"except = [{entries}]", text, flags=re.M)
if count != 1:
    sys.exit(f"frozen: {config_path} has no single except line")
open(config_path, "w").write(updated)
print(f"frozen: {len(removed)} removed cells written into {config_path}")
