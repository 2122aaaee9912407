source $::env(FLOW_DIR)/common.tcl

# One session for each mode, because the constraints of a mode cannot be taken back once read.
# Both corners are loaded, so that setup is repaired at slow and hold at slow and fast together.
set mode $::env(MODE)
read_corner_libs
read_db $build/$::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_wire_rc

# With both corners loaded the forwarded clock's latency mixes them, which shows the transmit pins
# about 3 ns short of setup, and repair_timing then crashes on their clock-as-data paths. These
# ports are left out here and checked one corner at a time after the repair.
set_false_path -to [get_ports {tx*_data* tx_clk}]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Setup repair after the func session keeps every buffer, as the hold buffers on the shift paths
# look idle to a mode that holds scan_en at 0 and were removed by the bist session otherwise.
# Scan mode has setup paths of its own despite its 40 ns period: test_mode takes every reset
# straight from rst_n, so the whole reset tree lies under the 8 ns bound from that pad in this
# mode alone. Run r17, which repaired scan for hold only, missed recovery there by 0.38 ns at slow
# (rst_n to the falling-edge transmit launch registers at the east edge, through a chain of
# sg13g2_buf_1 that placement had left with 1.6 ns slews).
if {$mode eq "func"} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 10
} else {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 10 -skip_buffer_removal
}
# Release 1.0 repairs hold to 80 ps beyond the constraints' 50 ps uncertainty, and release 2.0 to
# the uncertainty alone.
# A pass can stop short (RSZ-0066) on a chain input whose pad path must cover the whole link tree
# at the slow corner, so release 2.0 repeats the pass while it still finds misses, up to HOLD_PASSES.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.08}]
set hold_passes [expr {[info exists ::env(HOLD_PASSES)] ? $::env(HOLD_PASSES) : 1}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
for {set pass 1} {$pass < $hold_passes && [sta::worst_slack_cmd min] < 0.0} {incr pass} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
}

# Slew, capacitance and fanout after the tree and the hold buffers, which drove long SRAM input
# nets with slews of 2 ns at the slow corner against the SRAM's 0.6 ns limit.
repair_design

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $::env(STAGE_OUT)
