Hoddesdonite-BRG microarchitecture
==================================

``brg_core`` is flat apart from the crossing units, which hold their port
logic, and ``tag_xlate``, which holds the ready scheduler, the CAM and its two
SRAMs. Every unit below runs on core_clk unless its clock is named. The port
names and widths are those of ``brg_core``, which is the single source for
them.

Hierarchy
---------

.. code-block:: text

    brg_chip
      u_core                  brg_core
        u_rst_ctl             rst_ctl (rst_sync per group, sync_bit for bist_mode)
        u_spi_regs            spi_regs (sync_bit for SCK, CS and MOSI)
        u_usb_cdc             usb_cdc
          u_usb_port          usb_port, usb_clk
          (one async_fifo per pipe)
        u_uas_rx              uas_rx
        u_uas_tx              uas_tx
        u_sas_cdc             sas_cdc
          u_sas_port          sas_port, sas_clk
          u_rx_fifo           async_fifo, sas to core
          u_tx_fifo           async_fifo, core to sas
        u_ssp_rx              ssp_rx
        u_ssp_tx              ssp_tx
        u_stage_buf           stage_buf
          u_sense             sram_1p_256x32
          u_dout0 .. u_dout3  sram_2p_512x32
          u_din0 .. u_din3    sram_2p_512x32
        u_tag_xlate           tag_xlate
          u_rdy_sched         rdy_sched
          u_nexus             sram_1p_256x64
          u_offset            sram_1p_256x48
        u_mbist               mbist
      u_pad_*                 pad cells, one per pin and supply pad

Each SRAM wrapper holds its macro as ``u_macro``, so the macros are
``u_core.u_tag_xlate.u_nexus.u_macro`` and so on. Scripts find them by master
name, not by path. The shared modules are ``sram_1p_256x64``,
``sram_1p_256x48``, ``sram_1p_256x32`` and ``sram_2p_512x32`` (SRAM
wrappers), ``clk_gate`` (around ``sg13g2_slgcp_1``), ``sync_bit`` (two-stage
synchronizer), ``rst_sync`` (reset synchronizer, bypassed in test mode),
``async_fifo`` (dual-clock FIFO) and ``crc32_word`` (one word of CRC-32).

Conventions
-----------

A valid/ready transfer happens at a rising edge at which both are 1, and a
valid, once 1, holds with stable data until it is accepted. A pulse is one
core cycle. An SRAM read request presented in cycle *c* gives read data in
cycle *c* + 2. Offsets and lengths inside the core are in 32-bit words unless
the name says bytes. Slot numbers are 7 bits wide for every value of
``SLOTS``.

``async_fifo`` has ports ``wclk``, ``wrst_n``, ``wvalid``, ``wready``,
``wdata``, ``rclk``, ``rrst_n``, ``rvalid``, ``rready``, ``rdata``,
``wcount`` and ``rcount``. Its ``wready`` and ``rvalid`` include the condition
that both sides are out of reset, and each count is the fill level as seen by
its own side.

Units with clock gates (``uas_rx``, ``uas_tx``, ``ssp_rx``, ``ssp_tx``,
``stage_buf`` and ``tag_xlate``) take ``test_mode``, which drives the
``test_en`` input of each of their clock gates.

USB crossing
------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 32
     - ``usb_cdc`` to ``uas_rx``
     - Words of pipe 0
   * - ``dout_valid``, ``dout_ready``, ``dout_data``
     - 32
     - ``usb_cdc`` to ``uas_rx``
     - Words of pipe 3
   * - ``stat_valid``, ``stat_ready``, ``stat_data``
     - 33
     - ``uas_tx`` to ``usb_cdc``
     - {end, word} for pipe 1. end = 1 puts pktend on the second bus half of
       the word
   * - ``din_valid``, ``din_ready``, ``din_data``
     - 34
     - ``uas_tx`` to ``usb_cdc``
     - {nodata, end, word} for pipe 2. end = 1 puts pktend on this word.
       nodata = 1 is a pktend alone on pipe 2 (word ignored), which closes a
       data-in transfer
   * - ``din_closed``
     - 1
     - ``usb_cdc`` to ``uas_tx``
     - Pulse after ``usb_port`` has driven a nodata pktend on pipe 2 (a
       toggle synchronized back)
   * - ``dout_flush_req``
     - 1
     - ``uas_rx`` to ``usb_cdc``
     - Level, four-phase with ``dout_flush_ack``
   * - ``dout_flush_ack``
     - 1
     - ``usb_cdc`` to ``uas_rx``
     - Level, already synchronized to core_clk

The data-out FIFO's free space is the credit. ``usb_port`` reads pipes 0 and
3 in whole 32-bit words. It starts a word only while the FIFO can take every
word it has in flight and the new one, and reads the lower half at the next
edge that the pipe's flag allows, whatever the room, the turn or a flush
request, because a lone bus word left in a pipe never raises its flag again.

On ``dout_flush_req`` = 1 the usb side starts no more words on pipe 3, lets
reads in flight land in the FIFO, and waits until the first word of a Write
Ready IU has been written to pipe 1 since the last pktend, because the host
starts a data-out transfer only after its Write Ready. It then drives the
data-out pktend once (``usb_addr`` = 3, ``usb_rd_n`` = ``usb_wr_n`` = 1,
``usb_pktend_n`` = 0) and raises ``dout_flush_ack``. It lowers the acknowledge
after the request falls. Every binding that ends has had its Write Ready
loaded, since ``rdy_sched`` binds a write only when it loads the IU and never
cancels a loaded one.

``uas_tx`` reports a close done only after ``din_closed``, so the Sense IU
that follows can never reach the controller before the last data-in word.

Host IUs and data-out
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``iu_valid``, ``iu_ready``
     -
     - ``uas_rx`` to ``tag_xlate``
     - One decoded IU per transfer
   * - ``iu_tmf``
     - 1
     -
     - 0 Command IU, 1 Task Management IU
   * - ``iu_tag``
     - 16
     -
     - UAS tag
   * - ``iu_lun_ok``, ``iu_target``
     - 1, 3
     -
     - LUN valid, target from LUN byte 9 bits [2:0]
   * - ``iu_addcdb_ok``
     - 1
     -
     - ADDITIONAL CDB LENGTH is 0
   * - ``iu_attr``
     - 3
     -
     - Task attribute
   * - ``iu_cdb``
     - 128
     -
     - {w4, w5, w6, w7}, CDB byte 0 in [127:120]
   * - ``iu_function``, ``iu_managed_tag``
     - 8, 16
     -
     - Task management function and managed tag
   * - ``wr_bound``
     - 1
     - ``tag_xlate`` to ``uas_rx``
     - A write holds the data-out pipe
   * - ``wr_slot``, ``wr_target``, ``wr_sas_tag``
     - 7, 3, 5
     - ``tag_xlate`` to ``uas_rx``
     - The bound write
   * - ``wr_offset``
     - 24
     - ``tag_xlate`` to ``uas_rx``
     - Word offset of the command's next unclaimed word
   * - ``wr_window``
     - 24
     - ``tag_xlate`` to ``uas_rx``
     - Words left in the open window, 0 when closed
   * - ``wr_take``, ``wr_take_words``
     - 1, 9
     - ``uas_rx`` to ``tag_xlate``
     - Pulse claiming L words of the window
   * - ``wr_end_req``
     - 1
     - ``tag_xlate`` to ``uas_rx``
     - Level, end the bound write (RESPONSE or abort)
   * - ``wr_end_done``
     - 1
     - ``uas_rx`` to ``tag_xlate``
     - Level, until ``wr_end_req`` falls
   * - ``dout_alloc_valid``, ``dout_alloc_slot``, ``dout_alloc_take``
     - 1, 3, 1
     - ``stage_buf`` and ``uas_rx``
     - Lowest free data-out slot, and the pulse that takes it
   * - ``dout_wr_req``, ``dout_wr_slot``, ``dout_wr_addr``, ``dout_wr_data``
     - 1, 3, 8, 32
     - ``uas_rx`` to ``stage_buf``
     - Slot write, always accepted
   * - ``dout_purge_free``, ``dout_purge_slot``
     - 1, 3
     - ``uas_rx`` to ``stage_buf``
     - Return of an abandoned slot, one per cycle
   * - ``dframe_valid``, ``dframe_ready``
     -
     - ``uas_rx`` to ``ssp_tx``
     - A filled slot ready to send
   * - ``dframe_slot``, ``dframe_words``, ``dframe_target``,
       ``dframe_sas_tag``, ``dframe_offset``
     - 3, 9, 3, 5, 24
     -
     - Slot, length, target, SAS tag and word offset of the DATA frame

To start a DATA frame ``uas_rx`` needs a free staging slot and ``wr_window``
> 0. It takes the slot, claims L = min(256, ``wr_window``) words with
``wr_take``, and starts no second claim in the cycle after a claim, because
``tag_xlate`` updates ``wr_offset`` += L and ``wr_window`` -= L from the next
cycle. It writes the L words that it pops from the data-out FIFO into the
slot, then offers the frame on ``dframe_*`` with the offset at which it
claimed. Completed frames queue in order, and ``ssp_tx`` frees a slot once it
has sent the frame.

At ``wr_end_req`` ``uas_rx`` abandons the frame being filled and every queued
frame that ``ssp_tx`` has not accepted, returning their slots. It raises
``dout_flush_req`` and discards every word it pops. Once ``dout_flush_ack`` is
1 it waits 4 cycles, drains the FIFO until empty, lowers the request, waits
for the acknowledge to fall, and raises ``wr_end_done``. ``tag_xlate`` lowers
``wr_bound`` together with ``wr_end_req``.

IUs to the host and data-in
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``ui_valid``, ``ui_ready``
     -
     - ``tag_xlate`` to ``uas_tx``
     - One IU to send
   * - ``ui_kind``
     - 2
     -
     - 0 Sense, 1 Response, 2 Read Ready, 3 Write Ready
   * - ``ui_tag``, ``ui_status``, ``ui_code``
     - 16, 8, 8
     -
     - UAS tag, status (Sense), response code (Response)
   * - ``ui_sense_rec``, ``ui_sense_len``
     - 5, 6
     -
     - Sense record and length in bytes (0 to 32)
   * - ``ui_slot``
     - 7
     -
     - Carried back on ``ui_done_slot``
   * - ``ui_done``, ``ui_done_kind``, ``ui_done_slot``
     - 1, 2, 7
     - ``uas_tx`` to ``tag_xlate``
     - Pulse when the IU's last word was accepted by ``usb_cdc``
   * - ``stat_idle``
     - 1
     - ``uas_tx`` to ``tag_xlate``
     - No IU in progress and ``stat_ready`` = 1
   * - ``wready_first``
     - 1
     - ``uas_tx`` to ``tag_xlate``
     - Pulse when the first word of a Write Ready is accepted by ``usb_cdc``
   * - ``dcmd_valid``, ``dcmd_ready``
     -
     - ``tag_xlate`` to ``uas_tx``
     - One data-in stream command
   * - ``dcmd_close``, ``dcmd_slot``, ``dcmd_words``
     - 1, 3, 9
     -
     - 0 streams ``dcmd_words`` (1 to 256) words of data-in slot
       ``dcmd_slot``, 1 pushes one nodata entry
   * - ``dcmd_done``
     - 1
     - ``uas_tx`` to ``tag_xlate``
     - Pulse when a stream's last word was accepted, or at ``din_closed``
       for a close
   * - ``din_rd_req``, ``din_rd_slot``, ``din_rd_addr``, ``din_rd_data``
     - 1, 3, 8, 32
     - ``uas_tx`` and ``stage_buf``
     - Data-in slot read, dedicated port
   * - ``sense_rd_req``, ``sense_rd_gnt``, ``sense_rd_addr``,
       ``sense_rd_data``
     - 1, 1, 8, 32
     - ``uas_tx`` and ``stage_buf``
     - Sense read, arbitrated. Address {record [4:0], word [2:0]}

At most one stream command is in progress in ``uas_tx``. The IU words follow
the formats in *Hoddesdonite-BRG interface*, and the last word of each IU goes
out with end = 1.

Received frames
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``rxw_valid``, ``rxw_ready``, ``rxw_data``
     - 34
     - ``sas_cdc`` to ``ssp_rx``
     - {ctl [1:0], word}, non-idle words only
   * - ``fr_valid``, ``fr_ready``
     -
     - ``ssp_rx`` to ``tag_xlate``
     - One checked frame, all fields from flops
   * - ``fr_kind``
     - 2
     -
     - 0 XFER_RDY, 1 DATA, 2 RESPONSE
   * - ``fr_target``, ``fr_tag``, ``fr_ok``
     - 3, 16, 1
     -
     - Target (descriptor), tag (h4[31:16]), CRC and header good
   * - ``fr_offset``, ``fr_length``
     - 32, 32
     -
     - Bytes. XFER_RDY x0 and x1, DATA h5 and payload length
   * - ``fr_dslot_valid``, ``fr_dslot``
     - 1, 3
     -
     - The data-in slot that a DATA payload went into
   * - ``fr_status``, ``fr_datapres``, ``fr_code``
     - 8, 2, 8
     -
     - RESPONSE fields. The code is response data byte 3 when datapres is 1,
       else 0
   * - ``fr_sense_len``
     - 6
     -
     - Sense bytes kept, min(32, sense length)
   * - ``fr_rec_valid``, ``fr_rec``
     - 1, 5
     -
     - The record that sense data went into
   * - ``dslot_target``
     - 3
     - ``ssp_rx`` to ``tag_xlate``
     - Target in the descriptor of the frame just received that takes a
       slot (a DATA frame, whatever its header checks found, or a frame that
       may be one with a damaged type)
   * - ``dslot_valid``, ``dslot_slot``
     - 1, 3
     - ``tag_xlate`` to ``ssp_rx``
     - Combinational answer: the slot reserved for that target by a grant
   * - ``dslot_req``
     - 1
     - ``ssp_rx`` to ``tag_xlate``
     - Pulse taking that slot
   * - ``din_cand_valid``, ``din_cand_tag``
     - 8, 40
     - ``tag_xlate`` to ``ssp_rx``
     - Per target: an issued data-in candidate (live or aborting) whose
       COMMAND frame has gone out, and the SAS tag of that frame
   * - ``recovery``
     - 8
     - ``tag_xlate`` to ``ssp_rx``
     - Per target: nexus recovery in progress
   * - ``din_wr_req``, ``din_wr_slot``, ``din_wr_addr``, ``din_wr_data``
     - 1, 3, 8, 32
     - ``ssp_rx`` to ``stage_buf``
     - Data-in slot write, dedicated port, always accepted
   * - ``rec_sense_req``, ``rec_sense_gnt``, ``rec_sense_id``
     - 1, 1, 5
     - ``ssp_rx`` and ``stage_buf``
     - Record request (level) and grant (pulse)
   * - ``sense_wr_req``, ``sense_wr_gnt``, ``sense_wr_addr``,
       ``sense_wr_data``
     - 1, 1, 8, 32
     - ``ssp_rx`` and ``stage_buf``
     - Sense write, arbitrated, held until granted
   * - ``rec_drop``, ``rec_drop_id``
     - 1, 5
     - ``ssp_rx`` to ``stage_buf``
     - Return of a record taken by a bad frame

``ssp_rx`` checks the descriptor, the header (OWN_ADDR, TARGET_ADDR of the
descriptor's target, frame type, lengths in whole words, payload length) and
the CRC. It counts CRC errors and the frames that its own checks drop. Every
DATA frame that reaches h5 takes the slot reserved for its descriptor's
target, if there is one, also when its descriptor or header failed a check,
because the device spent that target's grant on it. A frame of unknown type,
and an XFER_RDY, takes that slot too when ``tag_xlate`` reports that its h4
tag is the target's issued data-in candidate (``din_cand_valid``,
``din_cand_tag``), or when the target is in nexus recovery, since a bit error
in h0 can hide a DATA frame's type. Such an XFER_RDY is then marked bad. A frame with a bad CRC or
header is still presented with ``fr_ok`` = 0 when it had taken a data-in slot
or a record, so that ``tag_xlate`` can release them, and is otherwise
dropped. ``ssp_rx`` may receive the next frame's words while
``fr_valid`` waits, but presents no second frame before the first is
accepted. While it waits for a record grant it stalls its input.

Frames to transmit
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``cf_valid``, ``cf_ready``
     -
     - ``tag_xlate`` to ``ssp_tx``
     - One command-side item
   * - ``cf_kind``
     - 2
     -
     - 0 COMMAND, 1 TASK, 2 CLEAR
   * - ``cf_target``, ``cf_tag``, ``cf_attr``, ``cf_cdb``
     - 3, 16, 3, 128
     -
     - COMMAND fields (``cf_tag`` is the SAS tag, 32 for TASK)
   * - ``cf_function``, ``cf_managed_tag``
     - 8, 16
     -
     - TASK fields
   * - ``gc_valid``, ``gc_ready``, ``gc_target``
     - 1, 1, 3
     - ``tag_xlate`` to ``ssp_tx``
     - GRANT(target)
   * - ``dout_rd_req``, ``dout_rd_slot``, ``dout_rd_addr``,
       ``dout_rd_data``
     - 1, 3, 8, 32
     - ``ssp_tx`` and ``stage_buf``
     - Data-out slot read, dedicated port
   * - ``dout_sent_free``, ``dout_sent_slot``
     - 1, 3
     - ``ssp_tx`` to ``stage_buf``
     - Pulse after a frame's last payload word was read
   * - ``txw_valid``, ``txw_ready``, ``txw_data``
     - 34
     - ``ssp_tx`` to ``sas_cdc``
     - {ctl [1:0], word}

At every item boundary ``ssp_tx`` serves ``gc_*`` first, then ``cf_*``, then
``dframe_*``. A GRANT offered before a CLEAR of the same target therefore goes
out before it, and the items of each input keep their order. The DATA frame's
h5 carries the byte offset, four times ``dframe_offset``.

SAS crossing
------------

``sas_port`` captures the receive pins on both edges of sas_clk, drops idle
words and writes the rest into the receive FIFO. It drives ``sas_rx_rdy``
from a flop, high while the receive FIFO has at least 6 free entries, which
covers the words in flight. It launches ``txw`` words on both edges, and sends
idle words when nothing is queued or after sampling ``sas_tx_rdy`` = 0 (at
most 2 more words). In reset it holds ``sas_rx_rdy`` = 0 and the transmit
side idle.

Staging
-------

Data-out slot *s* lives in ``u_dout[s >> 1]`` at addresses {s[0], addr[7:0]},
and data-in slot *s* in ``u_din[s >> 1]`` in the same way. Port A writes
(``uas_rx`` for data-out, ``ssp_rx`` for data-in) and port B reads (``ssp_tx``
and ``uas_tx``). The 2P macro has no conflict handling, and none is needed,
because a slot is read only after its frame is complete and is rewritten only
after it has been freed.

The data-out slot pool is in ``stage_buf``. ``dout_sent_free`` and
``dout_purge_free`` may both pulse in one cycle. The data-in slots are
allocated by ``tag_xlate`` through its grants.

``u_sense`` serves one access per cycle among sense writes (``ssp_rx``), CDB
reads and writes (``tag_xlate``) and sense reads (``uas_tx``), round robin. A
``*_gnt`` is 1 in the cycle in which its request is taken, and read data
appears on ``sense_rd_data`` and ``cdb_rdata`` (one capture flop) two cycles
after the granted cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 44

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``rec_cdb_req``, ``rec_cdb_gnt``, ``rec_cdb_id``
     - 1, 1, 5
     - ``tag_xlate`` and ``stage_buf``
     - CDB record request (level) and grant (pulse). Granted only while
       fewer than 16 records hold CDBs
   * - ``rec_free``, ``rec_free_id``
     - 1, 5
     - ``tag_xlate`` to ``stage_buf``
     - Return of a record
   * - ``cdb_req``, ``cdb_gnt``, ``cdb_we``, ``cdb_addr``, ``cdb_wdata``,
       ``cdb_rdata``
     - 1, 1, 1, 8, 32, 32
     - ``tag_xlate`` and ``stage_buf``
     - CDB access, address {record, word}

The pool keeps a kind bit per record for the CDB count. ``rec_free`` and
``rec_drop`` may coincide.

Command logic
-------------

``tag_xlate`` holds the CAM, the slot table with each slot's state, SAS tag
allocation, the nexus and offset tables, the sending of COMMAND frames, the
task management engine, nexus recovery, the lookup pipeline, the data-in slot
reservation and grants, and the freeing of slots, tags and records on
``ui_done``. ``u_rdy_sched`` holds the pending XFER_RDY bit per slot, the
write binding and window, the read staging order and data-in binding, and the
status pipe arbitration.

A dropped frame that had taken a data-in slot gives the slot back, but the
device may still hold that slot's grant: the frame can be a DATA frame sent on
an older grant, or an XFER_RDY or RESPONSE taken for a damaged DATA frame.
``u_rdy_sched`` therefore marks the target, and at the end of its read, its
abort or its recovery requests a CLEAR for it (``cancel_mask``) even when no
slot of the target is still granted. It grants the target nothing until
``ssp_tx`` has taken that CLEAR (``clear_sent``).

From ``rst_ctl`` it takes ``usb_side_busy`` and ``sas_side_busy``. While
either is high, every outstanding command is aborted without status and the
bindings are dropped (``wr_end_req`` only if the usb side is up, since nothing
is sent to a side in reset), and nexus recovery runs once the sas side is up.
To ``spi_regs`` it gives ``recovery[7:0]``, ``dout_bound``, ``din_bound``,
``slots_used``, the events ``ev_cmd``, ``ev_tsf`` and ``ev_discard`` (lookup
rejects), and ``wready_latency``. The latency counts core cycles from the
CRC-accept edge of a first XFER_RDY (the rise of ``fr_valid`` less one) to
``wready_first``, saturating at 255.

Lookup pipeline
---------------

The table counts core clock edges from the one at which ``ssp_rx`` accepts
the CRC word of a command's first XFER_RDY, for the case in which the
data-out pipe is unbound and the status pipe idle. The Write Ready's first
word must be accepted by ``usb_cdc`` at edge 9 at the latest. An assertion in
``tag_xlate`` checks the bound.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Step
     - Seen on
   * - 0
     - Last word (CRC) accepted, CRC register updated
     - ``rxw_valid`` and ``rxw_ready``
   * - 1
     - CRC compared and frame fields registered, SRAM addresses driven from
       them
     - ``fr_valid`` rises
   * - 2
     - ``u_nexus`` and ``u_offset`` capture the address {target, tag}
     -
   * - 3
     - Read data captured in the flops at the SRAM pins
     -
   * - 4
     - Slot state and offset checked and registered, request to
       ``u_rdy_sched``
     -
   * - 5
     - Binding granted and registered
     -
   * - 6
     - First Write Ready word written into ``usb_cdc``
     - ``wready_first``
   * - 7 to 9
     - Spare, for stages that timing may need
     -

A frame's lookup reads the tables while an earlier frame's update may still
be in the pipeline. Such a read-after-write on one entry must see the
updated value. How the pipeline does this, and what the pipeline model
checks, is described in *Hoddesdonite-BRG protocol models*.
