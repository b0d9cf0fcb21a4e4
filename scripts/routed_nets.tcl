# Routed nets of a database: each named net's wires and pins must form one connected piece
# CHECK_DB names the database, or a case has loaded one, and CHECK_NETS names the nets. CHECK_PLACED
# may give "cell x y" triples in database units that must stand there, and CHECK_GONE cells that
# must no longer exist.

if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set failed {}

proc touching {a b} {
    lassign $a layer_a x0 y0 x1 y1
    lassign $b layer_b u0 v0 u1 v1
    expr {[lsearch -exact $layer_a [lindex $layer_b 0]] >= 0 || [lsearch -exact $layer_b [lindex $layer_a 0]] >= 0
        ? ($x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1) : 0}
}

# Pieces of a net: each wire shape and pin shape with its layers, joined where they touch
proc net_pieces {net} {
    set shapes {}
    set owners {}
    if {[$net getWire] ne "NULL"} {
        set walker [odb::dbWireShapeItr]
        $walker begin [$net getWire]
        set shape [odb::dbShape]
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend owners wire
        }
    }
    foreach term [$net getITerms] {
        set name [[$term getInst] getName]/[[$term getMTerm] getName]
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [list [$layer getName]] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lappend owners $name
        }
    }

    # Union of touching shapes
    set count [llength $shapes]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {![touching [lindex $shapes $i] [lindex $shapes $j]]} continue
            set a $i
            while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
            set b $j
            while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
            lset parent $b $a
        }
    }
    set pieces {}
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
        if {[lindex $owners $i] ne "wire"} {
            dict lappend pieces $root [lindex $owners $i]
        }
    }
    return [lmap {root pins} $pieces { lsort -unique $pins }]
}

foreach name $::env(CHECK_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failed "net $name does not exist"
        continue
    }
    set pins [llength [$net getITerms]]
    if {[$net getWire] eq "NULL"} {
        lappend failed "net $name has no wires"
        continue
    }
    set pieces [net_pieces $net]
    if {[llength $pieces] != 1} {
        lappend failed "net $name falls into [llength $pieces] pieces: [join [lmap piece $pieces { join $piece , }] { | }]"
        continue
    }
    puts "routed nets: $name joins its $pins pins"
}

if {[info exists ::env(CHECK_PLACED)]} {
    foreach {name x y} $::env(CHECK_PLACED) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend failed "cell $name does not exist"
        } elseif {[$inst getLocation] ne [list $x $y]} {
            lappend failed "cell $name stands at [$inst getLocation], not at $x $y"
        } else {
            puts "routed nets: $name stands at $x $y"
        }
    }
}
if {[info exists ::env(CHECK_GONE)]} {
    foreach name $::env(CHECK_GONE) {
        if {[$block findInst $name] ne "NULL"} {
            lappend failed "cell $name is still there"
        }
    }
}

if {[llength $failed]} {
    foreach line $failed {
        puts "routed nets: $line"
    }
    puts "ROUTED NETS FAIL"
    exit 1
}
puts "ROUTED NETS PASS"
