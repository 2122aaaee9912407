import os
import re
from collections import deque

import odb

UNITS = [
    ("ECO cells", r"eco1_|u_core\.u_merger\.u_timer_gate"),
    ("receive ports", r"u_core\.g_rx\["),
    ("deskew queues", r"u_core\.g_deskew\[|u_core\.g_sram\[\d+\]\.u_deskew_sram"),
    ("line timer", r"u_core\.u_line_timer"),
    ("merger", r"u_core\.u_merger"),
    ("distributor", r"u_core\.u_distributor|u_core\.u_rule_table"),
    ("transmit queues", r"u_core\.g_txq\[|u_core\.g_sram\[\d+\]\.u_tx_sram"),
    ("transmit ports", r"u_core\.g_tx\["),
    ("control", r"u_core\.u_spi_slave|u_core\.u_reg_file|u_core\.u_line_length_sync"),
    ("wake channels", r"u_core\.g_channel\[|u_core\.u_core_root_gate"),
    ("BIST", r"u_core\.u_mbist"),
]
CLOCK = re.compile(r"^(clkbuf|clkload|eco_clock|core_clk_early|transmit_(trunk|leaf|delay|root|spine|group)|clock_)")
SKIP = re.compile(r"^sg13g2_(fill|decap|antenna)")


def unit_of(name):
    name = name.replace("\\", "")
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["LAYOUT_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

units = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isPad() or SKIP.match(master.getName()) or master.getName().startswith("sg13g2_IOPad"):
        continue
    name = inst.getName()
    if master.isBlock():
        units[name] = "SRAM"
    elif CLOCK.match(name):
        units[name] = "clock tree"
    else:
        units[name] = unit_of(name)

# Flat synthesis names only registers and wrapped cells, so a gate takes the unit of the
# nearest named cell that it drives.
for inst in block.getInsts():
    name = inst.getName()
    if name not in units or units[name] is not None:
        continue
    found, queue, seen = None, deque([(inst, 0)]), {name}
    while queue and found is None:
        current, depth = queue.popleft()
        for iterm in current.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            for sink in iterm.getNet().getITerms():
                other = sink.getInst()
                other_name = other.getName()
                if other_name in seen or other_name not in units:
                    continue
                seen.add(other_name)
                if units[other_name] not in (None, "clock tree", "SRAM"):
                    found = units[other_name]
                    break
                if depth < 6:
                    queue.append((other, depth + 1))
            if found:
                break
    units[name] = found or "other"

with open(os.environ["LAYOUT_BOXES"], "w") as out:
    die = block.getDieArea()
    out.write(f"die die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
    for inst in block.getInsts():
        name = inst.getName()
        if name not in units:
            continue
        box = inst.getBBox()
        label = units[name].replace(" ", "_")
        out.write(f"cell {label} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("sg13g2_IOPad"):
            box = inst.getBBox()
            out.write(f"pad pad {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
    # the tree of one clock, traced from its input pad through buffers, inverters, delay cells and gates
    tree = set()
    pad = os.environ.get("LAYOUT_CLOCK_PAD", "")
    if pad:
        start = block.findInst(pad)
        if start is None:
            raise SystemExit(f"no pad {pad}")
        queue = deque(iterm.getNet() for iterm in start.getITerms() if iterm.isOutputSignal() and iterm.getNet())
        while queue:
            net = queue.popleft()
            if net.getName() in tree:
                continue
            tree.add(net.getName())
            for sink in net.getITerms():
                if sink.isOutputSignal() or not re.match(r"sg13g2_(buf|inv|dlygate|slgcp|lgcp)", sink.getInst().getMaster().getName()):
                    continue
                queue.extend(iterm.getNet() for iterm in sink.getInst().getITerms() if iterm.isOutputSignal() and iterm.getNet())
        print(f"clock tree of {pad}: {len(tree)} nets")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        kind = "clock" if net.getName() in tree else "route"
        iterator = odb.dbWirePathItr()
        iterator.begin(net.getWire())
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                box = shape.shape.getBox()
                out.write(f"{kind} {shape.layer.getName()} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")

counts = {}
for unit in units.values():
    counts[unit] = counts.get(unit, 0) + 1
print(" ".join(f"{unit.replace(' ', '_')}={count}" for unit, count in sorted(counts.items())))
