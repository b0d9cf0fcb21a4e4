# Clock trees: the core_clk trunk, trees below its taps and for usb_clk and sas_clk, the forwarded
# clocks on their trees, then timing repair against the port budgets that follow the tree

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/power.tcl
source flow/settings/pads.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
load_stage 8_detail_place

set_routing_layers -signal $signal_layers
set_max_transition $max_slew [current_design]
run_hook cts
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Floorplan features, from the macros
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}
set west_bank [macro_box *u_dout0.*]
set east_bank [macro_box *u_dout1.*]
set column_x [expr {([$west_bank xMax] + [$east_bank xMin]) / 2}]
set island_top [$west_bank yMax]
set channel_ab [expr {([$west_bank yMin] + [[macro_box *u_dout2.*] yMax]) / 2}]
set channel_cd [expr {([[macro_box *u_din0.*] yMin] + [[macro_box *u_din2.*] yMax]) / 2}]
set north_bottom [[macro_box *u_nexus.*] yMin]
set north_middle [expr {($north_bottom + [$core yMax]) / 2}]
set north_logic [expr {($north_bottom + $island_top) / 2}]

# Trunk buffers, each with the buffer that feeds it and its place
# The root stands in the north gap under the pad, the spine at the top of the column gap.
set trunk [list \
    root      pad   $column_x $north_middle \
    tap_north root  $column_x $north_logic \
    spine     root  $column_x [expr {$island_top + [dbu 10]}] \
    tap_ab    spine $column_x $channel_ab \
    tap_cd    spine $column_x $channel_cd]

# core_clk trunk
# The sinks are taken off the pad net first, so that the trunk nets carry only the trunk.
lassign [dict get $clock_pads core_clk] core_pad
set pad_net [[[$block findInst $core_pad] findITerm p2c] getNet]
set sinks [lmap term [$pad_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
foreach term $sinks {
    $term disconnect
}

set master [$db findMaster $trunk_buffer]
set half_width [expr {[$master getWidth] / 2}]
set feeds [dict create pad $pad_net]
set taps {}
foreach {name from x y} $trunk {
    set buffer [odb::dbInst_create $block $master u_clock_$name]
    set output [odb::dbNet_create $block clock_$name]
    [$buffer findITerm A] connect [dict get $feeds $from]
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x - $half_width)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set feeds $name $output
    if {[string match tap_* $name]} {
        dict set taps $name [list $output $x $y]
    }
}
global_connect

# Each sink goes to its nearest tap
set counts {}
foreach term $sinks {
    lassign [[$term getInst] getLocation] x y
    set best ""
    dict for {name tap} $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $name
            set nearest $distance
        }
    }
    $term connect [lindex [dict get $taps $best] 0]
    dict incr counts $best
}
dict for {name count} $counts {
    puts "clock trunk: $name drives $count sinks"
}

# The trunk keeps its cells and wires through every repair, and routes at twice the minimum
# width and spacing up to the taps
create_ndr -name $trunk_rule -width "*$trunk_width_factor" -spacing "*$trunk_spacing_factor"
foreach name {root spine tap_north tap_ab tap_cd} {
    set_dont_touch [get_cells u_clock_$name]
}
foreach net [list $pad_net [$block findNet clock_root] [$block findNet clock_spine]] {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}

# Trees
# The trunk is dont_touch, so the tree builder keeps it and builds one balanced tree below the taps,
# the clock gates included, and the plain trees of usb_clk and sas_clk.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $leaf_fanout -max_skew $tree_skew \
    -apply_ndr none -no_gate_clones
global_connect

# From here on the clocks are timed through the trees, without the estimate of the forwarded clocks
set_propagated_clock [all_clocks]
unset_clock_latency -source [get_clocks {usb_clk_fwd sas_clk_fwd}]
estimate_parasitics -placement

# Sinks below a clock net, through the tree's buffers and the clock gates
proc tree_sinks {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master getName] in [dict values $::scan_twins]} {
            lappend found $term
        } elseif {![$master isPad]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[tree_sinks [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc sta_pin {term} {
    get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Arrival of the rising clock edge at a pin, midway between early and late (ns)
proc clock_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival at the registers below a net
proc register_arrival {net} {
    set arrivals {}
    foreach term [tree_sinks $net] {
        if {![[[$term getInst] getMaster] isBlock]} {
            lappend arrivals [clock_arrival [sta_pin $term]]
        }
    }
    mean $arrivals
}

# Taps in step
# The channel taps serve fewer sinks than the north tap, so their trees come out shallower. An early
# tap gets buffers behind it until its registers come within a buffer's delay of the latest tap.
set tap_arrivals {}
dict for {name tap} $taps {
    dict set tap_arrivals $name [register_arrival [lindex $tap 0]]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_arrivals]]
dict for {name tap} $taps {
    lassign $tap net x y
    set added 0
    unset_dont_touch [get_cells u_clock_$name]
    while {$latest - [register_arrival $net] > $tap_step && $added < $tap_buffers_most} {
        insert_buffer -buffer_cell $tap_buffer -net [$net getName] -location [list [um $x] [um $y]] \
            -buffer_name u_clock_${name}_delay -net_name clock_${name}_delay
        incr added
        estimate_parasitics -placement
    }
    set_dont_touch [get_cells u_clock_$name]
    puts [format "clock trunk: %s at %.3f ns after %d buffers, the latest tap at %.3f ns" $name [register_arrival $net] $added $latest]
}

# Each bank's clock against its read flops: the bank's clock pins, and how far their mean arrival
# comes ahead of that of the flops that its data outputs feed
proc bank_advance {inst} {
    set clocks {}
    set flops {}
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {[string match {[AB]_CLK} $name] || [string match {[AB]_BIST_CLK} $name]} {
            lappend clocks $term
        } elseif {[string match {[AB]_DOUT*} $name] && [$term getNet] ne "NULL"} {
            foreach load [[$term getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] in [dict values $::scan_twins]} {
                    lappend flops [clock_arrival [get_pins [[$load getInst] getName]/CLK]]
                }
            }
        }
    }
    if {![llength $flops]} {
        return {}
    }
    list $clocks [expr {[mean $flops] - [mean [lmap term $clocks { clock_arrival [sta_pin $term] }]]}]
}

# Banks ahead of their read flops
# A bank whose clock comes too late against its read flops gets a buffer of its own on the net two
# levels up its tree, which puts it about a buffer's delay ahead. Its pins never hang on the net one
# level up themselves: that net drives their old driver, so it is a shared level, routed wide, and
# the router tapers a wide net down to a macro's clock pin outside the macro, which leaves narrow
# trunk metal. The trunk nets are left alone.
lassign $bank_advance_limit least most
set trunk_nets [list $pad_net [$block findNet clock_root] [$block findNet clock_spine]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found [bank_advance $inst]
    if {![llength $found] || [lindex $found 1] >= $least} continue
    lassign $found clocks advance
    set driver [net_driver [[lindex $clocks 0] getNet]]
    set input [lindex [lmap pin [[$driver getInst] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
    set upper [$input getNet]
    if {$upper in $trunk_nets} continue
    set upper_driver [net_driver $upper]
    set above [lindex [lmap pin [[$upper_driver getInst] getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }] 0]
    set above_loads [llength [lmap term [$above getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
    if {$above in $trunk_nets || $above_loads >= $leaf_fanout} {
        puts [format "clock trunk: %s stays on %s, %.3f ns ahead of its read flops: the net two levels up is %s" [$inst getName] [[[lindex $clocks 0] getNet] getName] $advance [expr {$above in $trunk_nets ? "a trunk net" : "full"}]]
        continue
    }
    set x 0
    set y 0
    foreach term $clocks {
        lassign [$term getAvgXY] found term_x term_y
        incr x $term_x
        incr y $term_y
        $term disconnect
        $term connect $above
    }
    set count [llength $clocks]
    insert_buffer -buffer_cell $bank_buffer -load_pins [lmap term $clocks { sta_pin $term }] \
        -location [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]] -buffer_name bank_clock -net_name bank_clock
    estimate_parasitics -placement
    puts [format "clock trunk: %s moved onto %s, %.3f ns ahead of its read flops, was %.3f ns" [$inst getName] [[[lindex $clocks 0] getNet] getName] [lindex [bank_advance $inst] 1] $advance]
}

# Forwarded clocks
# Each forwarded clock pad goes onto the tree net whose arrival at the pad comes nearest the mean
# arrival at the registers that launch the data it times. Registers of the falling edge are left
# out, since their clock pins rise half a period later.
proc mean_port_launch {clock} {
    set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set arrivals {}
    foreach path $paths {
        set capture [get_property $path endpoint_clock]
        if {$capture eq "" || [get_full_name $capture] ne $clock} continue
        set name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [lindex [clock_source $inst] 1]} continue
        lappend arrivals [clock_arrival [get_pins $name/CLK]]
    }
    if {![llength $arrivals]} {
        error "no register launches data towards $clock"
    }
    mean $arrivals
}

proc tree_nets {net} {
    set found [list $net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isPad] || [$master getName] in [dict values $::scan_twins]} continue
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $found
}

foreach {clock out_pad source} $forwarded_clocks {
    set target [mean_port_launch $clock]
    set pad_term [[$block findInst $out_pad] findITerm c2p]
    lassign [$pad_term getAvgXY] found pad_x pad_y
    set root [[[$block findInst [dict get $clock_pads $source]] findITerm p2c] getNet]
    set nets [lsort -real -index 1 [lmap net [tree_nets $root] {
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isPad]} continue
        lassign [$driver getAvgXY] found x y
        set arrival [expr {[clock_arrival [sta_pin $driver]] + $forwarded_wire_delay * [um [expr {abs($x - $pad_x) + abs($y - $pad_y)}]]}]
        list $net [expr {abs($arrival - $target)}]
    }]]

    # The few nearest by the estimate are tried in turn, and the one measured nearest stays
    set best ""
    foreach candidate [lrange $nets 0 [expr {$forwarded_tries - 1}]] {
        set net [lindex $candidate 0]
        $pad_term disconnect
        $pad_term connect $net
        estimate_parasitics -placement
        set offset [expr {[clock_arrival [sta_pin $pad_term]] - $target}]
        if {$best eq "" || abs($offset) < abs($best_offset)} {
            set best $net
            set best_offset $offset
        }
    }
    $pad_term disconnect
    $pad_term connect $best
    puts [format "clock trunk: %s leaves from %s, %.3f ns from the mean of its registers at %.3f ns" $clock [$best getName] $best_offset $target]
}
estimate_parasitics -placement

# Port budgets after the tree
# The constraints are read again, once, with the tree built: the port delays now count from the
# register nearest the mean arrival of each clock.
set ::clock_tree_built 1
odb::dbBoolProperty_create $block clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repairs behind the tree: slews and loads, setup, then hold
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Shared levels of the core_clk tree
# Every core_clk net that still drives a buffer of the tree is a shared level, so it takes the trunk's
# rule as well. Only the leaf nets into registers, clock gates and banks stay at the default width.
set shared_levels 0
set pending [list $pad_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set outputs {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [get_lib_cells -quiet */[[[$term getInst] getMaster] getName]]
        if {![llength $cell] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
        foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
    }
    if {![llength $outputs]} continue
    if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
    incr shared_levels
    lappend pending {*}$outputs
}
puts "clock trunk: $shared_levels core_clk nets routed with $trunk_rule"

check_constrained
check_macros
check_supplies $core_supplies 1
save_stage 9_cts
write_def $build/cts.def
write_verilog -remove_cells [concat $pad_corner $pad_fillers $bond_pad] $build/cts.v

# Reports
estimate_parasitics -placement
report_design_area
report_timing_summary cts
report_clock_latency -digits 3 > $build/cts_latency.rpt
report_clock_skew -digits 3 >> $build/cts_latency.rpt
report_cts -out_file $build/cts_tree.rpt

# Clock figures: core_clk insertion from its pad, each bank's clock against its read flops, and each
# forwarded clock's pad input against the registers that launch its data
set file [open $build/cts_clocks.rpt w]
set core_pins [lmap term [tree_sinks [$block findNet clock_root]] { sta_pin $term }]
set insertion [tcl::mathfunc::max {*}[lmap pin $core_pins { get_property $pin arrival_max_rise }]]
puts $file [format "core_clk insertion from the pad: %.3f ns late at the slowest sink, limit %.1f ns" $insertion $core_insertion_limit]
lassign $bank_advance_limit least most
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![llength [set found [bank_advance $inst]]]} continue
    lassign $found clocks advance
    set arrival [mean [lmap term $clocks { clock_arrival [sta_pin $term] }]]
    puts $file [format "%-40s clock %.3f ns, %.3f ns ahead of its read flops (%s)" [$inst getName] $arrival $advance \
        [expr {$advance >= $least && $advance <= $most ? "within" : "outside"}]]
}
foreach {clock out_pad source} $forwarded_clocks {
    set pad_pin [get_pins $out_pad/c2p]
    puts $file [format "%s at its pad input %.3f ns, launching registers %.3f ns" $clock [clock_arrival $pad_pin] [mean_port_launch $clock]]
}
close $file

# Congestion of a first global route behind the tree, which is not kept
file delete -force $build/cts_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $build/cts_congestion.rpt
