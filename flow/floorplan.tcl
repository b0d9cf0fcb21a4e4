# Floorplan: the frozen outline, rows, tracks and the pad ring

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pads.tcl
source flow/settings/scan.tcl
source flow/settings/power.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth.v
link_design brg_chip
read_constraints

# Areas of the scan netlist
# Each flip-flop is counted at the area of the scan twin that replaces it after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The outline of the RTL freeze is kept as numbers (flow/settings/floorplan.tcl), so a change of the
# netlist's area does not move the pads, the macros or the power grid.
set pad_depth [um [[$db findMaster sg13g2_IOPadIn] getHeight]]
set die_side $frozen_die_side
lassign $frozen_core core_x core_y core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_side ** 2)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%% on the frozen outline" $cell_area $macro_area [expr {100 * $utilization}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: die %.0f um, core %.2f by %.2f um at (%.2f, %.2f)" $die_side $core_width $core_height $core_x $core_y]

# Tracks
foreach {layer pitches} $track_pitches {
    lassign $pitches x_pitch y_pitch
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
}

# Supply nets
# The pads join their supply rings by abutment, so the nets must exist before the ring is placed.
foreach {net kind patterns} $supply_pins {
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern -$kind
    }
}
global_connect

# Pad rows
# The kit's pad LEF has no corner site, so one of the pads' depth is made here.
make_fake_io_site -name brg_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site brg_corner_site \
    -offset [expr {$seal_ring_offset + $bond_pad_depth}]

# Pads, spread evenly over a stretch of their row
# A location is the pad's lower left edge along the row, counted from the die's lower left corner,
# so the north-to-south lists are reversed.
proc place_pad_row {row pads from to} {
    set pitch [expr {($to - $from) / [llength $pads]}]
    set index 0
    foreach pad $pads {
        set width [um [[[[ord::get_db_block] findInst $pad] getMaster] getWidth]]
        set edge [expr {round($from + ($index + 0.5) * $pitch - $width / 2)}]
        place_pad -row $row -location $edge $pad
        incr index
    }
}

set row_start [expr {$seal_ring_offset + $bond_pad_depth + $pad_depth}]
set row_end [expr {$die_side - $row_start}]
set keepout_west [expr {$core_x + $core_width - $keepout_side}]
place_pad_row IO_NORTH $pads_north $row_start $row_end
place_pad_row IO_SOUTH $pads_south $row_start $keepout_west
place_pad_row IO_WEST [lreverse $pads_west] $row_start $row_end
place_pad_row IO_EAST [lreverse $pads_east] $row_start $row_end

# Corners, fillers and bond pads
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad -offset $bond_pad_offset u_pad_*
remove_io_rows

# Chip pins on the pads
place_io_terminals */pad

save_stage 1_floorplan
