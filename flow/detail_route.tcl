# Detailed route, then the routed timing at both corners on extracted wires

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/power.tcl
source flow/settings/pads.tcl
source flow/settings/route.tcl
load_corners 10_global_route

set_routing_layers -signal $signal_layers
set_max_transition $max_slew [current_design]
run_hook detail_route

detailed_route -output_drc $build/detail_route_drc.rpt -verbose 1
check_antennas -report_file $build/detail_route_antenna.rpt

check_macros
check_supplies $core_supplies 1
save_stage 11_detail_route

# Reports on extracted wires
# The database is written first, since extraction drops the router's patches. The pad nets reach
# the bond pads through abutting pin shapes and carry no wire, which extraction takes for 75 opens,
# so its connection faults are allowed here and the routing check judges the opens.
read_routed_parasitics detail_route
report_design_area
report_timing_summary detail_route
report_corners detail_route
