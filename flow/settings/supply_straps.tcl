# Supply pad straps of release 1.1

# Core supply pad masters, the pin of their own rail, and the layer its strap leaves on
# Each strap starts on the pin shape that lies nearest the core on its layer with no other net
# between it and the core side of the cell. On the VDD pad that is the TopMetal2 pin, since the
# pad ring's VSS bus lies between its TopMetal1 VDD bus and the core. On the VSS pad it is the
# TopMetal1 bus, and the pad has no VSS pin on TopMetal2.
set strap_pads {
    sg13g2_IOPadVdd VDD vdd TopMetal2
    sg13g2_IOPadVss VSS vss TopMetal1
}

# Clearance to metal of another net, by layer (um)
# TopMetal2 wires wider than 5 um need 5 um beside a long parallel run.
set strap_clearance {
    TopMetal1 2.0
    TopMetal2 5.0
}

# Width of a strap piece (um)
# The kit wants slits in TopMetal1 and TopMetal2 wider than 30 um, so a wider strap is drawn as
# pieces of at most 25 um, apart by the clearance. A piece narrower than 4 um is left out.
set strap_min_width 4.0
set strap_max_width 25.0

# Vias onto the ring: the kit's TopVia2 cut, its spacing and the enclosure on both metals (um)
set strap_cut 0.9
set strap_cut_spacing 1.06
set strap_cut_enclosure 0.5
