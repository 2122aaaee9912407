r10: rule lookup over two cycles
================================

The placement of the RTL with unit clock gates (r09) had its worst register path in the 64-rule
compare, from slot 0 of the merger's input buffer through the DID and SDID compares and a
six-level priority tree to the distributor's packet mask::

   -0.837  u_core.header_did[...] -> u_core.u_distributor.packet_mask[...]

The logic had not changed since r05 (-0.415 ns), but the unit gates had moved the merger and the
distributor apart. The rule table now resolves eight groups of eight rules in stage 3, the
distributor registers the eight group results and the default action with the header (53 flops
in place of 5), and the priority between the groups runs in stage 4 ahead of the stage-4
register. A packet keeps the action of its compare, so no behaviour at the pins changed: the
twelve bench runs and the unit benches pass, and line clear stays at 1,107 cycles.

The worst setup path of run r08 crossed three nets at 1.2 to 1.7 ns of slew, inside the library's
limit of 2.5 ns, so the placement repair had left them. That repair now works to 1 ns.

The run built the RTL of commit 3c1fb42 with the flow of commit 8623357 from an empty build
folder (``make final``). Figures at the slow corner, func mode:

=================================  ==========  ==========
figure                             r09         r10
=================================  ==========  ==========
logic cells at synthesis           36,470      36,488
flops                              9,068       9,116
placed register WNS                -0.837 ns   +0.750 ns
placed scan-mode setup WNS         --          +1.351 ns
global route overflow              --          0
setup WNS after global route       --          -0.11 ns
hold WNS after global route        --          +0.05 ns
=================================  ==========  ==========

Placement keeps the core at 52% of the scan-inserted cells and SRAMs: 1,380.48 x 2,101.68 um in
a die of 2,082 x 2,805 um. Global routing used 35% of Metal2, 25% of Metal3, 14% of Metal4 and
2.6% of Metal5. The placer put the distributor at 77% and the merger at 22% of the core's height,
both in the centre column.

Routing and sign-off without the deck
-------------------------------------

The same build went on through detailed routing (53 minutes, no router or antenna violation after
three antenna rounds), fill and the GDS with the fill of that commit, 84 minutes in all for
``make final``. ``signoff run`` then ran every check but drc, mutants and record on it.
Lock, design, size, bench, placement, structure, antenna, parasitics, grid, corners, macros,
equiv, crossings, coverage, constrained, exceptions, sdc, gatesim, power, ir, rtl and lvs
(23 of 23) passed. The misses:

===========  ===========================================================================
check        items
===========  ===========================================================================
slack        setup -0.42 ns at slow, 40 endpoints, from a deskew queue's ``records_full``
             to the merger's unit gate enable
slack        output setup -1.934 ns at slow on ``tx3_data[4]``, 9 of 24 transmit pins:
             the three delay cells on each select
slack        hold -0.055 ns (link domain, receive port to receive FIFO words)
slack        scan hold -1.19 ns at slow from ``rx1_data[1]`` into a chain head
electrical   120 slew misses at slow: 4.0 ns at a receive FIFO word gate's enable,
             driven by an ``sg13g2_nor3_1`` 240 um away, and 1.1 to 1.55 ns at SRAM
             address, data, REN and WEN pins against 0.595 ns; 2 capacitance misses
clocks       clock-pin slew 187 ps at typical on 29 pins; link_clk port registers 0.89 ns
             from their mean against 0.6 ns
routing      the 54 bond-pad pins on TopMetal2 (the tool row)
===========  ===========================================================================

Figures of that run: 92.5 mW at full load, 3,545 mm of wire, 1.108 mm2 of cells in a core of
2.901 mm2. The chain heads' receive pads now pass an AND with ``test_mode`` (commit de264cb),
the selects take one delay cell each with the rest added by the ECO stage pin by pin, and the
clock tree of r11 replaces the one used here; those changes make the next run.
