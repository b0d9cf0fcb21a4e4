# Worst paths of one mode and corner on sign-off's parasitics, for the record of their causes
# Sign-off times each mode and corner in a session of its own, and so does this script. The
# timer is set to sign-off's plain reading, which matched sign-off's own slacks to a few ps on
# the same parasitics.

source flow/settings/kit.tcl
source flow/settings/route.tcl
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set spef $::env(WORST_SPEF)
set report $::env(WORST_REPORT)
set count 20

foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}
read_db $::env(WORST_DB)
set_signoff_aim -plain
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/brg_$mode.sdc
set_propagated_clock [all_clocks]

# Setup at the slow corner and hold at the fast one, the worst paths of each path group, which is
# one for each capture clock and one for the asynchronous pins
set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $report
