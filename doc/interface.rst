Hoddesdonite-BRG interface
==========================

The bridge has three ports. A 16-bit slave-FIFO port connects it to a USB 3
device controller, which carries UAS information units (IUs) to and from the
host. A 16-bit DDR port connects it to a SAS link-layer device, which carries
SSP frames to and from up to eight targets (drives). An SPI slave gives access
to the registers. This document specifies what is seen at the pins and
registers of ``brg_chip``, and it is the reference for the testbench and the
reference model.

Every IU and frame moves as 32-bit words. Byte 0 of an IU or frame is bits
[31:24] of its first word (big-endian), as in the SCSI standards. Offsets and
lengths at the pins are in bytes, and must be multiples of 4.

Pins
----

Budgets are the external delays at the pin, maximum and minimum, against the
clock named. Every port is driven by ``sg13g2_buf_4`` and loaded with 10 pF
in timing. In shift mode every timed port has 10.0 / 0 ns on the 40 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 13 11 45

   * - Pin
     - Dir
     - Side
     - Clock
     - Budget (ns)
     - Meaning
   * - ``core_clk_i``
     - in
     - north
     -
     -
     - Core clock, 120 MHz (8.333 ns)
   * - ``usb_clk_i``
     - in
     - north
     -
     -
     - USB FIFO clock from the controller, 100 MHz
   * - ``usb_clk_o``
     - out
     - north
     -
     -
     - ``usb_clk_i`` forwarded back to the controller
   * - ``usb_flag_i[3:0]``
     - in
     - north
     - ``usb_clk_i``
     - 4.5 / 0
     - Flag of pipe *p* on bit *p*
   * - ``usb_addr_o[1:0]``
     - out
     - north
     - ``usb_clk_o``
     - 5.0 / 0
     - Pipe selected
   * - ``usb_rd_n_o``
     - out
     - north
     - ``usb_clk_o``
     - 5.0 / 0
     - Read strobe, active low
   * - ``usb_oe_n_o``
     - out
     - north
     - ``usb_clk_o``
     - 5.0 / 0
     - Output enable of the controller, active low
   * - ``usb_wr_n_o``
     - out
     - north
     - ``usb_clk_o``
     - 5.0 / 0
     - Write strobe, active low
   * - ``usb_pktend_n_o``
     - out
     - north
     - ``usb_clk_o``
     - 5.0 / 0
     - Packet end, active low
   * - ``usb_dq_io[15:0]``
     - inout
     - west
     - ``usb_clk_i`` in, ``usb_clk_o`` out
     - 4.5 / 0 in, 5.0 / 0 out
     - FIFO data. In test mode bits [7:0] are scan-in and bits [15:8]
       scan-out of chains 0 to 7
   * - ``rst_n_i``
     - in
     - north
     - asynchronous
     -
     - Chip reset, active low
   * - ``spi_sck_i``
     - in
     - north
     - oversampled
     -
     - SPI clock, up to 10 MHz
   * - ``spi_cs_n_i``
     - in
     - north
     - oversampled
     -
     - SPI chip select, active low
   * - ``spi_mosi_i``
     - in
     - north
     - oversampled
     -
     - SPI data in
   * - ``spi_miso_o``
     - out
     - north
     - oversampled
     -
     - SPI data out
   * - ``test_mode_i``
     - in
     - north
     - static
     -
     - Test mode (scan)
   * - ``scan_en_i``
     - in
     - north
     - shift mode
     -
     - Scan shift enable
   * - ``bist_mode_i``
     - in
     - north
     - static
     -
     - Memory BIST at reset release
   * - ``sas_clk_i``
     - in
     - north
     -
     -
     - SAS interface clock from the link-layer device, 50 MHz, both edges
       used
   * - ``sas_tx_clk_o``
     - out
     - east
     -
     -
     - ``sas_clk_i`` forwarded to the link-layer device
   * - ``sas_tx_d_o[15:0]``
     - out
     - east
     - ``sas_tx_clk_o``, both edges
     - 4.0 / 0 per edge
     - Transmit word, upper half then lower half
   * - ``sas_tx_ctl_o``
     - out
     - east
     - ``sas_tx_clk_o``, both edges
     - 4.0 / 0 per edge
     - Transmit control, ``ctl[1]`` then ``ctl[0]``
   * - ``sas_tx_rdy_i``
     - in
     - east
     - ``sas_clk_i`` rising
     - 4.0 / 0
     - The device can take words
   * - ``sas_rx_d_i[15:0]``
     - in
     - south
     - ``sas_clk_i``, both edges
     - 4.0 / 0 per edge
     - Receive word, upper half then lower half
   * - ``sas_rx_ctl_i``
     - in
     - south
     - ``sas_clk_i``, both edges
     - 4.0 / 0 per edge
     - Receive control, ``ctl[1]`` then ``ctl[0]``
   * - ``sas_rx_rdy_o``
     - out
     - south
     - ``sas_tx_clk_o`` rising
     - 4.0 / 0
     - The bridge can take words

The supplies are pads only: 5 VDD, 5 VSS, 2 IOVDD and 2 IOVSS.

USB slave-FIFO port
-------------------

The bridge is the bus master. The controller launches ``usb_flag_i`` and,
when enabled, ``usb_dq_io`` from rising edges of ``usb_clk_i``, and samples
every bridge output at rising edges of ``usb_clk_o``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - ``usb_addr_o``
     - Direction
     - Pipe
   * - 0
     - out (host to bridge)
     - Command: Command and Task Management IUs
   * - 1
     - in (bridge to host)
     - Status: Sense, Response, Read Ready and Write Ready IUs
   * - 2
     - in
     - Data-in
   * - 3
     - out
     - Data-out

Flags
~~~~~

``usb_flag_i[p]`` is active high and is updated after every rising edge. For
an out pipe (0 and 3) it means that at least 2 words are in the pipe after the
pops of that edge. For an in pipe (1 and 2) it means room for at least 2 more
words after the pushes of that edge. The controller adds words to pipes 0 and
3 in whole 32-bit words, both bus words at one edge. The bridge pops from or pushes to a pipe
in a cycle only if the flag that it sampled at the previous edge was 1. At one
access per cycle this never underflows or overflows a pipe.

Reading an out pipe
~~~~~~~~~~~~~~~~~~~

At a rising edge at which the controller samples ``usb_oe_n_o`` = 0 and
``usb_rd_n_o`` = 0, it pops one 16-bit word from pipe ``usb_addr_o`` and
drives it on ``usb_dq_io`` right after that edge. The bridge samples it at the
next rising edge, so the read latency is one cycle. The controller drives
``usb_dq_io`` in every cycle after an edge at which it sampled ``usb_oe_n_o``
= 0, and releases it after an edge at which it sampled ``usb_oe_n_o`` = 1.
``usb_rd_n_o`` = 0 with ``usb_oe_n_o`` = 1 is not allowed.

The bridge stops driving ``usb_dq_io`` no later than the edge at which it
drives ``usb_oe_n_o`` low. It drives ``usb_dq_io`` again no earlier than two
edges after it drove ``usb_oe_n_o`` high, which leaves one idle cycle on the
bus. After its last write it keeps the bus driven for one more edge and only
then drives ``usb_oe_n_o`` low and releases the pins, so the pins change
direction only at an edge at which no write is sampled. The pads' release is
faster than the forwarded clock, and an earlier release would take the last
word away before the controller samples it.

Writing an in pipe
~~~~~~~~~~~~~~~~~~

At a rising edge at which the controller samples ``usb_wr_n_o`` = 0, it pushes
``usb_dq_io`` into pipe ``usb_addr_o``. Packets are 1,024 bytes, and a full
packet is committed by the controller itself.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - ``usb_wr_n_o``
     - ``usb_rd_n_o``
     - ``usb_pktend_n_o``
     - ``usb_addr_o``
     - Effect at the controller
   * - 0
     - 1
     - 0
     - 1 or 2
     - The word is pushed and is the last of a packet (short packet)
   * - 1
     - 1
     - 0
     - 1 or 2
     - Any partial packet is committed. With none buffered nothing happens
       (no zero-length packet)
   * - 1
     - 1
     - 0
     - 3
     - Ends the current data-out transfer. The controller discards every word
       of it still buffered or not yet sent by the host, and pipe 3 stays
       empty until the host starts its next data-out transfer, which it does
       only after a later Write Ready IU

Every IU on pipe 1 ends with ``usb_pktend_n_o`` = 0 on its last bus word.

Packing and order
~~~~~~~~~~~~~~~~~

Every IU and all data move as 32-bit words, upper half [31:16] first on the
bus. Transfers on pipes 0 and 3 must be whole 32-bit words (an even number of
bus words), which is a requirement on the host. Order between pipes is free.
The bridge serves every pipe with pending work within a bounded time, in turns
of up to 32 bus words, and the exact arbitration is not specified.

While the logic behind the port is in reset, ``usb_rd_n_o``, ``usb_wr_n_o``,
``usb_oe_n_o`` and ``usb_pktend_n_o`` are 1 and the bridge does not drive
``usb_dq_io``. In test mode the other USB outputs are not defined.

UAS information units
---------------------

Command IU (pipe 0, 8 words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Word
     - Bits
     - Field
   * - w0
     - [31:24]
     - IU ID, 01h
   * - w0
     - [23:16]
     - 0
   * - w0
     - [15:0]
     - Tag
   * - w1
     - [26:24]
     - Task attribute (byte 4 bits [2:0])
   * - w1
     - [30:27]
     - Priority, ignored
   * - w1
     - [15:10]
     - ADDITIONAL CDB LENGTH (byte 6 bits [7:2]), must be 0
   * - w1
     - other bits
     - Reserved (0)
   * - w2, w3
     - all
     - LUN. Byte 8 is 0, byte 9 (w2[23:16]) is the target number 0 to 7,
       bytes 10 to 15 are 0. Any other value is a bad LUN
   * - w4 to w7
     - all
     - CDB bytes 0 to 15, opcode in w4[31:24]

Task Management IU (pipe 0, 4 words)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Word
     - Bits
     - Field
   * - w0
     - [31:24], [23:16], [15:0]
     - IU ID 05h, 0, tag
   * - w1
     - [31:24]
     - Task management function
   * - w1
     - [23:16]
     - 0
   * - w1
     - [15:0]
     - Managed tag (the UAS tag of the command concerned)
   * - w2, w3
     - all
     - LUN, as in the Command IU

A word at the start of an IU whose IU ID is neither 01h nor 05h is dropped
alone and counted in DISCARD_COUNT, and decoding resumes at the next word.

IUs to the host (pipe 1)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - IU
     - Words
     - Contents
   * - Sense
     - 4 + length / 4
     - w0 = {03h, 00h, tag}, w1 = {0000h (status qualifier), status, 00h},
       w2 = 0, w3 = {0000h, length}, then the sense data. Length is a
       multiple of 4, 0 to 32 bytes
   * - Response
     - 2
     - w0 = {04h, 00h, tag}, w1 = {000000h (additional response information),
       response code}
   * - Read Ready
     - 1
     - {06h, 00h, tag}
   * - Write Ready
     - 1
     - {07h, 00h, tag}

Every command that completes gets a Sense IU. GOOD is status 00h with length
0. The only status the bridge makes itself is 28h TASK SET FULL, with no sense
data. A RESPONSE frame with response data for a command ends that command
with status 02h CHECK CONDITION and no sense data.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Response IU meaning
   * - 00h
     - TASK MANAGEMENT FUNCTION COMPLETE
   * - 02h
     - INVALID INFORMATION UNIT
   * - 04h
     - TASK MANAGEMENT FUNCTION NOT SUPPORTED
   * - 05h
     - TASK MANAGEMENT FUNCTION FAILED
   * - 09h
     - INCORRECT LOGICAL UNIT NUMBER
   * - 0Ah
     - OVERLAPPED TAG ATTEMPTED

SAS link-layer port
-------------------

One 32-bit word and two control bits move each way in every sas_clk cycle.

On receive, the bridge captures ``word[31:16]`` and ``ctl[1]`` from
``sas_rx_d_i`` and ``sas_rx_ctl_i`` at a rising edge of ``sas_clk_i``, and
``word[15:0]`` and ``ctl[0]`` at the following falling edge. The device
therefore drives the upper half after each falling edge and the lower half
after each rising edge.

On transmit, the bridge puts ``word[31:16]`` and ``ctl[1]`` on
``sas_tx_d_o`` and ``sas_tx_ctl_o`` after a rising edge of sas_clk, and
``word[15:0]`` and ``ctl[0]`` after the following falling edge. The device
samples the upper half at the falling edge of ``sas_tx_clk_o`` that follows,
and the lower half at the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - {ctl[1], ctl[0]}
     - Word
   * - 00
     - Idle, ignored. It may appear anywhere, also inside a frame
   * - 11
     - First word of an item (the descriptor)
   * - 10
     - Middle word of a frame
   * - 01
     - Last word of a frame (the CRC word)

An item is a frame or a control item. A frame is the descriptor, 6 header
words, the payload and the CRC word. A control item (GRANT or CLEAR) is the
descriptor word alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Descriptor bits
     - Field
   * - [31:28]
     - Kind: 1h frame, 2h GRANT, 3h CLEAR. Only 1h is legal on receive
   * - [27]
     - 0
   * - [26:24]
     - Target
   * - [23:0]
     - 0

Flow control
~~~~~~~~~~~~

The ``rdy`` signals are single data rate and are sampled at rising edges of
sas_clk. ``sas_rx_rdy_o`` = 1 means that the bridge can take words. After a
rising edge at which the device sampled ``sas_rx_rdy_o`` = 0, it sends at most
2 more non-idle words until it samples 1 again. In the same way the bridge
sends at most 2 more non-idle words after it sampled ``sas_tx_rdy_i`` = 0. A
frame may pause with idle words anywhere.

While the sas group is in reset, ``sas_rx_rdy_o`` is 0, ``sas_tx_ctl_o``
carries 00 (idle) and ``sas_tx_clk_o`` keeps running.

Grants
~~~~~~

GRANT(*t*) allows the device to deliver one DATA frame of target *t*, and
grants add up. CLEAR(*t*) makes the device drop every unused grant of target
*t*. The device never starts a DATA frame of target *t* without an unused
grant of *t*. XFER_RDY and RESPONSE frames need no grant. The device delivers
the frames of each target in the order the target sent them, so a target's
RESPONSE never overtakes its DATA.

The bridge sends GRANT(*t*) only for a data-in slot that it reserves. The read
that holds the data-in pipe may use every slot not granted to or held by other
targets. Every other target may hold at most one granted or staged slot, and
all other targets together at most 6 of the 8. Free slots go to the other
targets round robin, so a read that waits for its first grant is passed by at
most one grant of each other target that does not hold the data-in pipe. After a read's RESPONSE, the
unused grants of its target are cancelled with CLEAR(*t*), sent before any
later COMMAND frame to *t*, and their slots are returned. The same holds after
the RESPONSE to an ABORT TASK of a read, and after the RESPONSE that ends a
target's nexus recovery. The bridge also sends this CLEAR(*t*) when none of
the target's slots is still granted, if a frame discarded since the last
CLEAR(*t*) took a slot of *t* and gave it back (Discards), because the device
may still hold that slot's grant. It sends no GRANT(*t*) before that CLEAR.
Otherwise the end of a read or of a recovery brings no CLEAR(*t*).

An aborting read keeps receiving grants, one slot at a time within the quota,
until the RESPONSE to its ABORT TASK, and so does a target in nexus recovery.
Its DATA frames are discarded, but without grants they would hold back the
target's later RESPONSE. An aborting read still counts as the target's issued
data-in candidate until then.

A DATA frame that the device started before the CLEAR of a nexus recovery
reached it still arrives, and takes the slot of the next GRANT to that target.
Until the CLEAR that ends the recovery, the device may therefore hold grants
of that target beyond the quota, one for each frame that took a slot without
using its grant.

A read that ends early on a 1,024-byte boundary leaves no partial packet, so
the closing pktend commits nothing. The host ends its data-in transfer when it
receives the command's Sense IU.

Frame header
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - h0
     - {frame type [7:0], hashed destination address [23:0]}
   * - h1
     - {00h, hashed source address [23:0]}
   * - h2
     - {0000h, 00h (flags), 6'b0, number of fill bytes [1:0] = 0}
   * - h3
     - 0
   * - h4
     - {tag [15:0], target port transfer tag [15:0]}. The bridge sends FFFFh
       in the low half and ignores it on receive
   * - h5
     - Data offset in bytes

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Frame type
     - Code
     - Direction
   * - DATA
     - 01h
     - both
   * - XFER_RDY
     - 05h
     - receive
   * - COMMAND
     - 06h
     - transmit
   * - RESPONSE
     - 07h
     - receive
   * - TASK
     - 16h
     - transmit

On transmit, h0 carries the target's hashed address (TARGET_ADDR register of
the descriptor's target) and h1 the bridge's own (OWN_ADDR). On receive, h0
must equal OWN_ADDR and h1 the TARGET_ADDR of the descriptor's target.

The CRC word is CRC-32 with polynomial 04C11DB7h over the header and payload
words, not the descriptor. Each word is taken MSB first, the register is
preset to FFFFFFFFh, nothing is reflected, and the word sent is the bitwise
complement of the final register. The receiver recomputes it and compares.

Payloads
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Frame
     - Words
     - Payload
   * - COMMAND
     - 7
     - c0 = 0, c1 = 0 (LUN 0 at the target), c2 = {00h, 5'b0, task attribute
       [2:0], 00h, 00h}, c3 to c6 = CDB bytes 0 to 15. h4 carries the SAS
       tag (0 to 31)
   * - TASK
     - 7
     - t0 = 0, t1 = 0, t2 = {0000h, function, 00h}, t3 = {managed SAS tag,
       0000h}, t4 to t6 = 0. Functions are 01h ABORT TASK and 10h I_T NEXUS
       RESET. h4 carries tag 32 for ABORT TASK and tag 33 for I_T NEXUS
       RESET. The managed SAS tag of an I_T NEXUS RESET is free
   * - XFER_RDY
     - 3
     - x0 = requested offset (bytes), x1 = write data length (bytes), x2 = 0
   * - DATA
     - 1 to 256
     - Data. h5 is the offset of its first byte
   * - RESPONSE
     - 6 + data
     - r0 = 0, r1 = 0, r2 = {0000h (status qualifier), 6'b0, datapres [1:0],
       status}, r3 = 0, r4 = sense data length (bytes), r5 = response data
       length (bytes), then the data words

In a RESPONSE, datapres 0 means no data, 1 response data (4 bytes, byte 3 is
the response code) and 2 sense data. Sense data beyond 32 bytes is dropped,
and the Sense IU then reports 32.

Command handling
----------------

Each target has 32 command SAS tags (0 to 31), tag 32 for ABORT TASK and
tag 33 for the I_T NEXUS RESET of nexus recovery. The two task management tags
differ so that an ABORT TASK still open at a target when a reset comes cannot
be mistaken for the end of its recovery. The bridge holds ``SLOTS``
outstanding commands (48; the parameter allows 48 to 96).

Command IU
~~~~~~~~~~

The checks are made in this order, and the first that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Bad LUN
     - Response IU 09h with the IU's tag, no slot
   * - ADDITIONAL CDB LENGTH not 0
     - Response IU 02h, no slot. The IU is taken as 8 words
   * - Tag equal to an outstanding command's tag
     - Response IU 0Ah with that tag. The outstanding command continues
   * - No free slot, or no free SAS tag of the target
     - Sense IU, status 28h TASK SET FULL, length 0, at once
   * - The command must wait and no CDB record is free
     - Sense IU, status 28h TASK SET FULL, length 0, at once
   * - Otherwise
     - A slot and the lowest free SAS tag of the target are taken, and the
       command is counted in CMD_COUNT

The command pipe never stalls on resources. A command is a data-in candidate
unless its opcode is one of these:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Opcode
     - Command
   * - 00h
     - TEST UNIT READY
   * - 0Ah, 2Ah, AAh, 8Ah
     - WRITE (6), (10), (12), (16)
   * - 2Eh, 8Eh
     - WRITE AND VERIFY (10), (16)
   * - 35h, 91h
     - SYNCHRONIZE CACHE (10), (16)
   * - 41h, 93h
     - WRITE SAME (10), (16)
   * - 1Bh
     - START STOP UNIT
   * - 15h, 55h
     - MODE SELECT (6), (10)

At most one data-in candidate per target is issued, that is, has had its
COMMAND frame queued for sending and no RESPONSE yet. A further candidate for that target
waits, and its COMMAND frame goes out after the issued one's RESPONSE. A
command that is not a candidate is issued at once, unless its target is in
nexus recovery, in which case it waits too. A waiting command keeps its CDB in
a CDB record of the sense pool, and at most 16 of the 32 records hold CDBs at
once.

Writes
~~~~~~

The first XFER_RDY of a command must have offset 0. It marks the command
pending. When the data-out pipe is unbound and the status pipe idle, one
pending command is bound to the data-out pipe and its Write Ready IU is sent.
The choice among pending commands is round robin and the order is free.

From the cycle in which the CRC word of a command's first XFER_RDY is
accepted from the SAS port to the cycle in which the first word of its Write
Ready IU is written towards the USB port, at most 9 core cycles pass when the
data-out pipe is unbound and the status pipe idle. WREADY_LATENCY shows the
count of the latest Write Ready.

A later XFER_RDY of the same command must start at the command's next offset
and arrive only when the previous window is used up. It opens a further
window and sends no IU. The bridge cuts each window into DATA frames of at
most 1,024 bytes in offset order, and reads data-out words from the host only
as fast as staging slots are free. Only one Write Ready is sent per command.

Reads
~~~~~

The DATA frames of one command must arrive in offset order starting at 0. When
a read's first frame is staged, and the data-in pipe is unbound and the status
pipe idle, the data-in pipe is bound to it and Read Ready is sent. Its staged
frames then stream on pipe 2 in offset order.

End of a command
~~~~~~~~~~~~~~~~

A binding ends on the command's RESPONSE, never on a length count.

For a read, once every staged frame has streamed, the bridge strobes
``usb_pktend_n_o`` on pipe 2, which commits a short last packet and does
nothing on a packet boundary. It then sends the Sense IU. A read that moves no
data after its Read Ready IU, because it ends, is aborted or is reset first,
leaves an empty transfer. The host ends that transfer on the read's Sense IU,
on the Response IU of its abort, or when software resets the bridge.

For a write, the bridge strobes the data-out pktend, which ends the host's
transfer and discards any words that the target did not ask for. The pktend
comes only after the command's Write Ready IU is in pipe 1. It discards
whatever of that command is still in the bridge, then sends the Sense IU and
frees the pipe. The next Write Ready is sent only after this.

A RESPONSE puts the command into the status-pending state. The Sense IU goes
out only after the command's last data-in word. The slot, the tag and the
sense record are freed when the Sense IU has been handed to the USB port.

Task management
~~~~~~~~~~~~~~~

Only ABORT TASK (01h) is supported, and one task management function per
target may be pending at a time. Tags of Task Management IUs are not checked
for overlap. A bad LUN gives Response IU 09h, as for a command.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Function other than 01h
     - Response IU 04h
   * - A function already pending for the target
     - Response IU 05h. The pending one continues
   * - Managed tag not outstanding at that LUN
     - Response IU 00h at once
   * - Managed command waiting (never issued)
     - Freed at once, Response IU 00h, no TASK frame
   * - Managed command in status-pending state
     - It completes normally. Its Sense IU goes out, then Response IU 00h
   * - Otherwise
     - The command is aborted. A TASK frame ABORT TASK with its SAS tag goes
       to the target, and the Response IU carries the code of the target's
       RESPONSE to it (00h if it has no response data). The aborted command
       gets no Sense IU

An aborted command's pending XFER_RDY and any binding are dropped. A bound
write is ended with the data-out pktend and discard as above, and a bound
read's transfer is closed with pktend on pipe 2. Its staged frames are purged
and its incoming frames are discarded. It is freed when the RESPONSE to the
TASK frame arrives.

Discards
~~~~~~~~

A discarded frame's words are still taken, so the receive path never stalls
on them. A discarded DATA frame still uses up a grant of the target in its
descriptor, and the slot of that grant is returned. CRC errors are counted in CRC_COUNT and every other discard in
DISCARD_COUNT.

A bit error in h0 can turn a DATA frame's type into an unknown type, or
into XFER_RDY (01h to 05h). The bridge therefore also takes a frame with an
unknown type, and an XFER_RDY, for a DATA frame that used up a grant when its
h4 carries the SAS tag of the issued data-in candidate of its descriptor's
target (also while that read is aborting), or, for a target without such a
read, when the target is in nexus recovery. Such a frame takes a reserved slot
of the target, if there is one. If it takes one, it is discarded even if its
CRC is good, and the slot is returned. A frame taken
this way that was not a DATA frame (the read's own RESPONSE with a damaged
type, or any frame in recovery) returns a grant that the device still holds.
No DATA frame of that read follows it, or the recovery discards it, and the
CLEAR that ends the read or the recovery, which is sent for this reason too
(Grants), drops the extra grant. Two limits
remain: an XFER_RDY or RESPONSE whose type turns into 01h takes a slot like
any DATA frame, and a DATA frame whose type and tag are both damaged takes
none.

The bridge discards a frame with:

* a bad CRC, a bad descriptor or an unknown frame type
* an address mismatch in h0 or h1
* a tag above 33, or one not outstanding at that target, or tag 32 from a
  target in nexus recovery
* a tag of a waiting or aborting command, or of a target in nexus recovery
  (other than the RESPONSE that ends the recovery)
* DATA for a command that is not a data-in candidate, at a wrong offset, or
  with no slot reserved for its target
* an XFER_RDY at a wrong offset or while a window is open
* more than 263 words after its descriptor
* a length that is not whole words
* a RESPONSE with datapres 3, with a sense or response data length of 1,024
  bytes or more, or with datapres 1 and a response data length of 0
* a RESPONSE whose sense data length is not a multiple of 4

Broken framing (a frame cut short by the next descriptor, a frame shorter than
its header, words outside a frame) is dropped word by word, and the port
resumes at the next descriptor. How many of these words DISCARD_COUNT counts
is free.

Registers
---------

SPI frame
~~~~~~~~~

The SPI port works in mode 0. SCK idles low, MOSI is sampled at rising SCK,
and MISO changes after falling SCK and is valid within 45 ns, for the master
to sample at rising SCK. SCK runs at up to 10 MHz with high and low times of
at least 45 ns, and CS must be high for at least 100 ns between frames.

A frame is ``spi_cs_n_i`` low, 8 command bits and then 32 data bits, MSB
first. Command bit 7 is 1 for a write and 0 for a read, and bits [6:0] are
the register address. On a read, MISO carries the register's 32 bits during
the data bits, with the value sampled at the end of the command byte. A frame
with fewer than 40 bits is ignored, and bits after the 40th are ignored. MISO
is 0 outside read data.

Register map
~~~~~~~~~~~~

Registers are 32 bits. Unused bits read 0. Undefined addresses read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 00h
     - ID
     - RO
     - 42524701h
     - Chip identifier
   * - 01h
     - CONTROL
     - RW
     - 0
     - Bit 0 USB_RESET, bit 1 SAS_RESET, bit 2 CORE_RESET. Writing 1 starts
       that soft reset and 0 has no effect. A bit reads 1 while its reset is
       active. Bit 3 SAS_START (from release 2.1): set by writing 1 to it or to
       SAS_RESET or CORE_RESET, cleared only by ``rst_n_i``, and reads 1
       once set. Writing 0 has no effect
   * - 02h
     - STATUS
     - RO
     -
     - Bit 0 usb groups in reset, bit 1 sas groups in reset, bit 2 command
       group in reset, bits [15:8] target *t* in nexus recovery on bit 8 +
       *t*, bit 16 data-out pipe bound, bit 17 data-in pipe bound, bits
       [30:24] slots in use
   * - 03h
     - BIST
     - RO
     - 0
     - Bit 0 done, bit 1 any fail, bits [26:16] fail per SRAM: 16
       ``u_nexus``, 17 ``u_offset``, 18 ``u_sense``, 19 to 22 ``u_dout0`` to
       ``u_dout3``, 23 to 26 ``u_din0`` to ``u_din3``
   * - 04h
     - OWN_ADDR
     - RW
     - 0
     - Bits [23:0], the bridge's hashed SAS address
   * - 08h to 0Fh
     - TARGET_ADDR0 to 7
     - RW
     - 0
     - Bits [23:0], hashed SAS address of target 0 to 7
   * - 10h
     - CMD_COUNT
     - RO
     - 0
     - Commands given a slot
   * - 11h
     - TSF_COUNT
     - RO
     - 0
     - Commands answered TASK SET FULL
   * - 12h
     - CRC_COUNT
     - RO
     - 0
     - Frames discarded for a bad CRC
   * - 13h
     - DISCARD_COUNT
     - RO
     - 0
     - Other discarded frames and dropped IU words
   * - 14h
     - WREADY_LATENCY
     - RO
     - 0
     - Bits [7:0], core cycles of the latest Write Ready, saturating at 255

Counters are 32 bits, wrap, and are cleared only by ``rst_n_i``. A register
write lands at once, also during a soft reset, because the SPI block is never
soft-reset. A write to a register used by a unit in reset takes effect when
that unit leaves reset.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Reset
     - Resets
     - Outstanding commands
     - Length
   * - ``rst_n_i``
     - Everything, registers and counters included
     - Ended without status
     - at least 6.0 us, with all three clocks running
   * - USB_RESET
     - USB port, ``uas_rx``, ``uas_tx`` and both sides of the USB crossing
       FIFOs
     - Ended without status, slots freed per target by nexus recovery
     - 1,024 core_clk cycles
   * - SAS_RESET
     - SAS port, ``ssp_tx``, ``ssp_rx`` and both sides of the SAS crossing
       FIFOs
     - Ended without status, slots freed per target by nexus recovery
     - 1,024 core_clk cycles
   * - CORE_RESET
     - Everything except the SPI block and the reset control, so every
       crossing FIFO on both sides and the port logic facing them
     - Ended without status
     - 1,024 core_clk cycles

``rst_n_i`` asserts at once and is released in each clock domain through two
synchronizer stages. A soft reset is started by writing 1 to its CONTROL bit
and lasts exactly 1,024 core_clk cycles (8.53 us). Writing 1 to a bit whose
reset is active does not extend it.

Every reset ends every outstanding command and task management function
without status. After a USB reset the host side of those commands is gone.
After a SAS or core reset the frames in flight are lost, and the host recovers
by its command time-out and an ABORT TASK, which then finds no tag and gets
00h. A USB or SAS reset leaves the command logic running. It marks every slot
aborting, drops the bindings, purges the staged frames and runs nexus
recovery, and the slots of target *t* are freed when *t*'s I_T NEXUS RESET
completes. While a side is in reset, nothing is sent to it.

Nexus recovery runs after every reset. For each target it sends CLEAR(*t*)
and then a TASK frame I_T NEXUS RESET (function 10h, tag 33), and the target's
RESPONSE to it ends that target's recovery. The bridge keeps granting data-in
slots to a target in recovery, one at a time within the quota, because a
DATA frame of an old command can stand ahead of that RESPONSE in the target's
order and would otherwise hold it back for ever. Such frames are discarded. While a target is in recovery,
new commands to it are accepted and wait in their slots, and their COMMAND
frames go out after the recovery. Frames from it are discarded. A RESPONSE on
tag 33 that arrives after the recovery has queued its I_T NEXUS RESET ends
that recovery, even if it answers an earlier recovery's I_T NEXUS RESET. A
later one is discarded. The target still receives the later I_T NEXUS RESET
before any new COMMAND frame. Recovery starts once the sas side and the core units facing it are out of reset. It
builds its frames with OWN_ADDR and TARGET_ADDR as they are at that time.

From release 2.1, SAS_START (CONTROL bit 3) holds the first recovery after
``rst_n_i`` until software sets the bit, because the address registers are
0 until then and no drive would answer. While the bit is clear, STATUS bits
[15:8] read FFh, commands are accepted and wait in their slots, and nothing is
sent on the SAS transmit port, neither a frame nor a GRANT or CLEAR. A USB
reset leaves the recovery held. Writing 1 to SAS_START, SAS_RESET or
CORE_RESET sets the bit, and recovery then runs with the addresses as they
are. The bit stays set through every soft reset, so recovery after a later
soft reset runs at once. In release 2.0 recovery runs at once after
``rst_n_i`` as well, with addresses of 0, and bit 3 reads 0 (see
*Hoddesdonite-BRG integration notes* for the start-up sequences of both).

No port accepts a transfer while the logic behind it is in reset, and a port
stays closed until both sides of its crossing FIFOs are out of reset.
The controller is not reset with the bridge. Software empties its four pipes
while a USB, core or chip reset is active, because the bridge reads whatever
is left in them afterwards as new IUs and data. The
first cycle after a reset ends is a normal cycle, and a flag or word presented
in it is taken.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Mode
     - ``test_mode_i``
     - ``scan_en_i``
     - ``bist_mode_i``
     - Behavior
   * - func
     - 0
     - 0
     - 0
     - As specified above
   * - shift
     - 1
     - 1
     - 0
     - All clocks at 40 ns. Chain *k* enters on ``usb_dq_io[k]`` and leaves
       on ``usb_dq_io[8 + k]``, for *k* = 0 to 7. Each chain lies in one clock
       domain
   * - bist
     - 0
     - 0
     - 1
     - Memory BIST at core speed after reset release, described below

In test mode (``test_mode_i`` = 1) every reset synchronizer is bypassed, so
each domain's reset is ``rst_n_i`` itself, and the clock gates are forced
open. Scan capture is ``test_mode_i`` = 1 with ``scan_en_i`` = 0.

When ``bist_mode_i`` = 1 (with ``test_mode_i`` = 0) while ``rst_n_i`` is
released, the memory BIST runs March C- once on all 11 SRAMs at core speed
through their BIST ports. It then sets BIST.done and the fail bits, which hold
until the next ``rst_n_i`` or CORE_RESET. While ``bist_mode_i`` = 1 the USB and SAS ports
stay closed as in reset, and SPI works.

Requests that meet
------------------

These are the cases in which two requests can meet on one resource, with the
outcome that verification must expect, or the statement that the order is
free.

Two pipes at once
   Both are served in turns. The order between pipes is free, the order of
   words within a pipe is kept, and every pipe with pending work is served
   within a bounded time.

An abort against an XFER_RDY in flight
   If the XFER_RDY is taken before the abort, the command may become pending
   or bound, and the abort then drops the pending bit or ends the binding with
   the data-out pktend. A Write Ready may therefore have been sent. If the
   abort is taken first, the XFER_RDY is discarded. Which comes first is free.
   In both cases the host gets only the Response IU, with the target's code.

An abort against a RESPONSE in flight
   If the RESPONSE is taken first, the command is status-pending. Its Sense
   IU goes out and then Response IU 00h, and no TASK frame is sent. If the
   abort is taken first, the RESPONSE is discarded, the TASK frame goes out,
   and the host gets only the Response IU with the target's code. Which comes
   first is free.

An abort of a waiting command
   The command is freed at once, Response IU 00h, and no frame is sent. This
   includes a command that waits for its target's nexus recovery. A command
   whose COMMAND frame is already queued is issued, and its COMMAND frame
   goes out before the TASK frame.

A RESPONSE against its own data-in
   The device keeps a target's frames in order, so the RESPONSE arrives after
   the command's last DATA frame. The Sense IU waits until every staged frame
   has streamed and pipe 2 has been closed with pktend. A read whose frames
   are staged but not yet bound waits for its binding and streams first.

A register write against a soft reset
   The write lands at once. A unit in reset takes the new value when it
   leaves reset. Writing CONTROL with a bit whose reset is active does not
   extend that reset, and the other bits of the same write start their resets.

Two resets at once
   ``rst_n_i`` overrides every soft reset. Soft resets count their 1,024
   cycles each from their own start, and a group leaves reset only when every
   reset that covers it has ended. Nexus recovery runs once, after the sas
   side is out of reset.

A task management function while another is pending on the same target
   The second gets Response IU 05h. The first continues. Functions on
   different targets are independent. During nexus recovery every earlier
   command of the target has ended and new ones wait, so an ABORT TASK gets
   Response IU 00h at once.

An overlapped tag
   A Command IU whose tag equals an outstanding command's gets Response IU
   0Ah with that tag, and the outstanding command continues and later gets
   its own IUs under the same tag. A command stays outstanding until its
   Sense IU has been handed to the USB port. Tags of Task Management IUs are
   not compared.

Two XFER_RDYs from different targets
   Both commands become pending. One is bound and gets its Write Ready, and
   the other is bound when the first binding has ended. The choice is free.
   The 9-cycle bound applies only to a Write Ready sent while the pipes are
   free.

A Command IU against a SAS reset
   A Command IU that the bridge has read but not yet given a slot when a SAS
   reset starts is either ended by the reset or accepted after it to wait for
   recovery. Which is free.

Commands to a target in recovery
   They are accepted and wait in their slots with their CDBs in records, and
   their COMMAND frames go out after the recovery, in a free order. If no CDB
   record is free a command gets TASK SET FULL. Frames from the target are
   discarded, except the RESPONSE to the I_T NEXUS RESET.

A second read on a target with one issued
   It waits in its slot with its CDB in a record and is issued after the
   first read's RESPONSE. If no CDB record is free it gets TASK SET FULL.
   Among several waiting commands of one target the order is free. A command
   that is not a data-in candidate is issued at once.

A GRANT and a CLEAR of the same target
   Items to the device keep their order. A GRANT offered before a CLEAR of
   the same target goes out before it.
