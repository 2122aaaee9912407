import json
import re
import sys

# Setup margin of one ECO round's input, from sign-off's slack items. Each setup item gives its
# mode's worst slack at one corner. The first line counts the items under the margin asked.
path, margin = sys.argv[1], float(sys.argv[2])
try:
    with open(path) as handle:
        checks = json.load(handle)["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eco: cannot read sign-off's report {path}: {error}")
if isinstance(checks, list):
    checks = {check.get("name"): check for check in checks}

items = [item for item in checks.get("slack", {}).get("items", []) if item.get("name", "").startswith("setup/")]
if not items:
    sys.exit(f"eco: {path} holds no setup items")
short = []
worst = None
for item in items:
    found = re.match(r"(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
    if found is None:
        sys.exit(f"eco: no slack in setup item {item.get('name')} of {path}")
    slack = float(found.group(1))
    worst = slack if worst is None else min(worst, slack)
    if slack < margin:
        short.append(f"short {item['name']} {item['text']}")
print(f"short {len(short)}")
print(f"setup_slack_ns {worst}")
print("\n".join(short))
