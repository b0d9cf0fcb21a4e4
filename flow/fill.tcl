# Filler cells in the rows, then the final database, DEF and netlist

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/power.tcl
source flow/settings/pads.tcl
source flow/settings/route.tcl

# Release 1.0 is filled straight from the routed ECO, without the supply straps of 1.1
set fill_from 12_supply_straps
if {[info exists ::env(BRG_FILL_FROM)]} {
    set fill_from $::env(BRG_FILL_FROM)
}
load_stage $fill_from 0

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $core_supplies 1
save_stage 13_fill

save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $pad_corner $pad_fillers $bond_pad $filler_cells] $build/final.v
