r12: current RTL to GDS with the ECO stage, and a whole sign-off run
====================================================================

The run built the current RTL (the two-cycle rule lookup of r10, the clock trees and gated
crossings of r11) through every stage of ``make final`` in one build folder, in steps as the
flow changes landed: placement to global route at commit de264cb, detailed routing and fill at
a849279, then the extraction, the ECO and the GDS at 5c4b04c. Each stage reran only when the
content of its inputs changed, so no stage of the result predates its own inputs. Run times at
8 threads: placement 4 minutes, clock tree and timing repair 4, global route 5, detailed route
40, ECO 20 (of which 10 in detailed routing), GDS 7.

Chain inputs
------------

Each chain input now passes an AND with ``test_mode`` (commit de264cb). In r10 the scan hold at the
chain heads (-1.19 ns) and the 8 ns crossing bound on the same receive pads in func and bist could
not both be met. Here scan hold at the chain heads is met, and no chain-head path shows in the
func or bist reports.

ECO
---

The ECO stage (``flow/eco.tcl``) starts from sign-off's own extraction of the filled database.
Its clock step took 36 tree buffers one or two sizes up and put 6 repeaters ahead of far clock
pins. The func session sized up or buffered 87 nets over 85% of a slew or capacitance limit,
most of them SRAM inputs driven by ``sg13g2_buf_1`` placement buffers and the write data
registers of the deskew SRAMs, and repaired hold. The scan session added 16 hold buffers, and
the transmit step put one or two delay cells on the selects of 9 pins. Detailed routing of the
touched nets ended with no violation after one antenna round.

``signoff run --only slack,electrical,clocks`` before (on ``5_3_fill.odb``) and after the ECO:

==========================================  ===========================  ===========================
item                                        before                       after
==========================================  ===========================  ===========================
slew at slow                                101 pins, 2.123 ns at an     2 pins, 0.691 ns at
                                            SRAM data input              ``A_ADDR[4]`` (0.595)
setup at slow, registers                    -0.133 ns, 41 endpoints      met
hold, registers (slow, typ, fast)           -0.484, -0.252, -0.107 ns    met
output setup at slow                        -0.410 ns, 2 pins            -0.028 ns, 1 pin
output hold at fast                         -0.392 ns, 12 pins           -0.300 ns, 10 pins
clock-pin slew at typical                   288.6 ps, 84 pins            152.3 ps, 2 pins
link_clk port registers from their mean     0.904 ns                     1.028 ns
scan port registers from their mean         1.32 ns (core), 1.59 (link)  1.31 ns (core)
==========================================  ===========================  ===========================

The transmit step adds a delay cell only where the pin's setup slack at slow pays for it, and
several pins had 0.68 to 0.74 ns, so output hold at fast stays. The falling-edge receive capture
registers are the latest link_clk port registers, up to 1.03 ns after the mean at slow on the
extraction, while the flow's own placement-parasitic report put them 0.24 ns after it, so the
clock tree stage's balance of that tree needs the extracted figures.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on this build at commit 2a9e71e. It ended::

   SIGNOFF OPEN urtite_anc (not signed off): 25 passed; open: routing, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

DRC passed in 3,370 s, with the 1,040 Pad.fR markers where a bond pad meets its I/O cell left
uncounted inside the kit's black boxes, so the fill of commit a849279 holds on the routed chip.
LVS passed 23 of 23. The open items are those of the table above, each under its row in
``signoff/pending``, and the routing check's bond-pad row. The run wrote its 16 figures to
``runs/signoff.csv``: 85.9 mW at full load (pads 66.7 mW, SRAMs 1.25 mW, clock network 5.3 mW),
0.37% of static drop on VDD, 3,511 mm of wire, 1.009 mm2 of cells and 0.638 mm2 of SRAMs in a core
of 2.910 mm2 (56.6%), 36,881 logic cells and 9,116 registers.

The project's own checks ran after the verdict on the same netlist, with sign-off's extraction
at typical: scan shift through all eight chains (9,116 flops) and the four-state reset check pass,
94.7% of the flops sit behind a clock gate, and no routed signal wire lies above Metal5 (0 of
53,056 nets). The power check failed, as ``make signoff`` reports with its exit status:

======================  ===========  ===========================
workload                standard     of full load
                        cells
======================  ===========  ===========================
full load               18.211 mW
idle                    4.775 mW     26.2% (limit 15%)
one link                8.207 mW     45.1% (limit 40%)
BIST                    7.449 mW     SRAMs 0.547 mW, against 1.243 mW at full load
======================  ===========  ===========================

No SRAM is selected in idle. Against the clock-tree figures of r11 (21.5% and 41.5%), the hold
buffers, the ECO's larger clock buffers and the extracted wire raise idle by 1.6 mW.

Not run: ``make signoff`` from an empty build folder on one commit, and the strict antenna deck
that the kit's notes describe.
