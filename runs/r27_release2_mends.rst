r27: release 2.0 with the four mends, from an empty build folder
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder on commit 6ff2386 at 8
threads, from 10:22. The RTL is release 1.1's logic with the mends of the transmit window, the
spurious TRS, the transmit room and the resets into the link domain, and the flow is release 2.0's
without ``ECO_FAR_EACH`` (run r26). An earlier start on commit 0194eea was stopped after synthesis
to take that option out.

Stage times: synthesis 66 s, placement and repair about 6 minutes, clock trees with the hold plan
and their repair 11 minutes, global route 664 s, detailed route 2,946 s. The first ECO judge, the
sign-off command's slack, electrical and clock checks on the filled database, then found 1,870
misses, about twice the 969 of run r26 on release 1.1's logic::

   eco: 5_3_fill has 1870 misses, 2 setup items under 0.05 ns, worst setup slack -2.7548 ns
   fail slack setup/func/slow_1p08V_125C 44 -2.7548 ns (at least 0), u_core.g_deskew[1].u_deskew_queue.head[0]$_DFFE_PN0P_/Q to u_core.g_deskew[1].u_deskew_queue.u_unit_gate.u_cell/GATE
   fail slack hold/func/slow_1p08V_125C 180 -0.41341 ns (at least 0), u_core.g_sram[1].u_tx_sram.dout[15]$_DFF_P_/Q to u_core.g_txq[1].u_tx_fifo.g_word[0].word[15]$_DFF_P_/D
   fail clocks slew/func/typ_1p20V_25C 51 481.22 ps (at most 150), u_core.g_deskew[1].u_deskew_queue.sram_wen$_DFF_PN0_/CLK; 51 of 9563 pins over
   fail electrical slew/func/slow_1p08V_125C 36 36 pins over; worst _58533_/A 4.768 ns (at most 2.507)

The worst setup path runs from a deskew queue's head pointer through twelve gates of the record
compare, which now also decides whether every record holds the repeat bit, into the enable of the
queue's own clock gate, which sits near the root of the core tree. The first ECO round's sizing and
buffering took it out, and the second judge found 58 misses::

   eco: eco_1/6_8_eco_fill has 58 misses, 2 setup items under 0.05 ns, worst setup slack -0.2175 ns
   fail slack setup/func/slow_1p08V_125C 2 -0.2175 ns (at least 0), u_core.g_deskew[0].u_rx_fifo.rd_up$_DFF_PN0_/Q to u_core.g_txq[1].u_tx_fifo.g_word[5].u_word_gate.u_cell/GATE
   fail slack hold/func/fast_1p32V_m40C 15 -0.056918 ns (at least 0), u_core.g_deskew[2].u_deskew_queue.write_address_held[0]$_DFF_P_/Q to u_core.g_sram[2].u_deskew_sram.u_macro/A_ADDR[0]

The setup miss left is a cost of the crossing FIFO mend. Synthesis merges the equal ``up`` chains of
all eight FIFOs into those of the first receive FIFO, so one flop of deskew queue 0 on the west
drives the word gates of the transmit FIFOs on the east. Keeping one chain for each FIFO (a keep
attribute, or a reset of the chain that differs between FIFOs) would keep those nets local.

The third judge found 3 misses and the fourth none, and final.odb is the database of round 3
(+0.149 ns of worst setup slack at the judge). The sign-off command then ran on it. When the
session ended its DRC had not finished, so there is no verdict. The checks that had ended::

   FAIL  slack        61 of 63 items passed
         fail output_setup/func/slow_1p08V_125C: -0.29503 ns (at least 0), u_core.g_tx[1].u_tx_port.g_pin[2].u_output.rise_data$_SDFF_NN0_/Q to tx1_data[2]
   FAIL  clocks       26 of 27 items passed
         fail port_skew/scan/slow_1p08V_125C/core_clk: 1.3739 ns (at most 1.2), u_core.g_txq[0].u_tx_queue.g_slot[3].data_held[26]$_DFF_P_/CLK
   PASS  electrical 28 of 28, crossings 11 of 11, equiv 6 of 6, lvs 23 of 23, ir 2 of 2, power 5 of 5
   OPEN  bench, coverage, mutants, gatesim, routing (their pending rows)

The transmit pin miss comes from the pin stage's launch register, which now takes the link
datapath reset synchronously (``$_SDFF_``), so a reset mux sits ahead of it. The ECO judge of the
same database had passed the pins, and the difference was not looked into. The own checks did not
run.

=============================  ============================  ======================
figure                         r26 (release 1.1 logic)       r27 (with the mends)
=============================  ============================  ======================
first ECO judge misses         969                           1,870
worst setup at slow            -0.598 ns                     -2.755 ns
worst hold at slow             -0.351 ns                     -0.413 ns
second judge misses            91 (with ECO_FAR_EACH)        58
global route                   839 s (6 threads, shared)     664 s (8 threads)
detailed route                 4,245 s (6 threads, shared)   2,946 s (8 threads)
=============================  ============================  ======================

Run r24, on release 1.1's logic in the same flow, had 964 misses at its first judge.
