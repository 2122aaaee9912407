r20: closing run of release 1.1
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran once from an empty build folder on commit 00017a1, at the
pinned 8 threads, from 05:28 to 08:22 (2 h 54 min). It rebuilt release 1.0's database with the frozen
scripts, made the release 1.1 change on it, ran the whole sign-off command on the changed chip with
``signoff/urtite_anc_eco1.toml``, and ran the own checks beside it on the same final database with the
last judge's extraction. The make exited 0. The sign-off command ended::

   PASS  frozen       6 of 6 items passed, 252 s
   OPEN  routing      5 of 6 items passed, 512 s
           fail top_layer: 54 nets above Metal5: bist_done on TopMetal2 at 903.000 105.000 um, bist_en on TopMetal2 at 814.000 105.000 um, ... and 49 more [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  slack        63 of 63 items passed, 115 s
   PASS  lvs          23 of 23 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 2686 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN urtite_anc_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The one open item is the routing check's count of the 54 bond-pad pins on TopMetal2, the ``tool:``
row of ``signoff/pending``, tried again here with signoff 1.6d and unchanged. The own signal-layer
check stands in for it::

   PASS signal_layers: 0 of 57288 routed signal nets have wire above Metal5

The record check does not compare on this configuration. The 16 figures that ``--record`` wrote for
``urtite_anc_eco1`` equal those that run r19 wrote, so ``runs/signoff.csv`` is unchanged.

Release 1.0's database
----------------------

The rebuild took 1 h 32 min: synthesis 49 s, floorplan to repair 4 minutes, clock trees and repair 7,
global route 19, detailed route 29, and the ECO 30 over two rounds and three judges. The judges
counted 1,380, then 6, then 0 misses, as in r18 and r19, and ``final.odb`` has the SHA-256
5b8788d5..., that of r18's hand-off manifest. Release 1.0's GDS is not built by this target.

The change
----------

The change took 37 minutes and repeated r19 exactly. Its ``final.odb`` has the SHA-256 274550c3...,
that of r19::

   endpoints compared 30706 over 14336 vectors
   endpoints changed 64
   cone cells 206
   cone inputs taken from kept nets 95
   eco: release11/7_4_fill has 25 misses, 2 setup items under 0.05 ns, worst setup slack -0.21311 ns
   eco: release11/eco_1/6_8_eco_fill has 0 misses, 0 setup items under 0.05 ns, worst setup slack 0.19439 ns
   eco: release11/final.odb is eco_1/6_8_eco_fill, worst setup slack 0.19439 ns

==============================================  ========
stage                                           time
==============================================  ========
synthesis of the patched copy                   44 s
changed cones                                   6 s
change stage                                    19 s
global route                                    96 s
detailed route with antenna rounds              539 s
fill                                            6 s
first judge (25 misses)                         155 s
round 1 (clock, func, scan, bist, route, fill)  567 s
second judge (0 misses)                         127 s
GDS with seal ring                              372 s
==============================================  ========

Sign-off of the changed chip then took 46 minutes, 45 of them in DRC, with the own checks on the other
cores.

Before and after
----------------

Release 1.0's figures are those of r18, whose database this run rebuilt bit for bit. The power figures
are the own power check's, on the sign-off command's extraction at the typical corner.

=====================================  ==============================  ==============================
figure                                 release 1.0 (r18)               release 1.1 (r20)
=====================================  ==============================  ==============================
idle at 360 link cycles of skew        19.8% (4.097 of 20.717 mW)      12.2% (2.504 of 20.453 mW)
idle                                   12.4%                           11.8% (2.411 mW)
one link                               39.6%                           38.3% (7.829 mW)
full load, standard cells              20.717 mW                       20.453 mW
flops behind a clock gate              91.7%                           91.7% of 9,371
setup slack                            +0.002 ns (func, bist, slow)    +0.194 ns (func, bist, slow)
hold slack                             +0.047 ns (scan, fast)          +0.050 ns (fast, every mode)
recovery, scan, slow                   +0.354 ns                       +0.354 ns
output setup and hold                  +0.304 ns, +0.325 ns            +0.304 ns, +0.324 ns
link_clk port registers, func, scan    0.510 ns, 0.955 ns              0.516 ns, 0.952 ns
core_clk port registers, scan          0.846 ns                        0.844 ns
clock-pin slew                         129 ps                          129 ps
IR drop, VDD and VSS                   0.28%, 0.40%                    0.28%, 0.40%
cells, buffers and ties aside          37,909                          37,742
cells added, removed                                                   269, 52
cells resized, moved                                                   16, 4
nets routed again                                                      754
total power (sign-off)                 88.36 mW                        88.11 mW
mutants, all and control               27 of 30, 17 of 20              26 of 30, 17 of 20
=====================================  ==============================  ==============================

Every figure of the sign-off command's report equals r19's but the RTL simulation time (28.9 s
against 26.8 s).

Worst paths
-----------

From the sign-off command's timing reports of the changed chip::

   setup func slow  +0.194  u_core.rule_index[4]$_DFF_P_ -> u_core.u_merger.u_unit_gate.u_cell
   setup func slow  +0.218  u_core.g_channel[0].u_wake_channel.u_link_wake_sync.q$_DFF_PN0_ -> u_core.u_core_root_gate.u_cell
   max delay        +0.247  u_core.g_deskew[1].u_rx_fifo.g_word[6].word[31]$_DFF_P_ -> u_core.g_deskew[1].u_deskew_queue.speculative_pointer[2]$_DFFE_PN0P_
   hold func fast   +0.050  u_core.g_deskew[0].u_deskew_queue.g_record[0].number_held[4]$_DFF_PN0_ -> u_core.g_deskew[0].u_deskew_queue.g_record[2].number_held[7]$_DFF_PN0_
   hold func fast   +0.053  u_core.unit_busy[8]$_DFF_PN1_ -> u_core.g_sram[1].u_deskew_sram.bist_enable$_DFF_PN0_

The worst setup path ends at the enable of the merger's unit gate, which the change rebuilt, and the
next at the core root gate's enable, as the change's wake path. Both have the 50 ps margin that the
specification asks of the change.

Own checks
----------

::

   PASS scan_shift: 8 of 8 chains shift, 9371 flops
   PASS scan_capture: 0 of 74048 predicted values differ over 8 patterns (1120 of 75168 unpredicted, 6672 captures differ from the load)
   PASS memory_bist: 9 of 9 runs as expected, where the clean run must report no failing SRAM and a stuck cell in each SRAM that SRAM alone
   PASS reset_known_outputs: 0 of 25 control outputs unknown after reset
   PASS power_idle_ratio: 11.8% of full load (limit 15%), 2.411 of 20.453 mW
   PASS power_one_link_ratio: 38.3% of full load (limit 40%), 7.829 of 20.453 mW
   PASS idle_sram_select: 0 of 8 SRAMs selected in the idle window
   PASS bist_sram_power: BIST 0.547 mW against full load 1.243 mW of SRAM power
   PASS power_idle_skew_ratio: 12.2% of full load at 360 link cycles of skew (limit 15%), 2.504 of 20.453 mW
   PASS gated_flop_share: 91.7% of 9371 flops behind a clock gate (target 85%), 780 ungated
   own checks: 10 passed, 0 failed

Hand-off
--------

``make handoff`` then wrote the 13 views of release 1.1 from the same database in 4 minutes, and the
pinout check against the integration notes passed::

   # commit 00017a109aa6
   # source build/flow/release11/final.odb  106082805  274550c32a4bffea1869a962d787febb641dc2d4b82de5e58e7325b0b7adfc88
   urtite_anc.gds  128434630  f32596509217c1191487ca0961bd047b90c7183fd10b16be9aed4c5b272b93df
   PASS handoff: 13 views listed in build/handoff/MANIFEST

Not checked in this run: release 1.0's GDS and its own sign-off, which r19 ran on the same bit-identical
database. BIST still draws 10.550 mW of standard-cell power against 9.307 mW on release 1.0, as in
r19, and the cause stays as the known limitations give it.
