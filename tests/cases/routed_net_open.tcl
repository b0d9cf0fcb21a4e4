# Net check case: the first named net gets one more pin, an input of the last spare group, which no
# wire reaches. The check must find the net in two pieces.

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set net [$block findNet [lindex $::env(CHECK_NETS) 0]]
set pin ""
foreach inst [lsort -decreasing [lmap inst [$block getInsts] { expr {[string match spare_*_nand2_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
    set pin [[$block findInst $inst] findITerm A]
    break
}
if {$net eq "NULL" || $pin eq ""} {
    error "routed net case: no net or no spare input to add"
}
set old [$pin getNet]
foreach object [list [$pin getInst] $old $net] {
    $object setDoNotTouch 0
}
$pin disconnect
$pin connect $net
puts "routed net case: [[$pin getInst] getName]/A moved from [$old getName] to [$net getName]"
source scripts/routed_nets.tcl
