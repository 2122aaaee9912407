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
