r19: the release 1.1 change on release 1.0's chip
====================================================

Release 1.0's database was built again from an empty build folder with its frozen scripts, at 8
threads, on commit 14cb020 (design of fa94c14). Its ``final.odb`` has the SHA-256 5b8788d5...,
the same as the one in the hand-off manifest of run r18, so the rebuild repeats r18 bit for bit.
Stage times: synthesis 29 s, floorplan to repair 3 minutes, clock trees and repair 6, global route
19, detailed route 29, and the ECO 27 over two rounds and three judges (1,380, 6 and 0 misses as in
r18), then the GDS in 5.

The change was then worked out on that database, trial by trial, each judged as the release's ECO
rounds judge a database (``signoff run --only parasitics,slack,electrical,clocks`` on the filled
result). The cone stage found 64 changed endpoints on 14,336 vectors: the enables of the merger's
control, unit and timer gates, its activity register ``unit_busy[25]``, the root gate's enable, the
clocks of the 26 timer registers, and 24 next-state inputs of the wake channels' event counts
whose function is unchanged but whose registers differ between the two syntheses. It built 206
cells and removed 52.

Trials
------

The first trial hung the timer's gate at the branch of the ``core_wake`` gates and kept the
classification compare in the control and timer enables. Its judge counted 310 misses::

   fail slack setup/func/slow_1p08V_125C 30 -3.3743 ns (at least 0), u_core.expected_line[2]$_DFFE_PN0P_/Q to u_core.u_merger.u_timer_gate.u_cell/GATE
   fail electrical fanout/func/slow_1p08V_125C 8 8 pins over; worst u_core.u_merger.u_timer_gate.u_cell/GCLK 26 (at most 8)
   fail clocks slew/func/typ_1p20V_25C 26 719.34 ps (at most 150), u_core.u_merger.next_timer[1]$_DFF_PN0_/CLK

The timer gate's clock arrived at 1.44 ns and the control registers' at 5.56 ns, and the enable
passed the compare of every head record against the expected line. The fix took the compare out of
both enables (the control enable now sees a change of ``line_valid``, and an assertion checks that
the registered classification is current whenever the gate is closed), gave the timer's enable only
the starts and the line advance, and built buffers of eight loads under the new gate.

The second trial, with the gate on a leaf of the always-on registers, counted 136 misses, setup
-1.47 ns at the merger's unit gate through the start of a count, and 0.69 ns lost in deskew queue
0's own gates, whose ``record_count`` net now also ran to the merger. Its first ECO round stopped
with a crash in ``repair_timing`` (``rsz::Rebuffer::rebufferPin`` to
``grt::GlobalRouter::getPinGridPositions``, signal 11). The fix took the count's start out of the
control enable (``SKEW_TIMEOUT`` at 0 became a wake cause of its own, which the unit bench found),
put a buffer beside the driver of every release net that gained far loads, chose the timer gate's
clock net by its arrival against the merger's unit gate (3.69 ns against 3.51 ns on placement
wires), and sized the new cells on placement wires before routing.

The third trial counted 81 misses: setup -0.62 ns at the unit gate from deskew queue 2's read
pointer through three hold delay cells of the release, and a ninth load on four nets where the
isolating buffer joined nets that already had eight. After the fanout fix the fourth counted 43
misses, and its first round could not buffer the new ``nand4`` that drove a 54 fF wire
(RSZ-0075), so its func session ended at -0.24 ns. The fifth placed new cells halfway between their
drivers and their loads and put a buffer behind every new gate with more than 150 um of output wire;
on placement wires the new paths went from -0.45 to -0.04 ns. Its judge counted 32 misses, setup
-0.21 ns at the unit gate, hold -0.41 ns from the timer into a scan neighbour, and a ninth load on
the scan-enable net that the timer gate's test pin had joined. The sixth trial takes the test pin
onto the nearest scan-enable net with room for a load, and it is the change of commit 66d3ba1.

The change that converged
-------------------------

``make R11_BASE= release11`` on the rebuilt database, at 8 threads. The cone stage rebuilt 64
endpoints with 206 cells, took 100 cone inputs from nets of the release, and the change stage
reported::

   eco: 207 cells added, 52 cells removed
   eco: u_core.u_merger.u_timer_gate.u_cell/CLK joins core_clk_balance_net20922 at 3.689 ns, where u_core.u_merger.u_unit_gate.u_cell/CLK is at 3.513 ns
   eco: u_core.u_merger.u_timer_gate.u_cell/GCLK drives 26 loads through 4 buffers
   eco: 41 nets of the release drive their new loads through a buffer
   eco: 11 new gates drive their long wires through a buffer
   worst slack max -0.04

Routing and fill left no violation and no antenna fault. The first judge counted 25 misses::

   fail slack setup/func/slow_1p08V_125C 2 -0.21311 ns (at least 0), u_core.rule_index[4]$_DFF_P_/Q to u_core.u_merger.u_unit_gate.u_cell/GATE
   fail slack hold/func/slow_1p08V_125C 2 -0.38111 ns (at least 0), u_core.u_merger.next_timer[1]$_DFF_PN0_/Q to u_core.u_reg_file.g_link[1].g_counter[6].u_counter.count[12]$_DFFE_PN0P_/SCD

The hold misses are shift paths from the timer, which now clocks earlier than its scan neighbours.
One round resized 15 cells, swapped the pins of 5, made two hold delay cells faster, took one load
from a delay cell and inserted 5 hold buffers. The second judge counted no miss, with the worst
setup slack at +0.194 ns, so no round was spent on the 50 ps margin::

   eco: release11/eco_1/6_8_eco_fill has 0 misses, 0 setup items under 0.05 ns, worst setup slack 0.19439 ns

Stage times of the change: synthesis 33 s, cone and change stages under a minute, global route
91 s, detailed route with its antenna rounds 475 s, two judges 261 s, one round 566 s, the GDS 304
s, about 29 minutes in all.

=============================  ==============  ==============  ==========
figure                         release 1.0     change before   change after
                               (r18, r19 base) its round       its round
=============================  ==============  ==============  ==========
judge misses                   0               25              0
setup slack, slow              +0.002 ns       -0.213 ns       +0.194 ns
hold slack                     +0.047 ns       -0.381 ns       +0.050 ns
cells added, removed                           207, 52         269, 52
cells resized, moved                                           16, 4
nets routed again                                              754
=============================  ==============  ==============  ==========

Sign-off of the changed chip
----------------------------

``make R11_BASE= signoff SIGNOFF_FLAGS=--record`` then ran the whole sign-off command on the changed
chip, with the own checks beside it on the last judge's extraction of the same database. It took 55
minutes, DRC 54 of them::

   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          23 of 23 items passed
   FAIL  frozen       5 of 6 items passed
           fail placement: 4 changes: _40373_ (was 913.44 1440.18 R0, is 913.44 1443.96 MX), _43774_ (was 778.56 1364.58 R0, is 778.08 1364.58 R0), place14209 (was 496.8 1882.44 MX, is 496.8 1878.66 R0), rebuffer24505 (was 427.68 1239.84 MX, is 427.68 1243.62 R0)
   OPEN  routing      5 of 6 items passed
   SIGNOFF FAIL urtite_anc_eco1 (not signed off): 28 passed; failed: frozen; open: routing

The four cells are cells of release 1.0 that the ECO round resized and the legalizer moved, because
the release's round script locks only the cells that keep their size. ``make frozen-except`` now
writes moved cells into the configuration's except list besides removed ones, and ``signoff run
--only frozen`` on the same database then passed 6 of 6 (cells added 269, removed 52, resized 16,
moved 4, nets rerouted 754). The routing item is the ``tool:`` row of the bond-pad pins; the own
signal-layer check found 0 of 57,288 routed signal nets above Metal5.

=====================================  ==============================  ============================
figure                                 release 1.0 (r18)               release 1.1 (r19)
=====================================  ==============================  ============================
setup slack                            +0.002 ns (func, bist, slow)    +0.194 ns (func, bist, slow)
hold slack                             +0.047 ns (scan, fast)          +0.050 ns (fast)
output setup and hold                  +0.304 ns, +0.325 ns            +0.304 ns, +0.324 ns
link_clk port registers, func, scan    0.510 ns, 0.955 ns              0.516 ns, 0.952 ns
core_clk port registers, scan          0.846 ns                        0.844 ns
clock-pin slew                         129 ps                          129 ps
IR drop, VDD and VSS                   0.28%, 0.40%                    0.28%, 0.40%
cells, buffers and ties aside          37,909                          37,742
total power (sign-off)                 88.36 mW                        88.11 mW
mutants, all and control               27 of 30, 17 of 20              26 of 30, 17 of 20
idle, one link, idle at skew           12.4%, 39.6%, 19.8%             11.8%, 38.3%, 12.2%
full load, standard cells              20.717 mW                       20.453 mW
=====================================  ==============================  ============================

Own checks on the changed chip's netlist: 8 of 8 scan chains shift, scan capture 0 of 74,048
predicted values wrong, memory BIST 9 of 9 runs, no control output unknown after reset, 91.7% of
flops behind a clock gate, and the power ratios above, all passing.

Not checked in this run: the change was made and signed off in steps on one build folder, so this
is not the closing run from an empty build folder, and the frozen placement item passed only in the
separate run with the corrected list. A trial that qualified the merger's active-link term with its
reset, for BIST power, rebuilt 65 cones with -0.28 ns on placement wires and was stopped before
routing.

``make R11_BASE= handoff`` then wrote the 13 views of the changed chip (its ``final.odb`` has the
SHA-256 274550c3...) into ``build/handoff`` from the same database, with the sign-off command's own
extraction and one Liberty model per corner, and the pinout check against the integration notes
passed.

Release 1.0 on its own
----------------------

With its settings moved to ``signoff/urtite_anc_common.toml``, ``signoff run signoff/urtite_anc.toml``
ran on the rebuilt release 1.0 database and the GDS of the rebuild (44 minutes)::

   PASS  record       18 of 18 items passed
   SIGNOFF OPEN urtite_anc (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
