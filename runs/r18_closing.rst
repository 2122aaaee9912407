r18: closing run from an empty build folder
============================================

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` started from an empty build folder on commit
fa94c14 and ran to its end in one go. The commit adds to r17's design the setup repair of the
scan-mode reset tree, the repeaters for clock pins far from their driver, the relief of hold delay
cells on setup misses, the clocks check in the ECO's judge, the scan session's hold repair kept off
func-critical nets, and the ``[[timing.offset]]`` entry for the transmit launch registers. Stage
times at 8 threads: synthesis 1 minute, floorplan, placement, scan and repair 6, clock trees and repair 12,
global route with its repair 26, detailed route with three antenna rounds 41, and the ECO 44 over
two rounds and three judges.

Up to global route the run repeated r17. Timing repair after the tree inserted 1,482 hold buffers in
func mode and 1,895 in scan mode, as in r17, and the scan session now also repaired six setup
endpoints of the reset tree. Global route ended without overflow (4,896,108 um). Setup stood at
-2.50 ns on the global routes before repair and at -0.12 ns after it. Detailed routing ended with no
violation and no antenna fault after three antenna rounds (35, 4 and 2 nets), with 3,760,435 um of
wire.

ECO
---

The first judge (``signoff run --only parasitics,slack,electrical,clocks`` on the filled database)
counted 1,380 misses, a miss once for each mode and corner that shows it::

   fail slack setup/func/slow_1p08V_125C 106 -1.6255 ns (at least 0), u_core.u_merger.read_select[2]$_DFFE_PN0P_/Q to u_core.u_merger.data_count[1]$_DFF_P_/D; 106 of 19853 endpoints miss, by 32.18 ns in all
   fail slack hold/func/slow_1p08V_125C 75 -0.58291 ns (at least 0), u_core.u_mbist.count[6]$_DFFE_PN0P_/Q to u_core.g_sram[1].u_deskew_sram.u_macro/A_BIST_ADDR[6]; 75 of 19692 endpoints miss, by 15.32 ns in all
   fail slack recovery/scan/slow_1p08V_125C 6 -0.23039 ns (at least 0), rst_n to u_core.g_txq[3].u_tx_fifo.rd_bin[0]$_DFF_PN0_/RESET_B; 6 of 5007 endpoints miss, by 1.38 ns in all
   fail electrical slew/func/slow_1p08V_125C 55 55 pins over; worst _60145_/C1 4.099 ns (at most 2.507), _60083_/C1 4.093 ns (at most 2.507)
   fail clocks slew/func/typ_1p20V_25C 126 880.77 ps (at most 150), u_core.u_reg_file.bist_done_seen$_DFF_PN0_/CLK; 126 of 9371 pins over

Round 1 put 49 repeaters on clock nets, 33 of them at clock pins more than 200 um from their
driver, then upsized 29 drivers and added 8 more repeaters on fresh estimates until no clock pin
was over 0.13 ns at typical. The func session made six hold delay cells on setup-miss paths faster
(``sg13g2_dlygate4sd3_1`` to ``sd1``), repaired slew and setup and inserted 94 hold buffers, and the
scan and bist sessions inserted 10 more while 2,228 nets with less than 1.5 ns of func setup slack
were kept out of their hold repair. The touched nets routed again without a violation or antenna
fault. The second judge counted 6 misses, one hold path at fast in each mode::

   fail slack hold/func/fast_1p32V_m40C 2 -0.011001 ns (at least 0), u_core.unit_busy[5]$_DFF_PN1_/Q to u_core.g_channel[3].u_wake_channel.u_link_wake_sync.q$_DFF_PN0_/SCD; 2 of 19692 endpoints miss, by 0.02112 ns in all

Round 2 added 2 clock repeaters for far pins and 9 hold buffers, and the third judge passed every
item::

   PASS  parasitics   3 of 3 items passed, 92 s
   PASS  electrical   28 of 28 items passed, 93 s
   PASS  slack        63 of 63 items passed, 94 s
   PASS  clocks       27 of 27 items passed, 174 s

so ``final.odb`` is the filled database of round 2.

============================================  =====================  =====================  =====================
item (slow unless named)                      r17 after round 1      r18 before the ECO     r18 after round 2
============================================  =====================  =====================  =====================
setup, register paths                         -0.179 ns, 2           -1.626 ns, 106         +0.002 ns
hold, register paths (worst mode and corner)  -0.224 ns (scan), 6    -0.583 ns, 83          +0.047 ns (scan, fast)
recovery, scan                                -0.462 ns, 12          -0.230 ns, 6           +0.354 ns
output setup, transmit pins                   +0.308 ns              +0.310 ns              +0.304 ns
output hold, transmit pins (fast)             +0.322 ns              +0.322 ns              +0.325 ns
slew and capacitance                          none over              55 slews, 7 loads      none over
clock-pin slew at typical (150 ps)            211 ps, 1 pin          881 ps, 126 pins       129 ps
link_clk port registers, func (0.6 ns)        within                 not judged             0.510 ns
link_clk port registers, scan (1.2 ns)        1.775 ns, 20           not judged             0.955 ns
core_clk port registers, scan (1.2 ns)        within                 not judged             0.846 ns
============================================  =====================  =====================  =====================

The worst setup path of the final chip is the enable of a line-record clock gate in deskew queue 1,
from ``u_rx_fifo.rd_bin[2]`` to ``g_record[2].u_record_gate.u_cell/GATE`` at slow, with 2 ps to
spare. The scan-mode link_clk figure is that of ``launch_high_next[3]`` of transmit port 2, a
register beside the launch registers that the offset entry does not name.

Sign-off
--------

The whole sign-off command then ran on ``final.odb`` and its GDS with seal ring and fill, and
ended::

   PASS  slack        63 of 63 items passed, 140 s
   PASS  clocks       27 of 27 items passed, 245 s
   OPEN  routing      5 of 6 items passed, 486 s
   PASS  ir           2 of 2 items passed, 763 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  lvs          23 of 23 items passed, 1894 s
   PASS  drc          3 of 3 items passed, 3998 s
   SIGNOFF OPEN urtite_anc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, size, placement, bench, structure, antenna, parasitics, grid, electrical, corners,
macros, crossings, equivalence, coverage, exceptions, sdc, constrained, power, mutants, rtl and
goals passed as well. Its slack, clocks and electrical figures equal those of the ECO's third
judge above. DRC ran 863 rules of the kit's deck with density and found no marker outside the
kit's black boxes (1,040 markers inside them, where a bond pad meets its I/O cell, are not
counted). Static IR drop at full load is 0.28% on VDD (3.35 mV) and 0.40% on VSS (4.85 mV), and
the size check counts 37,909 cells, buffers and ties aside.

The only open item is the routing check's row for the bond-pad ports, tried again with signoff
1.6d::

   fail top_layer: 54 nets above Metal5: bist_done on TopMetal2 at 903.000 105.000 um, bist_en on TopMetal2 at 814.000 105.000 um, ...

The project's own check of routed signal wires stands in::

   PASS signal_layers: 0 of 57071 routed signal nets have wire above Metal5

The pending list's wording of both rows was brought up to the figures of this run after it ended.
``signoff run --only routing`` on the same chip with the new wording kept the row open under
its ``tool:`` reason, as before.

Own checks
----------

``make signoff`` ran ``scripts/own_checks.sh`` on the final chip with the sign-off command's typical
extraction::

   PASS scan_shift: 8 of 8 chains shift, 9371 flops
   PASS scan_capture: 0 of 74048 predicted values differ over 8 patterns (1120 of 75168 unpredicted, 6672 captures differ from the load)
   PASS memory_bist: 9 of 9 runs as expected, where the clean run must report no failing SRAM and a stuck cell in each SRAM that SRAM alone
   PASS reset_known_outputs: 0 of 25 control outputs unknown after reset
   PASS power_idle_ratio: 12.4% of full load (limit 15%), 2.562 of 20.717 mW
   PASS power_one_link_ratio: 39.6% of full load (limit 40%), 8.212 of 20.717 mW
   PASS idle_sram_select: 0 of 8 SRAMs selected in the idle window
   PASS bist_sram_power: BIST 0.547 mW against full load 1.243 mW of SRAM power
   FAIL power_idle_skew_ratio: 19.8% of full load at 360 link cycles of skew (limit 15%), 4.097 of 20.717 mW
   PASS gated_flop_share: 91.7% of 9371 flops behind a clock gate (target 85%), 780 ungated
   own checks: 9 passed, 1 failed

The failing item is the listed idle-skew miss (review row P3), so ``make signoff`` ended with an
error after the signal-layer check. The scan capture check was also run on the same netlist with
chain 6 cut (``--break-chain 6``) and failed as it must::

   FAIL scan_capture: 195 of 74048 predicted values differ over 8 patterns (1120 of 75168 unpredicted, 6672 captures differ from the load)

with 98 of the wrong values shifted out of chain 6 and 92 out of chain 5.

Hand-off views
--------------

``make handoff`` ran on the final database and GDS and wrote all 13 views::

   # source build/flow/final.odb	105794696	5b8788d594750b7de25e666e676fbea5446626bcc17e0fa7348a78227cf5a2c0
   urtite_anc.gds	128193636	f8f64531f352519a795a971dfbec53720b307e5809ae778b7227b15197b64317
   urtite_anc.lef	372359	6e5bb4440f53e69980ff785504c19ac425b04f53573912cf2c69ab98e6732256
   PASS handoff: 13 views listed in build/handoff/MANIFEST

Each Liberty model was written in an OpenROAD session of its own corner, and the output delay of
``tx0_data[0]`` in the first table entry reads 7.33, 4.45 and 3.00 ns at slow, typical and fast.
The pinout check passed on the same database.

The layout picture of the README and ``runs/r18_link_clk.png`` were drawn from ``final.odb`` by
``flow/unit_boxes.py`` and ``flow/unit_image.py`` of the same commit.

Not run or not met
------------------

- Idle at 360 link cycles of skew misses its 15% target (19.8%), as in r17. No change to the
  merger's waiting was made.
- The routing check's bond-pad row stays open as a fault of the check.
- Setup at slow is met by 2 ps. No margin was asked of the ECO.
- The ECO's third round, and the ``ECO_ROUNDS`` limit, were not needed.
