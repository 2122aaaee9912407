source $::env(FLOW_DIR)/common.tcl

# One session for each step, since a mode's constraints and a session's corners cannot be taken back.
# The edits are timed against sign-off's own extraction of the filled database (CORNER.spef in
# ECO_PARASITICS), because OpenROAD's extraction gave zero wire capacitance on some clock nets here.
# The make rule gets those files from 'signoff run --only parasitics' on that database, so a clean
# checkout builds them like every other stage. Later sessions read the same files, so a net that an
# earlier session rewired keeps part of its old parasitics, and new nets are timed without wires.
set step $::env(ECO_STEP)
set corners [dict create \
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
set transmit_ports {tx0_data[*] tx1_data[*] tx2_data[*] tx3_data[*]}

# Cell places and net connections before the edits, to find what the edits touched.
proc record_design {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Only new and resized cells may move. The others are locked while the rows are legalized.
proc place_new_cells {before} {
  set cells [lindex $before 0]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net loses its wires when its pins changed or one of its cells is new, resized or moved.
proc destroy_touched_wires {before} {
  lassign $before cells nets
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set touched [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      set touched [expr {![dict exists $cells $name] || [dict get $cells $name] ne $place}]
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets removed"
}

proc load_corners {names} {
  global corners platform sram sram_master
  define_corners {*}$names
  foreach name $names {
    lassign [dict get $corners $name] corner cells pads memory
    read_liberty -corner $name $platform/lib/$cells.lib
    read_liberty -corner $name $platform/lib/$pads.lib
    read_liberty -corner $name $sram/lib/${sram_master}_$memory.lib
  }
}

proc read_parasitics {names} {
  global corners
  foreach name $names {
    read_spef -corner $name $::env(ECO_PARASITICS)/[lindex [dict get $corners $name] 0].spef
  }
}

switch $step {
  func - scan - bist {
    load_corners {slow typ fast}
    read_db $build/$::env(STAGE_IN)
    set ::clock_tree_built 1
    read_sdc constraints/$step.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    read_parasitics {slow typ fast}

    # The transmit pins are balanced in the transmit step, one corner at a time, for the reason
    # given in repair_timing.tcl.
    set_false_path -to [get_ports [concat $transmit_ports tx_clk]]

    remove_fillers
    set before [record_design]
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40

    # slew and capacitance, then again with the mode inputs released, as repair.tcl does
    if {$step eq "func"} {
      repair_design
      unset_case_analysis [get_ports {test_mode scan_en bist_en}]
      repair_design
      set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
    }

    # Setup repair keeps every buffer, since the hold buffers on the shift paths look idle to a
    # mode that holds scan_en at 0. Scan runs before bist on purpose. The pad of a chain input
    # also reaches the first register's SCD pin in func and bist, under the 8 ns crossing bound
    # from link_clk. In run r08 chain 1 had 0.55 ns of setup slack there and -1.65 ns of scan hold,
    # both at slow, so no delay meets both, and bist setup repair resizes the scan hold buffers
    # until the bound holds.
    if {$step ne "scan"} {
      repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_buffer_percent 2 -skip_buffer_removal
    }
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

    place_new_cells $before
    global_connect
    destroy_touched_wires $before

    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 40
    save_stage $::env(STAGE_OUT)
  }

  transmit_setup {
    load_corners slow
    read_db $build/$::env(STAGE_IN)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_parasitics slow
    set report [open $build/reports/6_transmit_setup.txt w]
    foreach port [get_ports $transmit_ports] {
      set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
      puts $report "[get_full_name $port] [get_property $path slack]"
    }
    close $report
  }

  transmit {
    load_corners fast
    read_db $build/$::env(STAGE_IN)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    read_parasitics fast
    set block [ord::get_db_block]
    set before [record_design]

    set setup [dict create]
    set report [open $build/reports/6_transmit_setup.txt]
    foreach {port slack} [read $report] {
      dict set setup $port $slack
    }
    close $report

    # Each transmit pin that misses hold at fast gets delay cells where its select leaves the
    # link clock tree. One sg13g2_dlygate4sd3_1 there adds about 0.24 ns at fast and 0.64 ns at
    # slow, so a pin takes only as many as its setup slack at slow can pay for.
    set margin 0.05
    foreach port [get_ports $transmit_ports] {
      set name [get_full_name $port]
      set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
      set hold [get_property $path slack]
      if {$hold >= $margin} {
        continue
      }
      set cells [expr {int(ceil(($margin - $hold) / 0.24))}]
      while {$cells > 0 && [dict get $setup $name] - 0.64 * $cells < 0.1} {
        incr cells -1
      }
      # the first cell past the tree's buffers, as balance_tx.tcl finds the selects
      set target ""
      foreach point [get_property $path points] {
        set iterm [$block findITerm [get_full_name [get_property $point pin]]]
        if {$iterm ne "NULL" && [$iterm isInputSignal]
            && ![regexp {^sg13g2_(buf|inv)_|^sg13g2_IOPad} [[[$iterm getInst] getMaster] getName]]} {
          set target $iterm
          break
        }
      }
      if {$target eq ""} {
        error "no select pin found on the hold path to $name"
      }
      set pin_name [[$target getInst] getName]/[[$target getMTerm] getName]
      puts "eco: $name hold $hold ns, setup [dict get $setup $name] ns at slow, $cells delay cells at $pin_name"
      lassign [[$target getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      for {set stage 0} {$stage < $cells} {incr stage} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name tx_select_delay -net_name tx_select_delay_net
      }
    }

    place_new_cells $before
    global_connect
    destroy_touched_wires $before
    save_stage $::env(STAGE_OUT)
  }

  route {
    load_stage $::env(STAGE_IN)
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    pin_access
    global_route -congestion_report_file $build/reports/6_eco_congestion.rpt -verbose
    save_stage $::env(STAGE_OUT)
  }

  default {
    error "unknown ECO step $step"
  }
}
