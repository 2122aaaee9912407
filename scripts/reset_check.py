import argparse
import json
import re
from pathlib import Path

import check_support as support

NAME = "reset_known_outputs"
OUTPUTS = 25

BLACK_BOXES = [
    support.STDCELL_LIB,
    support.KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    support.KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]


def check(root):
    build = support.BUILD / "reset"
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads(support.require(root / "design.json", "design description").read_text())
    sources = [support.require(root / name, "RTL file") for name in design["files"]]
    includes = " ".join(f"-I {root / folder}" for folder in design.get("inc") or [])
    defines = " ".join(f"-D {name}" for name in design.get("defines") or [])

    # Icarus reads neither indexed packed arrays of arrays nor "inside", so the RTL is elaborated
    # by the Yosys SystemVerilog reader, without optimization, and written out as plain Verilog.
    # Its if and case statements become multiplexers, which are more pessimistic about an unknown select.
    # A write to a variable index of a packed array becomes a bitwise multiplexer ($bwmux), which
    # Icarus does not know, so it is mapped to gates, more pessimistic still about an unknown select.
    elaborated = build / "rtl.v"
    elaborated.unlink(missing_ok=True)
    script = [f"read_liberty -lib {support.require(lib, 'Liberty')}" for lib in BLACK_BOXES]
    script += [f"read_slang --top {design['top']} --ignore-assertions {includes} {defines} {' '.join(map(str, sources))}",
               f"hierarchy -check -top {design['top']}",
               "proc",
               "bwmuxmap",
               f"write_verilog -noattr {elaborated}"]
    support.run(["yosys", "-q", "-p", "; ".join(script)], build / "elaborate.log", 300)

    # four-state simulation, with the kit cells that wrappers hold (clock inverter, output mux)
    # taken from the cell models
    models = support.cell_models(build / "cells.v", build / "cells.log")
    image = build / "reset.vvp"
    image.unlink(missing_ok=True)
    bench = support.ROOT / "tests" / "reset" / "reset_tb.sv"
    support.run(["iverilog", "-g2012", "-s", "reset_tb", "-o", image, *support.SRAM_MODELS, models, support.KIT_MODELS,
                 elaborated, bench], build / "compile.log", 300)
    log = support.run(["vvp", "-n", image], build / "run.log", 300)

    unknown = []
    for line in log.splitlines():
        matched = re.match(r"(\S+) unknown [\d.]+ ns after reset$", line)
        if matched:
            unknown.append(matched[1])
        if matched or line.startswith(("checked", "register", "RESET")):
            print(line)
    verdict = re.search(r"^RESET (PASS|FAIL)", log, re.M)
    if verdict is None:
        raise support.CheckError(f"the reset bench ended without a verdict, see {build / 'run.log'}")

    passed = verdict[1] == "PASS" and not unknown
    figure = f"{len(unknown)} of {OUTPUTS} control outputs unknown after reset"
    if unknown:
        figure += f" ({', '.join(unknown[:6])})"
    return support.report(NAME, passed, figure)


def main():
    parser = argparse.ArgumentParser(description="Four-state RTL simulation: no control output unknown after reset.")
    parser.add_argument("--root", type=Path, default=support.ROOT, help="checkout whose design.json and RTL are read")
    args = parser.parse_args()
    support.main([NAME], lambda: check(args.root.resolve()))


main()
