source $::env(FLOW_DIR)/common.tcl

load_stage 4_4_bist.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Gates that take the link clock as data, found through the tree's buffers and inverters. Each
# transmit pin's DDR select and the tx_clk pad sit on leaves of equal latency, so a pin switches
# only a mux delay after tx_clk, which misses hold at the fast corner by up to 0.45 ns once the
# 5% derate splits the two, and a clock that is data earns no credit for the shared buffers.
# One delay cell on each select moves the switching about 0.24 ns later at the fast corner and
# 0.64 ns at slow. Three on every select would take tx3_data[4] from its 0.27 ns of setup slack at
# slow in run r08 to about -1 ns, so the ECO stage adds cells pin by pin on extracted parasitics.
# The register halves reach the same pins through the mux data inputs and keep their timing.
proc select_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[select_pins [$output getNet]]
        }
      }
    } elseif {![regexp {^sg13g2_(s?df|slgcp|IOPad|dlygate)|^RM_} $master]} {
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set pad_net [[[$block findInst u_pad_ring.u_pad_link_clk] findITerm p2c] getNet]
set selects [select_pins $pad_net]
if {[llength $selects] < 20} {
  error "found [llength $selects] transmit select pins on the link clock, expected 20 or more"
}
puts "transmit select pins: [llength $selects]"
foreach select $selects {
  lassign $select name terminal
  lassign [[$block findInst $name] getLocation] x y
  set pin [get_pins [string map {[ \\[ ] \\]} $name/$terminal]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name tx_select_delay -net_name tx_select_delay_net
}

detailed_placement
check_placement -verbose
global_connect
save_stage 4_5_tx.odb
