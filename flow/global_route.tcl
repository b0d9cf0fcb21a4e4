# Global route at both corners: setup and hold repair on the global routes, then antenna repair

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/power.tcl
source flow/settings/pads.tcl
source flow/settings/route.tcl
load_corners 9_cts

set_routing_layers -signal $signal_layers
set_max_transition $max_slew [current_design]
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook global_route

# Clearance above the staging island's north edge
# The core_clk trunk's tap nets ran east to west along the top edge of the upper banks, 0.44 um off
# their obstruction, where the detailed router drew them at the minimum width in place of the trunk
# rule's double width (40 of the 47 narrow segments of the layout of the first full pass). A strip
# of routing obstruction over each upper bank's top edge keeps those wires one rule spacing and
# more away. The banks have no pins on that edge, no cell stands in its halo, and the strip stops
# at each bank's east and west edges, so the column gap between them stays open for the trunk.
set block [ord::get_db_block]
set island_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $island_master} continue
    set top [[$inst getBBox] yMax]
    if {$island_top eq "" || $top > [dict get $island_top y]} {
        set island_top [dict create y $top insts [list $inst]]
    } elseif {$top == [dict get $island_top y]} {
        dict lappend island_top insts $inst
    }
}
if {$island_top eq "" || [llength [dict get $island_top insts]] != 2} {
    error "the staging island's upper row is not two banks of $island_master"
}
foreach inst [dict get $island_top insts] {
    set box [$inst getBBox]
    set region [list [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] \
        [expr {[um [$box yMax]] + $island_clearance}]]
    foreach layer $island_clearance_layers {
        create_obstruction -region $region -layer $layer -except_pg
    }
    puts [format "island clearance: %s, %.2f um over its top edge on %s" [$inst getName] \
        $island_clearance [join $island_clearance_layers {, }]]
}

# First route, as the tree left the design
file delete -force $build/global_route_congestion.rpt
global_route -verbose -congestion_report_file $build/global_route_congestion.rpt
estimate_parasitics -global_routing
report_corners global_route_first

# Repairs on the global routes: limits, setup at the slow corner, hold at both
repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Route again over the repaired cells, then the antennas
global_route -verbose -congestion_report_file $build/global_route_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -verbose -congestion_report_file $build/global_route_congestion.rpt
check_antennas

check_macros
check_supplies $core_supplies 1
save_stage 10_global_route

# Reports on the global routes
estimate_parasitics -global_routing
report_design_area
report_timing_summary global_route
report_corners global_route
