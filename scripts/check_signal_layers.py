import os
import sys

import odb

TOP_SIGNAL_LAYER = "Metal5"

if len(sys.argv) < 2:
    print("FAIL signal_layers: no database given")
    sys.exit(1)

if not os.path.isfile(sys.argv[1]):
    print(f"FAIL signal_layers: cannot run, no database {sys.argv[1]}")
    sys.exit(1)

database = odb.dbDatabase.create()
try:
    odb.read_db(database, sys.argv[1])
except Exception as error:
    print(f"FAIL signal_layers: cannot read {sys.argv[1]}: {error}")
    sys.exit(1)

block = database.getChip().getBlock()
technology = database.getTech()
limit = technology.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()

# routed wires only: the bond pads' own pins are part of the pad cell
checked = 0
above = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    checked += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > limit:
            above.append((net.getName(), layer.getName()))
            break

if checked == 0:
    print("FAIL signal_layers: no routed signal net found")
    sys.exit(1)
for name, layer in above[:20]:
    print(f"  {name} has wire on {layer}")
verdict = "PASS" if not above else "FAIL"
print(f"{verdict} signal_layers: {len(above)} of {checked} routed signal nets have wire above {TOP_SIGNAL_LAYER}")
sys.exit(0 if not above else 1)
