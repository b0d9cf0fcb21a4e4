// Slave-FIFO master on usb_clk. The port serves the four pipes in turns of up
// to 32 bus words, round robin among the pipes whose flag and FIFO allow work,
// and moves one 16-bit word per cycle within a turn. Each cycle it chooses a
// pipe and an access from registered state only, and the flag of that pipe
// then gates the read or write strobe; the rest of the state learns whether
// the access went out one edge later, from the strobe flops themselves. Out-pipe
// words are packed into 32-bit FIFO words upper half first, and in-pipe words
// are unpacked the same way from two-entry buffers in front of their FIFOs.
// Out pipes are read in whole 32-bit words: a word is started only with room for
// both halves, and its lower half is read at the next edge that its flag allows,
// because a lone bus word never raises the flag again. Only the data-out pktend,
// which discards the rest of the host's transfer, may come before that lower half.
module usb_port #(
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          usb_flag,
  input  logic [15:0]         usb_dq_in,
  output logic [15:0]         usb_dq_out,
  output logic                usb_dq_oe,
  output logic [1:0]          usb_addr,
  output logic                usb_rd_n,
  output logic                usb_oe_n,
  output logic                usb_wr_n,
  output logic                usb_pktend_n,

  output logic                cmd_wvalid,
  input  logic                cmd_wready,
  output logic [31:0]         cmd_wdata,
  input  logic [DEPTH_LOG2:0] cmd_wcount,

  output logic                dout_wvalid,
  input  logic                dout_wready,
  output logic [31:0]         dout_wdata,
  input  logic [DEPTH_LOG2:0] dout_wcount,

  input  logic                stat_rvalid,
  output logic                stat_rready,
  input  logic [32:0]         stat_rdata,

  input  logic                din_rvalid,
  output logic                din_rready,
  input  logic [33:0]         din_rdata,

  input  logic                flush_req,
  output logic                flush_ack,
  output logic                din_close_toggle
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int BURST = 32;

  localparam logic [1:0] PIPE_CMD  = 2'd0;
  localparam logic [1:0] PIPE_STAT = 2'd1;
  localparam logic [1:0] PIPE_DIN  = 2'd2;
  localparam logic [1:0] PIPE_DOUT = 2'd3;

  localparam logic [7:0] WRITE_READY_ID = 8'h07;

  // Room is judged from the fill level one edge old. The packer and the reads in
  // flight then hold at most two whole words, and the word started now makes three.
  localparam logic [DEPTH_LOG2:0] ROOM_LIMIT = (DEPTH_LOG2 + 1)'(DEPTH - 3);

  // Access launched at the last edge, as the strobe flops show it
  logic read_done;
  logic write_done;
  logic alone_done;

  assign read_done  = ~usb_rd_n;
  assign write_done = ~usb_wr_n;
  assign alone_done = ~usb_pktend_n & usb_wr_n;

  // Flags for the choice of the next turn
  logic [3:0] flag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_q <= 4'b0000;
    end else begin
      flag_q <= usb_flag;
    end
  end

  // Read data capture and reads in flight
  logic [15:0] dq_in_q;
  logic        read_2_valid;
  logic        read_2_dout;
  logic        read_3_valid;
  logic        read_3_dout;

  always_ff @(posedge clk) begin
    dq_in_q <= usb_dq_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_2_valid <= 1'b0;
      read_2_dout  <= 1'b0;
      read_3_valid <= 1'b0;
      read_3_dout  <= 1'b0;
    end else begin
      read_2_valid <= read_done;
      read_2_dout  <= usb_addr[0];
      read_3_valid <= read_2_valid;
      read_3_dout  <= read_2_dout;
    end
  end

  // Out-pipe packing
  logic [15:0] cmd_upper;
  logic        cmd_half;
  logic [15:0] dout_upper;
  logic        dout_half;
  logic        cmd_arrive;
  logic        dout_arrive;
  logic        flush_done;

  assign cmd_arrive  = read_3_valid & ~read_3_dout;
  assign dout_arrive = read_3_valid & read_3_dout;
  assign flush_done  = alone_done & usb_addr == PIPE_DOUT;

  assign cmd_wvalid  = cmd_arrive & cmd_half;
  assign cmd_wdata   = {cmd_upper, dq_in_q};
  assign dout_wvalid = dout_arrive & dout_half;
  assign dout_wdata  = {dout_upper, dq_in_q};

  always_ff @(posedge clk) begin
    if (cmd_arrive & ~cmd_half) begin
      cmd_upper <= dq_in_q;
    end
    if (dout_arrive & ~dout_half) begin
      dout_upper <= dq_in_q;
    end
  end

  // A pktend on pipe 3 ends the host's transfer, so a half word still held belongs to it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_half  <= 1'b0;
      dout_half <= 1'b0;
    end else begin
      if (cmd_arrive) begin
        cmd_half <= ~cmd_half;
      end
      if (flush_done) begin
        dout_half <= 1'b0;
      end else if (dout_arrive) begin
        dout_half <= ~dout_half;
      end
    end
  end

  // Lower half owed on each out pipe, counting the read launched at the last edge
  logic cmd_lower;
  logic dout_lower;
  logic cmd_lower_now;
  logic dout_lower_now;

  assign cmd_lower_now  = cmd_lower ^ (read_done & usb_addr == PIPE_CMD);
  assign dout_lower_now = dout_lower ^ (read_done & usb_addr == PIPE_DOUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_lower  <= 1'b0;
      dout_lower <= 1'b0;
    end else begin
      cmd_lower  <= cmd_lower_now;
      dout_lower <= dout_lower_now & ~flush_done;
    end
  end

  // Room in the out-pipe FIFOs
  logic cmd_room;
  logic dout_room;
  logic dout_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_room   <= 1'b0;
      dout_space <= 1'b0;
    end else begin
      cmd_room   <= cmd_wready & (cmd_wcount <= ROOM_LIMIT);
      dout_space <= dout_wready & (dout_wcount <= ROOM_LIMIT);
    end
  end

  assign dout_room = dout_space & ~flush_req;

  // Status buffer, with the word that the next access sees
  logic [32:0] stat_head;
  logic [32:0] stat_next;
  logic [1:0]  stat_count;
  logic        stat_lower;
  logic        stat_sent;
  logic        stat_pop;
  logic        stat_load;
  logic        stat_has;
  logic        stat_lower_now;
  logic [32:0] stat_word;

  assign stat_sent      = write_done & usb_addr == PIPE_STAT;
  assign stat_pop       = stat_sent & stat_lower;
  assign stat_rready    = ~stat_count[1];
  assign stat_load      = stat_rvalid & stat_rready;
  assign stat_has       = stat_count[1] | stat_count[0] & ~stat_pop;
  assign stat_lower_now = stat_lower ^ stat_sent;
  assign stat_word      = stat_pop ? stat_next : stat_head;

  always_ff @(posedge clk) begin
    if (stat_load & (stat_count == 2'd0 | stat_count == 2'd1 & stat_pop)) begin
      stat_head <= stat_rdata;
    end else if (stat_pop) begin
      stat_head <= stat_next;
    end
    if (stat_load) begin
      stat_next <= stat_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_count <= 2'd0;
      stat_lower <= 1'b0;
    end else begin
      stat_lower <= stat_lower_now;
      if (stat_load & ~stat_pop) begin
        stat_count <= stat_count + 2'd1;
      end else if (stat_pop & ~stat_load) begin
        stat_count <= stat_count - 2'd1;
      end
    end
  end

  // Write Ready written to pipe 1
  // The host starts a data-out transfer only after its Write Ready, so the pktend
  // that ends the transfer waits until that IU has gone out in full.
  logic stat_first;
  logic wready_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_first <= 1'b1;
      wready_out <= 1'b0;
    end else begin
      if (stat_pop) begin
        stat_first <= stat_head[32];
      end
      if (flush_done) begin
        wready_out <= 1'b0;
      end else if (stat_pop & stat_first & stat_head[31:24] == WRITE_READY_ID) begin
        wready_out <= 1'b1;
      end
    end
  end

  // Data-in buffer, likewise
  logic [33:0] din_head;
  logic [33:0] din_next;
  logic [1:0]  din_count;
  logic        din_lower;
  logic        din_sent;
  logic        din_pop;
  logic        din_load;
  logic        din_has;
  logic        din_lower_now;
  logic [33:0] din_word;

  assign din_sent      = write_done & usb_addr == PIPE_DIN;
  assign din_pop       = din_sent & din_lower | alone_done & usb_addr == PIPE_DIN;
  assign din_rready    = ~din_count[1];
  assign din_load      = din_rvalid & din_rready;
  assign din_has       = din_count[1] | din_count[0] & ~din_pop;
  assign din_lower_now = din_lower ^ din_sent;
  assign din_word      = din_pop ? din_next : din_head;

  always_ff @(posedge clk) begin
    if (din_load & (din_count == 2'd0 | din_count == 2'd1 & din_pop)) begin
      din_head <= din_rdata;
    end else if (din_pop) begin
      din_head <= din_next;
    end
    if (din_load) begin
      din_next <= din_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_count <= 2'd0;
      din_lower <= 1'b0;
    end else begin
      din_lower <= din_lower_now;
      if (din_load & ~din_pop) begin
        din_count <= din_count + 2'd1;
      end else if (din_pop & ~din_load) begin
        din_count <= din_count - 2'd1;
      end
    end
  end

  // Work of each pipe
  // The flush pktend waits one cycle after a pipe-3 read, because that read
  // lands two edges after the pktend's own edge and would pair with the next
  // transfer's words. Any older read lands no later than the packer is cleared.
  logic       flush_pending;
  logic       close_pending;
  logic [3:0] work;
  logic [3:0] request;

  logic       cmd_read_ok;
  logic       dout_read_ok;

  assign flush_pending = flush_req & wready_out & ~flush_ack & ~flush_done & ~(read_done & usb_addr[0]);
  assign close_pending = din_has & din_word[33];
  assign cmd_read_ok   = cmd_room | cmd_lower_now;
  assign dout_read_ok  = dout_room | dout_lower_now;

  assign work[PIPE_CMD]  = cmd_read_ok;
  assign work[PIPE_STAT] = stat_has;
  assign work[PIPE_DIN]  = din_has;
  assign work[PIPE_DOUT] = flush_pending | dout_read_ok;

  assign request[PIPE_CMD]  = work[PIPE_CMD] & flag_q[PIPE_CMD];
  assign request[PIPE_STAT] = work[PIPE_STAT] & flag_q[PIPE_STAT];
  assign request[PIPE_DIN]  = work[PIPE_DIN] & (close_pending | flag_q[PIPE_DIN]);
  assign request[PIPE_DOUT] = flush_pending | dout_read_ok & flag_q[PIPE_DOUT];

  // Turns
  // A turn ends after 32 words, when its pipe runs out of work, when its flag
  // stopped an access, or after a lone pktend, but never with a lower half owed
  // unless the flag held it back. An out-pipe turn starts no word in its last
  // cycle, so a turn that began with an owed lower half also stays within 32 words.
  // The next turn starts in the same cycle, round robin after the pipe of the last one.
  logic       turn_valid;
  logic [1:0] turn_pipe;
  logic [5:0] turn_used;
  logic       attempt;
  logic       turn_moved;
  logic [5:0] used_now;
  logic       turn_keep;
  logic       turn_owed;
  logic       turn_in;
  logic       turn_room;
  logic [1:0] pick;
  logic       pick_valid;
  logic [1:0] pipe;
  logic       pipe_valid;

  assign turn_moved = read_done | write_done;
  assign used_now   = turn_used + 6'(turn_moved);
  assign turn_owed  = turn_pipe == PIPE_CMD & cmd_lower_now | turn_pipe == PIPE_DOUT & dout_lower_now;
  assign turn_in    = turn_pipe == PIPE_STAT | turn_pipe == PIPE_DIN;
  assign turn_room  = turn_owed | used_now < 6'(BURST - 1) | turn_in & used_now < 6'(BURST);
  assign turn_keep  = turn_valid & ~(attempt & ~turn_moved) & ~alone_done & turn_room & work[turn_pipe];

  always_comb begin
    pick = turn_pipe;
    for (int step = 4; step >= 1; step--) begin
      if (request[turn_pipe + 2'(step)]) begin
        pick = turn_pipe + 2'(step);
      end
    end
  end

  assign pick_valid = |request;
  assign pipe       = turn_keep ? turn_pipe : pick;
  assign pipe_valid = turn_keep | pick_valid;

  // Access of this cycle
  logic        gap;
  logic        pipe_read;
  logic        drive_ok;
  logic        want_read;
  logic        want_write;
  logic        want_alone;
  logic        want_turn;
  logic        write_end;
  logic [15:0] write_half;
  logic        oe_n_next;

  // A write still on the pins keeps the bus driven for one more edge, because the pads' release
  // is faster than the forwarded clock and would take the word away before the controller samples it
  logic        write_on_pins;

  assign write_on_pins = ~usb_wr_n;
  assign pipe_read  = pipe == PIPE_CMD | pipe == PIPE_DOUT;
  assign drive_ok   = usb_oe_n & ~gap;
  assign want_alone = pipe_valid & (pipe == PIPE_DOUT & flush_pending | pipe == PIPE_DIN & close_pending);
  assign want_read  = pipe_valid & ~want_alone & ~write_on_pins & (pipe == PIPE_CMD ? cmd_read_ok : pipe == PIPE_DOUT & dout_read_ok);
  assign want_turn  = pipe_valid & ~pipe_read & ~want_alone & work[pipe];
  assign want_write = want_turn & drive_ok;

  always_comb begin
    if (pipe == PIPE_STAT) begin
      write_half = stat_lower_now ? stat_word[15:0] : stat_word[31:16];
      write_end  = stat_lower_now & stat_word[32];
    end else begin
      write_half = din_lower_now ? din_word[15:0] : din_word[31:16];
      write_end  = din_lower_now & din_word[32];
    end
  end

  // The bus turns to reading at the first read, and to writing two edges before the first write
  always_comb begin
    oe_n_next = usb_oe_n;
    if (pipe_valid & pipe_read & ~want_alone & ~write_on_pins) begin
      oe_n_next = 1'b0;
    end else if (want_turn) begin
      oe_n_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      turn_pipe  <= PIPE_CMD;
      turn_used  <= 6'd0;
      attempt    <= 1'b0;
    end else begin
      turn_valid <= pipe_valid;
      turn_pipe  <= pipe;
      turn_used  <= turn_keep ? used_now : 6'd0;
      attempt    <= want_read | want_write;
    end
  end

  // Pad outputs
  // Only the strobes depend on the flag pins, through the flag's select and one gate,
  // because the flag sampled at this edge must already decide this access.
  logic flag_pin;

  assign flag_pin = usb_flag[pipe];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usb_addr     <= PIPE_CMD;
      usb_rd_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_pktend_n <= 1'b1;
      usb_dq_oe    <= 1'b0;
      usb_dq_out   <= 16'h0000;
      gap          <= 1'b0;
    end else begin
      usb_addr     <= pipe;
      usb_rd_n     <= ~(want_read & flag_pin);
      usb_wr_n     <= ~(want_write & flag_pin);
      usb_pktend_n <= ~(want_alone | want_write & write_end & flag_pin);
      usb_oe_n     <= oe_n_next;
      usb_dq_oe    <= oe_n_next & usb_oe_n & ~gap;
      gap          <= oe_n_next & ~usb_oe_n;
      if (want_turn) begin
        usb_dq_out <= write_half;
      end
    end
  end

  // Flush handshake and data-in close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_ack        <= 1'b0;
      din_close_toggle <= 1'b0;
    end else begin
      flush_ack <= flush_req & (flush_ack | flush_done);
      if (alone_done & usb_addr == PIPE_DIN) begin
        din_close_toggle <= ~din_close_toggle;
      end
    end
  end

  read_with_oe : assert property (@(posedge clk) !usb_rd_n |-> !usb_oe_n);

  // The data pins change direction only at an edge that samples no write, which the
  // constraints rely on to leave the pads' enable arcs without a hold check
  release_after_idle : assert property (@(posedge clk) disable iff (!rst_n) $changed(usb_dq_oe) |-> $past(usb_wr_n));

endmodule
