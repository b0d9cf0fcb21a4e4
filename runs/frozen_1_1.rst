Sign-off configuration of release 1.1
=====================================

Release 1.1 (``84bd221``) is a metal-only ECO of release 1.0 (``df19ffa``). A stage after the
routed ECO draws TopMetal1 and TopMetal2 straps, with TopVia2 arrays, from seven core supply pads
to the core ring (``runs/supply_straps.rst``). No cell is added, removed, resized or moved. Until
now 1.1 was judged only by the main configuration, and the project's own base-layer comparison did
part of what the sign-off command's frozen check does. Release 1.1 now has a configuration of its
own, ``signoff/brg_1_1.toml``, with the specification's limits, a ``[frozen]`` table that starts
from 1.0 and targets of its own. This record covers its first run and what is left of the
project's comparison.

The configuration
-----------------

Both configurations include the locked limits and ``signoff/brg_design.toml``, which holds what
the implementation gives to every release: the design file, patience, platform LEFs, the pads'
Liberty at each corner, the modes, the SRAM macros, the pad pin exception, the inserted scan and
the crossings. ``signoff/brg.toml`` keeps only its name and files. ``signoff validate`` accepts
both files, and the main configuration reads exactly as it did before the split (the merged
settings are the same, key for key).

``signoff/brg_1_1.toml`` reads 1.1 from ``build/brg_1_1`` and 1.0 from
``build/brg_1_1/release_1_0``, where ``make release-1.1`` and ``make release-1.0`` build them.
Its ``[frozen]`` table keeps every kind that a metal-only change must keep:

=============  ========================================================================
Kind           1.1 must have the same as 1.0
=============  ========================================================================
ports          chip ports and directions
netlist        every cell and every connection
logic          the logic between registers, ports and macros, sizes and buffers aside
clock_tree     clock tree cells, their places and sinks
placement      every logic cell's place and orientation
base_layers    every instance's master and place, fillers and pads included
pins           pin shapes
pin_order      edge and order of the pins
outline        die and core
=============  ========================================================================

It also freezes the wires, vias and fill of Metal1 to Metal5, Via1 to Via4 and TopVia1. The
straps lie on TopMetal1, TopVia2 and TopMetal2, so those three layers are left out.

The start is 1.0 after filler placement, because ``base_layers`` compares the fillers too and
``12_eco`` has none yet. It is read as ``final.def``, which the fill stage writes together with
``final.odb``, for the reason given under the run below.

The targets of 1.1 are goals on the frozen check's figures. The last one covers signal nets on
TopMetal1 and TopMetal2, which the layer list does not freeze.

==================  =====  ============================================
Figure              Bound  Why
==================  =====  ============================================
cells_added         0      metal only
cells_removed       0      metal only
cells_resized       0      metal only
cells_moved         0      metal only
nets_rerouted       2      only VDD and VSS gain metal
==================  =====  ============================================

The run
-------

The run used the build of ``84bd221`` from a clean clone, with 1.1 and 1.0 laid out as above, and
the sources of that commit (later commits change only records and documents)::

  signoff run signoff/brg_1_1.toml --only lock,logic,bench,placement,goals -j 4 --out build/signoff/brg_1_1

The logic group holds size, equiv, rtl, structure, crossings and frozen. The goals check judges
every goal of the configuration, the locked ones included, so the bench and placement checks ran
too, for the throughput figures and the die area.

In the first attempt the start was ``release_1_0/final.odb``, and frozen failed at once::

  ERROR frozen       0 of 1 items passed, 252 s
          error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The router writes its databases in a newer schema than the sign-off command's OpenROAD can read.
The fill stage writes ``final.def`` from the same database, so the start became that DEF, and the
frozen check reads it with the same LEFs as the final layout. The goals on frozen's figures failed
in that attempt too, since no figure was measured. Every other check passed.

The second attempt ended SIGNOFF PARTIAL with every check that ran passing, in 5.5 minutes:

=============  ============  ======  =================================================
Check          Items passed  Time    Note
=============  ============  ======  =================================================
lock           1 of 1        0 s
size           2 of 2        17 s    45,743 cells, buffers and ties aside
structure      6 of 6        61 s
equiv          6 of 6        158 s   scan_en_i and test_mode_i held at 0
rtl            6 of 6        321 s   scan_en_i and test_mode_i held at 0
crossings      10 of 10      270 s   8,926 crossings
frozen         19 of 19      303 s
bench          16 of 16      218 s   read 193.8 MB/s, write 192.7 MB/s
placement      3 of 3        155 s   die 8,340,544 um2
goals          8 of 8        0 s
=============  ============  ======  =================================================

From ``report.json``::

  pass ports : 0 changes
  pass netlist : 0 changes
  pass logic : 0 changes
  pass base_layers : 0 changes
  pass layer/Metal5 : 0 changes
  pass layer/TopVia1 : 0 changes
  fig cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2
  pass nets_rerouted : 2 (at most 2)
  SIGNOFF PARTIAL brg_1_1 (not signed off): 10 passed

The two rerouted nets are VDD and VSS. The signal nets of the two DEF files that frozen wrote are
the same, line for line.

Bad inputs
----------

We moved ``_040109_`` (a ``sg13g2_nand2b_1``) right by three sites (1.44 um) in a copy of 1.1's
database, wrote it as DEF and pointed a copy of the configuration at it. Frozen failed and named
the cell, and the goal's figure ``cells_moved`` came out as 1 (long lines wrapped)::

  FAIL  frozen       17 of 19 items passed, 251 s
          fail placement: 1 changes: _040109_ (was 1206.72 1270.08 R0, is 1208.16 1270.08 R0)
          fail base_layers: 2 changes: _040109_ (sg13g2_nand2b_1 gone from 1206.72 1270.08 R0),
               _040109_ (sg13g2_nand2b_1 new at 1208.16 1270.08 R0)

A second copy froze the three strap layers instead of the ten below them. Frozen found the new
TopVia2 arrays of both rails on each of them, which shows that the layer comparison sees the
straps and why these layers are left out::

  FAIL  frozen       9 of 12 items passed, 237 s
          fail layer/TopMetal1: 2 changes: VDD (strap_via_10000_11250_5_5 new at 334.64 1301.62),
               VSS (strap_via_11520_10000_5_5 new at 1609.76 346.32)

The base-layer comparison
-------------------------

The frozen check reads databases and DEF, never the streamed GDS. The project's comparison read
the GDS layers below Metal1, after the KLayout merge and fill, and compared the two netlists and
the placed components of the two DEF files. The command's verdict now stands wherever both judge
the same thing:

====================================================  ==========================  ===============================
What is compared with 1.0                             Before                      Now
====================================================  ==========================  ===============================
Cells, masters and connections                        ``netlist_compare.py``      frozen netlist, ports, logic
Component places and orientations, fillers included   ``netlist_compare.py``      frozen placement, base_layers
Wires and vias from Metal1 to TopVia1                 not compared                frozen layers
GDS layers below Metal1                               ``base_layers.py``          ``base_layers.py``
====================================================  ==========================  ===============================

``scripts/netlist_compare.py`` is removed. ``scripts/base_layers.py`` stays as it was, since the
stream-out adds shapes that no database holds: the kit's cell layouts, the seal ring and the Activ
and GatPoly fill. Its ``all`` scope also stays, for the comparison of 1.0 and 1.1, rebuilt from a
later commit, with the GDS of their release commits. ``make check-base-layers`` now compares
``build/brg_1_1/final.gds`` with ``build/brg_1_1/release_1_0/final.gds``. A moved cell is now the
command's to find, in frozen and in the drc check's comparison of the GDS with the database, so
the bad input is 1.1's GDS with one more Activ fill square
(``tests/cases/base_layers/add_fill_tile.py``). ``make signoff-1.1`` runs the configuration and
then this comparison.

The check's recipe ran on the same build, with its two release prerequisites taken as made::

  case_added_fill.log: rejected as expected
    Activ.filler           1/22      36362     36363    10 s  DIFFERS: xor 1 polygons, 2.000 um2, at (43.600, 58.400; 44.600, 60.400)
    BASE LAYERS FAIL: 1 layer differs: Activ.filler
  Activ.filler           1/22      36362     36362    12 s  xor 0
  GatPoly.filler         5/22      29359     29359    11 s  xor 0
  compared 20 layers in 247 s, threads=4
  BASE LAYERS PASS

Not run
-------

- Only lock, the logic group, bench, placement and goals ran. The layout, timing and deck checks
  of 1.1 (grid, IR, routing, DRC, LVS and the rest) have not run under this configuration. Their
  latest figures come from the main configuration's run of ``84bd221`` (``runs/signoff.rst``).
- ``make signoff-1.1`` has not run as a whole. Its electrical check will fail on the 16 data pads'
  capacitance, as in every run of the main configuration, because the open item for that miss is
  listed under the main configuration's name only.
- The run's figures were not recorded in ``runs/signoff.csv``.

A run of ``make signoff-1.1``
-----------------------------

``make signoff-1.1`` ran once in the working tree at ``b7cdd9a``, on 1.1 and 1.0 as ``make
release-1.1`` and ``make release-1.0`` had built them from the release 2.0 flow (their GDS equal
those of ``84bd221`` and ``df19ffa``, record *Releases 1.0 and 1.1 rebuilt from release 2.0*).
It was stopped after 47 minutes, while DRC, routing, gatesim and goals were still running, to
free memory for the sign-off runs of release 2.0, and the base-layer comparison after it did not
run. By then lock, size, structure, placement, antenna, equiv, bench, grid, crossings,
parasitics, slack, frozen, corners, rtl, exceptions, clocks, constrained, power, sdc, macros and
ir had passed, and electrical was open on the data pads' listed capacitance alone. The whole
target is still to be run.

A second run started in the working tree at ``406f7b2`` beside the whole sign-off of release 2.0
and its release run. It pushed the machine's memory to its limit, the out-of-memory killer ended
the release run, and the second run was stopped after 38 minutes, with lock, size, structure,
placement, antenna, crossings, grid, frozen and rtl passed, so
that the release run could start again.
