# Urtite-ANC

Urtite-ANC is a quad-link UHD SDI ancillary-data merger and distributor in IHP SG13G2. It takes four
receive links from a quad-link framer, checks and buffers their SMPTE ST 291 packets, merges the four
links line by line with duplicate removal, sends each packet by a 64-entry rule table to one, several or
all of four transmit links, and regenerates the packets there two lines later. The core runs at 120 MHz
and the links at 50 MHz on DDR pins. The chip is one flat level, `urtite_anc`: an 80-pad ring, about
42,500 standard cells and eight 512x32 SRAMs on a 2,083 x 2,809 um die.

![routed chip](runs/final.png)

The picture is the routed chip of release 1.1, the released design, from run r19, whose final database the closing run
r20 rebuilt bit for bit, without fill, drawn by
`flow/unit_image.py`: deskew SRAMs (grey) on the west and transmit SRAMs on the east, each facing its
channel. Cells are coloured by unit: receive ports dark blue, deskew queues cyan, line timer purple,
merger red, distributor and rule table orange, register file and SPI pink, wake channels and the
core root gate plum, transmit ports brown, transmit queues green, BIST olive, the cells of the
release 1.1 change yellow, clock tree black, and repair buffers that drive no named cell grey. Gates
take the unit of the nearest named cell that they drive, since flat synthesis names only registers.

## Status

No release is **signed off**. Release 1.1, closed by run r20 on commit 00017a1, is the released
design: the sign-off command ends SIGNOFF OPEN on it, with only its count of bond-pad pins open (a
`tool:` row). Releases 1.0 and 1.1 build and check at commit 1a5f95f (`make signoff-1.0`,
`make signoff-1.1`, `make handoff-1.1`), the last commit whose Makefile has their targets. Their
RTL change as a patch (`eco/release_1_1.patch`), its stage (`mk/release_1_1.mk`, `flow/eco_cones.py`,
`flow/eco_apply.tcl`, `flow/frozen_except.py`) and their sign-off configurations
(`signoff/urtite_anc.toml`, `signoff/urtite_anc_eco1.toml`) stay in the tree, outside the build and
CI.

`rtl/` now holds release 2.0: release 1.1's logic with the mends below, laid out anew with the hold
plan of the specification (Release 2.0 layout).

- A held-back packet or the rest of a line no longer takes words of the next output line. The
  transmit port asks its queue to skip the rest of a line at the start of the last packet that fits
  the window, with a keep flag and count that spare that packet's own entries, or between packets
  once no later packet can start. That last packet takes its data entries out of the 4-word
  transmit FIFO up to three ahead of the word being sent, and the port drops the entries behind it
  from the cycle after the packet's own last entry has left, so the next line's first packet starts
  at word 4 also behind a short last packet that ends at the window end. Every packet
  that does not fit the window counts in `TX_HELD_BACK`, also when the queue skipped it, because a
  skipped line end carries the number of packets that it left unread. The hold-back and stale
  decisions are registered before the pending counts, one link cycle more of event latency.
- A close made by a spurious TRS never starts the skew timer: the repeat bit marks a close by a TRS
  that repeats the line number or comes less than a line after the link's last TRS that did not, so
  only the spurious link can lose its line with any `SKEW_TIMEOUT` that covers the skew between the
  links. A TRS continues
  its link's numbering only from 2 cycles short of the shortest recent line length, a spurious TRS
  on the reference link is never measured and does not restart the reference, and a link exactly
  half a line ahead keeps its numbering after one (design review W3 to W5).
- The merger starts a line only while every transmit queue has room for it (240 free entries or
  one line record), so disabling the latest link at full load no longer overflows the queues.
- The link soft reset reaches the link datapath through a two-flop synchronizer, so that reset
  asserts just after a `link_clk` edge and no link register outside it samples logic that changes
  between edges (design review W2). The transmit launch registers take the reset at a falling edge,
  so the pins change only after a `tx_clk` edge and a cut packet ends on a whole word. Each side of
  a crossing FIFO sees the far side's reset through a synchronizer, starts its flush on its own
  clock, and keeps its pointers until its view of the far side shows it stopped (W1).

The layout of release 2.0 changed after run r27 as well: the transmit SRAMs stand 60 um in from the
east edge, so that each transmit pad's pin stage sits beside its pad (r27 lost 0.295 ns of output
setup at `tx1_data[2]` to an 850 um detour of that pad net), synthesis keeps one `up` chain for
each crossing FIFO side, and the ECO's clock step splits a clock buffer with more loads than the
fanout limit, moves the few clock pins that fail port skew late to an earlier buffer of their own
tree, and gives an early one a delay cell of its own. Since run r29 the flow also gathers the 29
free `core_clk` registers before placement repair, so that the always-on branch that clocks them
stays short; the ECO's clock step moves a clock gate above a crowd of late port registers up its
tree and removes a clock buffer that is left without loads; and an ECO round that mends every item
it was given but leaves new misses gets the next round. The line timer's early-TRS count is the
`since` count plus an offset taken at an early TRS, with the same values and four counters fewer
in every link cycle.

Release 2.0 is **not closed**. Its closing run r31 (`make signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=12` from an empty build folder in a fresh clone of commit 5d49ecf,
`runs/r31_closing.rst`) laid out the chip through its ECO rounds, with 1,949, 8, 12 and 0 misses
at the four judges, and the sign-off command on its final database ended **SIGNOFF OPEN**: 26
checks passed, among them slack (63 of 63, setup +0.156 ns, hold +0.0015 ns), clocks, electrical,
crossings, equiv, rtl, gatesim (24 of 24), coverage, power, IR, DRC (863 rules with density) and
LVS, and only mutants and routing stayed open on their rows of `signoff/pending`. The project's
own checks ran beside it and passed 9 of 10: power at one link (39.3% of full load), idle (12.8%)
and idle at skew (13.2%), scan shift, scan capture, memory BIST, BIST SRAM power, the idle SRAM
select, the gating share (91.6%) and the signal layers passed, and the reset check could not
compile the prefetch's bitwise multiplexers. Commit a9b61a8 maps them to gates, and the reset check
then passed on the same checkout (0 of 25 control outputs unknown); the other own checks were not
run again. The routed chip of run r31 is `runs/r31_release2.png`, drawn in the colours of the
picture above.

Function checks of release 2.0, from the sources:

- The unit benches pass 50 of 50 runs (`make units`, nine of them runs that must fail on a planted
  fault). The runs written from the defect reports and the review faults by another hand than the
  mends, each seen to fail on the RTL before its mend, are `output_lines_tb` (held-back drain,
  overloaded line, moving output, spurious TRS, spurious TRS on the reference link at words 20 and
  720, a line's rest behind a packet that ends near the window end, random lines filled to the
  window end, and a short last packet at the window end with short packets behind it, fixed and at
  random seeds 6 and 10), `spurious_trs_tb` (near, 0.4 line and 365 words of skew, and
  `SKEW_TIMEOUT` 466 with a spurious TRS at words 380, 435, 560 and 700), `link_reset_tb` (link
  soft reset, core soft reset, BIST start at many phases, and link soft resets stepped across a
  link period and aimed at event cycles), `tx_port_tb` and `tx_queue_tb` (skip with a keep count,
  the 16th packet kept, skipped packets counted), `cdc_fifo_tb +case=flush_window` and
  `line_timer_tb +half_line=100` and `+half_line=720`. `output_lines_tb +case=short_tail_random`
  also passed at 40 further seeds on commit 9523b25, and `+case=rest_random` at seeds 100 to 220,
  besides their committed seeds.
- The top-level testbench passes its 12 runs (`make bench`, 17 of 17 items). The cases idle and
  lost_trs are the fixed copies that follow the specified skew timer start, the reference model
  and the case generator write them byte for byte (`make cases`), and the resets case was
  generated again for the later link reset (its output line 10, whose closing TRS the reset now
  cuts, is no longer checked).

CI (`.ci/run` from a fresh clone with an empty HOME, which runs `make -j3 test`) passed on commit
ff057a7 in about 980 s: cases, the function checks with the mutants row open (SIGNOFF PARTIAL),
coverage, the 50 unit runs, release 2.0's flow through global placement, `signoff run --early` and
the floorplan check, whose utilization item printed its listed miss (55.0%). On commit 5d49ecf the
same run had failed at that item, before it was listed. Commits after 5d49ecf add the hand-off
record, documents and one RTL comment (Yosys writes the same netlist of that unit before and after
it).

Open:
- Release 2.0's mutant figure: the top-level testbench catches 21 of 30 mutants over all logic
  (85% asked, run r31). It holds the sign-off command's limit of twelve runs with fixed cases, so
  every survivor has a unit bench run that catches it instead (`signoff/pending`, known
  limitations).
- The routing check's count of bond-pad pins above Metal5, a fault of the check's handling of pad
  pins (a `tool:` row in `signoff/pending`, tried again with signoff 1.6d in run r31: the same 54
  ports). The project's own check of routed signal wires stands in and passes on release 2.0 (0 of
  60,704 nets, run r31).
- The delay and hold cell aim of release 2.0 (1,200): 2,295 on the final database of run r31,
  1,206 of them on the scan crossings from the link tree into the core (`signoff/pending`).
- The floorplan check's utilization band (52 +/- 2): release 2.0's scan-inserted netlist fills
  55.0% of the core that the RTL freeze fixed (run r31), 53.5% before the transmit ports' prefetch.
  The outline is locked, so the check lists the item as a miss up to 55.0% (known limitations).
- Release 1.0 keeps its miss of idle at 360 link cycles of skew (19.8%, run r18).
- The Murphi model of the line lockstep has no repeat bit, and the case generator still
  continues a link's numbering within 32 cycles of the line length (known limitations).

## Targets

Release 2.0 figures come from the closing run r31 on commit 5d49ecf, from the sign-off command and
the own checks that ran beside it. Release 1.1 figures come from the closing run r20 on commit 00017a1, and
release 1.0 figures from the closing run r18 on commit fa94c14.

| target | limit | release 2.0 (r31) | release 1.1 (r20) | release 1.0 (r18) | state (2.0) |
|---|---|---|---|---|---|
| setup, every mode and corner | 0 ns (50 ps asked of the ECO) | +0.156 ns (func and bist, slow); scan +0.231 ns; recovery +0.232 ns (scan) | +0.194 ns (func and bist, slow); scan +3.69 ns; recovery +0.354 ns (scan) | +0.002 ns (func and bist, slow) | met |
| hold, every mode and corner | 0 ns | +0.0015 ns (fast, every mode); removal +0.209 ns | +0.050 ns (fast, every mode); removal +0.193 ns | +0.047 ns (scan, fast) | met |
| transmit pins, output setup and hold | 0 ns | +0.252 ns setup at slow, +0.376 ns hold at fast, every mode | +0.304 ns setup at slow, +0.324 ns hold at fast, every mode | +0.304 ns setup, +0.325 ns hold | met |
| link_clk port registers | 0.6 ns (func), 1.2 ns (scan) | 0.308 ns, 1.018 ns | 0.516 ns, 0.952 ns | 0.510 ns, 0.955 ns | met |
| core_clk port registers in scan | 1.2 ns | 1.135 ns | 0.844 ns | 0.846 ns | met |
| clock-pin slew | 150 ps | 128.3 ps | 129 ps | 129 ps | met |
| electrical: slew, capacitance, fanout | Liberty limits, fanout 8 | none over (28 of 28) | none over (28 of 28) | none over | met |
| static IR drop at full load | 1.6% (2% at 1.25 x) | 0.29% (VDD), 0.23% (VSS) | 0.28% (VDD), 0.40% (VSS) | 0.28% (VDD), 0.40% (VSS) | met |
| idle standard-cell power | 15% of full load, no SRAM selected | 12.8% (2.648 of 20.692 mW), no SRAM selected | 11.8% (2.411 of 20.453 mW), no SRAM selected | 12.4% | met |
| one link loaded | 40% of full load | 39.3% (8.134 of 20.692 mW) | 38.3% (7.829 of 20.453 mW) | 39.6% | met |
| idle at 360 link cycles of skew (own workload) | 15% of full load | 13.2% (2.737 of 20.692 mW) | 12.2% (2.504 of 20.453 mW) | 19.8% | met |
| flops behind clock gates | 85% | 91.6% of 9,811 | 91.7% of 9,371 | 91.7% | met |
| line clear, full four-link line | 1,200 cycles | 1,107 (bench `full_load`) | 1,107 (bench `full_load`) | 1,107 | met |
| deskew read to transmit write, no contention | 8 cycles | 6 (unit bench `anc_core_tb`) | 6 (unit bench `anc_core_tb`) | 6 | met |
| BIST SRAM power (review finding R11) | full-load SRAM power | 0.547 mW against 1.243 mW | 0.547 mW against 1.243 mW | the same | met |
| memory BIST in simulation of the final netlist | pass | 9 of 9 runs; a planted stuck cell names its SRAM | 9 of 9 runs; a planted stuck cell names its SRAM | the same | met |
| every scan chain in simulation of the final netlist | pass | 8 of 8 chains shift (9,811 flops); capture matches the netlist | 8 of 8 chains shift (9,371 flops); capture matches the netlist | the same | met |
| DRC and LVS, seal ring and fill included | clean | DRC clean (863 rules with density); LVS 23 of 23 | DRC clean (863 rules with density; 1,040 markers inside the kit's pad black boxes not counted); LVS 23 of 23 | DRC clean, LVS 23 of 23 | met |
| size | about 30,000 cells | 42,556 cells, buffers and ties aside | 37,742 cells, buffers and ties aside (the size check's bound is 90,000 from the limit of 60,000) | 37,909 cells | plan corrected to 42,500 |
| total power at full load | none | 88.3 mW (sign-off's power check), of which pads 66.7 mW and SRAMs 1.26 mW | 88.1 mW (sign-off's power check), of which pads 66.7 mW and SRAMs 1.26 mW | 88.4 mW | recorded |


Core 1,381.92 x 2,105.46 um, die 2,083 x 2,809 um, the same for both releases.

## Build and test

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11, and for
`make model` the Debian package `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD
flow scripts' platform files from `$FLOW_HOME`; nothing of either is copied into the repository.

| command | what it does |
|---|---|
| `make -j3 test` | the landing checks: generated cases up to date, `signoff run --only lock,design,bench,mutants,coverage`, the unit benches, the flow through global placement, `signoff run --early` on its placed database, and the floorplan check |
| `make units` | the unit benches |
| `make model` | the Murphi model of the line lockstep (outside CI) |
| `make release2-place` | synthesis, floorplan, pads, SRAMs, power grid, global placement, scan, repair |
| `make release2-cts` | on to the end of timing repair after the trees, where hold plans are judged |
| `make release2` | the whole flow: trees with the hold plan, routing, fill, the ECO rounds and the GDS with seal ring |
| `make signoff` | release 2.0 from a clean checkout, its whole sign-off and the own checks beside it |
| `make own-checks` | scan shift, scan capture, memory BIST, four-state reset, power ratios, BIST SRAM power, gating share |
| `make handoff` | the hand-off views of the final database, with their manifest |
| `make hold-census` | delay and hold cells of the final chip by stage, mode and clock branches |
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

`make handoff` writes the views for chip integration and the board team into `build/handoff`, from
the final database and GDS. The views of release 2.0 were written from the final database of run
r31 (`make handoff` in its build folder at commit a9b61a8, `runs/r31_closing.rst`); release 2.0 is
not signed off, so they are a preliminary hand-off, and those of release 1.1 were written from the
closing run r20 (`make handoff-1.1` at commit 1a5f95f). They are
the GDS with seal ring and fill, a LEF abstract with the pins on the bond pads, the netlist with
and without supply pins, a Liberty timing model and the SPEF at the slow, typical and fast corners,
and the SDC of each mode. The SPEF is the sign-off command's own extraction of the final database,
and each Liberty model is written in an OpenROAD session of its own. The manifest lists every view
with its size and SHA-256, together with the commit and the database, and the target fails when a
view is missing or empty. The pinout, supplies, clocks, reset and programming sequences and the
board timing are in `doc/integration.rst`, whose pinout table `make pinout` checks against the
final database. All three releases have the same pins, outline and constraints.

## Release 2.0

Release 2.0 is release 1.1's logic with the mends of the Status section, laid out anew through
the whole flow, with release 1.1's pad ring, power grid and pinout, so it is pin-compatible with
releases 1.1 and 1.0, and with its transmit SRAMs 60 um in from the east edge. Its sign-off configuration is
`signoff/urtite_anc_2_0.toml`, with the same locked limits and shared settings. Its flow differs after the clock trees: the SPI tree is
delayed to the core tree at the fast corner, the scan chains are stitched again by leaf net and
arrival, the early core leaf nets are delayed on their highest all-early net, the always-on gates
that miss setup are delayed toward the registers that drive their enables, and hold is repaired to
the 50 ps uncertainty alone. The hold plan, its review (rows H1 to H9 of the design review) and the
census that it follows from are in the specification (Release 2.0 layout). Releases 1.0 and 1.1
use none of these stages and options.

Run r24 (`runs/r24_release2.rst`) built release 1.1's logic without the mends in this flow from an
empty build folder on commit 911887f and stopped in the ECO on one clock pin. On its best ECO
database, taken by hand:

| figure | release 1.1 (r20) | release 1.1 logic in the release 2.0 flow (r24, best ECO database) |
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

Run r26 (`runs/r26_far_pin_repeaters.rst`) tried that pin's fix, a repeater for each far clock pin,
and it left 91 misses and -1.30 ns of setup after the first ECO round against r24's 50, so the
option is off. The ECO stage now makes the database with the fewest misses final when its rounds
stop with misses left, so that the sign-off command judges the whole chip. Metal5 now takes the
same fill between the routes as Metal4, since r24's GDS had 23 to 27% of Metal5 in the windows
over the middle of the core. Run r31 of the mended RTL is described under Status, and the earlier runs r27 to r29 in their records (`runs/`). The delay and hold cells above the aim come from the link tree, which
stays undelayed (run r25 found that four delay cells at its root leave the transmit pins +0.008
ns of setup).

## Release 1.1

Release 1.1 is **not signed off**: the sign-off command ends SIGNOFF OPEN on it, with its one open
item a fault of the command. It is release 1.0 with the merger's sleep during the skew wait, made as
an engineering change on release 1.0's routed chip, and its build runs at commit 1a5f95f, where
release 1.0's RTL, constraints and flow scripts were unchanged, so the build makes its database
first. The RTL change and its unit bench are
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
`make handoff` on the same final database. Its database built unchanged from the checkout up to
commit 1a5f95f: run r19 and the closing run r20 of release 1.1 rebuilt it from an empty build folder, and its `final.odb`
has the SHA-256 of r18 (5b8788d5...) both times, and so did run r21 on commit cbed733. A rebuild on
the scripts of commit 1a5f95f, which add release 2.0's stages and options, has not been run. From
commit 982f63c on, the GDS stage adds Metal5 fill and `rtl/` holds release 2.0, so release 1.0 no
longer builds from later commits. Its sign-off settings sit in `signoff/urtite_anc_common.toml`,
which its configuration and release 1.1's include, and at commit 1a5f95f `make signoff-1.0` and
`make handoff-1.0` build and check it on its own.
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
| `signoff/` | the sign-off configurations of the three releases (those of 1.0 and 1.1 run at commit 1a5f95f), their shared settings, the locked limits and the pending list |
| `eco/` | the RTL and unit-bench change of release 1.1, as a patch on release 1.0's sources, applied by the build at commit 1a5f95f |
| `doc/` | specification, interface, integration notes, design review, known limitations |
| `runs/` | the runs table, run records, layout pictures, and `signoff.csv`, which `signoff run --record` writes |
