# Macro placement: the north row of single-port SRAMs and the island of two-port banks

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pads.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# Macros by master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# A macro goes on the manufacturing grid with its lower left corner at x, y
proc place_at {inst x y orientation} {
    set grid [um [[ord::get_db_tech] getManufacturingGrid]]
    set x [expr {round($x / $grid) * $grid}]
    set y [expr {round($y / $grid) * $grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-4s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

# North row, pins down
# u_sense lies flush with the west end of the core's north edge, u_offset just east of it, and
# u_nexus flush with the east end. What is left between u_offset and u_nexus is the gap under the
# clock pads.
set sense [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set offset [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set nexus [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
lassign [size_of $sense] sense_width north_height
lassign [size_of $offset] offset_width
lassign [size_of $nexus] nexus_width
set north_south [expr {$core_north - $north_height}]
place_at $sense $core_west $north_south R0
place_at $offset [expr {$core_west + $sense_width + $north_macro_space}] $north_south R0
place_at $nexus [expr {$core_east - $nexus_width}] $north_south R0
set gap_west [expr {$core_west + $sense_width + $north_macro_space + $offset_width}]
set gap_east [expr {$core_east - $nexus_width}]
puts [format "macros: north gap from core x %.1f to %.1f um" [expr {$gap_west - $core_west}] [expr {$gap_east - $core_west}]]

# The core_clk pad must stand over the gap
set clock_pad [[$block findInst u_pad_core_clk] getBBox]
set clock_x [um [expr {([$clock_pad xMin] + [$clock_pad xMax]) / 2}]]
if {$clock_x < $gap_west || $clock_x > $gap_east} {
    error [format "the core_clk pad at x %.1f um is not over the north gap" $clock_x]
}

# Staging island
# Four rows of two banks. The data-out banks face each other across channel AB and the data-in
# banks across channel CD, each row with its pins towards its channel (R0 pins down, MX pins up).
# The column gap lies under the middle of the north gap, so the clock trunk runs straight south
# between the columns. Over the banks only TopMetal1 runs north to south, so the island rests on
# the south band that holds the SAS receive capture, and the rest of the logic lies north, west
# and east of it, where no wide bus has to cross the banks.
set banks {}
foreach inst [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
    if {![regexp {u_(dout|din)([0-3])\.} [$inst getName] -> kind index]} {
        error "two-port macro [$inst getName] is neither a data-out nor a data-in bank"
    }
    dict set banks $kind$index $inst
}
lassign [size_of [dict get $banks dout0]] bank_width bank_height
set island_width [expr {2 * $bank_width + $column_gap}]
set island_height [expr {4 * $bank_height + 2 * $channel_width + $back_to_back_gap}]
set island_west [expr {($gap_west + $gap_east) / 2 - $column_gap / 2 - $bank_width}]
set island_north [expr {$core_south + $south_band + $island_height}]
if {$island_west < $core_west || $island_west + $island_width > $core_east} {
    error "the staging island does not fit between the core's west and east edges"
}

set rows [list \
    {dout0 dout1 R0} $channel_width \
    {dout2 dout3 MX} $back_to_back_gap \
    {din0 din1 R0} $channel_width \
    {din2 din3 MX} 0]
set top $island_north
foreach {row space} $rows {
    lassign $row west east orientation
    set bottom [expr {$top - $bank_height}]
    place_at [dict get $banks $west] $island_west $bottom $orientation
    place_at [dict get $banks $east] [expr {$island_west + $bank_width + $column_gap}] $bottom $orientation
    set top [expr {$bottom - $space}]
}

# Rows around the macros, with a halo that keeps cells off their edges
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage 2_macros
