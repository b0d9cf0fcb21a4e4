# Data pads of each drive strength at the slow corner, for the record of the board load
# The 16 usb_dq_io pads are swapped in this timing session only. PAD_DB is the routed database and
# PAD_SPEF sign-off's slow-corner parasitics of it.

source flow/settings/kit.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(PAD_DB)
set_signoff_aim -plain
read_spef $::env(PAD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/brg_func.sdc
set_propagated_clock [all_clocks]

foreach master {sg13g2_IOPadInOut16mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut30mA} {
    foreach inst [get_cells u_pad_usb_dq_*] {
        replace_cell $inst $master
    }
    puts "pads: $master"
    report_net -connections [get_nets {usb_dq_io[0]}]
    report_check_types -max_capacitance -net [get_nets {usb_dq_io[0]}] -verbose
    report_checks -to [get_ports {usb_dq_io[*]}] -path_delay max -group_path_count 1 -fields {cap slew}
    set worst 1e30
    foreach port [get_ports {usb_dq_io[*]}] {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    puts [format "pads: %s worst output setup slack %.3f ns" $master $worst]
}
