source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_scan.odb
read_wire_rc
set_dont_use $::env(DONT_USE_CELLS)

# output pad drivers
# A pad's c2p input carries about 0.2 pF, which a small gate drives with a 3 ns slew that slows
# the pad by another 3 ns. Each output pad gets a strong buffer at the core edge beside it, tx_clk
# too, since it leaves through the same DDR mux as the transmit pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# free core registers
# With FREE_CLUSTER set (release 2.0), the registers that take core_clk straight from its pad, the
# synchronizers of the wake, skip, reset and register requests, are gathered at their mean place
# before buffering. That branch toggles in every mode, and spread over the core it needed a tree
# of large buffers that drew more than a tenth of the idle power.
if {[info exists ::env(FREE_CLUSTER)] && $::env(FREE_CLUSTER)} {
  set free {}
  foreach iterm [[$block findNet core_clk_core] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend free $inst
    }
  }
  if {[llength $free] < 20} {
    error "expected the free core_clk registers on net core_clk_core, found [llength $free]"
  }
  set x 0
  set y 0
  foreach inst $free {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set columns 5
  set width [[[lindex $free 0] getMaster] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {$x / [llength $free] - $columns * $width / 2}]
  set y [expr {$y / [llength $free] - ([llength $free] / $columns) * $height / 2}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free] {
    $inst setLocation [expr {$x + ($index % $columns) * $width}] [expr {$y + ($index / $columns) * $height}]
    incr index
  }
  puts "free core_clk registers gathered: [llength $free] at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadOut16mA"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  set pin [get_pins [$inst getName]/c2p]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name pad_driver -net_name pad_driver_net
}

# SRAM input drivers
# Every SRAM input that logic drives gets its own buffer in the channel just below the keep-out
# under its pin, where the read data has its register. After routing, nets that reached two SRAMs
# or detoured around one missed the 0.595 ns pin slew limit at slow (run r12). The buffers are
# held in place once legal. They are not marked do-not-touch, because global_connect passes over
# such cells and a do-not-touch net takes no antenna diode. Clock pins are left to the clock tree
# and constant pins to their tie cells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_drivers {}
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set macro [$sram getBBox]
  set floor [$macro yMin]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax] && [$box yMin] < $floor && [$box yMax] > $floor} {
      set floor [$box yMin]
    }
  }

  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[get_property [get_lib_pins [[$sram getMaster] getName]/$pin_name] is_clock]} {
      continue
    }
    set driven [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {!$driven} {
      continue
    }

    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [$sram getName]/$pin_name]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {($floor - $row_height) / double($dbu)}]] \
      -buffer_name sram_driver -net_name sram_driver_net
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend sram_drivers [$other getInst]
      }
    }
  }
}
puts "SRAM input drivers: [llength $sram_drivers]"

# Slew, capacitance and fanout repair on placement parasitics, once with each set of held inputs,
# because repair passes over nets held constant, and the scan enable is held in every mode but scan.
# The flow repairs to 1 ns of slew, well inside the library's 2.5 ns, because long nets at 1.5 ns
# made the worst setup paths of run r08. The constraints keep the library's limit for sign-off.
read_sdc constraints/scan.sdc
set_max_transition 1.0 [current_design]
estimate_parasitics -placement
repair_design
read_sdc constraints/func.sdc
set_max_transition 1.0 [current_design]
estimate_parasitics -placement
repair_design

# test_mode and bist_en are held in every mode, so the passes above skip their nets, which then
# reach 3.4 ns of slew at the slow corner. A last pass with them released repairs those nets.
unset_case_analysis [get_ports {test_mode scan_en bist_en}]
estimate_parasitics -placement
repair_design

# legal rows, and supplies for the new buffers
detailed_placement
foreach driver $sram_drivers {
  $driver setPlacementStatus FIRM
}
check_placement -verbose
global_connect

save_stage 3_3_repair.odb
