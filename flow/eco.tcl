# Routed ECO: the last misses of fanout, slew, setup and hold on extracted wires, with the nets that
# the edits touch routed again

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/power.tcl
source flow/settings/pads.tcl
source flow/settings/route.tcl
load_corners 11_detail_route

set_routing_layers -signal $signal_layers
set_max_transition $max_slew [current_design]
run_hook eco
read_routed_parasitics eco_before
report_corners eco_before

set block [ord::get_db_block]

# Pins of every net with the place and master of each cell, to find what the edits touch
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Clock cells stay where they are
# Repairs and the legalizer make room for new cells by moving others. A clock cell that moves even
# a site loses the wires of its nets, which are then routed round the congestion of new cells and
# come late at their loads. The clock cells in place when a round of edits starts are held firm
# until its cells are legalized; the cells it adds, its own clock buffers among them, stay free.
proc hold_clock_cells {hold} {
    if {!$hold} {
        foreach inst $::held_clock_cells {
            $inst setPlacementStatus PLACED
        }
        set ::held_clock_cells {}
        return
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                $inst setPlacementStatus FIRM
                lappend ::held_clock_cells $inst
                break
            }
        }
    }
    puts "eco: [llength $::held_clock_cells] clock cells held in place"
}
set held_clock_cells {}

set before [net_pins]
set cells_before [lmap inst [$block getInsts] { $inst getName }]
global_route -start_incremental
hold_clock_cells 1

# Room for new cells among the decaps
# The decaps stay fixed, so the legalizer moves new cells round them. Where a repair puts a new cell
# on decaps, those decaps are removed and counted, so that the cell keeps the place its repair chose.
proc make_room {before} {
    set old [dict create]
    foreach name $before {
        dict set old $name 1
    }
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::decap_cells} continue
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
    }
    set bottom [[$block getCoreArea] yMin]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set removed 0
    foreach inst [$block getInsts] {
        if {[dict exists $old [$inst getName]] || ![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        set row [expr {$bottom + ([$box yCenter] - $bottom) / $height * $height}]
        if {![dict exists $rows $row]} continue
        set kept {}
        foreach decap [dict get $rows $row] {
            lassign $decap name x0 x1
            if {$x0 < [$box xMax] && [$box xMin] < $x1} {
                odb::dbInst_destroy [$block findInst $name]
                incr removed
            } else {
                lappend kept $decap
            }
        }
        dict set rows $row $kept
    }
    puts "eco: $removed decaps removed under new cells"
    incr ::decaps_removed $removed
}
set decaps_removed 0

# Clock nets over the fanout limit
# Moving the banks' clock pins one level up the tree can leave a tree net with more loads than the
# limit. Those SRAM pins get a buffer of their own, which keeps them a level ahead of the flops.
# A clock net is one on which the timer propagates a clock from the constraints' sources. Pin names
# alone would take the tie net of a spare group, which holds clock pins low, for one.
foreach net [$block getNets] {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] <= $eco_max_fanout || [set driver [net_driver $net]] eq ""} continue
    if {![llength [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clocks]]} continue
    set bank_pins [lmap term $loads { expr {[[[$term getInst] getMaster] isBlock] ? $term : [continue]} }]
    if {![llength $bank_pins]} {
        error "clock net [$net getName] drives [llength $loads] pins and no SRAM"
    }
    lassign [$driver getAvgXY] found x y
    set pins [get_pins [lmap term $bank_pins { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]]
    insert_buffer -buffer_cell $eco_clock_buffer -load_pins $pins -location [list [um $x] [um $y]] \
        -buffer_name [$net getName]_banks -net_name [$net getName]_banks
    puts "eco: [llength $bank_pins] SRAM clock pins of [$net getName] moved behind a buffer, [expr {[llength $loads] - [llength $bank_pins] + 1}] loads left"
}

# Limits, setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Hold leftovers
# Hold repair gives up on ends whose fix it reckons would cost setup, such as the USB data pads,
# whose data path has about 2 ns of setup slack at the slow corner. Each end gets a delay cell in
# front of its last cell per round, as long as the slow corner's setup through it can pay for one.
proc last_input {path} {
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
            return $pin
        }
    }
    return ""
}

proc setup_through {pin} {
    set paths [find_timing_paths -corner slow -path_delay max -through $pin -slack_max 1e30]
    if {![llength $paths]} {
        return -1e30
    }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

for {set round 1} {$round <= $eco_delay_rounds} {incr round} {
    set added 0
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 -endpoint_path_count 1] {
        set pin [last_input $path]
        if {$pin eq "" || [setup_through $pin] < $eco_delay_setup_cost} continue
        insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin -buffer_name hold_delay -net_name hold_delay
        incr added
    }
    puts "eco: round $round, $added delay cells"
    if {!$added} break
}
make_room $cells_before
detailed_placement -max_displacement $max_displacement
check_placement -verbose
hold_clock_cells 0

# Clock wires that the edits leave alone
# The router may move wires already in the design to make way for the touched nets. A clock net
# moved round the congestion of new cells comes late at its loads, and hold between the trees breaks.
# Untouched clock nets keep their wires under dont_touch while the touched nets are routed; those
# that were not under dont_touch before are free again after.
proc keep_clock_wires {keep} {
    if {!$keep} {
        if {[llength $::kept_clock_nets]} {
            unset_dont_touch [get_nets $::kept_clock_nets]
        }
        set ::kept_clock_nets {}
        return
    }
    set held 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        incr held
        if {![$net isDoNotTouch]} {
            lappend ::kept_clock_nets [$net getName]
        }
    }
    if {[llength $::kept_clock_nets]} {
        set_dont_touch [get_nets $::kept_clock_nets]
    }
    puts "eco: $held clock nets keep their wires, [expr {$held - [llength $::kept_clock_nets]}] of them under dont_touch before"
}
set kept_clock_nets {}

# The touched nets lose their wires and are routed again
proc clear_touched {before} {
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    return $touched
}
puts "eco: [clear_touched $before] nets touched"
keep_clock_wires 1
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
keep_clock_wires 0
check_antennas -report_file $build/eco_antenna.rpt

# Ports with several pins
# Each signal pad's port has a pin over the pad's own pin and one over the bond pad, which abut.
# The router's checker takes a single pin for each signal port, so the two become one rectangle.
set joined 0
foreach port [$block getBTerms] {
    set pins [$port getBPins]
    if {[llength $pins] < 2 || [$port getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap pin $pins { $pin getBoxes }]]
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    set area 0
    foreach box $boxes {
        incr area [expr {[$box getDX] * [$box getDY]}]
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    if {[llength $layers] != 1 || $area != ($x_max - $x_min) * ($y_max - $y_min)} {
        error "the pins of port [$port getName] do not form one rectangle on one layer"
    }
    set layer [[lindex $boxes 0] getTechLayer]
    set status [[lindex $pins 0] getPlacementStatus]
    foreach pin $pins {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
    $pin setPlacementStatus $status
    incr joined
}
puts "eco: the pins of $joined ports joined"

check_macros
check_supplies $core_supplies 1

read_routed_parasitics eco
report_design_area
report_timing_summary eco
report_corners eco

# Scan-in hold in shift mode
# The functional reports are written first, since switching the mode drops the functional
# constraints. The delay cells below sit on the scan-in gates' outputs, which are constant in
# functional mode, so the slacks there still hold; only the cell count leaves them out.
set_mode shift
set constraints $shift_constraints
read_constraints
set_propagated_clock [all_clocks]

# The port nets stay out of the parasitics here too. On a clock port the bond pad's metal would make
# the capture clock some 1.9 ns late at the slow corner.
read_routed_parasitics eco_shift

proc shift_hold {gate} {
    set worst 1e30
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min -through [get_pins $gate/X]] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set scan_in_gates [lsort [lmap inst [$block getInsts] { expr {[string match u_scan_in_gate_* [$inst getName]] ? [$inst getName] : [continue]} }]]
if {![llength $scan_in_gates]} {
    error "no scan-in gate found"
}
set before [net_pins]
global_route -start_incremental
hold_clock_cells 1
foreach gate $scan_in_gates {
    puts [format "eco: %s shift hold %.3f ns before" $gate [shift_hold $gate]]
}

# Setup in shift mode
# In shift mode rst_n_i reaches every reset pin through the test-mode bypass, under the 8.0 ns bound
# from the asynchronous inputs. Functional mode holds that bypass off, so no earlier repair sees
# those paths.
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $eco_setup_margin

for {set round 1} {$round <= $shift_delay_rounds} {incr round} {
    set added 0
    foreach gate $scan_in_gates {
        if {[shift_hold $gate] >= $shift_hold_margin} continue
        set output [[[$block findInst $gate] findITerm X] getNet]
        set loads [get_pins [lmap term [$output getITerms] { expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]} }]]
        if {[setup_through [lindex $loads 0]] < $eco_delay_setup_cost} {
            error "$gate has no shift setup slack for another delay cell"
        }
        insert_buffer -buffer_cell $eco_delay_cell -load_pins $loads -buffer_name shift_delay -net_name shift_delay
        incr added
    }
    puts "eco: shift round $round, $added delay cells"
    if {!$added} break
}
make_room $cells_before
detailed_placement -max_displacement $max_displacement
check_placement -verbose
hold_clock_cells 0

puts "eco: [clear_touched $before] nets touched in shift mode"
keep_clock_wires 1
global_route -end_incremental
detailed_route -output_drc $build/eco_shift_drc.rpt -verbose 1
keep_clock_wires 0
check_antennas -report_file $build/eco_shift_antenna.rpt
puts "eco: $decaps_removed decaps removed in all"
save_stage 12_eco

# Shift hold on the routed wires
# A scan-in gate under 0 at either corner stops the stage.
read_routed_parasitics eco_shift_after
set missed {}
foreach gate $scan_in_gates {
    set slack [shift_hold $gate]
    puts [format "eco: %s shift hold %.3f ns after" $gate $slack]
    if {$slack < 0} {
        lappend missed $gate
    }
}
report_checks -path_delay min -through [get_pins [lmap gate $scan_in_gates { string cat $gate /X }]] \
    -group_path_count 10 -format end > $build/eco_shift_hold.rpt
puts "eco: shift setup after"
report_worst_slack -max -digits 3
if {[llength $missed]} {
    error "shift hold missed after [join $missed {, }]"
}
