# Filler cells in the rows, then the final database, DEF and netlist

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/power.tcl
source flow/settings/pads.tcl
source flow/settings/route.tcl

load_stage 12_trunk 0

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $core_supplies 1
save_stage 13_fill

save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $pad_corner $pad_fillers $bond_pad $filler_cells] $build/final.v
