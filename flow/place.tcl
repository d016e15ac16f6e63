source flow/common.tcl

read_stage global_place
read_constraints
set_parasitics_model
set_dont_use $dont_use_place

# one tie cell beside each scan input until the chains are stitched
repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_high_cell/H]
estimate_parasitics -placement

# port buffers and electrical repair, in lvt and rvt
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
buffer_ports -inputs -outputs
repair_design

# setup repair
# slvt only here, on the cells of failing paths
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use_place
repair_timing -setup -skip_pin_swap -repair_tns 100

# slew and load limits again, on the clones and resized drivers of the timing repair
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells that the repairs added
global_connect

write_stage place
