source $::env(FLOW_DIR)/common.tcl

# the routed chip of the release, without its fill
load_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# places and connections before the change
set before_cells [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# the edits, read first and applied in order below
set new_cells {}
set new_nets {}
set pins {}
set outputs {}
set endpoints {}

proc eco_cell {name master} {
  lappend ::new_cells $name $master
}

proc eco_net {name} {
  lappend ::new_nets $name
}

proc eco_pin {inst pin args} {
  lappend ::pins [list $inst $pin $args]
}

proc eco_output {inst pin} {
  lappend ::outputs [list $inst $pin]
}

proc eco_clock_target {inst target} {
  dict set ::clock_targets $inst $target
}
set clock_targets [dict create]

proc eco_endpoint {inst pin args} {
  lappend ::endpoints [list $inst $pin $args]
}

source $::env(ECO_EDITS)

# The database escapes the brackets of hierarchical names.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# new cells and nets
set created {}
foreach {name master} $new_cells {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no cell $master"
  }
  lappend created [odb::dbInst_create $block $lib_master [db_name $name]]
}
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set output_nets [dict create]
set index 0
foreach output $outputs {
  lassign $output name pin
  set net [odb::dbNet_create $block "eco1_output_$index"]
  [find_iterm [find_inst $name] $pin] connect $net
  dict set output_nets "$name/$pin" $net
  incr index
}

# a tie cell of its own for each constant input
set ties 0
proc tie_net {value} {
  set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set inst [odb::dbInst_create $::block $master "eco1_tie_$::ties"]
  set net [odb::dbNet_create $::block "eco1_tie_net_$::ties"]
  incr ::ties
  lappend ::created $inst
  [find_iterm $inst [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  return $net
}

proc source_net {source} {
  set kind [lindex $source 0]
  switch $kind {
    net {
      set net [$::block findNet [lindex $source 1]]
    }
    dbnet {
      set net [$::block findNet [db_name [lindex $source 1]]]
    }
    pin {
      set net [[find_iterm [find_inst [lindex $source 1]] [lindex $source 2]] getNet]
    }
    port {
      set bterm [$::block findBTerm [lindex $source 1]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    new {
      set net [dict get $::output_nets "[lindex $source 1]/[lindex $source 2]"]
    }
    const {
      set net [tie_net [lindex $source 1]]
    }
    default {
      error "eco: unknown source $source"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $source"
  }
  return $net
}

# Every source is found before the first connection changes, since a pin's net may be the source.
set resolved {}
foreach entry $pins {
  lassign $entry name pin source
  lappend resolved [list [find_iterm [find_inst $name] $pin] [source_net $source]]
}
set changed_nets {}
set deferred {}
foreach entry $endpoints {
  lassign $entry name pin source
  set iterm [find_iterm [find_inst $name] $pin]
  if {[lindex $source 0] eq "sibling"} {
    lappend deferred [list $iterm $pin [lindex $source 1]]
  } else {
    lappend resolved [list $iterm [source_net $source]]
  }
}
set new_loads [dict create]
foreach entry $resolved {
  lassign $entry iterm net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend changed_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  if {[$iterm isInputSignal] && [dict exists $before_nets [$net getName]]} {
    dict lappend new_loads [$net getName] $iterm
  }
}

# Cells whose outputs now reach nothing are removed, back through their inputs. A cell whose output
# carries an antenna diode stays, because repair_antennas names its new diodes by their count and
# stops with a crash on a name that a removed diode leaves behind.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue $changed_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || [sinks $net] > 0} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"
      || [string match *gcp* [[$driver getMaster] getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set inner [$iterm getNet]
    if {$inner ne "NULL" && [$inner getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      lappend queue $inner
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set handle [open $::env(FLOW_BUILD)/removed_cells.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
puts "eco: [llength $created] cells added, [llength $removed] cells removed"

# A new cell starts halfway between the middle of the pins that drive it and the middle of the pins
# that it drives, so that a wide gate of far inputs does not sit among its inputs with a long
# output wire. Passes repeat so that cells joined only to new cells follow them.
proc peer_middle {inst output} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal] != $output} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && ([dict exists $::before_cells [$peer getName]] || [dict exists $::placed [$peer getName]])} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $created {
    set sides [concat [peer_middle $inst 0] [peer_middle $inst 1]]
    if {[llength $sides] == 0} {
      continue
    }
    set x [expr {int(([lindex $sides 0] + [lindex $sides end-1]) / 2)}]
    set y [expr {int(([lindex $sides 1] + [lindex $sides end]) / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $created {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}

# timing against the func constraints at the slow corner, with wires estimated from the placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_wire_rc
estimate_parasitics -placement
report_worst_slack -max

proc arrival {inst pin} {
  get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise
}

# The nets of a free clock tree, from its leaf nets up to the root through buffers and delay cells,
# each with its driver, kept only where the clock has the leaves' polarity.
proc tree_nets {leaves} {
  set found [dict create]
  foreach net $leaves {
    set inverted 0
    while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {!$inverted} {
        dict set found [$net getName] $driver
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[$master getType] ne "CORE" || [$master isSequential] || [llength $inputs] != 1} {
        break
      }
      if {[string match sg13g2_inv_* [$master getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $found
}

# The clock pin of a new gate joins the free tree at the net whose arrival is nearest to that of its
# target gate. Its test-enable pin joins the net of the nearest gate on the same source that has room
# for another load under the fanout limit of eight.
foreach entry $deferred {
  lassign $entry iterm pin siblings
  set inst [$iterm getInst]
  if {$pin eq "CLK" && [dict exists $clock_targets [$inst getName]]} {
    set target [find_inst [dict get $clock_targets [$inst getName]]]
    set wanted [arrival $target CLK]
    set leaves {}
    foreach name $siblings {
      lappend leaves [[find_iterm [find_inst $name] $pin] getNet]
    }
    set best ""
    dict for {name driver} [tree_nets $leaves] {
      set late [arrival [$driver getInst] [[$driver getMTerm] getName]]
      if {$best eq "" || abs($late - $wanted) < [lindex $best 0]} {
        set best [list [expr {abs($late - $wanted)}] $name $late]
      }
    }
    set net [$block findNet [lindex $best 1]]
    $iterm connect $net
    puts "eco: [$inst getName]/$pin joins [$net getName] at [format %.3f [lindex $best 2]] ns, where\
      [$target getName]/CLK is at [format %.3f $wanted] ns"
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach name $siblings {
    set sibling_net [[find_iterm [find_inst $name] $pin] getNet]
    set sinks 0
    foreach other [$sibling_net getITerms] {
      if {[$other isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks >= 8} {
      continue
    }
    lassign [[find_inst $name] getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  if {$best eq ""} {
    error "eco: every net on the $pin source of [$inst getName] has eight loads"
  }
  set net [[find_iterm [find_inst [lindex $best 1]] $pin] getNet]
  $iterm connect $net
  puts "eco: [$inst getName]/$pin joins [$net getName] of [lindex $best 1]"
}

# A new gate with more than eight loads drives them through buffers of at most eight loads each. The
# loads are grouped by halving them along the longer side of their box.
proc split_loads {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffers 0
dict for {output net} $output_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  $net setSigType CLOCK
  foreach group [split_loads $loads] {
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_eco1_$buffers"]
    set leaf [odb::dbNet_create $block "clknet_eco1_$buffers"]
    $leaf setSigType CLOCK
    incr buffers
    lappend created $buffer
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer X] connect $leaf
  }
  puts "eco: $output drives [llength $loads] loads through $buffers buffers"
}

# A net of the release that gains loads far from its driver, or more loads than the fanout limit
# allows, drives them through a buffer beside the driver, so that its own paths keep their load.
set isolated 0
dict for {name loads} $new_loads {
  set net [$block findNet $name]
  set driver "NULL"
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set far 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > 100 * [$block getDbUnitsPerMicron]} {
      set far 1
    }
  }
  if {!$far && $sinks <= 8} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "eco1_isolation_$isolated"]
  set output [odb::dbNet_create $block "eco1_isolation_net_$isolated"]
  incr isolated
  lappend created $buffer
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  [find_iterm $buffer A] connect $net
  [find_iterm $buffer X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }

  # the buffer takes old loads too where the net would otherwise pass eight
  set kept 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      incr kept
      if {$kept > 7} {
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
}
puts "eco: $isolated nets of the release drive their new loads through a buffer"

# A new gate whose output wire spans more than 150 um drives it through a buffer beside it, since the
# smallest gates cannot drive such a wire and the ECO rounds cannot buffer it.
set strengthened 0
foreach inst $created {
  if {![string match eco1_cell_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                     - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span <= 150 || [llength $loads] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco1_driver_$strengthened"]
    set output [odb::dbNet_create $block "eco1_driver_net_$strengthened"]
    incr strengthened
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lappend created $buffer
  }
}
puts "eco: $strengthened new gates drive their long wires through a buffer"

# only new cells move while the rows are legalized
proc place_created {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_cells [$inst getName]]} {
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
place_created

# The new cells are sized against the func constraints at the slow corner on placement wires, with
# every cell of the release held. Only sizing is asked, because the resizer stops with an error on
# any other move that touches a held cell, and because its buffering on a routed net without global
# routes stops with a crash in the ECO rounds.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
foreach inst $held {
  $inst setDoNotTouch 0
}
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
place_created
global_connect

# a net loses its wires when its pins changed or one of its cells is new
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]}]
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco: wires of $count nets removed"
save_stage $::env(STAGE_OUT)
