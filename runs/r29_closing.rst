r29: release 2.0 closing run with the transmit, lockstep and reset mends
========================================================================

``make signoff SIGNOFF_FLAGS=--record FLOW_THREADS=12`` ran from an empty build folder on commit
ae80fcf from 23:38 through detailed route, and its ECO ran again on commit 2d985b6 (below). The
checkout took commit 0d8a668, a pending row and documents, before the sign-off command started. The RTL is release 2.0 with the mends of the transmit skip (keep flag and count,
skipped packets counted as held back, registered hold-back and stale decisions, a 4-word transmit
FIFO), of the skew timer start (a close by an early TRS carries the repeat bit) and of the link soft
reset (through a two-flop synchronizer). A placement and global-route trial of commit 23defd3
(same RTL) went before it.

Stage times: synthesis 38 s, placement and repair about 3 minutes, clock trees with the hold plan
about 6 minutes, global route 185 s, detailed route 1,054 s. Detailed route took less than half of
run r28's 2,571 s on the smaller transmit FIFOs.

Crossing path into the pending count
------------------------------------

Run r28 missed the 8 ns crossing bound by 0.110 ns from a transmit FIFO storage word through the
packet-fit adder into the 9-bit held-back count. The hold-back and stale decisions are now
registered, and the count adds from the register. At the trial's global route the worst crossing
path was +0.09 ns into a deskew queue's speculative pointer, and no transmit port path was among
the worst::

   max_delay/setup group path delay
   u_core.g_deskew[0].u_deskew_queue.speculative_pointer[6]$_DFFE_PN0P_/D    7.66    7.57    0.09 (MET)

The trial's own first build shared its build folder with an earlier trial that was still running
when the folder was made again, so only its global route of the second start is used here.

ECO rounds
----------

The first ECO start found 1,050, 51 and 3 misses. From the second judge on, only hold and one port
skew item were left, and the port skew did not move::

   fail clocks port_skew/func/slow_1p08V_125C/link_clk 1 0.64034 ns (at most 0.6),
      u_core.g_rx[0].u_rx_port.trs_xyz[6]$_DFF_PN0_/CLK at 2.151, mean 2.791; 1 of 40 port registers over

The register is a receive port register that sits on the port's control leaf, 0.64 ns before the
mean of the 40 link_clk port registers, and the clock step only moved late pins up their tree. The
ECO was stopped in its third round, and commit 2d985b6 gave the step a delay cell
(``sg13g2_dlygate4sd1_1``) ahead of an early pin. The same build folder then ran the ECO again
from its first judge, with every stage before it unchanged.

=====  =======  ===================  ==================  ==================================
judge  misses   setup at slow (ns)   hold (ns)           port skew, link_clk, func slow
=====  =======  ===================  ==================  ==================================
1      1,050    -0.586               -0.432              0.619 (fail)
2      50       +0.026               -0.383              0.407
3      2        +0.106               -0.030              0.408
4      0        +0.106               +0.0003             0.408
=====  =======  ===================  ==================  ==================================

The delay cell moved the register's clock from 2.178 to 2.381 ns. final.odb is the database of the
third round. The transmit pins kept +0.292 ns of output setup at slow and +0.369 ns of hold at fast.

Sign-off
--------

The sign-off command on final.odb ended SIGNOFF OPEN, with 26 checks passed and only mutants and
routing open on their rows of ``signoff/pending``::

   SIGNOFF OPEN urtite_anc_2_0 (not signed off): 26 passed; open: mutants, routing; not applicable:
      lock, frozen, rebuilt, levels, faults, record

Lock and record are not applicable in a clone outside the project's folder: the lock is compared in
the project's checkout, and ``--record`` wrote its 16 figures to ``runs/signoff.csv``. Slack (63 of
63), clocks (27 of 27), electrical (28 of 28), crossings (10 of 10), equiv, rtl, gatesim (24 of
24), coverage, bench (17 of 17), power, IR, grid, macros, placement, structure, antenna, DRC (863
rules with density) and LVS (23 of 23) passed. Mutants caught 21 of 30 over all logic (bar 85%),
the row's figure from CI. Setup is +0.188 ns at slow in func and bist and +0.106 ns in scan, hold
+0.0003 ns at fast, the link_clk port registers lie within 0.408 ns of their mean (0.6), clock-pin
slew is 129.9 ps (150), and the static drop 0.26% (VDD) and 0.28% (VSS).

The own checks passed 9 of 10. One link loaded draws 40.3% of full load, over its 40%::

   FAIL power_one_link_ratio: 40.3% of full load (limit 40%), 8.127 of 20.186 mW
   PASS power_idle_ratio: 14.4% of full load (limit 15%), 2.904 of 20.186 mW
   PASS power_idle_skew_ratio: 14.8% of full load at 360 link cycles of skew (limit 15%), 2.989 of 20.186 mW

Full load fell to 20.186 mW, against 20.000 mW of release 1.1's logic in this flow (run r24), while
idle rose from 12.1% to 14.4% of it and one link from 38.1% to 40.3%. A power report by instance on
the same activity files shows the always-on parts that every workload pays: clock
buffers on the free core tree and the link tree at 1.09 mW, and the line timer at 0.20 mW, whose eight
``since`` and ``since_line`` counters count in every link cycle (four of them new with the early
TRS rule). Which change adds how much is not settled: no power report of release 2.0 before these
mends exists to compare with.

==================  ================  ====================================
figure              r28               r29
==================  ================  ====================================
ECO judges          2,886, 49, 8, 8   1,050, 50, 2, 0
setup at slow       -0.110 ns         +0.106 ns (scan), +0.188 ns (func)
sign-off command    FAIL (slack)      OPEN (mutants, routing rows)
own checks          not ended         9 of 10 (one link 40.3%)
==================  ================  ====================================

``make hold-census`` counts 2,711 delay and hold cells in final.odb (``runs/r29_hold_census.txt``),
against the aim of 1,200. 2,005 come from the scan repair before routing, and 1,863 sit on the scan
crossings from the link tree into the core, which stays undelayed. The picture is
``runs/r29_release2.png``.

Not run: no netlist simulation with delays, and the hand-off views of this database were not
written.
