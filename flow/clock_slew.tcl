proc clock_pins {} {
  concat [get_pins -hierarchical */CLK] [get_pins -quiet */A_CLK]
}

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# One sg13g2_buf_8 ahead of the given pins of a net, a share of the way from the driver to their
# centre.
proc place_repeater {net driver pins share} {
  lassign [[sta::sta_to_db_inst $driver] getLocation] x y
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
  }
  set x [expr {($x + $share * ([tcl::mathop::+ {*}$xs] / [llength $xs] - $x)) / 1000.0}]
  set y [expr {($y + $share * ([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)) / 1000.0}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_repeater_$::clock_repeaters -net_name eco_clock_repeater_net_$::clock_repeaters
  incr ::clock_repeaters
}

# pins further than this from their driver, in um
set ::far_distance 200
set ::clock_repeaters 0

# Sign-off holds every clock pin, SRAMs and clock gates included, to 0.15 ns at the typical corner
# on its own extraction, so the session must hold that corner's parasitics. Each round takes the
# driver of every pin over the limit one size up. Where the driver is already the largest, or is a
# clock gate, which has one size, one repeater goes ahead of that net's slow pins. New nets get a
# wire estimate before the next round, because the extraction does not hold them.
proc repair_clock_slew {limit} {
  set families [dict create \
    buf {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    inv {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}]
  for {set round 0} {$round < 8} {incr round} {
    set slow [dict create]
    foreach pin [clock_pins] {
      if {[pin_slew $pin] > $limit} {
        set net [get_nets -of_objects $pin]
        dict lappend slow [get_full_name $net] $pin
      }
    }
    puts [format "eco: clock slew round %d, %d pins over %.3f ns on %d nets" $round \
      [llength [concat {*}[dict values $slow]]] $limit [dict size $slow]]
    if {![dict size $slow]} {
      return
    }

    set upsized 0
    set repeatable {}
    set far_buffered 0
    dict for {name pins} $slow {
      set net [get_nets -of_objects [lindex $pins 0]]
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter direction==output]]
      set master [get_property $driver ref_name]

      # A slow pin far from its driver is slow by its wire's resistance, which no larger driver
      # cures: after the first ECO round of r17 a leaf buffer sized up to sg13g2_buf_8 still left
      # 211 ps at the one register of its cluster that lay 330 um away, once the net was routed
      # again. Such pins get a repeater of their own near them at once.
      set far {}
      lassign [[sta::sta_to_db_inst $driver] getLocation] x y
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $::far_distance * 1000} {
          lappend far $pin
        }
      }
      # With ECO_FAR_EACH set, each far pin gets a repeater of its own, also behind an ECO
      # repeater. One repeater for all far pins of a net went to their centre, and where they lay
      # on opposite sides it stood about 400 um from each and left 253 ps at one clock pin that no
      # later round could mend (run r24). The option is off, because in run r26 its 58 repeaters of
      # the first round left 91 misses and -1.30 ns of setup at a transmit SRAM's clock gate.
      if {[info exists ::env(ECO_FAR_EACH)] && $::env(ECO_FAR_EACH) && [llength $far]} {
        foreach pin $far {
          place_repeater $net $driver [list $pin] 0.8
          incr far_buffered
        }
        continue
      }
      if {[llength $far] && ![string match eco_clock_repeater_* [get_full_name $driver]]} {
        place_repeater $net $driver $far 0.8
        incr far_buffered
        continue
      }
      set larger ""
      dict for {family sizes} $families {
        set size [lsearch -exact $sizes $master]
        if {$size >= 0 && $size < [llength $sizes] - 1} {
          set larger [lindex $sizes [expr {$size + 1}]]
        }
      }
      if {$larger ne ""} {
        replace_cell $driver $larger
        incr upsized
      } elseif {![string match eco_clock_repeater_* [get_full_name $driver]]} {
        lappend repeatable $net $driver $pins
      }
    }

    # Repeaters wait until no driver can grow, since a larger driver often clears the other pins.
    # A net gets one, halfway from a buffer to the centre of the slow pins. Behind a clock gate it
    # goes beside the gate instead, since the gate's weak output would give the repeater itself a
    # slow input edge.
    set buffered $far_buffered
    if {!$upsized} {
      foreach {net driver pins} $repeatable {
        set share [expr {[regexp {^sg13g2_(buf|inv)_} [get_property $driver ref_name]] ? 0.5 : 0.1}]
        place_repeater $net $driver $pins $share
        incr buffered
      }
    }
    puts "eco: clock slew round $round, $upsized drivers upsized, $buffered repeaters ($far_buffered for far pins)"
    if {!$upsized && !$buffered} {
      break
    }
    estimate_wires
  }

  set worst [tcl::mathfunc::max {*}[lmap pin [clock_pins] {pin_slew $pin}]]
  puts [format "eco: clock slew left at %.3f ns after the last round" $worst]
}

# The highest net above a clock sink, through buffers only so that no clock gate is passed, whose
# driver lies within reach of the sink and has room for one more load.
proc highest_tap {sink reach} {
  lassign [[$sink getInst] getLocation] sink_x sink_y
  set driver [[$sink getNet] getFirstOutput]
  set target ""
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lassign [[$driver getInst] getLocation] x y
    set loads [expr {[llength [$input getITerms]] - 1}]
    if {abs($x - $sink_x) + abs($y - $sink_y) <= $reach * 1000 && $loads < 8} {
      set target $input
    }
  }
  return $target
}

proc read_clock_pins {file kind} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set sinks {}
  foreach line $lines {
    if {[lindex $line 0] ne $kind} {
      continue
    }
    set name [lindex $line 2]
    set pin [find_pin $name]
    if {$pin eq ""} {
      error "eco: $kind clock pin $name is not in the design"
    }
    lappend sinks $name [sta::sta_to_db_pin $pin]
  }
  return $sinks
}

# Late clock pins of sign-off's port skew, one pin name a line after 'late' and its excess in ns,
# from flow/eco_port_skew.py. Each pin moves up its own tree to the highest buffer within reach
# that has room for one more load. In run r27 two skid registers of a transmit queue arrived 1.37 ns
# after the mean in scan mode, at the end of a leaf that the tree had led 230 um away and back, past
# a buffer 72 um from them.
set ::move_reach 120
proc move_late_clock_pins {file} {
  set moved 0
  foreach {name sink} [read_clock_pins $file late] {
    set target [highest_tap $sink $::move_reach]
    if {$target eq ""} {
      puts "eco: late clock pin $name has no buffer within $::move_reach um above its leaf"
      continue
    }
    $sink disconnect
    $sink connect $target
    puts "eco: late clock pin $name moved to [$target getName]"
    incr moved
  }
  puts "eco: $moved late clock pins moved"
}

# Crowds of late clock pins, one pin name a line after 'crowd', from flow/eco_port_skew.py: the late
# pins of a port skew item with more of them than the cap. Such pins share a few clock gates, so a
# gate above at least eight of them moves its own clock pin up its tree in the same way, which takes
# every register behind it earlier, as long as its enable keeps 2 ns of setup slack at the session's
# corner. In run r30 103 link_clk port registers arrived up to 1.44 ns after the mean in scan mode,
# all behind four word gates of receive FIFO 0, whose clock pins sat below two levels of the write
# pointer gate's branch and a repeater. The link clock's 20 ns period left those enables over 11 ns.
set ::gate_reach 300
proc hoist_crowded_clock_gates {file} {
  set counts [dict create]
  foreach {name sink} [read_clock_pins $file crowd] {
    set driver [[$sink getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    }
    if {$driver ne "NULL" && [regexp {^sg13g2_s?lgcp_} [[[$driver getInst] getMaster] getName]]} {
      dict incr counts [[$driver getInst] getName]
    }
  }
  set block [ord::get_db_block]
  set hoisted 0
  dict for {gate count} $counts {
    if {$count < 8} {
      continue
    }
    set inst [$block findInst $gate]
    set enable [get_pins $gate/GATE]
    set slack [get_property [lindex [find_timing_paths -to $enable -path_delay max] 0] slack]
    if {$slack eq "" || $slack < 2.0} {
      puts "eco: clock gate $gate above $count late pins keeps its place, enable slack $slack ns"
      continue
    }
    set clock [$inst findITerm CLK]
    set target [highest_tap $clock $::gate_reach]
    if {$target eq ""} {
      puts "eco: clock gate $gate above $count late pins has no buffer within $::gate_reach um above it"
      continue
    }
    $clock disconnect
    $clock connect $target
    puts "eco: clock gate $gate above $count late pins moved to [$target getName]"
    incr hoisted
  }
  puts "eco: $hoisted clock gates hoisted"
}

# A clock buffer left without loads by those moves goes, with the antenna diodes on its net, and
# so on up the tree, since the router stops on a net that has a driver alone. In run r30 the hoist of
# a transmit queue's record gates left a leaf of their branch without loads.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || $input eq "NULL" || "CLOCK" ni [list [$input getSigType] [$output getSigType]]} {
        continue
      }
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {!$loads} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst $idle {
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      puts "eco: idle clock buffer [$inst getName] removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "eco: $removed idle clock buffers removed"
}

# Early clock pins of sign-off's port skew, one pin name a line after 'early', from
# flow/eco_port_skew.py. Each gets its own delay cell (about 0.2 ns at slow with one load) beside
# its register, which changes no function. In run r29 one receive port register that synthesis had
# merged onto the port's control leaf arrived 0.64 ns before the port registers' mean.
proc delay_early_clock_pins {file} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set delayed 0
  foreach {name sink} [read_clock_pins $file early] {
    set net [$sink getNet]
    set cell_name eco_clock_delay_$::clock_delays
    incr ::clock_delays
    set cell [odb::dbInst_create $block $master $cell_name]
    set delayed_net [odb::dbNet_create $block ${cell_name}_net]
    $delayed_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed_net
    $sink disconnect
    $sink connect $delayed_net
    lassign [[$sink getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "eco: early clock pin $name delayed by $cell_name"
    incr delayed
  }
  puts "eco: $delayed early clock pins delayed"
}
set ::clock_delays 0

# A clock buffer with more loads than Liberty's fanout limit gets copies beside it, each taking a
# share of the loads in order along the longer side of their spread, so that no copy has more. In
# run r28 the transmit branch's one group buffer drove all 20 data-pin leaves, because with the
# transmit SRAMs clear of the east edge no SRAM split the pins into runs.
proc split_wide_clock_buffers {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
    set order [lsort -integer -indices [lmap iterm $loads {lindex [[$iterm getInst] getLocation] $axis}]]
    set shares [expr {($count + $limit - 1) / $limit}]

    # the share nearest the buffer stays with it, since unchanged cells keep their places
    set centres {}
    for {set share 0} {$share < $shares} {incr share} {
      set indices [lrange $order [expr {$share * $count / $shares}] [expr {($share + 1) * $count / $shares - 1}]]
      set sum_x 0
      set sum_y 0
      foreach index $indices {
        incr sum_x [lindex $xs $index]
        incr sum_y [lindex $ys $index]
      }
      lappend centres [list $indices [expr {$sum_x / [llength $indices]}] [expr {$sum_y / [llength $indices]}]]
    }
    lassign [$inst getLocation] x_inst y_inst
    set kept [lindex [lsort -integer -indices [lmap centre $centres {
      expr {abs([lindex $centre 1] - $x_inst) + abs([lindex $centre 2] - $y_inst)}}]] 0]

    for {set share 0} {$share < $shares} {incr share} {
      if {$share == $kept} {
        continue
      }
      lassign [lindex $centres $share] indices x y
      set name eco_clock_split_$::clock_splits
      incr ::clock_splits
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $net
      foreach index $indices {
        set iterm [lindex $loads $index]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    puts "eco: clock buffer [$inst getName] with $count loads split into $shares"
  }
  puts "eco: $copies clock buffer copies"
}
set ::clock_splits 0
