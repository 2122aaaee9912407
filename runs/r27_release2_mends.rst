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
queue's own clock gate. That gate sits near the root of the core tree, so its enable must settle
early, and the mend added depth there that no ECO round can take out. The same queue's leaf nets
carry the 51 slow clock pins. The mends' terms in clock-gate enables (the repeat bit, the
transmit room and the skip request) need a register stage, or must leave the enables, before the
next layout run.

The run was stopped in the first ECO round's detailed route, because the session had no time for
the rounds and the sign-off command after them. No final database, GDS or sign-off verdict of
release 2.0 exists. A crossings check on the placed database of commit 0194eea, with the same RTL,
passed 11 of 11 items.

=============================  ============================  ======================
figure                         r26 (release 1.1 logic)       r27 (with the mends)
=============================  ============================  ======================
first ECO judge misses         969                           1,870
worst setup at slow            -0.598 ns                     -2.755 ns
worst hold at slow             -0.351 ns                     -0.413 ns
global route                   839 s (6 threads, shared)     664 s (8 threads)
detailed route                 4,245 s (6 threads, shared)   2,946 s (8 threads)
=============================  ============================  ======================

Run r24, on release 1.1's logic in the same flow, had 964 misses at its first judge.
