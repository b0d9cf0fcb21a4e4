// Tag translation between UAS host tags and per-target SAS tags.
// A command engine searches the tag CAM, allocates a slot and a SAS tag, writes the
// nexus and offset entries and hands the COMMAND frame to ssp_tx, or parks it with its
// CDB in a record. Received frames run through a fixed lookup pipeline (fields, SRAM
// read, checks, action) that updates the slot table and feeds rdy_sched, which owns the
// data pipes, grants and the status pipe. Task management, nexus recovery and slot
// freeing run beside them as small sequencers.
module tag_xlate #(
  parameter int SLOTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         usb_side_busy,
  input  logic         sas_side_busy,
  input  logic         sas_start,

  input  logic         iu_valid,
  output logic         iu_ready,
  input  logic         iu_tmf,
  input  logic [15:0]  iu_tag,
  input  logic         iu_lun_ok,
  input  logic [2:0]   iu_target,
  input  logic         iu_addcdb_ok,
  input  logic [2:0]   iu_attr,
  input  logic [127:0] iu_cdb,
  input  logic [7:0]   iu_function,
  input  logic [15:0]  iu_managed_tag,

  input  logic         fr_valid,
  output logic         fr_ready,
  input  logic [1:0]   fr_kind,
  input  logic [2:0]   fr_target,
  input  logic [15:0]  fr_tag,
  input  logic         fr_ok,
  input  logic [31:0]  fr_offset,
  input  logic [31:0]  fr_length,
  input  logic         fr_dslot_valid,
  input  logic [2:0]   fr_dslot,
  input  logic [7:0]   fr_status,
  input  logic [1:0]   fr_datapres,
  input  logic [7:0]   fr_code,
  input  logic [5:0]   fr_sense_len,
  input  logic         fr_rec_valid,
  input  logic [4:0]   fr_rec,

  output logic         cf_valid,
  input  logic         cf_ready,
  output logic [1:0]   cf_kind,
  output logic [2:0]   cf_target,
  output logic [15:0]  cf_tag,
  output logic [2:0]   cf_attr,
  output logic [127:0] cf_cdb,
  output logic [7:0]   cf_function,
  output logic [15:0]  cf_managed_tag,

  output logic         rec_cdb_req,
  input  logic         rec_cdb_gnt,
  input  logic [4:0]   rec_cdb_id,
  output logic         rec_free,
  output logic [4:0]   rec_free_id,
  output logic         cdb_req,
  input  logic         cdb_gnt,
  output logic         cdb_we,
  output logic [7:0]   cdb_addr,
  output logic [31:0]  cdb_wdata,
  input  logic [31:0]  cdb_rdata,

  output logic         wr_bound,
  output logic [6:0]   wr_slot,
  output logic [2:0]   wr_target,
  output logic [4:0]   wr_sas_tag,
  output logic [23:0]  wr_offset,
  output logic [23:0]  wr_window,
  input  logic         wr_take,
  input  logic [8:0]   wr_take_words,
  output logic         wr_end_req,
  input  logic         wr_end_done,

  output logic         ui_valid,
  input  logic         ui_ready,
  output logic [1:0]   ui_kind,
  output logic [15:0]  ui_tag,
  output logic [7:0]   ui_status,
  output logic [7:0]   ui_code,
  output logic [4:0]   ui_sense_rec,
  output logic [5:0]   ui_sense_len,
  output logic [6:0]   ui_slot,
  input  logic         ui_done,
  input  logic [1:0]   ui_done_kind,
  input  logic [6:0]   ui_done_slot,
  input  logic         stat_idle,
  input  logic         wready_first,

  output logic         dcmd_valid,
  input  logic         dcmd_ready,
  output logic         dcmd_close,
  output logic [2:0]   dcmd_slot,
  output logic [8:0]   dcmd_words,
  output logic         dcmd_stop,
  input  logic         dcmd_done,

  input  logic         dslot_req,
  input  logic [2:0]   dslot_target,
  output logic         dslot_valid,
  output logic [2:0]   dslot_slot,
  output logic [7:0]   din_cand_valid,
  output logic [39:0]  din_cand_tag,
  output logic         gc_valid,
  input  logic         gc_ready,
  output logic [2:0]   gc_target,

  input  logic         nexus_bist_en,
  input  logic         nexus_bist_req,
  input  logic         nexus_bist_we,
  input  logic [7:0]   nexus_bist_addr,
  input  logic         nexus_bist_data,
  output logic         nexus_bist_fail,
  input  logic         offset_bist_en,
  input  logic         offset_bist_req,
  input  logic         offset_bist_we,
  input  logic [7:0]   offset_bist_addr,
  input  logic         offset_bist_data,
  output logic         offset_bist_fail,

  output logic         ev_cmd,
  output logic         ev_tsf,
  output logic         ev_discard,
  output logic [7:0]   wready_latency,
  output logic [7:0]   recovery,
  output logic         dout_bound,
  output logic         din_bound,
  output logic [6:0]   slots_used
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [2:0] ST_FREE    = 3'd0;
  localparam logic [2:0] ST_WAIT    = 3'd1;
  localparam logic [2:0] ST_ISSUED  = 3'd2;
  localparam logic [2:0] ST_STATUS  = 3'd3;
  localparam logic [2:0] ST_SENDING = 3'd4;
  localparam logic [2:0] ST_ABORT   = 3'd5;
  localparam logic [2:0] ST_DEAD    = 3'd6;
  localparam logic [2:0] ST_FREEING = 3'd7;

  localparam logic [1:0] FR_XFER     = 2'd0;
  localparam logic [1:0] FR_DATA     = 2'd1;
  localparam logic [1:0] FR_RESPONSE = 2'd2;

  localparam logic [1:0] UI_SENSE    = 2'd0;
  localparam logic [1:0] UI_RESPONSE = 2'd1;

  localparam logic [1:0] CF_COMMAND = 2'd0;
  localparam logic [1:0] CF_TASK    = 2'd1;
  localparam logic [1:0] CF_CLEAR   = 2'd2;

  localparam logic [2:0] EV_NONE     = 3'd0;
  localparam logic [2:0] EV_XR_FIRST = 3'd1;
  localparam logic [2:0] EV_XR_LATER = 3'd2;
  localparam logic [2:0] EV_DT_STAGE = 3'd3;
  localparam logic [2:0] EV_DT_DROP  = 3'd4;
  localparam logic [2:0] EV_RSP      = 3'd5;
  localparam logic [2:0] EV_RD_END   = 3'd6;

  localparam logic [1:0] RC_IDLE  = 2'd0;
  localparam logic [1:0] RC_CLEAR = 2'd1;
  localparam logic [1:0] RC_ITNR  = 2'd2;
  localparam logic [1:0] RC_WAIT  = 2'd3;

  localparam logic [2:0] TM_IDLE    = 3'd0;
  localparam logic [2:0] TM_SEND    = 3'd1;
  localparam logic [2:0] TM_WAIT    = 3'd2;
  localparam logic [2:0] TM_SENSE   = 3'd3;
  localparam logic [2:0] TM_RESPOND = 3'd4;

  localparam logic [3:0] AC_NONE         = 4'd0;
  localparam logic [3:0] AC_BAD          = 4'd1;
  localparam logic [3:0] AC_DISCARD      = 4'd2;
  localparam logic [3:0] AC_XR_FIRST     = 4'd3;
  localparam logic [3:0] AC_XR_LATER     = 4'd4;
  localparam logic [3:0] AC_DATA         = 4'd5;
  localparam logic [3:0] AC_RSP          = 4'd6;
  localparam logic [3:0] AC_ABORT_DONE   = 4'd7;
  localparam logic [3:0] AC_RECOVERY_END = 4'd8;

  // Task management tags: ABORT TASK and the I_T NEXUS RESET of recovery. They differ,
  // so that an ABORT TASK still open at a target when a reset comes cannot end its
  // recovery.
  localparam logic [15:0] TAG_ABORT = 16'd32;
  localparam logic [15:0] TAG_NEXUS = 16'd33;

  localparam logic [2:0] CE_IDLE   = 3'd0;
  localparam logic [2:0] CE_SEARCH = 3'd1;
  localparam logic [2:0] CE_DECIDE = 3'd2;
  localparam logic [2:0] CE_WRITE  = 3'd3;
  localparam logic [2:0] CE_CF     = 3'd4;
  localparam logic [2:0] CE_CDB    = 3'd5;
  localparam logic [2:0] CE_RESP   = 3'd6;
  localparam logic [2:0] CE_DONE   = 3'd7;

  localparam logic [2:0] IS_IDLE    = 3'd0;
  localparam logic [2:0] IS_RESERVE = 3'd1;
  localparam logic [2:0] IS_READ    = 3'd2;
  localparam logic [2:0] IS_LOAD    = 3'd3;
  localparam logic [2:0] IS_FREE    = 3'd4;

  // Side resets
  logic usb_busy_seen;
  logic sas_busy_seen;
  logic abort_all;
  logic usb_up;
  logic sas_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usb_busy_seen <= 1'b0;
      sas_busy_seen <= 1'b0;
      abort_all     <= 1'b0;
    end else begin
      usb_busy_seen <= usb_side_busy;
      sas_busy_seen <= sas_side_busy;
      abort_all     <= (usb_side_busy & ~usb_busy_seen) | (sas_side_busy & ~sas_busy_seen);
    end
  end

  assign usb_up = ~usb_side_busy;
  assign sas_up = ~sas_side_busy;

  // Cycle count for Write Ready latency stamps
  logic [31:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      now <= '0;
    else
      now <= now + 32'd1;
  end

  // Slot table
  logic [2:0]         slot_state [SLOTS];
  logic [2:0]         slot_target [SLOTS];
  logic [4:0]         slot_tag [SLOTS];
  logic               slot_cand [SLOTS];
  logic               slot_rec_valid [SLOTS];
  logic [4:0]         slot_rec [SLOTS];
  logic [SLOTS*9-1:0] cam_data;
  logic [SLOTS-1:0]   free_vec;
  logic [SLOTS-1:0]   status_vec;
  logic [SLOTS-1:0]   live_vec;
  logic [SLOTS*3-1:0] state_flat;

  logic       ce_set_valid;
  logic [6:0] ce_set_slot;
  logic [2:0] ce_set_state;
  logic       ce_rec_set;
  logic       is_start;
  logic [6:0] is_scan;
  logic       fp_set_valid;
  logic [6:0] fp_set_slot;
  logic [2:0] fp_set_state;
  logic       fp_rec_set;
  logic       sense_start;
  logic [6:0] sense_start_slot;
  logic       sense_done;
  logic [6:0] sense_done_slot;
  logic       fe_free;
  logic [6:0] fe_slot;
  logic       rc_end_valid;
  logic [2:0] rc_end_target;
  logic [4:0] spare_id;
  logic [4:0] s4_rec;

  logic [1:0] rec_phase [8];
  logic       clear_needed [8];
  logic       cand_busy [8];
  logic [6:0] cand_slot [8];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_target[slot] = cam_data[slot*9 +: 3];
    assign slot_tag[slot]    = cam_data[slot*9+3 +: 5];
    assign slot_cand[slot]   = cam_data[slot*9+8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        slot_state[slot] <= ST_FREE;
      else if (abort_all && slot_state[slot] != ST_FREE && slot_state[slot] != ST_FREEING)
        slot_state[slot] <= ST_DEAD;
      else if (ce_set_valid && ce_set_slot == 7'(slot))
        slot_state[slot] <= ce_set_state;
      else if (is_start && is_scan == 7'(slot))
        slot_state[slot] <= ST_ISSUED;
      else if (fp_set_valid && fp_set_slot == 7'(slot))
        slot_state[slot] <= fp_set_state;
      else if (sense_start && sense_start_slot == 7'(slot) && slot_state[slot] == ST_STATUS)
        slot_state[slot] <= ST_SENDING;
      else if (sense_done && sense_done_slot == 7'(slot) && slot_state[slot] == ST_SENDING)
        slot_state[slot] <= ST_FREEING;
      else if (rc_end_valid && slot_state[slot] == ST_DEAD && slot_target[slot] == rc_end_target)
        slot_state[slot] <= ST_FREEING;
      else if (fe_free && is_scan == 7'(slot))
        slot_state[slot] <= ST_FREE;
    end

    // Record held by the slot: a parked CDB, later its sense data
    logic       rec_park;
    logic       rec_sense;
    logic       rec_clock;
    logic       rec_held;
    logic [4:0] rec_id;

    assign rec_park  = ce_rec_set && ce_set_slot == 7'(slot);
    assign rec_sense = fp_rec_set && fp_set_slot == 7'(slot);

    clk_gate u_rec_gate (
      .clk     (clk),
      .en      (rec_park || rec_sense || ((is_start || fe_free) && is_scan == 7'(slot))),
      .test_en (test_mode),
      .gclk    (rec_clock)
    );

    always_ff @(posedge rec_clock or negedge rst_n) begin
      if (!rst_n) begin
        rec_held <= 1'b0;
        rec_id   <= '0;
      end else begin
        rec_held <= rec_park || rec_sense;
        rec_id   <= rec_park ? spare_id : s4_rec;
      end
    end

    assign slot_rec_valid[slot] = rec_held;
    assign slot_rec[slot]       = rec_id;

    assign state_flat[slot*3 +: 3] = slot_state[slot];
    assign free_vec[slot]    = slot_state[slot] == ST_FREE;
    assign status_vec[slot]  = slot_state[slot] == ST_STATUS;
    assign live_vec[slot]    = slot_state[slot] == ST_WAIT
                             || slot_state[slot] == ST_ISSUED
                             || slot_state[slot] == ST_STATUS
                             || slot_state[slot] == ST_SENDING
                             || slot_state[slot] == ST_ABORT;
  end

  // Slot fields by index, out-of-range indexes read as a free slot
  function automatic logic [2:0] state_of(input logic [SLOTS*3-1:0] states, input logic [6:0] index);
    state_of = (32'(index) < SLOTS) ? states[3*index[SLOT_BITS-1:0] +: 3] : ST_FREE;
  endfunction

  // Tag CAM
  logic        cam_search;
  logic [15:0] cam_key;
  logic        cam_hit_valid;
  logic        cam_hit;
  logic [6:0]  cam_index;
  logic        cam_write;
  logic [6:0]  free_pick;
  logic [4:0]  tag_pick;
  logic        ce_cand;

  tag_cam #(
    .ENTRIES (SLOTS),
    .KEY_W   (16),
    .DATA_W  (9),
    .INDEX_W (7)
  ) u_cam (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .search_valid (cam_search),
    .search_key   (cam_key),
    .entry_valid  (live_vec),
    .hit_valid    (cam_hit_valid),
    .hit_any      (cam_hit),
    .hit_index    (cam_index),
    .write_en     (cam_write),
    .write_index  (free_pick),
    .write_key    (iu_tag),
    .write_data   ({ce_cand, tag_pick, iu_target}),
    .entry_data   (cam_data)
  );

  // SAS tags in use per target
  logic [31:0] in_use [8];
  logic [2:0]  fe_target;
  logic [4:0]  fe_tag;

  for (genvar target = 0; target < 8; target++) begin : g_in_use
    logic [31:0] set_mask;
    logic [31:0] clear_mask;

    assign set_mask   = (cam_write && iu_target == 3'(target)) ? (32'd1 << tag_pick) : 32'd0;
    assign clear_mask = (fe_free && fe_target == 3'(target)) ? (32'd1 << fe_tag) : 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        in_use[target] <= '0;
      else
        in_use[target] <= (in_use[target] & ~clear_mask) | set_mask;
    end
  end

  // Registered choices over the slot table
  logic       free_found;
  logic [6:0] free_index;
  logic       free_pick_valid;

  pick_first #(
    .WIDTH   (SLOTS),
    .INDEX_W (7)
  ) u_free_pick (
    .request (free_vec),
    .found   (free_found),
    .index   (free_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pick_valid <= 1'b0;
      free_pick       <= '0;
    end else begin
      free_pick_valid <= free_found;
      free_pick       <= free_index;
    end
  end

  // Interface to rdy_sched
  logic [2:0]  ev_code;
  logic [6:0]  ev_slot;
  logic [2:0]  ev_target;
  logic [4:0]  ev_sas_tag;
  logic [15:0] ev_uas_tag;
  logic [23:0] ev_window;
  logic [31:0] ev_stamp;
  logic [2:0]  ev_din;
  logic        ev_cand;
  logic        ev_uncontended;
  logic        ab_valid;
  logic [6:0]  ab_slot;
  logic        imm_valid;
  logic        imm_ready;
  logic [1:0]  imm_kind;
  logic [7:0]  imm_status;
  logic [7:0]  imm_code;
  logic [7:0]  tmf_valid;
  logic [127:0] tmf_tag_bus;
  logic [63:0] tmf_code_bus;
  logic [7:0]  tmf_ack;
  logic        info_req;
  logic [6:0]  info_slot;
  logic [2:0]  info_target;
  logic [4:0]  info_sas_tag;
  logic        info_gnt;
  logic        info_valid;
  logic [63:0] nexus_rdata;
  logic [47:0] offset_rdata;
  logic [7:0]  cancel_mask;
  logic [7:0]  clear_sent;
  logic        wr_live;
  logic        wr_free;
  logic        xr_hold;
  logic [7:0]  read_live;
  logic [7:0]  drain_wanted;
  logic [55:0] read_slot;

  // Command engine
  logic [2:0]  ce_state;
  logic [31:0] ce_free_tags;
  logic        tag_found;
  logic [6:0]  ce_slot;
  logic [4:0]  ce_sas_tag;
  logic        ce_wait;
  logic [4:0]  ce_rec;
  logic [2:0]  ce_word;
  logic        ce_killed;
  logic        spare_valid;
  logic        iu_candidate;
  logic [7:0]  opcode;
  logic [2:0]  tmf_phase [8];
  logic        alloc_gnt;
  logic        ce_cf_gnt;
  logic        ce_cdb_gnt;
  logic        ce_cdb_req;
  logic        s3_valid;
  logic        s3_in_use;
  logic [6:0]  s3_slot_now;
  logic        s4_valid;
  logic [3:0]  s4_action;
  logic [6:0]  s4_slot;

  assign opcode = iu_cdb[127:120];

  // Everything but these opcodes may return data-in
  assign iu_candidate = !(opcode == 8'h00
                       || opcode == 8'h0A
                       || opcode == 8'h2A
                       || opcode == 8'hAA
                       || opcode == 8'h8A
                       || opcode == 8'h2E
                       || opcode == 8'h8E
                       || opcode == 8'h35
                       || opcode == 8'h91
                       || opcode == 8'h41
                       || opcode == 8'h93
                       || opcode == 8'h1B
                       || opcode == 8'h15
                       || opcode == 8'h55);

  pick_first #(
    .WIDTH   (32),
    .INDEX_W (5)
  ) u_tag_pick (
    .request (ce_free_tags),
    .found   (tag_found),
    .index   (tag_pick)
  );

  logic [2:0] hit_state;
  logic [2:0] hit_target;
  logic       hit_in_range;
  logic       hit_collides;
  logic       need_wait;
  logic       tmf_target_busy;

  assign hit_in_range    = 32'(cam_index) < SLOTS;
  assign hit_state       = state_of(state_flat, cam_index);
  assign hit_target      = hit_in_range ? slot_target[cam_index[SLOT_BITS-1:0]] : 3'd0;
  assign hit_collides    = (s3_valid && s3_in_use && s3_slot_now == cam_index) || (s4_valid && s4_slot == cam_index && s4_action != AC_NONE);
  assign need_wait       = (rec_phase[iu_target] != RC_IDLE) || (ce_cand && cand_busy[iu_target]);
  assign tmf_target_busy = tmf_phase[iu_target] != TM_IDLE;

  // Decision of the command engine, taken in CE_DECIDE
  logic       dec_retry;
  logic       dec_respond;
  logic       dec_tsf;
  logic       dec_alloc;
  logic       dec_tmf_free;
  logic       dec_tmf_abort;
  logic       dec_tmf_sense;
  logic [7:0] dec_code;

  always_comb begin
    dec_retry     = 1'b0;
    dec_respond   = 1'b0;
    dec_tsf       = 1'b0;
    dec_alloc     = 1'b0;
    dec_tmf_free  = 1'b0;
    dec_tmf_abort = 1'b0;
    dec_tmf_sense = 1'b0;
    dec_code      = 8'h00;
    if (abort_all) begin
      dec_retry = 1'b1;
    end else if (!iu_tmf) begin
      if (!iu_lun_ok) begin
        dec_respond = 1'b1;
        dec_code    = 8'h09;
      end else if (!iu_addcdb_ok) begin
        dec_respond = 1'b1;
        dec_code    = 8'h02;
      end else if (cam_hit) begin
        dec_respond = 1'b1;
        dec_code    = 8'h0A;
      end else if (!free_pick_valid || !tag_found || (need_wait && !spare_valid)) begin
        dec_tsf = 1'b1;
      end else begin
        dec_alloc = 1'b1;
      end
    end else begin
      if (!iu_lun_ok) begin
        dec_respond = 1'b1;
        dec_code    = 8'h09;
      end else if (iu_function != 8'h01) begin
        dec_respond = 1'b1;
        dec_code    = 8'h04;
      end else if (tmf_target_busy) begin
        dec_respond = 1'b1;
        dec_code    = 8'h05;
      end else if (!cam_hit || hit_target != iu_target) begin
        dec_respond = 1'b1;
        dec_code    = 8'h00;
      end else if (hit_state == ST_WAIT) begin
        dec_tmf_free = 1'b1;
        dec_respond  = 1'b1;
        dec_code     = 8'h00;
      end else if (hit_state == ST_ISSUED) begin
        dec_retry     = hit_collides;
        dec_tmf_abort = !hit_collides;
      end else if (hit_state == ST_STATUS || hit_state == ST_SENDING) begin
        dec_tmf_sense = 1'b1;
      end else begin
        dec_respond = 1'b1;
        dec_code    = 8'h00;
      end
    end
  end

  logic ce_decide;

  assign ce_decide  = ce_state == CE_DECIDE && !dec_retry;
  assign cam_search = ce_state == CE_IDLE && iu_valid;
  assign cam_key    = iu_tmf ? iu_managed_tag : iu_tag;
  assign cam_write  = ce_decide && dec_alloc;
  assign iu_ready   = ce_state == CE_DONE;

  assign ce_set_valid = ce_decide && (dec_alloc || dec_tmf_free || dec_tmf_abort);
  assign ce_set_slot  = dec_alloc ? free_pick : cam_index;
  assign ce_set_state = dec_alloc ? (need_wait ? ST_WAIT : ST_ISSUED) : (dec_tmf_free ? ST_FREEING : ST_ABORT);
  assign ce_rec_set   = cam_write && need_wait;

  assign ab_valid = ce_decide && dec_tmf_abort;
  assign ab_slot  = cam_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_state     <= CE_IDLE;
      ce_cand      <= 1'b0;
      ce_free_tags <= '0;
      ce_slot      <= '0;
      ce_sas_tag   <= '0;
      ce_wait      <= 1'b0;
      ce_rec       <= '0;
      ce_word      <= '0;
      ce_killed    <= 1'b0;
      imm_kind     <= UI_SENSE;
      imm_status   <= 8'h00;
      imm_code     <= 8'h00;
    end else begin
      if (abort_all)
        ce_killed <= 1'b1;
      case (ce_state)
        CE_IDLE: begin
          ce_killed <= 1'b0;
          if (iu_valid)
            ce_state <= CE_SEARCH;
        end
        CE_SEARCH: begin
          ce_cand      <= iu_candidate;
          ce_free_tags <= ~in_use[iu_target];
          ce_state     <= CE_DECIDE;
        end
        CE_DECIDE: begin
          if (!dec_retry) begin
            ce_killed  <= 1'b0;
            imm_kind   <= dec_tsf ? UI_SENSE : UI_RESPONSE;
            imm_status <= 8'h28;
            imm_code   <= dec_code;
            ce_slot    <= free_pick;
            ce_sas_tag <= tag_pick;
            ce_wait    <= need_wait;
            ce_rec     <= spare_id;
            ce_word    <= '0;
            if (dec_alloc)
              ce_state <= CE_WRITE;
            else if (dec_respond || dec_tsf)
              ce_state <= CE_RESP;
            else
              ce_state <= CE_DONE;
          end
        end
        CE_WRITE: begin
          if (alloc_gnt)
            ce_state <= ce_wait ? CE_CDB : CE_CF;
        end
        CE_CF: begin
          if (ce_killed || ce_cf_gnt)
            ce_state <= CE_DONE;
        end
        CE_CDB: begin
          if (ce_cdb_gnt) begin
            ce_word <= ce_word + 3'd1;
            if (ce_word == 3'd4)
              ce_state <= CE_DONE;
          end
        end
        CE_RESP: begin
          if (imm_ready)
            ce_state <= CE_DONE;
        end
        default: begin
          ce_state <= CE_IDLE;
        end
      endcase
    end
  end

  assign imm_valid  = ce_state == CE_RESP;
  assign ce_cdb_req = ce_state == CE_CDB;

  // Spare CDB record, fetched ahead so that parking a command never waits. The
  // request comes from a flop, so it stays low while this unit is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_id    <= '0;
      rec_cdb_req <= 1'b0;
    end else begin
      rec_cdb_req <= !spare_valid && !(rec_cdb_req && rec_cdb_gnt);
      if (ce_rec_set) begin
        spare_valid <= 1'b0;
      end else if (rec_cdb_req && rec_cdb_gnt) begin
        spare_valid <= 1'b1;
        spare_id    <= rec_cdb_id;
      end
    end
  end

  // Received frame lookup, C1: fields registered, SRAM address driven from fr_*
  logic        fr_accept;
  logic [2:0]  fr_wait;
  logic        s4_writes;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [2:0]  s2_target;
  logic [4:0]  s2_tag;
  logic        s2_tag_cmd;
  logic        s2_tag_tmf;
  logic        s2_tag_nexus;
  logic        s2_ok;
  logic [23:0] s2_offset;
  logic [23:0] s2_param;
  logic        s2_range_ok;
  logic        s2_dslot_valid;
  logic [2:0]  s2_dslot;
  logic        s2_rec_valid;
  logic [4:0]  s2_rec;
  logic [2:0]  s2_wait;
  logic        s2_xr_zero;
  logic        s2_uncontended;
  logic        s3_xr_zero;
  logic        s4_xr_zero;
  logic        fr_xr_zero;

  assign s4_writes  = s4_valid && (s4_action == AC_XR_FIRST || s4_action == AC_DATA || s4_action == AC_RSP);
  assign fr_ready   = ~s4_writes;
  assign fr_accept  = fr_valid && fr_ready;
  assign fr_xr_zero = fr_valid && fr_kind == FR_XFER && fr_offset == 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fr_wait <= '0;
    else if (fr_accept)
      fr_wait <= '0;
    else if (fr_valid && fr_wait != 3'd7)
      fr_wait <= fr_wait + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= fr_accept;
    end
  end

  // Stage banks behind clock gates, loaded only when a frame moves in
  logic s2_clock;
  logic s3_clock;
  logic s4_clock;

  clk_gate u_s2_gate (
    .clk     (clk),
    .en      (fr_accept),
    .test_en (test_mode),
    .gclk    (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_kind        <= fr_kind;
    s2_target      <= fr_target;
    s2_tag         <= fr_tag[4:0];
    s2_tag_cmd     <= fr_tag[15:5] == 11'd0;
    s2_tag_tmf     <= fr_tag == TAG_ABORT;
    s2_tag_nexus   <= fr_tag == TAG_NEXUS;
    s2_ok          <= fr_ok;
    s2_offset      <= fr_offset[25:2];
    s2_range_ok    <= fr_offset[31:26] == 6'd0 && fr_length[31:26] == 6'd0 && fr_offset[1:0] == 2'd0 && fr_length[1:0] == 2'd0;
    s2_param       <= (fr_kind == FR_RESPONSE) ? {fr_status, fr_code, fr_sense_len, fr_datapres} : fr_length[25:2];
    s2_dslot_valid <= fr_dslot_valid;
    s2_dslot       <= fr_dslot;
    s2_rec_valid   <= fr_rec_valid;
    s2_rec         <= fr_rec;
    s2_wait        <= fr_wait;
    s2_xr_zero     <= fr_xr_zero;
    s2_uncontended <= wr_free && !(s2_valid && s2_xr_zero) && !s3_xr_zero && !s4_xr_zero;
  end

  // C2: the SRAMs read, the SAS tag checked against the table of tags in use
  logic        s3_kind_data;
  logic [1:0]  s3_kind;
  logic [2:0]  s3_target;
  logic [4:0]  s3_tag;
  logic        s3_tag_cmd;
  logic        s3_tag_tmf;
  logic        s3_tag_nexus;
  logic        s3_ok;
  logic [23:0] s3_offset;
  logic [23:0] s3_param;
  logic        s3_range_ok;
  logic        s3_dslot_valid;
  logic [2:0]  s3_dslot;
  logic        s3_rec_valid;
  logic [4:0]  s3_rec;
  logic [2:0]  s3_wait;
  logic        s3_uncontended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s3_xr_zero <= 1'b0;
    end else begin
      s3_valid   <= s2_valid;
      s3_xr_zero <= s2_valid && s2_xr_zero;
    end
  end

  clk_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (test_mode),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_kind        <= s2_kind;
    s3_target      <= s2_target;
    s3_tag         <= s2_tag;
    s3_tag_cmd     <= s2_tag_cmd;
    s3_tag_tmf     <= s2_tag_tmf;
    s3_tag_nexus   <= s2_tag_nexus;
    s3_ok          <= s2_ok;
    s3_offset      <= s2_offset;
    s3_param       <= s2_param;
    s3_range_ok    <= s2_range_ok;
    s3_dslot_valid <= s2_dslot_valid;
    s3_dslot       <= s2_dslot;
    s3_rec_valid   <= s2_rec_valid;
    s3_rec         <= s2_rec;
    s3_wait        <= s2_wait;
    s3_uncontended <= s2_uncontended;
    s3_in_use      <= s2_tag_cmd && in_use[s2_target][s2_tag];
  end

  assign s3_kind_data = s3_kind == FR_DATA;

  // C3: read data in the wrapper flops, checks
  logic [2:0]  s4_target;
  logic [4:0]  s4_sas_tag;
  logic [15:0] s4_uas;
  logic        s4_cand;
  logic [7:0]  s4_addr;
  logic [23:0] s4_window;
  logic [2:0]  s4_wait;
  logic [2:0]  s4_din;
  logic        s4_din_drop;
  logic        s4_rec_free;
  logic        s4_rec_keep;
  logic [26:0] s4_nexus_base;
  logic [7:0]  s4_status;
  logic [5:0]  s4_sense_len;
  logic [7:0]  s4_code;
  logic [47:0] s4_offset_data;
  logic        s4_uncontended;
  logic        offset_write_now;
  logic        wb_now;
  logic        wb_nexus;
  logic        wb_offset;
  logic [7:0]  sram_addr;
  logic [47:0] offset_wdata;
  logic        hist_valid;
  logic [7:0]  hist_addr;
  logic [47:0] hist_data;
  logic [7:0]  s3_addr;
  logic [47:0] offset_seen;
  logic [15:0] n_uas;
  logic        n_in_range;
  logic [2:0]  n_state;
  logic        n_owner;
  logic        n_cand;
  logic [23:0] o_next;
  logic [23:0] o_window;
  logic        bound_here;
  logic        target_idle;
  logic [23:0] s3_words;
  logic [23:0] next_after;

  assign s3_addr     = {s3_target, s3_tag};
  assign n_uas       = nexus_rdata[15:0];
  assign s3_slot_now = nexus_rdata[22:16];
  assign n_in_range  = 32'(s3_slot_now) < SLOTS;
  assign n_state     = state_of(state_flat, s3_slot_now);
  assign n_owner     = s3_in_use
                     && n_in_range
                     && slot_target[s3_slot_now[SLOT_BITS-1:0]] == s3_target
                     && slot_tag[s3_slot_now[SLOT_BITS-1:0]] == s3_tag;
  assign n_cand      = n_in_range && slot_cand[s3_slot_now[SLOT_BITS-1:0]];
  assign target_idle = rec_phase[s3_target] == RC_IDLE;
  assign bound_here  = wr_live && wr_slot == s3_slot_now;
  assign s3_words    = s3_param;

  // An offset entry written after this lookup sampled its address is taken from the
  // write in flight, so back-to-back frames of one command see each other's update.
  // In the current cycle only the write-back of the frame ahead can hit, because an
  // allocation writes a tag whose COMMAND has not gone out yet, and the owner check
  // rejects any frame for it.
  always_comb begin
    if (wb_offset && s4_addr == s3_addr)
      offset_seen = s4_offset_data;
    else if (hist_valid && hist_addr == s3_addr)
      offset_seen = hist_data;
    else
      offset_seen = offset_rdata;
  end

  assign o_next     = offset_seen[47:24];
  assign o_window   = offset_seen[23:0];
  assign next_after = o_next + s3_words;

  logic        xr_base;
  logic        xr_first_ok;
  logic        xr_later_ok;
  logic        data_ok;
  logic        rsp_ok;
  logic [6:0]  tmf_slot [8];
  logic        rc_end_ok;
  logic        abort_done_ok;
  logic [3:0]  s3_action;
  logic [7:0]  rsp_status;
  logic [7:0]  rsp_code;
  logic [5:0]  rsp_sense_len;
  logic [1:0]  rsp_datapres;
  logic        rsp_keep_rec;

  assign rsp_status    = s3_param[23:16];
  assign rsp_code      = s3_param[15:8];
  assign rsp_sense_len = s3_param[7:2];
  assign rsp_datapres  = s3_param[1:0];
  assign rsp_keep_rec  = rsp_datapres == 2'd2 && s3_rec_valid;

  assign xr_base       = s3_ok && n_owner && n_state == ST_ISSUED && target_idle && s3_range_ok && s3_words != 24'd0;
  assign xr_later_ok   = xr_base && bound_here && s3_offset == wr_offset && wr_window == 24'd0;
  assign xr_first_ok   = xr_base && !bound_here && s3_offset == 24'd0 && o_next == 24'd0 && o_window == 24'd0;
  assign data_ok       = s3_ok && n_owner && n_state == ST_ISSUED && n_cand && target_idle && s3_dslot_valid
                      && s3_range_ok && s3_offset == o_next && s3_words != 24'd0 && s3_words <= 24'd256;
  assign rsp_ok        = s3_ok && n_owner && n_state == ST_ISSUED && target_idle;
  assign rc_end_ok     = s3_ok && rec_phase[s3_target] == RC_WAIT;
  assign abort_done_ok = s3_ok && target_idle && tmf_phase[s3_target] == TM_WAIT;

  always_comb begin
    s3_action = AC_DISCARD;
    if (!s3_ok)
      s3_action = AC_BAD;
    else if (s3_kind == FR_XFER && s3_tag_cmd)
      s3_action = xr_first_ok ? AC_XR_FIRST : (xr_later_ok ? AC_XR_LATER : AC_DISCARD);
    else if (s3_kind_data && s3_tag_cmd)
      s3_action = data_ok ? AC_DATA : AC_DISCARD;
    else if (s3_kind == FR_RESPONSE && s3_tag_cmd)
      s3_action = rsp_ok ? AC_RSP : AC_DISCARD;
    else if (s3_kind == FR_RESPONSE && s3_tag_tmf)
      s3_action = abort_done_ok ? AC_ABORT_DONE : AC_DISCARD;
    else if (s3_kind == FR_RESPONSE && s3_tag_nexus)
      s3_action = rc_end_ok ? AC_RECOVERY_END : AC_DISCARD;
  end

  // C3 to C4 registers
  logic [6:0]  s3_apply_slot;

  assign s3_apply_slot = (s3_action == AC_ABORT_DONE) ? tmf_slot[s3_target] : s3_slot_now;

  // A frame checked in the cycle of an abort-all is dropped, because its checks saw
  // the slot states from before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid    <= 1'b0;
      s4_action   <= AC_NONE;
      s4_xr_zero  <= 1'b0;
    end else begin
      s4_valid    <= s3_valid && !abort_all;
      s4_action   <= (s3_valid && !abort_all) ? s3_action : AC_NONE;
      s4_xr_zero  <= s3_valid && s3_xr_zero;
    end
  end

  clk_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid),
    .test_en (test_mode),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_slot        <= s3_apply_slot;
    s4_target      <= s3_target;
    s4_sas_tag     <= s3_tag;
    s4_uas         <= n_uas;
    s4_cand        <= (32'(s3_apply_slot) < SLOTS) && slot_cand[s3_apply_slot[SLOT_BITS-1:0]];
    s4_addr        <= s3_addr;
    s4_window      <= s3_words;
    s4_wait        <= s3_wait;
    s4_din         <= s3_dslot;
    s4_din_drop    <= s3_dslot_valid && s3_action != AC_DATA;
    s4_rec_free    <= s3_rec_valid && s3_ok && !(s3_action == AC_RSP && rsp_keep_rec);
    s4_rec_keep    <= rsp_keep_rec;
    s4_rec         <= s3_rec;
    s4_nexus_base  <= nexus_rdata[26:0];
    s4_status      <= (rsp_datapres == 2'd1) ? 8'h02 : rsp_status;
    s4_sense_len   <= rsp_keep_rec ? rsp_sense_len : 6'd0;
    s4_code        <= rsp_code;
    s4_offset_data <= (s3_action == AC_DATA) ? {next_after, o_window} : {24'd0, s3_words};
    s4_uncontended <= s3_uncontended;
  end

  // C4: apply
  logic [31:0] s4_stamp;
  logic [63:0] wb_nexus_data;
  logic        s4_discard;

  assign wb_now    = s4_writes;
  assign wb_nexus  = s4_valid && (s4_action == AC_XR_FIRST || s4_action == AC_RSP);
  assign wb_offset = s4_valid && (s4_action == AC_XR_FIRST || s4_action == AC_DATA);
  assign s4_stamp  = now - 32'd5 - 32'(s4_wait);

  assign wb_nexus_data = (s4_action == AC_RSP)
                       ? {18'd0, s4_rec, s4_sense_len, s4_status, s4_nexus_base}
                       : {5'd0, s4_stamp, s4_nexus_base};

  assign s4_discard = s4_valid && s4_action == AC_DISCARD;

  always_comb begin
    ev_code = EV_NONE;
    if (s4_valid) begin
      case (s4_action)
        AC_XR_FIRST:     ev_code = EV_XR_FIRST;
        AC_XR_LATER:     ev_code = EV_XR_LATER;
        AC_DATA:         ev_code = EV_DT_STAGE;
        AC_RSP:          ev_code = EV_RSP;
        AC_ABORT_DONE:   ev_code = s4_cand ? EV_RD_END : EV_NONE;
        AC_RECOVERY_END: ev_code = EV_RD_END;
        default:         ev_code = s4_din_drop ? EV_DT_DROP : EV_NONE;
      endcase
    end
  end

  assign ev_slot        = s4_slot;
  assign ev_target      = s4_target;
  assign ev_sas_tag     = s4_sas_tag;
  assign ev_uas_tag     = s4_uas;
  assign ev_window      = s4_window;
  assign ev_stamp       = s4_stamp;
  assign ev_din         = s4_din;
  assign ev_cand        = s4_cand;
  assign ev_uncontended = s4_uncontended;

  assign fp_set_valid = s4_valid && (s4_action == AC_RSP || s4_action == AC_ABORT_DONE);
  assign fp_set_slot  = s4_slot;
  assign fp_set_state = (s4_action == AC_RSP) ? ST_STATUS : ST_FREEING;
  assign fp_rec_set   = s4_valid && s4_action == AC_RSP && s4_rec_keep;

  assign rc_end_valid  = s4_valid && s4_action == AC_RECOVERY_END;
  assign rc_end_target = s4_target;

  // Status pipe holds off while a possible first XFER_RDY is in the pipeline
  assign xr_hold = fr_xr_zero || (s2_valid && s2_xr_zero) || s3_xr_zero;

  // SRAM port: write-back first, then the frame lookup, allocation and reads
  logic        nexus_req;
  logic        nexus_we;
  logic [63:0] nexus_wdata;
  logic        offset_req;
  logic        offset_we;
  logic        info_stage;

  assign alloc_gnt = ce_state == CE_WRITE && !wb_now && !fr_valid;
  assign info_gnt  = info_req && !wb_now && !fr_valid && ce_state != CE_WRITE;

  assign info_target  = (32'(info_slot) < SLOTS) ? slot_target[info_slot[SLOT_BITS-1:0]] : 3'd0;
  assign info_sas_tag = (32'(info_slot) < SLOTS) ? slot_tag[info_slot[SLOT_BITS-1:0]] : 5'd0;

  always_comb begin
    sram_addr = {fr_target, fr_tag[4:0]};
    if (wb_now)
      sram_addr = s4_addr;
    else if (fr_valid)
      sram_addr = {fr_target, fr_tag[4:0]};
    else if (ce_state == CE_WRITE)
      sram_addr = {iu_target, ce_sas_tag};
    else if (info_req)
      sram_addr = {info_target, info_sas_tag};
  end

  assign nexus_req    = (wb_now && wb_nexus) || fr_accept || alloc_gnt || info_gnt;
  assign nexus_we     = wb_now || alloc_gnt;
  assign nexus_wdata  = wb_now ? wb_nexus_data : {37'd0, iu_attr, ce_cand, ce_slot, iu_tag};
  assign offset_req   = (wb_now && wb_offset) || fr_accept || alloc_gnt || info_gnt;
  assign offset_we    = wb_now || alloc_gnt;
  assign offset_wdata = wb_now ? s4_offset_data : 48'd0;

  assign offset_write_now = offset_req && offset_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
      hist_addr  <= '0;
      hist_data  <= '0;
      info_stage <= 1'b0;
      info_valid <= 1'b0;
    end else begin
      hist_valid <= offset_write_now;
      hist_addr  <= sram_addr;
      hist_data  <= offset_wdata;
      info_stage <= info_gnt;
      info_valid <= info_stage;
    end
  end

  sram_1p_256x64 u_nexus (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (nexus_req),
    .we        (nexus_we),
    .addr      (sram_addr),
    .wdata     (nexus_wdata),
    .rdata     (nexus_rdata),
    .bist_en   (nexus_bist_en),
    .bist_req  (nexus_bist_req),
    .bist_we   (nexus_bist_we),
    .bist_addr (nexus_bist_addr),
    .bist_data (nexus_bist_data),
    .bist_fail (nexus_bist_fail)
  );

  sram_1p_256x48 u_offset (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (offset_req),
    .we        (offset_we),
    .addr      (sram_addr),
    .wdata     (offset_wdata),
    .rdata     (offset_rdata),
    .bist_en   (offset_bist_en),
    .bist_req  (offset_bist_req),
    .bist_we   (offset_bist_we),
    .bist_addr (offset_bist_addr),
    .bist_data (offset_bist_data),
    .bist_fail (offset_bist_fail)
  );

  // Slot scan for parked commands and for freeing. A pointer steps over the slots, and
  // a slot being freed is released where the pointer stands. A parked command may go
  // once its target is out of recovery and, for a data-in candidate, no other candidate
  // of that target is issued. Its CDB then comes back from its record into cf_cdb. A
  // parked command waits for a RESPONSE or a recovery anyway, so we accept up to SLOTS
  // cycles of search in exchange for two fewer choice trees and their slot muxes.
  logic [2:0]  scan_state;
  logic [4:0]  scan_rec;
  logic        fe_try;
  logic        fe_needs_rec;
  logic        fe_rec_gnt;
  logic        fp_rec_free;
  logic [2:0]  scan_target;
  logic        scan_cand;
  logic        scan_ok;
  logic        is_killed;
  logic        is_cand;
  logic [2:0]  is_state;
  logic [4:0]  is_rec;
  logic [2:0]  is_target;
  logic [4:0]  is_sas_tag;
  logic [2:0]  is_word;
  logic [2:0]  is_captured;
  logic        is_read_first;
  logic        is_read_second;
  logic [2:0]  is_word_first;
  logic [2:0]  is_word_second;
  logic        is_cdb_req;
  logic        is_cdb_gnt;
  logic        cf_reserved;
  logic        cf_reserve_gnt;
  logic        is_rec_gnt;

  assign scan_state   = state_of(state_flat, is_scan);
  assign scan_target  = slot_target[is_scan[SLOT_BITS-1:0]];
  assign scan_cand    = slot_cand[is_scan[SLOT_BITS-1:0]];
  assign scan_ok      = scan_state == ST_WAIT
                     && rec_phase[scan_target] == RC_IDLE
                     && (!scan_cand || !cand_busy[scan_target]);
  assign is_start     = is_state == IS_IDLE && scan_ok && ce_state != CE_DECIDE && !abort_all;
  assign is_cdb_req   = is_state == IS_READ && is_word != 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_state       <= IS_IDLE;
      is_killed      <= 1'b0;
      is_cand        <= 1'b0;
      is_rec         <= '0;
      is_target      <= '0;
      is_sas_tag     <= '0;
      is_word        <= '0;
      is_captured    <= '0;
      is_read_first  <= 1'b0;
      is_read_second <= 1'b0;
      is_word_first  <= '0;
      is_word_second <= '0;
    end else begin
      is_read_first  <= is_cdb_req && is_cdb_gnt;
      is_word_first  <= is_word;
      is_read_second <= is_read_first;
      is_word_second <= is_word_first;
      if (abort_all)
        is_killed <= 1'b1;
      case (is_state)
        IS_IDLE: begin
          is_killed <= 1'b0;
          if (is_start) begin
            is_rec     <= scan_rec;
            is_target  <= scan_target;
            is_sas_tag <= slot_tag[is_scan[SLOT_BITS-1:0]];
            is_cand    <= scan_cand;
            is_state   <= IS_RESERVE;
          end
        end
        IS_RESERVE: begin
          if (is_killed)
            is_state <= IS_FREE;
          else if (cf_reserve_gnt) begin
            is_word     <= '0;
            is_captured <= '0;
            is_state    <= IS_READ;
          end
        end
        IS_READ: begin
          if (is_cdb_req && is_cdb_gnt)
            is_word <= is_word + 3'd1;
          if (is_read_second) begin
            is_captured <= is_captured + 3'd1;
            if (is_captured == 3'd4)
              is_state <= IS_LOAD;
          end
        end
        IS_LOAD: begin
          is_state <= IS_FREE;
        end
        IS_FREE: begin
          if (is_rec_gnt)
            is_state <= IS_IDLE;
        end
        default: begin
          is_state <= IS_IDLE;
        end
      endcase
    end
  end

  // The pointer jumps to a slot that starts its release, so that a slot, its tag and
  // its record are free again right after the Sense IU, as the host may count on. It
  // waits on a slot whose release waits for the record port. A jump lost to another
  // in the same cycle only delays that release until the walk comes by.
  logic       jump_valid;
  logic [6:0] jump_slot;

  assign jump_valid = sense_done
                   || (fp_set_valid && fp_set_state == ST_FREEING)
                   || (ce_set_valid && ce_set_state == ST_FREEING);

  always_comb begin
    if (sense_done)
      jump_slot = sense_done_slot;
    else if (fp_set_valid && fp_set_state == ST_FREEING)
      jump_slot = fp_set_slot;
    else
      jump_slot = ce_set_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      is_scan <= '0;
    else if (fe_try && !fe_free)
      is_scan <= is_scan;
    else if (jump_valid)
      is_scan <= jump_slot;
    else if (32'(is_scan) == SLOTS - 1)
      is_scan <= '0;
    else
      is_scan <= is_scan + 7'd1;
  end

  // Record port: reads for parked commands before writes of new ones
  assign cdb_req    = is_cdb_req || ce_cdb_req;
  assign cdb_we     = !is_cdb_req;
  assign cdb_addr   = is_cdb_req ? {is_rec, is_word} : {ce_rec, ce_word};
  assign cdb_wdata  = (ce_word == 3'd4) ? {29'd0, iu_attr} : iu_cdb[127 - 32*ce_word[1:0] -: 32];
  assign is_cdb_gnt = cdb_gnt;
  assign ce_cdb_gnt = cdb_gnt && !is_cdb_req;

  // Frames to ssp_tx: CLEAR, then TASK frames, then COMMAND frames
  logic [7:0] clear_req;
  logic [7:0] itnr_req;
  logic [7:0] abort_req;
  logic       clear_found;
  logic [2:0] clear_index;
  logic       itnr_found;
  logic [2:0] itnr_index;
  logic       abort_found;
  logic [2:0] abort_index;
  logic       cf_open;
  logic       cf_load_clear;
  logic       cf_load_itnr;
  logic       cf_load_abort;
  logic       cf_load_new;
  logic       cf_load_parked;
  logic       cf_capture;

  for (genvar target = 0; target < 8; target++) begin : g_cf_req
    assign clear_req[target]    = rec_phase[target] == RC_CLEAR || clear_needed[target];
    assign itnr_req[target]     = rec_phase[target] == RC_ITNR;
    assign abort_req[target]    = tmf_phase[target] == TM_SEND;
  end

  pick_first #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_clear_pick (
    .request (clear_req),
    .found   (clear_found),
    .index   (clear_index)
  );

  pick_first #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_itnr_pick (
    .request (itnr_req),
    .found   (itnr_found),
    .index   (itnr_index)
  );

  pick_first #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_abort_pick (
    .request (abort_req),
    .found   (abort_found),
    .index   (abort_index)
  );

  // Release 2.1: no frame is loaded until SAS_START is set, so nexus recovery waits
  // before its first CLEAR and commands wait in their slots
  assign cf_open        = !cf_valid && !cf_reserved && sas_up && sas_start;
  assign cf_load_clear  = cf_open && clear_found;
  assign cf_load_itnr   = cf_open && !clear_found && itnr_found;

  // A parked command is already ST_ISSUED while it waits here, and an ABORT TASK may
  // name it. Its COMMAND frame therefore takes the port ahead of any ABORT TASK, so that
  // the target never gets the TASK frame first.
  logic reserve_first;

  assign reserve_first  = is_state == IS_RESERVE && !is_killed;
  assign cf_load_abort  = cf_open && !clear_found && !itnr_found && abort_found && !reserve_first;
  assign cf_reserve_gnt = cf_open && !clear_found && !itnr_found && reserve_first;
  assign cf_load_new    = cf_open && !clear_found && !itnr_found && !abort_found && is_state != IS_RESERVE
                       && ce_state == CE_CF && !ce_killed && !abort_all;
  assign cf_load_parked = is_state == IS_LOAD && !is_killed && !abort_all;
  assign cf_capture     = is_state == IS_READ && is_read_second;
  assign ce_cf_gnt      = cf_load_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cf_valid       <= 1'b0;
      cf_reserved    <= 1'b0;
      cf_kind        <= CF_COMMAND;
      cf_target      <= '0;
      cf_tag         <= '0;
      cf_attr        <= '0;
      cf_function    <= '0;
      cf_managed_tag <= '0;
    end else begin
      if (!sas_up)
        cf_valid <= 1'b0;
      else if (cf_valid && cf_ready)
        cf_valid <= 1'b0;
      else if (cf_load_clear || cf_load_itnr || cf_load_abort || cf_load_new || cf_load_parked)
        cf_valid <= 1'b1;

      if (cf_reserve_gnt)
        cf_reserved <= 1'b1;
      else if (is_state == IS_LOAD)
        cf_reserved <= 1'b0;

      if (cf_load_clear) begin
        cf_kind   <= CF_CLEAR;
        cf_target <= clear_index;
        cf_tag    <= 16'd0;
      end else if (cf_load_itnr) begin
        cf_kind        <= CF_TASK;
        cf_target      <= itnr_index;
        cf_tag         <= TAG_NEXUS;
        cf_function    <= 8'h10;
        cf_managed_tag <= 16'd0;
      end else if (cf_load_abort) begin
        cf_kind        <= CF_TASK;
        cf_target      <= abort_index;
        cf_tag         <= TAG_ABORT;
        cf_function    <= 8'h01;
        cf_managed_tag <= {11'd0, slot_tag[tmf_slot[abort_index][SLOT_BITS-1:0]]};
      end else if (cf_reserve_gnt) begin
        cf_kind   <= CF_COMMAND;
        cf_target <= is_target;
        cf_tag    <= {11'd0, is_sas_tag};
      end else if (cf_load_new) begin
        cf_kind   <= CF_COMMAND;
        cf_target <= iu_target;
        cf_tag    <= {11'd0, ce_sas_tag};
        cf_attr   <= iu_attr;
      end

      if (cf_capture && is_word_second == 3'd4)
        cf_attr <= cdb_rdata[2:0];
    end
  end

  // CDB words behind clock gates, loaded at once for a new command or one by one
  // from a record
  for (genvar word = 0; word < 4; word++) begin : g_cdb_word
    logic        word_load;
    logic        word_clock;
    logic [31:0] word_value;

    assign word_load = cf_load_new || (cf_capture && is_word_second == 3'(word));

    clk_gate u_gate (
      .clk     (clk),
      .en      (word_load),
      .test_en (test_mode),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_value <= cf_load_new ? iu_cdb[127 - 32*word -: 32] : cdb_rdata;
    end

    assign cf_cdb[127 - 32*word -: 32] = word_value;
  end

  // Nexus recovery per target: CLEAR, then I_T NEXUS RESET, then its RESPONSE
  for (genvar target = 0; target < 8; target++) begin : g_recovery
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        rec_phase[target] <= RC_CLEAR;
      else if (abort_all)
        rec_phase[target] <= RC_CLEAR;
      else if (cf_load_clear && clear_index == 3'(target) && rec_phase[target] == RC_CLEAR)
        rec_phase[target] <= RC_ITNR;
      else if (cf_load_itnr && itnr_index == 3'(target))
        rec_phase[target] <= RC_WAIT;
      else if (rc_end_valid && rc_end_target == 3'(target))
        rec_phase[target] <= RC_IDLE;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        clear_needed[target] <= 1'b0;
      else if (abort_all)
        clear_needed[target] <= 1'b0;
      else if (cancel_mask[target])
        clear_needed[target] <= 1'b1;
      else if (cf_load_clear && clear_index == 3'(target))
        clear_needed[target] <= 1'b0;
    end

    assign recovery[target]   = rec_phase[target] != RC_IDLE;
    assign clear_sent[target] = cf_valid && cf_ready && cf_kind == CF_CLEAR && cf_target == 3'(target);
  end

  // Issued data-in candidate per target. Its grants start only once ssp_tx has taken
  // the COMMAND frame, because ssp_tx sends grants ahead of frames and a CLEAR still
  // queued in front of the COMMAND would cancel them.
  logic cand_new;
  logic cf_is_cand;
  logic cand_sent [8];
  logic cand_aborted [8];
  logic [4:0] cand_tag [8];

  assign cand_new = cam_write && !need_wait && ce_cand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cf_is_cand <= 1'b0;
    else if (cf_load_new)
      cf_is_cand <= ce_cand;
    else if (cf_load_parked)
      cf_is_cand <= is_cand;
    else if (cf_load_clear || cf_load_itnr || cf_load_abort)
      cf_is_cand <= 1'b0;
  end

  for (genvar target = 0; target < 8; target++) begin : g_cand
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_busy[target] <= 1'b0;
        cand_slot[target] <= '0;
      end else if (abort_all) begin
        cand_busy[target] <= 1'b0;
      end else if (cand_new && iu_target == 3'(target)) begin
        cand_busy[target] <= 1'b1;
        cand_slot[target] <= free_pick;
      end else if (is_start && scan_cand && scan_target == 3'(target)) begin
        cand_busy[target] <= 1'b1;
        cand_slot[target] <= is_scan;
      end else if (fp_set_valid && cand_busy[target] && cand_slot[target] == fp_set_slot) begin
        cand_busy[target] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_sent[target]    <= 1'b0;
        cand_aborted[target] <= 1'b0;
        cand_tag[target]     <= '0;
      end else if (abort_all || !cand_busy[target]) begin
        cand_sent[target]    <= 1'b0;
        cand_aborted[target] <= 1'b0;
      end else begin
        if (cf_valid && cf_ready && cf_is_cand && cf_kind == CF_COMMAND && cf_target == 3'(target)) begin
          cand_sent[target] <= 1'b1;
          cand_tag[target]  <= cf_tag[4:0];
        end
        if (ab_valid && ab_slot == cand_slot[target])
          cand_aborted[target] <= 1'b1;
      end
    end

    assign read_live[target]             = cand_busy[target] && cand_sent[target] && !cand_aborted[target];
    assign drain_wanted[target]          = (cand_busy[target] && cand_sent[target] && cand_aborted[target])
                                        || rec_phase[target] == RC_WAIT;
    assign read_slot[target*7 +: 7]      = cand_slot[target];
    assign din_cand_valid[target]        = cand_busy[target] && cand_sent[target];
    assign din_cand_tag[target*5 +: 5]   = cand_tag[target];
  end

  // Task management entries, one per target
  logic [15:0] tmf_tag [8];
  logic [7:0]  tmf_code [8];

  for (genvar target = 0; target < 8; target++) begin : g_tmf
    logic        tmf_open;
    logic        tmf_done;
    logic        entry_clock;
    logic [6:0]  entry_slot;
    logic [15:0] entry_tag;
    logic [7:0]  entry_code;

    assign tmf_open = ce_decide && (dec_tmf_abort || dec_tmf_sense) && iu_target == 3'(target) && !abort_all;
    assign tmf_done = s4_valid && s4_action == AC_ABORT_DONE && s4_target == 3'(target) && !abort_all;

    clk_gate u_entry_gate (
      .clk     (clk),
      .en      (tmf_open || tmf_done),
      .test_en (test_mode),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_slot <= '0;
        entry_tag  <= '0;
        entry_code <= '0;
      end else if (tmf_open) begin
        entry_slot <= cam_index;
        entry_tag  <= iu_tag;
        entry_code <= 8'h00;
      end else begin
        entry_code <= s4_code;
      end
    end

    assign tmf_slot[target] = entry_slot;
    assign tmf_tag[target]  = entry_tag;
    assign tmf_code[target] = entry_code;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tmf_phase[target] <= TM_IDLE;
      end else if (abort_all) begin
        tmf_phase[target] <= TM_IDLE;
      end else begin
        if (tmf_open) begin
          tmf_phase[target] <= dec_tmf_abort ? TM_SEND : TM_SENSE;
        end else if (cf_load_abort && abort_index == 3'(target)) begin
          tmf_phase[target] <= TM_WAIT;
        end else if (tmf_done) begin
          tmf_phase[target] <= TM_RESPOND;
        end else if (tmf_phase[target] == TM_SENSE && fe_free && fe_slot == tmf_slot[target]) begin
          tmf_phase[target] <= TM_RESPOND;
        end else if (tmf_phase[target] == TM_RESPOND && tmf_ack[target]) begin
          tmf_phase[target] <= TM_IDLE;
        end
      end
    end

    assign tmf_valid[target]              = tmf_phase[target] == TM_RESPOND;
    assign tmf_tag_bus[target*16 +: 16]   = tmf_tag[target];
    assign tmf_code_bus[target*8 +: 8]    = tmf_code[target];
  end

  // Slot release where the scan pointer stands
  assign scan_rec     = slot_rec[is_scan[SLOT_BITS-1:0]];
  assign fe_try       = scan_state == ST_FREEING;
  assign fe_needs_rec = slot_rec_valid[is_scan[SLOT_BITS-1:0]];
  assign fe_free      = fe_try && (!fe_needs_rec || fe_rec_gnt);
  assign fe_slot      = is_scan;
  assign fe_target    = scan_target;
  assign fe_tag       = slot_tag[is_scan[SLOT_BITS-1:0]];

  // Record frees: rejected frames first, then issued commands, then freed slots
  assign fp_rec_free = s4_valid && s4_rec_free;
  assign is_rec_gnt  = is_state == IS_FREE && !fp_rec_free;
  assign fe_rec_gnt  = fe_try && fe_needs_rec && !fp_rec_free && is_state != IS_FREE;
  assign rec_free    = fp_rec_free || is_state == IS_FREE || (fe_try && fe_needs_rec);

  always_comb begin
    if (fp_rec_free)
      rec_free_id = s4_rec;
    else if (is_state == IS_FREE)
      rec_free_id = is_rec;
    else
      rec_free_id = scan_rec;
  end

  // Counters and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= '0;
      ev_cmd     <= 1'b0;
      ev_tsf     <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      slots_used <= slots_used + 7'(cam_write) - 7'(fe_free);
      ev_cmd     <= cam_write;
      ev_tsf     <= ce_decide && dec_tsf;
      ev_discard <= s4_discard;
    end
  end

  // Data pipes, grants and the status pipe
  rdy_sched #(
    .SLOTS (SLOTS)
  ) u_rdy_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .usb_up           (usb_up),
    .sas_up           (sas_up),
    .abort_all        (abort_all),
    .now              (now),
    .ev_code          (ev_code),
    .ev_slot          (ev_slot),
    .ev_target        (ev_target),
    .ev_sas_tag       (ev_sas_tag),
    .ev_uas_tag       (ev_uas_tag),
    .ev_window        (ev_window),
    .ev_stamp         (ev_stamp),
    .ev_din           (ev_din),
    .ev_cand          (ev_cand),
    .ev_uncontended   (ev_uncontended),
    .ab_valid         (ab_valid),
    .ab_slot          (ab_slot),
    .status_vec       (status_vec),
    .read_live        (read_live),
    .drain_wanted     (drain_wanted),
    .read_slot        (read_slot),
    .recovery         (recovery),
    .xr_hold          (xr_hold),
    .imm_valid        (imm_valid),
    .imm_ready        (imm_ready),
    .imm_kind         (imm_kind),
    .imm_tag          (iu_tag),
    .imm_status       (imm_status),
    .imm_code         (imm_code),
    .tmf_valid        (tmf_valid),
    .tmf_tag          (tmf_tag_bus),
    .tmf_code         (tmf_code_bus),
    .tmf_ack          (tmf_ack),
    .info_req         (info_req),
    .info_slot        (info_slot),
    .info_gnt         (info_gnt),
    .info_valid       (info_valid),
    .info_target      (info_target),
    .info_sas_tag     (info_sas_tag),
    .info_uas_tag     (nexus_rdata[15:0]),
    .info_extra       (nexus_rdata[58:27]),
    .info_offset      (offset_rdata),
    .sense_start      (sense_start),
    .sense_start_slot (sense_start_slot),
    .sense_done       (sense_done),
    .sense_done_slot  (sense_done_slot),
    .cancel_mask      (cancel_mask),
    .clear_sent       (clear_sent),
    .wr_live          (wr_live),
    .wr_free          (wr_free),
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
    .dcmd_stop        (dcmd_stop),
    .dcmd_done        (dcmd_done),
    .dslot_req        (dslot_req),
    .dslot_target     (dslot_target),
    .dslot_valid      (dslot_valid),
    .dslot_slot       (dslot_slot),
    .gc_valid         (gc_valid),
    .gc_ready         (gc_ready),
    .gc_target        (gc_target),
    .wready_latency   (wready_latency),
    .dout_bound       (dout_bound),
    .din_bound        (din_bound)
  );

  // Invariants
  a_one_state_change: assert property (@(posedge clk) disable iff (!rst_n)
    ce_set_valid |-> !is_start && !(fp_set_valid && fp_set_slot == ce_set_slot) && !(fe_free && is_scan == ce_set_slot));

  a_frame_not_on_aborted: assert property (@(posedge clk) disable iff (!rst_n)
    ab_valid |-> !(fp_set_valid && fp_set_slot == ab_slot));

  // A SAS tag is owned by at most one slot and a target has one issued candidate
  always_ff @(posedge clk) begin
    if (rst_n && cam_write) begin
      a_tag_free: assert (!in_use[iu_target][tag_pick]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_state[slot] != ST_FREE)
          a_tag_owner: assert (!(slot_target[slot] == iu_target && slot_tag[slot] == tag_pick));
      end
    end
  end

  for (genvar target = 0; target < 8; target++) begin : g_check_cand
    logic [SLOTS-1:0] issued_cand;
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign issued_cand[slot] = slot_cand[slot]
                              && slot_target[slot] == 3'(target)
                              && (slot_state[slot] == ST_ISSUED || slot_state[slot] == ST_ABORT);
    end
    a_one_candidate: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(issued_cand));
  end

  // The hit is a pulse in the first cycle of CE_DECIDE. A repeated decision uses the
  // result that the CAM refreshes every cycle from the held key.
  a_cam_in_time: assert property (@(posedge clk) disable iff (!rst_n) ce_state == CE_SEARCH |=> cam_hit_valid);

  a_no_slot_overflow: assert property (@(posedge clk) disable iff (!rst_n) 32'(slots_used) <= SLOTS);

endmodule
