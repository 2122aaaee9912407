run,stage,mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,result
r01,global placement,scan,slow_1p08V_125C,,,,,,,,failed: scan-mode check listed a synchronizer input as unconstrained
r02,global placement,func,slow_1p08V_125C,-4.888,-77.307,-0.537,0.0994,,950063,53.5,register paths -0.911 ns; 20 transmit ports read with an ideal tx_clk
r02,global placement,scan,slow_1p08V_125C,0.716,0.000,-0.538,0.0994,,950063,53.5,passed
r02,global placement,bist,slow_1p08V_125C,-4.888,-77.307,-0.537,0.0994,,950063,53.5,as func
r03,early sign-off,all,all,,,,,,,,failed sdc: scan-mode port budgets have no limit entry
r04,global placement,func,slow_1p08V_125C,,,,,,,,inclusive regions for register file and BIST ignored by the placer; not kept
r05,global placement,func,slow_1p08V_125C,-4.854,-76.062,-0.540,0.0995,,949109,53.5,register paths -0.415 ns; 20 transmit ports read with an ideal tx_clk
r05,global placement,scan,slow_1p08V_125C,0.129,0.000,-0.540,0.0995,,949109,53.5,passed
r05,global placement,bist,slow_1p08V_125C,-4.854,-76.062,-0.540,0.0995,,949109,53.5,as func
r06,clock tree,func,slow+fast,0.090,0.000,0.080,,,,,timing repair crashed with both corners until the transmit ports were left out; transmit hold at fast -0.25 ns until the launch-register hold check was made false
r06,clock tree,scan,slow+fast,1.400,0.000,0.080,,,,,1096 hold buffers on shift paths
r06,clock tree,bist,slow+fast,0.060,0.000,0.080,,,,,passed
r07,global route,func,slow+fast,,,,105,,,,failed: 105 overflow after 50 rounds with adjustments 0.65/0.5/0.15/0.15
r07,global route,func,slow+fast,-0.460,-0.460,-0.010,0,,,,adjustments 0.4/0.3/0.1/0.1; repair from -2.15 ns; 150 hold buffers
r08,sign-off,func,slow_1p08V_125C,-0.865,-3.604,,0,360,1736975,60.0,setup miss at the deskew unit gate; electrical and clock-slew misses; drc density and fill-to-seal-ring markers
r08,sign-off,func,typ_1p20V_25C,,,-0.056,0,360,1736975,60.0,transmit output hold
r08,sign-off,func,fast_1p32V_m40C,,,-0.177,0,360,1736975,60.0,transmit output hold; -0.035 ns in the receive FIFO
r08,sign-off,scan,slow_1p08V_125C,,,-1.651,0,360,1736975,60.0,hold from rx0_data[1] into chain 1
r08,sign-off,bist,slow_1p08V_125C,-0.865,-3.604,,0,360,1736975,60.0,as func
r09,clock tree,func,typ_1p20V_25C,,,,,,,,unit clock gates: idle 31.6% and one link 49.1% of full load (were 38.5% and 54.3%); BIST SRAM power 0.547 mW against 1.243 mW; placed register WNS -0.837 ns at slow
r10,global placement,func,slow_1p08V_125C,-4.322,-65.265,-0.541,,,869629,52.0,register paths +0.750 ns (was -0.837 ns); 20 transmit ports read with an ideal tx_clk
r10,global route,func,slow+fast,-0.110,,0.050,0,,,,after repair at global route
r11,clock tree,func,typ_1p20V_25C,,,,,,,,small-buffer clock trees and gated event crossings: idle 21.5% and one link 41.5% of full load (were 31.6% and 49.1%); full load 14.7 mW (was 21.5 mW)
r10,sign-off without drc,func,slow_1p08V_125C,-0.420,-9.263,-0.055,0,,1745300,60.1,gate enable setup; output setup -1.934 ns on tx3_data[4]; 120 slew misses
r10,sign-off without drc,scan,slow_1p08V_125C,,,-1.188,0,,1745300,60.1,hold into chain heads from the receive pads
r12,global placement,func,slow_1p08V_125C,-4.138,-61.550,-0.544,,,873227,52.0,register paths +0.513 ns; 20 transmit ports read with an ideal tx_clk
r12,global route,func,slow+fast,0.030,,-0.120,0,,,,after repair at global route; new clock tree
r12,sign-off,func,slow_1p08V_125C,-0.028,-0.028,-0.039,0,0,1646999,56.6,registers met; output setup on tx0_data[0]; 2 SRAM input slews
r12,sign-off,func,fast_1p32V_m40C,,,-0.300,0,0,1646999,56.6,output hold on 10 of 21 transmit pins
r12,sign-off,scan,slow_1p08V_125C,,,-0.039,0,0,1646999,56.6,chain heads met; output hold on tx3_data[4]
r12,own checks,func,typ_1p20V_25C,,,,,,,,idle 26.2% and one link 45.1% of full load (18.211 mW) on the routed chip; gating 94.7%; 8 of 8 chains shift
r14,global placement,func,slow_1p08V_125C,-4.142,-61.561,-0.474,,,873227,52.0,SRAM input drivers: 712 buffers below the keep-outs; register to SRAM setup +0.513 ns as before
r14,global route,func,slow+fast,-0.090,-0.120,-0.030,0,,,,after repair at global route; no SRAM input over 0.5 ns at slow (main line 305 of 1248)
r15,global placement,func,slow_1p08V_125C,-3.848,-57.036,-0.546,,,893300,52.0,register paths +0.228 ns; idle 7.3% and one link 33.0% of full load (13.502 mW) on placement parasitics; gating 97.7%
r16,global route,func,slow+fast,-0.004,-0.000,-0.598,0,,,,first pass; setup at the root gate's core_busy register before the unit_busy change; hold before repair
r16,clock tree,scan,slow_1p08V_125C,0.050,,0.070,,,,,second pass at f501dce; every core_clk register -0.859 to +0.720 ns from the mean after 179 delay cells; transmit setup +0.216 ns
r17,global route,func,slow+fast,-0.120,,-0.120,0,,,52.7,after repair on global routes; -2.50 ns before it at a deskew queue unit gate
r17,ECO judge before round 1,func,slow_1p08V_125C,-1.623,-29.930,-0.605,,,,,"1,015 misses; every transmit pin met in every mode and corner"
r17,ECO judge after round 1,func,slow_1p08V_125C,-0.179,-0.200,-0.052,,,,,39 misses: scan recovery -0.462 and scan hold -0.224; electrical met
r17,own checks,func,typ_1p20V_25C,,,,,,,,idle 12.4% and one link 39.4% of full load (20.576 mW) after round 1; idle at 360 link cycles of skew 19.6%; gating 91.7%; 8 of 8 chains
r18,global route,func,slow+fast,-0.120,,-0.120,0,,,52.7,after repair on global routes; -2.50 ns before it at a deskew queue unit gate; as r17
r18,ECO judge before round 1,func,slow_1p08V_125C,-1.626,-32.180,-0.583,,,,,"1,380 misses with clocks judged: clock-pin slew 881 ps on 126 pins, scan recovery -0.230"
r18,ECO judge after round 1,func,slow_1p08V_125C,0.026,,-0.011,,,,,6 misses: one hold path at fast in each mode
r18,ECO judge after round 2,all,all,0.002,0.000,0.047,,,,,0 misses: slack 63 of 63; clocks 27 of 27; electrical 28 of 28
r18,sign-off,all,all,0.002,0.000,0.047,0,0,1079930,,SIGNOFF OPEN: 28 checks pass; open only the routing tool row; DRC clean and LVS 23 of 23
r18,own checks,func,typ_1p20V_25C,,,,,,,,idle 12.4% and one link 39.6% of full load (20.717 mW); idle at 360 link cycles of skew 19.8% (fails); gating 91.7%; 8 of 8 chains; BIST 9 of 9
r19,release 1.0 rebuilt from an empty build folder,all,all,0.002,0.000,0.047,,,,,final.odb bit-identical to r18 (SHA-256 5b8788d5...); ECO 1380 then 6 then 0 misses
r19,change trial 1 judge,func,slow_1p08V_125C,-3.374,,-1.658,,,,,310 misses: timer gate enable from the control registers 4.1 ns late; GCLK fanout 26; clock slew 719 ps
r19,change trial 2 judge,func,slow_1p08V_125C,-1.472,,-0.469,,,,,136 misses; the first round's repair_timing stopped with a crash (signal 11)
r19,change trial 3 judge,func,slow_1p08V_125C,-0.615,,-0.371,,,,,81 misses: unit gate enable through three hold delay cells; fanout 9 on 4 nets
r19,change trial 4 judge,func,slow_1p08V_125C,-0.618,,-0.396,,,,,43 misses; the round could not buffer a new nand4 on a 54 fF wire
r19,change trial 5 judge,func,slow_1p08V_125C,-0.208,,-0.411,,,,,32 misses; fanout 9 on the scan-enable net of the timer gate
r19,change judge before its round,func,slow_1p08V_125C,-0.213,,-0.381,,,,,25 misses: unit gate enable and timer shift paths
r19,change judge after round 1,all,all,0.194,0.000,0.050,,,,,0 misses: slack 63 of 63; clocks 27 of 27; electrical 28 of 28
r19,sign-off of the changed chip,all,all,0.194,0.000,0.050,0,0,1081970,,SIGNOFF FAIL: 28 pass; frozen placement lists 4 moved cells (passes 6 of 6 with the list of 631b885); routing tool row
r19,own checks on the changed chip,func,typ_1p20V_25C,,,,,,,,idle 11.8% and one link 38.3% of 20.453 mW; idle at 360 link cycles of skew 12.2%; gating 91.7%; 8 of 8 chains; BIST 9 of 9
r19,sign-off of release 1.0 with the split configuration,all,all,0.002,0.000,0.047,0,0,,,SIGNOFF OPEN: 29 pass; record 18 of 18 against r18; open only the routing tool row
r20,release 1.0 rebuild from an empty build folder,all,all,0.002,0.000,0.047,,,,,final.odb SHA-256 5b8788d5 as r18; ECO judges 1380 then 6 then 0 misses; 1 h 32 min
r20,change judge before its round,func,slow_1p08V_125C,-0.213,,-0.381,,,,,25 misses as r19
r20,change judge after round 1,all,all,0.194,0.000,0.050,,,,,0 misses; final.odb SHA-256 274550c3 as r19; change 37 min
r20,closing sign-off of release 1.1,all,all,0.194,0.000,0.050,0,0,1081970,,SIGNOFF OPEN: 29 pass; frozen 6 of 6; open only the routing tool row; 46 min
r20,own checks on release 1.1,func,typ_1p20V_25C,,,,,,,,10 of 10: idle 11.8%; one link 38.3%; idle at 360 link cycles of skew 12.2% of 20.453 mW; gating 91.7%; signal layers 0 of 57288
r21,release 1.0 and 1.1 rebuilt on commit cbed733,all,all,0.194,0.000,0.050,,,,,final.odb SHA-256 5b8788d5 and 274550c3 as r18 to r20; 3866 delay and hold cells by flow/hold_census.py
r22,release 2.0 attempts a0 to a5 to the end of repair after the tree,all,fast_1p32V_m40C,,,,,,,,delay and hold cells on placement parasitics 2783 / 1452 / 1387 / 1392 / 1634 / 1422 against 3568 for release 1.0's flow
r23,release 2.0 from an empty build folder on commit 23249e8,func,slow_1p08V_125C,,,,,,,,stopped at global route: tx0_data[0] -0.52 ns setup at placement from a shift input on a launch register's Q net
r24,release 2.0 placement and repair after the tree,all,all,0.16,,-0.03,,,,,2262 delay and hold cells; transmit pins +0.207 ns setup at slow
r24,release 2.0 global route,func,slow_1p08V_125C,-0.19,-0.19,-0.06,0,,,,no overflow; 5.06 m of wire against 4.90 m for release 1.0
r24,release 2.0 ECO judges,all,all,0.147,0.000,0.0003,,,,,964 then 50 then 3 then 3 misses; stopped on u_core.unit_busy[12]/CLK slew 253 ps against 150
r24,own checks on the best ECO database,func,typ_1p20V_25C,,,,,,,,10 of 10: idle 12.1%; one link 38.1%; idle at skew 12.5% of 20.000 mW; gating 91.4%; 2463 delay and hold cells; signal layers 0 of 55508
r25,release 2.0 with four link root delay cells,func,slow_1p08V_125C,-0.392,,,,,,,first judge 1180 misses; transmit output setup +0.008 ns; ECO func session stopped with an OpenSTA assertion
r26,release 2.0 ECO with a repeater for each far clock pin,func,slow_1p08V_125C,-1.300,,-0.119,,,,,first judge 969 misses (-0.598 ns); after one round 91 misses; 58 far-pin repeaters; stopped in the second round
r27,release 2.0 with the mends: ECO and sign-off,func,slow_1p08V_125C,-0.295,,,,,,,ECO judges 1870 then 58 then 3 then 0 misses; sign-off slack fail at tx1_data[2] output setup; clocks port skew 1.374 ns in scan; DRC not finished
r28,release 2.0 with the review mends: ECO and sign-off,func,slow_1p08V_125C,-0.110,,0.000,,,,,ECO judges 2886 then 49 then 8 then 8 misses; final.odb is round 2 with a crossing path to a transmit port pending count at -0.110 ns; port skew clock slew and electrical pass from the second judge
r29,release 2.0 with the transmit lockstep and reset mends: ECO and sign-off,scan,slow_1p08V_125C,0.106,0,0.000271,0,0,1081830,,ECO judges 1050 then 50 then 2 then 0 misses after the early port register step; SIGNOFF OPEN with mutants and routing rows; own checks 9 of 10 (one link 40.3% of full load)
r30,release 2.0 with the short-tail prefetch and the gathered free core registers: ECO,scan,slow_1p08V_125C,0.156,,0.0015,0,,,,ECO judges 1949 then 59 then 85 without the gate hoist; with it 1949 then 8 then 12 and the rounds stopped; build folder lost with its machine before its sign-off ended
r31,release 2.0 closing run: ECO and sign-off,func,slow_1p08V_125C,0.156,0,0.0015,0,0,1124797,55.0,ECO judges 1949 then 8 then 12 then 0 misses; SIGNOFF OPEN with mutants and routing rows; own checks 9 of 10 in the run and the reset check passing after its compile fix; utilization of the placed scan netlist
