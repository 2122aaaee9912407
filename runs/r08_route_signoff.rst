r08: first routed chip and sign-off
===================================

The flow ran from synthesis to a filled, sealed GDS in ``build/backend/flow`` and the sign-off
command then judged it. This is the first run with every stage of ``make final``.

Detailed routing
----------------

Detailed routing converged in five rounds and 23 minutes::

   [INFO DRT-0199]   Number of violations = 23044.
   [INFO DRT-0199]   Number of violations = 8448.
   [INFO DRT-0199]   Number of violations = 7892.
   [INFO DRT-0199]   Number of violations = 242.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The antenna check then found 31 nets, which took 102 diodes and a second detailed route, and one
more net in a third. The stage took 2,293 s in all. The routes hold 3,472 mm of wire and 390,724
vias, with no router violation and no antenna violation.

Fill and GDS
------------

The fill stage places ``sg13g2_fill_*`` cells only. The GDS stage merges the kit's cell, pad and
SRAM layouts with the platform's bond pad, adds the kit's seal ring and metal fill, and fills
Activ and GatPoly itself in tiles outside every cell. The kit's seal ring generator takes its
width along y, so the die's sides are passed to it swapped. Global densities of the GDS:

==========  ========  ==========
layer       density   rule
==========  ========  ==========
Activ       36.4%     35 to 55%
GatPoly     16.2%     at least 15%
Metal1      43.1%     35 to 60%
Metal2      37.0%     35 to 60%
Metal3      44.9%     35 to 60%
Metal4      46.6%     35 to 60%
Metal5      48.8%     35 to 60%
TopMetal1   53.3%     25 to 70%
TopMetal2   45.6%     25 to 70%
==========  ========  ==========

With Activ tiles alone, a trial on the placed design left GatPoly at 13.3%, so each tile now holds
an Activ square and a GatPoly bar.

The first sign-off run stopped in every netlist check::

   ERROR: Cannot add cell `\pad_driver18316' because a signal with the same name was already created

``insert_buffer`` had given a buffer and a net the same numbered name, because both were asked for
the same base name. The run was stopped. The flow now gives nets their own base name, and the
fill stage renames any net that shares a cell's name (54 here), before the DEF, the netlist and
the GDS are written again.

Sign-off
--------

``signoff run signoff/urtite_anc.toml`` ran on copies of this run's ``synth.v``, ``final.odb``
and ``final.gds`` in ``build/flow``. Lock, design, size, placement, bench, structure, antenna,
parasitics, corners, grid, equiv, crossings, macros, exceptions, constrained, sdc, coverage,
gatesim, power, ir, rtl and lvs passed. The items that failed:

===========  ===========================================================================
check        failing items
===========  ===========================================================================
slack        setup -0.865 ns at slow (func, bist), 14 endpoints, from the head pointer of
             ``u_core.g_deskew[1].u_deskew_queue`` to its unit clock gate
slack        hold -0.030 ns at typical and -0.035 ns at fast (func, bist), 2 and 4
             endpoints in the receive FIFO of link 0
slack        output hold on the transmit pins -0.177 ns at fast (11 of 21) and -0.056 ns at
             typical (4 of 21), func and scan
slack        scan hold -1.65 ns at slow, -1.10 ns at typical, -0.76 ns at fast, from
             ``rx0_data[1]`` into the first register of chain 1
electrical   106 slew misses at slow, the worst 2.01 ns at an SRAM data input against
             0.595 ns, and 6 capacitance misses up to 356 fF
clocks       clock-pin slew 216 ps at typical against 150 ps, 25 of 9,065 pins, at the
             leaves of a gated transmit-queue clock whose buffer sits 300 um away
routing      54 port nets reach TopMetal2 at their bond pads, above Metal5
drc          density: Activ 34.86% against 35% (AFil.g), and 23 windows of 800 um under
             25% on Metal2 to Metal4 (MFil.h) in the middle of the core
drc          front end: 169 AFil.c1 and 167 GFil.d markers, all where the Activ and
             GatPoly tiles meet the seal ring's inner edge
record       runs/signoff.csv holds no row yet
mutants      24 of 30 caught (open, on the pending list)
===========  ===========================================================================

The back-end deck reported 1,040 Pad.fR markers at the bond pads, which sign-off notes for the
kit's bond pad and does not count. The run ended with::

   SIGNOFF FAIL urtite_anc (not signed off): 23 passed; failed: routing, drc, slack, clocks,
   electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

It took 61 minutes, of which drc took 59 (3,557 s). The run's figures include 1,107 cycles of
line clearing, 1.099 mm2 of cells in a core of 2.893 mm2 (60.0% with the SRAMs), 3,472 mm of
wire, 93.6 mW and 0.31% of static drop. Its clock figures at slow are 2.76 ns of latency, 1.41 ns
of skew and 1.05 ns of port skew, which its clocks check accepted.

Causes and changes for the next run
-----------------------------------

Fanout passed in sign-off, which leaves antenna diodes aside, although OpenSTA counted up to 38
loads on some of the placer's buffers. Design repair did not touch them because the constraints
set no fanout limit, so ``set_max_fanout 8`` is now in the constraints. The slew misses
at the SRAM inputs follow the hold buffers, so each timing repair session now ends with design
repair. The slews on the ``test_mode`` and ``bist_en`` nets remained because every mode holds
them constant, so design repair now makes a last pass with them released. The transmit output
hold misses are on the select paths, where sign-off gives no credit for the shared clock
buffers, so each select now takes three delay cells. A trial of these changes up to the stage
``4_5_tx`` gave no fanout miss, 17 slew misses outside the pads (test_mode nets, before the last
change) and +0.26 ns of transmit hold at fast on placement parasitics. A second trial with all
changes had 2 slew misses outside the pads at ``4_5_tx`` and reached global route with no
overflow, setup at -0.70 ns and hold at -0.02 ns (both corners, global-route parasitics). It was
not routed in detail.

The scan hold miss at the chain input most likely follows the setup repairs of the bist session and of the
global route stage, which removed 25 and 3 buffers. In a mode that holds ``scan_en`` at 0 the hold
buffers on a shift path time nothing, so they look idle. Both setup repairs now keep every buffer.

An attempt to repair hold on the routed database used OpenROAD's own extraction, which gave zero
wire capacitance on some clock nets and hold misses of 0.49 ns that sign-off does not see. Its
incremental global route also stopped with congestion. It was abandoned, and no ECO stage is in
the flow. The clock report now uses placement parasitics at every stage for the same reason.

The fill now keeps 3 um from the seal ring's inner edge, and each tile holds 5 x 4.6 um of
Activ and 5 x 4.8 um of GatPoly. Measured inside the seal ring, that raised Activ from 36.4% to
36.5% and left GatPoly at 16.1%. The kit's deck counts the whole die, which read 34.86% for the
36.4% here, so the new fill is still expected to miss AFil.g by about 0.05%. The local metal
windows in the core have no fix yet, since the kit's metal fill finds no room between the routes.

Not checked: these changes have not yet run through routing and sign-off, and the setup miss at
the deskew unit gate has no change of its own.
