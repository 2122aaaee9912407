source $::env(FLOW_DIR)/common.tcl

# Scan order after the clock trees
# The chains were stitched after global placement by distance alone, so neighbours in a chain
# often sat on branches up to 0.5 ns apart, and the shift paths from an early register to a late
# one took about 600 hold cells (run r21). Here each chain keeps its registers, head and tail, and
# its middle is ordered again by leaf net: the registers of one leaf net follow each other, and
# the next leaf net is the nearest one whose registers arrive no later than the last register by
# more than the hold allowance. A later leaf net is taken only when it is nearer by more than the
# wire that a hold cell is worth.
read_corner_libs fast
read_db $build/4_1_balance.odb
set ::clock_tree_built 1
read_sdc constraints/scan.sdc
read_wire_rc
estimate_parasitics -placement
set block [ord::get_db_block]

set allowance 0.05
set penalty 150.0

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# clock arrival of the edge that a register samples on, at the fast corner
proc arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  set period [get_property [lindex [get_property $pin clocks] 0] period]
  if {$rise > $fall} {
    set rise [expr {$rise - $period / 2.0}]
  }
  return $rise
}

# the scan register whose SCD the net reaches through buffers, and the net that reaches it
proc next_register {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst [lindex $nets $index]]
      }
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list NULL NULL]
}

# shift hops whose capture arrives later than the launch by more than the allowance, the latest
# such rise, and the wire of the shift path
proc hop_stats {order when allowance} {
  set late 0
  set length 0.0
  set worst 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    set rise [expr {[dict get $when $to] - [dict get $when $from]}]
    if {$rise > $allowance} {
      incr late
    }
    set worst [expr {max($worst, $rise)}]
    set length [expr {$length + [distance [location $from] [location $to]]}]
  }
  list $late $length $worst
}

set report [open $build/reports/scan_order.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set gate [$block findInst scan_input_$chain]
  if {$gate eq "NULL"} {
    error "no scan input gate scan_input_$chain"
  }

  # the chain as stitched
  # Each register keeps the net that fed its successor's shift input as its scan output, so that a
  # register whose shift load sat behind a buffer, such as a transmit launch register on its
  # pin's mux, gets no new load on its own output net.
  set members {}
  set scan_output [dict create]
  lassign [next_register [[$gate findITerm X] getNet]] inst net
  while {$inst ne "NULL"} {
    lappend members $inst
    if {[llength $members] > 20000} {
      error "chain $chain does not end"
    }
    lassign [next_register [[$inst findITerm Q] getNet]] next net
    if {$next ne "NULL"} {
      dict set scan_output $inst $net
    }
    set inst $next
  }
  if {[llength $members] < 3} {
    error "chain $chain has [llength $members] registers"
  }
  set head [lindex $members 0]
  set tail [lindex $members end]

  # leaf groups of the middle
  set groups [dict create]
  set when [dict create]
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    dict set when $inst [arrival $inst]
  }
  dict set when $head [arrival $head]
  dict set when $tail [arrival $tail]

  lassign [hop_stats $members $when $allowance] late_before length_before worst_before

  # leaf groups in order
  set order [list $head]
  set here [location $head]
  set now [dict get $when $head]
  while {[dict size $groups]} {
    set best ""
    set best_cost 0.0
    dict for {net insts} $groups {
      set nearest [tcl::mathfunc::min {*}[lmap inst $insts {distance $here [location $inst]}]]
      set group_arrival [tcl::mathfunc::max {*}[lmap inst $insts {dict get $when $inst}]]
      set cost [expr {$nearest + ($group_arrival > $now + $allowance ? $penalty : 0.0)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    set left [dict get $groups $best]
    dict unset groups $best
    while {[llength $left]} {
      set pick 0
      set pick_distance [distance $here [location [lindex $left 0]]]
      for {set index 1} {$index < [llength $left]} {incr index} {
        set value [distance $here [location [lindex $left $index]]]
        if {$value < $pick_distance} {
          set pick $index
          set pick_distance $value
        }
      }
      set inst [lindex $left $pick]
      set left [lreplace $left $pick $pick]
      lappend order $inst
      set here [location $inst]
      set now [dict get $when $inst]
    }
  }
  lappend order $tail
  if {[llength $order] != [llength $members]} {
    error "chain $chain: ordered [llength $order] of [llength $members] registers"
  }
  lassign [hop_stats $order $when $allowance] late_after length_after worst_after

  # shift path, stitched again from each register's scan output, or its Q net for the tail
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SCD] disconnect
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set net [expr {[dict exists $scan_output $from] ? [dict get $scan_output $from] : [[$from findITerm Q] getNet]}]
    [[lindex $order $index] findITerm SCD] connect $net
  }

  set line [format "chain %d: %d registers, shift hops later than %.2f ns %d before and %d after, latest %.3f and %.3f ns, wire %.0f and %.0f um" \
    $chain [llength $order] $allowance $late_before $late_after $worst_before $worst_after $length_before $length_after]
  puts $line
  puts $report $line
}
close $report

# buffers left without a load once the shift paths moved, with their output nets
set idle 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  if {![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr idle
  }
}
puts "buffers without loads after the new order: $idle"

check_placement -verbose
global_connect

save_stage 4_1_chains.odb
