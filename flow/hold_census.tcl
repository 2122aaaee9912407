source $::env(FLOW_DIR)/common.tcl

# The hold path through each delay and hold cell that one mode's repair inserted, with the clock
# branch of its launch and capture registers and their clock arrivals, at the fast corner alone.
# Parasitics come from the sign-off extraction when one is given, and from placement otherwise.
set mode $::env(MODE)
read_corner_libs fast
read_db $::env(CENSUS_ODB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_wire_rc
if {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""} {
  read_spef $::env(CENSUS_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Branch of a register clock pin: its clock root and the clock gates above it. Buffers, inverters
# and delay cells pass through.
proc clock_branch {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm GATE]
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return [list none {}]
  }
  set net [$clock_pin getNet]
  set gates {}
  for {set step 0} {$step < 64} {incr step} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return [list none $gates]
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isPad]} {
      return [list [regsub {^u_pad_ring\.u_pad_} [$cell getName] {}] $gates]
    }
    if {[string match sg13g2_*lgcp* $master]} {
      lappend gates [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [list other $gates]
    }
  }
  return [list none $gates]
}

# a register that samples a pad through buffers alone is a receive capture register
proc samples_pad {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set net [$data getNet]
  for {set step 0} {$step < 16} {incr step} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return 0
    }
    set cell [$source getInst]
    if {[[$cell getMaster] isPad]} {
      return 1
    }
    if {![regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

proc register_class {inst} {
  lassign [clock_branch $inst] root gates
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  switch -- $root {
    core_clk {
      if {![llength [lsearch -all -inline $gates *u_core_root_gate*]]} {
        return core_always_on
      }
      if {[llength $gates] == 1} {
        return core_free
      }
      return core_gated
    }
    link_clk {
      if {[regexp {u_tx_port\.(launch_low|launch_high|g_pin\[\d+\]\.u_output\.(rise|fall)_data)} $name]
          || [samples_pad $inst]} {
        return link_port
      }
      if {![llength $gates]} {
        return link_free
      }
      return link_gated
    }
    spi_sclk {
      return spi
    }
  }
  return $root
}

# clock arrival of the edge that a register uses, as an offset from its clock's edge
proc arrival {inst} {
  set clock_pin [expr {[[$inst getMaster] isBlock] ? "A_CLK" : "CLK"}]
  set pin [sta::find_pin "[$inst getName]/$clock_pin"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    return ""
  }
  set period [get_property [lindex $clocks 0] period]
  if {$rise > $fall} {
    set rise [expr {$rise - $period / 2.0}]
  }
  return $rise
}

proc pin_inst {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return NULL
  }
  sta::sta_to_db_inst [get_cells -of_objects $pin]
}

set out [open $::env(CENSUS_OUT) w]
set cells [split [string trim [read [open $::env(CENSUS_CELLS)]]] "\n"]
set missing 0
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    puts $out [join [list $name [[$inst getMaster] getName] none none none none "" "" ""] "\t"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set start_inst [pin_inst $start]
  set end_inst [pin_inst $end]
  set end_pin [expr {$end_inst eq "NULL" ? "port" : [regsub {.*/} [get_full_name $end] {}]}]
  set launch [expr {$start_inst eq "NULL" ? "port" : [register_class $start_inst]}]
  set capture [expr {$end_inst eq "NULL" ? "port" : [register_class $end_inst]}]
  set launch_arrival [expr {$start_inst eq "NULL" ? "" : [arrival $start_inst]}]
  set capture_arrival [expr {$end_inst eq "NULL" ? "" : [arrival $end_inst]}]
  puts $out [join [list $name [[$inst getMaster] getName] [get_full_name $start] [get_full_name $end] \
    $end_pin $launch $capture $launch_arrival $capture_arrival $slack] "\t"]
}
close $out
if {$missing} {
  error "$missing of [llength $cells] cells are not in $::env(CENSUS_ODB)"
}
