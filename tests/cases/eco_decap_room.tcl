# Routed ECO case: right after hold repair, a new buffer lands on a decap near the core's centre, as a
# repair in a decap row would put it. The stage must remove that decap, count it, keep the buffer
# where it landed and route its nets.
# expect: eco case: 

rename ::repair_timing ::case_repair_timing

proc ::repair_timing {args} {
    ::case_repair_timing {*}$args
    if {"-hold" ni $args || [info exists ::case_planted]} return
    set ::case_planted 1
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x_mid [$core xCenter]
    set y_mid [$core yCenter]

    # The decap nearest the centre
    set decap ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_decap_8"} continue
        set distance [expr {abs([[$inst getBBox] xCenter] - $x_mid) + abs([[$inst getBBox] yCenter] - $y_mid)}]
        if {$decap eq "" || $distance < $best} {
            set decap $inst
            set best $distance
        }
    }

    # The nearest two-input NAND or NOR of the netlist, whose first input gets the buffer
    set load ""
    set box [$decap getBBox]
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_n(and|or)2_1$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set distance [expr {abs([[$inst getBBox] xCenter] - [$box xCenter]) + abs([[$inst getBBox] yCenter] - [$box yCenter])}]
        if {$load eq "" || $distance < $nearest} {
            set load $inst
            set nearest $distance
        }
    }
    if {$decap eq "" || $load eq ""} {
        error "eco case: no decap or no gate to plant on"
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$load getName]/A] \
        -buffer_name eco_case_buffer -net_name eco_case_net
    set buffer [[[[$load findITerm A] getNet] getFirstOutput] getInst]
    lassign [$decap getLocation] x y
    $buffer setOrient [$decap getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco case: [$buffer getName] planted at $x $y over [$decap getName], nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]"
}
