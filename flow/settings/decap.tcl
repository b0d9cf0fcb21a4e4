# Decap settings

# Cells, widest first, and their capacitance (fF)
# The capacitances are estimates at the slow corner from a small-signal simulation of the kit's cell
# netlists (specification, section Decoupling).
set decap_capacitance {
    sg13g2_decap_8 33.8
    sg13g2_decap_4 17.1
}

# Budget (nF), the specification's minimum, which the free area cannot hold: the stage places what
# fits and reports the shortfall
set decap_budget 9.74

# Share of the budget placed first where the static drop of the worse rail is worst
# The static map shows where the grid's resistance to the pads is highest, but it varies by well
# under 1% of the supply over the core, and decoupling serves where charge is drawn. So only a
# quarter goes to the worst regions, and the rest goes round the clock tree, the SRAMs and evenly.
set decap_worst_share 0.25

# Room round the clock tree's cells (um), along their own row and the rows above and below
set decap_clock_reach 6.0

# Band of rows beside an SRAM edge that its supply pins reach (um, from the halo's edge), and how
# close to the edge a pin must come to count
set decap_sram_band 7.56
set decap_sram_pin_reach 1.0

# Room for the routed ECO
# A share of the free sites stays empty, in runs as wide as the ECO's delay cell and spread along
# every row.
set decap_eco_share 0.033

# Cells with this many signal pins or more keep a free site on each side
set decap_dense_pins 6

# Length of row over which the even fill is spread (um), five of the widest decap, so that a full
# piece leaves no site that no decap fits
set decap_spread_length 19.2

# Static drop analysis at the rails' nominal voltage, mapped in square tiles (um)
set decap_rail_voltage 1.2
set decap_map_tile 100.0
