import json
import os
import re
import sys

# Clock pins that an ECO round moves to an earlier tap of their own tree, from sign-off's failing
# port_skew items and the sink arrivals of the same timing run. A pin is listed when it arrives later
# than the item's mean plus its limit, less the margin. Only a few outliers can be mended so: the
# late pins of an item with more of them than the cap are listed as a crowd, for their clock gates
# to move up the tree. An item whose worst pin is early lists that pin alone, for a delay cell ahead
# of it, since the sink arrivals do not tell port registers apart.
report_path, margin, cap = sys.argv[1], float(sys.argv[2]), int(sys.argv[3])
timing = os.path.join(os.path.dirname(report_path), "timing")
try:
    with open(report_path) as handle:
        checks = json.load(handle)["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eco: cannot read sign-off's report {report_path}: {error}")
if isinstance(checks, list):
    checks = {check.get("name"): check for check in checks}
items = checks.get("clocks", {}).get("items")
if not items:
    sys.exit(f"eco: {report_path} holds no items of the clocks check")

late = {}
crowd = {}
early = {}
for item in items:
    name = item.get("name", "")
    if not name.startswith("port_skew/"):
        continue
    text = item.get("text", "")
    found = re.match(r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.-]+), mean ([\d.-]+);", text)
    if not found:
        sys.exit(f"eco: cannot read port skew item {name}: {text}")
    worst, limit, worst_pin, worst_arrival, mean = found.groups()
    worst, limit, worst_arrival, mean = float(worst), float(limit), float(worst_arrival), float(mean)
    if item.get("status") == "pass":
        continue
    if worst_arrival < mean:
        print(f"# {name}: early pin {worst_pin}")
        early[worst_pin] = max(early.get(worst_pin, 0.0), mean - worst_arrival - limit + margin)
        continue
    _, mode, corner, clock = name.split("/")
    facts = os.path.join(timing, mode, corner, "sta.tsv")
    if not os.path.exists(facts):
        sys.exit(f"eco: {facts} is missing for {name}")
    sinks = 0
    found = {}
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] != "sink" or fields[1] != clock:
                continue
            sinks += 1
            pin, arrival = fields[2], float(fields[3])
            if arrival > mean + limit - margin:
                found[pin] = arrival - mean - limit + margin
    if not sinks:
        sys.exit(f"eco: {facts} holds no sink arrivals of {clock}")
    print(f"# {name}: {len(found)} late pins{'' if len(found) <= cap else ', over the cap, a crowd'}")
    listed = late if len(found) <= cap else crowd
    for pin, excess in found.items():
        listed[pin] = max(listed.get(pin, 0.0), excess)

for pin, excess in sorted(late.items()):
    print(f"late {excess:.4f} {pin}")
for pin, excess in sorted(crowd.items()):
    if pin not in late:
        print(f"crowd {excess:.4f} {pin}")
for pin, excess in sorted(early.items()):
    print(f"early {excess:.4f} {pin}")
