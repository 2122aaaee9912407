source $::env(FLOW_DIR)/common.tcl

load_stage $::env(STAGE_IN)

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

set stage [file rootname $::env(STAGE_OUT)]
save_stage $::env(STAGE_OUT)
write_def $build/$stage.def
write_verilog $build/$stage.v
