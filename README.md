# Urtite-ANC

Urtite-ANC is a quad-link UHD SDI ancillary-data merger and distributor in IHP SG13G2. It takes four
receive links from a quad-link framer, checks and buffers their SMPTE ST 291 packets, merges the four
links line by line with duplicate removal, sends each packet by a 64-entry rule table to one, several or
all of four transmit links, and regenerates the packets there two lines later. The core runs at 120 MHz
and the links at 50 MHz on DDR pins. The chip is one flat level, `urtite_anc`: an 80-pad ring, about
37,000 standard cells and eight 512x32 SRAMs on a 2,083 x 2,809 um die.

![routed chip](runs/final.png)

The picture is the final routed chip of run r18, without fill, drawn by `flow/unit_image.py`: deskew
SRAMs (grey) on the west and transmit SRAMs on the east, each facing its channel. Cells are coloured
by unit: receive ports dark blue, deskew queues cyan, line timer purple, merger red, distributor and
rule table orange, register file and SPI pink, wake channels and the core root gate plum, transmit
ports brown, transmit queues green, BIST olive, clock tree black, and repair buffers that drive no
named cell grey. Gates take the unit of the nearest named cell that they drive, since flat synthesis
names only registers.

## Status

The design is **not signed off**. The whole sign-off command of the closing run ended SIGNOFF OPEN
with 28 checks passed and one open item, the routing check's count of bond-pad pins, which is a
fault of the command (a `tool:` row). Of the project's own checks, idle power with the links 360
link cycles apart misses its 15% target (19.8%), and every other own check passes.

The closing run, r18, built commit fa94c14 from an empty build folder with
`make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8` and ran to its end: synthesis, placement, clock
trees, routing, two ECO rounds, the GDS with seal ring and fill, the whole sign-off command and the
project's own checks. The run record is `runs/r18_closing.rst`, and `runs/signoff.csv` holds the
figures that the sign-off command recorded. Later commits change only documents, run records and
the wording of the pending list.

The bench, unit-bench, mutant and CI figures come from commit fa94c14 (`.ci/run` from a fresh clone
with an empty HOME, 14 minutes 38 s). `.ci/run` passed again on commit ad9f803, which carries the
documents of this release, in 16 minutes 17 s.

RTL freeze was declared at commit ef53e90 for run r08. Five changes came after it, each for a
reason from a report: the unit clock gates and the one-SRAM BIST (31dc7ec, power report), the rule
lookup over two cycles (3c1fb42, placed timing of -0.837 ns), the gated event and line-length
crossings (0652374, power report), the DDR output stage with a kept mux per transmit pin and the
clock inverter wrapper of each receive port (f571335 and 68fed1d, r12 port timing), and the core
root gate with the wake channels (d85e349 and c6afe96, r12 power ratios).

Closed:
- Full-size RTL of every unit, the reference model, the twelve-run top-level testbench (all pass)
  and the nineteen unit-bench runs (all pass).
- Mutants: 27 of 30 caught over all logic and 17 of 20 in control logic (both bars met), in the
  whole sign-off run of r18 and in CI at fa94c14. The three survivors of each set are listed in
  the known limitations.
- Timing: setup, hold, recovery, removal and pulse width pass in func, scan and bist at slow,
  typical and fast on the sign-off command's extraction of the final chip (63 of 63 items). The
  worst setup slack is +0.002 ns, at the enable of a line-record clock gate in deskew queue 1, and
  the worst hold slack +0.047 ns (scan, fast).
- Transmit pins: a designed DDR output stage with its own branch of the link tree, no per-pin delay
  cells and no hold exception. Output setup +0.304 ns at slow and output hold +0.325 ns at fast.
- Clock trees: every port-register window met (link_clk 0.510 ns against 0.6 ns in func; core_clk
  0.846 ns and link_clk 0.955 ns against 1.2 ns in scan), clock-pin slew at most 129 ps against
  150 ps (27 of 27 items).
- Slew, capacitance and fanout: no pin over a limit (28 of 28 items), the SRAM inputs among them.
- ECO rounds judged by the sign-off command's own extraction: 1,380 misses before the first round,
  6 after it and none after the second.
- Physical checks of the final GDS with seal ring and fill: DRC clean (863 rules with density),
  LVS 23 of 23, antenna, power grid, placement, macros and static IR drop (0.28% on VDD, 0.40% on
  VSS at full load).
- Power: idle 12.4% and one link 39.6% of full load on the routed chip (limits 15% and 40%), no
  SRAM selected in idle, 91.7% of flops behind a clock gate.
- Own checks on the final netlist: every scan chain shifts and a capture cycle matches the netlist's
  own logic, memory BIST over all eight SRAMs passes and names the SRAM with a planted stuck cell, no
  control output is unknown after reset.
- Line clear of a full four-link line: 1,107 cycles against 1,200 (bench `full_load`), and
  read-to-write bound 6 cycles without contention against 8 (unit bench `anc_core_tb`).
- Hand-off views of the final database, all 13 with their manifest (`make handoff`).

Open (each in `signoff/pending`):
- Idle at 360 link cycles of skew: 19.8% of full load against 15%, because the merger keeps the
  core root gate open while it waits for the latest link (review row P3). The idle run of the
  testbench has the links close together, and this workload of the project's own puts them half a
  line apart.
- The routing check's count of bond-pad pins above Metal5, a fault of the check's handling of pad
  pins (a `tool:` row). The check was tried again in r18 with signoff 1.6d and printed the same 54
  nets. The project's own check of routed signal wires stands in and passes, with 0 of 57,071
  routed signal nets above Metal5.

## Targets

Figures of run r18 (commit fa94c14), from the whole sign-off run on the final chip and from the own
checks that `make signoff` ran after it, unless named.

| target | limit | measured | state |
|---|---|---|---|
| setup, every mode and corner | 0 ns | +0.002 ns (func and bist, slow); scan +3.69 ns; recovery +0.354 ns (scan) | met |
| hold, every mode and corner | 0 ns | +0.047 ns (scan, fast); removal +0.239 ns | met |
| transmit pins, output setup and hold | 0 ns | +0.304 ns setup at slow, +0.325 ns hold at fast, every mode | met |
| link_clk port registers | 0.6 ns (func), 1.2 ns (scan) | 0.510 ns, 0.955 ns | met |
| core_clk port registers in scan | 1.2 ns | 0.846 ns | met |
| clock-pin slew | 150 ps | 129 ps | met |
| electrical: slew, capacitance, fanout | Liberty limits | none over, SRAM inputs included | met |
| static IR drop at full load | 1.6% (2% at 1.25 x) | 0.28% (VDD), 0.40% (VSS) | met |
| idle standard-cell power | 15% of full load, no SRAM selected | 12.4% (2.562 of 20.717 mW), no SRAM selected | met |
| one link loaded | 40% of full load | 39.6% (8.212 of 20.717 mW) | met |
| idle at 360 link cycles of skew (own workload) | 15% of full load | 19.8% (4.097 of 20.717 mW) | open |
| flops behind clock gates | 85% | 91.7% of 9,371 | met |
| line clear, full four-link line | 1,200 cycles | 1,107 (bench `full_load`) | met |
| deskew read to transmit write, no contention | 8 cycles | 6 (unit bench `anc_core_tb`, fa94c14) | met |
| BIST SRAM power (review finding R11) | full-load SRAM power | 0.547 mW against 1.243 mW | met |
| memory BIST in simulation of the final netlist | pass | all eight SRAMs pass; a planted stuck cell names its SRAM | met |
| every scan chain in simulation of the final netlist | pass | 8 of 8 chains shift (9,371 flops); capture matches the netlist | met |
| DRC and LVS, seal ring and fill included | clean | DRC clean (863 rules with density; 1,040 markers inside the kit's pad black boxes not counted); LVS 23 of 23 | met |
| core utilization at RTL freeze | 52% | 52.7% at placement | met |
| size | about 30,000 cells | 37,909 cells, buffers and ties aside (the size check's bound is 90,000 from the limit of 60,000) | plan corrected to 37,000 |
| total power at full load | none | 88.4 mW (sign-off's power check), of which pads 66.7 mW and SRAMs 1.26 mW | recorded |

Core 1,381.92 x 2,105.46 um, die 2,083 x 2,809 um.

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
| `make final` | clock trees, routing, fill, the ECO rounds and the GDS with seal ring |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks |
| `make own-checks` | scan shift, scan capture, memory BIST, four-state reset, power ratios, BIST SRAM power, gating share |
| `make handoff` | the hand-off views of the final database, with their manifest |
| `make pinout` | the pinout table of the integration notes against the final database |

The test command is `make test`; `.ci/run` installs what it needs and calls it.

Two of the own checks simulate `final.v` in Verilator with cell models built from the kit's Liberty and
the kit's SRAM models. The memory BIST check (`make memory-bist`) runs March C- once from `bist_en` and
once from the `BIST` register, and the status must show the run done with no failing SRAM. It then
plants one stuck cell in a copy of each SRAM's model in turn, and the fail map must name exactly that
SRAM. The scan capture check (`make scan-capture`) loads random patterns into all eight chains, pulses
`core_clk`, `link_clk` and `spi_sclk` once each with `scan_en` low, and shifts the chains out while
the next pattern shifts in. Every value that shifts out, and every output before the capture, must
match an evaluation of the netlist's cells from their Liberty functions, which uses no scan connection.
Values that depend on SRAM read data are not predicted and are counted. Each check fails when given a
planted fault in the run that must pass (`--stuck-in-clean SRAM`, `--break-chain CHAIN`).
On `final.v` of the closing run r18, the memory BIST check passed all 9 runs in 162 s and the scan
capture check found 0 of 74,048 predicted values wrong over 8 patterns in 195 s, with 1,120 values
unpredicted and 6,672 captures that differ from their load. With chain 6 cut in a copy of the same
netlist (`--break-chain 6`) it failed with 195 values wrong, 98 on chain 6 and 92 on chain 5.

## Hand-off

`make handoff` writes the views for chip integration and the board team into `build/handoff`, from the
final database and GDS that `make final` built. They are the GDS with seal ring and fill, a LEF abstract
with the pins on the bond pads, the netlist with and without supply pins, a Liberty timing model and the
SPEF at the slow, typical and fast corners, and the SDC of each mode. The SPEF is the sign-off command's
own extraction of the final database, run into `build/handoff-extract`, and each Liberty model is
written in an OpenROAD session of its own. `build/handoff/MANIFEST` lists every view with its size and
SHA-256, together with the commit and the database, and the target fails when a view is missing or
empty. The pinout, supplies, clocks, reset and programming sequences and the board timing are in
`doc/integration.rst`, whose pinout table `make pinout` checks against the final database.

## Release 1.0

Release 1.0 is **not signed off**. The sign-off command ends SIGNOFF OPEN on it, with its one open
item a fault of the command, and the project's own idle-skew check misses its target.

The release is tagged `v1.0`. Its design, flow, constraints and sign-off configuration are those of
commit fa94c14, on which `make signoff` ran from an empty build folder as run r18 and gave the
figures above, followed by `make handoff` on the same final database. The commits after fa94c14
change documents, run records, `runs/signoff.csv` and the wording of the two rows of
`signoff/pending`, and nothing that the flow or the sign-off command builds from.

- Signed off by the sign-off command's checks on the final chip: function (bench, coverage,
  mutants, gate-level simulation, RTL-to-netlist comparison, equivalence), timing in every mode
  and corner, clock trees, electrical limits, crossings, constraints and exceptions, placement,
  routing but for the bond-pad row, antenna, power grid, static IR drop, power, DRC and LVS of
  the GDS with seal ring and fill.
- Left in `signoff/pending`: the routing check's count of 54 bond-pad ports on TopMetal2 (a `tool:`
  row, for which the own signal-layer check stands in and passes), and idle at 360 link cycles of
  skew at 19.8% of full load against 15%, because the merger keeps the core root gate open while it
  waits for the latest link.
- Hand-off views: `make handoff` builds the GDS with seal ring and fill, the LEF abstract, the
  netlist with and without supply pins, the Liberty model and SPEF at slow, typical and fast, and
  the SDC of the func, scan and bist modes into `build/handoff`, with `build/handoff/MANIFEST`.
  They are not kept in git. The manifest's head for r18 is in the run record.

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
| `doc/` | specification, interface, integration notes, design review, known limitations |
| `runs/` | the runs table, run records, layout pictures, and `signoff.csv`, which `signoff run --record` writes |
