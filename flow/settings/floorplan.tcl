# Floorplan settings

# Outline
# The core holds the scan netlist's cells and the macros at this utilization, plus the keep-out.
set core_utilization 0.52
set seal_ring_offset 70.0
set bond_pad_depth 70.0

# Outline frozen at RTL freeze, from the floorplan of release 1.0 (um)
# Die side, then the core's lower left corner, width and height.
set frozen_die_side 2888
set frozen_core {356.64 355.32 2174.40 2177.28}

# North macro row
# The gap between u_offset and u_nexus sits under the clock pads, so that the core_clk trunk
# enters the core without crossing an SRAM.
set north_gap_min 200.0

# Space between u_sense and u_offset
# Abutted, their edge shapes break the Metal1 and NWell spacing rules.
set north_macro_space 5.0

# Staging island of the eight two-port banks
set macro_halo 5.0
set channel_width 80.0
set column_gap 40.0
set back_to_back_gap 20.0

# Band between the core's south edge and the island, for the SAS receive capture behind the south pads
set south_band 100.0

# Keep-out for the process monitor and fuse bank, in the southeast core corner
# Only TopMetal1 and TopMetal2 may cross it, so every layer and cut below them is blocked.
set keepout_side 250.0
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}

# Routing tracks, x and y pitch
# Metal1 to Metal5 follow the cells' grid of 0.48 um by 0.42 um rather than the LEF pitches.
set track_pitches {
    Metal1    {0.48 0.42}
    Metal2    {0.48 0.42}
    Metal3    {0.48 0.42}
    Metal4    {0.48 0.42}
    Metal5    {0.48 0.42}
    TopMetal1 {2.28 2.28}
    TopMetal2 {4.0 4.0}
}

# Routing layers
set lowest_layer Metal1
set highest_layer TopMetal2
# Signals stay below TopMetal2. Its rule TM2.bR asks 5 um beside a line wider than 5 um over a
# parallel run of more than 50 um, which the router does not know, so only the grid's straps use it.
set signal_layers Metal2-TopMetal1

# Growth of utilization allowed from the floorplan to the placed design, for scan, buffers and repair
set utilization_growth 0.08
