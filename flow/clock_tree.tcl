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
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets
report_cts -out_file $build/reports/4_cts.txt

# free and gated branches
# The builder gives the registers without a clock gate a branch of their own, which arrives well
# before the registers behind one or two levels of gates. Delay cells ahead of that branch move
# its mean arrival up to the mean of the gated registers, which saves hold buffers and setup.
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
    if {$gap < 0.6} {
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
check_placement -verbose
global_connect

save_stage 4_1_cts.odb
