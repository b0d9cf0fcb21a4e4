Decap cells and rule M1.b
=========================

The routing settings fill the rows with filler cells only, on the ground that the decap cells break
rule M1.b next to other cells. No run had shown this, so we placed the library's decap cells beside
every other cell of the library and ran the kit's DRC deck on the result. All figures below come
from this run.

Setup
-----

The library has two decap masters, ``sg13g2_decap_4`` (1.92 um) and ``sg13g2_decap_8``
(3.36 um), both of class CORE SPACER. It has no tap cell, since its cells carry their own well
ties. The block is placed by KLayout from the kit's cell layouts on the row grid (0.48 um sites,
3.78 um rows), with no routing. It holds one tile for each decap and each of the 84 core masters of
the library, which covers every logic cell, flop, buffer and delay cell, the antenna diode cell, the
four fillers and the two decaps themselves. A tile is two rows that share their VDD rail, placed as
a placer does:

=========  ===========================================================================
Row        Cells, left to right
=========  ===========================================================================
N          neighbour N, decap N, neighbour FN, decap FN, neighbour N
FS         decap FS, neighbour FS, decap S, neighbour S, decap FS
=========  ===========================================================================

Each side of the neighbour therefore meets each side of the decap in both row orientations, a decap
faces a neighbour across the shared rail, and each tile's lower VSS rail is shared with the tile
below. The block has 168 tiles and 1,680 cells on 430 x 159 um. The control is the same block with
each decap replaced by filler cells of the same width (``sg13g2_fill_4`` for the 4-site decap, and
``sg13g2_fill_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the 7-site one), 2,540 cells.

Rule M1.b in the deck is the minimum space or notch of drawn Metal1 (layer 8/0), 0.18 um, measured
Euclidean between any two edges of the merged Metal1. A decap finger and a neighbour's finger that
both hang from the shared rail are one polygon, so the gap between them is checked as a notch. Pin
and filler purposes of Metal1 do not take part.

Commands
--------

.. code-block:: sh

   python3 scripts/decap_drc.py --work build/decap_drc --cores 4

The script runs the kit's deck three times, with the kit's KLayout technology:

.. code-block:: sh

   PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
       python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=decap_drc_probe.gds --topcell=decap_drc_probe --mp=4 --no_density --table=metal1
   ... --path=decap_drc_decap.gds --topcell=decap_drc_decap --mp=4 --no_density
   ... --path=decap_drc_control.gds --topcell=decap_drc_control --mp=4 --no_density

The first run is a probe. Beside each decap it draws a Metal1 bar 0.17 um from the decap's outer
left finger and another 0.18 um from its outer right finger. The script stops unless exactly the two
0.17 um gaps are flagged, so a deck that cannot see M1.b between a decap and its surroundings does
not pass as clean. The script also fails on a crashed part of the deck, which the deck's parallel
mode only logs. The block and the control each ran the main rules and the extra rules, with the
off-grid, angle and recommended checks (862 rules each). The whole run took 9 minutes 17 seconds on
4 cores, of which the deck took 262 s on the block, 280 s on the control and 10 s on the probe.

Results
-------

No rule fired in the block or in the control, and the probe gave its two M1.b markers. The table
gives the markers and the smallest drawn Metal1 gap between a decap (rails cut out) and the other
cells of its tile, against 0.18 um. A dash means no gap under 0.4 um. The control has no Metal1
inside its filler cells, so it has no gap there at all.

===================================================  ==========  ==========  ==========  ==========  =======
Neighbour                                            decap_4     decap_4     decap_8     decap_8     Filler
                                                     markers     gap (um)    markers     gap (um)    control
===================================================  ==========  ==========  ==========  ==========  =======
and2_1, and2_2                                       0           0.235       0           0.270       0
nand2b_2, o21ai_1, xor2_1                            0           0.260       0           0.285       0
tiehi                                                0           0.265       0           0.290       0
buf_2                                                0           0.270       0           0.295       0
buf_8                                                0           0.290       0           0.315       0
dfrbp_1, dfrbpq_1, mux2_1                            0           0.340       0           0.365       0
sdfrbpq_1                                            0           0.366       0           0.395       0
inv_1, inv_2, nand2_1, dlygate4sd3_1, lgcp_1         0           \-          0           \-          0
antennanp                                            0           \-          0           \-          0
fill_1, fill_2, fill_4, fill_8                       0           \-          0           \-          0
decap_4                                              0           0.260       0           0.285       0
decap_8                                              0           0.285       0           0.310       0
the other 60 masters                                 0           from 0.275  0           from 0.305  0
===================================================  ==========  ==========  ==========  ==========  =======

Lines from the reports:

.. code-block:: text

   probe    Executing rule M1.b
   probe    Violated rules are : {'M1.b'}
   probe    edge-pair: (2.13,2.341;2.13,3.259)|(1.96,3.2;1.96,2.4)
   block    --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---
   block    metal1_drw has 16420 polygons
   control  --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---

Cause
-----

The statement does not hold for placed cells. The outer Metal1 fingers of ``sg13g2_decap_4`` stand
0.13 um inside its edges, and those of ``sg13g2_decap_8`` 0.155 to 0.185 um. No cell of the library
has Metal1 closer than 0.105 um to its own edge between the rails, so the smallest gap across an
abutment is 0.235 um, which is 0.055 um clear of the rule. The sign-off command's notes on its decks
warn that decap cells can break M1.b on IHP, which is most likely where the statement came from, but
the installed kit's layouts do not show it.

What was not run
----------------

The block has no routing, and this matters for the flow. The fill stage places the filler cells
after detailed routing and the routed ECO, so the router never sees what the filler cells hold.
A filler cell has Metal1 only in its rails, while a decap covers most of its area between the rails
with Metal1 fingers. Signal routing starts at Metal2, but the Via1 landings on cell pins are Metal1
and can reach past a cell's edge into an empty site. Decap cells placed after routing could then
meet that metal, which this block cannot show. Using decaps would need them placed before routing,
or a DRC run on the routed design with them. The density and antenna rules and LVS were not run,
since a block without nets or fill says nothing about them.
