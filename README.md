# Urtite-ANC

Urtite-ANC is a quad-link UHD SDI ancillary-data merger and distributor in IHP SG13G2. It takes four
receive links from a quad-link framer, checks and buffers their SMPTE ST 291 packets, merges the four
links line by line with duplicate removal, sends each packet by a 64-entry rule table to one, several or
all of four transmit links, and regenerates the packets there two lines later. The core runs at 120 MHz
and the links at 50 MHz on DDR pins. The chip is one flat level, `urtite_anc`: an 80-pad ring, about
37,000 standard cells and eight 512x32 SRAMs on a 2,083 x 2,809 um die.

![routed chip](runs/final.png)

The picture is the routed chip of release 1.1 from run r19, whose final database the closing run
r20 rebuilt bit for bit, without fill, drawn by
`flow/unit_image.py`: deskew SRAMs (grey) on the west and transmit SRAMs on the east, each facing its
channel. Cells are coloured by unit: receive ports dark blue, deskew queues cyan, line timer purple,
merger red, distributor and rule table orange, register file and SPI pink, wake channels and the
core root gate plum, transmit ports brown, transmit queues green, BIST olive, the cells of the
release 1.1 change yellow, clock tree black, and repair buffers that drive no named cell grey. Gates
take the unit of the nearest named cell that they drive, since flat synthesis names only registers.

## Status

No release is **signed off**. The sign-off command ends SIGNOFF OPEN on releases 1.0 and 1.1, and
release 2.0 has no final database yet. The one open item of releases 1.0 and 1.1 is the command's own count of bond-pad pins (a `tool:` row). Release
1.0 is the design of commit fa94c14, released at commit 14cb020. Release 1.1 adds to it one change,
made on release 1.0's routed chip: the merger sleeps while it waits for the latest link, so idle
holds its budget at any skew between the links. Release 1.1, closed by run r20, is the released
design.

Release 2.0, release 1.1's logic laid out anew with hold met by the clock trees and the scan order
instead of delay cells, is not closed. `make signoff` now builds it. Its first run from an empty
build folder (run r24, commit 911887f) stopped in the ECO with one clock pin at 253 ps against the
150 ps bar. The flow's fix for that pin is in the checkout but has not been run, and the release's
closing run is open. The figures of release 2.0 below come from r24's best database, given the
whole sign-off command and the own checks by hand (see Release 2.0).

Release 1.1 was closed by run r20, one `make signoff SIGNOFF_FLAGS=--record` from an empty build
folder on commit 00017a1, at 8 threads, in 2 h 54 min (`runs/r20_closing.rst`). It rebuilt release
1.0's database with its frozen scripts in 1 h 32 min, bit for bit that of r18, made the change on it in
37 minutes, bit for bit the database of development run r19, and ran the whole sign-off command on the
changed chip in 46 minutes with the own checks beside it. The sign-off command passed 29 checks, the
frozen ports, pins, pin order, outline and placement among them, and left open only the routing
`tool:` row. All 10 own checks passed, idle at 360 link cycles of skew at 12.2% of full load against
15%, and the own signal-layer check found no routed signal wire above Metal5.

Commit 556139b, after r20, adds unit checks for the mutants that the top-level testbench leaves. It
changes only unit benches, in the checkout and in the patch, which neither the flow nor the sign-off
command reads. Later commits add release 2.0's flow, whose stages and options releases 1.0 and 1.1
do not use, and documents and run records.

CI (`.ci/run` from a fresh clone with an empty HOME, which runs `make -j3 test`) passed on commit
556139b in 8 minutes 47 s, with 19 unit runs of release 1.0 and 21 of release 1.1 as expected, and
on commit 443735f in 11 minutes 2 s, where it first runs release 2.0's flow through global
placement, `signoff run --early` on that database and the floorplan check (57 of 57),
and on commit edb5b59 in 10 minutes 46 s (19 unit runs of release 1.0, 21 of release 1.1, floorplan
57 of 57). Later commits change documents, run records and the pending list.

Closed for release 1.1 (run r20 on commit 00017a1):
- The specification of the change, a review of it given only the requirements and the changed
  specification (rows V1 to V7 of the design review), and the RTL change with its unit bench as
  `eco/release_1_1.patch`. The unit bench runs release 1.0's merger beside the new one with the
  root gate modelled and compares every output in every cycle, in 32 phases (all pass, the modelled
  root gate closed for 98.9% of the half-line waits); its run without the timeout wake fails.
- The change as a scripted stage on release 1.0's final database (`mk/release_1_1.mk`): 64 changed
  endpoints, 269 cells added, 52 removed, 16 resized and 4 moved, 754 nets routed again, and one
  ECO round from 25 misses to none, with +0.194 ns of setup slack at slow against the 50 ps
  margin that the specification asks.
- The sign-off command on the changed chip: the bench (17 runs), coverage, mutants (26 of 30 caught
  over all logic against a bar of 85%, 17 of 20 in control logic), gate-level simulation,
  equivalence against the resynthesised patched RTL (9,380 of 9,380 registers), the RTL comparison,
  crossings, timing in every mode and corner (63 of 63), clocks (27 of 27), electrical (28 of 28),
  constraints and exceptions, placement, frozen ports, pins, pin order, outline and placement (6 of
  6), antenna, power grid, IR drop, power, and DRC (863 rules) and LVS (23 of 23) of the GDS with
  seal ring and fill.
- Own checks on the changed chip's netlist: idle 11.8%, one link 38.3% and idle at 360 link cycles
  of skew 12.2% of 20.453 mW, no SRAM selected in idle, 91.7% of flops behind a clock gate, every
  scan chain shifts and captures, memory BIST passes and names a planted fault, no control output
  unknown after reset.
- `make handoff` on the changed chip: all 13 views with their manifest, and the pinout check.

Open:
- Release 2.0's closing run. Run r24 stopped in the ECO on one clock pin (253 ps against 150 ps), and
  release 2.0 has 2,463 delay and hold cells against the aim of 1,200, most of them (1,522) on the
  scan crossings from the link tree, which stays undelayed for now (`signoff/pending`).
- The routing check's count of bond-pad pins above Metal5, a fault of the check's handling of pad
  pins (a `tool:` row in `signoff/pending`, tried again in r20 with the same 54 pins). The project's
  own check of routed signal wires stands in and passes.
- Release 1.0 keeps its miss of idle at 360 link cycles of skew (19.8%, run r18).
- One mutant survives the top-level testbench on release 1.1 beyond release 1.0's set (the merger's
  `record_far` without its reset, caught only by the merger's unit bench), and BIST draws more
  standard-cell power on release 1.1, because the merger stays clocked while BIST holds it in reset.
  Both are in the known limitations.

## Targets

Release 1.1 figures come from the closing run r20 on commit 00017a1, from the sign-off command on
the changed chip and the own checks that ran beside it.
Release 1.0 figures come from the closing run r18 on commit fa94c14. Release 2.0 has no closing
run, and the figures of its development run r24 stand in the Release 2.0 section below.

| target | limit | release 1.1 (r20) | release 1.0 (r18) | state (1.1) |
|---|---|---|---|---|
| setup, every mode and corner | 0 ns (50 ps asked of the ECO) | +0.194 ns (func and bist, slow); scan +3.69 ns; recovery +0.354 ns (scan) | +0.002 ns (func and bist, slow) | met |
| hold, every mode and corner | 0 ns | +0.050 ns (fast, every mode); removal +0.193 ns | +0.047 ns (scan, fast) | met |
| transmit pins, output setup and hold | 0 ns | +0.304 ns setup at slow, +0.324 ns hold at fast, every mode | +0.304 ns setup, +0.325 ns hold | met |
| link_clk port registers | 0.6 ns (func), 1.2 ns (scan) | 0.516 ns, 0.952 ns | 0.510 ns, 0.955 ns | met |
| core_clk port registers in scan | 1.2 ns | 0.844 ns | 0.846 ns | met |
| clock-pin slew | 150 ps | 129 ps | 129 ps | met |
| electrical: slew, capacitance, fanout | Liberty limits, fanout 8 | none over (28 of 28) | none over | met |
| static IR drop at full load | 1.6% (2% at 1.25 x) | 0.28% (VDD), 0.40% (VSS) | 0.28% (VDD), 0.40% (VSS) | met |
| idle standard-cell power | 15% of full load, no SRAM selected | 11.8% (2.411 of 20.453 mW), no SRAM selected | 12.4% | met |
| one link loaded | 40% of full load | 38.3% (7.829 of 20.453 mW) | 39.6% | met |
| idle at 360 link cycles of skew (own workload) | 15% of full load | 12.2% (2.504 of 20.453 mW) | 19.8% | met |
| flops behind clock gates | 85% | 91.7% of 9,371 | 91.7% | met |
| line clear, full four-link line | 1,200 cycles | 1,107 (bench `full_load`) | 1,107 | met |
| deskew read to transmit write, no contention | 8 cycles | 6 (unit bench `anc_core_tb`) | 6 | met |
| BIST SRAM power (review finding R11) | full-load SRAM power | 0.547 mW against 1.243 mW | the same | met |
| memory BIST in simulation of the final netlist | pass | 9 of 9 runs; a planted stuck cell names its SRAM | the same | met |
| every scan chain in simulation of the final netlist | pass | 8 of 8 chains shift (9,371 flops); capture matches the netlist | the same | met |
| DRC and LVS, seal ring and fill included | clean | DRC clean (863 rules with density; 1,040 markers inside the kit's pad black boxes not counted); LVS 23 of 23 | DRC clean, LVS 23 of 23 | met |
| size | about 30,000 cells | 37,742 cells, buffers and ties aside (the size check's bound is 90,000 from the limit of 60,000) | 37,909 cells | plan corrected to 37,000 |
| total power at full load | none | 88.1 mW (sign-off's power check), of which pads 66.7 mW and SRAMs 1.26 mW | 88.4 mW | recorded |

Core 1,381.92 x 2,105.46 um, die 2,083 x 2,809 um, the same for both releases.

## Build and test

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, and for
`make model` the Debian package `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD
flow scripts' platform files from `$FLOW_HOME`; nothing of either is copied into the repository.

| command | what it does |
|---|---|
| `make -j3 test` | the landing checks: generated cases up to date, `signoff run --only lock,design,bench,mutants,coverage` on releases 1.0 and 1.1, the unit benches of both, release 2.0's flow through global placement, `signoff run --early` on its placed database, and the floorplan check |
| `make units` | the unit benches of release 1.0 |
| `make release11-units` | the unit benches of release 1.1 on its patched copy, the comparison with release 1.0's merger among them |
| `make model` | the Murphi model of the line lockstep (outside CI) |
| `make place` | release 1.0: synthesis, floorplan, pads, SRAMs, power grid, global placement, scan, repair |
| `make final` | release 1.0: clock trees, routing, fill, the ECO rounds and the GDS with seal ring |
| `make release11` | release 1.1: the patched copy, its synthesis, the changed cones on release 1.0's final database, routing, fill, the ECO rounds and the GDS |
| `make release2` | release 2.0: the patched copy through the whole flow, with the hold plan after the clock trees |
| `make release2-cts` | release 2.0 to the end of timing repair after the trees, where hold plans are judged |
| `make signoff` | release 2.0 from a clean checkout, its whole sign-off and the own checks beside it |
| `make signoff-1.1` | release 1.1 as run r20 signed it: release 1.0's database, the change, its sign-off and the own checks |
| `make signoff-1.0` | release 1.0 alone, as run r18 signed it |
| `make frozen-except` | the removed and moved cells of the change, written into the sign-off configuration's `[frozen]` table |
| `make own-checks` | scan shift, scan capture, memory BIST, four-state reset, power ratios, BIST SRAM power, gating share |
| `make handoff` / `make handoff-1.1` / `make handoff-1.0` | the hand-off views of release 2.0, 1.1 or 1.0, with their manifest |
| `make hold-census` / `make hold-census-1.1` | delay and hold cells of release 2.0's or 1.1's final chip by stage, mode and clock branches |
| `make pinout` | the pinout table of the integration notes against the final database |

The test command is `make -j3 test`; `.ci/run` installs what it needs and calls it.

Two of the own checks simulate the final netlist in Verilator with cell models built from the kit's
Liberty and the kit's SRAM models. The memory BIST check (`make memory-bist`) runs March C- once from
`bist_en` and once from the `BIST` register, and the status must show the run done with no failing
SRAM. It then plants one stuck cell in a copy of each SRAM's model in turn, and the fail map must
name exactly that SRAM. The scan capture check (`make scan-capture`) loads random patterns into all
eight chains, pulses `core_clk`, `link_clk` and `spi_sclk` once each with `scan_en` low, and shifts
the chains out while the next pattern shifts in. Every value that shifts out, and every output before
the capture, must match an evaluation of the netlist's cells from their Liberty functions, which uses
no scan connection. Values that depend on SRAM read data are not predicted and are counted. Each
check fails when given a planted fault in the run that must pass (`--stuck-in-clean SRAM`,
`--break-chain CHAIN`). On the changed chip of run r20 the memory BIST check passed all 9 runs and the
scan capture check found 0 of 74,048 predicted values wrong over 8 patterns, with 1,120 values
unpredicted.

## Hand-off

`make handoff` writes the views of release 2.0 for chip integration and the board team into
`build/handoff`, from its final database and GDS, and `make handoff-1.1` and `make handoff-1.0`
those of the older releases into folders of their own. Release 2.0 has no final database yet, so
the views handed off so far are those of release 1.1, written from the closing run r20. They are
the GDS with seal ring and fill, a LEF abstract with the pins on the bond pads, the netlist with
and without supply pins, a Liberty timing model and the SPEF at the slow, typical and fast corners,
and the SDC of each mode. The SPEF is the sign-off command's own extraction of the final database,
and each Liberty model is written in an OpenROAD session of its own. The manifest lists every view
with its size and SHA-256, together with the commit and the database, and the target fails when a
view is missing or empty. The pinout, supplies, clocks, reset and programming sequences and the
board timing are in `doc/integration.rst`, whose pinout table `make pinout` checks against the
final database. All three releases have the same pins, outline and constraints.

## Release 2.0

Release 2.0 is release 1.1's logic (the patched copy that `make release11-src` writes) laid out
anew through the whole flow, with release 1.1's floorplan, pad ring, SRAM places, power grid and
pinout, so it is pin-compatible with releases 1.1 and 1.0. Its sign-off configuration is
`signoff/urtite_anc_2_0.toml`, with the same locked limits and shared settings, and equivalence
against the synthesis of the patched RTL. Its flow differs after the clock trees: the SPI tree is
delayed to the core tree at the fast corner, the scan chains are stitched again by leaf net and
arrival, the early core leaf nets are delayed on their highest all-early net, the always-on gates
that miss setup are delayed toward the registers that drive their enables, and hold is repaired to
the 50 ps uncertainty alone. The hold plan, its review (rows H1 to H9 of the design review) and the
census that it follows from are in the specification (Release 2.0 layout). Releases 1.0 and 1.1
use none of these stages and options.

Run r24 (`runs/r24_release2.rst`) built it from an empty build folder on commit 911887f and stopped
in the ECO on one clock pin. On its best ECO database, taken by hand:

| figure | release 1.1 (r20) | release 2.0 (r24, best ECO database) |
|---|---|---|
| delay and hold cells (aim 1,200) | 3,866 | 2,463 (1,522 on the scan crossings from the link tree) |
| lockup latches | 0 | 0 |
| standard-cell area | 1,081,970 um2 | 1,056,217 um2 |
| full-load standard-cell power | 20.453 mW | 20.000 mW |
| idle, one link, idle at skew (of full load) | 11.8%, 38.3%, 12.2% | 12.1%, 38.1%, 12.5% |
| setup at slow, hold at fast | +0.194 ns, +0.050 ns | +0.147 ns, +0.0003 ns |
| clock-pin slew (150 ps) | 129 ps | 253 ps at one pin (the ECO's miss) |
| port skew in scan, core and link (1.2 ns) | 0.844, 0.952 ns | 1.136, 1.139 ns |
| sign-off command | SIGNOFF OPEN, 29 passed | SIGNOFF FAIL, 25 passed: clocks (the pin), DRC (Metal5 fill coverage M5Fil.h in 4 windows), record (no row yet); routing open (`tool:` row) |
| own checks | 10 of 10 | 10 of 10, every chain shifting after a reset |
| pinout against `doc/integration.rst` | pass | pass (80 pads) |

Open for release 2.0: the ECO's clock pin, whose fix (`ECO_FAR_EACH`, each far clock pin gets its
own repeater) is in the checkout but not run; the Metal5 fill coverage near the core's centre,
which release 1.1 passed by about 1 to 2 points and release 2.0's routing took under 25%; the delay and hold cells above the aim, because the link tree stays
undelayed (run r25 found that four delay cells at its root leave the transmit pins +0.008 ns of
setup); and its closing run. Release 1.0's database has been rebuilt bit for bit in run r21 on the
scripts of commit cbed733; a rebuild on the scripts of this checkout, which add only release 2.0's
stages and options, has not been run.

## Release 1.1

Release 1.1 is **not signed off**: the sign-off command ends SIGNOFF OPEN on it, with its one open
item a fault of the command. It is release 1.0 with the merger's sleep during the skew wait, made as
an engineering change on release 1.0's routed chip. Release 1.0's RTL, constraints and flow scripts
are unchanged, so the build makes its database first. The RTL change and its unit bench are
`eco/release_1_1.patch`, which the build applies to a copy of the sources, and the change has its own
sign-off configuration, `signoff/urtite_anc_eco1.toml`, with the same locked limits and a `[frozen]`
table whose start is release 1.0's final database.

Release 1.1 is commit 00017a1, on which `make signoff` ran from an empty build folder as the closing
run r20, followed by `make handoff` on the same final database. Its final database has the SHA-256
274550c3..., the same as that of development run r19 (`runs/r19_release11_change.rst`), which worked
the change out on one build folder. The figures above come from r20.

## Release 1.0

Release 1.0 is **not signed off**. The sign-off command ends SIGNOFF OPEN on it, with its one open
item a fault of the command, and the project's own idle-skew check misses its target (19.8% of full
load at 360 link cycles of skew, run r18), which release 1.1 fixes.

Release 1.0 is commit 14cb020, whose design, flow, constraints and sign-off settings are those of
commit fa94c14, on which `make signoff` ran from an empty build folder as run r18, followed by
`make handoff` on the same final database. Its database still builds unchanged from the checkout: run
r19 and the closing run r20 of release 1.1 rebuilt it from an empty build folder, and its `final.odb`
has the SHA-256 of r18 (5b8788d5...) both times, and so did run r21 on commit cbed733. The
release 2.0 flow that came after adds stages and options that release 1.0 does not use, and a
rebuild of release 1.0 on those scripts has not been run.
Its sign-off settings now sit in `signoff/urtite_anc_common.toml`, which its configuration and
release 1.1's include, and `make signoff-1.0` and `make handoff-1.0` build and check it on its own.
The sign-off command with the split configuration on the rebuilt database of r19 ended SIGNOFF OPEN
again, with 29 checks passed, its figures within 2% of those recorded in r18 (record 18 of 18), and
only the routing `tool:` row open.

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
| `signoff/` | the sign-off configurations of the three releases, their shared settings, the locked limits and the pending list |
| `eco/` | the RTL and unit-bench change of release 1.1, as a patch on a copy of the sources, which release 2.0 also builds from |
| `doc/` | specification, interface, integration notes, design review, known limitations |
| `runs/` | the runs table, run records, layout pictures, and `signoff.csv`, which `signoff run --record` writes |
