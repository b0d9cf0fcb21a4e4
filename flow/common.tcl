# Procedures of the stages, which run from the project's root

source flow/settings/kit.tcl
set build $::env(BRG_BUILD)

set constraints constraints/brg_func.sdc
set clock_tree_built 0

# Tool hooks
# A stage names the points at which the make include may add commands of its own tools.
proc run_hook {name} {
    if {[info exists ::env(BRG_HOOKS)] && [file exists $::env(BRG_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(BRG_HOOKS)/$name.tcl]
    }
}

# Constraints
# Every object query of the constraints must match something, so a renamed register or port
# stops the flow here instead of leaving its paths untimed.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $::constraints} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
    if {!$::clock_tree_built} {
        estimate_forwarded_clocks
    }
    run_hook read_constraints
}

# Forwarded clocks before the tree
# Until the tree is built every register sees its clock at time 0, while sign-off times a forwarded
# clock at its output pin, behind an output pad like those of its data. The tree will drive that pad
# in step with the port registers, so the estimate is the pad's own delay at the board load, with the
# 5% OCV that sign-off puts on the arc. The clock pad's input still hangs on the unbuffered clock net,
# so the delay is read from the fastest of the other pads of the same master.
proc estimate_forwarded_clocks {} {
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        set port [lindex [get_property $clock sources] 0]
        set pad ""
        foreach term [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[[$term getInst] getMaster] eq "NULL" || ![[[$term getInst] getMaster] isPad]} continue
            set pad [$term getInst]
        }
        if {$pad eq ""} {
            error "forwarded clock [get_name $clock] leaves through no pad"
        }
        set rise {}
        set fall {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne [$pad getMaster] || $inst eq $pad} continue
            set edge [get_timing_edges -from [get_pins [$inst getName]/c2p] -to [get_pins [$inst getName]/pad]]
            if {![llength $edge]} continue
            lappend rise [get_property $edge delay_max_rise]
            lappend fall [get_property $edge delay_max_fall]
        }
        if {![llength $rise]} {
            error "no pad of [[$pad getMaster] getName] times the forwarded clock [get_name $clock]"
        }
        set rise [tcl::mathfunc::min {*}$rise]
        set fall [tcl::mathfunc::min {*}$fall]
        set_clock_latency -source -rise -early [expr {0.95 * $rise}] $clock
        set_clock_latency -source -rise -late [expr {1.05 * $rise}] $clock
        set_clock_latency -source -fall -early [expr {0.95 * $fall}] $clock
        set_clock_latency -source -fall -late [expr {1.05 * $fall}] $clock
        puts [format "constraints: %s estimated at %.2f ns rise, %.2f ns fall through its pad" [get_name $clock] $rise $fall]
    }
}

# Checkpoints
# The make include names the checkpoint that a stage starts from (BRG_FROM) where it is not the
# one numbered before it.
proc start_stage {previous} {
    if {[info exists ::env(BRG_FROM)]} {
        return $::env(BRG_FROM)
    }
    return $previous
}

# A stage that replaces instances reads the constraints only after it, since the timer drops
# exceptions whose instances go away.
# BRG_FLOW_CASE may name a test script that plants a fault right after the checkpoint is read.
proc load_stage {previous {timed 1}} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::build/[start_stage $previous].odb
    set ::clock_tree_built [expr {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"}]
    if {[info exists ::env(BRG_FLOW_CASE)]} {
        uplevel #0 [list source $::env(BRG_FLOW_CASE)]
    }
    if {$timed} {
        read_constraints
    }
    read_wire_values
}

# Wire and via values
# The platform's RC script gives every via a tenth of the technology LEF's resistance, and sign-off
# extracts with the LEF's. The LEF's cut resistances are put back after the script, so that the
# estimates and extractions of every stage count the vias as sign-off does.
proc read_wire_values {} {
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set cuts $layer [$layer getResistance]
        }
    }
    source $::rc_script
    dict for {layer ohms} $cuts {
        $layer setResistance $ohms
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Whether two boxes share area
proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Macros must lie inside the core, on the manufacturing grid, apart from each other and the keep-out
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$macro getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned [$macro getOrient]"
        }
        foreach other $macros {
            if {[string compare $name [$other getName]] < 0 && [boxes_overlap $box [$other getBBox]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach blockage [$block getBlockages] {
            if {[boxes_overlap $box [$blockage getBBox]]} {
                lappend faults "$name overlaps a placement blockage"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance is on a supply net, and each supply net's grid is whole.
# Until the cells are legal in their rows only the grid itself is checked, without their pins.
proc check_supplies {nets {legal 0}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    foreach net $nets {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "supplies: every supply pin connected, grids of $nets whole"
}

# No endpoint may be left untimed. An endpoint that check_setup lists is accepted only if a path
# delay bound times it, if it is the port of a forwarded clock, or if it is a scan data pin, which
# the functional constraints hold idle and the shift constraints time.
proc check_constrained {} {
    set report $::build/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints > $report
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend sources [get_full_name $pin]
        }
    }
    set open {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Warning*" $pin] || $pin in $sources || [string match */SCD $pin]} continue
        set end [concat [get_pins -quiet $pin] [get_ports -quiet $pin]]
        if {![llength $end] || ![llength [find_timing_paths -to $end -path_delay max]]} {
            lappend open $pin
        }
    }
    close $file
    if {[llength $open]} {
        error "[llength $open] endpoints are unconstrained, such as [lrange $open 0 4]"
    }
    puts "constraints: no unconstrained endpoint"
}

# Timing reports of a stage, by path group: worst endpoints for setup and hold, the worst path of
# each group in full, and the electrical limits
proc report_timing_summary {stage} {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    set file [open $::build/${stage}_summary.rpt w]
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            incr cells
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    puts $file [format "cells %d, cell area %.0f um2" $cells $area]
    foreach {check side} {setup max hold min} {
        set worst {}
        set total {}
        foreach path [find_timing_paths -path_delay $side -slack_max 1e30 -group_path_count 100000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            set group [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
            set slack [get_property $path slack]
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
            set sum [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
            dict set total $group [expr {$sum + min($slack, 0.0)}]
        }
        foreach group [lsort [dict keys $worst]] {
            puts $file [format "%-6s %-12s WNS %7.3f  TNS %9.3f" $check $group [dict get $worst $group] [dict get $total $group]]
        }
    }
    close $file
    report_checks -path_delay max -group_path_count 5 -format end > $::build/${stage}_endpoints.rpt
    report_checks -path_delay min -group_path_count 5 -format end > $::build/${stage}_hold.rpt
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $::build/${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/${stage}_electrical.rpt
}

# The output pin that drives a net, or an empty string
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Whether a pin is held by a tie cell, a core cell with an output and no input
proc tied_pin {term} {
    set net [$term getNet]
    if {$net eq "NULL" || [set driver [net_driver $net]] eq ""} {
        return 0
    }
    set cell [$driver getInst]
    set inputs [lmap pin [$cell getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    expr {[[$cell getMaster] isCore] && ![llength $inputs]}
}

# Clock of a register: its clock pin's net is followed back through buffers, inverters and clock
# gates to a clock pad. The result is the pad and whether the register sees the inverted clock.
proc clock_source {inst} {
    set inverted 0
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "the clock of [$inst getName] has no driver on [$net getName]"
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master isPad]} {
            return [list [$cell getName] $inverted]
        }
        set inputs [lmap pin [$cell getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[$cell findITerm CLK] ne "NULL"} {
            set next [$cell findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set next [lindex $inputs 0]
            if {[string match *_inv_* [$master getName]]} {
                set inverted [expr {!$inverted}]
            }
        } else {
            error "the clock of [$inst getName] passes [$cell getName] ([$master getName])"
        }
        set net [$next getNet]
    }
}
