// Unit bench of tag_xlate and rdy_sched, with small models of the units around them
`timescale 1ns/1ps
module tag_xlate_tb;

  localparam int SLOTS = 64;

  localparam logic [1:0] FR_XFER     = 2'd0;
  localparam logic [1:0] FR_DATA     = 2'd1;
  localparam logic [1:0] FR_RESPONSE = 2'd2;

  localparam logic [1:0] CF_COMMAND = 2'd0;
  localparam logic [1:0] CF_TASK    = 2'd1;
  localparam logic [1:0] CF_CLEAR   = 2'd2;

  localparam logic [1:0] UI_SENSE    = 2'd0;
  localparam logic [1:0] UI_RESPONSE = 2'd1;
  localparam logic [1:0] UI_RREADY   = 2'd2;
  localparam logic [1:0] UI_WREADY   = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4.1665 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Boundary signals
  logic         usb_side_busy = 1'b0;
  logic         sas_side_busy = 1'b0;
  logic         iu_valid = 1'b0;
  logic         iu_ready;
  logic         iu_tmf = 1'b0;
  logic [15:0]  iu_tag = '0;
  logic         iu_lun_ok = 1'b1;
  logic [2:0]   iu_target = '0;
  logic         iu_addcdb_ok = 1'b1;
  logic [2:0]   iu_attr = '0;
  logic [127:0] iu_cdb = '0;
  logic [7:0]   iu_function = '0;
  logic [15:0]  iu_managed_tag = '0;
  logic         fr_valid = 1'b0;
  logic         fr_ready;
  logic [1:0]   fr_kind = '0;
  logic [2:0]   fr_target = '0;
  logic [15:0]  fr_tag = '0;
  logic         fr_ok = 1'b1;
  logic [31:0]  fr_offset = '0;
  logic [31:0]  fr_length = '0;
  logic         fr_dslot_valid = 1'b0;
  logic [2:0]   fr_dslot = '0;
  logic [7:0]   fr_status = '0;
  logic [1:0]   fr_datapres = '0;
  logic [7:0]   fr_code = '0;
  logic [5:0]   fr_sense_len = '0;
  logic         fr_rec_valid = 1'b0;
  logic [4:0]   fr_rec = '0;
  logic         cf_valid;
  logic         cf_ready;
  logic [1:0]   cf_kind;
  logic [2:0]   cf_target;
  logic [15:0]  cf_tag;
  logic [2:0]   cf_attr;
  logic [127:0] cf_cdb;
  logic [7:0]   cf_function;
  logic [15:0]  cf_managed_tag;
  logic         rec_cdb_req;
  logic         rec_cdb_gnt;
  logic [4:0]   rec_cdb_id;
  logic         rec_free;
  logic [4:0]   rec_free_id;
  logic         cdb_req;
  logic         cdb_gnt;
  logic         cdb_we;
  logic [7:0]   cdb_addr;
  logic [31:0]  cdb_wdata;
  logic [31:0]  cdb_rdata = '0;
  logic         wr_bound;
  logic [6:0]   wr_slot;
  logic [2:0]   wr_target;
  logic [4:0]   wr_sas_tag;
  logic [23:0]  wr_offset;
  logic [23:0]  wr_window;
  logic         wr_take = 1'b0;
  logic [8:0]   wr_take_words = '0;
  logic         wr_end_req;
  logic         wr_end_done = 1'b0;
  logic         ui_valid;
  logic         ui_ready;
  logic [1:0]   ui_kind;
  logic [15:0]  ui_tag;
  logic [7:0]   ui_status;
  logic [7:0]   ui_code;
  logic [4:0]   ui_sense_rec;
  logic [5:0]   ui_sense_len;
  logic [6:0]   ui_slot;
  logic         ui_done = 1'b0;
  logic [1:0]   ui_done_kind = '0;
  logic [6:0]   ui_done_slot = '0;
  logic         stat_idle;
  logic         wready_first = 1'b0;
  logic         dcmd_valid;
  logic         dcmd_ready;
  logic         dcmd_close;
  logic [2:0]   dcmd_slot;
  logic [8:0]   dcmd_words;
  logic         dcmd_done = 1'b0;
  logic         dslot_req = 1'b0;
  logic [2:0]   dslot_target = '0;
  logic         dslot_valid;
  logic [2:0]   dslot_slot;
  logic [7:0]   din_cand_valid;
  logic [39:0]  din_cand_tag;
  logic         gc_valid;
  logic         gc_ready;
  logic [2:0]   gc_target;
  logic         nexus_bist_fail;
  logic         offset_bist_fail;
  logic         ev_cmd;
  logic         ev_tsf;
  logic         ev_discard;
  logic [7:0]   wready_latency;
  logic [7:0]   recovery;
  logic         dout_bound;
  logic         din_bound;
  logic [6:0]   slots_used;

  tag_xlate #(
    .SLOTS (SLOTS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .usb_side_busy    (usb_side_busy),
    .sas_side_busy    (sas_side_busy),
    .sas_start        (1'b1),
    .iu_valid         (iu_valid),
    .iu_ready         (iu_ready),
    .iu_tmf           (iu_tmf),
    .iu_tag           (iu_tag),
    .iu_lun_ok        (iu_lun_ok),
    .iu_target        (iu_target),
    .iu_addcdb_ok     (iu_addcdb_ok),
    .iu_attr          (iu_attr),
    .iu_cdb           (iu_cdb),
    .iu_function      (iu_function),
    .iu_managed_tag   (iu_managed_tag),
    .fr_valid         (fr_valid),
    .fr_ready         (fr_ready),
    .fr_kind          (fr_kind),
    .fr_target        (fr_target),
    .fr_tag           (fr_tag),
    .fr_ok            (fr_ok),
    .fr_offset        (fr_offset),
    .fr_length        (fr_length),
    .fr_dslot_valid   (fr_dslot_valid),
    .fr_dslot         (fr_dslot),
    .fr_status        (fr_status),
    .fr_datapres      (fr_datapres),
    .fr_code          (fr_code),
    .fr_sense_len     (fr_sense_len),
    .fr_rec_valid     (fr_rec_valid),
    .fr_rec           (fr_rec),
    .cf_valid         (cf_valid),
    .cf_ready         (cf_ready),
    .cf_kind          (cf_kind),
    .cf_target        (cf_target),
    .cf_tag           (cf_tag),
    .cf_attr          (cf_attr),
    .cf_cdb           (cf_cdb),
    .cf_function      (cf_function),
    .cf_managed_tag   (cf_managed_tag),
    .rec_cdb_req      (rec_cdb_req),
    .rec_cdb_gnt      (rec_cdb_gnt),
    .rec_cdb_id       (rec_cdb_id),
    .rec_free         (rec_free),
    .rec_free_id      (rec_free_id),
    .cdb_req          (cdb_req),
    .cdb_gnt          (cdb_gnt),
    .cdb_we           (cdb_we),
    .cdb_addr         (cdb_addr),
    .cdb_wdata        (cdb_wdata),
    .cdb_rdata        (cdb_rdata),
    .wr_bound         (wr_bound),
    .wr_slot          (wr_slot),
    .wr_target        (wr_target),
    .wr_sas_tag       (wr_sas_tag),
    .wr_offset        (wr_offset),
    .wr_window        (wr_window),
    .wr_take          (wr_take),
    .wr_take_words    (wr_take_words),
    .wr_end_req       (wr_end_req),
    .wr_end_done      (wr_end_done),
    .ui_valid         (ui_valid),
    .ui_ready         (ui_ready),
    .ui_kind          (ui_kind),
    .ui_tag           (ui_tag),
    .ui_status        (ui_status),
    .ui_code          (ui_code),
    .ui_sense_rec     (ui_sense_rec),
    .ui_sense_len     (ui_sense_len),
    .ui_slot          (ui_slot),
    .ui_done          (ui_done),
    .ui_done_kind     (ui_done_kind),
    .ui_done_slot     (ui_done_slot),
    .stat_idle        (stat_idle),
    .wready_first     (wready_first),
    .dcmd_valid       (dcmd_valid),
    .dcmd_ready       (dcmd_ready),
    .dcmd_close       (dcmd_close),
    .dcmd_slot        (dcmd_slot),
    .dcmd_words       (dcmd_words),
    .dcmd_done        (dcmd_done),
    .dslot_req        (dslot_req),
    .dslot_target     (dslot_target),
    .dslot_valid      (dslot_valid),
    .dslot_slot       (dslot_slot),
    .din_cand_valid   (din_cand_valid),
    .din_cand_tag     (din_cand_tag),
    .gc_valid         (gc_valid),
    .gc_ready         (gc_ready),
    .gc_target        (gc_target),
    .nexus_bist_en    (1'b0),
    .nexus_bist_req   (1'b0),
    .nexus_bist_we    (1'b0),
    .nexus_bist_addr  (8'd0),
    .nexus_bist_data  (1'b0),
    .nexus_bist_fail  (nexus_bist_fail),
    .offset_bist_en   (1'b0),
    .offset_bist_req  (1'b0),
    .offset_bist_we   (1'b0),
    .offset_bist_addr (8'd0),
    .offset_bist_data (1'b0),
    .offset_bist_fail (offset_bist_fail),
    .ev_cmd           (ev_cmd),
    .ev_tsf           (ev_tsf),
    .ev_discard       (ev_discard),
    .wready_latency   (wready_latency),
    .recovery         (recovery),
    .dout_bound       (dout_bound),
    .din_bound        (din_bound),
    .slots_used       (slots_used)
  );

  // Staging slot states as rdy_sched keeps them: 0 free, 1 granted, 2 filling, 3 staged, 4 streaming

  // Checking
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Counters seen at the boundary
  int cmd_events = 0;
  int tsf_events = 0;
  int discard_events = 0;

  always @(posedge clk) begin
    if (ev_cmd)
      cmd_events <= cmd_events + 1;
    if (ev_tsf)
      tsf_events <= tsf_events + 1;
    if (ev_discard)
      discard_events <= discard_events + 1;
  end

  // ssp_tx: frames and grants, with the device's count of unused grants
  typedef struct packed {
    logic [1:0]   kind;
    logic [2:0]   target;
    logic [15:0]  tag;
    logic [2:0]   attr;
    logic [127:0] cdb;
    logic [7:0]   func;
    logic [15:0]  managed;
  } cf_item_t;

  cf_item_t cf_queue [$];
  bit       cf_stall = 1'b0;
  int       device_grants [8];
  int       grants_sent = 0;
  bit       read_open [8];
  logic [4:0] read_tag [8];

  // Grants left over from a finished read must be cleared before the next COMMAND
  function automatic bit is_candidate(input logic [7:0] opcode);
    case (opcode)
      8'h00, 8'h0A, 8'h2A, 8'hAA, 8'h8A, 8'h2E, 8'h8E, 8'h35, 8'h91, 8'h41, 8'h93, 8'h1B, 8'h15, 8'h55:
        is_candidate = 1'b0;
      default:
        is_candidate = 1'b1;
    endcase
  endfunction

  assign cf_ready = !cf_stall;
  assign gc_ready = 1'b1;

  initial begin
    for (int target = 0; target < 8; target++) begin
      device_grants[target] = 0;
      read_open[target]     = 1'b0;
      read_tag[target]      = '0;
    end
  end

  // ssp_rx: issued data-in candidates against the COMMAND frames of reads
  logic [1:0] side_busy_seen = '0;
  logic       side_reset = 1'b0;
  logic       side_reset_before = 1'b0;
  logic [7:0] cand_before = '0;
  logic [7:0] cand_sent_before = '0;
  logic [4:0] cand_sent_tag [8];
  bit         read_issued [8];
  bit         read_aborting [8];
  logic [4:0] read_issued_tag [8];
  bit         drop_due [8];
  int         read_closed_at [8];
  logic [7:0] tag_wrong = '0;
  bit         free_with_cand = 1'b0;
  int         cand_reads = 0;
  int         cand_drops = 0;

  // The RESPONSE that ends a read frees it in the action stage of the lookup pipeline,
  // 4 cycles after ssp_rx hands the frame over. A stage added there moves this figure.
  localparam int CAND_DROP_CYCLES = 4;

  initial begin
    for (int target = 0; target < 8; target++) begin
      cand_sent_tag[target]   = '0;
      read_issued[target]     = 1'b0;
      read_aborting[target]   = 1'b0;
      read_issued_tag[target] = '0;
      drop_due[target]        = 1'b0;
      read_closed_at[target]  = 0;
    end
  end

  function automatic logic [4:0] cand_tag_of(input int target);
    cand_tag_of = din_cand_tag[5 * target +: 5];
  endfunction

  // A side reset ends every command in the cycle after either busy flag rises, as the
  // unit's own abort does
  always @(posedge clk) begin
    side_busy_seen <= {usb_side_busy, sas_side_busy};
    side_reset     <= |({usb_side_busy, sas_side_busy} & ~side_busy_seen);
  end

  // The reference read of a target opens at its COMMAND frame and closes at the
  // RESPONSE that ends it, which is the ABORT TASK's once the TASK frame is out, or at a
  // side reset. The bench never sends a read's own RESPONSE between its ABORT TASK IU
  // and the TASK frame, where the reference would close too early.
  always @(posedge clk) begin
    string read_state;

    if (rst_n) begin
      for (int target = 0; target < 8; target++) begin
        if (din_cand_valid[target] && !cand_before[target] && !cand_sent_before[target])
          check(1'b0, $sformatf("candidate of target %0d shown without a read COMMAND frame before it", target));

        if (cand_sent_before[target] && !side_reset_before) begin
          check(din_cand_valid[target] && cand_tag_of(target) == cand_sent_tag[target],
                $sformatf("candidate of target %0d after its read COMMAND frame: valid %0b tag %0d, expected tag %0d",
                          target, din_cand_valid[target], cand_tag_of(target), cand_sent_tag[target]));
          cand_reads++;
        end

        if (din_cand_valid[target] && cand_tag_of(target) != read_issued_tag[target] && !tag_wrong[target])
          check(1'b0, $sformatf("candidate of target %0d carries tag %0d, its read has tag %0d",
                                target, cand_tag_of(target), read_issued_tag[target]));
        tag_wrong[target] = din_cand_valid[target] && cand_tag_of(target) != read_issued_tag[target];

        if (cand_before[target] && !din_cand_valid[target]) begin
          read_state = read_aborting[target] ? "aborting" : "open";
          check(side_reset_before || !read_issued[target],
                $sformatf("candidate of target %0d dropped while its read with tag %0d is %s", target,
                          read_issued_tag[target], read_state));
          cand_drops++;
        end

        if (drop_due[target] && cycle - read_closed_at[target] >= CAND_DROP_CYCLES) begin
          check(!din_cand_valid[target], $sformatf("candidate of target %0d still shown %0d cycles after the RESPONSE that ends its read",
                                                   target, CAND_DROP_CYCLES));
          drop_due[target] = 1'b0;
        end
      end

      if (side_reset_before && din_cand_valid != 8'h00)
        check(1'b0, $sformatf("candidates %b left in the cycle after a side reset", din_cand_valid));
      if (slots_used == 7'd0 && din_cand_valid != 8'h00 && !free_with_cand)
        check(1'b0, $sformatf("candidates %b with every slot free", din_cand_valid));
      free_with_cand = slots_used == 7'd0 && din_cand_valid != 8'h00;
    end

    // Reference update
    if (side_reset) begin
      for (int target = 0; target < 8; target++) begin
        read_issued[target]   = 1'b0;
        read_aborting[target] = 1'b0;
        drop_due[target]      = 1'b0;
      end
    end

    cand_sent_before <= '0;
    if (cf_valid && cf_ready && cf_kind == CF_COMMAND && is_candidate(cf_cdb[127:120])) begin
      cand_sent_before[cf_target] <= 1'b1;
      cand_sent_tag[cf_target]    <= cf_tag[4:0];
      if (!side_reset) begin
        read_issued[cf_target]     = 1'b1;
        read_aborting[cf_target]   = 1'b0;
        read_issued_tag[cf_target] = cf_tag[4:0];
      end
    end
    if (cf_valid && cf_ready && cf_kind == CF_TASK && cf_function == 8'h01 && read_issued[cf_target]
        && cf_managed_tag == {11'd0, read_issued_tag[cf_target]})
      read_aborting[cf_target] = 1'b1;

    if (fr_valid && fr_ready && fr_kind == FR_RESPONSE && fr_ok && read_issued[fr_target] && !side_reset) begin
      if (read_aborting[fr_target] ? fr_tag == 16'd32 : fr_tag == {11'd0, read_issued_tag[fr_target]}) begin
        read_issued[fr_target]    = 1'b0;
        drop_due[fr_target]       = 1'b1;
        read_closed_at[fr_target] = cycle;
      end
    end

    cand_before       <= rst_n ? din_cand_valid : 8'h00;
    side_reset_before <= side_reset;
  end

  // Grant ledger. Every GRANT that ssp_tx takes reserves a slot in tag_xlate until a
  // frame takes it or a CLEAR of its target cancels it. A frame that takes a slot
  // without spending a grant at the device (an XFER_RDY in recovery, a damaged
  // RESPONSE, a DATA frame started on an older grant) leaves the device a grant ahead
  // of the reserved slots. Once the target's read or recovery has ended, that grant is
  // owed a CLEAR, which must reach the device before the next GRANT of the target.
  int         reserved [8];
  bit         clear_owed [8];
  bit         owed_reported [8];
  string      owed_reason [8];
  logic [7:0] cand_seen = '0;
  logic [7:0] recovery_seen = '0;
  int         ledger_looks = 0;
  int         ledger_excesses = 0;
  int         ledger_cleared = 0;

  initial begin
    for (int target = 0; target < 8; target++) begin
      reserved[target]      = 0;
      clear_owed[target]    = 1'b0;
      owed_reported[target] = 1'b0;
      owed_reason[target]   = "";
    end
  end

  // Causes of a CLEAR. A CLEAR at the end of a read or recovery of a target needs a slot
  // of it still reserved, or one that a discarded frame gave back since its last CLEAR.
  // The CLEARs that open a nexus recovery, up to its I_T NEXUS RESET, need none.
  // A discard shows on ev_discard 4 cycles after its frame is taken.
  localparam int DISCARD_CYCLES = 4;

  typedef struct packed {
    bit         valid;
    bit         took_slot;
    bit         ok;
    logic [2:0] target;
  } taken_frame_t;

  taken_frame_t frame_pipe [DISCARD_CYCLES];
  bit           given_back [8];
  bit           nexus_reset_due [8];
  int           reserved_before;
  int           clear_looks = 0;
  int           clear_starts = 0;
  int           slots_given_back = 0;

  initial begin
    for (int stage = 0; stage < DISCARD_CYCLES; stage++)
      frame_pipe[stage] = '0;
    for (int target = 0; target < 8; target++) begin
      given_back[target]      = 1'b0;
      nexus_reset_due[target] = 1'b1;
    end
  end

  function automatic void ledger_look(input int target, input string where);
    ledger_looks++;
    if (device_grants[target] > reserved[target] && !clear_owed[target]) begin
      clear_owed[target]  = 1'b1;
      owed_reason[target] = $sformatf("%s at cycle %0d, device %0d grants, %0d slots reserved", where, cycle,
                                      device_grants[target], reserved[target]);
      ledger_excesses++;
    end
  endfunction

  // ssp_tx serves a GRANT ahead of a CLEAR taken in the same cycle
  always @(posedge clk) begin
    // Slots given back by discarded frames
    if (frame_pipe[DISCARD_CYCLES-1].valid && frame_pipe[DISCARD_CYCLES-1].took_slot
        && (ev_discard || !frame_pipe[DISCARD_CYCLES-1].ok)) begin
      given_back[frame_pipe[DISCARD_CYCLES-1].target] = 1'b1;
      slots_given_back++;
    end
    for (int stage = DISCARD_CYCLES - 1; stage > 0; stage--)
      frame_pipe[stage] = frame_pipe[stage-1];
    frame_pipe[0] = {fr_valid && fr_ready, fr_dslot_valid, fr_ok, fr_target};

    // Every reset opens a nexus recovery of every target
    if (!rst_n || ({usb_side_busy, sas_side_busy} & ~side_busy_seen) != 2'b00)
      for (int target = 0; target < 8; target++)
        nexus_reset_due[target] = 1'b1;
    for (int target = 0; target < 8; target++)
      if (recovery[target] && !recovery_seen[target])
        nexus_reset_due[target] = 1'b1;

    if (gc_valid && gc_ready) begin
      if (!owed_reported[gc_target])
        check(!clear_owed[gc_target], $sformatf("GRANT(%0d) before the CLEAR(%0d) owed since the %s", gc_target,
                                                gc_target, owed_reason[gc_target]));
      owed_reported[gc_target] = clear_owed[gc_target];
      device_grants[gc_target] = device_grants[gc_target] + 1;
      reserved[gc_target]      = reserved[gc_target] + 1;
      grants_sent = grants_sent + 1;
    end
    reserved_before = (cf_valid && cf_ready) ? reserved[cf_target] : 0;
    if (dslot_req && dslot_valid) begin
      check(reserved[dslot_target] > 0, $sformatf("slot of target %0d taken with no GRANT(%0d) outstanding since its last CLEAR",
                                                   dslot_target, dslot_target));
      if (reserved[dslot_target] > 0)
        reserved[dslot_target] = reserved[dslot_target] - 1;
    end
    if (cf_valid && cf_ready) begin
      cf_queue.push_back({cf_kind, cf_target, cf_tag, cf_attr, cf_cdb, cf_function, cf_managed_tag});
      if (cf_kind == CF_CLEAR && nexus_reset_due[cf_target]) begin
        clear_starts++;
      end else if (cf_kind == CF_CLEAR) begin
        clear_looks++;
        check(reserved_before > 0 || given_back[cf_target],
              $sformatf("CLEAR(%0d) at the end of a read or recovery of target %0d with no cause: no slot of it reserved, none given back by a discarded frame since the last CLEAR(%0d)",
                        cf_target, cf_target, cf_target));
      end
      if (cf_kind == CF_TASK && cf_function == 8'h10)
        nexus_reset_due[cf_target] = 1'b0;
      if (cf_kind == CF_CLEAR) begin
        given_back[cf_target]    = 1'b0;
        device_grants[cf_target] = 0;
        reserved[cf_target]      = 0;
        if (clear_owed[cf_target])
          ledger_cleared++;
        clear_owed[cf_target]    = 1'b0;
        owed_reported[cf_target] = 1'b0;
      end
      if (cf_kind == CF_COMMAND && !din_cand_valid[cf_target] && !recovery[cf_target])
        ledger_look(cf_target, $sformatf("COMMAND frame to target %0d", cf_target));
      if (cf_kind == CF_COMMAND && !read_open[cf_target] && device_grants[cf_target] != 0)
        check(1'b0, $sformatf("COMMAND to target %0d with %0d stale grants", cf_target, device_grants[cf_target]));
      if (cf_kind == CF_COMMAND && is_candidate(cf_cdb[127:120])) begin
        check(!read_open[cf_target], $sformatf("second read issued to target %0d", cf_target));
        read_open[cf_target] = 1'b1;
        read_tag[cf_target]  = cf_tag[4:0];
      end
    end

    // A read ends where its candidate drops outside a side reset, a recovery where its bit drops
    if (rst_n && !usb_side_busy && !sas_side_busy && side_busy_seen == 2'b00 && !side_reset && !side_reset_before) begin
      for (int target = 0; target < 8; target++) begin
        if (cand_seen[target] && !din_cand_valid[target])
          ledger_look(target, $sformatf("end of the read on target %0d", target));
        if (recovery_seen[target] && !recovery[target])
          ledger_look(target, $sformatf("end of the recovery of target %0d", target));
      end
    end
    cand_seen     <= rst_n ? din_cand_valid : 8'h00;
    recovery_seen <= rst_n ? recovery : 8'h00;
  end

  // Once every CLEAR has had time to go out, no target may be owed one
  task automatic ledger_settled(input string what);
    for (int target = 0; target < 8; target++)
      check(!clear_owed[target] && device_grants[target] <= reserved[target],
            $sformatf("%s: target %0d, device %0d grants, %0d slots reserved, CLEAR owed %0b (%s)", what, target,
                      device_grants[target], reserved[target], clear_owed[target], owed_reason[target]));
  endtask

  // uas_tx: one IU at a time, first Write Ready word written one cycle after it is taken
  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] tag;
    logic [7:0]  status;
    logic [7:0]  code;
    logic [4:0]  rec;
    logic [5:0]  len;
    logic [6:0]  slot;
  } ui_item_t;

  ui_item_t ui_queue [$];
  int       sense_cycle = 0;
  int       wready_delay = 0;
  logic [7:0] wready_pipe = '0;
  logic       wready_taken;

  assign wready_taken = ui_valid && ui_ready && ui_kind == UI_WREADY;
  bit       ui_hold = 1'b0;
  logic     ui_busy = 1'b0;
  int       ui_left = 0;
  ui_item_t ui_current;
  int       wready_cycle = 0;

  assign ui_ready  = !ui_busy && !ui_hold;
  assign stat_idle = !ui_busy && !ui_hold;

  // +wready_delay=N writes the first Write Ready word N cycles later, to see the bound fail
  initial begin
    void'($value$plusargs("wready_delay=%d", wready_delay));
  end

  always @(posedge clk) begin
    wready_pipe  <= {wready_pipe[6:0], wready_taken};
    wready_first <= (wready_delay == 0) ? wready_taken : wready_pipe[wready_delay-1];
    ui_done      <= 1'b0;
    if (ui_valid && ui_ready) begin
      ui_current = {ui_kind, ui_tag, ui_status, ui_code, ui_sense_rec, ui_sense_len, ui_slot};
      ui_queue.push_back(ui_current);
      if (ui_kind == UI_SENSE)
        sense_cycle <= cycle;
      ui_busy <= 1'b1;
      case (ui_kind)
        UI_SENSE:    ui_left <= 4 + (int'(ui_sense_len) + 3) / 4;
        UI_RESPONSE: ui_left <= 2;
        default:     ui_left <= 1;
      endcase
      if (ui_kind == UI_WREADY)
        wready_cycle <= cycle + 1 + wready_delay;
    end else if (ui_busy) begin
      ui_left <= ui_left - 1;
      if (ui_left == 1) begin
        ui_busy      <= 1'b0;
        ui_done      <= 1'b1;
        ui_done_kind <= ui_current.kind;
        ui_done_slot <= ui_current.slot;
      end
    end
  end

  // uas_tx data-in streaming
  typedef struct packed {
    logic       close;
    logic [2:0] slot;
    logic [8:0] words;
  } dcmd_item_t;

  dcmd_item_t dcmd_queue [$];
  logic       dcmd_busy = 1'b0;
  logic       dcmd_busy_close = 1'b0;
  int         dcmd_left = 0;
  int         close_done_cycle = 0;

  assign dcmd_ready = !dcmd_busy;

  always @(posedge clk) begin
    dcmd_done <= 1'b0;
    if (dcmd_valid && dcmd_ready) begin
      dcmd_queue.push_back({dcmd_close, dcmd_slot, dcmd_words});
      dcmd_busy       <= 1'b1;
      dcmd_busy_close <= dcmd_close;
      dcmd_left       <= dcmd_close ? 3 : int'(dcmd_words);
    end else if (dcmd_busy) begin
      dcmd_left <= dcmd_left - 1;
      if (dcmd_left == 1) begin
        dcmd_busy <= 1'b0;
        dcmd_done <= 1'b1;
        if (dcmd_busy_close)
          close_done_cycle <= cycle;
      end
    end
  end

  // stage_buf: record pool and the CDB port of u_sense
  bit          record_used [32];
  bit          record_cdb [32];
  logic [31:0] sense_memory [256];
  logic        cdb_read_first = 1'b0;
  logic [7:0]  cdb_addr_first = '0;
  bit          cdb_stall = 1'b0;
  int          cdb_records;
  int          free_record;

  initial begin
    for (int record = 0; record < 32; record++) begin
      record_used[record] = 1'b0;
      record_cdb[record]  = 1'b0;
    end
  end

  always_comb begin
    cdb_records = 0;
    free_record = -1;
    for (int record = 31; record >= 0; record--) begin
      if (record_used[record] && record_cdb[record])
        cdb_records = cdb_records + 1;
      if (!record_used[record])
        free_record = record;
    end
  end

  assign rec_cdb_gnt = rec_cdb_req && free_record >= 0 && cdb_records < 16;
  assign rec_cdb_id  = 5'(free_record);
  assign cdb_gnt     = cdb_req && !cdb_stall;

  always @(posedge clk) begin
    // Flops see their reset from the first edge on
    if (!rst_n && cycle > 0)
      check(!rec_cdb_req && !rec_free && !cdb_req && !cf_valid && !gc_valid && !ui_valid && !dcmd_valid,
            "no request while in reset");
    if (rec_cdb_req && rec_cdb_gnt) begin
      record_used[rec_cdb_id] = 1'b1;
      record_cdb[rec_cdb_id]  = 1'b1;
    end
    if (rec_free) begin
      check(record_used[rec_free_id], $sformatf("record %0d freed while free", rec_free_id));
      record_used[rec_free_id] = 1'b0;
      record_cdb[rec_free_id]  = 1'b0;
    end
    cdb_read_first <= cdb_req && cdb_gnt && !cdb_we;
    cdb_addr_first <= cdb_addr;
    if (cdb_read_first)
      cdb_rdata <= sense_memory[cdb_addr_first];
    if (cdb_req && cdb_gnt && cdb_we)
      sense_memory[cdb_addr] <= cdb_wdata;
  end

  task automatic take_sense_record(output int record);
    record = free_record;
    check(record >= 0, "a sense record is free");
    record_used[record] = 1'b1;
    record_cdb[record]  = 1'b0;
  endtask

  // uas_rx: claims of the open window and the end of a write
  typedef struct packed {
    logic [6:0]  slot;
    logic [23:0] offset;
    logic [8:0]  words;
  } claim_t;

  claim_t claim_queue [$];
  bit     take_enable = 1'b1;
  int     end_count = 0;

  always @(posedge clk) begin
    wr_take <= 1'b0;
    if (wr_bound && !wr_end_req && take_enable && wr_window != 0 && !wr_take) begin
      wr_take       <= 1'b1;
      wr_take_words <= (wr_window > 256) ? 9'd256 : 9'(wr_window);
      claim_queue.push_back({wr_slot, wr_offset, (wr_window > 256) ? 9'd256 : 9'(wr_window)});
    end
    if (wr_end_req) begin
      end_count <= end_count + 1;
      if (end_count == 4)
        wr_end_done <= 1'b1;
    end else begin
      end_count   <= 0;
      wr_end_done <= 1'b0;
    end
  end

  // Drivers
  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [127:0] cdb_of(input logic [7:0] opcode, input logic [15:0] tag);
    cdb_of = {opcode, 8'h5A, tag, 32'h01234567, 32'h89ABCDEF, tag, 16'hC3C3};
  endfunction

  task automatic send_iu(input bit tmf, input logic [15:0] tag, input logic [2:0] target, input logic [7:0] opcode,
                         input logic [7:0] func, input logic [15:0] managed, input bit lun_ok, input bit addcdb_ok,
                         input logic [2:0] attr);
    int waited;
    @(negedge clk);
    iu_valid       = 1'b1;
    iu_tmf         = tmf;
    iu_tag         = tag;
    iu_target      = target;
    iu_lun_ok      = lun_ok;
    iu_addcdb_ok   = addcdb_ok;
    iu_attr        = attr;
    iu_cdb         = cdb_of(opcode, tag);
    iu_function    = func;
    iu_managed_tag = managed;
    waited = 0;
    while (!iu_ready && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(iu_ready, $sformatf("IU %h taken", tag));
    @(negedge clk);
    iu_valid = 1'b0;
  endtask

  task automatic command(input logic [15:0] tag, input logic [2:0] target, input logic [7:0] opcode);
    send_iu(1'b0, tag, target, opcode, 8'h00, 16'h0000, 1'b1, 1'b1, 3'd1);
  endtask

  task automatic abort_task(input logic [15:0] tag, input logic [2:0] target, input logic [15:0] managed);
    send_iu(1'b1, tag, target, 8'h00, 8'h01, managed, 1'b1, 1'b1, 3'd0);
  endtask

  int frame_start_cycle = 0;

  // Offer one frame from a falling edge and return at the falling edge after it was
  // taken, with fr_valid still set so that a next frame can follow without a gap
  task automatic offer_frame(input logic [1:0] kind, input logic [2:0] target, input logic [15:0] tag,
                             input logic [31:0] offset, input logic [31:0] length, input bit ok,
                             input bit dslot_ok, input logic [2:0] dslot, input logic [7:0] status,
                             input logic [1:0] datapres, input logic [7:0] code, input logic [5:0] sense_len,
                             input bit rec_ok, input logic [4:0] rec);
    int waited;
    fr_valid          = 1'b1;
    fr_kind           = kind;
    fr_target         = target;
    fr_tag            = tag;
    fr_offset         = offset;
    fr_length         = length;
    fr_ok             = ok;
    fr_dslot_valid    = dslot_ok;
    fr_dslot          = dslot;
    fr_status         = status;
    fr_datapres       = datapres;
    fr_code           = code;
    fr_sense_len      = sense_len;
    fr_rec_valid      = rec_ok;
    fr_rec            = rec;
    frame_start_cycle = cycle;
    waited = 0;
    while (!fr_ready && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(fr_ready, "frame taken");
    @(negedge clk);
  endtask

  task automatic send_frame(input logic [1:0] kind, input logic [2:0] target, input logic [15:0] tag,
                            input logic [31:0] offset, input logic [31:0] length, input bit ok,
                            input bit dslot_ok, input logic [2:0] dslot, input logic [7:0] status,
                            input logic [1:0] datapres, input logic [7:0] code, input logic [5:0] sense_len,
                            input bit rec_ok, input logic [4:0] rec);
    @(negedge clk);
    offer_frame(kind, target, tag, offset, length, ok, dslot_ok, dslot, status, datapres, code, sense_len, rec_ok, rec);
    fr_valid = 1'b0;
  endtask

  task automatic take_dslot(input logic [2:0] target, output bit took, output logic [2:0] slot);
    @(negedge clk);
    dslot_target = target;
    #1;
    took = dslot_valid;
    slot = dslot_slot;
    dslot_req = dslot_valid;
    if (took)
      device_grants[target] = device_grants[target] - 1;
    @(negedge clk);
    dslot_req = 1'b0;
  endtask

  task automatic xfer_rdy(input logic [2:0] target, input logic [15:0] tag, input logic [31:0] offset, input logic [31:0] length);
    send_frame(FR_XFER, target, tag, offset, length, 1'b1, 1'b0, 3'd0, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
  endtask

  task automatic response(input logic [2:0] target, input logic [15:0] tag, input logic [7:0] status,
                          input logic [1:0] datapres, input logic [7:0] code, input logic [5:0] sense_len);
    int record;
    bit with_record;
    record      = 0;
    with_record = datapres == 2'd2;
    if (with_record)
      take_sense_record(record);
    if (tag == 16'd32 || (tag[15:5] == 11'd0 && read_tag[target] == tag[4:0]))
      read_open[target] = 1'b0;
    send_frame(FR_RESPONSE, target, tag, 32'd0, 32'd0, 1'b1, 1'b0, 3'd0, status, datapres, code, sense_len, with_record, 5'(record));
  endtask

  // DATA frame: the payload takes the slot reserved for its target at the header
  task automatic data_frame(input logic [2:0] target, input logic [15:0] tag, input logic [31:0] offset,
                            input logic [31:0] length, output bit took, output logic [2:0] slot);
    @(negedge clk);
    dslot_target = target;
    #1;
    took = dslot_valid;
    slot = dslot_slot;
    dslot_req = dslot_valid;
    if (took)
      device_grants[target] = device_grants[target] - 1;
    @(negedge clk);
    dslot_req = 1'b0;
    idle(3);
    send_frame(FR_DATA, target, tag, offset, length, 1'b1, took, slot, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
  endtask

  // Expectations on what leaves the unit
  task automatic expect_cf(input logic [1:0] kind, input logic [2:0] target, input logic [15:0] tag,
                           output cf_item_t item, input string what);
    int waited;
    waited = 0;
    while (cf_queue.size() == 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (cf_queue.size() == 0) begin
      check(1'b0, {what, ": no frame sent"});
      item = '0;
    end else begin
      item = cf_queue.pop_front();
      check(item.kind == kind && item.target == target && item.tag == tag,
            $sformatf("%s: frame kind %0d target %0d tag %0d, expected %0d %0d %0d", what,
                      item.kind, item.target, item.tag, kind, target, tag));
    end
  endtask

  task automatic expect_ui(input logic [1:0] kind, input logic [15:0] tag, output ui_item_t item, input string what);
    int waited;
    waited = 0;
    while (ui_queue.size() == 0 && waited < 600) begin
      @(negedge clk);
      waited++;
    end
    if (ui_queue.size() == 0) begin
      check(1'b0, {what, ": no IU sent"});
      item = '0;
    end else begin
      item = ui_queue.pop_front();
      check(item.kind == kind && item.tag == tag,
            $sformatf("%s: IU kind %0d tag %h, expected %0d %h", what, item.kind, item.tag, kind, tag));
    end
  endtask

  // Slots are released by a walk over the table, up to SLOTS cycles after their end
  task automatic wait_slots(input int used, input string what);
    int waited;
    waited = 0;
    while (int'(slots_used) != used && waited < 4 * SLOTS + 100) begin
      @(negedge clk);
      waited++;
    end
    check(int'(slots_used) == used, $sformatf("%s: %0d slots in use, expected %0d", what, slots_used, used));
  endtask

  task automatic expect_quiet(input int count, input string what);
    idle(count);
    check(cf_queue.size() == 0, $sformatf("%s: no frame expected, %0d seen", what, cf_queue.size()));
    check(ui_queue.size() == 0, $sformatf("%s: no IU expected, %0d seen", what, ui_queue.size()));
  endtask

  // Wait for the write binding outputs: which = 0 for wr_end_req, 1 for wr_bound
  function automatic logic write_signal(input int which);
    write_signal = (which == 0) ? wr_end_req : wr_bound;
  endfunction

  task automatic wait_for(input string what, input int which, input logic value);
    int waited;
    waited = 0;
    while (write_signal(which) !== value && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(write_signal(which) === value, what);
  endtask

  // A target in recovery is granted one slot at a time, and the RESPONSE that ends its
  // recovery is followed by CLEAR of those grants
  task automatic skip_clears(input logic [7:0] targets, input string what);
    idle(10);
    while (cf_queue.size() != 0 && cf_queue[0].kind == CF_CLEAR && targets[cf_queue[0].target])
      void'(cf_queue.pop_front());
    for (int target = 0; target < 8; target++)
      if (targets[target])
        check(device_grants[target] == 0, $sformatf("%s: grants of target %0d cleared", what, target));
  endtask

  // Every target gets CLEAR and I_T NEXUS RESET; the bench answers those in the mask
  task automatic recover(input logic [7:0] targets);
    cf_item_t item;
    for (int target = 0; target < 8; target++)
      expect_cf(CF_CLEAR, 3'(target), 16'd0, item, "recovery CLEAR");
    for (int target = 0; target < 8; target++) begin
      expect_cf(CF_TASK, 3'(target), 16'd33, item, "recovery I_T NEXUS RESET");
      check(item.func == 8'h10, "I_T NEXUS RESET function");
    end
    for (int target = 0; target < 8; target++) begin
      if (targets[target])
        response(3'(target), 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
    end
    skip_clears(targets, "recovery");
    check((recovery & targets) == 8'h00, "recovery done");
  endtask

  // Directed tests
  cf_item_t cf_item;
  ui_item_t ui_item;
  claim_t   claim;
  bit       took;
  logic [2:0] din_slot;
  logic [2:0] din_slots [4];
  int       discards_before;

  task automatic test_allocation();
    command(16'h0100, 3'd2, 8'h28);
    expect_cf(CF_COMMAND, 3'd2, 16'd0, cf_item, "read issued");
    check(cf_item.cdb == cdb_of(8'h28, 16'h0100) && cf_item.attr == 3'd1, "COMMAND carries the CDB and attribute");
    command(16'h0101, 3'd2, 8'h2A);
    expect_cf(CF_COMMAND, 3'd2, 16'd1, cf_item, "write issued with the next SAS tag");
    idle(2);
    check(slots_used == 7'd2 && cmd_events == 2, "two slots in use, two commands counted");

    command(16'h0100, 3'd5, 8'h00);
    expect_ui(UI_RESPONSE, 16'h0100, ui_item, "overlapped tag");
    check(ui_item.code == 8'h0A, "OVERLAPPED TAG ATTEMPTED");
    send_iu(1'b0, 16'h0300, 3'd1, 8'h00, 8'h00, 16'h0, 1'b0, 1'b1, 3'd0);
    expect_ui(UI_RESPONSE, 16'h0300, ui_item, "bad LUN");
    check(ui_item.code == 8'h09, "INCORRECT LOGICAL UNIT NUMBER");
    send_iu(1'b0, 16'h0301, 3'd1, 8'h00, 8'h00, 16'h0, 1'b1, 1'b0, 3'd0);
    expect_ui(UI_RESPONSE, 16'h0301, ui_item, "additional CDB length");
    check(ui_item.code == 8'h02, "INVALID INFORMATION UNIT");
    expect_quiet(20, "rejected commands");
    check(slots_used == 7'd2, "no slot for rejected commands");
  endtask

  task automatic test_write_windows();
    int latency;
    discards_before = discard_events;
    xfer_rdy(3'd2, 16'd1, 32'd0, 32'd4096);
    expect_ui(UI_WREADY, 16'h0101, ui_item, "Write Ready");
    idle(4);
    latency = wready_cycle - frame_start_cycle + 2;
    check(latency <= 9, $sformatf("Write Ready after %0d cycles", latency));
    check(int'(wready_latency) == latency, $sformatf("WREADY_LATENCY %0d, bench %0d", wready_latency, latency));
    idle(20);
    check(claim_queue.size() == 4, $sformatf("first window claimed in 4 frames, %0d seen", claim_queue.size()));
    for (int frame = 0; frame < 4 && claim_queue.size() != 0; frame++) begin
      claim = claim_queue.pop_front();
      check(claim.offset == 24'(256 * frame) && claim.words == 9'd256 && claim.slot == ui_item.slot, "claim of the first window");
    end
    check(wr_bound && wr_target == 3'd2 && wr_sas_tag == 5'd1 && wr_offset == 24'd1024 && wr_window == 24'd0, "window used up");

    xfer_rdy(3'd2, 16'd1, 32'd0, 32'd2048);
    idle(8);
    check(discard_events == discards_before + 1, "XFER_RDY at a wrong offset discarded");
    take_enable = 1'b0;
    xfer_rdy(3'd2, 16'd1, 32'd4096, 32'd1200);
    idle(8);
    check(wr_window == 24'd300, "later XFER_RDY opens a window");
    xfer_rdy(3'd2, 16'd1, 32'd4096, 32'd64);
    idle(8);
    check(discard_events == discards_before + 2, "XFER_RDY while the window is open discarded");
    take_enable = 1'b1;
    idle(10);
    check(claim_queue.size() == 2, "second window claimed in two frames");
    claim = claim_queue.pop_front();
    check(claim.offset == 24'd1024 && claim.words == 9'd256, "first claim of the later window");
    claim = claim_queue.pop_front();
    check(claim.offset == 24'd1280 && claim.words == 9'd44, "short last claim");
    check(ui_queue.size() == 0, "no second Write Ready for a later window");

    response(3'd2, 16'd1, 8'h00, 2'd0, 8'h00, 6'd0);
    wait_for("write ends with a data-out flush", 0, 1'b1);
    check(ui_queue.size() == 0, "no Sense IU before the flush is done");
    wait_for("write binding released", 1, 1'b0);
    expect_ui(UI_SENSE, 16'h0101, ui_item, "write status");
    check(ui_item.status == 8'h00 && ui_item.len == 6'd0, "GOOD without sense data");
    wait_slots(1, "write slot freed after its Sense IU");
  endtask

  task automatic test_read_staging();
    // The read on target 2, SAS tag 0, had one grant since it was issued
    check(device_grants[2] == 1, $sformatf("one grant for an unbound read, %0d seen", device_grants[2]));
    data_frame(3'd2, 16'd0, 32'd0, 32'd1024, took, din_slots[0]);
    check(took, "first frame has a reserved slot");
    expect_ui(UI_RREADY, 16'h0100, ui_item, "Read Ready");
    idle(30);
    check(device_grants[2] >= 2, $sformatf("the bound read gets further grants, %0d", device_grants[2]));
    data_frame(3'd2, 16'd0, 32'd1024, 32'd1024, took, din_slots[1]);
    check(took, "second frame has a reserved slot");
    discards_before = discard_events;
    data_frame(3'd2, 16'd0, 32'd4096, 32'd512, took, din_slots[3]);
    idle(6);
    check(discard_events == discards_before + 1, "frame at a wrong offset discarded");
    data_frame(3'd2, 16'd0, 32'd2048, 32'd400, took, din_slots[2]);

    // RESPONSE while frames are still staged: status must wait for the close
    response(3'd2, 16'd0, 8'h02, 2'd2, 8'h00, 6'd18);
    check(din_bound, "data-in pipe still bound after RESPONSE");
    expect_cf(CF_CLEAR, 3'd2, 16'd0, cf_item, "unused grants of the read cleared");
    expect_ui(UI_SENSE, 16'h0100, ui_item, "read status after close");
    check(ui_item.status == 8'h02 && ui_item.len == 6'd18, "CHECK CONDITION with sense data");
    check(close_done_cycle != 0 && sense_cycle > close_done_cycle, "Sense IU only after the data-in close");
    check(dcmd_queue.size() == 4, $sformatf("three frames and a close streamed, %0d", dcmd_queue.size()));
    for (int frame = 0; frame < 3 && dcmd_queue.size() != 0; frame++) begin
      dcmd_item_t item;
      item = dcmd_queue.pop_front();
      check(!item.close && item.slot == din_slots[frame], $sformatf("frame %0d streamed from its slot", frame));
      check(item.words == ((frame == 2) ? 9'd100 : 9'd256), "stream length");
    end
    check(dcmd_queue.size() == 1 && dcmd_queue[0].close, "close after the last frame");
    void'(dcmd_queue.pop_front());
    wait_slots(0, "read freed");
    check(!din_bound, "data-in pipe released");
    check(ui_queue.size() == 0, "nothing else on the status pipe");
  endtask

  task automatic test_deferred_read();
    int words_written;
    command(16'h0200, 3'd3, 8'h28);
    expect_cf(CF_COMMAND, 3'd3, 16'd0, cf_item, "first read on target 3");
    command(16'h0201, 3'd3, 8'h08);
    idle(20);
    check(cf_queue.size() == 0, "second read on the same target waits");
    check(slots_used == 7'd2, "both reads hold a slot");
    command(16'h0202, 3'd3, 8'h00);
    expect_cf(CF_COMMAND, 3'd3, 16'd2, cf_item, "a non-candidate goes at once");
    response(3'd3, 16'd2, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h0202, ui_item, "TEST UNIT READY status");
    response(3'd3, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h0200, ui_item, "first read status");
    expect_cf(CF_CLEAR, 3'd3, 16'd0, cf_item, "unused grant cleared");
    expect_cf(CF_COMMAND, 3'd3, 16'd1, cf_item, "waiting read issued after RESPONSE");
    check(cf_item.cdb == cdb_of(8'h08, 16'h0201) && cf_item.attr == 3'd1, "CDB and attribute back from the record");
    response(3'd3, 16'd1, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h0201, ui_item, "second read status");
    expect_cf(CF_CLEAR, 3'd3, 16'd0, cf_item, "unused grant of the second read cleared");
    wait_slots(0, "all freed");
  endtask

  task automatic test_task_set_full();
    for (int tag = 0; tag < 32; tag++) begin
      command(16'h1000 + 16'(tag), 3'd4, 8'h00);
      expect_cf(CF_COMMAND, 3'd4, 16'(tag), cf_item, "fill target 4");
    end
    command(16'h1100, 3'd4, 8'h00);
    expect_ui(UI_SENSE, 16'h1100, ui_item, "no free SAS tag");
    check(ui_item.status == 8'h28 && ui_item.len == 6'd0, "TASK SET FULL");
    check(tsf_events == 1, "TASK SET FULL counted");
    for (int tag = 0; tag < 32; tag++) begin
      command(16'h2000 + 16'(tag), 3'd5, 8'h00);
      expect_cf(CF_COMMAND, 3'd5, 16'(tag), cf_item, "fill target 5");
    end
    idle(4);
    check(slots_used == 7'd64, "all slots in use");
    command(16'h1101, 3'd6, 8'h00);
    expect_ui(UI_SENSE, 16'h1101, ui_item, "no free slot");
    check(ui_item.status == 8'h28, "TASK SET FULL without a slot");

    // A slot is free again as soon as its Sense IU has been handed over
    response(3'd5, 16'd31, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h201F, ui_item, "one command of the full table ends");
    while (!ui_done)
      @(negedge clk);
    idle(2);
    command(16'h1102, 3'd6, 8'h00);
    expect_cf(CF_COMMAND, 3'd6, 16'd0, cf_item, "its slot taken at once by a new command");
    response(3'd6, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h1102, ui_item, "status of the new command");
    for (int tag = 0; tag < 32; tag++) begin
      response(3'd4, 16'(tag), 8'h00, 2'd0, 8'h00, 6'd0);
      if (tag != 31)
        response(3'd5, 16'(tag), 8'h00, 2'd0, 8'h00, 6'd0);
    end
    for (int waited = 0; waited < 2000 && ui_queue.size() < 63; waited++)
      @(negedge clk);
    check(ui_queue.size() == 63, $sformatf("63 Sense IUs, %0d seen", ui_queue.size()));
    ui_queue.delete();
    wait_slots(0, "all slots freed");
  endtask

  task automatic test_aborts();
    // Not outstanding
    abort_task(16'h3000, 3'd1, 16'h7777);
    expect_ui(UI_RESPONSE, 16'h3000, ui_item, "abort of an unknown tag");
    check(ui_item.code == 8'h00, "FUNCTION COMPLETE for an unknown tag");
    send_iu(1'b1, 16'h3001, 3'd1, 8'h00, 8'h02, 16'h7777, 1'b1, 1'b1, 3'd0);
    expect_ui(UI_RESPONSE, 16'h3001, ui_item, "other function");
    check(ui_item.code == 8'h04, "FUNCTION NOT SUPPORTED");

    // Waiting and issued
    command(16'h3100, 3'd1, 8'h28);
    expect_cf(CF_COMMAND, 3'd1, 16'd0, cf_item, "read on target 1");
    command(16'h3101, 3'd1, 8'h28);
    idle(10);
    abort_task(16'h3002, 3'd1, 16'h3101);
    expect_ui(UI_RESPONSE, 16'h3002, ui_item, "abort of a waiting command");
    check(ui_item.code == 8'h00, "waiting command freed at once");
    check(cf_queue.size() == 0, "no TASK frame for a waiting command");
    abort_task(16'h3003, 3'd1, 16'h3100);
    expect_cf(CF_TASK, 3'd1, 16'd32, cf_item, "ABORT TASK for an issued command");
    check(cf_item.func == 8'h01 && cf_item.managed == 16'd0, "managed tag is the SAS tag");
    abort_task(16'h3004, 3'd1, 16'h3100);
    expect_ui(UI_RESPONSE, 16'h3004, ui_item, "second TMF on the target");
    check(ui_item.code == 8'h05, "FUNCTION FAILED while a TMF is pending");
    response(3'd1, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    idle(10);
    check(ui_queue.size() == 0, "RESPONSE of an aborting command discarded");
    response(3'd1, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    expect_ui(UI_RESPONSE, 16'h3003, ui_item, "abort completes");
    check(ui_item.code == 8'h00, "target's response code");
    expect_cf(CF_CLEAR, 3'd1, 16'd0, cf_item, "grant of the aborted read cleared");
    wait_slots(0, "aborted command freed");

    // Status pending: its Sense IU goes first
    wait_slots(0, "aborts so far freed");
    command(16'h3200, 3'd1, 8'h00);
    expect_cf(CF_COMMAND, 3'd1, 16'd0, cf_item, "command for the status case");
    ui_hold = 1'b1;
    response(3'd1, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    abort_task(16'h3005, 3'd1, 16'h3200);
    idle(10);
    ui_hold = 1'b0;
    expect_ui(UI_SENSE, 16'h3200, ui_item, "Sense IU of a status-pending command");
    expect_ui(UI_RESPONSE, 16'h3005, ui_item, "then the TMF response");
    check(cf_queue.size() == 0, "no TASK frame for a status-pending command");
    wait_slots(0, "status-pending command freed");

    // Bound write
    command(16'h3300, 3'd6, 8'h2A);
    expect_cf(CF_COMMAND, 3'd6, 16'd0, cf_item, "write on target 6");
    take_enable = 1'b0;
    xfer_rdy(3'd6, 16'd0, 32'd0, 32'd8192);
    expect_ui(UI_WREADY, 16'h3300, ui_item, "Write Ready of the aborted write");
    abort_task(16'h3006, 3'd6, 16'h3300);
    wait_for("bound write ended by the abort", 0, 1'b1);
    expect_cf(CF_TASK, 3'd6, 16'd32, cf_item, "ABORT TASK for the write");
    wait_for("write binding released", 1, 1'b0);
    take_enable = 1'b1;
    response(3'd6, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    expect_ui(UI_RESPONSE, 16'h3006, ui_item, "abort of a bound write completes");
    wait_slots(0, "aborted write freed");
    check(ui_queue.size() == 0, "no Sense IU for an aborted write");

    // Bound read, aborted while a frame streams
    command(16'h3400, 3'd7, 8'h28);
    expect_cf(CF_COMMAND, 3'd7, 16'd0, cf_item, "read on target 7");
    idle(10);
    data_frame(3'd7, 16'd0, 32'd0, 32'd1024, took, din_slots[0]);
    expect_ui(UI_RREADY, 16'h3400, ui_item, "Read Ready of the aborted read");
    idle(20);
    data_frame(3'd7, 16'd0, 32'd1024, 32'd1024, took, din_slots[1]);
    idle(10);
    abort_task(16'h3007, 3'd7, 16'h3400);
    expect_cf(CF_CLEAR, 3'd7, 16'd0, cf_item, "grants of the bound read cleared at the abort");
    expect_cf(CF_TASK, 3'd7, 16'd32, cf_item, "ABORT TASK for the read");
    idle(600);
    check(dcmd_queue.size() >= 2 && dcmd_queue[dcmd_queue.size()-1].close, "bound read closed after the stream in progress");
    dcmd_queue.delete();
    check(!din_bound, "data-in pipe released");
    response(3'd7, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    expect_ui(UI_RESPONSE, 16'h3007, ui_item, "abort of a bound read completes");
    skip_clears(8'h80, "aborted read");
    wait_slots(0, "aborted read freed");
    check(ui_queue.size() == 0, "no Sense IU for an aborted read");
  endtask

  task automatic test_grants();
    int held;
    // Reads on three targets, none bound: one grant each
    command(16'h4000, 3'd0, 8'h28);
    command(16'h4001, 3'd1, 8'h28);
    command(16'h4002, 3'd6, 8'h28);
    for (int index = 0; index < 3; index++)
      expect_cf(CF_COMMAND, (index == 0) ? 3'd0 : ((index == 1) ? 3'd1 : 3'd6), 16'd0, cf_item, "reads for grants");
    idle(20);
    check(device_grants[0] == 1 && device_grants[1] == 1 && device_grants[6] == 1, "one grant per unbound read");
    data_frame(3'd1, 16'd0, 32'd0, 32'd1024, took, din_slots[0]);
    expect_ui(UI_RREADY, 16'h4001, ui_item, "target 1 bound");
    idle(30);
    held = device_grants[0] + device_grants[6];
    check(held == 2, "others keep one grant each");
    check(device_grants[1] + 1 + held <= 8 && device_grants[1] >= 2, $sformatf("bound read has %0d grants", device_grants[1]));
    data_frame(3'd0, 16'd0, 32'd0, 32'd1024, took, din_slots[1]);
    check(took, "other target's frame staged");
    idle(30);
    check(device_grants[0] == 0, "no further grant while one frame is staged");
    response(3'd1, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_cf(CF_CLEAR, 3'd1, 16'd0, cf_item, "unused grants of the bound read cleared");

    // Sense IU of target 1 and Read Ready of target 0 may come in either order
    for (int waited = 0; waited < 600 && ui_queue.size() < 2; waited++)
      @(negedge clk);
    check(ui_queue.size() == 2, "two IUs after the close");
    if (ui_queue.size() == 2) begin
      check((ui_queue[0].kind == UI_SENSE && ui_queue[0].tag == 16'h4001 && ui_queue[1].kind == UI_RREADY && ui_queue[1].tag == 16'h4000)
         || (ui_queue[1].kind == UI_SENSE && ui_queue[1].tag == 16'h4001 && ui_queue[0].kind == UI_RREADY && ui_queue[0].tag == 16'h4000),
            "status of target 1 and Read Ready of target 0");
    end
    ui_queue.delete();
    response(3'd0, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h4000, ui_item, "status of target 0 after its staged frame");
    response(3'd6, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h4002, ui_item, "status of target 6");
    idle(30);
    while (cf_queue.size() != 0) begin
      cf_item = cf_queue.pop_front();
      check(cf_item.kind == CF_CLEAR, "only CLEARs after the reads");
    end
    check(device_grants[0] == 0 && device_grants[1] == 0 && device_grants[6] == 0, "every unused grant cleared");
    wait_slots(0, "grant test freed");
    check(!din_bound, "grant test leaves the data-in pipe free");
    dcmd_queue.delete();
  endtask

  task automatic test_recovery();
    // Outstanding work on targets 2 and 3, then a reset of the SAS side
    command(16'h5000, 3'd2, 8'h2A);
    expect_cf(CF_COMMAND, 3'd2, 16'd0, cf_item, "write before the reset");
    command(16'h5001, 3'd3, 8'h00);
    expect_cf(CF_COMMAND, 3'd3, 16'd0, cf_item, "command before the reset");
    take_enable = 1'b0;
    xfer_rdy(3'd2, 16'd0, 32'd0, 32'd1024);
    expect_ui(UI_WREADY, 16'h5000, ui_item, "Write Ready before the reset");
    idle(5);
    sas_side_busy = 1'b1;
    wait_for("write ended by the reset", 0, 1'b1);
    idle(30);
    check(!wr_bound, "binding dropped");
    command(16'h5002, 3'd3, 8'h00);
    idle(20);
    check(cf_queue.size() == 0, "nothing sent to a side in reset");
    check(recovery == 8'hFF, "all targets in recovery");
    sas_side_busy = 1'b0;
    take_enable = 1'b1;
    recover(8'hF3);
    discards_before = discard_events;
    response(3'd3, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    idle(6);
    check(discard_events == discards_before + 1, "frame from a target in recovery discarded");
    response(3'd2, 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
    wait_slots(2, "target 2 recovered, its slot freed");
    skip_clears(8'h04, "target 2 recovered");
    check(recovery[2] == 1'b0, "target 2 out of recovery");
    check(cf_queue.size() == 0, "no COMMAND while target 3 recovers");
    response(3'd3, 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
    skip_clears(8'h08, "target 3 recovered");
    expect_cf(CF_COMMAND, 3'd3, 16'd1, cf_item, "waiting command sent after recovery");
    check(cf_item.cdb == cdb_of(8'h00, 16'h5002), "parked CDB");
    response(3'd3, 16'd1, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h5002, ui_item, "status after recovery");
    check(ui_queue.size() == 0, "aborted commands get no status");
    wait_slots(0, "recovery test freed");

    // A reset of the USB side drops the binding without the flush handshake
    command(16'h5100, 3'd4, 8'h2A);
    expect_cf(CF_COMMAND, 3'd4, 16'd0, cf_item, "write before the USB reset");
    take_enable = 1'b0;
    xfer_rdy(3'd4, 16'd0, 32'd0, 32'd1024);
    expect_ui(UI_WREADY, 16'h5100, ui_item, "Write Ready before the USB reset");
    usb_side_busy = 1'b1;
    idle(5);
    check(!wr_bound && !wr_end_req, "binding dropped at once");
    idle(20);
    usb_side_busy = 1'b0;
    take_enable = 1'b1;
    recover(8'hFF);
    wait_slots(0, "USB reset freed everything");
    check(ui_queue.size() == 0, "USB reset ends commands without status");
  endtask

  // An ABORT TASK decided while its command's RESPONSE is in the lookup pipeline. The
  // IU is offered from 12 cycles before to 12 cycles after the RESPONSE, and either
  // order is legal at each offset.
  task automatic test_abort_meets_response();
    int response_first = 0;
    int abort_first = 0;
    for (int offset = -12; offset <= 12; offset++) begin
      logic [15:0] command_tag;
      logic [15:0] abort_tag;
      logic [15:0] sas_tag;
      string       where;
      command_tag = 16'hE000 + 16'(2 * (offset + 12));
      abort_tag   = command_tag + 16'd1;
      where       = $sformatf("ABORT TASK at offset %0d from the RESPONSE", offset);
      command(command_tag, 3'd4, 8'h00);
      expect_cf(CF_COMMAND, 3'd4, 16'd0, cf_item, {where, ": command issued"});
      sas_tag = cf_item.tag;
      idle(5);
      discards_before = discard_events;

      fork
        begin
          idle((offset > 0) ? offset : 0);
          abort_task(abort_tag, 3'd4, command_tag);
        end
        begin
          idle((offset < 0) ? -offset : 0);
          response(3'd4, sas_tag, 8'h18, 2'd0, 8'h00, 6'd0);
        end
      join

      // First thing out decides which request was taken first
      for (int waited = 0; waited < 400 && cf_queue.size() == 0 && ui_queue.size() == 0; waited++)
        @(negedge clk);
      if (cf_queue.size() != 0) begin
        $display("%s: abort taken first", where);
        abort_first++;
        expect_cf(CF_TASK, 3'd4, 16'd32, cf_item, {where, ": ABORT TASK sent"});
        check(cf_item.func == 8'h01 && cf_item.managed == sas_tag, {where, ": ABORT TASK names the SAS tag"});
        idle(20);
        check(ui_queue.size() == 0, {where, ": no IU for the aborted command"});
        check(discard_events == discards_before + 1, {where, ": RESPONSE of the aborted command discarded"});
        response(3'd4, 16'd32, 8'h00, 2'd1, 8'h08, 6'd0);
        expect_ui(UI_RESPONSE, abort_tag, ui_item, {where, ": abort completes"});
        check(ui_item.code == 8'h08, $sformatf("%s: Response IU code %h, target's 08", where, ui_item.code));
      end else if (ui_queue.size() != 0) begin
        $display("%s: RESPONSE taken first", where);
        response_first++;
        expect_ui(UI_SENSE, command_tag, ui_item, {where, ": command completes"});
        check(ui_item.status == 8'h18 && ui_item.len == 6'd0, {where, ": Sense IU with the RESPONSE status"});
        expect_ui(UI_RESPONSE, abort_tag, ui_item, {where, ": abort answered after the Sense IU"});
        check(ui_item.code == 8'h00, $sformatf("%s: Response IU code %h, expected 00", where, ui_item.code));
        check(discard_events == discards_before, {where, ": nothing discarded"});
      end else begin
        check(1'b0, {where, ": neither a TASK frame nor an IU"});
      end

      wait_slots(0, {where, ": slot freed"});
      expect_quiet(40, {where, ": nothing more"});
      cf_queue.delete();
      ui_queue.delete();
    end
    $display("abort against RESPONSE: %0d offsets took the RESPONSE first, %0d the abort", response_first, abort_first);
  endtask

  // A reset of the SAS side that starts while a Command IU is being decided. Taken
  // before the reset, the command ends without status. Taken after it, the command
  // waits for its target's recovery and then runs.
  task automatic test_reset_meets_command();
    int taken_before = 0;
    int taken_after = 0;
    for (int offset = -4; offset <= 8; offset++) begin
      logic [15:0] command_tag;
      bit          sent_before;
      bit          sent_after;
      string       where;
      command_tag = 16'hD000 + 16'(offset + 4);
      where       = $sformatf("SAS reset at offset %0d from the Command IU", offset);

      fork
        begin
          idle((offset > 0) ? offset : 0);
          sas_side_busy = 1'b1;
        end
        begin
          idle((offset < 0) ? -offset : 0);
          command(command_tag, 3'd4, 8'h00);
        end
      join

      // A COMMAND frame can only have left before the reset
      idle(40);
      sent_before = 1'b0;
      if (cf_queue.size() != 0 && cf_queue[0].kind == CF_COMMAND) begin
        expect_cf(CF_COMMAND, 3'd4, 16'd0, cf_item, {where, ": command issued before the reset"});
        sent_before = 1'b1;
      end
      check(cf_queue.size() == 0, {where, ": nothing sent during the reset"});
      sas_side_busy = 1'b0;
      recover(8'hFF);

      // Recovery CLEARs may still trail the waiting command's COMMAND frame
      sent_after = 1'b0;
      for (int waited = 0; waited < 200; waited++) begin
        @(negedge clk);
        while (cf_queue.size() != 0) begin
          cf_item = cf_queue.pop_front();
          if (cf_item.kind == CF_COMMAND) begin
            check(!sent_before && !sent_after && cf_item.target == 3'd4 && cf_item.cdb == cdb_of(8'h00, command_tag),
                  {where, ": one COMMAND after recovery, for the waiting command"});
            sent_after = 1'b1;
          end else begin
            check(cf_item.kind == CF_CLEAR, {where, ": only CLEARs after recovery"});
          end
        end
      end

      if (sent_after) begin
        $display("%s: command taken after the reset", where);
        taken_after++;
        response(3'd4, cf_item.tag, 8'h00, 2'd0, 8'h00, 6'd0);
        expect_ui(UI_SENSE, command_tag, ui_item, {where, ": status of the waiting command"});
      end else begin
        $display("%s: command taken before the reset", where);
        taken_before++;
      end
      wait_slots(0, {where, ": slot freed"});
      expect_quiet(40, {where, ": nothing more"});
    end
    $display("SAS reset against a Command IU: %0d offsets took the command first, %0d the reset", taken_before, taken_after);
  endtask

  function automatic int total_grants();
    total_grants = 0;
    for (int target = 0; target < 8; target++)
      total_grants = total_grants + device_grants[target];
  endfunction

  task automatic drain(input int count);
    idle(count);
    cf_queue.delete();
    ui_queue.delete();
    dcmd_queue.delete();
  endtask

  task automatic test_quota();
    int bound;
    // Reads on all eight targets and none bound: six grants in all, one per target
    for (int target = 0; target < 8; target++) begin
      command(16'h9000 + 16'(target), 3'(target), 8'h28);
      expect_cf(CF_COMMAND, 3'(target), 16'd0, cf_item, "read for the quota");
    end
    idle(40);
    check(total_grants() == 6, $sformatf("six grants outside a binding, %0d seen", total_grants()));
    bound = -1;
    for (int target = 0; target < 8; target++) begin
      check(device_grants[target] <= 1, "at most one grant per target");
      if (bound < 0 && device_grants[target] == 1)
        bound = target;
    end
    data_frame(3'(bound), 16'd0, 32'd0, 32'd1024, took, din_slot);
    expect_ui(UI_RREADY, 16'h9000 + 16'(bound), ui_item, "first staged read bound");
    idle(40);
    check(device_grants[bound] >= 1, "the bound read has a second slot");
    check(total_grants() - device_grants[bound] == 6, "others still hold six");
    check(total_grants() + 1 == 8, "all eight slots in use");
    for (int target = 0; target < 8; target++)
      response(3'(target), 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    drain(800);
    wait_slots(0, "quota test freed");
    check(!din_bound && total_grants() == 0, "every grant of the quota test cleared");
  endtask

  task automatic test_back_to_back();
    bit took_second;
    bit took_third;
    bit took_fourth;
    logic [2:0] last_slots [2];
    dcmd_item_t item;
    // DATA frames of one read taken one and two cycles apart: the later lookups must
    // see the offset written back by the earlier ones
    command(16'h6000, 3'd5, 8'h28);
    expect_cf(CF_COMMAND, 3'd5, 16'd0, cf_item, "read for back-to-back frames");
    idle(10);
    data_frame(3'd5, 16'd0, 32'd0, 32'd64, took, din_slots[0]);
    expect_ui(UI_RREADY, 16'h6000, ui_item, "Read Ready for back-to-back frames");
    idle(30);
    check(device_grants[5] >= 3, "three grants for the bound read");
    take_dslot(3'd5, took, din_slots[1]);
    take_dslot(3'd5, took_second, din_slots[2]);
    take_dslot(3'd5, took_third, din_slots[3]);
    check(took && took_second && took_third, "slots reserved for three frames");
    discards_before = discard_events;
    @(negedge clk);
    offer_frame(FR_DATA, 3'd5, 16'd0, 32'd64, 32'd64, 1'b1, 1'b1, din_slots[1], 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    offer_frame(FR_DATA, 3'd5, 16'd0, 32'd128, 32'd64, 1'b1, 1'b1, din_slots[2], 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    fr_valid = 1'b0;
    @(negedge clk);
    offer_frame(FR_DATA, 3'd5, 16'd0, 32'd192, 32'd64, 1'b1, 1'b1, din_slots[3], 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    fr_valid = 1'b0;
    idle(100);
    check(discard_events == discards_before, "no frame discarded");
    check(dcmd_queue.size() == 4, $sformatf("four frames streamed, %0d", dcmd_queue.size()));
    for (int frame = 0; frame < 4 && dcmd_queue.size() != 0; frame++) begin
      item = dcmd_queue.pop_front();
      check(!item.close && item.slot == din_slots[frame] && item.words == 9'd16, $sformatf("back-to-back frame %0d in order", frame));
    end

    // Two frames taken two cycles apart: the second sees the first one's write-back
    // from the cycle before its own read data
    idle(30);
    take_dslot(3'd5, took, last_slots[0]);
    take_dslot(3'd5, took_fourth, last_slots[1]);
    check(took && took_fourth, "slots reserved for two more frames");
    @(negedge clk);
    offer_frame(FR_DATA, 3'd5, 16'd0, 32'd256, 32'd64, 1'b1, 1'b1, last_slots[0], 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    fr_valid = 1'b0;
    @(negedge clk);
    offer_frame(FR_DATA, 3'd5, 16'd0, 32'd320, 32'd64, 1'b1, 1'b1, last_slots[1], 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    fr_valid = 1'b0;
    idle(60);
    check(discard_events == discards_before, "frames two cycles apart kept");
    check(dcmd_queue.size() == 2, $sformatf("two more frames streamed, %0d", dcmd_queue.size()));
    dcmd_queue.delete();
    response(3'd5, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_cf(CF_CLEAR, 3'd5, 16'd0, cf_item, "grants cleared after back-to-back frames");
    expect_ui(UI_SENSE, 16'h6000, ui_item, "status after back-to-back frames");
    dcmd_queue.delete();

    // A later XFER_RDY right behind the first one finds the window open
    command(16'h6100, 3'd5, 8'h2A);
    expect_cf(CF_COMMAND, 3'd5, 16'd1, cf_item, "write for back-to-back XFER_RDYs");
    take_enable = 1'b0;
    discards_before = discard_events;
    @(negedge clk);
    offer_frame(FR_XFER, 3'd5, 16'd1, 32'd0, 32'd512, 1'b1, 1'b0, 3'd0, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    offer_frame(FR_XFER, 3'd5, 16'd1, 32'd0, 32'd512, 1'b1, 1'b0, 3'd0, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    fr_valid = 1'b0;
    expect_ui(UI_WREADY, 16'h6100, ui_item, "one Write Ready");
    idle(10);
    check(discard_events == discards_before + 1, "second XFER_RDY discarded");
    check(wr_bound && wr_window == 24'd128, "window of the first XFER_RDY");
    take_enable = 1'b1;
    idle(10);
    claim_queue.delete();
    response(3'd5, 16'd1, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h6100, ui_item, "status of the write");
    wait_slots(0, "back-to-back test freed");
  endtask

  task automatic test_pending_write();
    int latency;
    int bound_cycle;
    // Two first XFER_RDYs: the second waits for the data-out pipe
    command(16'h7000, 3'd0, 8'h2A);
    expect_cf(CF_COMMAND, 3'd0, 16'd0, cf_item, "first write");
    command(16'h7001, 3'd1, 8'h8A);
    expect_cf(CF_COMMAND, 3'd1, 16'd0, cf_item, "second write");
    take_enable = 1'b0;
    xfer_rdy(3'd0, 16'd0, 32'd0, 32'd256);
    expect_ui(UI_WREADY, 16'h7000, ui_item, "first Write Ready");
    xfer_rdy(3'd1, 16'd0, 32'd0, 32'd2000);
    bound_cycle = frame_start_cycle;
    idle(40);
    check(ui_queue.size() == 0 && wr_target == 3'd0, "second write waits while the pipe is bound");
    response(3'd0, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h7000, ui_item, "first write ends");
    expect_ui(UI_WREADY, 16'h7001, ui_item, "pending write bound afterwards");
    idle(4);
    latency = wready_cycle - bound_cycle + 2;
    check(latency > 9 && int'(wready_latency) == ((latency > 255) ? 255 : latency),
          $sformatf("WREADY_LATENCY %0d of a pending write, bench %0d", wready_latency, latency));
    check(wr_bound && wr_target == 3'd1 && wr_sas_tag == 5'd0 && wr_offset == 24'd0 && wr_window == 24'd500,
          "window of the pending write read back from the offset table");
    take_enable = 1'b1;
    idle(10);
    claim_queue.delete();
    response(3'd1, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'h7001, ui_item, "second write ends");
    wait_slots(0, "pending write test freed");
  endtask

  task automatic test_record_pool();
    // Parked reads hold CDB records; the 17th finds none and gets TASK SET FULL
    int tsf_before;
    command(16'h8000, 3'd2, 8'h28);
    expect_cf(CF_COMMAND, 3'd2, 16'd0, cf_item, "issued read on target 2");
    for (int index = 0; index < 16; index++)
      command(16'h8001 + 16'(index), 3'd2, 8'h28);
    idle(10);
    check(cdb_records == 16 && cf_queue.size() == 0, $sformatf("16 reads parked, %0d CDB records", cdb_records));
    tsf_before = tsf_events;
    command(16'h8100, 3'd2, 8'h28);
    expect_ui(UI_SENSE, 16'h8100, ui_item, "no CDB record");
    check(ui_item.status == 8'h28 && tsf_events == tsf_before + 1, "TASK SET FULL without a record");
    // Answer whichever parked read goes next; their order is free
    response(3'd2, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    for (int index = 0; index < 16; index++) begin
      cf_item.kind = CF_CLEAR;
      for (int waited = 0; waited < 400 && cf_item.kind != CF_COMMAND; waited++) begin
        @(negedge clk);
        if (cf_queue.size() != 0)
          cf_item = cf_queue.pop_front();
      end
      check(cf_item.kind == CF_COMMAND && cf_item.target == 3'd2, "next parked read issued");
      check(cf_item.cdb == cdb_of(8'h28, 16'h8000 + 16'(cf_item.tag)), "parked read carries its own CDB");
      response(3'd2, cf_item.tag, 8'h00, 2'd0, 8'h00, 6'd0);
    end
    idle(100);
    check(ui_queue.size() == 17, $sformatf("17 Sense IUs, %0d seen", ui_queue.size()));
    drain(10);
    wait_slots(0, "parked reads ran one by one");
    check(cdb_records == 1, $sformatf("only the spare CDB record left, %0d", cdb_records));
  endtask

  task automatic test_discards();
    int record;
    command(16'hA000, 3'd6, 8'h00);
    expect_cf(CF_COMMAND, 3'd6, 16'd0, cf_item, "non-candidate for discards");
    command(16'hA001, 3'd6, 8'h28);
    expect_cf(CF_COMMAND, 3'd6, 16'd1, cf_item, "read for discards");
    idle(20);
    discards_before = discard_events;

    // DATA for a command that returns no data, with a slot reserved for the target
    data_frame(3'd6, 16'd0, 32'd0, 32'd64, took, din_slot);
    idle(8);
    check(took && discard_events == discards_before + 1, "DATA for a non-candidate discarded");
    check(dut.u_rdy_sched.buf_state[din_slot] <= 3'd1, "its staging slot released");
    check(ui_queue.size() == 0, "no Read Ready for a discarded frame");

    // A frame with a bad CRC that holds a slot: released, counted by ssp_rx only
    idle(20);
    take_dslot(3'd6, took, din_slot);
    send_frame(FR_DATA, 3'd6, 16'd1, 32'd0, 32'd64, 1'b0, took, din_slot, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    idle(8);
    check(took && discard_events == discards_before + 1, "bad frame not counted again");
    check(dut.u_rdy_sched.buf_state[din_slot] <= 3'd1, "slot of the bad frame released");

    // Tags above 32 and tags not outstanding
    xfer_rdy(3'd6, 16'd33, 32'd0, 32'd64);
    xfer_rdy(3'd6, 16'd9, 32'd0, 32'd64);
    response(3'd6, 16'h0100, 8'h00, 2'd0, 8'h00, 6'd0);
    idle(8);
    check(discard_events == discards_before + 4, "frames with unknown tags discarded");
    check(ui_queue.size() == 0, "nothing to the host for discarded frames");

    // Response data ends a command with CHECK CONDITION and no sense data
    take_sense_record(record);
    send_frame(FR_RESPONSE, 3'd6, 16'd0, 32'd0, 32'd0, 1'b1, 1'b0, 3'd0, 8'h00, 2'd1, 8'h02, 6'd0, 1'b1, 5'(record));
    expect_ui(UI_SENSE, 16'hA000, ui_item, "status of a RESPONSE with response data");
    check(ui_item.status == 8'h02 && ui_item.len == 6'd0, "CHECK CONDITION without sense data");
    idle(4);
    check(!record_used[record], "record of the response data freed");
    response(3'd6, 16'd1, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hA001, ui_item, "status of the read");
    drain(20);
    wait_slots(0, "discard test freed");
  endtask

  task automatic test_more_aborts();
    // A pending write is aborted: its Write Ready never goes out
    command(16'hB000, 3'd0, 8'h2A);
    expect_cf(CF_COMMAND, 3'd0, 16'd0, cf_item, "bound write");
    command(16'hB001, 3'd1, 8'h2A);
    expect_cf(CF_COMMAND, 3'd1, 16'd0, cf_item, "pending write");
    take_enable = 1'b0;
    xfer_rdy(3'd0, 16'd0, 32'd0, 32'd256);
    expect_ui(UI_WREADY, 16'hB000, ui_item, "Write Ready of the bound write");
    xfer_rdy(3'd1, 16'd0, 32'd0, 32'd256);
    idle(10);
    abort_task(16'hB002, 3'd1, 16'hB001);
    expect_cf(CF_TASK, 3'd1, 16'd32, cf_item, "ABORT TASK for the pending write");
    response(3'd1, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    expect_ui(UI_RESPONSE, 16'hB002, ui_item, "abort of the pending write");
    response(3'd0, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hB000, ui_item, "bound write ends");
    idle(60);
    check(ui_queue.size() == 0 && !wr_bound, "no Write Ready for the aborted pending write");
    take_enable = 1'b1;

    // An unbound read with a staged frame is aborted: the frame is dropped unstreamed
    command(16'hB100, 3'd2, 8'h28);
    expect_cf(CF_COMMAND, 3'd2, 16'd0, cf_item, "bound read");
    command(16'hB101, 3'd3, 8'h28);
    expect_cf(CF_COMMAND, 3'd3, 16'd0, cf_item, "read to be aborted");
    idle(20);
    data_frame(3'd2, 16'd0, 32'd0, 32'd1024, took, din_slots[0]);
    expect_ui(UI_RREADY, 16'hB100, ui_item, "first read bound");
    data_frame(3'd3, 16'd0, 32'd0, 32'd64, took, din_slots[1]);
    check(took, "second read staged outside the binding");
    abort_task(16'hB102, 3'd3, 16'hB101);
    expect_cf(CF_TASK, 3'd3, 16'd32, cf_item, "ABORT TASK for the staged read");
    idle(5);
    check(dut.u_rdy_sched.buf_state[din_slots[1]] <= 3'd1, "staged frame of the aborted read dropped");
    response(3'd3, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    expect_ui(UI_RESPONSE, 16'hB102, ui_item, "abort of the staged read");
    response(3'd2, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hB100, ui_item, "bound read ends");
    idle(400);
    check(ui_queue.size() == 0, "no Read Ready for the aborted read");
    for (int index = 0; index < dcmd_queue.size(); index++)
      check(dcmd_queue[index].slot != din_slots[1] || dcmd_queue[index].close, "aborted frame never streamed");
    drain(20);
    wait_slots(0, "abort test freed");
    check(total_grants() == 0, "grants of both reads cleared");
  endtask

  // An ABORT TASK that meets a parked read while it is being issued. Its COMMAND
  // frame waits behind a CLEAR held by ssp_tx, and the device must still see the
  // COMMAND frame before the TASK frame that aborts it.
  task automatic test_abort_during_issue();
    int command_at;
    int task_at;
    int position;

    command(16'hC000, 3'd4, 8'h28);
    expect_cf(CF_COMMAND, 3'd4, 16'd0, cf_item, "read issued on target 4");
    command(16'hC001, 3'd4, 8'h28);
    idle(20);
    check(cf_queue.size() == 0 && device_grants[4] != 0, "second read parked, first one granted");

    cf_stall = 1'b1;
    response(3'd4, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hC000, ui_item, "first read ends");
    idle(10);
    abort_task(16'hC002, 3'd4, 16'hC001);
    idle(10);
    cf_stall = 1'b0;

    command_at = -1;
    task_at    = -1;
    position   = 0;
    for (int waited = 0; waited < 400 && (command_at < 0 || task_at < 0); waited++) begin
      @(negedge clk);
      while (cf_queue.size() != 0) begin
        cf_item = cf_queue.pop_front();
        if (cf_item.kind == CF_COMMAND && cf_item.target == 3'd4 && cf_item.tag == 16'd1 && command_at < 0)
          command_at = position;
        if (cf_item.kind == CF_TASK && cf_item.target == 3'd4 && task_at < 0) begin
          task_at = position;
          check(cf_item.func == 8'h01 && cf_item.managed == 16'd1, "ABORT TASK names SAS tag 1");
        end
        position++;
      end
    end
    check(command_at >= 0 && task_at >= 0, "COMMAND and TASK frames of the aborted read sent");
    check(command_at < task_at, $sformatf("COMMAND frame before its TASK frame, at %0d and %0d", command_at, task_at));

    response(3'd4, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    expect_ui(UI_RESPONSE, 16'hC002, ui_item, "abort of the read being issued");
    check(ui_item.code == 8'h00, "target's code for the abort");
    drain(100);
    wait_slots(0, "read aborted during its issue freed");
    check(total_grants() == 0, "grants of the aborted read cleared");
  endtask

  // A reset of the USB side that meets a parked read in each cycle of its issue. No
  // COMMAND frame may be loaded once the reset has ended the command. One loaded in the
  // cycle in which the reset is raised is still taken two edges later.
  task automatic test_reset_during_issue();
    int raised_at;

    for (int offset = 0; offset < 12; offset++) begin
      command(16'hC100 + 16'(offset * 2), 3'd4, 8'h28);
      expect_cf(CF_COMMAND, 3'd4, 16'd0, cf_item, "read issued before the reset");
      command(16'hC101 + 16'(offset * 2), 3'd4, 8'h28);
      idle(20);
      response(3'd4, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
      while (dut.is_state != 3'd2)
        @(negedge clk);
      idle(offset);
      usb_side_busy = 1'b1;
      raised_at = cycle;
      for (int waited = 0; waited < 30; waited++) begin
        @(negedge clk);
        while (cf_queue.size() != 0) begin
          cf_item = cf_queue.pop_front();
          if (cf_item.kind == CF_COMMAND)
            check(cycle - raised_at <= 2, $sformatf("no COMMAND frame after the reset, offset %0d", offset));
        end
      end
      idle(30);
      usb_side_busy = 1'b0;
      idle(100);

      // The I_T NEXUS RESET ends the read at the target, if it was sent
      read_open[4] = 1'b0;
      for (int target = 0; target < 8; target++)
        response(3'(target), 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
      drain(300);
      wait_slots(0, "reset during an issue freed");
      check(recovery == 8'h00 && total_grants() == 0, "recovery over and grants cleared");
    end
  endtask

  // Candidates shown to ssp_rx: reads alone, from the cycle after ssp_tx takes the
  // COMMAND frame, with that frame's SAS tag. SAS tags 0 and 1 are held by other
  // commands first, so that a tag taken from the wrong place shows.
  task automatic test_candidates();
    // No-data command and write
    command(16'hF000, 3'd5, 8'h00);
    expect_cf(CF_COMMAND, 3'd5, 16'd0, cf_item, "no-data command on target 5");
    command(16'hF001, 3'd5, 8'h2A);
    expect_cf(CF_COMMAND, 3'd5, 16'd1, cf_item, "write on target 5");
    idle(10);
    check(din_cand_valid == 8'h00, $sformatf("no candidate for a no-data command or a write, %b seen", din_cand_valid));

    // Read held in front of ssp_tx
    cf_stall = 1'b1;
    command(16'hF002, 3'd5, 8'h28);
    for (int waited = 0; waited < 100 && !cf_valid; waited++)
      @(negedge clk);
    idle(10);
    check(cf_valid && din_cand_valid == 8'h00,
          $sformatf("no candidate while the read's COMMAND frame waits, %b seen", din_cand_valid));
    cf_stall = 1'b0;
    expect_cf(CF_COMMAND, 3'd5, 16'd2, cf_item, "read on target 5");
    check(din_cand_valid == 8'h20 && cand_tag_of(5) == 5'd2,
          $sformatf("candidate of target 5 with SAS tag 2: valid %b, tag %0d", din_cand_valid, cand_tag_of(5)));

    // Second target, then a write and a waiting read beside its read
    command(16'hF003, 3'd2, 8'h00);
    expect_cf(CF_COMMAND, 3'd2, 16'd0, cf_item, "no-data command on target 2");
    command(16'hF004, 3'd2, 8'h28);
    expect_cf(CF_COMMAND, 3'd2, 16'd1, cf_item, "read on target 2");
    check(din_cand_valid == 8'h24 && cand_tag_of(2) == 5'd1 && cand_tag_of(5) == 5'd2,
          $sformatf("candidates of targets 2 and 5: valid %b, tags %0d and %0d", din_cand_valid, cand_tag_of(2), cand_tag_of(5)));
    command(16'hF005, 3'd2, 8'h2A);
    expect_cf(CF_COMMAND, 3'd2, 16'd2, cf_item, "write beside the read on target 2");
    command(16'hF006, 3'd2, 8'h28);
    idle(20);
    check(cf_queue.size() == 0, "second read on target 2 waits");
    check(din_cand_valid == 8'h24 && cand_tag_of(2) == 5'd1,
          $sformatf("a later write leaves the read's candidate: valid %b, tag %0d", din_cand_valid, cand_tag_of(2)));

    // Other commands of target 5 end
    response(3'd5, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hF000, ui_item, "no-data command on target 5 ends");
    response(3'd5, 16'd1, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hF001, ui_item, "write on target 5 ends");
    check(din_cand_valid[5] && cand_tag_of(5) == 5'd2, "read of target 5 still a candidate");

    // Read of target 5 aborted
    abort_task(16'hF007, 3'd5, 16'hF002);
    expect_cf(CF_TASK, 3'd5, 16'd32, cf_item, "ABORT TASK for the read on target 5");
    check(cf_item.func == 8'h01 && cf_item.managed == 16'd2, "ABORT TASK names SAS tag 2");
    idle(20);
    check(din_cand_valid[5] && cand_tag_of(5) == 5'd2, "aborting read still a candidate");
    response(3'd5, 16'd2, 8'h00, 2'd0, 8'h00, 6'd0);
    idle(10);
    check(din_cand_valid[5] && cand_tag_of(5) == 5'd2, "aborting read still a candidate after its own RESPONSE");
    check(ui_queue.size() == 0, "no status for the aborting read");
    response(3'd5, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    expect_ui(UI_RESPONSE, 16'hF007, ui_item, "abort of the read on target 5 completes");
    check(!din_cand_valid[5], "candidate of target 5 dropped once the aborted read is freed");
    expect_cf(CF_CLEAR, 3'd5, 16'd0, cf_item, "grants of the aborted read cleared");

    // Waiting read of target 2 takes over
    response(3'd2, 16'd1, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hF004, ui_item, "first read on target 2 ends");
    expect_cf(CF_CLEAR, 3'd2, 16'd0, cf_item, "unused grant of the first read cleared");
    expect_cf(CF_COMMAND, 3'd2, 16'd3, cf_item, "waiting read issued on target 2");
    check(din_cand_valid == 8'h04 && cand_tag_of(2) == 5'd3,
          $sformatf("candidate of target 2 with the waiting read's tag 3: valid %b, tag %0d", din_cand_valid, cand_tag_of(2)));
    response(3'd2, 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hF003, ui_item, "no-data command on target 2 ends");
    response(3'd2, 16'd2, 8'h00, 2'd0, 8'h00, 6'd0);
    expect_ui(UI_SENSE, 16'hF005, ui_item, "write on target 2 ends");
    check(din_cand_valid == 8'h04 && cand_tag_of(2) == 5'd3, "read of target 2 still a candidate");

    // Side reset with reads on two targets
    command(16'hF008, 3'd6, 8'h28);
    expect_cf(CF_COMMAND, 3'd6, 16'd0, cf_item, "read on target 6");
    check(din_cand_valid == 8'h44 && cand_tag_of(6) == 5'd0, $sformatf("candidates of targets 2 and 6, %b", din_cand_valid));
    check(cf_queue.size() == 0, "nothing else sent before the reset");
    sas_side_busy = 1'b1;
    idle(2);
    check(din_cand_valid == 8'h00, $sformatf("every candidate dropped at a reset of the SAS side, %b seen", din_cand_valid));
    idle(20);
    sas_side_busy = 1'b0;

    // The I_T NEXUS RESET of recovery ends both reads at their targets
    read_open[2] = 1'b0;
    read_open[6] = 1'b0;
    recover(8'hFF);
    wait_slots(0, "candidate test freed");
    check(ui_queue.size() == 0, "reads ended by the reset get no status");
    check(total_grants() == 0, "grants of the candidate test cleared");
  endtask

  // Device side of a returned slot. claim_slot takes the reserved slot of a target for a
  // frame on which the device spent no grant. device_data sends a DATA frame on a grant
  // that the device holds, waiting for one if it has none.
  task automatic claim_slot(input logic [2:0] target, output bit took, output logic [2:0] slot);
    @(negedge clk);
    dslot_target = target;
    #1;
    took = dslot_valid;
    slot = dslot_slot;
    dslot_req = dslot_valid;
    @(negedge clk);
    dslot_req = 1'b0;
  endtask

  task automatic device_data(input logic [2:0] target, input logic [15:0] tag, input logic [31:0] offset,
                             input logic [31:0] length, output bit took, input string what);
    logic [2:0] slot;
    for (int waited = 0; waited < 2000 && device_grants[target] == 0; waited++)
      @(negedge clk);
    check(device_grants[target] > 0, $sformatf("%s: device holds a grant of target %0d", what, target));
    device_grants[target] = device_grants[target] - 1;
    claim_slot(target, took, slot);
    idle(3);
    send_frame(FR_DATA, target, tag, offset, length, 1'b1, took, slot, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
  endtask

  // Next COMMAND frame to a target, past any CLEARs in front of it
  task automatic find_command(input logic [2:0] target, output cf_item_t item, input string what);
    item = '0;
    item.kind = CF_CLEAR;
    for (int waited = 0; waited < 400 && item.kind != CF_COMMAND; waited++) begin
      @(negedge clk);
      while (cf_queue.size() != 0 && item.kind != CF_COMMAND)
        item = cf_queue.pop_front();
    end
    check(item.kind == CF_COMMAND && item.target == target,
          $sformatf("%s: COMMAND frame to target %0d, kind %0d target %0d seen", what, target, item.kind, item.target));
  endtask

  task automatic find_ui(input logic [1:0] kind, input logic [15:0] tag, output ui_item_t item, input string what);
    int index;
    index = -1;
    item  = '0;
    for (int waited = 0; waited < 2000 && index < 0; waited++) begin
      @(negedge clk);
      for (int position = 0; position < ui_queue.size() && index < 0; position++)
        if (ui_queue[position].kind == kind && ui_queue[position].tag == tag)
          index = position;
    end
    check(index >= 0, $sformatf("%s: IU kind %0d tag %h", what, kind, tag));
    if (index >= 0) begin
      item = ui_queue[index];
      ui_queue.delete(index);
    end
  endtask

  // Recovery frames after a side reset, answered later by the test itself
  task automatic recovery_frames();
    cf_item_t item;
    for (int target = 0; target < 8; target++)
      expect_cf(CF_CLEAR, 3'(target), 16'd0, item, "recovery CLEAR");
    for (int target = 0; target < 8; target++)
      expect_cf(CF_TASK, 3'(target), 16'd33, item, "recovery I_T NEXUS RESET");
  endtask

  // Wait for a recovery GRANT of one target. Should the quota have gone to others
  // first, their recoveries end one by one until it comes.
  task automatic recovery_grant(input logic [2:0] target, inout logic [7:0] answered);
    for (int round = 0; round < 8 && device_grants[target] == 0; round++) begin
      for (int waited = 0; waited < 200 && device_grants[target] == 0; waited++)
        @(negedge clk);
      for (int other = 0; other < 8 && device_grants[target] == 0; other++) begin
        if (other != int'(target) && !answered[other] && device_grants[other] != 0) begin
          response(3'(other), 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
          answered[other] = 1'b1;
          break;
        end
      end
    end
    idle(20);
    $display("recovery grants held by the device: %0d %0d %0d %0d %0d %0d %0d %0d, recoveries answered %b", device_grants[0],
             device_grants[1], device_grants[2], device_grants[3], device_grants[4], device_grants[5], device_grants[6],
             device_grants[7], answered);
    check(device_grants[target] == 1, $sformatf("recovery grants target %0d", target));
  endtask

  // A read of 2,048 bytes to a target, while a read of another target holds the
  // data-in pipe. It may be granted one slot only until the other read ends, and the
  // device sends its second frame as soon as it holds a grant for it.
  task automatic later_read(input logic [2:0] target, input logic [2:0] other, input logic [15:0] tag);
    logic [15:0] other_sas;
    logic [15:0] target_sas;
    bit          took;
    bit          second_sent;
    int          streamed;

    dcmd_queue.delete();
    command(tag, other, 8'h28);
    find_command(other, cf_item, "read that holds the data-in pipe");
    other_sas = cf_item.tag;
    device_data(other, other_sas, 32'd0, 32'd1024, took, "frame of the other read");
    find_ui(UI_RREADY, tag, ui_item, "other read bound");

    command(tag + 16'd1, target, 8'h28);
    find_command(target, cf_item, "later read");
    target_sas = cf_item.tag;
    idle(40);
    device_data(target, target_sas, 32'd0, 32'd1024, took, "first frame of the later read");
    check(took, $sformatf("first DATA frame of the later read on target %0d finds a reserved slot", target));
    idle(10);
    second_sent = 1'b0;
    if (device_grants[target] > 0) begin
      device_data(target, target_sas, 32'd1024, 32'd1024, took, "second frame of the later read");
      check(took, $sformatf("second DATA frame of the later read on target %0d, sent on a grant the device holds, finds a reserved slot",
                            target));
      second_sent = 1'b1;
    end

    response(other, other_sas, 8'h00, 2'd0, 8'h00, 6'd0);
    find_ui(UI_SENSE, tag, ui_item, "other read ends");
    find_ui(UI_RREADY, tag + 16'd1, ui_item, "later read bound");
    if (!second_sent) begin
      device_data(target, target_sas, 32'd1024, 32'd1024, took, "second frame of the later read");
      check(took, $sformatf("second DATA frame of the later read on target %0d finds a reserved slot", target));
    end
    idle(20);
    response(target, target_sas, 8'h00, 2'd0, 8'h00, 6'd0);
    find_ui(UI_SENSE, tag + 16'd1, ui_item, "later read ends");
    check(ui_item.status == 8'h00, "later read ends GOOD");
    streamed = 0;
    foreach (dcmd_queue[index])
      if (!dcmd_queue[index].close)
        streamed++;
    check(streamed == 3, $sformatf("every byte of both reads streamed: 3 frames expected, %0d seen", streamed));
    drain(100);
    wait_slots(0, "later read freed");
  endtask

  // A read of 1,024 bytes to a target while another target's read holds the data-in
  // pipe. It uses its one grant and its RESPONSE comes before it is bound, so its end
  // finds no slot of the target reserved and none given back, and brings no CLEAR.
  task automatic short_read(input logic [2:0] target, input logic [2:0] other, input logic [15:0] tag);
    logic [15:0] other_sas;
    logic [15:0] target_sas;
    bit          took;
    int          streamed;

    dcmd_queue.delete();
    command(tag, other, 8'h28);
    find_command(other, cf_item, "read that holds the data-in pipe");
    other_sas = cf_item.tag;
    device_data(other, other_sas, 32'd0, 32'd1024, took, "frame of the other read");
    find_ui(UI_RREADY, tag, ui_item, "other read bound");

    command(tag + 16'd1, target, 8'h28);
    find_command(target, cf_item, "short read");
    target_sas = cf_item.tag;
    device_data(target, target_sas, 32'd0, 32'd1024, took, "frame of the short read");
    check(took, $sformatf("DATA frame of the short read on target %0d finds a reserved slot", target));
    idle(20);
    check(device_grants[target] == 0 && reserved[target] == 0,
          $sformatf("short read on target %0d holds its staged slot only: device %0d grants, %0d slots reserved", target,
                    device_grants[target], reserved[target]));
    response(target, target_sas, 8'h00, 2'd0, 8'h00, 6'd0);
    idle(40);

    response(other, other_sas, 8'h00, 2'd0, 8'h00, 6'd0);
    find_ui(UI_SENSE, tag, ui_item, "other read ends");
    find_ui(UI_RREADY, tag + 16'd1, ui_item, "short read bound");
    find_ui(UI_SENSE, tag + 16'd1, ui_item, "short read ends");
    check(ui_item.status == 8'h00, "short read ends GOOD");
    streamed = 0;
    foreach (dcmd_queue[index])
      if (!dcmd_queue[index].close)
        streamed++;
    check(streamed == 2, $sformatf("every byte of both reads streamed: 2 frames expected, %0d seen", streamed));
    drain(100);
    wait_slots(0, "short read freed");
  endtask

  // A write to target 4 is outstanding at a reset of the SAS side, and its drive has
  // already sent an XFER_RDY. In recovery that XFER_RDY takes the slot of the GRANT(4)
  // that the device still holds, is discarded and gives the slot back.
  task automatic test_grant_recovery_xfer();
    bit         took;
    logic [2:0] slot;
    logic [7:0] answered;
    command(16'h7A00, 3'd4, 8'h2A);
    expect_cf(CF_COMMAND, 3'd4, 16'd0, cf_item, "write on target 4");
    idle(10);
    sas_side_busy = 1'b1;
    idle(30);
    sas_side_busy = 1'b0;
    recovery_frames();
    answered = 8'h00;
    recovery_grant(3'd4, answered);

    claim_slot(3'd4, took, slot);
    check(took, "XFER_RDY of the write takes the slot of GRANT(4)");
    send_frame(FR_XFER, 3'd4, 16'd0, 32'd0, 32'd1024, 1'b0, took, slot, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    idle(20);
    check(ui_queue.size() == 0, "XFER_RDY in recovery discarded");

    read_open[4] = 1'b0;
    response(3'd4, 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
    idle(60);
    for (int target = 0; target < 8; target++)
      if (target != 4 && !answered[target])
        response(3'(target), 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
    idle(60);
    check(recovery == 8'h00, "every recovery over");
    drain(20);
    wait_slots(0, "reset freed the write");
    later_read(3'd4, 3'd1, 16'h7A10);
    short_read(3'd4, 3'd1, 16'h7A20);
  endtask

  // A DATA frame of a read on target 5, started on its grant, pauses after h1 across a
  // reset of the USB side and its recovery's CLEARs. It ends after the recovery's
  // GRANT(5) and takes its slot, so the device keeps that grant.
  task automatic test_grant_old_data();
    bit         took;
    logic [2:0] slot;
    logic [7:0] answered;
    command(16'h7B00, 3'd5, 8'h28);
    expect_cf(CF_COMMAND, 3'd5, 16'd0, cf_item, "read on target 5");
    for (int waited = 0; waited < 400 && device_grants[5] == 0; waited++)
      @(negedge clk);
    check(device_grants[5] == 1, "read on target 5 granted");
    device_grants[5] = device_grants[5] - 1;

    usb_side_busy = 1'b1;
    idle(30);
    usb_side_busy = 1'b0;
    recovery_frames();
    answered = 8'h00;
    recovery_grant(3'd5, answered);

    claim_slot(3'd5, took, slot);
    check(took, "the paused DATA frame takes the slot of the recovery's GRANT(5)");
    send_frame(FR_DATA, 3'd5, 16'd0, 32'd0, 32'd1024, 1'b1, took, slot, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    idle(20);
    check(ui_queue.size() == 0, "old DATA frame discarded");

    read_open[5] = 1'b0;
    response(3'd5, 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
    idle(60);
    for (int target = 0; target < 8; target++)
      if (target != 5 && !answered[target])
        response(3'(target), 16'd33, 8'h00, 2'd1, 8'h00, 6'd0);
    idle(60);
    check(recovery == 8'h00, "every recovery over");
    drain(20);
    wait_slots(0, "reset freed the read");
    later_read(3'd5, 3'd1, 16'h7B10);
    short_read(3'd5, 3'd1, 16'h7B20);
  endtask

  // Reads on targets 0 to 5 hold the six slots of the quota and a read on target 6
  // waits. The RESPONSE of the read on target 0 arrives with a damaged type byte and
  // takes its slot, which goes to target 6. The host then ends that read with an
  // ABORT TASK.
  task automatic test_grant_damaged_response();
    bit         took;
    logic [2:0] slot;
    for (int target = 0; target < 7; target++) begin
      command(16'h7C00 + 16'(target), 3'(target), 8'h28);
      expect_cf(CF_COMMAND, 3'(target), 16'd0, cf_item, "read for the quota");
      idle(10);
    end
    idle(20);
    check(total_grants() == 6 && device_grants[0] == 1 && device_grants[6] == 0,
          $sformatf("reads on targets 0 to 5 granted, target 6 waits: %0d grants, %0d on target 0", total_grants(), device_grants[0]));

    // Unknown frame type, marked bad by ssp_rx
    claim_slot(3'd0, took, slot);
    check(took, "damaged RESPONSE takes the slot of GRANT(0)");
    send_frame(2'd3, 3'd0, 16'd0, 32'd0, 32'd0, 1'b0, took, slot, 8'h00, 2'd0, 8'h00, 6'd0, 1'b0, 5'd0);
    idle(30);
    $display("grants held by the device after the damaged RESPONSE: %0d %0d %0d %0d %0d %0d %0d %0d", device_grants[0],
             device_grants[1], device_grants[2], device_grants[3], device_grants[4], device_grants[5], device_grants[6],
             device_grants[7]);
    check(ui_queue.size() == 0, "damaged RESPONSE discarded");

    abort_task(16'h7C10, 3'd0, 16'h7C00);
    for (int waited = 0; waited < 400 && !(cf_queue.size() != 0 && cf_queue[0].kind == CF_TASK); waited++) begin
      @(negedge clk);
      while (cf_queue.size() != 0 && cf_queue[0].kind == CF_CLEAR)
        void'(cf_queue.pop_front());
    end
    expect_cf(CF_TASK, 3'd0, 16'd32, cf_item, "ABORT TASK for the read on target 0");
    response(3'd0, 16'd32, 8'h00, 2'd1, 8'h00, 6'd0);
    find_ui(UI_RESPONSE, 16'h7C10, ui_item, "abort of the read on target 0");
    idle(60);

    for (int target = 1; target < 7; target++) begin
      response(3'(target), 16'd0, 8'h00, 2'd0, 8'h00, 6'd0);
      find_ui(UI_SENSE, 16'h7C00 + 16'(target), ui_item, "read for the quota ends");
    end
    drain(100);
    wait_slots(0, "quota reads freed");
    later_read(3'd0, 3'd1, 16'h7C20);
    short_read(3'd0, 3'd1, 16'h7C30);
  endtask

  task automatic finish_run();
    idle(20);
    ledger_settled("end of the run");
    $display("candidate monitor: %0d read COMMAND frames followed, %0d candidates dropped", cand_reads, cand_drops);
    $display("grant ledger: %0d ends and COMMAND frames looked at, %0d with grants beyond the reserved slots, %0d of those cleared",
             ledger_looks, ledger_excesses, ledger_cleared);
    $display("CLEAR causes: %0d CLEARs at the end of a read or recovery checked, %0d at the start of a recovery, %0d slots given back",
             clear_looks, clear_starts, slots_given_back);
    if (errors == 0)
      $display("BENCH PASS: %0d checks", checks);
    else
      $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  endtask

  // Sequence
  initial begin
    fork
      begin
        repeat (200000) @(posedge clk);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    check(recovery == 8'hFF, "recovery starts after reset");
    recover(8'hFF);

    // Requests that meet the command engine's decision, in a run of their own
    if ($test$plusargs("test=requests_meet")) begin
      test_abort_meets_response();
      test_reset_meets_command();
      finish_run();
    end

    // Slots that come back while the device keeps its grant, one case per run
    if ($test$plusargs("test=grant_recovery_xfer")) begin
      test_grant_recovery_xfer();
      finish_run();
    end
    if ($test$plusargs("test=grant_old_data")) begin
      test_grant_old_data();
      finish_run();
    end
    if ($test$plusargs("test=grant_damaged_response")) begin
      test_grant_damaged_response();
      finish_run();
    end

    test_allocation();
    test_write_windows();
    test_read_staging();
    test_deferred_read();
    test_task_set_full();
    test_candidates();
    test_aborts();
    test_grants();
    test_quota();
    test_back_to_back();
    test_pending_write();
    test_record_pool();
    test_discards();
    test_more_aborts();
    test_abort_during_issue();
    test_reset_during_issue();
    test_recovery();
    finish_run();
  end

endmodule
