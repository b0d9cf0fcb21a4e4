# Hand-off views of the final database: abstract, netlist with supplies and parasitics

source flow/common.tcl
source flow/settings/pads.tcl
source flow/settings/route.tcl
source flow/settings/handoff.tcl
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $views $work

read_db $build/final.odb
set block [ord::get_db_block]

# Abstract
write_abstract_lef -bloat_occupied_layers $views/brg_chip.lef

# Netlist with supply connections, of the same cells as final.v
write_verilog -include_pwr_gnd -remove_cells [concat $pad_corner $pad_fillers $bond_pad $filler_cells] $views/brg_chip_pg.v

# Parasitics
# The port nets have no wires, because each signal pad's pin abuts its bond pad. The extraction
# calls them open and lumps the bond pad's metal (about 1.6 pF) on them, while sign-off's own
# extraction leaves them out. Opens are therefore let pass, once every other net is seen routed.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets inside the chip have no wires, such as [lrange $unrouted 0 4]"
}

# One extraction with sign-off's cut resistances
dict for {layer ohms} $cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $work/brg_chip.spef

# Corner files
# Each corner gets the one extraction with its own capacitance unit in the header, less the port nets.
set ports [llength [lmap port [$block getBTerms] { expr {[$port getSigType] eq "SIGNAL" ? $port : [continue]} }]]
set source [open $work/brg_chip.spef]
set targets {}
dict for {corner scale} $handoff_corners {
    dict set targets $corner [open $views/brg_chip_$corner.spef w]
}
set units 0
set nets 0
set dropped 0
set held {}
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set held [list $line]
        set port 0
        continue
    }
    if {[llength $held]} {
        lappend held $line
        if {[string match {\*P *} $line]} {
            set port 1
        }
        if {$line ne "*END"} continue
        if {$port} {
            incr dropped
        } else {
            incr nets
            dict for {corner target} $targets {
                puts $target [join $held \n]
            }
        }
        set held {}
        continue
    }
    if {[regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $line]} {
        incr units
        dict for {corner target} $targets {
            puts $target "*C_UNIT [dict get $handoff_corners $corner] PF"
        }
        continue
    }
    dict for {corner target} $targets {
        puts $target $line
    }
}
close $source
dict for {corner target} $targets {
    close $target
}
if {$units != 1 || [llength $held]} {
    error "the extraction's SPEF has $units lines *C_UNIT 1 PF, or ends inside a net"
}
if {$dropped != $ports} {
    error "$dropped nets with ports left out of the SPEF, where the chip has $ports signal ports"
}
puts "handoff: parasitics of $nets nets written for [dict keys $handoff_corners], $dropped port nets left out"
