# Trunk width on the routed database: narrow pieces of the core_clk trunk redrawn at the trunk's width

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/power.tcl
source flow/settings/pads.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
load_stage 12_eco 0

set block [ord::get_db_block]
set rule [$block findNonDefaultRule $trunk_rule]
if {$rule eq "NULL"} {
    error "trunk: no rule $trunk_rule"
}

# Boxes of a via on each routing layer, placed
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
        lappend parts [list [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
    }
    set dx [expr {[$box xMin] - [tcl::mathfunc::min {*}[lmap part $parts { lindex $part 1 }]]}]
    set dy [expr {[$box yMin] - [tcl::mathfunc::min {*}[lmap part $parts { lindex $part 2 }]]}]
    set landings {}
    foreach part $parts {
        lassign $part layer u0 v0 u1 v1
        if {[$layer getType] ne "ROUTING"} continue
        lappend landings $layer [list [expr {$u0 + $dx}] [expr {$v0 + $dy}] [expr {$u1 + $dx}] [expr {$v1 + $dy}]]
    }
    return $landings
}

# Whether a box lies wholly inside the union of other boxes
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
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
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

proc touches_cell {box cells} {
    lassign $box x0 y0 x1 y1
    foreach cell $cells {
        if {$x0 <= [$cell xMax] && [$cell xMin] <= $x1 && $y0 <= [$cell yMax] && [$cell yMin] <= $y1} {
            return 1
        }
    }
    return 0
}

# Narrow pieces of a trunk net
# A piece narrower than the rule's width counts unless it is the taper into a cell pin or lies
# inside the net's wide metal, which is its wide segments and the via landings of its wide paths.
proc narrow_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set cells [lmap term [$net getITerms] { [$term getInst] getBBox }]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set items {}
    set metal [dict create]
    while {[$walker getNextPath $path]} {
        set tapered [expr {[$path cget -rule] eq "NULL"}]
        while {[$walker getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                if {!$tapered} {
                    foreach {layer landing} [via_landings $box] {
                        dict lappend metal $layer $landing
                    }
                }
                continue
            }
            set layer [$shape cget -layer]
            set width [expr {min([$box getDX], [$box getDY])}]
            set need [expr {$::trunk_width_factor * [$layer getMinWidth]}]
            set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$width >= $need} {
                dict lappend metal $layer $box
            } else {
                lappend items [list $box $layer $tapered $width]
            }
        }
    }
    set found {}
    foreach item $items {
        lassign $item box layer tapered width
        if {$tapered && [touches_cell $box $cells]} continue
        if {[dict exists $metal $layer] && [covered $box [dict get $metal $layer]]} continue
        lappend found [list $box $layer $width]
    }
    return $found
}

# Metal of other nets on a layer near a box: signal wires, supply wires and cell obstructions
proc neighbours {layer window skip} {
    lassign $window x0 y0 x1 y1
    set found {}
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {$net eq $skip} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {[$box xMax] < $x0 || $x1 < [$box xMin] || [$box yMax] < $y0 || $y1 < [$box yMin]} continue
                lappend found [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    foreach {part landing} [via_landings $box] {
                        if {$part ne $layer} continue
                        lassign $landing u0 v0 u1 v1
                        if {$u1 < $x0 || $x1 < $u0 || $v1 < $y0 || $y1 < $v0} continue
                        lappend found [list [$net getName] $u0 $v0 $u1 $v1]
                    }
                    continue
                }
                if {[$shape cget -layer] ne $layer} continue
                if {[$box xMax] < $x0 || $x1 < [$box xMin] || [$box yMax] < $y0 || $y1 < [$box yMin]} continue
                lappend found [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        if {[$ibox xMax] < $x0 || $x1 < [$ibox xMin] || [$ibox yMax] < $y0 || $y1 < [$ibox yMin]} continue
        set transform [$inst getTransform]
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] ne $layer} continue
            set rect [$obstruction getBox]
            $transform apply $rect
            lappend found [list "[$inst getName] obstruction" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        foreach term [$inst getITerms] {
            if {[$term getNet] eq $skip} continue
            foreach pin [[$term getMTerm] getMPins] {
                foreach geometry [$pin getGeometry] {
                    if {[$geometry getTechLayer] ne $layer} continue
                    set rect [$geometry getBox]
                    $transform apply $rect
                    lappend found [list "[$inst getName]/[[$term getMTerm] getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $found
}

proc gap {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b u0 v0 u1 v1
    set dx [expr {max(0, max($u0 - $x1, $x0 - $u1))}]
    set dy [expr {max(0, max($v0 - $y1, $y0 - $v1))}]
    expr {sqrt(double($dx) * $dx + double($dy) * $dy)}
}

# Redraw
# Each narrow piece is covered by a box of the trunk's width, drawn as a path of the trunk's rule.
# The router leaves a piece narrow where other metal stands too close for the wide wire, so the box
# may lie anywhere that still covers the piece, and takes the place furthest from other nets' metal.
# It must keep the layer's spacing for a wire of its size; a piece where no place does stops the stage.
proc box_places {low high size} {
    if {$high - $low >= $size} {
        return [list $low]
    }
    set places {}
    for {set start [expr {$high - $size}]} {$start <= $low} {incr start $::place_step} {
        lappend places $start
    }
    return $places
}
# Boxes step by the manufacturing grid, and a box is at least one step longer than wide, so that its
# path has two distinct points on the grid
set place_step [expr {[[ord::get_db_tech] getManufacturingGrid] > 0 ? [[ord::get_db_tech] getManufacturingGrid] : 5}]

set trunk_nets [lmap net [$block getNets] { expr {[$net getNonDefaultRule] eq $rule ? $net : [continue]} }]
set widened 0
foreach net $trunk_nets {
    set pieces [narrow_pieces $net]
    if {![llength $pieces]} continue
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach piece $pieces {
        lassign $piece box layer width
        lassign $box x0 y0 x1 y1
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            error "trunk: $trunk_rule has no width on [$layer getName]"
        }
        set wide [$layer_rule getWidth]
        set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
        set length [expr {max($wide + $place_step, $horizontal ? $x1 - $x0 : $y1 - $y0)}]
        set clearance [expr {max([$layer getSpacing], [$layer getSpacing $wide $length])}]
        set reach [expr {$wide + $clearance}]
        set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
        set others [neighbours $layer $window $net]
        set best ""
        foreach u [box_places $x0 $x1 [expr {$horizontal ? $length : $wide}]] {
            foreach v [box_places $y0 $y1 [expr {$horizontal ? $wide : $length}]] {
                set place [list $u $v [expr {$u + ($horizontal ? $length : $wide)}] [expr {$v + ($horizontal ? $wide : $length)}]]
                set nearest ""
                foreach other $others {
                    set distance [gap $place [lrange $other 1 4]]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance [lindex $other 0]]
                    }
                }
                if {$nearest eq ""} {
                    set nearest [list $reach "no other metal"]
                }
                if {$best eq "" || [lindex $nearest 0] > [lindex $best 1 0]} {
                    set best [list $place $nearest]
                }
            }
        }
        lassign $best place nearest
        set text [format "%s %s (%.3f %.3f) (%.3f %.3f) width %.3f um" [$net getName] [$layer getName] \
            [um $x0] [um $y0] [um $x1] [um $y1] [um $width]]
        if {[lindex $nearest 0] < $clearance} {
            error [format "trunk: %s can only be covered %.3f um from %s, under the spacing of %.3f um" \
                $text [um [lindex $nearest 0]] [lindex $nearest 1] [um $clearance]]
        }

        # The path's centre line, its ends half the width inside the box
        lassign $place u0 v0 u1 v1
        set half [expr {$wide / 2}]
        set from [list [expr {$u0 + $half}] [expr {$v0 + $half}]]
        if {$horizontal} {
            set to [list [expr {$u1 - $half}] [expr {$v0 + $half}]]
        } else {
            set to [list [expr {$u0 + $half}] [expr {$v1 - $half}]]
        }
        $encoder newPath $layer ROUTED $layer_rule
        $encoder addPoint {*}$from
        $encoder addPoint {*}$to
        puts [format "trunk: %s covered by (%.3f %.3f) (%.3f %.3f), %.3f um from %s, spacing %.3f um" $text \
            {*}[lmap value $place { um $value }] [um [lindex $nearest 0]] [lindex $nearest 1] [um $clearance]]
        incr widened
    }
    $encoder end
}

# Every trunk net again
set left 0
foreach net $trunk_nets {
    foreach piece [narrow_pieces $net] {
        lassign $piece box layer width
        puts [format "trunk: %s %s (%.3f %.3f) (%.3f %.3f) still narrow" [$net getName] [$layer getName] {*}[lmap value $box { um $value }]]
        incr left
    }
}
puts "trunk: [llength $trunk_nets] nets with $trunk_rule, $widened narrow pieces redrawn, $left left"
if {$left} {
    error "trunk: $left narrow pieces left"
}
save_stage 12_trunk
