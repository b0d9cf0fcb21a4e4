// Unit bench: ssp_rx frame checks, payload and sense writes, flow control and reset
`timescale 1ns/1ps
module ssp_rx_tb;

  localparam real CLK_NS = 8.333;
  localparam logic [23:0] OWN = 24'hA1B2C3;
  localparam logic [1:0] KIND_XFER_RDY = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_NONE = 2'd3;

  function automatic logic [23:0] target_address(int target);
    return 24'h300000 + 24'(target * 24'h010203);
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  logic         rxw_valid = 1'b0;
  logic         rxw_ready;
  logic [33:0]  rxw_data = '0;
  logic [191:0] target_addr;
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
  logic [7:0]   din_cand_valid = '0;
  logic [39:0]  din_cand_tag = '0;
  logic [7:0]   recovery = '0;
  logic         din_wr_req;
  logic [2:0]   din_wr_slot;
  logic [7:0]   din_wr_addr;
  logic [31:0]  din_wr_data;
  logic         rec_sense_req;
  logic         rec_sense_gnt = 1'b0;
  logic [4:0]   rec_sense_id = '0;
  logic         rec_drop;
  logic [4:0]   rec_drop_id;
  logic         sense_wr_req;
  logic         sense_wr_gnt;
  logic [7:0]   sense_wr_addr;
  logic [31:0]  sense_wr_data;
  logic         ev_crc;
  logic         ev_discard;

  for (genvar target = 0; target < 8; target++) begin : g_address
    assign target_addr[24 * target +: 24] = target_address(target);
  end

  ssp_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .rxw_valid     (rxw_valid),
    .rxw_ready     (rxw_ready),
    .rxw_data      (rxw_data),
    .own_addr      (OWN),
    .target_addr   (target_addr),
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
    .din_cand_valid(din_cand_valid),
    .din_cand_tag  (din_cand_tag),
    .recovery      (recovery),
    .din_wr_req    (din_wr_req),
    .din_wr_slot   (din_wr_slot),
    .din_wr_addr   (din_wr_addr),
    .din_wr_data   (din_wr_data),
    .rec_sense_req (rec_sense_req),
    .rec_sense_gnt (rec_sense_gnt),
    .rec_sense_id  (rec_sense_id),
    .rec_drop      (rec_drop),
    .rec_drop_id   (rec_drop_id),
    .sense_wr_req  (sense_wr_req),
    .sense_wr_gnt  (sense_wr_gnt),
    .sense_wr_addr (sense_wr_addr),
    .sense_wr_data (sense_wr_data),
    .ev_crc        (ev_crc),
    .ev_discard    (ev_discard)
  );

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  task automatic fault(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Reference CRC, bit-serial
  function automatic logic [31:0] serial_crc(logic [31:0] crc, logic [31:0] value);
    for (int index = 31; index >= 0; index--) begin
      logic feedback;
      feedback = crc[31] ^ value[index];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // Expected frames at fr_*
  typedef struct {
    logic [1:0]  kind;
    bit          any_kind;
    logic [2:0]  target;
    logic [15:0] tag;
    logic        ok;
    logic [31:0] offset;
    logic [31:0] length;
    logic        dslot_valid;
    logic [2:0]  dslot;
    logic [7:0]  status;
    logic [1:0]  datapres;
    logic [7:0]  code;
    logic [5:0]  sense_len;
    logic        rec_valid;
    int          data_base;
    int          data_words;
  } expect_t;

  expect_t expected [$];
  logic [31:0] data_store [0:1048575];
  int data_top = 0;
  int expected_crc = 0;
  int expected_discard = 0;
  int seen_crc = 0;
  int seen_discard = 0;
  int presented = 0;
  int offered_bad = 0;
  int drops = 0;
  int rise_checks = 0;
  int crc_waits = 0;
  int claims = 0;

  // Words for the DUT, each with a flag for a CRC word whose frame is offered
  logic [33:0] feed [$];
  bit feed_offered [$];
  int pause_pct = 0;
  int ready_pct = 100;
  int grant_pct = 100;
  int write_pct = 100;
  bit feeding = 1'b1;
  bit manual = 1'b0;
  longint rise_due = -1;

  // Data-in slot reservations per target, in grant order, and the slots in use
  int reserved [8][$];
  int reserved_count [8];
  logic [2:0] reserved_front [8];
  int free_slots [$];
  bit slot_taken [8];

  // Record pool
  int free_records [$];
  bit record_held [32];

  logic [31:0] din_mem [8][256];
  logic [31:0] sense_mem [256];

  function automatic void mirror_reservations();
    for (int target = 0; target < 8; target++) begin
      reserved_count[target] = reserved[target].size();
      reserved_front[target] = reserved[target].size() != 0 ? 3'(reserved[target][0]) : 3'd0;
    end
  endfunction

  // The answer changes only at falling edges, away from the DUT's sampling edge
  always @(negedge clk) mirror_reservations();

  assign dslot_valid = reserved_count[dslot_target] != 0;
  assign dslot_slot  = reserved_front[dslot_target];

  // Frame building
  typedef logic [31:0] words_t [$];

  function automatic words_t header(logic [7:0] frame_type, int target, logic [15:0] tag, logic [31:0] offset);
    words_t words;
    words.push_back({frame_type, OWN});
    words.push_back({8'h00, target_address(target)});
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back({tag, 16'hFFFF});
    words.push_back(offset);
    return words;
  endfunction

  // mode: 0 good, 1 bad CRC, 2 no CRC word (cut by the next descriptor). A nonzero
  // flip_mask corrupts word flip_index on the way, after the CRC has been computed.
  task automatic send_flipped(logic [31:0] descriptor, words_t words, int mode, bit offered,
                              int flip_index, logic [31:0] flip_mask);
    logic [31:0] crc;
    crc = '1;
    feed.push_back({2'b11, descriptor});
    feed_offered.push_back(1'b0);
    foreach (words[index]) begin
      feed.push_back({2'b10, words[index] ^ ((index == flip_index) ? flip_mask : 32'h0)});
      feed_offered.push_back(1'b0);
      crc = serial_crc(crc, words[index]);
    end
    if (mode != 2) begin
      feed.push_back({2'b01, ~crc ^ ((mode == 1) ? 32'h0000_0100 : 32'h0)});
      feed_offered.push_back(offered);
    end
  endtask

  task automatic send(logic [31:0] descriptor, words_t words, int mode, bit offered);
    send_flipped(descriptor, words, mode, offered, 0, '0);
  endtask

  function automatic expect_t blank(logic [1:0] kind, int target, logic [15:0] tag);
    expect_t item;
    item = '{kind: kind, any_kind: 1'b0, target: 3'(target), tag: tag, ok: 1'b1, offset: '0, length: '0,
             dslot_valid: 1'b0, dslot: '0, status: '0, datapres: '0, code: '0, sense_len: '0, rec_valid: 1'b0,
             data_base: 0, data_words: 0};
    return item;
  endfunction

  function automatic logic [31:0] descriptor_of(int target);
    return {4'h1, 1'b0, 3'(target), 24'h0};
  endfunction

  task automatic xfer_rdy(int target, logic [15:0] tag, logic [31:0] offset, logic [31:0] length, int mode);
    words_t words;
    expect_t item;
    words = header(8'h05, target, tag, 32'h0);
    words.push_back(offset);
    words.push_back(length);
    words.push_back(32'h0);
    send(descriptor_of(target), words, mode, mode == 0);
    if (mode == 0) begin
      item = blank(KIND_XFER_RDY, target, tag);
      item.offset = offset;
      item.length = length;
      expected.push_back(item);
    end else if (mode == 1) begin
      expected_crc++;
    end else begin
      expected_discard++;
    end
  endtask

  // A DATA frame; with_slot reserves a slot for it first. mode 3 is a frame one word too long.
  task automatic data_frame(int target, logic [15:0] tag, logic [31:0] offset, int count, bit with_slot, int mode);
    words_t words;
    expect_t item;
    int slot;
    slot = 0;
    if (mode == 3) count = 256;
    if (with_slot) begin
      wait (free_slots.size() != 0);
      slot = free_slots.pop_front();
      reserved[target].push_back(slot);
    end
    words = header(8'h01, target, tag, offset);
    item = blank(KIND_DATA, target, tag);
    item.offset = offset;
    item.length = 32'(count * 4);
    item.dslot_valid = with_slot;
    item.dslot = 3'(slot);
    item.data_base = data_top;
    item.data_words = (mode == 3) ? 256 : count;
    for (int index = 0; index < count + ((mode == 3) ? 1 : 0); index++) begin
      logic [31:0] value;
      value = $urandom;
      words.push_back(value);
      data_store[data_top + index] = value;
    end
    data_top = data_top + count + 1;
    if (data_top > 1000000) data_top = 0;
    send(descriptor_of(target), words, (mode == 3) ? 0 : mode, (mode == 0) | with_slot);
    if (mode == 0) begin
      expected.push_back(item);
    end else begin
      if (with_slot) begin
        item.ok = 1'b0;
        expected.push_back(item);
      end
      if (mode == 1) expected_crc++;
      else expected_discard++;
    end
  endtask

  // RESPONSE: datapres 0 none, 1 response data (code), 2 sense data of sense_words words
  task automatic response(int target, logic [15:0] tag, logic [7:0] status, logic [1:0] datapres,
                          logic [7:0] code, int sense_words, int mode);
    words_t words;
    expect_t item;
    words = header(8'h07, target, tag, 32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    words.push_back({16'h0, 6'b0, datapres, status});
    words.push_back(32'h0);
    words.push_back((datapres == 2) ? 32'(sense_words * 4) : 32'h0);
    words.push_back((datapres == 1) ? 32'd4 : 32'h0);
    item = blank(KIND_RESPONSE, target, tag);
    item.status = status;
    item.datapres = datapres;
    if (datapres == 1) begin
      words.push_back({24'h0, code});
      item.code = code;
    end
    if (datapres == 2) begin
      item.sense_len = 6'((sense_words >= 8) ? 32 : sense_words * 4);
      item.rec_valid = sense_words != 0;
      item.data_base = data_top;
      item.data_words = (sense_words >= 8) ? 8 : sense_words;
      for (int index = 0; index < sense_words; index++) begin
        logic [31:0] value;
        value = $urandom;
        words.push_back(value);
        data_store[data_top + index] = value;
      end
      data_top = data_top + sense_words + 1;
      if (data_top > 1000000) data_top = 0;
    end
    send(descriptor_of(target), words, mode, mode == 0);
    if (mode == 0) expected.push_back(item);
    else if (mode == 1) expected_crc++;
    else expected_discard++;
  endtask

  // A frame that fails a header or length check: counted, never offered
  task automatic bad_frame(int variant);
    words_t words;
    logic [31:0] descriptor;
    descriptor = descriptor_of(1);
    words = header(8'h05, 1, 16'h0007, 32'h0);
    words.push_back(32'h0);
    words.push_back(32'h40);
    words.push_back(32'h0);
    case (variant)
      0: words[0] = {8'h05, OWN ^ 24'h000001};
      1: words[1] = {8'h00, target_address(2)};
      2: words[0] = {8'h06, OWN};
      3: descriptor = {4'h2, 1'b0, 3'd1, 24'h0};
      4: words[2] = 32'h0000_0002;
      5: words[6] = 32'h0000_0202;
      6: words[7] = 32'h0000_0041;
      7: void'(words.pop_back());
      8: words.push_back(32'h0);
      9: descriptor = {4'h1, 1'b1, 3'd1, 24'h0};
      default: ;
    endcase
    send(descriptor, words, 0, 1'b0);
    expected_discard++;
  endtask

  // A DATA frame that fails a check of its descriptor or header. The device sent it
  // under a grant, so with a slot reserved it must take that slot and be offered with
  // ok = 0 to return it. Variants 7 and 8 are single bit errors under the CRC.
  task automatic bad_data(int target, int variant, bit with_slot);
    words_t words;
    logic [31:0] descriptor;
    int flip_index;
    logic [31:0] flip_mask;
    expect_t item;
    int slot;
    slot = 0;
    flip_index = 0;
    flip_mask = '0;
    if (with_slot) begin
      wait (free_slots.size() != 0);
      slot = free_slots.pop_front();
      reserved[target].push_back(slot);
    end
    descriptor = descriptor_of(target);
    words = header(8'h01, target, 16'h0004, 32'h0);
    for (int index = 0; index < 12; index++) words.push_back($urandom);
    case (variant)
      0: words[0] = {8'h01, OWN ^ 24'h000100};
      1: words[1] = {8'h00, target_address((target + 1) % 8)};
      2: words[2] = 32'h0000_0002;
      3: descriptor[0] = 1'b1;
      4: descriptor[27] = 1'b1;
      5: descriptor[31:28] = 4'h3;
      6: words[5] = 32'h0000_0402;
      7: begin
        flip_index = 1;
        flip_mask = 32'h0000_0001 << $urandom_range(0, 23);
      end
      default: begin
        flip_index = 0;
        flip_mask = 32'h0000_0001 << $urandom_range(0, 23);
      end
    endcase
    send_flipped(descriptor, words, 0, 1'b0, flip_index, flip_mask);
    if (with_slot) begin
      item = blank(KIND_DATA, target, 16'h0004);
      item.ok = 1'b0;
      item.dslot_valid = 1'b1;
      item.dslot = 3'(slot);
      expected.push_back(item);
    end
    if (variant >= 7) expected_crc++;
    else expected_discard++;
  endtask

  task automatic bad_response(int variant);
    words_t words;
    words = header(8'h07, 3, 16'h0011, 32'h0);
    words.push_back(32'h0);
    words.push_back(32'h0);
    case (variant)
      0: begin
        // reserved datapres
        words.push_back({16'h0, 6'b0, 2'd3, 8'h02});
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back(32'h0);
      end
      1: begin
        // sense length not whole words
        words.push_back({16'h0, 6'b0, 2'd2, 8'h02});
        words.push_back(32'h0);
        words.push_back(32'd6);
        words.push_back(32'h0);
        words.push_back(32'h1);
        words.push_back(32'h2);
      end
      2: begin
        // sense length longer than the payload
        words.push_back({16'h0, 6'b0, 2'd2, 8'h02});
        words.push_back(32'h0);
        words.push_back(32'd16);
        words.push_back(32'h0);
        words.push_back(32'h1);
        words.push_back(32'h2);
      end
      default: begin
        // response data length zero
        words.push_back({16'h0, 6'b0, 2'd1, 8'h00});
        words.push_back(32'h0);
        words.push_back(32'h0);
        words.push_back(32'h0);
      end
    endcase
    send(descriptor_of(3), words, 0, 1'b0);
    expected_discard++;
  endtask

  // DATA frames that fail a check before their offset still return a reserved slot.
  // XFER_RDY and RESPONSE frames need no grant, so their bad headers must leave the
  // slot of their target to the DATA frame that follows.
  task automatic bad_data_headers();
    for (int variant = 0; variant < 9; variant++) begin
      feeding = 1'b0;
      bad_data(7, variant, 1'b1);
      bad_data(6, variant, 1'b0);
      for (int other = 0; other < 10; other++) bad_frame(other);
      bad_response(variant % 4);
      data_frame(7, 16'h0004, 32'h0, 8, 1'b1, 0);
      data_frame(1, 16'h0003, 32'h0, 8, 1'b1, 0);
      data_frame(3, 16'h0003, 32'h0, 8, 1'b1, 0);
      feeding = 1'b1;
      drain(10000);
    end
    check_counts("bad DATA headers");
  endtask

  // Damaged frame types
  task automatic check_claims(int claims_before, int wanted, string what);
    checks++;
    if (claims - claims_before != wanted)
      fault($sformatf("%s: %0d slot claims, expected %0d", what, claims - claims_before, wanted));
  endtask

  // A reservation left untaken goes back, and so does an expected frame that never
  // came, so that the next case is judged alone
  task automatic settle(int target);
    while (reserved[target].size() != 0) free_slots.push_back(reserved[target].pop_back());
    expected.delete();
  endtask

  // A frame of the given type under a DATA frame's header, with a slot reserved for
  // its target. Type 05h carries the three payload words of an XFER_RDY, so that
  // only its slot claim can make it bad.
  task automatic typed_frame(int target, logic [7:0] frame_type, logic [15:0] tag, int mode, bit takes);
    words_t words;
    expect_t item;
    int slot;
    int claims_before;
    bit xfer;
    bit offered;

    xfer = frame_type == 8'h05;
    wait (free_slots.size() != 0);
    slot = free_slots.pop_front();
    reserved[target].push_back(slot);
    words = header(frame_type, target, tag, 32'h0);
    if (xfer) begin
      words.push_back(32'h0);
      words.push_back(32'h40);
      words.push_back(32'h0);
    end else begin
      for (int index = 0; index < 12; index++) words.push_back($urandom);
    end

    // An unknown type is offered only to return its slot, so its kind is free
    item = blank(xfer ? KIND_XFER_RDY : KIND_NONE, target, tag);
    item.any_kind = !xfer;
    item.length = 32'h40;
    offered = takes | (xfer & (mode == 0));
    if (takes) begin
      item.ok = 1'b0;
      item.dslot_valid = 1'b1;
      item.dslot = 3'(slot);
    end
    if (offered) expected.push_back(item);
    if (mode == 1) expected_crc++;
    else if (takes || !xfer) expected_discard++;

    claims_before = claims;
    send(descriptor_of(target), words, mode, offered);
    drain(5000);
    check_claims(claims_before, int'(takes), $sformatf("type %02h tag %04h target %0d", frame_type, tag, target));
    settle(target);
  endtask

  task automatic response_keeps_slot(int target, logic [15:0] tag);
    int claims_before;
    wait (free_slots.size() != 0);
    reserved[target].push_back(free_slots.pop_front());
    claims_before = claims;
    response(target, tag, 8'h00, 2'd0, 8'h00, 0, 0);
    drain(5000);
    check_claims(claims_before, 0, $sformatf("RESPONSE tag %04h target %0d", tag, target));
    settle(target);
  endtask

  task automatic damaged_types();
    int claims_before;

    // Issued reads on targets 7, 6 and 2, each with its own SAS tag
    @(negedge clk);
    din_cand_valid = 8'b1100_0100;
    din_cand_tag[5 * 7 +: 5] = 5'd4;
    din_cand_tag[5 * 6 +: 5] = 5'd9;
    din_cand_tag[5 * 2 +: 5] = 5'd17;

    // Every single bit error of type 01h, with the read's tag
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      typed_frame(7, 8'h01 ^ (8'h01 << bit_index), 16'h0004, 0, 1'b1);
      typed_frame(2, 8'h01 ^ (8'h01 << bit_index), 16'h0011, 1, 1'b1);
    end

    // Other tags: low bits, another target's read, bits above the SAS tag
    typed_frame(7, 8'h03, 16'h0005, 0, 1'b0);
    typed_frame(7, 8'h03, 16'h0009, 0, 1'b0);
    typed_frame(7, 8'h03, 16'h0024, 0, 1'b0);
    typed_frame(6, 8'h05, 16'h0004, 0, 1'b0);

    // DATA takes the slot whatever its tag, RESPONSE never does
    claims_before = claims;
    data_frame(6, 16'h0004, 32'h0, 8, 1'b1, 0);
    drain(5000);
    check_claims(claims_before, 1, "DATA with another tag");
    response_keeps_slot(6, 16'h0009);
    response_keeps_slot(7, 16'h0004);

    // No issued read: target 3 is in recovery, target 4 is not. Both have a stale
    // tag on din_cand_tag that the frames carry.
    @(negedge clk);
    din_cand_valid = '0;
    recovery = 8'b0000_1000;
    din_cand_tag[5 * 3 +: 5] = 5'd6;
    din_cand_tag[5 * 4 +: 5] = 5'd6;
    typed_frame(3, 8'h03, 16'h0021, 0, 1'b1);
    typed_frame(3, 8'h05, 16'h0006, 0, 1'b1);
    typed_frame(3, 8'h11, 16'h0002, 1, 1'b1);
    response_keeps_slot(3, 16'h0021);
    typed_frame(4, 8'h03, 16'h0006, 0, 1'b0);
    typed_frame(4, 8'h05, 16'h0006, 0, 1'b0);

    @(negedge clk);
    recovery = '0;
    din_cand_tag = '0;
    check_counts("damaged frame types");
  endtask

  // Device side of the receive FIFO
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (manual) begin
    end else if (rxw_valid && rxw_ready) begin
      if (feed_offered[0]) rise_due = cycle + 2;
      void'(feed.pop_front());
      void'(feed_offered.pop_front());
    end
    if (manual) begin
    end else if (!rst_n || !feeding) begin
      rxw_valid <= 1'b0;
    end else if (!(rxw_valid && !rxw_ready)) begin
      if (feed.size() != 0 && $urandom_range(0, 99) >= pause_pct) begin
        rxw_valid <= 1'b1;
        rxw_data <= feed[0];
      end else begin
        rxw_valid <= 1'b0;
      end
    end
  end

  // fr_valid must rise in the cycle after the CRC word of an offered frame is accepted
  always @(negedge clk) begin
    if (rise_due == cycle) begin
      checks++;
      rise_checks++;
      if (!fr_valid) fault("fr_valid did not rise one cycle after the CRC word");
      rise_due = -1;
    end
  end

  // Tag translator side
  always @(posedge clk) begin
    fr_ready <= $urandom_range(0, 99) < ready_pct;
    if (rst_n && fr_valid && fr_ready) begin
      expect_t item;
      presented++;
      checks++;
      if (expected.size() == 0) begin
        fault($sformatf("unexpected frame kind %0d target %0d tag %04h ok %0d", fr_kind, fr_target, fr_tag, fr_ok));
      end else begin
        item = expected.pop_front();
        if (!fr_ok) offered_bad++;
        if ((fr_kind !== item.kind && !item.any_kind) || fr_target !== item.target || fr_ok !== item.ok ||
            fr_dslot_valid !== item.dslot_valid || (item.dslot_valid && fr_dslot !== item.dslot))
          fault($sformatf("frame kind %0d target %0d ok %0d slot %0d/%0d, expected kind %0d target %0d ok %0d slot %0d/%0d",
                          fr_kind, fr_target, fr_ok, fr_dslot_valid, fr_dslot,
                          item.kind, item.target, item.ok, item.dslot_valid, item.dslot));
        if (item.ok) begin
          if (fr_tag !== item.tag) fault($sformatf("tag %04h, expected %04h", fr_tag, item.tag));
          if (item.kind != KIND_RESPONSE && (fr_offset !== item.offset || fr_length !== item.length))
            fault($sformatf("offset %0h length %0h, expected %0h %0h", fr_offset, fr_length, item.offset, item.length));
          if (item.kind == KIND_RESPONSE && (fr_status !== item.status || fr_datapres !== item.datapres ||
              fr_code !== item.code || fr_sense_len !== item.sense_len || fr_rec_valid !== item.rec_valid))
            fault($sformatf("response status %02h datapres %0d code %02h sense %0d rec %0d, expected %02h %0d %02h %0d %0d",
                            fr_status, fr_datapres, fr_code, fr_sense_len, fr_rec_valid,
                            item.status, item.datapres, item.code, item.sense_len, item.rec_valid));
          if (item.kind == KIND_DATA && item.dslot_valid) begin
            for (int index = 0; index < item.data_words; index++) begin
              if (din_mem[item.dslot][index] !== data_store[item.data_base + index]) begin
                fault($sformatf("slot %0d word %0d is %08h, expected %08h", item.dslot, index,
                                din_mem[item.dslot][index], data_store[item.data_base + index]));
                break;
              end
            end
          end
          if (item.kind == KIND_RESPONSE && item.rec_valid) begin
            for (int index = 0; index < item.data_words; index++) begin
              if (sense_mem[{fr_rec, 3'(index)}] !== data_store[item.data_base + index]) begin
                fault($sformatf("record %0d word %0d is %08h, expected %08h", fr_rec, index,
                                sense_mem[{fr_rec, 3'(index)}], data_store[item.data_base + index]));
                break;
              end
            end
          end
        end
        if (fr_dslot_valid) begin
          if (!slot_taken[fr_dslot]) fault($sformatf("slot %0d offered but not taken", fr_dslot));
          slot_taken[fr_dslot] = 1'b0;
          free_slots.push_back(int'(fr_dslot));
        end
        if (fr_rec_valid) begin
          if (!record_held[fr_rec]) fault($sformatf("record %0d offered but not held", fr_rec));
          record_held[fr_rec] = 1'b0;
          free_records.push_back(int'(fr_rec));
        end
      end
    end
  end

  // Slot reservations
  logic dslot_req_before = 1'b0;

  always @(posedge clk) begin
    dslot_req_before <= dslot_req;
    if (dslot_req && dslot_req_before) fault("dslot_req longer than one cycle");
    if (dslot_req && !dslot_valid) fault("dslot_req without a reserved slot");
    if (rst_n && dslot_req && dslot_valid) begin
      int slot;
      claims++;
      slot = reserved[dslot_target].pop_front();
      if (slot_taken[slot]) fault($sformatf("slot %0d taken twice", slot));
      slot_taken[slot] = 1'b1;
    end
    if (din_wr_req) begin
      if (!slot_taken[din_wr_slot]) fault($sformatf("write into slot %0d that is not taken", din_wr_slot));
      din_mem[din_wr_slot][din_wr_addr] <= din_wr_data;
    end
  end

  // Record pool and sense writes
  logic write_coin = 1'b1;

  assign sense_wr_gnt = sense_wr_req & write_coin;

  always @(posedge clk) begin
    write_coin <= $urandom_range(0, 99) < write_pct;
    rec_sense_gnt <= 1'b0;
    if (rst_n && rec_sense_req && !rec_sense_gnt && free_records.size() != 0 && $urandom_range(0, 99) < grant_pct) begin
      int record;
      record = free_records.pop_front();
      record_held[record] = 1'b1;
      rec_sense_gnt <= 1'b1;
      rec_sense_id <= 5'(record);
    end
    if (rec_drop) begin
      drops++;
      checks++;
      if (!record_held[rec_drop_id]) fault($sformatf("record %0d dropped but not held", rec_drop_id));
      record_held[rec_drop_id] = 1'b0;
      free_records.push_back(int'(rec_drop_id));
    end
    if (sense_wr_req && sense_wr_gnt) begin
      if (!record_held[sense_wr_addr[7:3]]) fault($sformatf("sense write into record %0d not held", sense_wr_addr[7:3]));
      sense_mem[sense_wr_addr] <= sense_wr_data;
    end
  end

  // Counters
  always @(posedge clk) begin
    if (ev_crc) seen_crc++;
    if (ev_discard) seen_discard++;
    if (rxw_valid && !rxw_ready && rxw_data[33:32] == 2'b01 && fr_valid) crc_waits++;
  end

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((feed.size() != 0 || expected.size() != 0 || fr_valid || rxw_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    checks++;
    if (feed.size() != 0 || expected.size() != 0)
      fault($sformatf("not drained: %0d words and %0d frames left", feed.size(), expected.size()));
  endtask

  task automatic check_counts(string phase);
    checks++;
    if (seen_crc != expected_crc || seen_discard != expected_discard)
      fault($sformatf("%s: CRC count %0d discard count %0d, expected %0d and %0d",
                      phase, seen_crc, seen_discard, expected_crc, expected_discard));
  endtask

  task automatic reset_models();
    feed.delete();
    feed_offered.delete();
    expected.delete();
    free_slots.delete();
    free_records.delete();
    for (int slot = 0; slot < 8; slot++) begin
      free_slots.push_back(slot);
      slot_taken[slot] = 1'b0;
    end
    for (int target = 0; target < 8; target++) reserved[target].delete();
    mirror_reservations();
    for (int record = 0; record < 32; record++) begin
      free_records.push_back(record);
      record_held[record] = 1'b0;
    end
    rise_due = -1;
  endtask

  task automatic random_frame();
    int choice;
    int mode;
    choice = $urandom_range(0, 99);
    mode = ($urandom_range(0, 99) < 8) ? 1 : 0;
    if (choice < 20) begin
      xfer_rdy($urandom_range(0, 7), 16'($urandom_range(0, 32)), 32'($urandom_range(0, 4000) * 4),
               32'($urandom_range(1, 60000) * 4), mode);
    end else if (choice < 55) begin
      data_frame($urandom_range(0, 5), 16'($urandom_range(0, 31)), 32'($urandom_range(0, 100000) * 4),
                 $urandom_range(1, 256), 1'b1, ($urandom_range(0, 99) < 3) ? 3 : mode);
    end else if (choice < 65) begin
      data_frame($urandom_range(6, 7), 16'($urandom_range(0, 31)), 32'($urandom_range(0, 100000) * 4),
                 $urandom_range(1, 256), 1'b0, mode);
    end else if (choice < 95) begin
      logic [1:0] datapres;
      datapres = 2'($urandom_range(0, 2));
      response($urandom_range(0, 7), 16'($urandom_range(0, 32)), 8'($urandom_range(0, 255)), datapres,
               8'($urandom_range(0, 15)), (datapres == 2) ? $urandom_range(0, 40) : 0, mode);
    end else if (choice < 98) begin
      bad_frame($urandom_range(0, 9));
    end else begin
      bad_response($urandom_range(0, 3));
    end
  endtask

  initial begin
    reset_models();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Good frames of each kind, back to back
    xfer_rdy(2, 16'h0005, 32'h0, 32'h2000, 0);
    data_frame(1, 16'h0003, 32'h400, 1, 1'b1, 0);
    data_frame(1, 16'h0003, 32'h404, 17, 1'b1, 0);
    data_frame(4, 16'h001F, 32'h0, 256, 1'b1, 0);
    data_frame(6, 16'h0002, 32'h800, 9, 1'b0, 0);
    response(0, 16'h0001, 8'h00, 2'd0, 8'h00, 0, 0);
    response(5, 16'h0020, 8'h00, 2'd1, 8'h05, 0, 0);
    response(3, 16'h0004, 8'h02, 2'd2, 8'h00, 5, 0);
    response(3, 16'h0006, 8'h02, 2'd2, 8'h00, 24, 0);
    response(7, 16'h0008, 8'h02, 2'd2, 8'h00, 8, 0);
    drain(5000);
    check_counts("good frames");

    // Bad CRC, bad header, bad lengths, long and cut frames
    xfer_rdy(2, 16'h0005, 32'h0, 32'h2000, 1);
    data_frame(1, 16'h0003, 32'h0, 40, 1'b1, 1);
    data_frame(6, 16'h0003, 32'h0, 40, 1'b0, 1);
    response(3, 16'h0004, 8'h02, 2'd2, 8'h00, 6, 1);
    for (int variant = 0; variant < 10; variant++) bad_frame(variant);
    for (int variant = 0; variant < 4; variant++) bad_response(variant);
    data_frame(2, 16'h0009, 32'h0, 256, 1'b1, 3);
    data_frame(7, 16'h0009, 32'h0, 256, 1'b0, 3);
    data_frame(2, 16'h000A, 32'h0, 30, 1'b1, 2);
    xfer_rdy(2, 16'h000B, 32'h0, 32'h100, 0);
    response(3, 16'h000C, 8'h02, 2'd2, 8'h00, 4, 2);
    xfer_rdy(2, 16'h000D, 32'h0, 32'h100, 0);
    xfer_rdy(2, 16'h000E, 32'h0, 32'h100, 2);
    xfer_rdy(2, 16'h000F, 32'h0, 32'h100, 0);
    // words outside any frame: one run counts once
    feed.push_back({2'b10, 32'h1234});
    feed_offered.push_back(1'b0);
    feed.push_back({2'b10, 32'h1235});
    feed_offered.push_back(1'b0);
    feed.push_back({2'b01, 32'h1236});
    feed_offered.push_back(1'b0);
    expected_discard++;
    xfer_rdy(2, 16'h0010, 32'h0, 32'h100, 0);
    drain(10000);
    check_counts("bad frames");

    // Random frames with pauses, slow frame acceptance and slow record and write grants
    pause_pct = 40;
    ready_pct = 30;
    grant_pct = 30;
    write_pct = 40;
    fork
      begin
        for (int count = 0; count < 400; count++) begin
          wait (feed.size() < 2000);
          random_frame();
        end
      end
    join
    drain(400000);
    check_counts("random frames");

    // Full speed, frame side stalled for long stretches
    pause_pct = 0;
    ready_pct = 5;
    grant_pct = 100;
    write_pct = 100;
    for (int count = 0; count < 150; count++) begin
      wait (feed.size() < 2000);
      random_frame();
    end
    drain(400000);
    check_counts("stalled frames");

    // Reset in the middle of a DATA frame; the rest of the frame arrives after reset
    ready_pct = 100;
    data_frame(1, 16'h0003, 32'h0, 200, 1'b1, 0);
    wait (feed.size() < 100);
    @(negedge clk);
    rst_n <= 1'b0;
    feeding = 1'b0;
    repeat (10) @(posedge clk);
    begin
      logic [33:0] tail [$];
      tail = feed;
      reset_models();
      feed = tail;
      foreach (tail[index]) feed_offered.push_back(1'b0);
    end
    expected_crc = seen_crc;
    expected_discard = seen_discard + 1;
    @(negedge clk);
    rst_n <= 1'b1;
    feeding = 1'b1;
    drain(5000);
    // a descriptor offered in the first cycle after reset is taken then
    @(negedge clk);
    manual = 1'b1;
    rxw_valid = 1'b0;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    xfer_rdy(5, 16'h0012, 32'h40, 32'h80, 0);
    @(negedge clk);
    rst_n <= 1'b1;
    rxw_valid = 1'b1;
    rxw_data = feed[0];
    @(posedge clk);
    checks++;
    if (!rxw_ready) fault("word not taken in the first cycle after reset");
    void'(feed.pop_front());
    void'(feed_offered.pop_front());
    @(negedge clk);
    rxw_valid = 1'b0;
    manual = 1'b0;
    drain(5000);
    check_counts("reset");

    bad_data_headers();
    damaged_types();

    // Nothing may be left taken
    checks++;
    foreach (slot_taken[slot]) if (slot_taken[slot]) fault($sformatf("slot %0d still taken", slot));
    foreach (record_held[record]) if (record_held[record]) fault($sformatf("record %0d still held", record));

    $display("ssp_rx_tb: %0d frames offered (%0d of them bad, to return a slot), %0d CRC errors, %0d discards",
             presented, offered_bad, seen_crc, seen_discard);
    $display("ssp_rx_tb: %0d records returned by ssp_rx, %0d cycles a CRC word waited for the offered frame, %0d fr_valid timing checks",
             drops, crc_waits, rise_checks);
    checks++;
    if (offered_bad == 0 || drops == 0 || crc_waits == 0 || rise_checks < 300) fault("a stall or error path was not exercised");
    $display("ssp_rx_tb: %0d checks, %0d errors", checks, errors);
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
