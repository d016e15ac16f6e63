source flow/common.tcl

read_stage pins
read_constraints
set_parasitics_model
set_dont_use $dont_use_place

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# supplies of the cells that the repairs added
global_connect

write_stage global_place
