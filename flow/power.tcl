# Power grid: core ring fed by the core supply pads, a mesh on the top metals, rails in the rows
# and straps across the SRAMs

source flow/common.tcl
source flow/settings/power.tcl
load_stage 3_keepout

foreach {net kind patterns} $supply_pins {
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern -$kind
    }
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supply pins run north to south on Metal4, so Metal5 straps cross them and TopMetal1
# of the core mesh lands on the straps.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Straps from each supply pad to the ring
# The pad connection above draws straps only in TopMetal2's own direction, and none for a VDD pad's
# own rail, so seven of the ten pads would feed the ring only through the pad ring's bus. This stage
# draws the missing straps, before any cell is placed.
source flow/settings/supply_straps.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
source flow/pad_straps.tcl
if {[llength $ripped]} {
    error "the power stage found signal wires under its pad straps"
}

check_supplies $core_supplies
check_macros
save_stage 4_power
