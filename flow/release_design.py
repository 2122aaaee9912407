import json
import sys
from pathlib import Path

# The design description of a patched copy, with its sources named from the project's root, so that
# the sign-off configuration of the change can read the copy's RTL and bench.
copy = Path(sys.argv[1])
design = json.loads((copy / "design.json").read_text())
design["files"] = [str(copy / name) for name in design["files"]]
design["inc"] = [str(copy / name) for name in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [str(copy / name) for name in bench["files"]]
bench["inc"] = [str(copy / name) for name in bench.get("inc") or []]
bench["data"] = [str(copy / name) for name in bench.get("data") or []]
print(json.dumps(design, indent=2))
