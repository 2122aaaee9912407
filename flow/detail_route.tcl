source $::env(FLOW_DIR)/common.tcl

load_stage $::env(STAGE_IN)
set stage [file rootname $::env(STAGE_OUT)]
set_dont_use $::env(DONT_USE_CELLS)
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas that the detailed routes make get diodes and a second detailed route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/${stage}_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
save_stage $::env(STAGE_OUT)
