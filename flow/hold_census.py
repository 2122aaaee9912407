"""Delay and hold cells of a database, by the stage that inserted them, the mode whose repair asked
for them, and the clock branches of the hold path that runs through them.

Run under openroad -python:
  hold_census.py OUT FINAL.odb LABEL=STAGE.odb ... [--spef-dir DIR]

The stages are given in flow order. A cell belongs to the first stage whose database holds an
instance of that name. The path through each cell is traced at the fast corner by
flow/hold_census.tcl, in the mode of its stage."""

import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

import odb

args = sys.argv[1:]
spef_dir = None
if "--spef-dir" in args:
    index = args.index("--spef-dir")
    spef_dir = args[index + 1]
    del args[index:index + 2]
if len(args) < 3:
    sys.exit("usage: hold_census.py OUT FINAL.odb LABEL=STAGE.odb ... [--spef-dir DIR]")
out_path, final_path, stage_args = args[0], args[1], args[2:]
work = out_path + ".work"
os.makedirs(work, exist_ok=True)

# the mode whose repair runs in a stage, by the end of the stage's name
STAGE_MODES = [
    (r"4_1_cts$|4_1_tx$|4_1_balance$", "tree"), (r"4_1_chains$", "chains"),
    (r"4_2_func$|5_1_grt$|6_2_eco_func$", "func"), (r"4_3_scan$|6_3_eco_scan$", "scan"),
    (r"4_4_bist$|6_4_eco_bist$", "bist"), (r"6_1_eco_clock$", "clock"), (r"7_1_change$", "change"),
]


def stage_mode(label):
    for pattern, mode in STAGE_MODES:
        if re.search(pattern, label):
            return mode
    return "other"


def is_delay_or_hold(inst):
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_dlygate"):
        return True
    return master.startswith("sg13g2_buf") and re.match(r"hold\d+$", inst.getName()) is not None


def names_of(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    names = {inst.getName() for inst in block.getInsts()}
    odb.dbDatabase.destroy(db)
    return names


db = odb.dbDatabase.create()
odb.read_db(db, final_path)
block = db.getChip().getBlock()
cells = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts() if is_delay_or_hold(inst)}
if not cells:
    sys.exit(f"no delay or hold cells in {final_path}")

origin = {}
labels = []
for argument in stage_args:
    label, _, path = argument.partition("=")
    if not os.path.exists(path):
        sys.exit(f"stage database {path} is missing")
    labels.append(label)
    present = names_of(path)
    for name in cells:
        if name not in origin and name in present:
            origin[name] = label
unplaced = [name for name in cells if name not in origin]
if unplaced:
    sys.exit(f"{len(unplaced)} cells of {final_path} are in no stage database, e.g. {unplaced[:3]}")

# the path through each cell, one session a mode
rows = {}
for mode in ("func", "scan", "bist"):
    names = sorted(name for name in cells if stage_mode(origin[name]) == mode)
    if not names:
        continue
    list_path = f"{work}/{mode}.cells"
    table_path = f"{work}/{mode}.tsv"
    with open(list_path, "w") as handle:
        handle.write("\n".join(names) + "\n")
    spef = ""
    if spef_dir:
        spef = f"{spef_dir}/fast_1p32V_m40C.spef"
        if not os.path.exists(spef):
            sys.exit(f"no fast-corner extraction {spef}")
    environment = dict(os.environ, MODE=mode, CENSUS_ODB=final_path, CENSUS_CELLS=list_path,
                       CENSUS_OUT=table_path, CENSUS_SPEF=spef)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("FLOW_THREADS", "4"),
                             f"{os.environ['FLOW_DIR']}/hold_census.tcl"],
                            env=environment, stdout=open(f"{work}/{mode}.log", "w"), stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"hold_census.tcl failed in mode {mode}, see {work}/{mode}.log")
    for line in open(table_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 10:
            sys.exit(f"unparsed line in {table_path}: {line!r}")
        rows[fields[0]] = fields
    traced = [name for name in names if name not in rows]
    if traced:
        sys.exit(f"{len(traced)} cells of mode {mode} have no line in {table_path}")


def pair_of(name):
    fields = rows.get(name)
    if fields is None:
        return None
    _, _, _, _, end_pin, launch, capture, launch_arrival, capture_arrival, slack = fields
    if capture == "sram":
        kind = "sram input"
    elif end_pin == "SCD":
        kind = "shift"
    elif end_pin in ("D", "SCE"):
        kind = "capture"
    else:
        kind = end_pin
    skew = None
    if launch_arrival and capture_arrival:
        skew = float(capture_arrival) - float(launch_arrival)
    return launch, capture, kind, skew


out = open(out_path, "w")
out.write("written by flow/hold_census.py\n")
out.write(f"delay and hold cells of {final_path}: {len(cells)}\n")
masters = Counter(cells.values())
out.write("masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) + "\n\n")

out.write("by stage\n")
by_stage = Counter(origin.values())
for label in labels:
    if by_stage[label]:
        out.write(f"  {label:32s} {stage_mode(label):7s} {by_stage[label]:6d}\n")
out.write("\n")

out.write("by mode and branch pair: launch -> capture, path kind, cells, paths, mean and range of the\n"
          "capture clock's arrival less the launch clock's at the fast corner in ns, mean hold slack in ns\n")
groups = defaultdict(list)
for name in cells:
    mode = stage_mode(origin[name])
    pair = pair_of(name)
    if pair is None:
        groups[mode, "-", "-", "clock tree" if mode == "tree" else "untraced"].append((name, None, None))
        continue
    launch, capture, kind, skew = pair
    slack = rows[name][9]
    groups[mode, launch, capture, kind].append((name, skew, float(slack) if slack else None))
for key in sorted(groups, key=lambda key: (key[0], -len(groups[key]))):
    mode, launch, capture, kind = key
    members = groups[key]
    paths = len({(rows[name][2], rows[name][3]) for name, _, _ in members if name in rows})
    skews = [skew for _, skew, _ in members if skew is not None]
    slacks = [slack for _, _, slack in members if slack is not None]
    skew_text = f"{statistics.mean(skews):+.3f} [{min(skews):+.3f} {max(skews):+.3f}]" if skews else "-"
    slack_text = f"{statistics.mean(slacks):+.3f}" if slacks else "-"
    out.write(f"  {mode:6s} {launch:15s} -> {capture:15s} {kind:10s} {len(members):6d} {paths:6d}  {skew_text:28s} {slack_text}\n")
out.close()
print(open(out_path).read())
