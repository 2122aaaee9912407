source $::env(FLOW_DIR)/common.tcl

load_stage 2_3_macros.odb

# standard cells, SRAMs and pads on the two core nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows cut around the SRAMs, as the kit has no tap cells
cut_rows

# core grid: ring on the pads, rails, and a top-metal mesh
# The ring fills the 30 um between core and pad row. Stripes of 6 um at a 75.6 um pitch keep the
# full-load drop of mesh and ring near 5 mV, under a third of the 19 mV (1.6%) budget.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to the TopMetal1 stripes
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE -halo {5 10 5 5} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_grid.odb
