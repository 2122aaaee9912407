r31: release 2.0 closing run with the short-tail prefetch and the always-on savings
==================================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12`` ran from an empty build folder in a fresh
clone of commit 5d49ecf, from 06:09 to 08:24. Against run r29 the RTL adds the transmit
port's prefetch of the last packet's data entries (a short last packet at the window end no longer
starts the next line at word 5) and the line timer's early-TRS count taken as the ``since`` count
plus an offset. The flow adds the gathering of the 29 free ``core_clk`` registers before placement
repair (``FREE_CLUSTER``), the hoist of a clock gate above a crowd of late port registers, the
removal of clock buffers left without loads, and the ECO rounds' new stop rule (below). Run r30 on
commits 6f9ceef and 61c2dd1 built the same layout up to its ECO; its build folder was lost with
its machine before its sign-off ended, so this record gives r31's figures only.

Stage times: synthesis 57 s, placement and scan 196 s, repair 151 s, clock trees with the hold
plan 272 s and 231 s of balance and repair, global route 410 s (no overflow, worst setup -0.07 ns
and hold -0.02 ns at its estimate), detailed route 1,136 s, GDS 320 s. Each ECO judge took 118 to
148 s, and the rounds 645, 417 and 439 s.

ECO rounds
----------

=====  =======  ===================  ==================  ===========================================
judge  misses   setup at slow (ns)   hold (ns)           port skew, scan slow, link_clk (bar 1.2 ns)
=====  =======  ===================  ==================  ===========================================
1      1,949    -0.478               -0.588              2.403 (218 port registers over)
2      8        +0.156               +0.0015             1.2072 (8 over)
3      12       +0.156               -0.0186             1.0177
4      0        +0.156               +0.0015             1.0177
=====  =======  ===================  ==================  ===========================================

The first judge found 292 late link_clk port registers in scan mode at slow and 305 late core_clk
ones, each over the cap of 64 for single moves, so they were listed as crowds. The first round's
clock step moved 15 clock gates above them up their trees: six word gates of receive FIFO 0, and
the pointer, four record and four slot gates of transmit queue 0. Word gates 6 and 7 found no
buffer within 300 um above them. The second judge left 8 word
registers of that FIFO 0.0072 ns over the bar::

   fail clocks port_skew/scan/slow_1p08V_125C/link_clk 8 1.2072 ns (at most 1.2),
      u_core.g_deskew[0].u_rx_fifo.g_word[0].word[31]$_DFF_P_/CLK at 4.368, mean 3.161; 8 of 2997 port registers over

The second round hoisted word gates 0, 1 and 3 once more and mended that item, but left 12 new
hold misses of a few ps on one core path that it had not touched::

   fail slack hold/func/typ_1p20V_25C 1 -0.018554 ns (at least 0),
      u_core.g_txq[1].u_tx_queue.record_count[1]$_DFFE_PN0P_/Q to u_core.u_merger.room[1]$_DFF_PN1_/D

Run r30 stopped at this point, since its rounds ended as soon as a round left as many misses as it
found, and kept the database with 8 misses. Commit 5d49ecf stops the rounds only when one of the
items a round was given still fails, so r31 gave the third round to the hold misses, and the
fourth judge found none. The cause of the new hold misses was not read; the release 2.0 repair
works at a hold margin of 0, so the routes of a round move such paths across it.

final.odb is the third round's database. The transmit pins keep +0.252 ns of output setup at slow
and +0.376 ns of hold at fast; the link_clk port registers in function mode lie within 0.308 ns of
their mean (0.6), and clock-pin slew is 128.3 ps (150).

Sign-off
--------

The sign-off command on final.odb ended SIGNOFF OPEN, with 26 checks passed and only mutants and
routing open on their rows of ``signoff/pending``::

   SIGNOFF OPEN urtite_anc_2_0 (not signed off): 26 passed; open: mutants, routing; not applicable:
      lock, frozen, rebuilt, levels, faults, record

Lock and record are not applicable in a clone outside the project's folder; ``--record`` wrote its
16 figures to ``runs/signoff.csv``. Slack (63 of 63), clocks (27 of 27), electrical (28 of 28),
crossings (10 of 10), equiv, rtl, gatesim (24 of 24), coverage (lines 96.5%, branches 95.3%),
bench (17 of 17), power, IR, grid, macros, placement, structure, antenna, DRC (863 rules with
density, 2,745 s) and LVS (23 of 23) passed. Setup is +0.156 ns at slow in func and bist and +0.231
ns in scan, hold +0.0015 ns at fast, recovery +0.232 ns (scan, slow) and removal +0.209 ns (fast).
The scan port registers lie within 1.018 ns (link_clk) and 1.135 ns (core_clk) of their means
(1.2). The size check counts 42,556 cells, buffers and ties aside (r29: 40,362). Total power on the
full-load run is 88.3 mW, of which pads 66.7 mW and SRAMs 1.26 mW, and the static drop is 0.29%
(VDD) and 0.23% (VSS).

Mutants caught 21 of 30 over all logic (bar 85%), the same nine survivors as in run r29, each with
the unit bench run that catches it in ``signoff/pending``. The routing row is the ``tool:`` row of
the bond-pad pins: signoff 1.6d counted the same 54 signal ports above Metal5 on this chip, and the
own check of routed signal wires found 0 of 60,704 nets above Metal5.

Own checks
----------

The own checks ran beside the sign-off command with the typical extraction of the fourth judge and
passed 9 of 10 in the run::

   PASS power_idle_ratio: 12.8% of full load (limit 15%), 2.648 of 20.692 mW
   PASS power_one_link_ratio: 39.3% of full load (limit 40%), 8.134 of 20.692 mW
   PASS power_idle_skew_ratio: 13.2% of full load at 360 link cycles of skew (limit 15%), 2.737 of 20.692 mW
   FAIL reset_known_outputs: cannot run, iverilog stopped with exit code 5

The reset check could not compile its elaborated RTL: the prefetch's write at a variable index
became four ``$bwmux`` cells, which Icarus does not know. Commit a9b61a8 maps them to gates, and
the check then passed on the same RTL (0 of 25 control outputs unknown after reset); the other nine
checks were not run again. Scan shift (8 of 8 chains), scan capture (0 of 77,792 predicted values
differ), memory BIST (9 of 9 runs), the idle SRAM select, BIST SRAM power (0.547 against 1.243 mW)
and the gating share (91.6% of 9,811 flops) passed.

Power in mW at the typical corner, standard cells, against run r29:

==========  ======  ======  =======================================================
workload    r29     r31     change
==========  ======  ======  =======================================================
full load   20.186  20.692  +0.506
idle        2.904   2.648   -0.256 (12.8% of full load, was 14.4%)
one link    8.127   8.134   +0.007 (39.3%, was 40.3%)
idle skew   2.989   2.737   -0.252 (13.2%, was 14.8%)
==========  ======  ======  =======================================================

The always-on savings show in idle and idle at skew. One link stayed at 8.13 mW, where the same
savings were spent on the prefetch registers of the one active transmit port, so its share fell
below 40% mostly because full load rose by 0.506 mW with four active ports. The split of these
changes between the line timer, the gathered free registers and the prefetch was not measured.

Hold and delay cells
--------------------

``flow/hold_census.py`` on final.odb, run outside make on the same build folder, counts 2,295
delay and hold cells (``runs/r31_hold_census.txt``), against 2,711 in run r29 and the aim of 1,200:
611 from the function repair after the tree, 1,345 from the scan repair, 142 at global route, 107
in the ECO rounds and 90 in the trees. 1,206 sit on the scan crossings from the link tree into the
core (r29: 1,863).

Floorplan check
---------------

CI's floorplan check on the placed database of this RTL reads 55.0% utilization of the scan-inserted
netlist over the fixed core, above the band of 52 +/- 2 (56 of 57 items passed). The same check on
a placement of commit ecddd9f, before the prefetch (``make release2-place FLOW_THREADS=2``), read
53.5%. The item is listed as a miss up to 55.0% in the check (commit 4801cd4).

The picture is ``runs/r31_release2.png``, drawn by ``flow/unit_boxes.py`` and
``flow/unit_image.py`` from final.odb outside make.

``make handoff FLOW_THREADS=4`` then ran in the same clone, at commit a9b61a8 (its manifest says
dirty for the ``runs/signoff.csv`` that ``--record`` had written), checked the pinout table against
final.odb and wrote all 13 views::

   PASS handoff: 13 views listed in build/handoff/MANIFEST
   # source build/release2/final.odb  111337382  31a9cebfc67eb422de88a256400b28ea7e39ac87411ae56579cc8313b6fed1d5
   urtite_anc.gds  137521344  2cdbbfaa5f54711d18ac00e6361ccf3b46b257e94049f5c96681bc84b5452db8

Not run: no netlist simulation with delays.
