# Trunk stage fault: a narrow piece on a trunk net with another net's Metal5 0.2 um from it on both
# sides, so that no box of the trunk's width can cover it
# expect: can only be covered
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
set rule [$block findNonDefaultRule clock_trunk]
set x [expr {1400 * [$block getDbUnitsPerMicron]}]
set y [expr {1400 * [$block getDbUnitsPerMicron]}]
set length [expr {2 * [$block getDbUnitsPerMicron]}]
set pitch [expr {2 * [$layer getMinWidth]}]
set trunk ""
set other ""
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
    if {$trunk eq "" && [$net getNonDefaultRule] eq $rule} {
        set trunk $net
    } elseif {$other eq "" && [$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "SIGNAL"} {
        set other $net
    }
}
foreach {net offsets} [list $trunk 0 $other [list $pitch -$pitch]] {
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach offset $offsets {
        $encoder newPath $layer ROUTED
        $encoder addPoint $x [expr {$y + $offset}]
        $encoder addPoint [expr {$x + $length}] [expr {$y + $offset}]
    }
    $encoder end
}
puts "trunk case: a narrow piece on [$trunk getName] at (1400, 1400), [$other getName] beside it"
