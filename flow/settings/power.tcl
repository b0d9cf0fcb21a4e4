# Power grid settings

# Supply nets and the pins that join them; each SRAM's array supply joins VDD
set supply_pins {
    VDD   power  {^VDD$ ^vdd$ ^VDD!$ ^VDDARRAY!$}
    VSS   ground {^VSS$ ^vss$ ^VSS!$}
    IOVDD power  {^iovdd$}
    IOVSS ground {^iovss$}
}
set core_supplies {VDD VSS}

# Core ring on the top metals, between the pads and the core edge
# The ring's north and south sides lie on TopMetal2, whose rule TM2.bR asks 5 um beside a line
# wider than 5 um over a parallel run of more than 50 um, so the VDD and VSS rings stand 5 um apart.
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 4.0

# Mesh, fed from the ring: TopMetal1 runs north to south, TopMetal2 west to east
set mesh_width 6.0
set mesh_pitch 75.6
set mesh_offset 30.0

# Rails in the rows
set rail_width 0.44

# Straps across each SRAM, over its upright Metal4 supply pins
set sram_strap_width 4.0
set sram_strap_pitch 20.0
