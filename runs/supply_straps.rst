Supply pad straps of release 1.1
================================

Release 1.0 (``df19ffa``) fed the core ring from fewer pads than the floorplan shows. The power
stage's pad connection drew TopMetal2 straps over the pads of the east and west sides only, and
over the VDD pads it drew none for VDD. Of the ten core supply pads, only the
three VSS pads on the east and west sides had straps of their own. The other seven fed the ring
through the pad ring's own supply bus, which runs through every pad cell and was never sized for
core current. Release 1.1 adds the missing straps as a metal-only ECO on the routed database of
1.0.

The cause
---------

The shapes that decide it are the core supply pins of the two pad cells in the kit's I/O LEF,
in cell coordinates. Each cell is 80 um wide and 180 um deep, and its core side is the edge at
y = 180 um. Every one of these pins is a bus bar that runs along the pad row, and none reaches
the core side.

===============  =====  ==========  ========================  ==================================
Cell             Pin    Layer       Shape (um)                Note
===============  =====  ==========  ========================  ==================================
sg13g2_IOPadVdd  vdd    TopMetal1   0 to 80, y 140 to 158     whole width, the pad ring's bus
sg13g2_IOPadVdd  vdd    TopMetal2   7.5 to 72.5, y 141.5      inside the cell, not whole width
                                    to 156.5
sg13g2_IOPadVdd  vss    TopMetal1   0 to 80, y 160 to 178     the VSS bus, between the VDD bus
                                                              and the core side
sg13g2_IOPadVss  vss    TopMetal1   0 to 80, y 160 to 178     whole width, nearest the core
sg13g2_IOPadVss  (none) TopMetal2                             no VSS pin on TopMetal2
===============  =====  ==========  ========================  ==================================

Both cells' obstructions stop short of the core side (TopMetal1 at y = 178, TopMetal2 at 156.5
in the VDD cell and 132.5 in the VSS cell).

Since no pin faces the core, the power stage connects over the pads instead. It takes the
highest layer on which a pin spans the whole cell (TopMetal1), and draws a strap on the layer
above it (TopMetal2) across the pad, perpendicular to the row, onto the ring. It draws that
strap only in TopMetal2's own direction, which is west to east. On the west and east sides the
strap runs towards the core and lands with a TopVia2 array on the ring's TopMetal1 sides. On the
north and south sides it would have to run north to south against TopMetal2's direction, and the
stage drew nothing there and gave no message. The ring's own layers play no part. ``make probe-pad-straps`` runs the power stage's ring and a
top-metal mesh with the connection to the pads, as built and with TopMetal2 turned vertical and
TopMetal1 horizontal in the technology, and counts the straps outside the ring on each side::

  pad straps: ring TopMetal2 TopMetal1, TopMetal2 horizontal: N 0, S 0, E 45, W 84
  pad straps: ring TopMetal2 TopMetal1, TopMetal2 vertical: N 47, S 50, E 0, W 0
  pad straps: ring TopMetal1 TopMetal2, TopMetal2 horizontal: N 0, S 0, E 45, W 84
  pad straps: ring TopMetal1 TopMetal2, TopMetal2 vertical: N 47, S 50, E 0, W 0

On the east and west sides the VDD pads got no VDD strap either. Their own TopMetal2 VDD pin
covers the place where such a strap would cross their TopMetal1 bus, and we take that to be the
reason, since the stage gave none. Each got a 20 um VSS strap over the VSS bus that passes
through it, and each VSS pad got a 13.3 um strap of each rail. So on those sides too the VDD
pads' current reached the ring through the bus and the straps of their neighbours.

The ECO
-------

The stage ``flow/supply_straps.tcl`` runs on the database of the routed ECO (``12_eco``) and
writes ``12_supply_straps``, which the filler stage reads. ``make`` builds 1.0's routed
database, this stage, and then fillers and GDS. It also fills and streams out 1.0 without the
stage in ``build/brg/release_1_0`` (``make release-1.0``), so both releases stay buildable from
one commit.

For each core supply pad whose own rail has no strap over its pin, the stage starts a strap on
the pin shape nearest the core with no other net between it and the core side. That is the
TopMetal2 pin on the VDD pad, since the VSS bus lies between its TopMetal1 bus and the core, and
the TopMetal1 bus on the VSS pad. The strap runs across to the far edge of the ring side in
front of the pad. Where the ring lies on the other top metal it gets TopVia2 arrays, kept clear
of the ring's existing arrays, whose cuts it shares where it covers them. The strap is split
around the other rail's metal, 2 um clear on TopMetal1 and 5 um on TopMetal2. The kit needs
slits in top metal wider than 30 um (rules Slt.c.TM1 and Slt.c.TM2), so every strap is drawn as
pieces of at most 25 um. The first trial drew 65 um wide straps, and a DRC run of the kit's deck
on windows around them flagged both rules. A second trial put new TopVia2 arrays over the ring's
existing ones, and the same windows showed cuts overlapping (TV2.a and TV2.b).

From ``build/brg/supply_straps.rpt``::

  pad                net  side layer      pieces   width_um ring_cuts shared_cuts
  u_pad_vdd_east     VDD  E    TopMetal2       3      30.00        65           0
  u_pad_vdd_north    VDD  N    TopMetal2       3      54.99         0           0
  u_pad_vdd_south    VDD  S    TopMetal2       3      54.99         0           0
  u_pad_vdd_west_0   VDD  W    TopMetal2       3      30.00        45          15
  u_pad_vdd_west_1   VDD  W    TopMetal2       3      30.00        65           0
  u_pad_vss_north    VSS  N    TopMetal1       3      61.59       130          15
  u_pad_vss_south    VSS  S    TopMetal1       4      66.00       130          15

The north and south VDD straps meet the ring on its own layer and need no vias. The three VSS
pads on the east and west sides already had straps of their own, and the stage left them alone.
Every new strap is wider than the widest of 1.0's pad straps (20 um of TopMetal2). On TopMetal1,
which is 2 um thick against TopMetal2's 3 um, the narrowest new strap (61.6 um) still carries
more cross-section (123 um2 against 60 um2).

No signal wire lay in the way of a strap, so the stage's rerouting step (the touched nets lose
their wires and are routed again, then timed at both corners in both modes) did not run on this
design. The stage stops if any cell was moved, added, removed or changed, and checks both rails
for opens before it saves.

Metal only
----------

``make check-base-layers`` runs in every ``make signoff``. It XORs each kit layer that is not a
metal or via layer of 1.1's GDS against 1.0's, over the top cell's full hierarchy, and compares
the two Verilog netlists and the placed components of the two DEF files. It first rejects 1.1's
GDS with one standard cell (``_040109_``, a ``sg13g2_nand2b_1``) moved right by one site. On the
whole run of ``84bd221`` it compared 20 layers: Activ and GatPoly with their fill, Cont, pSD,
NWell, ThickGateOx, SalBlock, Substrate, the SRAM, digital boundary, diode, seal ring and pad
markers, Passiv, the texts and the cell boundaries. It left out Metal1 to Metal5, TopMetal1,
TopMetal2 and their vias with every datatype. The kit draws no nSD in these cells, so the chip has
none, and the check names only the layers that the two files hold::

  case_moved_cell.log: rejected as expected
    (BASE LAYERS FAIL: 4 layers differ: Activ.drawing, GatPoly.drawing, Cont.drawing, pSD.drawing)
  Activ.drawing          1/0     5042842   5042842    19 s  xor 0
  Cont.drawing           6/0    18167725  18167725     7 s  xor 0
  compared 20 layers in 157 s, threads=8
  BASE LAYERS PASS
  NETLISTS EQUAL

Passiv lies above the metals but is not a metal layer, so it is compared too. A moved cell shows
on the merged masks only where its shapes differ from its neighbours', and the component
comparison is what catches any move.

The 1.0 layout that the check reads is the one ``make release-1.0`` builds from the same commit,
without the strap stage. We compared it once, on every layer, with the GDS of ``df19ffa`` built
from a clean clone (section Release 1.0 against ``df19ffa`` below).

What it gains
-------------

The figures before come from the whole run of ``df19ffa`` (release 1.0), and those after from the
whole run of ``84bd221`` (release 1.1). Both ran sign-off's power and IR checks with the same
workload, which drew 150.87 mW, and judge IR and EM at 1.25 times that power. Each pad's current
is what crosses the edge of its bond pad, and on each rail the five pads add up to 54.99 mA.

=====================  ==============  ==============  ==============  ==============
Pad                    VDD before      VDD after       VSS before      VSS after
                       (mA)            (mA)            (mA)            (mA)
=====================  ==============  ==============  ==============  ==============
east                   18.34           12.05           17.24           10.51
north                  2.43            11.20           5.69            15.34
south                  5.52            11.15           1.56            7.68
west_0                 12.97           9.39            18.91           13.60
west_1                 15.72           11.19           11.60           7.87
=====================  ==============  ==============  ==============  ==============

==========================  ======================  ======================  ======================  ======================
Figure at 1.25 times power  VDD before              VDD after               VSS before              VSS after
==========================  ======================  ======================  ======================  ======================
Static drop                 0.345 %, 4.14 mV        0.225 %, 2.70 mV        0.321 %, 3.86 mV        0.223 %, 2.68 mV
Worst grid wire             39.6 % (Metal1)         22.9 % (Metal1)         26.5 % (Metal1)         21.7 % (Metal1)
Worst via                   5.1 % (TopVia2)         4.0 % (Via1)            5.8 % (TopVia2)         4.2 % (TopVia2)
Worst pad connection        12.1 % (east, Metal4)   5.9 % (east, Metal4)    7.3 % (east, Metal4)    4.7 % (east, Metal4)
==========================  ======================  ======================  ======================  ======================

The worst VDD node is the same clock buffer as in 1.0, in the middle of the die, and both rails'
worst nodes lie about 1,030 um from the north pads. The new straps and their TopVia2 arrays
lie outside the core ring, so the EM check judges them as pad connections at 60% of the LEF's DC
limit. The north VDD strap carries 4.43 mA per 15 um piece (3.1 %) and the north VSS strap
5.73 mA in a 20.5 um piece (3.1 %). The drop maps in ``runs/`` are from the run of ``84bd221``.

From ``em.rpt`` and ``ir.rpt`` of that run::

  IO_BOND_u_pad_vdd_north           11.2  TopMetal2           4.425      15 um         144    3.1%
  IO_BOND_u_pad_vss_north          15.34  TopMetal1           5.729    20.5 um       184.8    3.1%
  VDD: worst grid wire 22.9% (Metal1), worst via 4.0% (Via1), worst pad connection 5.9% (IO_BOND_u_pad_vdd_east, Metal4)
  VSS: worst grid wire 21.7% (Metal1), worst via 4.2% (TopVia2), worst pad connection 4.7% (IO_BOND_u_pad_vss_east, Metal4)
  EM CHECK PASS
  IR FIGURE PASS: worst rail VDD 0.2246 % of 2.0 %

No signal net was routed again, so every net's wires are those of 1.0. Sign-off's slack check
timed all 63 mode and corner items and gave the same figures as 1.0: setup +0.633 ns (shift;
func +0.885), hold +0.062 ns.

Not checked
-----------

- The stage's step that routes signal wires out of a strap's way did not run, since none was in
  the way.
- The pad ring's supply bus is still given to the nearest pad of its rail, as before, so the
  pad currents are the IR check's approximation of how current shares between bus and straps.
- The DRC windows around the straps during the trials were a quick look only. The verdict on the
  straps is the whole run's DRC of ``84bd221``, which ran all 863 rules of the kit's deck and
  found none broken.

Release 1.0 against ``df19ffa``
-------------------------------

The base-layer check reads 1.0 as ``make release-1.0`` builds it from the commit under test. To
show that this is the released layout, the same script ran once in ``all`` scope, on every layer
and datatype, between the GDS of ``df19ffa`` from its clean-clone run and the 1.0 GDS that the
whole run of ``84bd221`` built from its own clean clone::

  klayout -b -r scripts/base_layers.py -rd reference=<df19ffa>/final.gds \
      -rd layout=<84bd221>/release_1_0/final.gds -rd scope=all -rd threads=2
  Activ.drawing          1/0     5042842   5042842    25 s  xor 0
  TopVia2.drawing      133/0      177804    177804    13 s  xor 0
  TopMetal2.drawing    134/0        4562      4562    14 s  xor 0
  compared 57 layers in 894 s, threads=2
  ALL LAYERS PASS

All 57 layers and datatypes are equal, the metals and their fill included.
