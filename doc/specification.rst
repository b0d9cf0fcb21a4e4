Hoddesdonite-BRG specification
==============================

Hoddesdonite-BRG bridges USB Attached SCSI (UAS) to the Serial SCSI Protocol
(SSP) of SAS. It sits between an external USB 3 device controller, which it
drives as the master of a 16-bit slave FIFO, and an external SAS link-layer
device whose wide port reaches up to eight drives through an expander. The host
sees one UAS device with eight logical units, and logical unit *t* is drive
*t*. The core runs at 120 MHz and moves one 32-bit word per cycle in each
direction.

The chip is built in IHP SG13G2 on Metal1 to TopMetal2 as one flat level named
``brg``. The top module ``brg_chip`` holds the pad ring and the test-mode
multiplexers on the USB data pads, and instantiates ``brg_core``. We keep the
level flat because about 31,000 cells and 11 SRAMs lay out in minutes, and a
partition boundary would add port budgets and abstract views without saving
run time.

The behavior at the pins and registers is specified in *Hoddesdonite-BRG
interface*, and the signals between the units in *Hoddesdonite-BRG
microarchitecture*.

Data flow
---------

The USB controller holds four pipes, which the bridge selects with
``usb_addr_o``. Pipe 0 carries Command and Task Management IUs from the host,
pipe 1 carries every IU to the host (Sense, Response, Read Ready and Write
Ready), pipe 2 carries data-in and pipe 3 data-out. Each pipe has its own
crossing FIFO in ``usb_cdc``, so a pipe never waits behind another pipe's
words. On the SAS side there is one crossing FIFO each way in ``sas_cdc``, and
frames of all eight targets share it.

Commands
~~~~~~~~

``uas_rx`` decodes a Command IU and hands it to ``tag_xlate``. The tag CAM is
searched for an outstanding command with the same UAS tag, and a free slot and
the lowest free SAS tag of the addressed target are taken. The nexus entry
(UAS tag, slot, direction, task attribute) and the offset entry (next offset,
open window) are written at address ``{target[2:0], sas_tag[4:0]}``, which
gives 32 command tags per target and 256 entries in each table. ``ssp_tx``
then sends the COMMAND frame. A command that finds no free slot or tag is
answered at once with status TASK SET FULL, so the command pipe never stalls
on resources.

A command that can move data to the host is a data-in candidate. At most one
candidate per target is issued at a time. A further candidate for that target
waits in its slot with its CDB in a record of ``u_sense``, and its COMMAND
frame goes out after the issued one's RESPONSE. This keeps two reads of one
drive from competing for the data-in slots (case R3 of *Hoddesdonite-BRG
design review*).

Writes
~~~~~~

Take a 128 KB write to drive 2 whose drive asks for the data in two windows
of 64 KB. The first XFER_RDY (offset 0, length 64 KB) is checked by ``ssp_rx``,
looked up in the nexus and offset tables, and marked pending in ``rdy_sched``
(one bit per slot). As soon as the data-out pipe is unbound and the status
pipe idle, ``rdy_sched`` binds the data-out pipe to this command and ``uas_tx``
sends the Write Ready IU. This is the design's latency-critical path, and its
bound is derived under Sizes and margins.

The host answers one Write Ready with the whole 128 KB. ``usb_port`` reads pipe
3 only while the data-out FIFO has room for the words in flight, and
``uas_rx`` takes words from that FIFO only against the open window and a free
data-out staging slot. Each filled slot leaves as a DATA frame of up to 1,024
bytes with the command's SAS tag and offset. After 64 KB the window is closed
and the data-out path waits. The second XFER_RDY (offset 64 KB) only opens a
further window, because the host has already been told to send everything.

The binding ends with the drive's RESPONSE, whatever length has passed. The
bridge strobes the data-out pktend, which ends the host's transfer and makes
the controller discard any words that the drive did not ask for. It then
discards whatever of the command is left in ``usb_cdc`` and in staging, sends
the Sense IU and frees the pipe. The next Write Ready goes out only after
this, so no word of one write can be sent under another command's tag.

Reads
~~~~~

The link-layer device delivers a target's DATA frame only against a GRANT
that the bridge has sent for that target, and the bridge grants only when it
has reserved a data-in slot for the frame. A frame therefore always finds
room, and the single receive path never stalls behind a full staging buffer.
The eight data-in slots are shared as follows:

* the read that holds the data-in pipe may use every slot not granted to or
  held by another target
* every other target may hold at most one granted or staged slot
* all other targets together may hold at most six

The bound read therefore always has at least two slots. When a read's first
frame is staged, and the data-in pipe is unbound and the status pipe idle,
``rdy_sched`` binds the data-in pipe and ``uas_tx`` sends Read Ready, then
streams the command's staged frames in offset order. After the read's
RESPONSE, any unused grants of that target are cancelled with CLEAR and their
slots returned. The CLEAR is also sent when a discarded frame gave back a
slot of that target during the read, since the device may still hold the
slot's grant. Once the last staged frame has streamed, the bridge strobes
pktend on pipe 2, which commits a short last packet, and sends the Sense IU.

Status and freeing
~~~~~~~~~~~~~~~~~~

A RESPONSE frame puts the slot into the status-pending state. Sense data goes
into one of 32 records of 32 bytes in ``u_sense``, while GOOD and any other
status without data is kept in the slot entry. At most 16 records hold waiting
CDBs, so sense data always finds a record in the end. The Sense IU goes out
only after the command's last data-in word, and the slot, the CAM entry, the
SAS tag and the record are freed when the IU's last word enters ``usb_cdc``.

Task management
~~~~~~~~~~~~~~~

Each target has two task management tags outside the 5-bit command tag
space, 32 for ABORT TASK and 33 for I_T NEXUS RESET, with its own entry, so an ABORT TASK can be sent even when all 32
command tags of the target are in use. An aborted command's slot is marked
aborting. Its pending XFER_RDY and any binding are dropped (a bound write is
ended with the data-out pktend and purge described above), its staged frames
are purged, and its incoming frames are discarded. The slot is freed by the
RESPONSE to the TASK frame.

Units
-----

Every unit is one module in its own file. Cell counts are estimates, to be
replaced by the figures of the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 12 10 46 14 8

   * - Unit
     - Clock
     - Function
     - SRAMs
     - Cells
   * - ``usb_port``
     - usb
     - Slave-FIFO master, pipe selection, flags, 16/32-bit packing, pad
       direction, data-out pktend
     -
     - 1,500
   * - ``usb_cdc``
     - usb, core
     - Crossing FIFO per pipe (command and data-out in, status and data-in
       out), flush and close handshakes
     -
     - 2,000
   * - ``uas_rx``
     - core
     - Command and Task Management IU decode, data-out stream against the
       window and staging slots
     -
     - 1,500
   * - ``uas_tx``
     - core
     - Sense, Response, Read Ready and Write Ready IUs, data-in stream
     -
     - 1,200
   * - ``tag_xlate``
     - core
     - Tag CAM, slot table and states, SAS tag allocation, task management,
       nexus recovery, lookup pipeline, data-in slot reservation and grants
     - ``u_nexus``, ``u_offset``
     - 7,000
   * - ``rdy_sched``
     - core
     - Pending XFER_RDY bit per slot, data-out and data-in pipe binding,
       status pipe arbitration
     -
     - 1,500
   * - ``ssp_tx``
     - core
     - COMMAND, TASK and DATA frames, GRANT and CLEAR items, headers,
       parallel CRC-32
     -
     - 2,500
   * - ``ssp_rx``
     - core
     - XFER_RDY, DATA and RESPONSE frames, header checks, parallel CRC-32
     -
     - 2,500
   * - ``stage_buf``
     - core
     - Data-out and data-in slots, data-out slot pool, ``u_sense`` access
       and record pool
     - ``u_dout0`` to ``u_dout3``, ``u_din0`` to ``u_din3``, ``u_sense``
     - 2,500
   * - ``sas_port``
     - sas
     - DDR capture and launch, flow control
     -
     - 1,000
   * - ``sas_cdc``
     - sas, core
     - One 16-entry crossing FIFO each way (32 data bits, 2 control bits)
     -
     - 1,800
   * - ``spi_regs``
     - core
     - SPI slave oversampled by core_clk, registers, soft reset requests,
       counters
     -
     - 2,000
   * - ``mbist``
     - core
     - March C- on all 11 SRAMs through their BIST ports
     -
     - 2,500
   * - ``rst_ctl`` and wrappers
     - all
     - Reset control and synchronizers, clock gates, bit synchronizers, SRAM
       wrappers
     -
     - 500

That is about 29,500 cells after synthesis and 31,000 once scan, the clock
trees and repair are in. The specification's limits hold the synthesized
netlist to at most 62,000 cells, twice that estimate. The sizing parameter is
``SLOTS``, the number of outstanding command slots. The plan counted 64, the
architects accept 48 to 96, and the design is built at 48, the smallest
allowed setting. Each slot costs about 100 cells in the CAM and the slot
table, so 48 slots save about 1,600 cells against 64.

The design is larger than that estimate, and its measured size is the planned
size from here on. Synthesis gives 49,498 cells at 48 slots, and the routed
layout holds 67,662 standard cells without fill, with the clock trees, the
repair and hold buffers, ties and antenna diodes. The estimate counted 3,800
cells for the six crossing FIFOs and their handshakes, but each FIFO keeps its
16 words in flip-flops. One 34-bit FIFO synthesized alone has 2,459 cells, 590
of them flip-flops, so the six take about 14,000 cells. The per-slot tables of
``tag_xlate`` and ``rdy_sched`` are also held in flip-flops and make part of
the rest, which was not measured module by module. No logic was added or
removed for the size.

Memories
--------

All SRAMs run on core_clk with ``A_DLY`` and ``B_DLY`` tied to 1, and each
sits behind a wrapper per macro type. The wrapper drives every ``*_BIST_CLK``
pin from the same net as the functional ``*_CLK`` pin, because the Liberty
views time ``DOUT`` from the functional clock pin only. It also asserts the
datasheet's rule that ``MEN`` and ``BIST_MEN`` are low for one cycle on either
side of a ``BIST_EN`` change. Read data is captured in flops at the macro's
pin edge with no logic in front of them, so a request in cycle *c* gives data
in cycle *c* + 2.

.. list-table::
   :header-rows: 1
   :widths: 16 36 18 30

   * - Instance
     - Macro
     - Size (um)
     - Content
   * - ``u_nexus``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - I_T_L_Q nexus (UAS tag, slot, direction, task attribute)
   * - ``u_offset``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - Next transfer offset and open XFER_RDY window
   * - ``u_sense``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 32 records of 32 bytes, for sense data or a waiting CDB
   * - ``u_dout0`` to ``u_dout3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Data-out slots, two of 1,024 bytes each (port A writes, port B reads)
   * - ``u_din0`` to ``u_din3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Data-in slots, as above

The 2P macro has no conflict handling between its ports. A slot is written
and read at different times (it is read only once its frame is complete), so
the two ports never meet on one address.

The SRAM timing and power figures in this document come from the kit's
Liberty views of the macros. Their fast view is at 1.32 V and -55 C, not at
the -40 C of the standard cells, and several of their internal power entries
are zero, so every figure that rests on them is an estimate until sign-off
timing and power confirm it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - SDC name
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ns)
   * - ``core_clk``
     - ``core_clk_i``
     - 8.333
     - 0.25 / 0.05
   * - ``usb_clk``
     - ``usb_clk_i``, from the USB controller
     - 10.0
     - 0.30 / 0.05
   * - ``usb_clk_fwd``
     - generated on ``usb_clk_o``
     - 10.0
     - 0.30 / 0.05
   * - ``sas_clk``
     - ``sas_clk_i``, from the link-layer device
     - 20.0, both edges used
     - 0.40 / 0.05
   * - ``sas_clk_fwd``
     - generated on ``sas_tx_clk_o``
     - 20.0, both edges used
     - 0.40 / 0.05

Both interfaces are source-synchronous in each direction. Inputs are timed
against the clock that enters with them, and outputs against the forwarded
copy that leaves with them through the same pad type as the data. Any other
generated clock is named with its master's name as a prefix. The three clocks
are asynchronous to each other. They meet only in ``usb_cdc``, ``sas_cdc``,
the reset synchronizers, the mode synchronizers and the SPI synchronizers,
and each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
8.0 ns at most. SPI is not a clock, because ``spi_regs`` oversamples it with
core_clk.

The core_clk insertion delay from the pad is at most 3.5 ns. Its trunk, from
the pad to the last shared buffer level, is routed at least twice the minimum
width of its layer (0.40 um on Metal4). ``sas_clk_i`` enters on the north
while SAS receive data enters on the south, so the sas tree spans the die.

Resets
------

``rst_n_i`` is asynchronous and active low. Its assertion acts at once, and
its release is synchronized in each clock domain by two stages. Three bits of
the CONTROL register start a soft reset of the usb, sas or core side. The
reset groups are:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Group
     - Contains
     - Reset by
   * - usb
     - ``usb_port``, usb side of ``usb_cdc``
     - ``rst_n_i``, USB_RESET, CORE_RESET
   * - core-usb
     - core side of ``usb_cdc``, ``uas_rx``, ``uas_tx``
     - ``rst_n_i``, USB_RESET, CORE_RESET
   * - sas
     - ``sas_port``, sas side of ``sas_cdc``
     - ``rst_n_i``, SAS_RESET, CORE_RESET
   * - core-sas
     - core side of ``sas_cdc``, ``ssp_tx``, ``ssp_rx``
     - ``rst_n_i``, SAS_RESET, CORE_RESET
   * - command
     - ``tag_xlate`` with ``rdy_sched``, ``stage_buf``, ``mbist``
     - ``rst_n_i``, CORE_RESET
   * - SPI
     - ``spi_regs``
     - ``rst_n_i``
   * - reset control
     - ``rst_ctl``
     - ``rst_n_i``

A port side is always reset together with the core units that face it and
both sides of its crossing FIFOs, so no partial IU or frame survives on
either side of a crossing. A core reset therefore resets every crossing FIFO
on both sides. After every reset the bridge runs nexus recovery. It sends
CLEAR and then I_T NEXUS RESET to each target before it sends any command to
that target, so no grant left in the link-layer device and no SAS tag left
open at a drive can meet a new command. These rules come from cases L4, R5
and R6 of *Hoddesdonite-BRG design review*. The effect
of each reset on outstanding commands, and its minimum length, are given in
*Hoddesdonite-BRG interface*, section Resets. The lengths are derived below.

From release 2.1, SAS_START, bit 3 of CONTROL, in ``spi_regs``, holds the
first recovery. Only
``rst_n_i`` clears it, and a write of 1 to it, to SAS_RESET or to CORE_RESET
sets it. While it is clear, ``tag_xlate`` loads no frame for ``ssp_tx``, so
nexus recovery waits before its first CLEAR with every target in recovery,
and new commands wait in their slots. Since no command has gone out, no
data-in slot is granted either.

In test mode every reset synchronizer is bypassed and each domain's reset is
``rst_n_i`` itself.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Mode
     - ``test_mode_i``
     - ``scan_en_i``
     - ``bist_mode_i``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - as in the clock table
   * - shift
     - 1
     - 1
     - 0
     - all three clock pads at 40 ns (25 MHz)
   * - bist
     - 0
     - 0
     - 1
     - as in func, with ``mbist`` running at speed after reset

Scan is full, in 8 chains, each within one clock domain. In test mode
``usb_dq_io[7:0]`` carry scan-in and ``usb_dq_io[15:8]`` scan-out, through 16
multiplexers in ``brg_chip``. Clock gates use one wrapper around
``sg13g2_slgcp_1``, placed on register banks with a common enable and on idle
units, and ``test_mode_i`` forces them open. The BIST result (done, and a fail
bit per SRAM) is read over SPI.

Pads
----

The die is square with 89 pads: 75 signal pads, 5 VDD and 5 VSS pads for the
core, and 2 IOVDD and 2 IOVSS pads for the pad ring. Outputs use
``sg13g2_IOPadOut16mA``, the USB data pins ``sg13g2_IOPadInOut16mA`` and
inputs ``sg13g2_IOPadIn``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Side
     - Signals
     - Supplies
   * - north (24)
     - USB flags, address and strobes, both USB clocks, ``core_clk_i``,
       ``rst_n_i``, SPI, mode pins, ``sas_clk_i``
     - VDD and VSS beside ``core_clk_i``
   * - west (22)
     - ``usb_dq_io[15:0]``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
   * - east (23)
     - ``sas_tx_clk_o`` in mid-group, ``sas_tx_d_o[15:0]``,
       ``sas_tx_ctl_o``, ``sas_tx_rdy_i``
     - VDD, VSS, IOVDD, IOVSS
   * - south (20)
     - ``sas_rx_d_i[15:0]``, ``sas_rx_ctl_i``, ``sas_rx_rdy_o``
     - VDD, VSS

The pin order on each side is listed in *Hoddesdonite-BRG integration notes*.

Floorplan
---------

The floorplan follows the data flow. USB logic lies on the west between the
pads and the staging banks, SAS transmit logic on the east, SAS receive logic
on the south, and the command logic with its three 1P macros along the north.

.. code-block:: text

    N  [u_sense][u_offset]  gap for clock pads  [u_nexus]      (pins down)
       uas_tx rdy_sched   tag_xlate CAM  spi_regs mbist rst_ctl
    W  usb_port  [u_dout0][u_dout1]  R0, pins down         ssp_tx     E
       usb_cdc   ==== channel AB: data-out bank control ====  sas_cdc
       uas_rx    [u_dout2][u_dout3]  MX, pins up            sas_port tx
                 [u_din0 ][u_din1 ]  R0, pins down
                 ==== channel CD: data-in bank control =====  ssp_rx
                 [u_din2 ][u_din3 ]  MX, pins up
    S            sas_port rx, sas_cdc rx               [keep-out 250x250]

The eight 2P banks form a central island of four rows. Each pair of rows
faces the other across an 80 um channel that runs west to east, and the two
columns are 40 um apart. Data-out enters channel AB from the USB side and
leaves at its east end for ``ssp_tx``. Data-in enters channel CD at its east
end from ``ssp_rx`` and leaves at its west end for the USB side.

The three 1P macros stand on the north core edge with their pins down, in the
order ``u_sense``, ``u_offset``, gap, ``u_nexus``. The gap lies under the
clock pads and above the island's column gap, so the core_clk trunk enters
without crossing an SRAM and runs south in the column gap on Metal4 to both
channels.

The 250 um square in the southeast core corner is kept for a process monitor
and fuse bank. It has a hard placement blockage and routing blockages on
Metal1 to Metal5 and their vias, so only TopMetal1 and TopMetal2 straps cross
it.

Power grid
----------

The grid is a core ring and a mesh on TopMetal1 (vertical) and TopMetal2
(horizontal), fed by the ten core supply pads, with Metal1 followpins in the
rows. The ring's VDD and VSS lines are 10 um wide and stand 5 um apart, 4 um
outside the core: on its north and south sides they lie on TopMetal2, whose
rule TM2.bR asks 5 um of space beside a line wider than 5 um over a parallel
run of more than 50 um. For the same rule, signals stay below TopMetal2.

Metal5 straps cross each SRAM to its Metal4 power pins, and ``VDDARRAY``
joins VDD. The staging SRAMs block Metal1 to Metal4, so over
them the grid, the pin escapes and the clock trunks compete for Metal5 and
the top metals. The pin escapes therefore go into the channels, the Metal5
straps cover only the SRAMs' power pins, and the clock trunks run in the
column gap on Metal4.

The grid is sized for the IR and EM limits derived below. The EM check reads
the technology LEF and applies the 60% derating once.

Sizes and margins
-----------------

Die and core
~~~~~~~~~~~~

Utilization is counted as cell and macro area over the core area less the
keep-out, and starts at 52%. The outline was fixed at RTL freeze from the scan
netlist, which is the synthesized netlist with every flip-flop counted at the
area of the scan twin that replaces it. The floorplan stage computes it and
prints the figures (``1_floorplan.log``).

The plan estimated 0.75 mm2 of cells for about 31,000 placed cells. The scan
netlist of the frozen RTL has 49,505 cells, 10,132 of them flip-flops, and
1,007,816 um2 of cell area. With the ready pins timed on the rising edge only,
synthesis gives 49,498 cells, and the layout of commit ``b12f4f8`` places
67,662 standard cells without fill. The difference from the estimate is
explained in section Units. The specification's limits hold the synthesized
netlist to 62,000 cells and the die to 8,341,000 um2. The macro area comes from the LEF sizes in the
memory table:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Area each (um2)
     - Area (um2)
   * - ``u_nexus``, 784.48 x 118.78
     - 93,181
     - 93,181
   * - ``u_offset``, 596.48 x 118.78
     - 70,850
     - 70,850
   * - ``u_sense``, 416.64 x 118.78
     - 49,488
     - 49,488
   * - 8 banks, 685.49 x 219.77
     - 150,650
     - 1,205,201
   * - Total
     -
     - 1,418,720

The core area is then

    (1.008 + 1.419) mm2 / 0.52 + 0.25 mm x 0.25 mm = 4.667 + 0.063 = 4.730 mm2,

so the core side is 2,174.6 um. It is wider than the north row of 1P macros
and their 200 um gap (1,997.6 um), so the area decides. Rounded up to whole
sites and rows, the core is 2,174.88 um by 2,177.28 um. Its edge lies about
356 um inside the die edge: 70 um of seal ring offset, a 70 um bond pad, the
180 um pad and a 35 um core ring, plus the rounding to the site grid. The die
is 2,888 um square, with the core at (356.64, 355.32) um.

The central island is 2 x 685.49 + 40 = 1,411 um wide and 4 x 219.77 + 2 x 80
+ 20 = 1,059 um high, with 20 um between the data-out and data-in pairs,
whose pins face away from that gap. It spans core x 499 to 1,910 um. On the
north edge ``u_sense`` takes core x 0 to 417 um, ``u_offset`` 5 um further
east takes 422 to 1,018 um, and ``u_nexus`` takes 1,390 to 2,175 um, which
leaves the gap from 1,018 to 1,390 um. The island's column gap lies at core x
1,184 to 1,224 um, under that gap.

Pad pitch
~~~~~~~~~

Each side has 2,888 - 2 x (70 + 70 + 180) = 2,248 um of pad row between the
180 um corner cells. The pads are 80 um wide.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Side
     - Pads
     - Pitch if spread evenly (um)
     - Filler left (um)
   * - north
     - 24
     - 93.7
     - 328
   * - west
     - 22
     - 102.2
     - 488
   * - east
     - 23
     - 97.7
     - 408
   * - south
     - 20
     - 112.4
     - 648

On the north ``core_clk_i`` is the fourteenth pad from the west. At an even
pitch its centre lies at die x 320 + 13.5 x 93.67 = 1,585 um, which is core x
1,228 um and inside the macro gap.

SRAM read margin
~~~~~~~~~~~~~~~~

A read leaves the period, less the setup uncertainty and the macro's
clock-to-output with 5% late derate, for the ``DOUT`` wire and the capture
flop's setup. The clock-to-output figures are the slow view's at a 0.19 ns
clock slew and a 5 fF load (the smallest-slew figures are 6.56 ns for the 2P
macro and 5.13 to 5.26 ns for the 1P macros). They are estimates, as noted
under Memories.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Macro
     - Clock to DOUT (ns)
     - Margin (ns)
   * - RM_IHPSG13_2P_512x32
     - 6.62
     - 8.333 - 0.25 - 6.62 x 1.05 = 1.13
   * - RM_IHPSG13_1P_256x64
     - 5.23
     - 8.333 - 0.25 - 5.23 x 1.05 = 2.59
   * - RM_IHPSG13_1P_256x48
     - 5.33
     - 8.333 - 0.25 - 5.33 x 1.05 = 2.49
   * - RM_IHPSG13_1P_256x32
     - 5.20
     - 8.333 - 0.25 - 5.20 x 1.05 = 2.62

At the smallest slew the 1P figures of 5.13 to 5.26 ns leave 2.70 to 2.56 ns.
The 1.13 ns of the 2P macro is why its read data goes straight into flops at
its pins. The macros' clock may arrive up to 0.3 ns before their capture
flops, which adds to these margins.

CAM
~~~

The CAM compares a 16-bit key with all ``SLOTS`` entries and encodes the hit
into a register in one core cycle. The key register is replicated so that no
copy drives more than 16 entries (4 copies at 64 slots, 6 at 96), and the hit
vector is encoded by OR trees. We expect about 3.5 ns of logic (an estimate),
against 8.333 - 0.25 = 8.08 ns, which leaves about 4.6 ns for the key's wires.

Port budgets
~~~~~~~~~~~~

Port delays are the specification's, with a minimum of 0 ns. Every port is
driven by ``sg13g2_buf_4`` and loaded with 10 pF. The time left inside the
chip is the period (or half period for DDR) less the external delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Window (ns)
     - External (ns)
     - Left inside (ns)
   * - USB inputs
     - 10.0
     - 4.5
     - 10.0 - 4.5 - 0.30 = 5.2
   * - USB outputs
     - 10.0
     - 5.0
     - 10.0 - 5.0 - 0.30 = 4.7
   * - SAS data and ctl, per edge
     - 10.0
     - 4.0
     - 10.0 - 4.0 - 0.40 = 5.6
   * - ``sas_rx_rdy_o``, ``sas_tx_rdy_i``
     - 20.0
     - 4.0
     - 20.0 - 4.0 - 0.40 = 15.6
   * - every port in shift mode
     - 40.0
     - 10.0
     - 40.0 - 10.0 - 0.40 = 29.6

An input's time left is spent on the input pad and the wire to the capture
flop, and is extended by that flop's clock insertion from the clock pin. An
output's is spent on the launch flop's clock-to-output, the wire and the
output pad, less the forwarded clock's own path through the input pad, the
tree and an output pad. The pads largely cancel, so the outputs keep about
3.7 to 4.3 ns of setup slack.

Hold is the harder side. An input with a 0 ns minimum delay misses hold by
about the capture clock's insertion from the pin, so inputs get delay cells
sized from the measured hold slack. An output timed against a forwarded clock
misses hold at the fast corner by about 0.4 ns (the forwarded clock's rise
reaches its pin at 1.96 ns and the data's fall at 1.63 ns, and the hold
uncertainty is 0.05 ns), from 5% OCV on the 2 to 4 ns pad arcs and the pads'
rise and fall mismatch. These outputs get about 0.4 ns of delay, which their
setup slack covers.

An output pad drives about 4.2 ns into 10 pF at the slow corner, while the
Liberty limit on its pad pin is 2.1 pF. Those outside pins are listed as macro
pins with that reason and are held to the range of the pad's tables, which
reach 15 pF.

SPI is oversampled. SCK, CS and MOSI pass the input pad (at most 0.4 ns) and
a two-stage synchronizer, and the MISO flop changes at the third core_clk edge
after a falling SCK reaches the pin, at most 3 x 8.333 = 25.0 ns later. Its
output pad adds about 4.2 ns, so MISO is valid 25.0 + 0.4 + 4.2 = 29.6 ns
after SCK falls, against the 45 ns that the SPI frame allows. The 45 ns
minimum high and low time of SCK is more than five core cycles, so every SCK
level is seen.

Lookup latency
~~~~~~~~~~~~~~

From the cycle in which ``ssp_rx`` accepts the CRC word of a command's first
XFER_RDY to the cycle in which ``uas_tx`` writes the first word of its Write
Ready IU into ``usb_cdc``, at most 9 core cycles (75 ns) may pass when the
data-out pipe is unbound and the status pipe idle. The stage budget is the
table in *Hoddesdonite-BRG microarchitecture*, section Lookup pipeline. It
uses 6 cycles and leaves 3 for stages that timing may need. An assertion in
the RTL checks the bound, and the WREADY_LATENCY register shows the latest
figure.

Throughput
~~~~~~~~~~

A 1,024-byte DATA frame on the SAS bus is a descriptor word, 6 header words,
256 payload words and the CRC word, 264 words in all. We allow one more word
per frame for an idle word or a GRANT, so a frame takes 265 word times of
sas_clk, 5.3 us at 50 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Arithmetic
     - Payload each way (MB/s)
   * - SAS bus
     - 1,024 bytes / (265 x 20 ns)
     - 193.2
   * - USB bus, shared by all pipes
     - 2 bytes x 100 MHz
     - 200
   * - Core, one word per cycle
     - 4 bytes x 120 MHz, or 480 x 256 / 265 with frame overhead
     - 480, or 464
   * - Goal at the USB port, sustained reads or writes
     - specification's goal
     - 185

The SAS bus is the ceiling. The goal is 95.8% of it, and the remaining 8 MB/s
cover the COMMAND frames, the drives' XFER_RDY round trips, the status IUs
and the turnarounds on the USB bus. The testbench measures the goal in sustained reads
and in sustained writes of 32 KB or more per command, to one to eight targets.

IR drop
~~~~~~~

The requirement is a static drop of 2% per rail at 1.25 times the workload's
power. Static drop scales with current, so at the workload's own power the
limit is 2% / 1.25 = 1.6% per rail, which is the specification's IR limit
(``ir_drop_pct``). That is 19 mV at 1.2 V. The level is flat, so the whole
1.6% belongs to this grid. The drop inside the SRAMs rests on their LEF
abstracts and Liberty power and is an estimate.

EM limits
~~~~~~~~~

Supply current in every grid segment, via and pad connection must stay under
60% of the technology LEF's DC limit, at 1.25 times the workload's power. The
60% covers a 125 C junction and ten years of continuous service.

The LEF states ``DCCURRENTDENSITY AVERAGE`` on each routing and cut layer
with a bare number. Only the Metal4 statement carries a comment, ``mA/um``.
The LEF format reads a routing layer's value as mA per um of width and a cut
layer's as mA per um2 of cut area. For the cuts we follow the SG13G2 process
specification, section on maximum current densities, which gives the same
numbers in mA per via. The per-um2 reading was not taken (case B3 of
*Hoddesdonite-BRG design review*).

.. list-table::
   :header-rows: 1
   :widths: 26 24 20 30

   * - Layer
     - LEF value
     - Read as
     - 60% limit
   * - Metal1
     - 1
     - mA/um
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 2
     - mA/um
     - 1.2 mA/um
   * - TopMetal1
     - 15
     - mA/um
     - 9 mA/um
   * - TopMetal2
     - 16
     - mA/um
     - 9.6 mA/um
   * - Via1 to Via4
     - 0.4
     - mA per cut
     - 0.24 mA per cut
   * - TopVia1
     - 1.4
     - mA per cut
     - 0.84 mA per cut
   * - TopVia2
     - 10
     - mA per cut
     - 6 mA per cut

The process specification gives lower limits for narrow lines (0.36 mA below
0.36 um on Metal1 and 0.6 mA below 0.3 um on Metal2 to Metal5). The followpins
are at least 0.44 um wide and the straps are wider, so the per-width limits
apply throughout the grid. A pad connection is checked as the metal and vias
that join the pad's supply pins to the core ring. The currents drawn by the
SRAMs rest on their Liberty power and LEF abstracts, so the EM figures over
the SRAMs are estimates.

Decoupling
~~~~~~~~~~

From release 2.0 the rows hold decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``). They supply the charge that the core draws right after
each rising clock edge, before the grid and the supply pads can deliver it.
The budget below is a hand derivation. Dynamic drop has not been simulated,
and the budget rests on the power split and the timing of release 1.1, on the
kit's Liberty and device models, and on estimated capacitances. Figures that
rest on estimates are marked as such.

The workload drew 150.87 mW in the power check of the whole ``make signoff``
of ``84bd221`` (release 1.1). Of that, 98.08 mW is the pads' IOVDD power,
which no decap in the core serves, and the core rails carry the other 52.79
mW. At 1.25 times that power each core rail carries 55.0 mA, as sign-off's IR
check of the same run solved it (*IR drop and EM at 1.25 times the workload's
power*, section On release 1.1), so the core draws 55.0 mA x 8.333 ns = 458 pC
in one core cycle. The clock tree and the registers switch on the clock edge,
and we count their whole share as drawn right after it: (16.35 + 29.72) /
52.79 = 0.873 of the charge, or 400 pC. The logic draws its share as data
ripples through the cycle and the SRAMs draw theirs over an access of several
ns, so neither is counted. We also assume that none of the 400 pC comes from
the grid. Counting the registers whole is conservative, since their internal
clock stages also switch on the falling edge.

The droop may take no more than the functional setup slack can absorb. The
worst path at the slow corner, with +0.885 ns on routed wires, is a read of
``u_din0`` into its read flops. It takes 2.07 ns of launch clock, 6.91 ns of
macro access and 0.32 ns of setup, 9.30 ns in all. We let the droop slow all
of it and the capture clock none of it. The kit's slow Liberty files at 1.08 V
and 1.35 V (both 125 C) differ by a median factor of 1.48 over their 511 delay
tables, or 1.5% per 10 mV on average. The slope is steeper at the low end. An
alpha-power fit of the two points puts it at 1.7 to 2.2% per 10 mV near 1.08
V, for exponents of 2 down to 1, and we take 2% (an estimate). We assume that
the macro's access slows as the cells do. The slack then covers 0.885 / (9.30
x 0.2% per mV) = 47.6 mV. We allow a droop of 40 mV, which costs the path 0.74
ns. The remaining 0.14 ns covers the static drop of both rails (5.4 mV at 1.25
times in release 1.1, or 0.10 ns) and leaves 0.04 ns. The core therefore needs
400 pC / 40 mV = 10.0 nF between its rails.

The cells already hold part of that in their idle inputs. By the typical
Liberty, the 67,297 placed cells of the 1.1 layout have 568 pF of input
capacitance, or 524 pF without the clock pins of the registers and clock gates
and the inputs of the clock tree, which switch every cycle. An input held at
either level couples the rails only through the transistor that it holds on,
about half of its gate, so we count 0.26 nF (an estimate). Junctions, wires,
the wells and the SRAMs' own capacitance are left out. All of them add to the
figure, so the budget errs toward more decap.

The kit's CDL gives ``sg13g2_decap_8`` an NMOS of 0.84 x 1.0 um and a PMOS of
2.0 x 1.0 um, 2.84 um2 of thin oxide, and ``sg13g2_decap_4`` half of each
(1.42 um2). The PSP parameters of the kit's thin-oxide devices give an oxide of
2.24 nm (NMOS) and 1.97 nm (PMOS), or 15.4 and 17.5 fF/um2, so the oxide alone
would hold 48.0 and 24.0 fF. In inversion the gate holds less. A small-signal
run of the kit's SPICE netlists of the two cells with its MOS models (ngspice,
1 MHz, each cell biased at its supply) gives 35.5 and 17.9 fF at the typical
corner and 1.2 V, and 33.8 and 17.1 fF at the slow corner, 1.08 V and 125 C.
We budget with the slow figures, which are estimates until the cells are
measured. The decap needed is 10.0 - 0.26 = 9.74 nF, which is 288,000
decap_8 or 569,000 decap_4.

The free area is what the 1.1 layout fills with filler cells, 1,083,443 sites
(1.966 mm2, 62.5% of the row sites). A decap needs a run of at least four
free sites. Placed widest first, the runs of that layout take 140,854 decap_8
and 13,187 decap_4 (4.99 nF), and 44,717 sites are left in shorter pieces. In
release 2.0 the spares and the routed ECO need room as well. The 43 spare
groups take 183 sites each, 76 of them for the two ``sg13g2_sdfrbp_1``, and
7,869 sites (14,278 um2) in all. In the build of ``84bd221`` the routed ECO
stage, which is that of release 1.0, added 255 cells (192 ``sg13g2_buf_1``,
52 ``sg13g2_dlygate4sd3_1`` and 11 others) on 1,329 sites and resized 45 cells
for 6 more (``12_eco.odb`` against ``11_detail_route.odb``). That is 0.12% of
the free sites, but it fell unevenly, and one 250 um tile took 64 of its 3,930
free sites (1.6%). A delay cell must land near its pin, so every 250 um tile
keeps twice that share empty. The reserve is 3.3% of the free sites, 35,750
sites (64,870 um2) over the core.

The minimum does not fit. With the spares and the ECO reserve taken out of the
runs, the free area holds about 135,000 decap_8 and 12,600 decap_4, or 4.78 nF
(an estimate). That is the largest total that fits, and it falls 4.96 nF short
of the budget. Together with the cells' 0.26 nF it gives a droop of 400 pC /
5.04 nF = 79 mV by this budget, which would cost the worst path 1.47 ns against
its 0.885 ns of slack. The real droop is lower by what the grid and the pads
supply during the edge and by the capacitance left out above. Only an analysis
of dynamic drop can tell by how much. The decap stage inserts 4.61 nF
(147,485 cells in release 2.4), a little less than this estimate of what fits,
because it also keeps a free site beside each of the densest cells (record
*Decap cells and spare groups of release 2.0*).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Value
     - Source
   * - Workload power, pads (IOVDD), core rails
     - 150.87, 98.08, 52.79 mW
     - power check, whole ``make signoff`` of ``84bd221``
   * - Core rails, by clock tree, registers, logic and SRAMs
     - 16.35, 29.72, 1.82, 4.90 mW (the SRAMs' an estimate)
     - same run
   * - Core rail current at 1.25 times
     - 55.0 mA on each rail
     - IR check of the same run
   * - Charge in one cycle, and the part drawn at the edge
     - 458 pC, 0.873 of it or 400 pC
     - derived
   * - Worst functional setup path, slow corner
     - +0.885 ns on 9.30 ns
     - timing check of the same run
   * - Cell delay against supply near 1.08 V
     - 2% per 10 mV (estimate)
     - kit's slow Liberty, 1.08 V and 1.35 V
   * - Droop allowance
     - 40 mV (estimate)
     - derived
   * - Capacitance needed
     - 10.0 nF (estimate)
     - derived
   * - Cells' own capacitance
     - 0.26 nF (estimate)
     - typical Liberty, cells of the 1.1 layout
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - 33.8, 17.1 fF (estimate)
     - kit's CDL and MOS models, slow corner
   * - Decap needed
     - 9.74 nF, 288,000 decap_8 or 569,000 decap_4 (estimate)
     - derived
   * - Free sites
     - 1,083,443 (1.966 mm2)
     - filler cells of the 1.1 layout
   * - Spare groups
     - 7,869 sites (14,278 um2)
     - 43 groups of 183 sites
   * - ECO reserve
     - 35,750 sites (64,870 um2), 3.3% of the free sites
     - routed ECO stage, build of ``84bd221``
   * - Largest total that fits
     - 135,000 decap_8 and 12,600 decap_4, 4.78 nF (estimate)
     - derived
   * - Shortfall
     - 4.96 nF (estimate)
     - derived

Reset lengths
~~~~~~~~~~~~~

A reset must outlast every clock, pipeline and handshake that it clears. The
longest of these is one full-size frame on the SAS bus, 265 words at 50 MHz
or 5.3 us, which may be in flight at either end when the reset begins. The
release then takes two stages of the slowest clock (2 x 20 ns on sas_clk),
and the crossing FIFOs reopen only when both sides are out of reset.

``rst_n_i`` must stay low for at least 6.0 us with all three clocks running.
That is 5.3 us for the frame, 0.04 us for the slowest release and 0.66 us of
margin.

A soft reset lasts exactly 1,024 core_clk cycles, 1,024 x 8.333 ns = 8.53 us.
It is counted by the core, so it always covers the 5.3 us frame and the
synchronizers of the usb and sas clocks with room to spare. A power of two
keeps the counter a plain 10-bit register.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
Two small Murphi models check the protocol before ``tag_xlate`` and
``rdy_sched`` are written: one of the messages between host, bridge and two
targets, and one of the lookup pipeline cycle by cycle. What they contain,
what they leave out and what they found is in *Hoddesdonite-BRG protocol
models*.

The self-checking testbench models the USB controller and host, the
link-layer device with eight targets, and an SPI master, and checks every
host-visible outcome against the reference model. Its workload run, sustained
mixed reads and writes to eight targets, gives the activity for power, and
the read and write stream runs print the throughput figures. The runs
``+test=reset_pin``, ``+test=reset_soft`` and ``+test=reset_all`` apply every
reset at its minimum length, alone and together, in mid-traffic from a random
start state, with an access at each port in the first cycle after it ends. The
unit benches of ``usb_cdc`` and ``sas_cdc`` assert the reset in every cycle of
one word's crossing in each direction and check the FIFOs after each. The
project's own scripts cover the scan shift simulation, the four-state reset
simulation, the floorplan and scan targets, the clock insertion and trunk
width, and EM and IR at 1.25 times the workload's power. Which finding each run
covers is listed in *Hoddesdonite-BRG design review*.
