source $::env(FLOW_DIR)/common.tcl

load_stage 2_4_grid.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# signal layers, with Metal1 left to cell pins and rails
set_routing_layers -signal Metal2-Metal5

global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven

save_stage 3_1_place.odb
