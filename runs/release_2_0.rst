Decap cells and spare groups of release 2.0
===========================================

Release 2.0 is a new set of base layers, built from the frozen netlist on the outline, pad ring
and macro placement of 1.0. Its rows hold decap cells and 43 spare groups, and its power stage
draws every supply pad's straps before placement. The figures below are from the flow of
``93a100c`` in the working tree (``make route``, 8 threads), whose layout the later commits
leave unchanged.

Spare groups
------------

The spare stage runs between the scan swap and global placement and places 43 groups on a
250 um grid centred on the core. Of the 64 grid points, 20 fall on the staging island with its
channels and column gap and one in the reserved square, so they get no group. Each group holds
17 spare cells and 6 tie-low cells that hold their inputs: 33 data inputs on five ties (7, 7, 7,
7 and 5 loads) and the three clock pins on a sixth. The groups are fixed before global
placement and ``dont_touch``, so no repair resizes, buffers or removes them.

From ``build/brg/5_spares.log`` and the floorplan check::

  spares: 43 groups, 731 spare cells and 258 tie cells, 989 in all, on a 250 um grid
  scan: 86 registers with a tied clock left out of the chains
  floorplan check: passed (utilization 54.5%, 89 pads, 11 macros, 10132 scan registers in 8 chains)
  floorplan check: beside it 989 spare cells in 43 groups, 14278 um2 (0.31% of the core less the keep-out), 86 spare registers out of the chains

The 731 spare cells are 1.1% of the 67,297 cells that 1.0 placed. The groups, their places and
their tie nets are listed in *Hoddesdonite-BRG integration notes*, section Spare cells.

Decap cells
-----------

The decap stage reads the globally routed database, runs the flow's own static drop analysis on
it with each rail fed at the bond pads of its five supply pads, and then inserts decaps in three
steps: a quarter of the budget where the drop is worst (``insert_decap``), then round the clock
tree's cells and the SRAMs' supply pin edges, then evenly in what is left. The analysis uses the
timer's default activity, since the stage must rebuild from the committed files alone. It only
ranks the regions, and the drop itself is judged at sign-off. A share of the free sites stays
empty for the routed ECO, 3.3% spread along every row as the specification sizes it from 1.0's
ECO, and one site on each side of every cell with six or more signal pins is kept free for pin
access. From ``build/brg/decap.rpt``::

  decap: step 1, worst static drop                 sg13g2_decap_8    66613 cells   2.2515 nF
  decap: step 1, worst static drop                 sg13g2_decap_4    10729 cells   0.1835 nF
  decap: step 2, clock tree and SRAM supply pins   sg13g2_decap_8     1753 cells   0.0593 nF
  decap: step 2, clock tree and SRAM supply pins   sg13g2_decap_4      803 cells   0.0137 nF
  decap: step 3, spread over the free rows         sg13g2_decap_8    55856 cells   1.8879 nF
  decap: step 3, spread over the free rows         sg13g2_decap_4    12221 cells   0.2090 nF
  decap: total 4.6049 nF against a budget of 9.7400 nF
  decap: shortfall 5.1351 nF, the free area outside the held share is full
  decap: 1074905 free sites before, 35469 held for the routed ECO (3.3%), 11044 beside 10716 dense cells (1.0%)

The specification's budget (section Decoupling) is 9.74 nF, and the free area cannot hold it.
The stage inserted 4.60 nF in 147,975 cells, 0.18 nF less than the specification's estimate of
what fits (4.78 nF), because the stage also keeps sites free beside the densest cells. The
shortfall of 5.14 nF stands in ``signoff/pending``. The capacitances per cell (33.8 and 17.1 fF)
are estimates from ``make decap-capacitance``.

The drop map that the stage used, VDD's, in mV per 100 um tile from the core's north-west corner
(``build/brg/decap_VDD_before.map``, written by ``flow/decap.tcl``; a dot is a tile with no
cell). It peaks at 6.56 mV under the default activity, east of the core's middle, and VSS's map
(6.54 mV) has the same shape::

   1.86  2.54  1.87  2.48  2.96  2.54  2.63  2.91  2.43  3.06  1.99  1.77  1.81  2.52  2.80  2.56  2.50  2.85  2.25  2.35  2.32  1.92
   2.97  3.24  3.62  4.05  4.04  2.69  3.33  4.11  3.53  3.82  3.50  3.33  3.15  3.83  4.45  3.78  4.29  3.42  3.34  2.29  1.78  1.31
   1.72  2.82  3.56  3.37  3.66  2.74  4.03  3.26  3.44  4.12  4.39  4.39  3.65  4.04  5.09  4.06  4.50  4.03  3.49     .  2.12  1.58
   1.90  3.08  3.01  3.47  3.31  3.87  3.20  3.51  3.36  4.08  5.15  6.56  6.25  4.58  4.39  3.90  3.79  4.61  4.63  2.85  2.51  2.30
   1.64  2.76  3.19  3.31  3.59  3.33  3.73  3.72  3.80  3.51  4.72  6.42  5.63  4.04  3.86  3.58  4.05  4.32  6.45  6.38  3.58  2.69
   1.61  2.82  2.92  3.25  3.56  2.89  3.22  4.03  3.83  3.58  4.51  4.01  4.34  3.75  4.46  3.89  4.61  4.62  6.13  5.82  4.46  3.03
   2.13  2.38  3.03  5.16  5.58  3.43  4.49  5.17  3.99  3.37  3.66  3.57  3.60  3.87  3.84  4.26  4.31  3.38  3.35  3.79  3.39  3.54

(rows 2, 5, 7, 9, 10, 11 and 13 of the 22 are shown.)

The routed ECO keeps the decaps fixed and removes one only where a repair puts a new cell on it,
and counts what it removed. In this build it added 15 hold delay cells and 22 in shift mode, and
removed no decap::

  eco: 0 decaps removed in all

The repair commands placed each of their new cells on a free site themselves, so none landed on
a decap. The case in section *Decap removal in the routed ECO* shows the step at work.

The picture ``runs/brg_spare_decaps.png`` (``make picture-spare``) shows the rows round the
first group, ``spare_g00``, 120 by 100 um at die (500, 520), without signal wires. Decaps fill the
rows, and the dark gaps at even steps along each row are the sites kept for the routed ECO.

Utilization
-----------

The utilization is counted as before, from the netlist's cells and the macros, on the outline
that is now fixed in the floorplan settings. The other cells are reported beside it. The core
less the reserved square is 4,671,736 um2.

.. list-table::
   :header-rows: 1

   * - Cells
     - Area (um2)
     - Share of the core less the keep-out
   * - Scan netlist and macros, at the floorplan
     - 2,425,984
     - 51.9%
   * - Placed cells and macros, without spares (floorplan check)
     -
     - 54.5%
   * - Spare groups, 989 cells
     - 14,278
     - 0.31%
   * - Decaps, 147,975 cells on 964,566 sites
     - 1,750,000
     - 37.5%
   * - Fillers, 53,855 cells on 109,754 sites
     - 199,000
     - 4.3%

First global route against 1.1
------------------------------

We read the global route of 2.0 against that of 1.1 before detailed routing. The spares and the
straps changed little, since the spares stand where there was little logic and the straps lie
outside the core (``global_route_summary.rpt`` of ``build/brg`` and ``build/brg_1_1``).

.. list-table::
   :header-rows: 1

   * - At global route, slow corner (ns)
     - 1.1
     - 2.0
   * - Cells, cell area
     - 67,041, 1,175,461 um2
     - 67,481, 1,193,380 um2
   * - Setup core_clk, usb_clk, sas_clk
     - +0.912, +1.042, +2.350
     - +0.863, +0.897, +2.220
   * - Hold core_clk, usb_clk_fwd (repaired by the routed ECO)
     - +0.026, -0.352
     - -0.021, -0.191
   * - Overflow after the repairs
     - 13 tracks on 11 gcell edges
     - 14 tracks on 11 gcell edges

Detailed routing took 39 s against 36 s for 1.1 (wall time, 8 threads), and left one marker
of the router's own check, which the routed ECO also leaves::

  violation type: Short
      srcs: net:VDD inst:u_pad_vdd_west_1
      bbox = (281.5000, 1257.7200) - (296.5000, 1323.5000) on Layer TopMetal2

It is the third TopMetal2 strap piece of ``u_pad_vdd_west_1``, which the strap code draws 0.78 um
past the end of the pad's own VDD pin to close a notch, into the pad's obstruction. Release 1.1
has the same piece, drawn after routing, where the router never checked it again, and the kit's
DRC deck and sign-off's routing check passed it there. We left it, since the strap code is
shared with 1.1, and sign-off judges it below.

Spare tie net in the routed ECO
-------------------------------

``make check-eco-spares`` runs the routed ECO on a copy of the routed database in which every
input of ``spare_g00``, its three clock pins among them, is moved onto one tie net. The stage now
finds clock nets by the clocks that the timer propagates, and runs through::

  eco case: 36 inputs of spare_g00 on spare_g00_tie_clock
  eco: 0 decaps removed in all

The ECO script of ``2e16d4a``, which took every net with a ``CLK`` pin for a clock net, stops on
the same case::

  Error: eco_2e16d4a.tcl, 54 clock net spare_g00_tie_clock drives 36 pins and no SRAM

The target then reads the ECO's database with ``scripts/routed_nets.tcl``, which joins the net's
wire and via shapes and its pin shapes wherever they touch on a shared layer, and wants one
piece. The rewired tie net is routed to every pin. To see the check fail, the target moves the
input of a far spare NAND onto the same net without a wire, and the check must find two pieces::

  routed nets: spare_g00_tie_clock joins its 37 pins
  routed nets: net spare_g00_tie_clock falls into 2 pieces: spare_g00_a21oi_1/A1,...

Decap removal in the routed ECO
-------------------------------

``make check-eco-decaps`` runs the routed ECO on a copy of the routed database with a case that
inserts a buffer in front of a NAND gate's input right after hold repair and puts it on the decap
nearest the core's centre, as a repair that found no free site would. The ECO must remove that
decap and count it, the buffer must stay where it landed, and both of its nets must be routed::

  eco case: eco_case_buffer30366 planted at 1447200 1519560 over DECAP_2656, nets _035681_ eco_case_net29783
  eco case: 22 decaps removed in all
  routed nets: eco_case_buffer30366 stands at 1447200 1519560

Twenty-one of the 22 decaps lay under hold delay cells. Once the buffer overlaps a decap, the
placement is no longer legal, and the repair commands leave their later cells where they insert
them instead of on a free site, here at the core's west edge. The ECO then makes room for those
as well. With the removal step taken out of the ECO script, the same case keeps the decap and
the legalizer moves the buffer away, so the target fails::

  eco: 0 decaps removed in all
  routed nets: cell eco_case_buffer30366 stands at 1441920 1530900, not at 1447200 1519560
  routed nets: cell DECAP_2656 is still there

Both cases ran on the routed database of the clean-clone build of ``ac952b1``; the decap case and
the net check came in the commit after it.

What was not checked
--------------------

Dynamic drop is not simulated, so the decap budget is a hand derivation. The decap stage's drop
map uses default activity. The net check of the ECO cases joins shapes by their boxes, so it
shows that the wires reach every pin, and not that they are free of shorts or spacing faults,
which the router's own check and sign-off judge on the real layout.
