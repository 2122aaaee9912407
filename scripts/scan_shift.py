import argparse
import json
import re

import check_support as support

NAME = "scan_shift"


def check(odb):
    build = support.BUILD / "scan"
    build.mkdir(parents=True, exist_ok=True)
    support.require(odb, "database")

    # chain lengths from the database
    chains = build / "chains.json"
    chains.unlink(missing_ok=True)
    traced = support.run(["openroad", "-python", "-exit", support.ROOT / "scripts" / "scan_chains.py", odb, chains],
                         build / "chains.log", 300)
    found = json.loads(support.require(chains, "chain table").read_text())
    lengths = found["lengths"]
    for line in traced.splitlines():
        if line.startswith("chain") or "scan flops" in line:
            print(line, flush=True)

    # gate-level shift through every chain
    netlist = build / "netlist.v"
    support.write_netlist(odb, netlist, build / "netlist.log")
    models = support.cell_models(build / "cells.v", build / "cells.log")
    sources = [*support.SRAM_MODELS, models, support.KIT_MODELS, netlist,
               support.ROOT / "tests" / "scan" / "scan_shift_tb.sv"]
    binary = support.verilator_build("scan_shift_tb", sources, build / "obj", build / "build.log")
    plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
    log = support.run([binary, *plusargs], build / "shift.log", 600)

    shifted = set()
    for line in log.splitlines():
        if line.startswith(("chain", "SCAN")):
            print(line)
        matched = re.match(r"chain (\d+): \d+ flops, \d+ bits shifted, pattern out after", line)
        if matched:
            shifted.add(int(matched[1]))
    if "SCAN PASS" not in log and "SCAN FAIL" not in log:
        raise support.CheckError(f"the shift bench ended without a verdict, see {build / 'shift.log'}")

    passed = len(shifted) == len(lengths) and "SCAN PASS" in log and not found["loose"]
    figure = f"{len(shifted)} of {len(lengths)} chains shift, {sum(lengths)} flops"
    if found["loose"]:
        figure += f", {len(found['loose'])} scan flops on no chain"
    return support.report(NAME, passed, figure)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("odb", nargs="?", default=support.DEFAULT_ODB)
    args = parser.parse_args()
    support.main([NAME], lambda: check(args.odb))


main()
