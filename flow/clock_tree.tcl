source $::env(FLOW_DIR)/common.tcl

load_stage 3_3_repair.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
# trees
# Each tree is rooted at the centre of its sinks, with the clock gates as sinks of the first
# level and a tree of their own below them. The tx_clk pad and the gates that select the DDR
# halves of each transmit pin take the link clock as data, and the builder balances them as
# leaves with the launch registers.
# The Liberty fanout limit of 8 holds on clock nets too, so leaves are clustered by 8 at most.
# Non-default rules are left off because timing repair on the built tree stops with ODB-0445.
# The free-running top of each tree and its leaves are the idle power of the chip, so the tree
# is built from sg13g2_buf_4 with sg13g2_buf_2 at the leaves, 200 um apart, and without the
# dummy loads that the builder adds for balance. Buffers that miss the clock slew bar are
# upsized below.
# The inverter of each receive port's falling half must stay one cell at the root of that half's
# branch, so it is kept from repair_clock_inverters, which would clone it next to each register.
set capture_inverters [get_cells *u_capture_inverter*]
if {[llength $capture_inverters] != 4} {
  error "expected 4 receive capture inverters, found [llength $capture_inverters]"
}
set_dont_touch $capture_inverters
repair_clock_inverters
unset_dont_touch $capture_inverters
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_buffer_max_cap_derate 1.0 -distance_between_buffers 200 -dont_use_dummy_load \
  -apply_ndr none -repair_clock_nets
report_cts -out_file $build/reports/4_cts.txt

# leaf buffers
# The builder places a leaf buffer on its own grid, which left some up to 300 um from registers
# that the placer had spread out. Each buffer that drives only registers, gates and SRAMs is
# moved to the centre of its loads.
foreach cell [get_cells clkbuf_*] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]] -filter direction==input]
  set x 0
  set y 0
  foreach load $loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set loads {}
      break
    }
    set location [$inst getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  if {[llength $loads]} {
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
  }
}

# free and gated branches
# The builder gives the registers without a clock gate a branch of their own, which arrives well
# before the registers behind one or two levels of gates. Delay cells ahead of that branch move
# its mean arrival up to the mean of the gated registers, which saves hold buffers and setup.
# On core_clk the free registers (FIFO flush and reset synchronizers) also drive the enables of
# coarse clock gates, whose clock pins sit high in the tree, so that branch is left up to 1 ns
# early. A second delay cell there cost 0.6 ns on the enable of the merger's gate.
set early_limit [dict create core_clk 1.0 link_clk 0.6]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]

proc mean_arrival {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# register clock pins reached through buffers and inverters alone
proc free_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[free_sinks [$output getNet]]
        }
      }
    } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  return $sinks
}

foreach clock {core_clk link_clk} {
  # the branch that leaves the clock's own net rather than a gated net
  set roots {}
  foreach cell [get_cells clkbuf_regs_*_$clock] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter direction==input]] -filter direction==output]
    if {[regexp "^clkbuf_regs_\\d+_$clock\$" [get_full_name $cell]]
        && ![string match sg13g2_slgcp* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend roots $cell
    }
  }
  set inputs [get_pins -of_objects $roots -filter direction==input]
  set source [lsort -unique [lmap pin $inputs {get_full_name [get_nets -of_objects $pin]}]]
  if {![llength $roots] || [llength $source] != 1} {
    error "the register branches of $clock have [llength $roots] roots on nets $source"
  }
  set free_names {}
  foreach cell $roots {
    lappend free_names {*}[free_sinks [[[$block findInst [get_full_name $cell]] findITerm X] getNet]]
  }
  set free_set [dict create]
  foreach name $free_names {
    dict set free_set $name 1
  }
  set free {}
  set gated {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[dict exists $free_set [get_full_name $pin]]} {
      lappend free $pin
    } else {
      lappend gated $pin
    }
  }
  set x 0.0
  set y 0.0
  foreach cell $roots {
    set location [[$block findInst [get_full_name $cell]] getLocation]
    set x [expr {$x + [lindex $location 0] / 1000.0 / [llength $roots]}]
    set y [expr {$y + [lindex $location 1] / 1000.0 / [llength $roots]}]
  }
  for {set step 0} {$step < 8} {incr step} {
    set gap [expr {[mean_arrival $gated] - [mean_arrival $free]}]
    puts [format "%s: %d free and %d gated registers, free branch %.3f ns early" $clock [llength $free] [llength $gated] $gap]
    if {$gap < [dict get $early_limit $clock]} {
      break
    }
    set net [get_nets -of_objects [lindex $inputs 0]]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $inputs \
      -location [list $x $y] -buffer_name ${clock}_balance -net_name ${clock}_balance_net
    estimate_parasitics -placement
  }
}

# legal rows for the tree buffers
detailed_placement

# clock slew
# Sign-off holds clock pins to 0.15 ns at the typical corner, which is about 0.20 ns at the slow
# corner loaded here. A tree buffer whose loads see more than 0.17 ns is taken one size up, and
# the pass repeats because a larger buffer loads the one above it. Where the builder left one net
# spread over the die, even the largest buffer misses the bar, so each load that misses it gets a
# repeater halfway along its wire, and the round repeats.
proc slow_loads {net} {
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter direction==input] {
    if {max([get_property $load slew_max_rise], [get_property $load slew_max_fall]) > 0.17} {
      lappend loads $load
    }
  }
  return $loads
}

set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set repeaters 0
for {set round 0} {$round < 5} {incr round} {
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set upsized 0
    foreach cell [get_cells clkbuf_*] {
      set size [lsearch -exact $sizes [get_property $cell ref_name]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        continue
      }
      if {[llength [slow_loads [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]]]]} {
        replace_cell [get_full_name $cell] [lindex $sizes [expr {$size + 1}]]
        incr upsized
      }
    }
    puts "clock slew round $round pass $pass: $upsized buffers upsized"
    if {!$upsized} {
      break
    }
  }

  set far {}
  foreach cell [get_cells clkbuf_*] {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]]
    foreach load [slow_loads $net] {
      lappend far $cell $net $load
    }
  }
  puts "clock slew round $round: [expr {[llength $far] / 3}] loads behind a repeater"
  if {![llength $far]} {
    break
  }
  foreach {cell net load} $far {
    set from [[sta::sta_to_db_inst $cell] getLocation]
    set to [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
    set x [expr {([lindex $from 0] + [lindex $to 0]) / 2000.0}]
    set y [expr {([lindex $from 1] + [lindex $to 1]) / 2000.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $load -location [list $x $y] \
      -buffer_name clkbuf_repeater_$repeaters -net_name clknet_repeater_$repeaters
    incr repeaters
  }
}

# port register branches
# Sign-off holds each register on a port path within 0.6 ns of the mean arrival of its clock's
# registers (link_clk), or 1.2 ns in scan mode, where scan_en makes every core_clk register a port
# register. The receive capture registers are the link_clk port registers. The rising half hangs
# from leaf buffers and the falling half from its port's inverter, behind the pad's slower falling
# edge. Each group root is moved onto the net of its own branch that brings the group's mean
# nearest its target, 0.1 ns after the mean for rising groups and 0.1 ns before it for falling
# ones. On core_clk each leaf whose registers arrive over 0.9 ns after the mean is moved up its own
# gated branch to 0.7 ns after it. This follows the slew repair, whose upsized buffers move every
# arrival.
proc latency {pin period} {
  set rise [get_property $pin arrival_max_rise]
  if {$rise > [get_property $pin arrival_max_fall]} {
    set rise [expr {$rise - $period / 2.0}]
  }
  return $rise
}

proc mean_latency {pins period} {
  set values [lmap pin $pins {latency $pin $period}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# nets below a root through buffers and delay cells, leaving out the subtree of one cell
proc branch_nets {root skip} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $skip && [is_repeater $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc branch_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no branch root above [$net getName]"
}

# arrival at a net's driver of the source edge that a group samples on
proc net_arrival {net edge period} {
  set driver [net_driver $net]
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$edge eq "fall"} {
    return [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
  }
  get_property $pin arrival_max_rise
}

# a buffer whose net feeds other buffers carries a subtree, which is not moved with a group
proc drives_repeaters {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}
}

# Each group is a root instance, the source edge it passes on, its register clock pins and its
# target from the mean. A net is a candidate when its driver lies within 250 um of the root, to
# keep the new wire short, and it has room for one more load under the fanout limit of 8. An
# inverter may reach 500 um, because the branch nets early enough for a falling half run near the
# middle of the die. The prediction leaves out the new load, so a net takes one group a round. The
# new wire and the slower edge at its end made a moved inverter arrive up to 0.35 ns after its
# prediction, so the error of a group's last move is added to its next predictions.
proc place_groups {clock groups} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks $clock] period]
  set mean [mean_latency [all_registers -clock $clock -clock_pins] $period]
  set moves 0
  set taken [dict create]
  foreach {name edge pins offset} $groups {
    set inst [$block findInst $name]
    if {[drives_repeaters $inst]} {
      puts "$clock group $name: [llength $pins] registers beside a subtree, kept"
      continue
    }
    set input [$inst findITerm A]
    set current [$input getNet]
    set group [mean_latency $pins $period]
    set target [expr {$mean + $offset}]
    set base [expr {$group - [net_arrival $current $edge $period]}]
    if {[dict exists $::predicted $name]} {
      set before [expr {[dict exists $::correction $name] ? [dict get $::correction $name] : 0.0}]
      dict set ::correction $name [expr {$before + $group - [dict get $::predicted $name]}]
      dict unset ::predicted $name
    }
    if {[dict exists $::correction $name]} {
      set base [expr {$base + [dict get $::correction $name]}]
    }
    set best $current
    set error [expr {abs($group - $target)}]
    foreach net [branch_nets [branch_root $current] $inst] {
      set driver [net_driver $net]
      if {$net eq $current || $driver eq "NULL" || [dict exists $taken $net] || [load_count $net] >= 8
          || [distance [$driver getInst] $inst] > [expr {$edge eq "fall" ? 500 : 250}]} {
        continue
      }
      set estimate [expr {$base + [net_arrival $net $edge $period]}]
      if {abs($estimate - $target) < $error - 0.03} {
        set best $net
        set best_estimate $estimate
        set error [expr {abs($estimate - $target)}]
      }
    }
    puts [format "%s group %s: %d registers %.3f ns from the mean, target %.3f, %s" $clock $name \
      [llength $pins] [expr {$group - $mean}] $offset [expr {$best eq $current ? "kept" : "moved to [$best getName]"}]]
    if {$best ne $current} {
      $input disconnect
      $input connect $best
      dict set taken $best 1
      dict set ::predicted $name $best_estimate
      incr moves
    }
  }
  estimate_parasitics -placement
  return $moves
}

# receive capture registers by the leaf buffer or capture inverter above them
proc capture_groups {} {
  set groups [dict create]
  foreach path [find_timing_paths -from [get_ports {rx*_data[*]}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {![llength $cell]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set driver [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    for {set step 0} {$step < 16 && [is_repeater $driver]} {incr step} {
      set above [[net_driver [[$driver findITerm A] getNet]] getInst]
      if {![string match *u_capture_inverter* [$above getName]]} {
        break
      }
      set driver $above
    }
    if {[string match *u_capture_inverter* [$driver getName]]} {
      set key [list [$driver getName] fall -0.1]
    } else {
      set key [list [$driver getName] rise 0.1]
    }
    dict set groups $key [$inst getName] [get_pins -of_objects $cell -filter "name==CLK"]
  }
  set result {}
  dict for {key registers} $groups {
    lassign $key name edge offset
    lappend result $name $edge [dict values $registers] $offset
  }
  return $result
}

# core_clk leaf buffers whose registers arrive over a limit after the mean
proc late_leaf_groups {clock limit} {
  set period [get_property [get_clocks $clock] period]
  set registers [all_registers -rise_clock $clock -clock_pins]
  set mean [mean_latency [all_registers -clock $clock -clock_pins] $period]
  set leaves [dict create]
  set late [dict create]
  foreach pin $registers {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver [$driver getInst]
    if {[is_repeater $driver]} {
      dict lappend leaves [$driver getName] $pin
      if {[latency $pin $period] > $mean + $limit} {
        dict set late [$driver getName] 1
      }
    }
  }
  set result {}
  foreach name [dict keys $late] {
    lappend result $name rise [dict get $leaves $name] [expr {$limit - 0.2}]
  }
  return $result
}

estimate_parasitics -placement
set predicted [dict create]
set correction [dict create]
for {set round 0} {$round < 4} {incr round} {
  set moves [place_groups link_clk [capture_groups]]
  incr moves [place_groups core_clk [late_leaf_groups core_clk 0.9]]
  puts "port register branches round $round: $moves groups moved"
  if {!$moves} {
    break
  }
}

# always-on gates behind a delay
# With AO_GATE_DELAY set (release 2.0), each clock gate on the always-on part of the core_clk tree
# whose enable is launched from registers below the root gate and has under 0.3 ns of setup slack
# gets delay cells ahead of its clock pin, one at a time, until it has 0.3 ns or arrives no more
# than 1 ns before the mean of those launch registers. The cells run in idle, so a gate that meets
# setup gets none. The skew timer's gate otherwise sits beside the root gate about 4.5 ns before the merger's control registers that
# drive its enable at the slow corner, and its setup missed by 0.86 ns behind 20 repair buffers.
proc always_on {pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match *u_core_root_gate* [$inst getName]]} {
      return 0
    }
    if {[[$inst getMaster] isPad]} {
      return [string match *u_pad_core_clk [$inst getName]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

if {[info exists ::env(AO_GATE_DELAY)] && $::env(AO_GATE_DELAY)} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match *u_core_root_gate* [$inst getName]]} {
      continue
    }
    set clock_pin [sta::find_pin "[$inst getName]/CLK"]
    if {![always_on $clock_pin]} {
      continue
    }
    for {set step 0} {$step < 8} {incr step} {
      # the start points are read before any arrival, which would free the paths
      set registers {}
      foreach path [find_timing_paths -to [sta::find_pin "[$inst getName]/GATE"] -path_delay max \
          -group_path_count 50 -endpoint_path_count 50] {
        lappend registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
      }
      set launches {}
      foreach register $registers {
        if {[$register findITerm CLK] eq "NULL"} {
          continue
        }
        set register_clock [sta::find_pin "[$register getName]/CLK"]
        if {![always_on $register_clock]} {
          lappend launches [get_property $register_clock arrival_max_rise]
        }
      }
      if {![llength $launches]} {
        break
      }
      set target [expr {[tcl::mathop::+ {*}$launches] / [llength $launches] - 1.0}]
      set arrival [get_property $clock_pin arrival_max_rise]
      set slack [get_property [lindex [find_timing_paths -to [sta::find_pin "[$inst getName]/GATE"] -path_delay max] 0] slack]
      puts [format "always-on gate %s: clock %.3f ns, enable launched at %.3f ns on average, setup slack %.3f ns" \
        [$inst getName] $arrival [expr {$target + 1.0}] $slack]
      if {$arrival >= $target || $slack >= 0.3} {
        break
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name always_on_delay -net_name always_on_delay_net
      estimate_parasitics -placement
    }
  }
}

# early core_clk groups
# Behind the root gate, the registers that no unit gate covers and the always-on group beside the
# gate (the wake levels and their hold counters) arrive up to 2.6 ns before the gated bulk. In scan
# mode every core_clk register is a port register and must lie within 1.2 ns of the mean, so each
# leaf net whose registers arrive more than 0.9 ns early gets a delay cell ahead of them, placed at
# their centre, until they come within that. The enables of the root gate launch from this group,
# so the delay is kept to what the window needs.
proc early_groups {clock limit} {
  set period [get_property [get_clocks $clock] period]
  set mean [mean_latency [all_registers -clock $clock -clock_pins] $period]
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    dict lappend groups [get_nets -of_objects $pin] $pin
  }
  set result {}
  dict for {net pins} $groups {
    if {[mean_latency $pins $period] < $mean - $limit} {
      lappend result $net $pins
    }
  }
  return $result
}

# With EARLY_HOIST set (release 2.0), each delay cell goes on the highest net of its branch below
# which every register is early, so that one cell serves all leaf nets of a gated subtree. Release
# 1.0 puts one on each leaf net, 179 in run r18, and a merger slot gate then had eight.
set hoist [expr {[info exists ::env(EARLY_HOIST)] && $::env(EARLY_HOIST)}]

# register clock pins below a net through buffers and delay cells, and whether nothing else is below
proc subtree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lassign [subtree_pins [[$inst findITerm X] getNet]] whole below
      if {!$whole} {
        return [list 0 {}]
      }
      lappend pins {*}$below
    } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    } else {
      return [list 0 {}]
    }
  }
  list 1 $pins
}

proc hoisted {net bound period} {
  for {set step 0} {$step < 16} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    lassign [subtree_pins $parent] whole pins
    if {!$whole || ![llength $pins] || [tcl::mathfunc::max {*}[lmap pin $pins {latency $pin $period}]] >= $bound} {
      break
    }
    set net $parent
  }
  return $net
}

for {set round 0} {$round < 8} {incr round} {
  set groups [early_groups core_clk 0.9]
  puts "early core_clk groups round $round: [expr {[llength $groups] / 2}] groups"
  if {![llength $groups]} {
    break
  }
  if {$hoist} {
    set period [get_property [get_clocks core_clk] period]
    set bound [expr {[mean_latency [all_registers -clock core_clk -clock_pins] $period] - 0.9}]
    set tops [dict create]
    foreach {net pins} $groups {
      set top [hoisted [sta::sta_to_db_net $net] $bound $period]
      dict set tops [$top getName] $top
    }
    set groups {}
    dict for {name top} $tops {
      set loads [lmap iterm [$top getITerms] {expr {[$iterm isInputSignal] ? [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}}]
      lappend groups [get_nets -of_objects [lindex $loads 0]] $loads
    }
    puts "early core_clk groups round $round: [dict size $tops] branch nets"
  }
  foreach {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
      set x [expr {$x + $px / 1000.0 / [llength $pins]}]
      set y [expr {$y + $py / 1000.0 / [llength $pins]}]
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name core_clk_early -net_name core_clk_early_net
  }
  estimate_parasitics -placement
}
if {[llength [early_groups core_clk 0.9]]} {
  error "core_clk registers still arrive more than 0.9 ns before the mean after 8 rounds"
}

# slew behind the moved groups
# A group root on a higher net can see a slower edge there, so tree buffers and capture inverters
# whose loads miss the bar are taken up again. Upsizing only brings a group earlier.
set inverter_sizes {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
for {set pass 0} {$pass < 4} {incr pass} {
  set upsized 0
  foreach cell [get_cells {clkbuf_* *u_capture_inverter*}] {
    set family [expr {[string match clkbuf_* [get_full_name $cell]] ? $sizes : $inverter_sizes}]
    set size [lsearch -exact $family [get_property $cell ref_name]]
    if {$size < 0 || $size == [llength $family] - 1} {
      continue
    }
    if {[llength [slow_loads [get_nets -of_objects [get_pins -of_objects $cell -filter direction==output]]]]} {
      replace_cell $cell [lindex $family [expr {$size + 1}]]
      incr upsized
    }
  }
  estimate_parasitics -placement
  puts "slew behind the groups pass $pass: $upsized cells upsized"
  if {!$upsized} {
    break
  }
}

detailed_placement

check_placement -verbose
global_connect

save_stage 4_1_cts.odb
