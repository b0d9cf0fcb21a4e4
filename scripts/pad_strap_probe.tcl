# Pad straps that the power stage draws with the ring alone, counted by side of the die
# PROBE_FLIP=1 turns TopMetal2 vertical and TopMetal1 horizontal before the grid is drawn, and
# PROBE_RING gives the ring's layers in order.

source flow/common.tcl
source flow/settings/power.tcl
load_stage 3_keepout 0

foreach {net kind patterns} $supply_pins {
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern -$kind
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set flipped [expr {[info exists ::env(PROBE_FLIP)] && $::env(PROBE_FLIP)}]
if {$flipped} {
    [[ord::get_db_tech] findLayer TopMetal2] setDirection VERTICAL
    [[ord::get_db_tech] findLayer TopMetal1] setDirection HORIZONTAL
}

# Ring and a mesh on the two top metals, since a ring alone is no whole grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $::env(PROBE_RING) -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
pdngen

# Straps outside the ring, by side
set block [ord::get_db_block]
set ring_box {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] eq "RING"} {
            lappend ring_box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set x_min [tcl::mathfunc::min {*}[lmap box $ring_box { lindex $box 0 }]]
set y_min [tcl::mathfunc::min {*}[lmap box $ring_box { lindex $box 1 }]]
set x_max [tcl::mathfunc::max {*}[lmap box $ring_box { lindex $box 2 }]]
set y_max [tcl::mathfunc::max {*}[lmap box $ring_box { lindex $box 3 }]]
set counts {N 0 S 0 E 0 W 0}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
            if {[$wire xMin] < $x_min} {
                dict incr counts W
            } elseif {[$wire xMax] > $x_max} {
                dict incr counts E
            } elseif {[$wire yMin] < $y_min} {
                dict incr counts S
            } elseif {[$wire yMax] > $y_max} {
                dict incr counts N
            }
        }
    }
}
puts "pad straps: ring $::env(PROBE_RING), TopMetal2 [expr {$flipped ? "vertical" : "horizontal"}]: [join [lmap {side count} $counts { string cat $side " " $count }] {, }]"
