source $::env(FLOW_DIR)/common.tcl

load_stage 2_1_floorplan.odb

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows 180 um deep, inside 70 um of bond pad and 70 um to the seal ring
set pad_depth 180
set ring_offset 140
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

proc pads {args} {
  lmap name $args {string cat u_pad_ring.u_pad_ $name}
}

proc bus {name} {
  lmap bit {0 1 2 3 4} {string cat u_pad_ring.u_pad_ $name $bit}
}

# west edge, south to north: receive links and the link clock
place_pads -row IO_WEST [concat \
  [bus rx0_data] [pads west_iovdd] [bus rx1_data] [pads link_clk west_vss] \
  [bus rx2_data] [pads west_iovss] [bus rx3_data]]

# east edge, south to north: transmit links and the forwarded clock
place_pads -row IO_EAST [concat \
  [bus tx0_data] [pads east_iovdd] [bus tx1_data] [pads tx_clk east_vdd] \
  [bus tx2_data] [pads east_iovss] [bus tx3_data]]

# north edge, west to east: core clock, reset and SPI
place_pads -row IO_NORTH [pads \
  north_iovdd0 north_iovss0 core_clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso irq_n \
  north_vdd0 north_vss0 north_vdd1 north_vss1 north_iovss1 north_iovdd1 north_iovss2]

# south edge, west to east: test and BIST
place_pads -row IO_SOUTH [pads \
  south_iovdd0 south_iovss0 south_iovdd1 test_mode scan_en bist_en bist_done bist_fail \
  south_vdd0 south_vss0 south_vdd1 south_vss1 south_iovss1 south_iovdd2 south_iovss2 south_iovdd3]

# corners and fillers close the ring; every gap holds a filler, so no two supply pads abut
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# bond pads outside each pad cell
place_bondpad -bond bondpad_70x70 u_pad_ring.u_pad_* -offset {5.0 -70.0}

remove_io_rows
global_connect

save_stage 2_2_pads.odb
