Hoddesdonite-BRG integration notes
==================================

Hoddesdonite-BRG is delivered as a complete chip in IHP SG13G2: the core, the
pad ring, the seal ring and metal fill. It connects a USB 3 device controller
(16-bit slave FIFO, 100 MHz) to a SAS link-layer device (16 bits each way,
50 MHz DDR) and is configured over SPI. The die is 2,888 um square, with 89
pads. The behavior at every pin is specified in *Hoddesdonite-BRG interface*.

Pads
----

The ring holds 75 signal pads, 5 VDD and 5 VSS pads for the core, and 2
IOVDD and 2 IOVSS pads for the ring itself. Every pad cell is 80 um wide and
180 um deep, with a 70 um bond pad outside it. Outputs use the 16 mA driver.

The pad list below is generated from the routed layout and its constraint
views by ``make pad-list``. Pads are numbered counter-clockwise as seen from
above, starting at the north end of the west side, as package pins are
counted. X and Y give the centre of each bond pad in um from the lower left
corner of the die. For a signal pad the supply column names its I/O and core
supplies, and for a supply pad the net that it feeds. The clock column gives
what each pin is timed against in func mode. That is the clock of its input or
output delay, the clock that it carries, the constant that holds it, or the
8 ns bound of an asynchronous pin. The last column gives the scan pins of shift
mode and the value of each mode strap in the three modes.

The floorplan check in CI holds the placed pads to this list and to the pin
sides in *Hoddesdonite-BRG specification*, section Pads, so a pad that has
moved fails it. ``make handoff`` fails while the committed list differs from
the routed layout.

.. include:: pad_list.rst

The 250 um square at the southeast corner of the core is kept free for the
product team's process monitor and fuse bank. It holds no cells and no
routing below TopMetal1, and only the TopMetal1 and TopMetal2 power straps
cross it.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Supply
     - Pads
     - Nominal
     - Use
   * - VDD, VSS
     - 5 and 5
     - 1.2 V
     - Core logic and SRAMs. The SRAM array supply (VDDARRAY) is joined to
       VDD inside the chip
   * - IOVDD, IOVSS
     - 2 and 2
     - 3.3 V
     - Pad ring drivers and receivers

Timing is signed off at 1.08 V and 125 C (slow) and at 1.32 V and -40 C
(fast), with the pad views at 3.0 V and 3.6 V on IOVDD. The core supply pads
are spread over all four sides, and the grid is sized for the IR and EM
limits in *Hoddesdonite-BRG specification*, section Sizes and margins. Each of
the ten core supply pads feeds the core ring through straps of its own on the
top metals, which the power stage draws before placement (record *Supply pad
straps of release 1.1* shows why).

The rows also hold 147,695 decap cells, about 4.6 nF by the
estimated capacitance of each cell. The specification, section Decoupling,
derives a need of 9.74 nF from the charge that the core draws at each clock
edge, and the free rows cannot hold it, so the shortfall of 5.1 nF is an open
item. The budget is a hand derivation.

The hand-off lacks these supply analyses:

- Simultaneous switching on the I/O supply. The two IOVDD and two IOVSS pads
  feed all 43 output and bidirectional pads, which drive 10 pF each. The
  specification gives no package or board model, so no inductance was
  available to judge the bounce against, and it was not analysed.
- Static drop and EM on IOVDD and IOVSS. The checks cover only the core
  rails. The pad ring's I/O buses were not extracted or solved.
- Dynamic drop on the core rails. Only the static drop at 1.25 times the
  workload's power was solved, and the decap budget rests on a hand
  derivation.

Spare cells
-----------

The layout holds 43 groups of spare cells for metal-only fixes, on a 250 um
grid over the standard-cell area. No group stands on the staging island, in
the channels' pin escapes or in the reserved square. Each group holds two
scan flip-flops with reset (``sg13g2_sdfrbp_1``), a clock gate
(``sg13g2_slgcp_1``), two each of ``nand2``, ``nor2``, ``inv`` and ``buf``,
one each of ``mux2``, ``xor2``, ``a21oi`` and ``o21ai``, and a spare
``sg13g2_tiehi`` and ``sg13g2_tielo`` with open outputs. Every input is held
low by one of the group's six tie-low cells, at most eight inputs on a tie and
the three clock pins on a tie of their own, and every output is open. The
flip-flops are in reset, off the clock trees and out of the scan chains.

Cells are named ``spare_<group>_<kind>_<n>``, their ties
``spare_<group>_tiedown_<n>`` and ``spare_<group>_tiedown_clock``, and the tie
nets ``spare_<group>_tie_<n>`` and ``spare_<group>_tie_clock``, so an ECO finds
them with ``get_cells spare_*``. A fix moves the inputs it needs off their tie
net, which leaves the others tied. The cells are fixed and ``dont_touch`` in
the database, so an ECO script must lift that on the cells it uses.

The routed ECO stage keeps the decaps fixed. Where a new cell lands on decaps,
the stage removes them and reports how many. It also holds the clock cells
firm while its repairs and the legalizer run, and keeps the wires of the clock
nets that its edits leave alone under ``dont_touch`` while it routes, so that
no clock net is routed again round the new cells. ``make check-eco-spares`` and
``make check-eco-decaps`` run the stage on a spare group rewired onto one tie
and on a buffer placed over a decap, and check that the touched nets are routed
to every pin. They serve as a starting point for the next ECO's script.

The table is generated from the routed database by ``make spare-list``, and
``make handoff`` fails while it differs from the layout. The place is the
centre of the group's cells in die coordinates, and the last column names the
cells that an ECO has taken.

.. include:: spare_cells.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 28 40

   * - Pin
     - Frequency
     - Source
     - Notes
   * - ``core_clk_i``
     - 120 MHz
     - Board oscillator
     - Runs the core. Must run during every reset
   * - ``usb_clk_i``
     - 100 MHz
     - USB controller
     - Returned to the controller on ``usb_clk_o``
   * - ``sas_clk_i``
     - 50 MHz
     - Link-layer device
     - Both edges carry data, so the budgets assume a 50% duty cycle.
       Returned on ``sas_tx_clk_o``
   * - ``spi_sck_i``
     - up to 10 MHz
     - SPI master
     - Oversampled by core_clk, not a clock inside the chip

The three clocks are asynchronous to each other, and no phase relation is
needed. The board must keep the external delays and the 10 pF loads given in
*Hoddesdonite-BRG interface*, section Pins. Each forwarded clock leaves
through the same pad type as its data, so the controller and the link-layer
device capture against ``usb_clk_o`` and ``sas_tx_clk_o``.

Note that the output pads' Liberty views limit their pad pin to 2.1 pF, below
the 10 pF board load. The outputs are timed within the range of the pads'
delay tables instead, which reach 15 pF.

Reset and start-up
------------------

The bridge starts with every address register at 0. A drive's RESPONSE is
accepted only when its header carries OWN_ADDR and that drive's TARGET_ADDR,
so nexus recovery must run with the programmed addresses. In release 2.0
recovery runs at once after ``rst_n_i`` is released, with addresses of 0, and
cannot complete, so software reruns it with a SAS soft reset. From release 2.1
the first recovery waits until software sets SAS_START (CONTROL bit 3), and
nothing is sent to the drives until then. A SAS_RESET or CORE_RESET write also
sets the bit, so the sequence of 2.0 works on later releases unchanged.

Every release reads ID as 42524701h, so software that must tell 2.0 from later
releases writes 8h to CONTROL and reads bit 3 back. Release 2.0 ignores the
bit and reads it as 0.

Sequence of release 2.0, which also serves later releases:

#. Start all three clocks, with ``test_mode_i``, ``scan_en_i`` and
   ``bist_mode_i`` low.
#. Hold ``rst_n_i`` low for at least 6.0 us, then release it.
#. Read ID over SPI and check that it is 42524701h.
#. Write OWN_ADDR and TARGET_ADDR0 to TARGET_ADDR7 with the hashed SAS
   addresses of the bridge and the eight drives.
#. Write 2h to CONTROL (SAS_RESET). After 1,024 core cycles (8.53 us) the
   bridge sends CLEAR and I_T NEXUS RESET to every drive with the new
   addresses.
#. Read STATUS until bits [15:8] are 0, which shows that every drive has
   answered.

Probing sequence, for software that runs on every release:

#. Do steps 1 to 4 above.
#. Write 8h to CONTROL (SAS_START) and read CONTROL.
#. If bit 3 reads 1, the part is release 2.1 or later and recovery has started with
   the new addresses. If it reads 0, the part is release 2.0, and software
   writes 2h to CONTROL (SAS_RESET) as in step 5 above.
#. Read STATUS until bits [15:8] are 0.

From release 2.1, commands sent before SAS_START is set are accepted and wait
in their slots, and go out once the recovery of their drive ends. On release
2.0 the host should not send commands before the SAS_RESET has started,
because that soft reset ends every command outstanding at that time without
status. Commands sent while recovery runs are accepted and wait for their
drive's recovery. SAS_START stays set until ``rst_n_i``, so a later soft
reset runs recovery at once on every release.

A soft reset of one side (USB_RESET or SAS_RESET) can be used at any time to
recover a hung port. Its effect on outstanding commands is given in
*Hoddesdonite-BRG interface*, section Resets.

Memory BIST
-----------

#. Run the clocks at their functional frequencies, since the test runs at
   core speed.
#. Set ``bist_mode_i`` high, with ``test_mode_i`` low.
#. Hold ``rst_n_i`` low for at least 6.0 us and release it with
   ``bist_mode_i`` still high.
#. The BIST runs March C- once on all 11 SRAMs side by side, 10 operations on
   each of 512 addresses, one per core cycle. It ends about 5,140 core cycles
   (43 us) after the release.
#. Read the BIST register over SPI until bit 0 (done) is 1. Bit 1 is set if
   any SRAM failed, and bits [26:16] name the SRAMs that failed.
#. Set ``bist_mode_i`` low and reset the chip again for functional use. The
   result is held until that reset.

While ``bist_mode_i`` is high the USB and SAS ports stay closed and SPI
works.

Scan
----

Scan is full, in 8 chains, and each chain lies in one clock domain. Test mode
is ``test_mode_i`` = 1. In test mode every reset synchronizer is bypassed, so
``rst_n_i`` resets each domain directly, and the clock gates are forced open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - Shift
     - ``scan_en_i`` = 1, all three clock pads at 25 MHz (40 ns)
   * - Capture
     - ``scan_en_i`` = 0
   * - Scan-in of chain *k*
     - ``usb_dq_io[k]``, *k* = 0 to 7
   * - Scan-out of chain *k*
     - ``usb_dq_io[8 + k]``
   * - Port budgets in shift
     - 10 ns in and out on the 40 ns clock

In test mode ``brg_chip`` forces ``usb_dq_io[7:0]`` to inputs and
``usb_dq_io[15:8]`` to outputs, whatever the core drives. The other USB
outputs are not defined in test mode. The chain lengths come with the
sign-off netlist.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the final
routed database of the flow, and runs the flow first where that database is
missing or older than its sources. Each view is then read back by the open
tool that reads it next. KLayout opens the GDS, and OpenROAD reads the LEF,
links both netlists and reads each Liberty, SPEF and SDC file onto the linked
netlist. The target fails on a view that is missing, empty or unreadable, and
it first shows the check rejecting a bad view of each kind
(``make check-view-faults``). Once every view has passed, ``SHA256SUMS`` lists
them.

.. list-table::
   :header-rows: 1
   :widths: 12 26 44 18

   * - View
     - File
     - Contents
     - Corner or mode
   * - GDS
     - ``brg_chip.gds``
     - The full chip with pad ring, bond pads, seal ring and fill, a copy of
       the GDS that sign-off's DRC and LVS read
     -
   * - LEF
     - ``brg_chip.lef``
     - Abstract of the chip: the 2,888 um die, the 79 pins by name on
       TopMetal2 over their bond pads, and blockages
     -
   * - Liberty
     - ``brg_chip_<corner>.lib``
     - Timing model of ``brg_chip`` from the sign-off netlist and that
       corner's SPEF
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C, func mode
   * - Netlist
     - ``brg_chip.v``, ``brg_chip_pg.v``
     - The sign-off netlist as LVS and gate-level simulation read it, with
       scan stitched, and a copy with supply connections
     -
   * - SPEF
     - ``brg_chip_<corner>.spef``
     - Parasitics of the routed chip at each corner's RC
     - max, nominal and min RC
   * - SDC
     - ``brg_chip_<mode>.sdc``
     - Constraints of each mode as the timer holds them on the routed netlist
     - func, shift, bist
   * - Pad list
     - ``pad_list.rst``
     - The pad list of section Pads, written from the routed layout
     -
   * - Spare list
     - ``spare_cells.rst``
     - The spare groups of section Spare cells, written from the routed
       database
     -

The IR drop and EM reports at 1.25 times the workload's power, with a map of
each rail's drop, are written into ``build/handoff/power`` by
``make power-reports``. They scale the grid solution of a sign-off run
(``build/signoff/brg`` after ``make signoff``), so they are not part of
``make handoff``, which needs no sign-off run. Their figures and the maps are
in the run record IR and EM at 1.25 times the workload's power.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

The netlist is the flow's ``final.v``, which leaves out the pad corners, pad
fillers, bond pads and filler cells. The copy with supplies has the same cells
and the ports VDD, VSS, IOVDD and IOVSS, and is linked against the kit's LEF
views, where every supply pin is found connected.

The LEF is the router's abstract with every occupied layer blocked. Metal1 to
TopMetal1 are blocked over the whole die and TopMetal2 inside the seal ring.
The signal pins and the five VDD, five VSS, two IOVDD and two IOVSS pin shapes
lie on TopMetal2 over the bond pads.

The parasitics come from one extraction of the final database with the kit's
rules file and the cut resistances that sign-off sets (Cont 22 ohm, Via1 to
Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). As in sign-off's own files, the
corners differ only in the SPEF's capacitance unit, which is 1.12 pF at the
slow corner (max RC), 1 pF at the typical and 0.88 pF at the fast corner (min
RC).

Each mode's SDC is written by the timer after it has read that mode's
constraint file (``constraints/brg_<mode>.sdc``) on the routed netlist with
propagated clocks and the slow parasitics. We write it this way rather than
copy the ``effective.sdc`` that sign-off writes, because make can then rebuild
it from the final database without a sign-off run. On the layout of the last
sign-off run, each view held the same statements as sign-off's own, except the
board load, which sign-off writes in fF and the views in pF.

Each corner's Liberty model is written in a session of its own, with only that
corner's Liberty views loaded, because with several corners in one session the
fast model takes the slow corner's clock-to-output. The sessions read the
sign-off netlist rather than the database. The database keeps the router's own
estimate of sign-off timing, under which the router read 10.91 ns late and
7.93 ns early from the falling sas_clk edge to ``sas_tx_d_o[0]`` at 7 pF, where
OpenSTA read 9.64 and 8.65 ns on the same netlist and parasitics. The functional constraints are read
without their three ``set_driving_cell`` lines, because the model would count
each driving cell into every arc from its port. The level above brings its own
drivers.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models hold func mode alone, with ``test_mode_i``, ``scan_en_i``
and ``bist_mode_i`` held at 0, so those three pins have no arcs. The model
writer leaves out path exceptions with ``-through`` or ``-to``, so the
waived hold check of the data pads' enable and the 8 ns bound on
``spi_miso_o`` are missing, and the model may be tighter than the chip.

The setup and hold checks at the model's inputs include the chip's own 5%
OCV, while its delay arcs do not, so the level above derates the arcs as it
derates any cell. On the layout of ``b12f4f8`` we compared the slow model with flat timing of the netlist in
OpenSTA once, outside make, with the 5% derates at the level above, without driving
cells or input transitions on either side, and with 7 pF on the two outputs of
the table. The slacks at
``usb_dq_io[3]`` and ``sas_rx_d_i[5]`` agreed within 1 ps. Outputs timed
against a forwarded clock lose the credit for the clock path that launch and
capture share inside the chip, so the model reads them pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port, slow corner
     - Setup, model (ns)
     - Setup, flat (ns)
     - Hold, model (ns)
     - Hold, flat (ns)
   * - ``usb_dq_io[3]``, input
     - 2.344
     - 2.344
     - 1.476
     - 1.476
   * - ``sas_rx_d_i[5]``
     - 2.596
     - 2.596
     - 1.202
     - 1.203
   * - ``sas_tx_d_o[0]``
     - 2.693
     - 2.773
     - 0.721
     - 1.110
   * - ``usb_rd_n_o``
     - 1.936
     - 2.094
     - 1.281
     - 1.435

Without derates the model's output arcs agreed with flat timing within 9 ps.
The typical and fast models were not compared.

The SPEF files leave out the 75 port nets. Their pad pins abut the bond pads
and have no wires, and the router's extraction lumps each bond pad's metal
(about 1.6 pF) on its port net, which sign-off's extraction does not count. The
extraction is the router's, not the one that sign-off runs. On the layout of
``b12f4f8`` both held the same 68,461 nets, and the router's had 3.2%
more capacitance in total, with the median net 3.0% higher, 5% of the nets
more than 2% lower and 5% more than 10% higher. Resistance agreed within 0.5%.

Every figure of the models that rests on an SRAM's timing is an estimate, as
*Hoddesdonite-BRG specification*, section Memories, says of the kit's SRAM
views. The fast model uses the SRAM views at -55 C. The LEF's blockage on
TopMetal2 also covers the bond pads, so its pins can be reached only by
bonding.

Open items
----------

The views above are built from the layout of release 2.5, which the whole ``make signoff`` of
its commit checked. Release 2.5 is a new layout from synthesis on the outline, pads and macro
placement of the earlier releases, with the core ring's two lines 5 um apart. The design is not signed off, for two reasons:

- The data pads carry 10.29 pF, the 10 pF board load and the 16 mA pad's own input, against delay
  tables that end at 10 pF. No bidirectional pad of the PDK has longer tables, and the 16 mA pad is
  the one with the smallest load that meets the 5.0 ns output budget.
- The decaps hold about 4.6 nF against the 9.74 nF that *Hoddesdonite-BRG specification*,
  section Decoupling, derives. The free rows cannot hold more, and dynamic drop has not been
  simulated, so the droop at the clock edge is not known.

The release check, ``signoff run --release``, fails while those rows stand. Its runs on releases
1.0, 1.1 and 2.0 are recorded with the sign-off runs, and it has not been run on 2.1 to 2.5.
The state of each check is kept in the repository's run records.
