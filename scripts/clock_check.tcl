# Core clock insertion delay and trunk width on the routed layout, at the slow corner

source flow/settings/kit.tcl

# Clock and constraints, which a test case may replace
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "core_clk"}]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "core_clk_i"}]
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/brg_func.sdc"}]
set insertion_limit 3.5
set width_factor 2.0
set faults 0

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc fault {text} {
    puts "VIOLATION $text"
    incr ::faults
}

# Layout and timing views
# CLOCK_LAYOUT is a DEF or the router's own database, and CLOCK_SPEF, once extracted, its parasitics.
if {![info exists ::env(CLOCK_LAYOUT)] || ![file exists $::env(CLOCK_LAYOUT)]} {
    puts "clock check: no layout (CLOCK_LAYOUT)"
    puts "CLOCK CHECK FAIL"
    exit 1
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {[file extension $::env(CLOCK_LAYOUT)] eq ".odb"} {
    read_db $::env(CLOCK_LAYOUT)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $::env(CLOCK_LAYOUT)
}
read_sdc $constraints
source $rc_script
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock check: $clock_name from $clock_port, slow corner, parasitics $parasitics"

# Insertion delay
# The rising source edge reaches a register on the inverted clock as a falling transition, so each
# pin takes the earlier of its two arrivals. A delay beyond half a period would make both readings
# exceed the limit, so no pin can pass on the wrong edge.
set clock [get_clocks $clock_name]
set sinks [all_registers -clock $clock -clock_pins]
set macro_sinks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock] || $clock_name ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        if {$pin ni $sinks} {
            lappend sinks $pin
        }
        incr macro_sinks
    }
}
set worst -1.0
set best 1e9
set unclocked 0
foreach pin $sinks {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        incr unclocked
        continue
    }
    set delay [expr {min($rise, $fall)}]
    if {$delay > $worst} {
        set worst $delay
        set worst_pin [get_full_name $pin]
    }
    set best [expr {min($best, $delay)}]
}
puts "insertion: [llength $sinks] clock pins, $macro_sinks of them on SRAMs"
if {![llength $sinks] || $unclocked} {
    fault "insertion: $unclocked of [llength $sinks] clock pins have no arrival of $clock_name"
} else {
    puts [format "insertion: worst %.3f ns at %s, best %.3f ns, limit %.2f ns" $worst $worst_pin $best $insertion_limit]
    if {$worst > $insertion_limit} {
        fault [format "insertion: %.3f ns at %s is above %.2f ns" $worst $worst_pin $insertion_limit]
    }
}

# Trunk
# The trunk runs from the pad through the buffer levels that are shared, which are those whose
# output drives more than one buffer. A single buffer in between still belongs to it, as long as a
# shared level follows.
set block [ord::get_db_block]
set buffer_masters {}
set visited {}
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [get_lib_cells -quiet */$name]
        dict set ::buffer_masters $name [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $::buffer_masters $name]
}

# Output nets of the buffers that a net drives, or of its pad where the net comes from the port
proc buffer_outputs {net {pads 0}} {
    set outputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || !([is_buffer $inst] || ($pads && [[$inst getMaster] isPad]))} continue
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && ![$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend outputs [$other getNet]
            }
        }
    }
    return $outputs
}

proc trunk_below {net} {
    if {[dict exists $::visited $net]} {
        return {}
    }
    dict set ::visited $net 1
    set outputs [buffer_outputs $net]
    if {[llength $outputs] == 1} {
        set below [trunk_below [lindex $outputs 0]]
        return [expr {[llength $below] ? [concat [list $net] $below] : {}}]
    }
    if {[llength $outputs] < 2} {
        return {}
    }
    set trunk [list $net]
    foreach output $outputs {
        lappend trunk {*}[trunk_below $output]
    }
    return $trunk
}

proc touches_cell {box cells} {
    lassign $box x0 y0 x1 y1
    foreach cell $cells {
        if {$x0 <= [$cell xMax] && [$cell xMin] <= $x1 && $y0 <= [$cell yMax] && [$cell yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
    fault "trunk: no port $clock_port"
    set trunk {}
} else {
    set trunk [list [$port getNet]]
    foreach output [buffer_outputs [$port getNet] 1] {
        lappend trunk $output {*}[trunk_below $output]
    }
    set trunk [lsort -unique $trunk]
}

# Widths of the routed segments, each against twice its layer's minimum width
# The router narrows a wide net to the layer's default width where it enters a cell pin, which is
# itself that narrow. A segment of such a taper that overlaps the cell is listed but not counted.
# The router also writes narrow patches where a wide wire meets a via or turns a corner. A narrow
# segment that lies wholly inside the net's wide metal on the same layer, which is its wide segments
# and the landings of the vias on its wide paths, adds no narrow metal, and is listed but not
# counted either. Whether one wide segment holds it alone is named in the listing.
set segments 0
set tapers 0
set covered 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
proc inside {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    expr {$u0 <= $x0 && $x1 <= $u1 && $v0 <= $y0 && $y1 <= $v1}
}

# Whether a box lies wholly inside the union of other boxes: the box is cut at every edge of the
# others that crosses it, and each piece's centre must lie in one of them.
proc covered {box others} {
    lassign $box x0 y0 x1 y1
    set near {}
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach other $others {
        lassign $other u0 v0 u1 v1
        if {$u1 <= $x0 || $x1 <= $u0 || $v1 <= $y0 || $y1 <= $v0} continue
        lappend near $other
        foreach u [list $u0 $u1] { if {$x0 < $u && $u < $x1} { lappend xs $u } }
        foreach v [list $v0 $v1] { if {$y0 < $v && $v < $y1} { lappend ys $v } }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set found 0
            foreach other $near {
                lassign $other u0 v0 u1 v1
                if {$u0 <= $x && $x <= $u1 && $v0 <= $y && $y <= $v1} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                return 0
            }
        }
    }
    return 1
}

# Boxes of a via on each metal layer, placed: the shape's box is the union of the via's own boxes
proc via_landings {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getVia]
    }
    if {$via eq "NULL"} {
        return {}
    }
    set parts {}
    foreach part [$via getBoxes] {
        lappend parts [list [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
    }
    set dx [expr {[$box xMin] - [tcl::mathfunc::min {*}[lmap part $parts { lindex $part 1 }]]}]
    set dy [expr {[$box yMin] - [tcl::mathfunc::min {*}[lmap part $parts { lindex $part 2 }]]}]
    set landings {}
    foreach part $parts {
        lassign $part layer u0 v0 u1 v1
        if {[[[ord::get_db_tech] findLayer $layer] getType] ne "ROUTING"} continue
        lappend landings $layer [list [expr {$u0 + $dx}] [expr {$v0 + $dy}] [expr {$u1 + $dx}] [expr {$v1 + $dy}]]
    }
    return $landings
}
foreach net $trunk {
    set name [$net getName]
    set wire [$net getWire]
    set pads [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isPad] || [[[$iterm getInst] getMaster] getType] eq "COVER" ? $iterm : [continue]} }]
    if {$wire eq "NULL"} {
        if {[llength $pads] == [llength [$net getITerms]]} {
            puts "trunk: $name joins the port to its pad and has no routing of its own"
        } else {
            fault "trunk: $name is not routed"
        }
        continue
    }
    set cells [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    # The net's segments first: box, layer, whether the path is a taper, and the wide ones by layer
    set items {}
    set wide {}
    set metal {}
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        set tapered [expr {[$net getNonDefaultRule] ne "NULL" && [$path cget -rule] eq "NULL"}]
        while {[$walker getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                if {!$tapered && [$net getNonDefaultRule] ne "NULL"} {
                    foreach {layer landing} [via_landings $box] {
                        dict lappend metal $layer $landing
                    }
                }
                continue
            }
            set layer [$shape cget -layer]
            set width [expr {min([$box getDX], [$box getDY])}]
            set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set need [expr {$width_factor * [$layer getMinWidth]}]
            lappend items [list $box $layer $tapered $width $need]
            if {$width >= $need} {
                dict lappend wide [$layer getName] $box
                dict lappend metal [$layer getName] $box
            }
        }
    }
    foreach item $items {
        lassign $item box layer tapered width need
        incr segments
        lassign $box x0 y0 x1 y1
        set text [format "%s %s (%.3f %.3f) (%.3f %.3f) width %.3f um, at least %.3f um" $name [$layer getName] \
            [um $x0] [um $y0] [um $x1] [um $y1] [um $width] [um $need]]
        set within 0
        if {$width < $need && [dict exists $wide [$layer getName]]} {
            foreach other [dict get $wide [$layer getName]] {
                if {[inside $box $other]} {
                    set within 1
                    break
                }
            }
            if {!$within && [covered $box [dict get $metal [$layer getName]]]} {
                set within 2
            }
        }
        if {$width < $need && $tapered && [touches_cell $box $cells]} {
            puts "trunk: $text, pin taper"
            incr tapers
        } elseif {$width < $need && $within == 1} {
            puts "trunk: $text, inside a wide segment"
            incr covered
        } elseif {$width < $need && $within == 2} {
            puts "trunk: $text, inside wide metal and via landings"
            incr covered
        } elseif {$width < $need} {
            fault "trunk: $text"
        } else {
            puts "trunk: $text"
        }
    }
}
puts "trunk: [llength $trunk] nets, $segments segments, $tapers of them pin tapers, $covered inside wide metal"
if {!$segments} {
    fault "trunk: no routed segment found from $clock_port"
}

if {$faults} {
    puts "CLOCK CHECK FAIL: $faults violations"
    exit 1
}
puts "CLOCK CHECK PASS"
exit 0
