import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import check_support as support  # noqa: E402
import liberty  # noqa: E402
import netlist  # noqa: E402

# Vectors of biased random bits, so that wide ORs and ANDs and long compares see both values. A
# batch ANDs (or ORs) that many uniform words, for a one-density of 1/2, 1/4, 1/16 and 1/64 or
# their complements.
BIASES = (("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6))
BATCH = 2048
WIDTH = BATCH * len(BIASES)
MASK = (1 << WIDTH) - 1
PREFIX = "eco1"


def compile_bitwise(text):
    """A Liberty function as Python source over bit vectors, fully bracketed."""
    tokens = re.findall(r"\w+|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = f"(MASK ^ {primary()})"
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise support.CheckError(f"unbalanced Liberty function {text}")
        elif token in ("0", "1"):
            node = "MASK" if token == "1" else "0"
        elif re.fullmatch(r"\w+", token):
            node = f"values['{token}']"
        else:
            raise support.CheckError(f"cannot read Liberty function {text}")
        while peek() == "'":
            take()
            node = f"(MASK ^ {node})"
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = f"({node} ^ {primary()})"
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&", "!", "(") or (peek() is not None and re.fullmatch(r"\w+", peek())):
            if peek() in ("*", "&"):
                take()
            node = f"({node} & {exclusive()})"
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = f"({node} | {conjunction()})"
        return node

    source = disjunction()
    if position != len(tokens):
        raise support.CheckError(f"cannot read Liberty function {text}")
    return eval(f"lambda values: {source}", {"MASK": MASK})


def register_key(name):
    """A register's name without the cell type that Yosys appends to it."""
    return name.split("$_", 1)[0]


def pin_bits(instance, pin):
    """The pin's bits as (name, net), named as the database names them, least significant last."""
    bits = instance.pins.get(pin, [])
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]


class Design:
    """One synthesized netlist, with every net's value over the shared leaf vectors."""

    def __init__(self, path, cells, leaves):
        self.netlist = netlist.Netlist(path)
        self.cells = cells
        self.leaves = leaves
        self.driver = {}
        self.by_key = {}
        self.values = {}
        for instance in self.netlist.instances:
            if instance.cell not in cells:
                if not netlist.physical(instance.cell) and not instance.cell.startswith("sg13g2_IOPad"):
                    raise support.CheckError(f"{path}: no Liberty cell {instance.cell} for {instance.name}")
                cells[instance.cell] = liberty.Cell(instance.cell)
            key = self.key(instance)
            if key in self.by_key:
                raise support.CheckError(f"{path}: two instances share the name {key}")
            self.by_key[key] = instance
            for pin in self.outputs(instance):
                for name, net in pin_bits(instance, pin):
                    self.driver[net] = (instance, name)
        self.alias = dict(self.netlist.assigns)
        self.inputs = set(self.netlist.port_bits("input"))

    def outputs(self, instance):
        return [pin for pin in instance.pins if pin in self.cells[instance.cell].outputs]

    def input_bits(self, instance):
        return [bit for pin in instance.pins if pin not in self.cells[instance.cell].outputs
                for bit in pin_bits(instance, pin)]

    def key(self, instance):
        cell = self.cells[instance.cell]
        return register_key(instance.name) if (cell.ff or cell.latch) else instance.name

    def boundary(self, instance):
        cell = self.cells[instance.cell]
        return bool(cell.ff or cell.latch or cell.clock_gate or not cell.functions)

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = (random_vector(), frozenset([len(self.leaves)]))
        return self.leaves[name]

    def value(self, net):
        """The net's vector and the set of leaves that it depends on."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = []
            result = self.evaluate(current, missing)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise support.CheckError(f"{self.netlist.path}: combinational loop near {current}")
            else:
                self.values[current] = result
                stack.pop()
        return self.values[net]

    def evaluate(self, net, missing):
        if re.fullmatch(r"\d+'[bh][01]", net):
            return (MASK if net.endswith("1") else 0), frozenset()
        if net in self.alias:
            source = self.alias[net]
            if source not in self.values:
                missing.append(source)
                return None
            return self.values[source]
        if net in self.inputs:
            return self.leaf(("port", net))
        if net not in self.driver:
            raise support.CheckError(f"{self.netlist.path}: net {net} has no driver")
        instance, pin = self.driver[net]
        cell = self.cells[instance.cell]
        if self.boundary(instance):
            if cell.ff or cell.latch:
                state = (cell.ff or cell.latch)["state"]
                stored, leaves = self.leaf(("state", self.key(instance)))
                return compile_cached(cell.functions[pin])({state[0]: stored, state[1]: MASK ^ stored}), leaves
            return self.leaf(("output", self.key(instance), pin))
        values = {}
        leaves = frozenset()
        for input_pin in cell.inputs:
            source = instance.net(input_pin)
            if source is None:
                raise support.CheckError(f"{self.netlist.path}: {instance.name}/{input_pin} is not connected")
            if source not in self.values:
                missing.append(source)
            else:
                values[input_pin], inner = self.values[source]
                leaves = leaves | inner
        if missing:
            return None
        return compile_cached(cell.functions[pin])(values), leaves

    def endpoints(self):
        """Every input pin of a register, clock gate, SRAM or pad, and every output port."""
        found = {}
        for key, instance in self.by_key.items():
            if self.boundary(instance):
                for name, net in self.input_bits(instance):
                    found[key, name] = net
        for bit in self.netlist.port_bits("output"):
            found["port", bit] = bit
        return found


COMPILED = {}


def compile_cached(text):
    if text not in COMPILED:
        COMPILED[text] = compile_bitwise(text)
    return COMPILED[text]


def random_vector():
    value = 0
    for index, (operation, count) in enumerate(BIASES):
        word = RANDOM.getrandbits(BATCH)
        for _ in range(count - 1):
            other = RANDOM.getrandbits(BATCH)
            word = word & other if operation == "and" else word | other
        value |= word << (index * BATCH)
    return value


RANDOM = random.Random(1)


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Endpoints whose logic differs between two synthesized netlists, "
                                                 "and the new cones as OpenROAD edits.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--database", required=True, help="the routed database's netlist")
    parser.add_argument("--edits", required=True, help="Tcl file of edits for flow/eco_apply.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(liberty.read(path))
    leaves = {}
    old = Design(arguments.old, cells, leaves)
    new = Design(arguments.new, cells, leaves)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # boundary cells that only one netlist has
    added = sorted(key for key in new.by_key if new.boundary(new.by_key[key]) and key not in old.by_key)
    removed = sorted(key for key in old.by_key if old.boundary(old.by_key[key]) and key not in new.by_key)
    for key in added:
        cell = cells[new.by_key[key].cell]
        if cell.ff or cell.latch:
            raise support.CheckError(f"the new netlist adds register {key}, which would need a scan cell")
    if removed:
        raise support.CheckError(f"the new netlist removes {', '.join(removed[:5])}, which this stage does not do")
    for key in new.by_key:
        if key in old.by_key and new.boundary(new.by_key[key]) and new.by_key[key].cell != old.by_key[key].cell:
            if cells[new.by_key[key].cell].ff is None or cells[old.by_key[key].cell].ff is None:
                raise support.CheckError(f"{key} changes from {old.by_key[key].cell} to {new.by_key[key].cell}")

    changed = []
    for endpoint, net in sorted(new_endpoints.items(), key=str):
        if endpoint[0] in added:
            changed.append(endpoint)
        elif endpoint not in old_endpoints:
            raise support.CheckError(f"endpoint {endpoint} of the new netlist has no counterpart")
        elif new.value(net) != old.value(old_endpoints[endpoint]):
            changed.append(endpoint)

    # Nets of the old netlist that the routed database still drives from the same cell. A new cone
    # stops at such a net where it computes the same function from the same leaves.
    database = netlist.Netlist(arguments.database)
    database_drivers = {}
    for instance in database.instances:
        if instance.cell in cells:
            for pin in cells[instance.cell].outputs:
                if instance.net(pin) is not None:
                    database_drivers[instance.net(pin)] = (instance.name, pin)
    kept = {}
    for net, value in old.values.items():
        if net in old.driver and not old.boundary(old.driver[net][0]) and value[1]:
            instance, pin = old.driver[net]
            if database_drivers.get(net) == (instance.name, pin):
                kept.setdefault(value, net)

    # the cones of the changed endpoints, back to the boundary or to a kept net
    cuts = {}
    cone_cells = []
    cone_nets = set()
    seen = set()
    for endpoint in changed:
        stack = [new_endpoints[endpoint]]
        while stack:
            net = stack.pop()
            while net in new.alias:
                net = new.alias[net]
            if net in seen:
                continue
            seen.add(net)
            if net in new.driver and not new.boundary(new.driver[net][0]):
                if new.value(net) in kept:
                    cuts[net] = kept[new.value(net)]
                    continue
                instance = new.driver[net][0]
                cone_nets.add(net)
                if instance not in cone_cells:
                    cone_cells.append(instance)
                    stack.extend(net for _, net in new.input_bits(instance))

    net_names = {net: f"{PREFIX}_net_{index}" for index, net in enumerate(sorted(cone_nets))}

    def reference(net):
        """Where a net of the new netlist comes from in the routed database."""
        while net in new.alias:
            net = new.alias[net]
        if re.fullmatch(r"\d+'[bh][01]", net):
            return f"const {net[-1]}"
        if net in cuts:
            return f"dbnet {tcl(cuts[net])}"
        if net in cone_nets:
            return f"net {net_names[net]}"
        if net in new.inputs:
            return f"port {tcl(net)}"
        if net not in new.driver:
            raise support.CheckError(f"net {net} of the new netlist has no driver")
        instance, pin = new.driver[net]
        key = new.key(instance)
        if key in added:
            return f"new {tcl(key)} {pin}"
        return f"pin {tcl(old.by_key[key].name)} {pin}"

    names = {instance.name: f"{PREFIX}_cell_{index}" for index, instance in enumerate(cone_cells)}
    changed_sources = {endpoint: reference(new_endpoints[endpoint]) for endpoint in changed
                       if endpoint[0] != "port" and endpoint[0] not in added}
    lines = ["# written by flow/eco_cones.py from the two synthesized netlists"]
    for key in added:
        lines.append(f"eco_cell {tcl(key)} {new.by_key[key].cell}")
    for instance in cone_cells:
        lines.append(f"eco_cell {names[instance.name]} {instance.cell}")
    for net in sorted(cone_nets):
        lines.append(f"eco_net {net_names[net]}")
    for instance in cone_cells:
        for pin, net in new.input_bits(instance):
            lines.append(f"eco_pin {names[instance.name]} {pin} {reference(net)}")
        for pin in new.outputs(instance):
            for name, net in pin_bits(instance, pin):
                lines.append(f"eco_pin {names[instance.name]} {name} {reference(net)}")
    for key in added:
        instance = new.by_key[key]
        for pin in new.outputs(instance):
            for name, net in pin_bits(instance, pin):
                lines.append(f"eco_output {tcl(key)} {name}")
    # The clock pin of a new clock gate joins the free tree of the registers on the same clock source,
    # at the net whose arrival is nearest to that of the gate just below the root gate on the moved
    # registers' old clock path. Its test-enable pin joins the net of the nearest gate on the same
    # source.
    def siblings(key, pin):
        value = new.value(new_endpoints[key, pin])
        found = []
        for other, instance in old.by_key.items():
            cell = old.cells[instance.cell]
            wanted = (cell.ff is not None) if pin == "CLK" else (instance.cell == new.by_key[key].cell)
            if wanted and (other, pin) in old_endpoints and old.value(old_endpoints[other, pin]) == value:
                found.append(instance.name)
        if not found:
            raise support.CheckError(f"no cell of the old netlist shares the {pin} source of {key}")
        return found

    def old_gate_of(net):
        while net in old.alias:
            net = old.alias[net]
        driver = old.driver.get(net)
        if driver is None or not old.cells[driver[0].cell].clock_gate:
            return None
        return driver[0]

    for key in added:
        if not cells[new.by_key[key].cell].clock_gate:
            continue
        moved = [register for (register, pin), source in changed_sources.items()
                 if pin == "CLK" and source == f"new {tcl(key)} GCLK" and register in old.by_key]
        if not moved:
            raise support.CheckError(f"the new gate {key} clocks no register of the old netlist")
        chain = []
        gate = old_gate_of(old.by_key[moved[0]].net("CLK"))
        while gate is not None:
            chain.append(gate)
            gate = old_gate_of(gate.net("CLK"))
        if not chain:
            raise support.CheckError(f"{moved[0]} had no clock gate in the old netlist")
        target = chain[-2] if len(chain) > 1 else chain[-1]
        lines.append(f"eco_clock_target {tcl(key)} {tcl(target.name)}")

    for endpoint in changed:
        key, pin = endpoint
        if key == "port":
            raise support.CheckError(f"output port {pin} changes, which this stage does not do")
        target = key if key in added else old.by_key[key].name
        if key in added and pin in ("CLK", "SCE"):
            source = "sibling {" + " ".join(tcl(name) for name in siblings(key, pin)) + "}"
        else:
            source = reference(new_endpoints[endpoint])
        lines.append(f"eco_endpoint {tcl(target)} {pin} {source}")
    Path(arguments.edits).write_text("\n".join(lines) + "\n")

    report = [f"endpoints compared {len(new_endpoints)} over {WIDTH} vectors",
              f"endpoints changed {len(changed)}",
              f"boundary cells added {len(added)}",
              f"cone cells {len(cone_cells)}",
              f"cone inputs taken from kept nets {len(set(cuts.values()))}"]
    report += [f"changed {key} {pin}" for key, pin in changed]
    report += [f"added {key} {new.by_key[key].cell}" for key in added]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:5]))
    if not changed:
        raise support.CheckError("no endpoint differs between the two netlists")


if __name__ == "__main__":
    try:
        main()
    except support.CheckError as error:
        sys.exit(f"eco: {error}")
