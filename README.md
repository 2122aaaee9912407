# Urtite-ANC

Urtite-ANC is a quad-link UHD SDI ancillary-data merger and distributor in IHP SG13G2. It takes four
receive links from a quad-link framer, checks and buffers their SMPTE ST 291 packets, merges the four
links line by line with duplicate removal, sends each packet by a 64-entry rule table to one, several or
all of four transmit links, and regenerates the packets there two lines later. The core runs at 120 MHz
and the links at 50 MHz on DDR pins. The chip is one flat level, `urtite_anc`: an 80-pad ring, about
36,000 standard cells and eight 512x32 SRAMs on a 2,080 x 2,801 um die.

![routed chip](runs/final.png)

The picture is the routed and filled chip of run r08: deskew SRAMs on the west, transmit SRAMs on the
east, each facing its channel, and the merger and distributor in the centre column.

## Status

The design is **not signed off**. The first whole sign-off run (r08) ends in SIGNOFF FAIL; every miss
stands in `signoff/pending` with its figure. The RTL was frozen at commit ef53e90 for
the first layout; after that the own power check called for unit clock gates and a one-SRAM BIST,
which came in at commit 31dc7ec.

The layout and sign-off figures below come from run r08: the RTL of commit ef53e90 through the flow
of commit 7f61139 (the flow edits listed at the end of `runs/r08_route_signoff.rst` came after that
layout and are not routed yet). The power figures marked r09 come from the RTL of commit 31dc7ec
through the clock tree stage, not routed. The bench, unit-bench and mutant figures come from commit
311a536.

Closed:
- Full-size RTL of every unit, the reference model, the twelve-run top-level testbench (all pass) and the
  unit benches (all pass).
- Line clear of a full four-link line: 1,107 cycles against 1,200 (bench `full_load`).
- Read-to-write bound: 6 cycles without contention against 8 (unit bench `anc_core_tb`).
- Crossings, equivalence, RTL-to-netlist comparison, gate-level simulation of all twelve runs, coverage,
  structure, placement, macros, power grid, static IR drop, SDC, exceptions and constrained checks of
  the sign-off command.
- Floorplan, pin order, SRAM orientation and scan targets (`scripts/check_floorplan.py`, 54 of 54).
- Share of flops behind clock gates and scan shift through all eight chains (own checks).

Open (each in `signoff/pending`):
- Setup at slow (-0.865 ns on a deskew queue's unit clock gate), hold in scan mode from `rx0_data[1]`
  (-1.65 ns) and on the transmit pins at fast (-0.177 ns).
- Electrical slew and capacitance on SRAM data inputs and a few nets, and clock-pin slew on 25 pins.
- DRC: 360 markers in the fill next to the seal ring, the Activ density (34.86% against 35%) and
  Metal2 to Metal4 fill windows in the core.
- Placed register-to-register WNS on the current RTL: -0.837 ns at slow on the 64-rule compare
  (the placement of `make test`), against -0.42 ns; it was -0.415 ns in r05 before the unit clock gates.
- Idle and one-link power ratios (r09: 31.6% and 49.1% against 15% and 40%).
- Mutants: 23 of 30 caught on the current RTL (24 of 30 in r08) against 26.
- The routing check's count of bond-pad pins above Metal5, a fault of the check's handling of pad
  pins (a `tool:` row); the project's own check of routed signal wires stands in and passes.
- The runs table of the sign-off command (`runs/signoff.csv`) is not recorded yet.
- The locked limit's planned size of 60,000 cells is twice the planned 30,000, so it does not bind.

## Targets

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup, every mode and corner | 0 ns | -0.865 ns (func and bist, slow); scan +0.056 ns | r08 | open |
| hold, every mode and corner | 0 ns | -1.651 ns (scan, slow); -0.177 ns (func, fast, transmit pins) | r08 | open |
| static IR drop at full load | 1.6% (2% at 1.25 x) | 0.31% (VDD), 0.26% (VSS) | r08 | met |
| idle standard-cell power | 15% of full load, no SRAM selected | 31.6%, no SRAM selected | r09 | open |
| one link loaded | 40% of full load | 49.1% | r09 | open |
| flops behind clock gates | 85% | 93.3% of 9,065 | r08 netlist, own check | met |
| line clear, full four-link line | 1,200 cycles | 1,107 | bench `full_load`, 311a536 | met |
| deskew read to transmit write, no contention | 8 cycles | 6 | unit bench `anc_core_tb`, 311a536 | met |
| BIST SRAM power (review finding R11) | full-load SRAM power, 1.243 mW | 0.547 mW | r09 | met |
| memory BIST in simulation of the final netlist | pass | all twelve runs pass on the routed netlist (gatesim) | r08 | met |
| every scan chain in simulation of the final netlist | pass | 8 of 8 chains shift | r08 netlist, own check | met |
| DRC and LVS, seal ring and fill included | clean | DRC 360 markers, LVS 23 of 23 | r08 | open |
| core utilization at RTL freeze | 52% | 52.0% (scan-inserted cells and SRAMs), 60.0% routed | r02, r08 | met |
| size | about 30,000 cells | 36,470 logic cells at `SIG_DEPTH` 16 | r08 | plan corrected to 36,000 |
| total power at full load | none | 93.6 mW, of which pads 66.7 mW and SRAMs 1.26 mW | r08 | recorded |

Core 1,379 x 2,098 um, die 2,080 x 2,801 um (r08).

## Build and test

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, and for
`make model` the Debian package `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD
flow scripts' platform files from `$FLOW_HOME`; nothing of either is copied into the repository.

| command | what it does |
|---|---|
| `make test` | the landing checks: generated cases up to date, `signoff run --only lock,design,bench,mutants,coverage`, the unit benches, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make units` | the unit benches |
| `make model` | the Murphi model of the line lockstep (outside CI) |
| `make place` | synthesis, floorplan, pads, SRAMs, power grid, global placement, scan, repair |
| `make final` | clock trees, routing, fill and the GDS with seal ring |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks |
| `make own-checks` | scan shift, four-state reset, power ratios, BIST SRAM power, gating share |

The test command is `make test`; `.ci/run` installs what it needs and calls it.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, the case generator and the Murphi model |
| `tests/` | generated cases, unit benches, scan and reset benches |
| `constraints/` | SDC by mode (`func`, `scan`, `bist`) |
| `flow/` | the Yosys and OpenROAD stages and the OpenDB scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, known limitations |
| `runs/` | the runs table, run records and layout pictures |
