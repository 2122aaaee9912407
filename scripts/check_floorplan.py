import re
import sys
import traceback
from collections import Counter
from pathlib import Path

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
CORE_UM = (1381.92, 2105.46)
DIE_UM = (2083.0, 2809.0)
CHANNEL_UM = 80.0
SRAM_DRIVER_UM = 50.0
SRAM_CLOCK_PINS = {"A_CLK", "A_BIST_CLK"}
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
EDGE_ORDER = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}

results = []

# Items that miss their target and are listed with their reason and the figure they stand at. A listed
# item prints MISS and does not fail the check while its figure stays at or under the listed one; past
# it, the item fails.
LISTED = {
    "utilization": (55.0, "release 2.0's mends came after the RTL freeze that fixed the outline at 52%, "
                          "and the transmit ports' prefetch of the last packet's data entries (three "
                          "30-bit entries a port) took the scan-inserted netlist from 53.5% of the fixed "
                          "core (commit ecddd9f) to 55.0% (run r31)"),
}
listed_misses = []

# buffers that placement and repair add, which the outline was not sized for
INSERTED = re.compile(r"(place|fanout|rebuffer|split|wire|load_slew|max_cap|max_length|clone|sram_driver)\d+$")


def check(name, passed, detail, figure=None):
    if not passed and name in LISTED and figure is not None and figure <= LISTED[name][0]:
        listed_misses.append(name)
        print(f"MISS {name}: {detail}; listed at {LISTED[name][0]:g}: {LISTED[name][1]}")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def overlap(one, other):
    """Whether two boxes share some area."""
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def planned_pads():
    """Pad instances by edge, in the order that the pad ring's RTL lists them."""
    edges, edge = {}, None
    for line in Path("rtl/pad_ring.sv").read_text().splitlines():
        heading = re.match(r"\s*//\s*(west|east|north|south) edge, (.+)$", line)
        if heading:
            edge = heading[1]
            if heading[2].strip() != EDGE_ORDER[edge]:
                raise ValueError(f"pad_ring.sv lists the {edge} edge {heading[2]}")
            edges[edge] = []
        cell = re.match(r"\s*sg13g2_IOPad\w+\s+(u_pad_\w+)", line)
        if cell:
            if edge is None:
                raise ValueError(f"pad {cell[1]} stands before any edge heading")
            edges[edge].append(f"u_pad_ring.{cell[1]}")
    return edges


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    pads = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    cells = [inst for inst in insts if inst.getMaster().isCore()]

    # outline fixed at RTL freeze
    core_um = (core.dx() / dbu, core.dy() / dbu)
    die_um = (die.dx() / dbu, die.dy() / dbu)
    check("outline", core_um == CORE_UM and die_um == DIE_UM,
          f"core {core_um[0]:.2f} x {core_um[1]:.2f} um (fixed {CORE_UM[0]} x {CORE_UM[1]}), die {die_um[0]:g} x {die_um[1]:g} um (fixed {DIE_UM[0]:g} x {DIE_UM[1]:g})")

    # utilization of the scan-inserted netlist and the SRAMs over the core; repair buffers are shown apart
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()
    logic = [inst for inst in cells + macros if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    netlist = sum(area(inst) for inst in logic if not INSERTED.match(inst.getName()))
    utilization = 100.0 * netlist / (core.dx() * core.dy())
    placed = 100.0 * sum(area(inst) for inst in logic) / (core.dx() * core.dy())
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of the core (target {UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g}), {placed:.1f}% with repair buffers",
          round(utilization, 1))

    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")

    # SRAM strips: deskew queues west, transmit queues east, link order south to north
    strips = {"west": [], "east": []}
    for inst in macros:
        name = inst.getName()
        index = re.findall(r"\[(\d+)\\?\]", name)
        strip = "west" if "deskew" in name else "east" if "tx" in name else None
        if strip is None or not index:
            check("macro names", False, f"{name} is neither a deskew nor a transmit SRAM")
            continue
        strips[strip].append((int(index[-1]), inst))
    middle = (core.xMin() + core.xMax()) / 2
    for strip, members in strips.items():
        members.sort(key=lambda member: member[0])
        ys = [inst.getBBox().yMin() for _, inst in members]
        sides = [(inst.getBBox().xMax() <= middle) if strip == "west" else (inst.getBBox().xMin() >= middle) for _, inst in members]
        check(f"{strip} strip", [index for index, _ in members] == [0, 1, 2, 3] and all(sides) and ys == sorted(ys),
              f"links {[index for index, _ in members]} at y {[round(y / dbu) for y in ys]} um")

    # legal macros, pins facing a channel below, and a keep-out around each
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for inst in macros:
        box, name = inst.getBBox(), inst.getName()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        overlaps = [other.getName() for other in macros + pads if other is not inst and overlap(other.getBBox(), box)]
        on_grid = box.xMin() % 10 == 0 and box.yMin() % 10 == 0
        check(f"macro {name}", inside and not overlaps and on_grid and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
              f"inside the core {inside}, overlaps {overlaps}, on the grid {on_grid}, {inst.getPlacementStatus()}")

        signal = [term for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
        low = sum(1 for term in signal if term.getBBox().yMin() - box.yMin() < 1 * dbu)
        check(f"orientation {name}", low == len(signal) and inst.getOrient() == "R0",
              f"{inst.getOrient()}, {low} of {len(signal)} signal pins on the lower edge")

        below = [other.getBBox().yMax() for other in macros if other is not inst and other.getBBox().yMax() <= box.yMin()
                 and other.getBBox().xMin() < box.xMax() and other.getBBox().xMax() > box.xMin()]
        channel = (box.yMin() - max(below + [core.yMin()])) / dbu
        check(f"channel {name}", channel >= CHANNEL_UM, f"{channel:.1f} um below the pins (at least {CHANNEL_UM:g})")

        covered = any(blockage.xMin() <= box.xMin() and blockage.yMin() < box.yMin() and
                      blockage.xMax() >= min(box.xMax(), core.xMax()) and blockage.yMax() >= min(box.yMax(), core.yMax())
                      for blockage in blockages)
        intruders = [cell.getName() for cell in cells if cell.isPlaced() and overlap(cell.getBBox(), box)]
        check(f"keep-out {name}", covered and not intruders, f"halo blockage {covered}, {len(intruders)} cells over the macro {intruders[:2]}")

    # SRAM inputs: each one that logic drives has a driver of its own in the channel below the pin
    distant, shared, sram_drivers = [], [], set()
    for inst in macros:
        for term in inst.getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None or net.getSigType() != "SIGNAL" or term.getMTerm().getName() in SRAM_CLOCK_PINS:
                continue
            sources = [other for other in net.getITerms() if other.isOutputSignal()]
            if not net.getBTerms() and all(source.getInst().getMaster().getName().startswith("sg13g2_tie") for source in sources):
                continue
            name = f"{inst.getName()}/{term.getMTerm().getName()}"
            loads = [other for other in net.getITerms() if other.isInputSignal()
                     and other.getInst().getMaster().getName() != "sg13g2_antennanp"]
            if len(sources) != 1 or net.getBTerms() or len(loads) != 1:
                shared.append(name)
                continue
            driver = sources[0].getInst()
            found, pin_x, pin_y = term.getAvgXY()
            box = driver.getBBox()
            distance = abs((box.xMin() + box.xMax()) / 2 - pin_x) + abs((box.yMin() + box.yMax()) / 2 - pin_y)
            if not found or distance > SRAM_DRIVER_UM * dbu or box.yMax() > inst.getBBox().yMin():
                distant.append(f"{name} {distance / dbu:.0f} um")
            sram_drivers.add(driver.getName())
    check("SRAM input drivers", bool(sram_drivers) and not distant and not shared,
          f"{len(sram_drivers)} drivers, {len(distant)} more than {SRAM_DRIVER_UM:g} um from their pin or not below it {distant[:2]}, "
          f"{len(shared)} inputs on a net with other loads or drivers {shared[:2]}")

    blocked = [cell.getName() for cell in cells if cell.isPlaced() and any(overlap(cell.getBBox(), box) for box in blockages)]
    check("blockages", not blocked, f"{len(blocked)} cells inside a placement blockage {blocked[:3]}")

    # pads on their planned edge and in the planned order
    planned = planned_pads()
    by_name = {inst.getName(): inst for inst in pads}
    for edge, names in planned.items():
        missing = [name for name in names if name not in by_name]
        wrong, order = [], []
        for name in names:
            if name not in by_name:
                continue
            box = by_name[name].getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
            if min(distances, key=distances.get) != edge:
                wrong.append(name)
            order.append(y if edge in ("west", "east") else x)
        check(f"pads {edge}", not missing and not wrong and order == sorted(order) and len(set(order)) == len(order),
              f"{len(names)} pads {EDGE_ORDER[edge]}, missing {missing[:3]}, on another edge {wrong[:3]}")
    unplanned = sorted(set(by_name) - {name for names in planned.values() for name in names})
    check("pads planned", not unplanned, f"{len(unplanned)} pads the RTL does not list {unplanned[:3]}")

    # supplies: every supply pin of a cell, SRAM or pad on a supply net
    loose = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in insts for term in inst.getITerms()
             if term.getSigType() in ("POWER", "GROUND") and (term.getNet() is None or not term.getNet().isSpecial())]
    check("supplies", not loose, f"{len(loose)} supply pins unconnected {loose[:3]}")

    # routing layers: signals within Metal1 to Metal5 by the flow's setting and in the database,
    # the grid on its own layers
    setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", Path("flow/global_place.tcl").read_text())
    check("signal layers setting", bool(setting) and setting[1] in SIGNAL_LAYERS and setting[2] == SIGNAL_LAYERS[-1],
          f"set_routing_layers -signal {setting[1]}-{setting[2]}" if setting else "no set_routing_layers -signal in the flow")
    high = set()
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            high |= wire_layers(net.getWire()) - set(SIGNAL_LAYERS)
    check("signal layers", not high, f"signal wires on {sorted(high) or 'Metal1 to Metal5 only'}")
    grid = Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        grid[wire.getTechLayer().getName()] += 1
    check("grid layers", set(grid) <= GRID_LAYERS and {"Metal1", "TopMetal1", "TopMetal2"} <= set(grid),
          f"stripes on {dict(sorted(grid.items()))}")

    # scan chains: eight, from their receive pads, each on one clock and edge, covering every scan flop
    scan = [inst for inst in cells if inst.findITerm("SCD") is not None]
    loads = {}
    for inst in scan:
        net = unbuffered(inst.findITerm("SCD").getNet())
        if net is not None:
            loads.setdefault(net.getId(), []).append(inst)
    chained, lengths = set(), []
    for index in range(CHAINS):
        pad = block.findInst(f"u_pad_ring.u_pad_rx{index // 2}_data{index % 2}")
        net = pad.findITerm("p2c").getNet() if pad else None
        length, clocks = 0, set()
        while net is not None and len(loads.get(net.getId(), [])) == 1:
            inst = loads[net.getId()][0]
            if inst.getId() in chained:
                break
            chained.add(inst.getId())
            length += 1
            clocks.add(clock_of(inst))
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        check(f"chain {index}", length > 0 and len(clocks) == 1, f"{length} flops on {sorted(map(str, clocks))}")
    check("chains", len([length for length in lengths if length]) == CHAINS and len(chained) == len(scan),
          f"{len(chained)} of {len(scan)} scan flops in {CHAINS} chains")


def wire_layers(wire):
    """The routing layers that a signal wire uses."""
    layers, decoder = set(), odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
    return layers


def unbuffered(net):
    """The net behind any buffers and delay cells that repair put in, and behind a chain's input gate."""
    for _ in range(32):
        source = next((term for term in net.getITerms() if term.isOutputSignal()), None) if net else None
        if source is None:
            return net
        inst = source.getInst()
        passing = re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", inst.getMaster().getName())
        if not passing and not (inst.getName().startswith("scan_input_") and inst.getMaster().getName() == "sg13g2_and2_1"):
            return net
        net = inst.findITerm("A").getNet()
    return net


def clock_of(inst):
    """The clock pad behind a flop, and whether the clock arrives inverted."""
    net, inverted = inst.findITerm("CLK").getNet(), False
    for _ in range(64):
        source = next((term for term in net.getITerms() if term.isOutputSignal()), None) if net else None
        if source is None:
            return None
        cell = source.getInst()
        master = cell.getMaster().getName()
        if cell.getMaster().isPad():
            return cell.getName().rpartition("u_pad_")[2], inverted
        if master.endswith("gcp_1"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv)_\d+$", master):
            inverted ^= master.startswith("sg13g2_inv")
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


if __name__ == "__main__":
    try:
        if len(sys.argv) != 2:
            raise ValueError("usage: check_floorplan.py PLACED.odb")
        if not Path(sys.argv[1]).is_file():
            raise FileNotFoundError(sys.argv[1])
        main(sys.argv[1])
    except Exception:
        traceback.print_exc()
        print("FAIL check_floorplan: could not run")
        results.append(False)
    failed = results.count(False)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed, {len(listed_misses)} listed misses {listed_misses}")
    sys.exit(1 if failed or not results else 0)
