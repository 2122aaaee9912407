source $::env(FLOW_DIR)/common.tcl

read_corner_libs
read_db $build/4_4_bist.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SRAM antenna diodes
# The SRAM abstract has no antenna values, so check_antennas cannot see a long net that ends on
# an SRAM input or starts at an SRAM output. A diode goes beside each SRAM input and beside each
# gate that an SRAM output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {net x y} {
  global block diode count
  set inst [odb::dbInst_create $block $diode "sram_diode_$count"]
  incr count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $sram} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "SRAM antenna diodes: $count"
global_connect
detailed_placement
check_placement -verbose

# routing resources
# Metal2 and Metal3 are held back most, which leaves the detailed router room for pin access.
# With 0.65 and 0.5 the channels below the SRAMs still overflowed after 50 rounds.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Timing on global routes, with the transmit ports left out for the reason given in repair_timing.tcl.
# Design repair is left to the placement stages, as it took over ten minutes here.
estimate_parasitics -global_routing
set_false_path -to [get_ports {tx*_data* tx_clk}]
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_buffer_percent 5 -skip_buffer_removal
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# antennas, repaired by diodes while the routes are still global
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build/reports/5_1_antennas.txt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

save_stage 5_1_grt.odb
