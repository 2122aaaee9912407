read_db $::env(CHECK_ODB)
write_verilog -remove_cells $::env(CHECK_PHYSICAL_CELLS) $::env(CHECK_NETLIST)

# cells whose outputs nothing reads, such as the clock tree's dummy loads
set unread [open $::env(CHECK_UNREAD) w]
foreach inst [[ord::get_db_block] getInsts] {
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$outputs > 0 && $loads == 0} {
    puts $unread [$inst getName]
  }
}
close $unread
