# Constraints of one mode, as the timer holds them on the routed netlist with propagated clocks

source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/handoff.tcl
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

load_final_netlist $slow_libs $views/brg_chip_slow_1p08V_125C.spef
set constraints [dict get $handoff_modes $mode]
read_constraints
set_propagated_clock [all_clocks]
write_sdc -digits 6 $views/brg_chip_$mode.sdc
