// Unit bench: frames built by ssp_tx and parsed by ssp_rx through a word channel with pauses
`timescale 1ns/1ps
module ssp_loop_tb;

  localparam real CLK_NS = 8.333;
  localparam logic [23:0] BRIDGE = 24'h0BA5E0;
  localparam logic [23:0] DEVICE = 24'hD00D01;
  localparam int CHANNEL_DEPTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  // The transmitter sends to DEVICE and names BRIDGE as source; the receiver is set
  // up the other way round, so its frames pass the address checks. Target 7 gets
  // another address on the transmit side and its frames must be dropped.
  logic [191:0] tx_target_addr;
  logic [191:0] rx_target_addr;

  for (genvar target = 0; target < 8; target++) begin : g_address
    assign tx_target_addr[24 * target +: 24] = (target == 7) ? (DEVICE ^ 24'h000100) : DEVICE;
    assign rx_target_addr[24 * target +: 24] = BRIDGE;
  end

  logic         txw_valid;
  logic         txw_ready;
  logic [33:0]  txw_data;
  logic         rxw_valid = 1'b0;
  logic         rxw_ready;
  logic [33:0]  rxw_data = '0;
  logic         cf_valid = 1'b0;
  logic         cf_ready;
  logic [1:0]   cf_kind = '0;
  logic [2:0]   cf_target = '0;
  logic [15:0]  cf_tag = '0;
  logic         gc_valid = 1'b0;
  logic         gc_ready;
  logic [2:0]   gc_target = '0;
  logic         dframe_valid = 1'b0;
  logic         dframe_ready;
  logic [2:0]   dframe_slot = '0;
  logic [8:0]   dframe_words = 9'd1;
  logic [2:0]   dframe_target = '0;
  logic [4:0]   dframe_sas_tag = '0;
  logic [23:0]  dframe_offset = '0;
  logic         dout_rd_req;
  logic [2:0]   dout_rd_slot;
  logic [7:0]   dout_rd_addr;
  logic [31:0]  dout_rd_data;
  logic         dout_sent_free;
  logic [2:0]   dout_sent_slot;
  logic         fr_valid;
  logic         fr_ready = 1'b0;
  logic [1:0]   fr_kind;
  logic [2:0]   fr_target;
  logic [15:0]  fr_tag;
  logic         fr_ok;
  logic [31:0]  fr_offset;
  logic [31:0]  fr_length;
  logic         fr_dslot_valid;
  logic [2:0]   fr_dslot;
  logic [7:0]   fr_status;
  logic [1:0]   fr_datapres;
  logic [7:0]   fr_code;
  logic [5:0]   fr_sense_len;
  logic         fr_rec_valid;
  logic [4:0]   fr_rec;
  logic         dslot_req;
  logic [2:0]   dslot_target;
  logic         dslot_valid;
  logic [2:0]   dslot_slot;
  logic         din_wr_req;
  logic [2:0]   din_wr_slot;
  logic [7:0]   din_wr_addr;
  logic [31:0]  din_wr_data;
  logic         rec_sense_req;
  logic         rec_drop;
  logic [4:0]   rec_drop_id;
  logic         sense_wr_req;
  logic [7:0]   sense_wr_addr;
  logic [31:0]  sense_wr_data;
  logic         ev_crc;
  logic         ev_discard;

  ssp_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .txw_valid     (txw_valid),
    .txw_ready     (txw_ready),
    .txw_data      (txw_data),
    .own_addr      (BRIDGE),
    .target_addr   (tx_target_addr),
    .cf_valid      (cf_valid),
    .cf_ready      (cf_ready),
    .cf_kind       (cf_kind),
    .cf_target     (cf_target),
    .cf_tag        (cf_tag),
    .cf_attr       (3'd1),
    .cf_cdb        (128'h2800_0000_1000_0000_0800_0000_0000_0000),
    .cf_function   (8'h01),
    .cf_managed_tag(16'h0003),
    .gc_valid      (gc_valid),
    .gc_ready      (gc_ready),
    .gc_target     (gc_target),
    .dframe_valid  (dframe_valid),
    .dframe_ready  (dframe_ready),
    .dframe_slot   (dframe_slot),
    .dframe_words  (dframe_words),
    .dframe_target (dframe_target),
    .dframe_sas_tag(dframe_sas_tag),
    .dframe_offset (dframe_offset),
    .dout_rd_req   (dout_rd_req),
    .dout_rd_slot  (dout_rd_slot),
    .dout_rd_addr  (dout_rd_addr),
    .dout_rd_data  (dout_rd_data),
    .dout_sent_free(dout_sent_free),
    .dout_sent_slot(dout_sent_slot)
  );

  ssp_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .rxw_valid     (rxw_valid),
    .rxw_ready     (rxw_ready),
    .rxw_data      (rxw_data),
    .own_addr      (DEVICE),
    .target_addr   (rx_target_addr),
    .fr_valid      (fr_valid),
    .fr_ready      (fr_ready),
    .fr_kind       (fr_kind),
    .fr_target     (fr_target),
    .fr_tag        (fr_tag),
    .fr_ok         (fr_ok),
    .fr_offset     (fr_offset),
    .fr_length     (fr_length),
    .fr_dslot_valid(fr_dslot_valid),
    .fr_dslot      (fr_dslot),
    .fr_status     (fr_status),
    .fr_datapres   (fr_datapres),
    .fr_code       (fr_code),
    .fr_sense_len  (fr_sense_len),
    .fr_rec_valid  (fr_rec_valid),
    .fr_rec        (fr_rec),
    .dslot_req     (dslot_req),
    .dslot_target  (dslot_target),
    .dslot_valid   (dslot_valid),
    .dslot_slot    (dslot_slot),
    .din_cand_valid(8'd0),
    .din_cand_tag  (40'd0),
    .recovery      (8'd0),
    .din_wr_req    (din_wr_req),
    .din_wr_slot   (din_wr_slot),
    .din_wr_addr   (din_wr_addr),
    .din_wr_data   (din_wr_data),
    .rec_sense_req (rec_sense_req),
    .rec_sense_gnt (1'b0),
    .rec_sense_id  (5'd0),
    .rec_drop      (rec_drop),
    .rec_drop_id   (rec_drop_id),
    .sense_wr_req  (sense_wr_req),
    .sense_wr_gnt  (1'b0),
    .sense_wr_addr (sense_wr_addr),
    .sense_wr_data (sense_wr_data),
    .ev_crc        (ev_crc),
    .ev_discard    (ev_discard)
  );

  int errors = 0;
  int checks = 0;
  int offered = 0;
  int seen_crc = 0;
  int seen_discard = 0;
  int expected_discard = 0;
  int pause_pct = 50;
  int ready_pct = 60;

  task automatic fault(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Word channel standing in for the crossing FIFOs and the SAS link
  logic [33:0] channel [$];

  assign txw_ready = channel.size() < CHANNEL_DEPTH;

  always @(posedge clk) begin
    if (txw_valid && txw_ready) channel.push_back(txw_data);
    if (rxw_valid && rxw_ready) void'(channel.pop_front());
    if (!(rxw_valid && !rxw_ready)) begin
      if (channel.size() != 0 && $urandom_range(0, 99) >= pause_pct) begin
        rxw_valid <= 1'b1;
        rxw_data <= channel[0];
      end else begin
        rxw_valid <= 1'b0;
      end
    end
  end

  // Data-out slots of the transmitter
  logic [31:0] dout_mem [8][256];
  int dout_free [$];
  logic       read_request_1 = 1'b0;
  logic [2:0] read_slot_1 = '0;
  logic [7:0] read_addr_1 = '0;

  always @(posedge clk) begin
    read_request_1 <= dout_rd_req;
    read_slot_1 <= dout_rd_slot;
    read_addr_1 <= dout_rd_addr;
    dout_rd_data <= read_request_1 ? dout_mem[read_slot_1][read_addr_1] : 32'h0BAD_0BAD;
    if (dout_sent_free) dout_free.push_back(int'(dout_sent_slot));
  end

  // Requests to the transmitter, and what the receiver must offer for each
  typedef struct {
    int          kind;
    logic [2:0]  target;
    logic [2:0]  slot;
    logic [8:0]  words;
    logic [4:0]  sas_tag;
    logic [23:0] offset;
  } request_t;

  typedef struct {
    logic [2:0]  target;
    logic [15:0] tag;
    logic [31:0] offset;
    logic [31:0] length;
    logic        dslot_valid;
    logic [2:0]  dslot;
    logic [31:0] payload [256];
  } expect_t;

  request_t requests [$];
  expect_t expected [$];

  // Data-in slots of the receiver, reserved per target in frame order
  int din_reserved [8][$];
  int din_count [8];
  logic [2:0] din_front [8];
  int din_free [$];
  logic [31:0] din_mem [8][256];

  always @(negedge clk) begin
    for (int target = 0; target < 8; target++) begin
      din_count[target] = din_reserved[target].size();
      din_front[target] = (din_reserved[target].size() != 0) ? 3'(din_reserved[target][0]) : 3'd0;
    end
  end

  assign dslot_valid = din_count[dslot_target] != 0;
  assign dslot_slot  = din_front[dslot_target];

  always @(posedge clk) begin
    if (dslot_req && dslot_valid) void'(din_reserved[dslot_target].pop_front());
    if (din_wr_req) din_mem[din_wr_slot][din_wr_addr] <= din_wr_data;
  end

  // Request driver, one request at a time in list order: kinds 0 COMMAND, 1 TASK, 2 CLEAR, 3 GRANT, 4 DATA
  bit presenting = 1'b0;

  always @(posedge clk) begin
    if ((gc_valid && gc_ready) || (cf_valid && cf_ready) || (dframe_valid && dframe_ready)) begin
      gc_valid <= 1'b0;
      cf_valid <= 1'b0;
      dframe_valid <= 1'b0;
      void'(requests.pop_front());
      presenting = 1'b0;
    end else if (rst_n && !presenting && requests.size() != 0) begin
      presenting = 1'b1;
      case (requests[0].kind)
        3: begin
          gc_valid <= 1'b1;
          gc_target <= requests[0].target;
        end
        4: begin
          dframe_valid <= 1'b1;
          dframe_slot <= requests[0].slot;
          dframe_words <= requests[0].words;
          dframe_target <= requests[0].target;
          dframe_sas_tag <= requests[0].sas_tag;
          dframe_offset <= requests[0].offset;
        end
        default: begin
          cf_valid <= 1'b1;
          cf_kind <= 2'(requests[0].kind);
          cf_target <= requests[0].target;
          cf_tag <= (requests[0].kind == 1) ? 16'h0020 : {11'b0, requests[0].sas_tag};
        end
      endcase
    end
  end

  // Receiver's frames
  always @(posedge clk) begin
    fr_ready <= $urandom_range(0, 99) < ready_pct;
    if (ev_crc) seen_crc++;
    if (ev_discard) seen_discard++;
    if (fr_valid && fr_ready) begin
      offered++;
      checks++;
      if (expected.size() == 0) begin
        fault($sformatf("unexpected frame from target %0d", fr_target));
      end else begin
        expect_t item;
        item = expected.pop_front();
        if (fr_kind !== 2'd1 || !fr_ok || fr_target !== item.target || fr_tag !== item.tag ||
            fr_offset !== item.offset || fr_length !== item.length || fr_dslot_valid !== item.dslot_valid ||
            (item.dslot_valid && fr_dslot !== item.dslot))
          fault($sformatf("DATA kind %0d ok %0d target %0d tag %0h offset %0h length %0h slot %0d/%0d, expected target %0d tag %0h offset %0h length %0h slot %0d/%0d",
                          fr_kind, fr_ok, fr_target, fr_tag, fr_offset, fr_length, fr_dslot_valid, fr_dslot,
                          item.target, item.tag, item.offset, item.length, item.dslot_valid, item.dslot));
        if (item.dslot_valid) begin
          for (int index = 0; index < int'(item.length / 4); index++) begin
            if (din_mem[item.dslot][index] !== item.payload[index]) begin
              fault($sformatf("payload word %0d is %08h, expected %08h", index, din_mem[item.dslot][index], item.payload[index]));
              break;
            end
          end
          din_free.push_back(int'(item.dslot));
        end
      end
    end
  end

  task automatic add(int kind, int target);
    request_t request;
    request.kind = kind;
    request.target = 3'(target);
    request.sas_tag = 5'($urandom_range(0, 31));
    request.slot = '0;
    request.words = 9'd1;
    request.offset = '0;
    if (kind == 4) begin
      expect_t item;
      wait (dout_free.size() != 0);
      request.slot = 3'(dout_free.pop_front());
      request.words = 9'($urandom_range(1, 256));
      request.offset = 24'($urandom_range(0, 24'hFFFFFF));
      for (int index = 0; index < 256; index++) dout_mem[request.slot][index] = $urandom;
      if (target == 7) begin
        expected_discard++;
      end else begin
        item.target = 3'(target);
        item.tag = {11'b0, request.sas_tag};
        item.offset = {6'b0, request.offset, 2'b00};
        item.length = 32'(request.words) * 4;
        item.dslot_valid = target < 6;
        item.dslot = '0;
        if (target < 6) begin
          wait (din_free.size() != 0);
          item.dslot = 3'(din_free.pop_front());
          din_reserved[target].push_back(int'(item.dslot));
        end
        for (int index = 0; index < 256; index++) item.payload[index] = dout_mem[request.slot][index];
        expected.push_back(item);
      end
    end else begin
      expected_discard++;
    end
    requests.push_back(request);
  endtask

  initial begin
    for (int slot = 0; slot < 8; slot++) begin
      dout_free.push_back(slot);
      din_free.push_back(slot);
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    for (int count = 0; count < 400; count++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (choice < 60) add(4, $urandom_range(0, 7));
      else add(choice % 4, $urandom_range(0, 7));
    end
    // a last frame, so that a lone GRANT or CLEAR before it is judged
    add(4, 0);

    begin
      int waited;
      waited = 0;
      while ((requests.size() != 0 || expected.size() != 0 || channel.size() != 0) && waited < 500000) begin
        @(posedge clk);
        waited++;
      end
    end
    repeat (50) @(posedge clk);
    checks++;
    if (requests.size() != 0 || expected.size() != 0) fault($sformatf("%0d requests and %0d frames left", requests.size(), expected.size()));
    checks++;
    if (seen_crc != 0 || seen_discard != expected_discard)
      fault($sformatf("CRC count %0d discard count %0d, expected 0 and %0d", seen_crc, seen_discard, expected_discard));

    $display("ssp_loop_tb: %0d DATA frames offered, %0d items discarded as expected", offered, seen_discard);
    $display("ssp_loop_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
