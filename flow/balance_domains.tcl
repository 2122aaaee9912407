source $::env(FLOW_DIR)/common.tcl

# In scan mode the tester clocks all three domains from one timing set, so every crossing is timed
# for hold between trees of different depth. The core tree runs through the root gate and two
# levels of unit gates and arrives 0.5 to 1.0 ns after the link tree at the fast corner, and about
# 1.5 ns after the SPI tree, which cost about 1,800 hold cells on the crossings (run r21). Delay
# cells at the root of a tree move it later as a whole. Its input pads lose what its crossings into
# the core gain, since their hold counts from the pad's clock edge.
read_corner_libs fast
read_db $build/4_1_tx.odb
set ::clock_tree_built 1
read_sdc constraints/scan.sdc
read_wire_rc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set block [ord::get_db_block]

# hold slack of the worst path to each endpoint, for paths that a delay of the tree moves
proc hold_slacks {from to} {
  set slacks {}
  foreach path [find_timing_paths -from $from -to $to -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc mean_arrival {clock} {
  set values [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_min_rise}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Paths launched on the tree gain hold slack by its delay, and paths captured on it lose it. The
# number of cells was judged by hold repair on placement parasitics (development run r22):
#   link_clk 0 cells: 1,896 hold cells in scan, 102 on the receive pads in func
#   link_clk 4 cells (1.16 ns at fast): 715 in scan, mostly out of the core, and 212 on the pads
#   link_clk 7 cells (1.86 ns at fast): 916 in scan, and chain inputs that a pass could not mend
#   spi_sclk 7 cells (1.65 ns at fast): 62 left on the paths out of the core
# The link tree stays undelayed. Its root also feeds the transmit branch, and where the clock is
# the data at the tx_clk mux the sign-off command gives shared buffers no pessimism credit: four
# cells (3.1 ns at slow) left the transmit pins +0.008 ns of setup on the routed chip (run r25).
# LINK_ROOT_CELLS gives the link tree a delay for trials on the routed chip.
set link_cells [expr {[info exists ::env(LINK_ROOT_CELLS)] ? $::env(LINK_ROOT_CELLS) : 0}]
set root_cells [dict create link_clk $link_cells spi_sclk 7]
foreach {clock pad} {link_clk link_clk spi_sclk spi_sclk} {
  set into [hold_slacks [get_clocks $clock] [get_clocks core_clk]]
  set out_of [hold_slacks [get_clocks core_clk] [get_clocks $clock]]
  puts [format "%s: median hold slack %.3f ns on %d endpoints into the core and %.3f ns on %d out of it" \
    $clock [median $into] [llength $into] [median $out_of] [llength $out_of]]

  # delay cells in a row ahead of every load of the pad
  set source [get_nets -of_objects [get_pins u_pad_ring.u_pad_$pad/p2c]]
  set start [mean_arrival $clock]
  for {set cell 0} {$cell < [dict get $root_cells $clock]} {incr cell} {
    set loads [get_pins -of_objects $source -filter direction==input]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $source -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net
  }
  estimate_parasitics -placement
  puts [format "%s: %d delay cells at the root, mean arrival %.3f ns later" $clock [dict get $root_cells $clock] \
    [expr {[mean_arrival $clock] - $start}]]
  set into [hold_slacks [get_clocks $clock] [get_clocks core_clk]]
  set out_of [hold_slacks [get_clocks core_clk] [get_clocks $clock]]
  puts [format "%s: then median hold slack %.3f ns into the core and %.3f ns out of it" $clock [median $into] [median $out_of]]
}

detailed_placement
check_placement -verbose
global_connect

save_stage 4_1_balance.odb
