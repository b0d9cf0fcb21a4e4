// Scheduler of the data-out, data-in and status pipes.
// A first XFER_RDY either binds the free data-out pipe at once or sets its slot's
// pending bit, from which a round-robin choice binds it later. Data-in frames are held
// in eight staging slots reserved by grants, at most one per target outside the bound
// read, and the bound read streams its frames in arrival order before its pipe is
// closed. One builder serves the status pipe: Write Ready first, then Read Ready,
// responses from the command engine, task management responses and Sense IUs.
module rdy_sched #(
  parameter int SLOTS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             usb_up,
  input  logic             sas_up,
  input  logic             abort_all,
  input  logic [31:0]      now,

  input  logic [2:0]       ev_code,
  input  logic [6:0]       ev_slot,
  input  logic [2:0]       ev_target,
  input  logic [4:0]       ev_sas_tag,
  input  logic [15:0]      ev_uas_tag,
  input  logic [23:0]      ev_window,
  input  logic [31:0]      ev_stamp,
  input  logic [2:0]       ev_din,
  input  logic             ev_cand,
  input  logic             ev_uncontended,
  input  logic             ab_valid,
  input  logic [6:0]       ab_slot,

  input  logic [SLOTS-1:0] status_vec,
  input  logic [7:0]       read_live,
  input  logic [7:0]       drain_wanted,
  input  logic [55:0]      read_slot,
  input  logic [7:0]       recovery,
  input  logic             xr_hold,

  input  logic             imm_valid,
  output logic             imm_ready,
  input  logic [1:0]       imm_kind,
  input  logic [15:0]      imm_tag,
  input  logic [7:0]       imm_status,
  input  logic [7:0]       imm_code,
  input  logic [7:0]       tmf_valid,
  input  logic [127:0]     tmf_tag,
  input  logic [63:0]      tmf_code,
  output logic [7:0]       tmf_ack,

  output logic             info_req,
  output logic [6:0]       info_slot,
  input  logic             info_gnt,
  input  logic             info_valid,
  input  logic [2:0]       info_target,
  input  logic [4:0]       info_sas_tag,
  input  logic [15:0]      info_uas_tag,
  input  logic [31:0]      info_extra,
  input  logic [47:0]      info_offset,

  output logic             sense_start,
  output logic [6:0]       sense_start_slot,
  output logic             sense_done,
  output logic [6:0]       sense_done_slot,
  output logic [7:0]       cancel_mask,
  input  logic [7:0]       clear_sent,
  output logic             wr_live,
  output logic             wr_free,

  output logic             wr_bound,
  output logic [6:0]       wr_slot,
  output logic [2:0]       wr_target,
  output logic [4:0]       wr_sas_tag,
  output logic [23:0]      wr_offset,
  output logic [23:0]      wr_window,
  input  logic             wr_take,
  input  logic [8:0]       wr_take_words,
  output logic             wr_end_req,
  input  logic             wr_end_done,

  output logic             ui_valid,
  input  logic             ui_ready,
  output logic [1:0]       ui_kind,
  output logic [15:0]      ui_tag,
  output logic [7:0]       ui_status,
  output logic [7:0]       ui_code,
  output logic [4:0]       ui_sense_rec,
  output logic [5:0]       ui_sense_len,
  output logic [6:0]       ui_slot,
  input  logic             ui_done,
  input  logic [1:0]       ui_done_kind,
  input  logic [6:0]       ui_done_slot,
  input  logic             stat_idle,
  input  logic             wready_first,

  output logic             dcmd_valid,
  input  logic             dcmd_ready,
  output logic             dcmd_close,
  output logic [2:0]       dcmd_slot,
  output logic [8:0]       dcmd_words,
  output logic             dcmd_stop,
  input  logic             dcmd_done,

  input  logic             dslot_req,
  input  logic [2:0]       dslot_target,
  output logic             dslot_valid,
  output logic [2:0]       dslot_slot,
  output logic             gc_valid,
  input  logic             gc_ready,
  output logic [2:0]       gc_target,

  output logic [7:0]       wready_latency,
  output logic             dout_bound,
  output logic             din_bound
);

  localparam logic [6:0] NO_SLOT = 7'h7F;
  localparam int SLOT_BITS = $clog2(SLOTS);

  localparam logic [2:0] EV_XR_FIRST = 3'd1;
  localparam logic [2:0] EV_XR_LATER = 3'd2;
  localparam logic [2:0] EV_DT_STAGE = 3'd3;
  localparam logic [2:0] EV_DT_DROP  = 3'd4;
  localparam logic [2:0] EV_RSP      = 3'd5;
  localparam logic [2:0] EV_RD_END   = 3'd6;

  localparam logic [1:0] UI_SENSE    = 2'd0;
  localparam logic [1:0] UI_RESPONSE = 2'd1;
  localparam logic [1:0] UI_RREADY   = 2'd2;
  localparam logic [1:0] UI_WREADY   = 2'd3;

  localparam logic [2:0] OUT_IDLE    = 3'd0;
  localparam logic [2:0] OUT_BINDING = 3'd1;
  localparam logic [2:0] OUT_BOUND   = 3'd2;
  localparam logic [2:0] OUT_ENDING  = 3'd3;
  localparam logic [2:0] OUT_DRAIN   = 3'd4;
  localparam logic [2:0] OUT_SENSE   = 3'd5;

  localparam logic [2:0] IN_IDLE    = 3'd0;
  localparam logic [2:0] IN_BINDING = 3'd1;
  localparam logic [2:0] IN_READY   = 3'd2;
  localparam logic [2:0] IN_STREAM  = 3'd3;
  localparam logic [2:0] IN_CLOSE   = 3'd4;

  localparam logic [2:0] BUF_FREE   = 3'd0;
  localparam logic [2:0] BUF_GRANT  = 3'd1;
  localparam logic [2:0] BUF_FILL   = 3'd2;
  localparam logic [2:0] BUF_STAGED = 3'd3;
  localparam logic [2:0] BUF_STREAM = 3'd4;
  localparam logic [2:0] BUF_CLEAR  = 3'd5;

  localparam logic [1:0] UB_IDLE = 2'd0;
  localparam logic [1:0] UB_REQ  = 2'd1;
  localparam logic [1:0] UB_WAIT = 2'd2;
  localparam logic [1:0] UB_OUT  = 2'd3;

  localparam logic [1:0] ITEM_WREADY = 2'd0;
  localparam logic [1:0] ITEM_RREADY = 2'd1;
  localparam logic [1:0] ITEM_SENSE  = 2'd2;

  // Events from the lookup pipeline
  logic ev_xr_first;
  logic ev_xr_later;
  logic ev_dt_stage;
  logic ev_dt_drop;
  logic ev_rsp;
  logic ev_rd_end;

  assign ev_xr_first = ev_code == EV_XR_FIRST;
  assign ev_xr_later = ev_code == EV_XR_LATER;
  assign ev_dt_stage = ev_code == EV_DT_STAGE;
  assign ev_dt_drop  = ev_code == EV_DT_DROP;
  assign ev_rsp      = ev_code == EV_RSP;
  assign ev_rd_end   = ev_code == EV_RD_END;

  logic [1:0]  ub_state;
  logic [1:0]  ub_item;
  logic [6:0]  ub_slot;
  logic        ub_cancel;
  logic        ub_idle;
  logic        ub_loaded;
  logic        status_free;

  assign ub_idle     = ub_state == UB_IDLE;
  assign ub_loaded   = ub_state == UB_WAIT && info_valid;
  assign status_free = ub_idle && stat_idle && usb_up;

  // Pending XFER_RDY bits and the round-robin choice among them
  logic [SLOTS-1:0] pending_vec;
  logic             pending_any;
  logic             pend_found;
  logic [6:0]       pend_index;
  logic             pend_pick_valid;
  logic [6:0]       pend_pick;
  logic [6:0]       pend_last;
  logic [2:0]       out_state;
  logic             fast_grant;
  logic             slow_start;

  assign pending_any = |pending_vec;

  pick_round #(
    .WIDTH   (SLOTS),
    .INDEX_W (7)
  ) u_pend_pick (
    .request (pending_vec),
    .last    (pend_last),
    .found   (pend_found),
    .index   (pend_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_pick_valid <= 1'b0;
      pend_pick       <= '0;
    end else begin
      pend_pick_valid <= pend_found;
      pend_pick       <= pend_index;
    end
  end

  // The data-out pipe is free for a Write Ready within the bound only when nothing
  // else is waiting for it and the status pipe is idle
  assign wr_free    = out_state == OUT_IDLE && status_free && !pending_any;
  assign fast_grant = ev_xr_first && wr_free;
  assign slow_start = out_state == OUT_IDLE
                   && status_free
                   && !xr_hold
                   && !abort_all
                   && pend_pick_valid
                   && pending_vec[pend_pick[SLOT_BITS-1:0]]
                   && !(ev_rsp && ev_slot == pend_pick)
                   && !(ab_valid && ab_slot == pend_pick);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pending
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pending_vec[slot] <= 1'b0;
      else if (abort_all || !usb_up)
        pending_vec[slot] <= 1'b0;
      else if (ev_xr_first && !fast_grant && ev_slot == 7'(slot))
        pending_vec[slot] <= 1'b1;
      else if (slow_start && pend_pick == 7'(slot))
        pending_vec[slot] <= 1'b0;
      else if (ev_rsp && ev_slot == 7'(slot))
        pending_vec[slot] <= 1'b0;
      else if (ab_valid && ab_slot == 7'(slot))
        pending_vec[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pend_last <= '0;
    else if (slow_start)
      pend_last <= pend_pick;
  end

  // Data-out binding
  logic [31:0] wr_stamp;
  logic        wr_sense;
  logic        wr_uncontended;
  logic        out_ends_now;
  logic        out_ends_sense;
  logic        wready_loaded;

  assign wready_loaded  = ub_loaded && ub_item == ITEM_WREADY && !ub_cancel;
  assign out_ends_sense = ev_rsp && ev_slot == wr_slot;
  assign out_ends_now   = out_ends_sense || (ab_valid && ab_slot == wr_slot) || abort_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state      <= OUT_IDLE;
      wr_slot        <= '0;
      wr_target      <= '0;
      wr_sas_tag     <= '0;
      wr_offset      <= '0;
      wr_window      <= '0;
      wr_stamp       <= '0;
      wr_sense       <= 1'b0;
      wr_uncontended <= 1'b0;
    end else if (!usb_up) begin
      out_state <= OUT_IDLE;
    end else begin
      case (out_state)
        OUT_IDLE: begin
          if (fast_grant) begin
            out_state      <= OUT_BOUND;
            wr_slot        <= ev_slot;
            wr_target      <= ev_target;
            wr_sas_tag     <= ev_sas_tag;
            wr_offset      <= '0;
            wr_window      <= ev_window;
            wr_stamp       <= ev_stamp;
            wr_uncontended <= ev_uncontended;
          end else if (slow_start) begin
            out_state      <= OUT_BINDING;
            wr_slot        <= pend_pick;
            wr_uncontended <= 1'b0;
          end
        end
        OUT_BINDING: begin
          if (ub_state == UB_REQ && info_gnt) begin
            wr_target  <= info_target;
            wr_sas_tag <= info_sas_tag;
          end
          if (out_ends_now)
            out_state <= OUT_IDLE;
          else if (wready_loaded) begin
            out_state <= OUT_BOUND;
            wr_offset <= info_offset[47:24];
            wr_window <= info_offset[23:0];
            wr_stamp  <= info_extra;
          end
        end
        OUT_BOUND: begin
          if (out_ends_now) begin
            out_state <= OUT_ENDING;
            wr_sense  <= out_ends_sense && !abort_all;
          end else if (ev_xr_later) begin
            wr_window <= ev_window;
          end else if (wr_take) begin
            wr_offset <= wr_offset + 24'(wr_take_words);
            wr_window <= wr_window - 24'(wr_take_words);
          end
        end
        OUT_ENDING: begin
          if (abort_all)
            wr_sense <= 1'b0;
          if (wr_end_done)
            out_state <= OUT_DRAIN;
        end
        OUT_DRAIN: begin
          if (abort_all)
            wr_sense <= 1'b0;
          if (!wr_end_done)
            out_state <= (wr_sense && !abort_all) ? OUT_SENSE : OUT_IDLE;
        end
        OUT_SENSE: begin
          if (abort_all || (sense_done && sense_done_slot == wr_slot))
            out_state <= OUT_IDLE;
        end
        default: begin
          out_state <= OUT_IDLE;
        end
      endcase
    end
  end

  assign wr_live    = out_state == OUT_BOUND;
  assign wr_bound   = out_state == OUT_BOUND || out_state == OUT_ENDING;
  assign wr_end_req = out_state == OUT_ENDING;
  assign dout_bound = wr_bound;

  // Write Ready latency, in cycles from the CRC word of the first XFER_RDY
  logic [31:0] wready_age;

  assign wready_age = now - wr_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wready_latency <= '0;
    else if (wready_first)
      wready_latency <= (wready_age > 32'd255) ? 8'd255 : wready_age[7:0];
  end

  a_wready_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (wready_first && wr_uncontended) |-> wready_age <= 32'd9);

  a_wready_fast: assert property (@(posedge clk) disable iff (!rst_n)
    (ev_xr_first && ev_uncontended && stat_idle && usb_up) |-> fast_grant);

  // Data-in staging slots
  logic [2:0] buf_state [8];
  logic [2:0] buf_target [8];
  logic [8:0] buf_words [8];
  logic [6:0] buf_owner [8];
  logic       buf_bound [8];
  logic [7:0] buf_free_vec;
  logic [7:0] buf_grant_match;
  logic [7:0] buf_held_other;
  logic [7:0] buf_cancel;
  logic       buf_free_found;
  logic [2:0] buf_free_index;
  logic [3:0] others_count;
  logic [7:0] holds_other;
  logic [7:0] holds_any;
  logic [2:0] fifo_din [8];
  logic [2:0] fifo_head;
  logic [3:0] fifo_count;
  logic       staged_valid [8];
  logic [2:0] staged_din [8];
  logic [6:0] staged_owner [8];
  logic       staged_ended [8];
  logic [2:0] in_state;
  logic [6:0] bind_slot;
  logic [2:0] bind_target;
  logic       bind_ended;
  logic       dcmd_busy;
  logic       dcmd_busy_close;
  logic [2:0] dcmd_busy_din;
  logic       gc_load;
  logic [2:0] gc_choice;
  logic       gc_for_bound;
  logic       cancel_now;
  logic       abort_bound;
  logic       stage_to_fifo;
  logic       fifo_pop;
  logic       fifo_purge;
  logic       rd_start;
  logic [2:0] rd_target;
  logic [2:0] rd_din;
  logic [6:0] rd_owner;
  logic       stream_done;
  logic       close_done;
  logic       dcmd_issue_stream;
  logic       dcmd_issue_close;

  assign cancel_now    = (ev_rsp && ev_cand) || ev_rd_end;
  assign abort_bound   = ab_valid && in_state != IN_IDLE && ab_slot == bind_slot;
  assign stage_to_fifo = ev_dt_stage && in_state != IN_IDLE && ev_slot == bind_slot && !bind_ended;
  assign fifo_purge    = abort_all || (ab_valid && in_state != IN_IDLE && ab_slot == bind_slot);
  assign stream_done   = dcmd_done && dcmd_busy && !dcmd_busy_close;
  assign close_done    = dcmd_done && dcmd_busy && dcmd_busy_close;

  // A cancelled grant keeps its slot until ssp_tx has taken the CLEAR of its target,
  // so that no later GRANT can reach the device ahead of that CLEAR. While a GRANT of
  // the target still waits in gc, the slot waits for the next CLEAR.
  for (genvar index = 0; index < 8; index++) begin : g_buf
    logic held;
    logic cleared;

    assign held                   = buf_state[index] == BUF_GRANT || buf_state[index] == BUF_FILL
                                 || buf_state[index] == BUF_STAGED || buf_state[index] == BUF_CLEAR;
    assign cleared                = buf_state[index] == BUF_CLEAR && clear_sent[buf_target[index]]
                                 && !(gc_valid && gc_target == buf_target[index]);
    assign buf_free_vec[index]    = buf_state[index] == BUF_FREE;
    assign buf_grant_match[index] = buf_state[index] == BUF_GRANT && buf_target[index] == dslot_target;
    assign buf_held_other[index]  = held && !buf_bound[index];
    assign buf_cancel[index]      = buf_state[index] == BUF_GRANT
                                 && ((cancel_now && buf_target[index] == ev_target)
                                  || (abort_bound && buf_target[index] == bind_target));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_state[index]  <= BUF_FREE;
        buf_target[index] <= '0;
        buf_words[index]  <= '0;
        buf_owner[index]  <= '0;
        buf_bound[index]  <= 1'b0;
      end else if (!usb_up && !sas_up) begin
        buf_state[index] <= BUF_FREE;
      end else if (abort_all) begin
        if (held || !usb_up)
          buf_state[index] <= BUF_FREE;
      end else if (!usb_up && buf_state[index] == BUF_STREAM) begin
        buf_state[index] <= BUF_FREE;
      end else if (gc_load && buf_free_index == 3'(index)) begin
        buf_state[index]  <= BUF_GRANT;
        buf_target[index] <= gc_choice;
        buf_bound[index]  <= gc_for_bound;
      end else if (dslot_req && dslot_valid && dslot_slot == 3'(index)) begin
        buf_state[index] <= BUF_FILL;
      end else if (ev_dt_stage && ev_din == 3'(index)) begin
        buf_state[index] <= BUF_STAGED;
        buf_words[index] <= ev_window[8:0];
        buf_owner[index] <= ev_slot;
        buf_bound[index] <= stage_to_fifo;
      end else if (ev_dt_drop && ev_din == 3'(index) && buf_state[index] == BUF_FILL) begin
        buf_state[index] <= BUF_FREE;
      end else if (buf_cancel[index]) begin
        buf_state[index] <= BUF_CLEAR;
      end else if (cleared) begin
        buf_state[index] <= BUF_FREE;
      end else if (fifo_purge && buf_state[index] == BUF_STAGED && buf_bound[index]) begin
        buf_state[index] <= BUF_FREE;
      end else if (ab_valid && buf_state[index] == BUF_STAGED && !buf_bound[index] && buf_owner[index] == ab_slot) begin
        buf_state[index] <= BUF_FREE;
      end else if (rd_start && rd_din == 3'(index)) begin
        buf_bound[index] <= 1'b1;
      end else if (fifo_pop && fifo_din[fifo_head] == 3'(index)) begin
        buf_state[index] <= BUF_STREAM;
      end else if (stream_done && dcmd_busy_din == 3'(index)) begin
        buf_state[index] <= BUF_FREE;
      end
    end
  end

  pick_first #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_buf_free (
    .request (buf_free_vec),
    .found   (buf_free_found),
    .index   (buf_free_index)
  );

  pick_first #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_dslot (
    .request (buf_grant_match),
    .found   (dslot_valid),
    .index   (dslot_slot)
  );

  // Grants the device may keep after their slot came back. A frame that takes a slot
  // and is dropped may have arrived on an older grant, or may be an XFER_RDY or a
  // RESPONSE taken for a damaged DATA frame, so the slot's own grant can still be
  // unused at the device. Such a target gets a CLEAR at the end of its read or
  // recovery even without a granted slot left, and no GRANT until ssp_tx takes it.
  logic [7:0] grant_owed;
  logic [7:0] owed_now;
  logic [7:0] owed_clear;
  logic [7:0] owed_flush;

  for (genvar target = 0; target < 8; target++) begin : g_cancel
    logic [7:0] mine;
    logic       returned;
    logic       ends;

    for (genvar index = 0; index < 8; index++) begin : g_index
      assign mine[index] = buf_cancel[index] && buf_target[index] == 3'(target);
    end

    assign returned            = ev_dt_drop && buf_state[ev_din] == BUF_FILL && buf_target[ev_din] == 3'(target);
    assign ends                = (cancel_now && ev_target == 3'(target)) || (abort_bound && bind_target == 3'(target));
    assign owed_now[target]    = grant_owed[target] || returned;
    assign owed_clear[target]  = owed_now[target] && ends;
    assign cancel_mask[target] = |mine || owed_clear[target];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_owed[target] <= 1'b0;
        owed_flush[target] <= 1'b0;
      end else begin
        if (returned)
          grant_owed[target] <= 1'b1;
        else if (clear_sent[target])
          grant_owed[target] <= 1'b0;

        if (owed_clear[target])
          owed_flush[target] <= 1'b1;
        else if (clear_sent[target])
          owed_flush[target] <= 1'b0;
      end
    end
  end

  always_comb begin
    others_count = '0;
    for (int index = 0; index < 8; index++)
      others_count = others_count + 4'(buf_held_other[index]);
  end

  for (genvar target = 0; target < 8; target++) begin : g_holds
    logic [7:0] mine;
    logic [7:0] used;
    for (genvar index = 0; index < 8; index++) begin : g_index
      assign mine[index] = buf_held_other[index] && buf_target[index] == 3'(target);
      assign used[index] = buf_state[index] != BUF_FREE && buf_target[index] == 3'(target);
    end
    assign holds_other[target] = |mine;
    assign holds_any[target]   = |used;
  end

  // Grants: reads outside the data-in binding get at most one slot each and six in
  // all, and the bound read may take whatever is left. The target of an aborting read
  // and a target in recovery also get one slot at a time, once they hold none, because
  // a DATA frame waiting in the device for a grant would hold back the RESPONSE that
  // ends the abort or the recovery. Those frames are discarded and give the slot back.
  logic [7:0] bound_active;
  logic [7:0] want_other;
  logic       want_bound;
  logic       other_found;
  logic [2:0] other_index;
  logic [2:0] gc_last;
  logic       grant_blocked;

  assign grant_blocked = ev_rsp || ev_rd_end;

  for (genvar target = 0; target < 8; target++) begin : g_want
    assign bound_active[target] = in_state != IN_IDLE
                               && bind_target == 3'(target)
                               && !bind_ended
                               && read_live[target]
                               && read_slot[target*7 +: 7] == bind_slot;
    assign want_other[target]   = ((read_live[target] && !recovery[target] && !holds_other[target])
                                || (drain_wanted[target] && !holds_any[target]))
                               && !bound_active[target]
                               && !(grant_blocked && ev_target == 3'(target))
                               && !(abort_bound && bind_target == 3'(target))
                               && !owed_flush[target]
                               && others_count < 4'd6;
  end

  assign want_bound = |bound_active
                   && !recovery[bind_target]
                   && !(grant_blocked && ev_target == bind_target)
                   && !abort_bound
                   && !owed_flush[bind_target];

  pick_round #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_grant_pick (
    .request (want_other),
    .last    (gc_last),
    .found   (other_found),
    .index   (other_index)
  );

  assign gc_load      = !gc_valid && sas_up && usb_up && !abort_all && buf_free_found && (other_found || want_bound);
  assign gc_choice    = other_found ? other_index : bind_target;
  assign gc_for_bound = !other_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gc_valid  <= 1'b0;
      gc_target <= '0;
      gc_last   <= '0;
    end else begin
      if (!sas_up)
        gc_valid <= 1'b0;
      else if (gc_valid && gc_ready)
        gc_valid <= 1'b0;
      else if (gc_load)
        gc_valid <= 1'b1;
      if (gc_load) begin
        gc_target <= gc_choice;
        if (other_found)
          gc_last <= other_index;
      end
    end
  end

  // Frames staged outside the binding, one per target at most
  for (genvar target = 0; target < 8; target++) begin : g_staged
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_valid[target] <= 1'b0;
        staged_din[target]   <= '0;
        staged_owner[target] <= '0;
        staged_ended[target] <= 1'b0;
      end else if (abort_all || !usb_up) begin
        staged_valid[target] <= 1'b0;
      end else if (ev_dt_stage && !stage_to_fifo && ev_target == 3'(target)) begin
        staged_valid[target] <= 1'b1;
        staged_din[target]   <= ev_din;
        staged_owner[target] <= ev_slot;
        staged_ended[target] <= 1'b0;
      end else if (rd_start && rd_target == 3'(target)) begin
        staged_valid[target] <= 1'b0;
      end else if (ab_valid && staged_valid[target] && staged_owner[target] == ab_slot) begin
        staged_valid[target] <= 1'b0;
      end else if (ev_rsp && staged_valid[target] && staged_owner[target] == ev_slot) begin
        staged_ended[target] <= 1'b1;
      end
    end
  end

  // Data-in binding and its Read Ready
  logic [7:0] bind_request;
  logic       bind_found;
  logic [2:0] bind_index;
  logic [2:0] bind_last;
  logic       slow_or_fast;

  for (genvar target = 0; target < 8; target++) begin : g_bind_request
    assign bind_request[target] = staged_valid[target];
  end

  pick_round #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_bind_pick (
    .request (bind_request),
    .last    (bind_last),
    .found   (bind_found),
    .index   (bind_index)
  );

  // The bound write's target sends its RESPONSE only after the DATA frames of its read,
  // so a staged read of that target may go ahead of the round robin, once per write
  // binding. The round-robin pointer stays, so no target waits more than twice its turn.
  logic write_first;
  logic write_first_used;

  assign write_first  = wr_live && staged_valid[wr_target] && !write_first_used;
  assign slow_or_fast = fast_grant || slow_start;
  assign rd_target    = write_first ? wr_target : bind_index;
  assign rd_din       = staged_din[rd_target];
  assign rd_owner     = staged_owner[rd_target];
  assign rd_start     = in_state == IN_IDLE
                     && status_free
                     && !xr_hold
                     && !abort_all
                     && !slow_or_fast
                     && bind_found
                     && !(ab_valid && ab_slot == rd_owner);

  assign fifo_pop          = in_state == IN_STREAM && !dcmd_valid && !dcmd_busy && fifo_count != 4'd0 && !fifo_purge;
  assign dcmd_issue_stream = fifo_pop;
  assign dcmd_issue_close  = in_state == IN_STREAM && !dcmd_valid && !dcmd_busy && (fifo_count == 4'd0 || fifo_purge) && bind_ended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_state    <= IN_IDLE;
      bind_slot   <= '0;
      bind_target <= '0;
      bind_ended  <= 1'b0;
      bind_last   <= '0;
      fifo_head   <= '0;
      fifo_count  <= '0;
      for (int index = 0; index < 8; index++)
        fifo_din[index] <= '0;
    end else if (!usb_up) begin
      in_state   <= IN_IDLE;
      fifo_count <= '0;
    end else begin
      if (fifo_purge) begin
        fifo_count <= '0;
      end else if (rd_start) begin
        fifo_head   <= '0;
        fifo_count  <= 4'd1;
        fifo_din[0] <= rd_din;
      end else begin
        if (stage_to_fifo)
          fifo_din[3'(fifo_head + fifo_count[2:0])] <= ev_din;
        if (fifo_pop)
          fifo_head <= fifo_head + 3'd1;
        fifo_count <= fifo_count + 4'(stage_to_fifo) - 4'(fifo_pop);
      end

      case (in_state)
        IN_IDLE: begin
          if (rd_start) begin
            in_state    <= IN_BINDING;
            bind_slot   <= rd_owner;
            bind_target <= rd_target;
            bind_ended  <= staged_ended[rd_target] || (ev_rsp && ev_slot == rd_owner);
            if (!write_first)
              bind_last <= rd_target;
          end
        end
        IN_BINDING: begin
          if (abort_all || (ab_valid && ab_slot == bind_slot))
            in_state <= IN_IDLE;
          else if (ub_loaded && ub_item == ITEM_RREADY && !ub_cancel)
            in_state <= IN_READY;
          if (ev_rsp && ev_slot == bind_slot)
            bind_ended <= 1'b1;
        end
        IN_READY, IN_STREAM: begin
          if (fifo_purge || (ev_rsp && ev_slot == bind_slot))
            bind_ended <= 1'b1;
          if (in_state == IN_READY && ui_done && ui_done_kind == UI_RREADY && ui_done_slot == bind_slot)
            in_state <= IN_STREAM;
          if (dcmd_issue_close)
            in_state <= IN_CLOSE;
        end
        IN_CLOSE: begin
          if (close_done)
            in_state <= IN_IDLE;
        end
        default: begin
          in_state <= IN_IDLE;
        end
      endcase
    end
  end

  assign din_bound = in_state != IN_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_first_used <= 1'b0;
    else if (!wr_live)
      write_first_used <= 1'b0;
    else if (rd_start && write_first)
      write_first_used <= 1'b1;
  end

  // A purge of the bound read also cuts the frame that is streaming, so that no data-in
  // of an aborted or reset command follows for longer than a few FIFO words
  logic stream_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stream_stop <= 1'b0;
    else if (!usb_up || stream_done)
      stream_stop <= 1'b0;
    else if (fifo_purge && ((dcmd_valid && !dcmd_close) || (dcmd_busy && !dcmd_busy_close)))
      stream_stop <= 1'b1;
  end

  assign dcmd_stop = stream_stop;

  // Data-in stream commands, one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcmd_valid      <= 1'b0;
      dcmd_close      <= 1'b0;
      dcmd_slot       <= '0;
      dcmd_words      <= '0;
      dcmd_busy       <= 1'b0;
      dcmd_busy_close <= 1'b0;
      dcmd_busy_din   <= '0;
    end else if (!usb_up) begin
      dcmd_valid <= 1'b0;
      dcmd_busy  <= 1'b0;
    end else begin
      if (dcmd_valid && dcmd_ready) begin
        dcmd_valid      <= 1'b0;
        dcmd_busy       <= 1'b1;
        dcmd_busy_close <= dcmd_close;
        dcmd_busy_din   <= dcmd_slot;
      end else if (dcmd_issue_stream) begin
        dcmd_valid <= 1'b1;
        dcmd_close <= 1'b0;
        dcmd_slot  <= fifo_din[fifo_head];
        dcmd_words <= buf_words[fifo_din[fifo_head]];
      end else if (dcmd_issue_close) begin
        dcmd_valid <= 1'b1;
        dcmd_close <= 1'b1;
        dcmd_words <= '0;
      end
      if (dcmd_done)
        dcmd_busy <= 1'b0;
    end
  end

  // Sense IU choice, skipping slots whose data pipe work is not finished
  logic             sense_found;
  logic [6:0]       sense_index;
  logic             sense_pick_valid;
  logic [6:0]       sense_pick;
  logic [6:0]       sense_last;
  logic             sense_busy;
  logic [7:0]       sense_staged;
  logic             sense_ok;
  logic             sense_take;
  logic             tmf_found;
  logic [2:0]       tmf_index;
  logic             tmf_take;
  logic             imm_take;
  logic             pipe_wanted;

  pick_round #(
    .WIDTH   (SLOTS),
    .INDEX_W (7)
  ) u_sense_pick (
    .request (status_vec),
    .last    (sense_last),
    .found   (sense_found),
    .index   (sense_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sense_pick_valid <= 1'b0;
      sense_pick       <= '0;
    end else begin
      sense_pick_valid <= sense_found;
      sense_pick       <= sense_index;
    end
  end

  for (genvar target = 0; target < 8; target++) begin : g_sense_staged
    assign sense_staged[target] = staged_valid[target] && staged_owner[target] == sense_pick;
  end

  assign sense_busy = (out_state != OUT_IDLE && out_state != OUT_SENSE && wr_slot == sense_pick)
                   || (in_state != IN_IDLE && bind_slot == sense_pick)
                   || |sense_staged;
  assign sense_ok   = sense_pick_valid && status_vec[sense_pick[SLOT_BITS-1:0]] && !sense_busy;

  pick_first #(
    .WIDTH   (8),
    .INDEX_W (3)
  ) u_tmf_pick (
    .request (tmf_valid),
    .found   (tmf_found),
    .index   (tmf_index)
  );

  // While a binding waits only for the status pipe to drain, nothing else may start,
  // so that a steady stream of other IUs cannot hold off Write Ready or Read Ready
  assign pipe_wanted = (out_state == OUT_IDLE && pending_any) || (in_state == IN_IDLE && bind_found);

  assign imm_take   = ub_idle && usb_up && !xr_hold && !abort_all && !slow_or_fast && !rd_start && !pipe_wanted && imm_valid;
  assign tmf_take   = ub_idle && usb_up && !xr_hold && !abort_all && !slow_or_fast && !rd_start && !pipe_wanted && !imm_valid && tmf_found;
  assign sense_take = ub_idle && usb_up && !xr_hold && !abort_all && !slow_or_fast && !rd_start && !pipe_wanted && !imm_valid && !tmf_found && sense_ok;
  assign imm_ready  = imm_take;

  for (genvar target = 0; target < 8; target++) begin : g_tmf_ack
    assign tmf_ack[target] = tmf_take && tmf_index == 3'(target);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sense_last <= '0;
    else if (sense_take || (sense_pick_valid && sense_busy))
      sense_last <= sense_pick;
  end

  // Status pipe builder
  logic ub_cancel_now;

  always_comb begin
    ub_cancel_now = abort_all;
    if (ub_item == ITEM_WREADY)
      ub_cancel_now = abort_all || (ev_rsp && ev_slot == ub_slot) || (ab_valid && ab_slot == ub_slot);
    else if (ub_item == ITEM_RREADY)
      ub_cancel_now = abort_all || (ab_valid && ab_slot == ub_slot);
  end

  assign info_req  = ub_state == UB_REQ;
  assign info_slot = ub_slot;

  // Contents of the next IU, loaded behind a clock gate
  logic        load_fast;
  logic        load_info;
  logic        ui_load;
  logic        ui_clock;
  logic [1:0]  next_kind;
  logic [15:0] next_tag;
  logic [7:0]  next_status;
  logic [7:0]  next_code;
  logic [4:0]  next_sense_rec;
  logic [5:0]  next_sense_len;
  logic [6:0]  next_slot;

  assign load_fast = ub_idle && fast_grant;
  assign load_info = ub_state == UB_WAIT && info_valid && usb_up
                  && !(ub_cancel || ub_cancel_now || (ub_item == ITEM_SENSE && !status_vec[ub_slot[SLOT_BITS-1:0]]));
  assign ui_load   = load_fast || imm_take || tmf_take || load_info;

  always_comb begin
    next_kind      = UI_WREADY;
    next_tag       = ev_uas_tag;
    next_status    = 8'h00;
    next_code      = 8'h00;
    next_sense_rec = '0;
    next_sense_len = '0;
    next_slot      = ev_slot;
    if (imm_take) begin
      next_kind   = imm_kind;
      next_tag    = imm_tag;
      next_status = imm_status;
      next_code   = imm_code;
      next_slot   = NO_SLOT;
    end else if (tmf_take) begin
      next_kind = UI_RESPONSE;
      next_tag  = tmf_tag[tmf_index*16 +: 16];
      next_code = tmf_code[tmf_index*8 +: 8];
      next_slot = NO_SLOT;
    end else if (load_info) begin
      next_tag       = info_uas_tag;
      next_status    = info_extra[7:0];
      next_sense_rec = info_extra[18:14];
      next_slot      = ub_slot;
      if (ub_item == ITEM_SENSE) begin
        next_kind      = UI_SENSE;
        next_sense_len = info_extra[13:8];
      end else if (ub_item == ITEM_RREADY) begin
        next_kind = UI_RREADY;
      end
    end
  end

  clk_gate u_ui_gate (
    .clk     (clk),
    .en      (ui_load),
    .test_en (test_mode),
    .gclk    (ui_clock)
  );

  always_ff @(posedge ui_clock or negedge rst_n) begin
    if (!rst_n) begin
      ui_kind      <= UI_SENSE;
      ui_tag       <= '0;
      ui_status    <= '0;
      ui_code      <= '0;
      ui_sense_rec <= '0;
      ui_sense_len <= '0;
      ui_slot      <= NO_SLOT;
    end else begin
      ui_kind      <= next_kind;
      ui_tag       <= next_tag;
      ui_status    <= next_status;
      ui_code      <= next_code;
      ui_sense_rec <= next_sense_rec;
      ui_sense_len <= next_sense_len;
      ui_slot      <= next_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ub_state  <= UB_IDLE;
      ub_item   <= ITEM_WREADY;
      ub_slot   <= '0;
      ub_cancel <= 1'b0;
      ui_valid  <= 1'b0;
    end else if (!usb_up) begin
      ub_state <= UB_IDLE;
      ui_valid <= 1'b0;
    end else begin
      case (ub_state)
        UB_IDLE: begin
          ub_cancel <= 1'b0;
          if (load_fast || imm_take || tmf_take) begin
            ui_valid <= 1'b1;
            ub_state <= UB_OUT;
          end else if (slow_start) begin
            ub_item  <= ITEM_WREADY;
            ub_slot  <= pend_pick;
            ub_state <= UB_REQ;
          end else if (rd_start) begin
            ub_item  <= ITEM_RREADY;
            ub_slot  <= rd_owner;
            ub_state <= UB_REQ;
          end else if (sense_take) begin
            ub_item  <= ITEM_SENSE;
            ub_slot  <= sense_pick;
            ub_state <= UB_REQ;
          end
        end
        UB_REQ: begin
          if (ub_cancel_now)
            ub_cancel <= 1'b1;
          if (info_gnt)
            ub_state <= UB_WAIT;
        end
        UB_WAIT: begin
          if (ub_cancel_now)
            ub_cancel <= 1'b1;
          if (info_valid) begin
            ui_valid <= load_info;
            ub_state <= load_info ? UB_OUT : UB_IDLE;
          end
        end
        default: begin
          if (ui_ready) begin
            ui_valid <= 1'b0;
            ub_state <= UB_IDLE;
          end
        end
      endcase
    end
  end

  assign sense_start      = ui_valid && ui_ready && ui_kind == UI_SENSE && 32'(ui_slot) < SLOTS;
  assign sense_start_slot = ui_slot;
  assign sense_done       = ui_done && ui_done_kind == UI_SENSE && 32'(ui_done_slot) < SLOTS;
  assign sense_done_slot  = ui_done_slot;

  // Staging invariants: a data-in slot is queued once, reads outside the binding hold
  // one slot each and six in all
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_others_quota: assert (others_count <= 4'd6);
      for (int target = 0; target < 8; target++) begin
        int held;
        held = 0;
        for (int index = 0; index < 8; index++) begin
          if (buf_held_other[index] && buf_target[index] == 3'(target))
            held = held + 1;
        end
        a_target_quota: assert (held <= 1);
      end
      for (int index = 0; index < 8; index++) begin
        int owners;
        owners = 0;
        for (int position = 0; position < 8; position++) begin
          if (4'(position) < fifo_count && fifo_din[3'(fifo_head + 3'(position))] == 3'(index))
            owners = owners + 1;
        end
        for (int target = 0; target < 8; target++) begin
          if (staged_valid[target] && staged_din[target] == 3'(index))
            owners = owners + 1;
        end
        if (dcmd_busy && !dcmd_busy_close && dcmd_busy_din == 3'(index))
          owners = owners + 1;
        a_din_owned_once: assert (owners <= 1);
      end
    end
  end

  a_staged_one_per_target: assert property (@(posedge clk) disable iff (!rst_n)
    (ev_dt_stage && !stage_to_fifo) |-> !staged_valid[ev_target]);

  a_dslot_only_granted: assert property (@(posedge clk) disable iff (!rst_n)
    dslot_req |-> dslot_valid);

  // A GRANT in gc when the owed CLEAR is taken would reach the device after it
  a_owed_clear_last: assert property (@(posedge clk) disable iff (!rst_n)
    !(gc_valid && owed_flush[gc_target] && clear_sent[gc_target]));

endmodule
