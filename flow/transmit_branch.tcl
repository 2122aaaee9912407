source $::env(FLOW_DIR)/common.tcl

load_stage 4_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# transmit branch
# A trunk from the link_clk pad reaches the east pad column at the tx_clk pad, where it drives the
# select of the tx_clk mux through one leaf buffer. The data selects and the launch registers that
# they show hang on a delayed tree from the same point, so every data pin changes a set time after
# tx_clk, and each launch register changes after its select has turned away from it.
# Three delay cells put the data selects about 1.0 ns after the tx_clk select at fast and 2.8 ns
# at slow. That covers the pad's faster falling edge and the derate for hold at fast and still
# leaves the framer's 4.5 ns of setup at slow.
set delay_cells 3
set trunk_spacing 270

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point inside an SRAM's blockage moves to the nearer of the blockage's lower and upper edges.
proc free_point {x y} {
  global block dbu
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 8 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 8 * $dbu}]
      }
    }
  }
  list $x $y
}

proc place {inst point} {
  lassign [free_point {*}$point] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at a point, between two nets
proc new_buffer {master name input point} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [new_net ${name}_clk]
  [$inst findITerm X] connect $output
  place $inst $point
  return $output
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A tree buffer or inverter left without loads goes, and so does its input net once empty.
proc prune {net} {
  while {$net ne "NULL" && ![llength [loads_of $net]] && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [master_of [$driver getInst]]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# pins, their muxes and launch registers
# Each transmit pad is driven by a pad buffer, which the DDR mux drives. The launch registers are
# found in the fan-in of the mux data inputs, through the test-mode select of bits 1:0, by the
# link, half and bit in their names, because a chain's last flop also reaches bits 1:0. The
# registers of bits 4:2 drive the mux directly and take the names of its inputs in synthesis.
proc launch_register {net pattern} {
  set frontier [list [list $net {}]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set found {}
    set next {}
    foreach entry $frontier {
      lassign $entry net path
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[regexp $pattern [$inst getName]]} {
          lappend found [list $inst $path]
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [list [$iterm getNet] [concat $path [list $inst]]]
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $next
  }
  return {}
}

# The register's other loads (checksum and scan chain) move behind a buffer beside it, so that
# its own output sees only the short wire to the mux.
proc isolate {register keep name} {
  global block
  set net [[$register findITerm Q] getNet]
  set others [lmap iterm [loads_of $net] {
    expr {[lsearch -exact $keep [$iterm getInst]] >= 0 ? [continue] : $iterm}
  }]
  if {![llength $others]} {
    return ""
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $output
  foreach iterm $others {
    move_load $iterm $output
  }
  return $buffer
}

set pins {}
foreach pad [$block getInsts] {
  if {![regexp {^u_pad_ring\.u_pad_(tx\d_data\d|tx_clk)$} [$pad getName]]} {
    continue
  }
  set driver [driver_of [[$pad findITerm c2p] getNet]]
  if {$driver eq "" || ![regexp {^sg13g2_buf_} [master_of [$driver getInst]]]} {
    error "[$pad getName] has no pad buffer"
  }
  set pad_buffer [$driver getInst]

  # Buffers that design repair put between the mux and the pad buffer are removed, so that the
  # mux of every pin drives the same load.
  set net [[$pad_buffer findITerm A] getNet]
  set mux [[driver_of $net] getInst]
  while {[regexp {^sg13g2_buf_} [master_of $mux]] && [llength [loads_of $net]] == 1} {
    set input [[$mux findITerm A] getNet]
    move_load [$pad_buffer findITerm A] $input
    prune $net
    set net $input
    set mux [[driver_of $net] getInst]
  }
  if {[master_of $mux] ne "sg13g2_mux2_1"} {
    error "[$pad getName] is driven by [$mux getName] ([master_of $mux]), not by its DDR mux"
  }
  set registers {}
  set between {}
  if {[regexp {tx(\d)_data(\d)} [$pad getName] -> link bit]} {
    foreach input {A1 A0} half {low high} data {rise fall} {
      set net [[$mux findITerm $input] getNet]
      set index "\\\\?\\\[$bit\\\\?\\\]"
      set pattern "g_tx\\\\?\\\[$link\\\\?\\\]\\.u_tx_port\\.(launch_$half$index|g_pin$index\\.u_output\\.${data}_data)"
      # Synthesis can reach one register by two gates of the same depth, so the paths of a
      # register are taken together.
      set found [launch_register $net $pattern]
      if {![llength $found]} {
        error "[$mux getName]/$input has no launch register"
      }
      lassign [lindex $found 0] register path
      lappend between {*}$path
      set keep [list [expr {[llength $path] ? [lindex $path end] : $mux}]]
      foreach entry [lrange $found 1 end] {
        lassign $entry other path
        if {$other ne $register} {
          error "[$mux getName]/$input has [llength $found] launch registers"
        }
        foreach inst $path {
          if {[lsearch -exact $between $inst] < 0} {
            lappend between $inst
          }
        }
        lappend keep [expr {[llength $path] ? [lindex $path end] : $mux}]
      }
      lappend registers $register
      set buffer [isolate $register $keep transmit_fanout_tx${link}_data${bit}_$half]
      if {$buffer ne ""} {
        lappend between $buffer
      }
    }
  }
  lappend pins [list [$pad getName] $pad $pad_buffer $mux $registers $between]
}
if {[llength $pins] != 21} {
  error "found [llength $pins] transmit pads, expected 20 data pins and tx_clk"
}
set pins [lsort -integer -index 0 [lmap pin $pins {
  list [lindex [centre [lindex $pin 1]] 1] {*}$pin
}]]

# Each launch register clocked on the falling edge takes its own inverter, which moves with it.
proc clock_sink {register} {
  global block
  set clock [$register findITerm CLK]
  set driver [driver_of [$clock getNet]]
  set inst [$driver getInst]
  if {![regexp {^sg13g2_inv_} [master_of $inst]]} {
    return [list $clock ""]
  }
  if {[llength [loads_of [$clock getNet]]] > 1} {
    set inverter [odb::dbInst_create $block [$inst getMaster] "[$register getName]_clock_inverter"]
    [$inverter findITerm A] connect [[$inst findITerm A] getNet]
    set net [new_net "[$register getName]_clock"]
    [$inverter findITerm Y] connect $net
    move_load $clock $net
    set inst $inverter
  }
  list [$inst findITerm A] $inst
}

# sinks off the tree
# The mux selects and the launch registers' clock pins leave the tree that the builder made, and
# the buffers left without loads are removed.
set old_nets {}
set sinks [dict create]
foreach pin $pins {
  lassign $pin y name pad pad_buffer mux registers between
  set select [$mux findITerm S]
  lappend old_nets [$select getNet]
  set loads [list $select]
  set inverters {}
  foreach register $registers {
    lassign [clock_sink $register] sink inverter
    lappend old_nets [$sink getNet]
    lappend loads $sink
    lappend inverters $inverter
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  dict set sinks $name [list $loads $inverters]
}
foreach net [lsort -unique $old_nets] {
  prune $net
}

# pin cells
# The mux, its launch registers and the test-mode select sit beside the pad buffer at the core's
# east edge, in the column that the floorplan keeps free between the transmit SRAMs and the edge.
set x_edge [expr {[$core xMax] - 10 * $dbu}]
set places [dict create]
foreach pin $pins {
  lassign $pin y name pad pad_buffer mux registers between
  lassign [free_point $x_edge [lindex [centre $pad_buffer] 1]] x y
  dict set places $name [list $x $y]
  place $mux [list [expr {$x - 6 * $dbu}] $y]
  set column 0
  foreach inst $between {
    incr column
    place $inst [list [expr {$x - 6 * $dbu}] [expr {$y + 4 * $column * $dbu}]]
  }
  set column 0
  foreach register $registers inverter [lindex [dict get $sinks $name] 1] {
    incr column
    place $register [list [expr {$x - (18 + 10 * $column) * $dbu}] $y]
    if {$inverter ne ""} {
      place $inverter [list [expr {$x - (18 + 10 * $column) * $dbu}] [expr {$y + 4 * $dbu}]]
    }
  }
}

# trunk
# Buffers every 270 um from the link_clk pad to the tx_clk pad, the first one beside the pad so
# that the trunk adds only its input to the pad's load.
set link_pad [$block findInst u_pad_ring.u_pad_link_clk]
set source [[$link_pad findITerm p2c] getNet]
lassign [centre $link_pad] x_start y_start
set x_start [expr {[$core xMin] + 10 * $dbu}]
lassign [dict get $places u_pad_ring.u_pad_tx_clk] x_tap y_tap
set x_tap [expr {$x_tap - 40 * $dbu}]
set length [expr {abs($x_tap - $x_start) + abs($y_tap - $y_start)}]
set hops [expr {max(1, int(ceil($length / double($trunk_spacing * $dbu))))}]
set net $source
for {set hop 0} {$hop <= $hops} {incr hop} {
  set x [expr {$x_start + ($x_tap - $x_start) * $hop / $hops}]
  set y [expr {$y_start + ($y_tap - $y_start) * $hop / $hops}]
  set net [new_buffer sg13g2_buf_8 transmit_trunk_$hop $net [list $x $y]]
}
set tap $net

# tx_clk, undelayed
lassign [dict get $places u_pad_ring.u_pad_tx_clk] x y
set leaf [new_buffer sg13g2_buf_4 transmit_leaf_tx_clk $tap [list [expr {$x - 14 * $dbu}] $y]]
foreach iterm [lindex [dict get $sinks u_pad_ring.u_pad_tx_clk] 0] {
  $iterm connect $leaf
}

# delay line and root of the data tree
set net $tap
for {set cell 0} {$cell < $delay_cells} {incr cell} {
  set net [new_buffer sg13g2_dlygate4sd3_1 transmit_delay_$cell $net \
    [list [expr {$x_tap - 10 * ($cell + 1) * $dbu}] [expr {$y_tap + 8 * $dbu}]]]
}
set root [new_buffer sg13g2_buf_16 transmit_root $net [list [expr {$x_tap - 10 * ($delay_cells + 1) * $dbu}] $y_tap]]

# Data pins in runs between the SRAMs along the edge, each run under one group buffer, and the runs
# south of the tap, at the tap and north of it under one spine buffer each. Every pin is thus four
# buffers from the root, with no wire longer than about 550 um.
set runs {}
set run {}
set last ""
foreach pin $pins {
  set name [lindex $pin 1]
  if {$name eq "u_pad_ring.u_pad_tx_clk"} {
    continue
  }
  set y [lindex [dict get $places $name] 1]
  if {$last ne ""} {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] >= $x_edge && [$box yMin] >= $last && [$box yMax] <= $y} {
        lappend runs $run
        set run {}
        break
      }
    }
  }
  lappend run $name
  set last $y
}
lappend runs $run

set sides [dict create south {} middle {} north {}]
foreach run $runs {
  set ys [lmap name $run {lindex [dict get $places $name] 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set side [expr {$high < $y_tap ? "south" : $low > $y_tap ? "north" : "middle"}]
  dict lappend sides $side [list $run [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

set group_count 0
dict for {side groups} $sides {
  if {![llength $groups]} {
    continue
  }
  set y_side [expr {[tcl::mathop::+ {*}[lmap group $groups {lindex $group 1}]] / [llength $groups]}]
  set spine [new_buffer sg13g2_buf_8 transmit_spine_$side $root [list [expr {$x_edge - 40 * $dbu}] $y_side]]
  foreach group $groups {
    lassign $group run y_group
    set group_net [new_buffer sg13g2_buf_8 transmit_group_$group_count $spine [list [expr {$x_edge - 30 * $dbu}] $y_group]]
    incr group_count
    foreach name $run {
      lassign [dict get $places $name] x y
      regsub {^u_pad_ring\.u_pad_} $name {} short
      set leaf [new_buffer sg13g2_buf_4 transmit_leaf_$short $group_net [list [expr {$x - 14 * $dbu}] $y]]
      foreach iterm [lindex [dict get $sinks $name] 0] {
        $iterm connect $leaf
      }
    }
  }
}
puts "transmit branch: $hops trunk hops, $delay_cells delay cells, [llength $runs] runs of data pins"

# the muxes stay as the RTL made them
foreach pin $pins {
  [lindex $pin 4] setDoNotTouch 1
}

detailed_placement
check_placement -verbose
global_connect

proc select_of {short} {
  set select [get_pins -quiet -of_objects [get_nets transmit_leaf_${short}_clk] -filter "name==S"]
  if {[llength $select] != 1} {
    error "leaf of $short drives [llength $select] select pins"
  }
  return $select
}

# select arrivals at this stage, slow corner
estimate_parasitics -placement
set reference [get_property [select_of tx_clk] arrival_max_rise]
set report [open $build/reports/4_1_tx_selects.txt w]
puts $report "transmit selects at the slow corner, placement parasitics, rising arrival in ns"
puts $report [format "%-32s %8.3f" tx_clk $reference]
set offsets {}
foreach pin $pins {
  set name [lindex $pin 1]
  if {$name eq "u_pad_ring.u_pad_tx_clk"} {
    continue
  }
  regsub {^u_pad_ring\.u_pad_} $name {} short
  set arrival [get_property [select_of $short] arrival_max_rise]
  lappend offsets [expr {$arrival - $reference}]
  puts $report [format "%-32s %8.3f %+8.3f" $short $arrival [expr {$arrival - $reference}]]
}
puts $report [format "data select after tx_clk select: %.3f to %.3f ns" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
close $report

save_stage 4_1_tx.odb
