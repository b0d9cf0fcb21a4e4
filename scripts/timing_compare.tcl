# Slack of sign-off's worst endpoints as the flow's routed stages read them
# COMPARE_ENDS lists corner, check side, sign-off's slack and the endpoint pin, one per line. The
# database is read with both corners as the routed stages read it, and the parasitics come from
# the flow's own extraction, so the table shows how far the flow's repairs can trust their slacks.

source flow/common.tcl
source flow/settings/route.tcl
load_corners $::env(COMPARE_STAGE)
read_routed_parasitics compare

set source [open $::env(COMPARE_ENDS)]
set ends [split [string trim [read $source]] \n]
close $source
set target [open $::env(COMPARE_REPORT) w]
puts $target [format "%-5s %-4s %9s %9s %8s  %s" corner side sign-off flow flow-so endpoint]
foreach line $ends {
    lassign [split $line \t] corner side reference pin
    set paths [find_timing_paths -corner $corner -path_delay $side -to [get_pins $pin] -group_path_count 1]
    if {![llength $paths]} {
        error "no $side path at the $corner corner to $pin"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $target [format "%-5s %-4s %9.3f %9.3f %8.3f  %s" $corner $side $reference $slack [expr {$slack - $reference}] $pin]
}
close $target
