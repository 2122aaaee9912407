source $::env(FLOW_DIR)/common.tcl

# One session for each step, since a mode's constraints and a session's corners cannot be taken back.
# The edits are timed against sign-off's own extraction of the filled database (CORNER.spef in
# ECO_PARASITICS), because OpenROAD's extraction gave zero wire capacitance on some clock nets here.
# The make rule gets those files from 'signoff run --only parasitics' on that database, so a clean
# checkout builds them like every other stage. Later sessions read the same files, so nets that an
# earlier session made or rewired get a wire estimate of their own (estimate_wires).
set step $::env(ECO_STEP)
set corners [dict create \
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
set transmit_ports {tx0_data[*] tx1_data[*] tx2_data[*] tx3_data[*]}

# hold repaired to 50 ps beyond the uncertainty, or to the uncertainty alone in release 2.0
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.05}]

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

# Bounding box of a net's pins in um, 0 for a net with fewer than two placed pins.
# the database of the step, its mode's constraints and sign-off's parasitics at the given corners
proc open_session {names mode} {
  global build
  load_corners $names
  read_db $build/$::env(STAGE_IN)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  read_parasitics $names
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}
}

# A net that the extraction does not describe, because it is new or has a new driver, gets a wire
# load from its pins' bounding box, where it would otherwise be timed with no wire at all (EST-0027).
# 0.4 fF/um is about the 90th percentile of sign-off's extraction of this chip over the bounding box,
# twice the platform's figure, because routes to the SRAM pins detour around the macros.
proc estimate_wires {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+/\S+)$} $line -> name] || [string match u_pad_ring.* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [sta::sta_to_db_net $net] eq "NULL"} {
      continue
    }
    set span [net_span [sta::sta_to_db_net $net]]
    if {$span > 0} {
      set_load [expr {0.0004 * $span}] $net
      incr count
    }
  }
  puts "eco: wire estimates on $count nets"
}

# Pins above 85% of their limit, which is 0.5 ns at an SRAM input at slow. Board-facing pad pins
# are left out, since their 10 pF load lies outside any cell's limit.
proc near_limit {check} {
  sta::redirect_string_begin
  report_check_types $check -max_count 5000 -digits 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+} $line -> pin limit value]
        && $value > 0.85 * $limit && ![string match u_pad_ring.*/pad $pin]} {
      lappend found $pin $limit $value
    }
  }
  return $found
}

proc escape {name} {
  string map {[ \\[ ] \\]} $name
}

# The instance part of a pin name is literal, and its pin part may be a bus bit.
proc find_pin {name} {
  set cut [string last / $name]
  get_pins "[escape [string range $name 0 $cut-1]]/[string range $name $cut+1 end]"
}

proc slews_met {targets} {
  dict for {pin target} $targets {
    if {[get_property [find_pin $pin] slew_max] > $target} {
      return 0
    }
  }
  return 1
}

# Larger sizes of a driver's own function: two steps at most, buffers and inverters up to 8.
# Registers keep their size, because a resized register moves and its leaf clock net is routed
# again, which took four SRAM data registers over the clock-pin slew limit at typical.
proc larger_sizes {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]
      || [regexp {dlygate|lgcp|antenna|tie|fill|IOPad|^sg13g2_s?df|^sg13g2_dl[hl]} $base]} {
    return {}
  }
  set sizes {}
  foreach larger {2 4 8 16} {
    if {$larger <= $size || ($larger > 8 && [regexp {_(buf|inv)$} $base])} {
      continue
    }
    set cell ${base}_$larger
    set usable [expr {[get_lib_cells -quiet */$cell] ne ""}]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $cell]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend sizes $cell
    }
  }
  if {![regexp {_(buf|inv)$} $base]} {
    set sizes [lrange $sizes 0 1]
  }
  return $sizes
}

# An SRAM input more than 50 um from its driver gets a buffer of its own in the channel below it,
# because a larger driver cannot speed up a wire that detours around the macros. The antenna diode
# beside the pin moves to the new net with it.
proc buffer_sram_pins {net driver targets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  set count 0
  foreach name [dict keys $targets] {
    set iterm [sta::sta_to_db_pin [find_pin $name]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found || abs($pin_x - $x) + abs($pin_y - $y) < 50 * $dbu} {
      continue
    }
    set loads [list [find_pin $name]]
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lassign [[$other getInst] getLocation] diode_x diode_y
        if {abs($diode_x - $pin_x) + abs($diode_y - $pin_y) < 20 * $dbu} {
          lappend loads [get_pins [escape [[$other getInst] getName]]/A]
        }
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 12}]] \
      -buffer_name sram_pin_buffer -net_name sram_pin_net
    incr count
  }
  return $count
}

# Each net with a pin near its slew limit, or a driver near its capacitance limit, gets a stronger
# driver: a larger size of the same cell, judged on the net's extracted wire, else an sg13g2_buf_4 or
# _8 beside the driver, judged on the wire it had before. Sizes here double the capacitance limit,
# so a driver near that limit takes at least one step. Fanout is not judged, since OpenROAD counts
# antenna diodes as loads and sign-off does not.
proc fix_slew {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set worst [dict create]
  foreach {check} {-max_slew -max_capacitance} {
    foreach {pin limit value} [near_limit $check] {
      set net [get_full_name [get_nets -of_objects [find_pin $pin]]]
      if {$check eq "-max_slew"} {
        dict set nets $net targets $pin [expr {0.85 * $limit}]
      } else {
        dict set nets $net capacitance 1
      }
      set ratio [expr {$value / $limit}]
      if {![dict exists $worst $net] || [dict get $worst $net] < $ratio} {
        dict set worst $net $ratio
      }
    }
  }

  # A clock gate that drives its tree's root buffer from far away delays the whole branch (1.1 ns
  # at one SRAM's gate), so its output is held to 0.7 ns like a pin with that limit.
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==sg13g2_slgcp_1"] -filter "direction==output"] {
    set value [get_property $pin slew_max]
    if {$value > 0.85 * 0.7} {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict set nets $net targets [get_full_name $pin] [expr {0.85 * 0.7}]
      dict set worst $net [expr {$value / 0.7}]
    }
  }

  # a driver's own target holds for its loads too, which a buffer beside it will drive
  dict for {net entry} $nets {
    if {![dict exists $entry targets]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets [escape $net]] -filter "direction==output"]
    if {[llength $driver] == 1 && [dict exists $entry targets [get_full_name $driver]]} {
      set target [dict get $entry targets [get_full_name $driver]]
      foreach load [get_pins -of_objects [get_nets [escape $net]] -filter "direction==input"] {
        if {![dict exists $entry targets [get_full_name $load]]} {
          dict set nets $net targets [get_full_name $load] $target
        }
      }
    }
  }

  set order [lsort -real -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $worst]]
  set left 0
  foreach {net ratio} $order {
    set targets [expr {[dict exists $nets $net targets] ? [dict get $nets $net targets] : {}}]
    set sta_net [get_nets [escape $net]]
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: $net has no single driver, left as it is"
      incr left
      continue
    }
    set inst [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    set done ""

    set buffered [buffer_sram_pins $sta_net $driver $targets]
    if {$buffered > 0 && [slews_met $targets]} {
      set done "$buffered SRAM pins buffered"
    }
    set sizes [larger_sizes $master]
    if {$done ne ""} {
      set sizes {}
    }
    foreach cell $sizes {
      replace_cell $inst $cell
      if {[slews_met $targets]} {
        set done "[get_full_name $inst] $master to $cell"
        break
      }
    }
    if {$done eq ""} {
      replace_cell $inst $master
      sta::redirect_string_begin
      report_net -digits 5 [escape $net]
      if {![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} [sta::redirect_string_end] -> wire]} {
        error "no wire capacitance reported for $net"
      }
      lassign [$db_inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location $location \
        -buffer_name slew_buffer -net_name slew_net
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
      set_load $wire [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
      set done "[get_full_name $buffer] sg13g2_buf_4 beside [get_full_name $driver]"
      if {![slews_met $targets]} {
        replace_cell $buffer sg13g2_buf_8
        set done "[get_full_name $buffer] sg13g2_buf_8 beside [get_full_name $driver]"
      }
    }
    set met [slews_met $targets]
    if {!$met} {
      incr left
    }
    puts "eco: $net at [format %.2f $ratio] of its limit, $done[expr {$met ? {} : {, still over}}]"
  }
  puts "eco: slew repair left $left nets over 85% of a limit"
}

# Hold delay cells on a path that misses setup. After the first ECO round of r17 the one setup miss
# left (-0.18 ns at the unit clock gate of deskew queue 1) ran through three sg13g2_dlygate4sd3_1
# that hold repair had put on the register's output for another of its loads, 2.4 ns at slow, and
# repair_timing neither removes nor resizes such cells when it keeps buffers. A run of delay cells
# on such a path either passes the path's load straight from the run's input, where the cells then
# serve only their other loads and the load's own hold slack stays above the margin, or else each
# cell of the run takes a faster delay cell while the hold slack through it stays above the margin.
# Cells that have no hold path in this mode (infinite slack) serve another mode's hold and are only
# ever bypassed, never made faster: in a trial the bist session made faster three cells that the
# scan session had just put on shift paths.
proc relieve_hold_cells {margin} {
  set faster [dict create \
    sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} \
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1}]

  # Runs of delay cells with the load pin after each, found first, since an edit leaves paths
  # stale. The order of a path's pins is not relied on: a run ends at the cell whose output net
  # holds a pin of the path that is not a delay cell's, and starts at the cell whose input is not
  # driven by another delay cell of the path.
  set runs [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set on_path [dict create]
    set cells [dict create]
    foreach pin [[$end path] pins] {
      dict set on_path [get_full_name $pin] 1
      set inst [get_cells -quiet -of_objects $pin]
      if {[llength $inst] == 1 && [dict exists $faster [get_property $inst ref_name]]} {
        dict set cells [get_full_name $inst] 1
      }
    }
    foreach name [dict keys $cells] {
      set db_inst [sta::sta_to_db_inst [get_cells [escape $name]]]
      set load ""
      foreach iterm [[[$db_inst findITerm X] getNet] getITerms] {
        set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && [dict exists $on_path [string map {\\ {}} $load_name]]} {
          set load [string map {\\ {}} $load_name]
        }
      }
      if {$load eq "" || [dict exists $cells [string map {\\ {}} [file dirname $load]]]} {
        continue
      }
      set run [list $name]
      set current $db_inst
      while 1 {
        set driver ""
        foreach iterm [[[$current findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [string map {\\ {}} [[$iterm getInst] getName]]
          }
        }
        if {$driver eq "" || ![dict exists $cells $driver] || $driver in $run} {
          break
        }
        set run [linsert $run 0 $driver]
        set current [sta::sta_to_db_inst [get_cells [escape $driver]]]
      }
      dict set runs $load $run
    }
  }
  puts "eco: [dict size $runs] runs of delay cells on setup misses"

  set bypassed 0
  set swapped 0
  set done [dict create]
  dict for {load_name run} $runs {
    set load [sta::sta_to_db_pin [find_pin $load_name]]
    set first [sta::sta_to_db_inst [get_cells [escape [lindex $run 0]]]]
    set last [sta::sta_to_db_inst [get_cells [escape [lindex $run end]]]]
    set input [[$first findITerm A] getNet]
    set output [$load getNet]
    if {$output ne [[$last findITerm X] getNet]} {
      continue
    }
    set others [expr {[llength [$output getITerms]] > 2}]
    if {$others} {
      $load disconnect
      $load connect $input
      if {[get_property [find_pin $load_name] slack_min] >= $margin} {
        puts "eco: $load_name taken from [llength $run] delay cells, hold slack [format %.3f [get_property [find_pin $load_name] slack_min]] ns"
        incr bypassed
        continue
      }
      $load disconnect
      $load connect $output
    }
    foreach name $run {
      if {[dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      set inst [get_cells [escape $name]]
      set pin [get_pins -of_objects $inst -filter "direction==output"]
      set master [get_property $inst ref_name]
      if {[get_property $pin slack_min] > 1e10} {
        continue
      }
      set kept $master
      foreach cell [dict get $faster $master] {
        replace_cell $inst $cell
        if {[get_property $pin slack_min] < $margin} {
          break
        }
        set kept $cell
      }
      replace_cell $inst $kept
      if {$kept ne $master} {
        puts "eco: $name $master to $kept, hold slack through it [format %.3f [get_property $pin slack_min]] ns"
        incr swapped
      }
    }
  }
  puts "eco: on setup misses, $bypassed loads taken from delay cells and $swapped delay cells made faster"
}

# Nets on func-mode paths with little setup slack, which the scan session's hold repair must leave
# alone. In a trial on r17's first-round output the scan session put two sg13g2_dlygate4sd3_1 on
# a core_clk path of the deskew queue's read side, for the hold of a path from the link_clk side
# that only scan mode times, and left bist 0.58 ns short of setup at the retiming clock gate;
# the next func session would take them out again, and the rounds would not converge. That path
# had about 0.9 ns of func setup slack before those cells, so the func session lists every net on
# a path with less than 1.5 ns, twice the 0.7 ns of one sg13g2_dlygate4sd3_1 at slow.
proc write_setup_critical_nets {file slack} {
  set nets [dict create]
  foreach end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 5000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1 && [sta::sta_to_db_net $net] ne "NULL"} {
        dict set nets [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  set out [open $file w]
  puts $out [join [dict keys $nets] \n]
  close $out
  puts "eco: [dict size $nets] nets on func paths with under $slack ns of setup slack"
}

# Marks those nets do-not-touch for the given script and takes the marks off again, so that none
# is saved with the database. Nets that were marked before stay marked.
proc with_nets_kept {file script} {
  set marked {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach name [split [read $handle] \n] {
      set net [[ord::get_db_block] findNet $name]
      if {$name ne "" && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend marked $net
      }
    }
    close $handle
  }
  puts "eco: [llength $marked] func-critical nets kept out of this repair"
  uplevel 1 $script
  foreach net $marked {
    $net setDoNotTouch 0
  }
}

switch $step {
  func - scan - bist {
    open_session {slow typ fast} $step

    # The transmit pins are timed one corner at a time by report_clocks.tcl, for the reason given
    # in repair_timing.tcl. Their stage is designed in transmit_branch.tcl and takes no repair.
    set_false_path -to [get_ports [concat $transmit_ports tx_clk]]

    estimate_wires

    remove_fillers
    set before [record_design]
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators -max_count 40

    # slew and capacitance, then again with the mode inputs released, as repair.tcl does
    fix_slew
    if {$step eq "func"} {
      unset_case_analysis [get_ports {test_mode scan_en bist_en}]
      fix_slew
      set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]
    }

    # Setup repair keeps every buffer, since the hold buffers on the shift paths look idle to a
    # mode that holds scan_en at 0. Scan runs before bist on purpose. A chain input reaches its
    # first register through an AND with test_mode (stitch_scan.py), so in func and bist the pad's
    # path stops at that gate and the shift path's hold delay meets no crossing bound.
    if {$step ne "scan"} {
      relieve_hold_cells 0.1
    }

    # The scan session repairs setup too, for the reset tree that test_mode hangs on rst_n under
    # its 8 ns bound (repair_timing.tcl gives the miss that r17 left when it did not).
    repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_buffer_percent 2 -skip_buffer_removal
    set critical $build/setup_critical_nets.txt
    if {$step eq "scan"} {
      with_nets_kept $critical {
        repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 2
      }
    } else {
      repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 2
    }

    # the buffers of both repairs, with their wires estimated, and hold again after their slews
    estimate_wires
    fix_slew
    if {$step eq "scan"} {
      with_nets_kept $critical {
        repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 2
      }
    } else {
      repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 2
    }
    estimate_wires
    if {$step eq "func"} {
      write_setup_critical_nets $critical 1.5
    }

    place_new_cells $before
    global_connect
    destroy_touched_wires $before

    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators -max_count 40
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

  clock {
    open_session typ func
    remove_fillers
    set before [record_design]

    # fanout, port skew, then clock-pin slew
    source $::env(FLOW_DIR)/clock_slew.tcl
    split_wide_clock_buffers 8
    hoist_crowded_clock_gates $::env(ECO_LATE_PINS)
    move_late_clock_pins $::env(ECO_LATE_PINS)
    remove_idle_clock_buffers
    delay_early_clock_pins $::env(ECO_LATE_PINS)
    repair_clock_slew 0.13

    place_new_cells $before
    global_connect
    destroy_touched_wires $before
    save_stage $::env(STAGE_OUT)
  }

  default {
    error "unknown ECO step $step"
  }
}
