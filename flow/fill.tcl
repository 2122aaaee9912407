source $::env(FLOW_DIR)/common.tcl

load_stage 5_2_route.odb

# fill cells only, since decap cells placed after routing break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# A net that shares its name with a cell cannot be written as Verilog.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

save_stage final.odb
write_def $build/final.def
write_verilog $build/final.v
