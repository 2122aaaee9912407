source $::env(FLOW_DIR)/common.tcl

# one mode and one corner a session, on extracted parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
read_corner_libs $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set report [open $build/reports/6_timing_${mode}_$corner.txt w]
puts $report [format "mode %s corner %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
