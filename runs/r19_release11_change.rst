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
onto the nearest scan-enable net with room for a load.
