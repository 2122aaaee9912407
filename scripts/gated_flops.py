import re
import sys
import traceback
from collections import Counter
from pathlib import Path

import odb

NAME = "gated_flop_share"
TARGET = 85.0
DEFAULT_ODB = Path(__file__).resolve().parent.parent / "build" / "flow" / "final.odb"

FLOP = re.compile(r"sg13g2_s?df\w+$")
LATCH = re.compile(r"sg13g2_dl\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def gated(net):
    """Whether a clock net comes from a clock gate, through buffers and inverters only."""
    for _ in range(64):
        source = driver(net) if net is not None else None
        if source is None:
            return False
        master = source.getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            return True
        if not CLOCK_BUFFER.match(master):
            return False
        net = source.getInst().findITerm("A").getNet()
    raise ValueError(f"clock path longer than 64 buffers above {net.getName()}")


def group(name):
    """The RTL instance that a flop belongs to, with generate indices folded."""
    path = name.replace("\\", "").split(".")[:-1]
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in path[:3]) or "top"


def main(path):
    if not Path(path).is_file():
        raise ValueError(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no design")
    block = db.getChip().getBlock()

    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        clocked = any(mterm.getName() in ("CLK", "GATE", "GATE_N") for mterm in master.getMTerms())
        if master.isBlock() or not clocked or CLOCK_GATE.match(master.getName()) or LATCH.match(master.getName()):
            continue
        if not FLOP.match(master.getName()):
            raise ValueError(f"{inst.getName()} is a clocked cell {master.getName()} of no known kind")
        flops.append(inst)
    if not flops:
        raise ValueError(f"{path} holds no flops")

    ungated = [inst for inst in flops if not gated(inst.findITerm("CLK").getNet())]
    share = 100.0 * (len(flops) - len(ungated)) / len(flops)
    for name, count in Counter(group(inst.getName()) for inst in ungated).most_common(12):
        print(f"ungated {count:5d} {name}")
    passed = share >= TARGET
    print(f"{'PASS' if passed else 'FAIL'} {NAME}: {share:.1f}% of {len(flops)} flops behind a clock gate "
          f"(target {TARGET:g}%), {len(ungated)} ungated", flush=True)
    return passed


try:
    passed = main(sys.argv[1] if len(sys.argv) > 1 else DEFAULT_ODB)
except ValueError as error:
    print(f"FAIL {NAME}: cannot run, {error}", flush=True)
    passed = False
except Exception:
    traceback.print_exc()
    print(f"FAIL {NAME}: cannot run, the script stopped (traceback above)", flush=True)
    passed = False
sys.exit(0 if passed else 1)
