# Hand-off settings: corners, their views and the extraction that sign-off makes

# Corners of the specification, with the capacitance scale of each one's RC
# Sign-off extracts once and marks the corners by the SPEF's capacitance unit alone.
set handoff_corners {
    slow_1p08V_125C 1.12
    typ_1p20V_25C   1
    fast_1p32V_m40C 0.88
}

# Liberty of each corner, standard cells first since they set the units
# The SRAMs' fast views are characterized at -55 C.
set typ_libs [list [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib] [kit_view lib sg13g2_io_typ_1p2V_3p3V_25C.lib]]
foreach master $macro_masters {
    lappend typ_libs [kit_view lib ${master}_typ_1p20V_25C.lib]
}
set corner_libs [dict create slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs]

# Cut resistances (ohms) that sign-off sets before it extracts, since the rules file has none
set cut_resistances {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1 4.0
    TopVia2 2.2
}

# Modes and their constraint files
set handoff_modes {
    func  constraints/brg_func.sdc
    shift constraints/brg_shift.sdc
    bist  constraints/brg_bist.sdc
}

# Timing sessions of the hand-off read the sign-off netlist with one corner's views and parasitics.
# The netlist holds the built clock trees.
proc load_final_netlist {libs spef} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $::build/final.v
    link_design brg_chip
    read_spef $spef
    set ::clock_tree_built 1
}
