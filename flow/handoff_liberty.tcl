# Timing model of the chip at one corner, from the sign-off netlist and that corner's parasitics
# Each corner gets a session of its own. With several corners loaded, the fast model got the slow
# corner's clock-to-output, which hides hold misses at the level above.

source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/handoff.tcl
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

load_final_netlist [dict get $corner_libs $corner] $views/brg_chip_$corner.spef

# Functional constraints without the board's driving cells
# The model would count each driving cell's delay into every arc from its port, while the chip's
# user puts the real drivers in front of it.
rename ::set_driving_cell ::board_set_driving_cell
set driving_cells 0
proc ::set_driving_cell {args} {
    incr ::driving_cells
}
set constraints [dict get $handoff_modes func]
read_constraints
rename ::set_driving_cell {}
rename ::board_set_driving_cell ::set_driving_cell
puts "handoff: $driving_cells set_driving_cell lines left out"
set_propagated_clock [all_clocks]

write_timing_model -library_name brg_chip_$corner -cell_name brg_chip $views/brg_chip_$corner.lib
