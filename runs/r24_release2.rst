r24: release 2.0 from an empty build folder, stopped in the ECO by one clock pin
================================================================================

``make signoff`` ran from an empty build folder on commit 911887f at 6 threads, from 17:32 to 19:19.
It built release 2.0 through the hold plan, global and detailed routing and three ECO rounds, and
stopped there, because the third round left the same three misses as the second: one clock pin
over the slew bar in each mode. Every other item of the judges' slack, electrical and clock checks
passed on the last database::

   eco: 5_3_fill has 964 misses, 2 setup items under 0.05 ns, worst setup slack -0.53559 ns
   eco: eco_1/6_8_eco_fill has 50 misses, 2 setup items under 0.05 ns, worst setup slack -0.10208 ns
   eco: eco_2/6_8_eco_fill has 3 misses, 0 setup items under 0.05 ns, worst setup slack 0.15791 ns
   eco: eco_3/6_8_eco_fill has 3 misses, 0 setup items under 0.05 ns, worst setup slack 0.14684 ns
   fail clocks slew/func/typ_1p20V_25C 1 253.16 ps (at most 150), u_core.unit_busy[12]$_DFF_PN1_/CLK; 1 of 9371 pins over
   eco: round 3 left 3 misses of 3, so another round will not converge

Run r23 had started the same way on commit 23249e8 and was stopped at global route, when the clock
report of its placed database showed tx0_data[0] 0.52 ns short of setup: the new chain order had
joined a shift input to ``launch_low[0]``'s own Q net (review row H7). Commit 911887f keeps each
register's scan output net, and r24's placed database showed the worst transmit pin at +0.207 ns.

Cause and fix
-------------

The round's clock step puts one repeater ahead of a net's clock pins that lie more than 200 um from
its driver, 0.8 of the way to their centre. In the first round a ``unit_busy`` net had two such pins
on opposite sides of its driver, so the repeater stood between them, 394 and 426 um from each, and
left 253 ps at ``unit_busy[12]``. The step does not repeat behind its own repeaters, and the
repeater was already the largest buffer, so rounds 2 and 3 changed nothing there::

   eco: clock slew round 1, 0 drivers upsized, 0 repeaters (0 for far pins)
   eco: clock slew left at 0.253 ns after the last round

``flow/clock_slew.tcl`` now gives each far pin a repeater of its own, also behind an ECO repeater,
when ``ECO_FAR_EACH`` is set, which release 2.0's options now do. The fix has not been run.

Development sign-off
--------------------

The best database of the rounds (``eco_3/6_8_eco_fill``, worst setup +0.147 ns, hold +0.0003 ns) was
taken as ``final.odb`` by hand, streamed to GDS with ``flow/gds.py``, and given the whole sign-off
command and the own checks, as ``make signoff`` would have done. This is a development result of a
database that the flow rejects, not a closing run.

The sign-off command (``signoff run signoff/urtite_anc_2_0.toml``, 19:36 to 20:23, DRC 45 minutes)
ended SIGNOFF FAIL with 25 checks passed::

   FAIL  clocks       24 of 27 items passed, 186 s
           fail slew/func/typ_1p20V_25C: 253.16 ps (at most 150), u_core.unit_busy[12]$_DFF_PN1_/CLK; 1 of 9371 pins over
   FAIL  drc          3 of 4 items passed, 2719 s
           fail rule/M5Fil.h: 4 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00) in urtite_anc, (800.00, 1600.00) in urtite_anc, (1200.00, 1200.00) in urtite_anc and 1
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for urtite_anc_2_0: run once with --record, and commit it
   OPEN  routing      5 of 6 items passed, 436 s
   SIGNOFF FAIL urtite_anc_2_0 (not signed off): 25 passed; failed: drc, clocks, record; open: routing

Slack passed 63 of 63 items (setup +0.147 ns at slow in scan, +0.158 ns in func and bist; hold
+0.0003 ns at fast), electrical 28 of 28, equivalence against the synthesis of the patched RTL
9,380 of 9,380 registers, LVS 23 of 23, IR drop 0.33% (VDD) and 0.31% (VSS), and the port checks of
the clocks. The clock pin is the ECO's miss above. Four windows of 800 um near the core's centre
have under 25% of Metal5 and its fill, a rule that release 1.1 passed. A count afterwards of Metal5
and its fill in twelve 800 um windows of the west and middle of the core (windows of its own, not
the deck's) gave 23.3% to 27.2% here against 26.1% to 29.4% on release 1.1, so release 1.1 passed by
a narrow margin and release 2.0's routing leaves the fill less room there. The record check wants a first ``--record`` run, which belongs to the closing run.
``flow/pinout.py`` found the pinout table of the integration notes equal to this database (80
pads), and the own signal-layer check found no signal wire above Metal5 (0 of 55,508 nets).

=================================  =================  ======================
figure                             release 1.1 (r20)  release 2.0 (r24)
=================================  =================  ======================
delay and hold cells               3,866              2,463
lockup latches                     0                  0
standard-cell area, um2            1,081,970          1,056,217
full-load standard-cell power, mW  20.453             20.000
idle, share of full load           11.8%              12.1%
one link, share of full load       38.3%              38.1%
idle at skew, share of full load   12.2%              12.5%
total power at full load, mW       88.11              87.65
setup at slow, ns                  +0.194             +0.147
hold at fast, ns                   +0.050             +0.0003
clock-pin slew, ps                 129                253
port skew in scan, core, ns        0.844              1.136
port skew in scan, link, ns        0.952              1.139
IR drop, VDD and VSS               0.28%, 0.40%       0.33%, 0.31%
run time to the final database     2 h 9 min          1 h 46 min to the stop
=================================  =================  ======================

The own checks passed 10 of 10 on that database, with the scan shift simulation now starting from a
reset in test mode::

   PASS scan_shift: 8 of 8 chains shift, 9371 flops
   PASS scan_capture: 0 of 74240 predicted values differ over 8 patterns (928 of 75168 unpredicted, 6712 captures differ from the load)
   PASS memory_bist: 9 of 9 runs as expected
   PASS reset_known_outputs: 0 of 25 control outputs unknown after reset
   PASS power_idle_ratio: 12.1% of full load (limit 15%), 2.420 of 20.000 mW
   PASS power_one_link_ratio: 38.1% of full load (limit 40%), 7.626 of 20.000 mW
   PASS idle_sram_select: 0 of 8 SRAMs selected in the idle window
   PASS bist_sram_power: BIST 0.547 mW against full load 1.243 mW of SRAM power
   PASS power_idle_skew_ratio: 12.5% of full load at 360 link cycles of skew (limit 15%), 2.509 of 20.000 mW
   PASS gated_flop_share: 91.4% of 9371 flops behind a clock gate (target 85%), 810 ungated

Delay and hold cells
--------------------

``flow/hold_census.py`` on the same database, at the fast corner of the last judge's extraction,
counted 2,463 delay and hold cells against 3,866 on release 1.1's final chip (run r21). The table is
``runs/r24_hold_census.txt``.

=====================================  =======================  ==================
class                                  release 1.1 (r21 = r20)  release 2.0 (r24)
=====================================  =======================  ==================
scan capture, link tree into the core  1,517                    1,522
scan capture between SPI and core      262 (SPI into core)      96 (core into SPI)
shift paths                            705                      119
SRAM inputs                            567                      156
capture inside a domain                440                      276
receive pads and chain inputs          184                      203
delay cells of the clock tree stages   189                      91
bist                                   2                        (in pads)
total                                  3,866                    2,463
lockup latches                         0                        0
=====================================  =======================  ==================

The margin, the chain order and the hoisted tree delays took out what the plan expected of them.
The link tree's crossings are the one class left as it was, and they alone exceed the aim of 1,200
cells. Attempt a5 of run r22 and run r25 measure the link delay that would cut them.

Stage times
-----------

==========================================  ========
stage                                       time
==========================================  ========
synthesis                                   36 s
floorplan to repair                         3 minutes
clock trees, balance, chain order, repair   6 minutes
clock reports                               3 minutes
global route                                377 s
detailed route                              1,960 s
ECO: 4 judges and 3 rounds                  46 minutes
GDS (by hand)                               4 minutes
==========================================  ========

Global route ended with no overflow and 5.06 m of wire, against 4.90 m for release 1.0 (run r21),
mostly the longer shift wiring.

``runs/r24_release2.png`` is that database drawn by ``flow/unit_image.py`` as for release 1.1: the
same SRAM places and unit regions, with no yellow change cells, since release 2.0 has no change.
