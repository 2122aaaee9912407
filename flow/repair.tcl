source $::env(FLOW_DIR)/common.tcl

load_stage 3_2_scan.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Slew, capacitance and fanout repair on placement parasitics, once with each set of held inputs,
# because repair passes over nets held constant, and the scan enable is held in every mode but scan.
read_sdc constraints/scan.sdc
estimate_parasitics -placement
repair_design
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_design

# legal rows, and supplies for the new buffers
detailed_placement
check_placement -verbose
global_connect

save_stage 3_3_repair.odb
