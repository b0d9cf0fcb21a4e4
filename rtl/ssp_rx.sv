// SSP receive: turns the words from the SAS receive FIFO into checked frames for the tag translator.
// Each word is registered first, then checked and folded into the CRC in the next cycle,
// so the CRC matrix has a cycle to itself. DATA payload goes to the data-in slot reserved
// for the target and sense data to a record while the frame arrives. The frame's fields
// are offered from flops in the cycle after its CRC word is accepted.
module ssp_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         rxw_valid,
  output logic         rxw_ready,
  input  logic [33:0]  rxw_data,
  input  logic [23:0]  own_addr,
  input  logic [191:0] target_addr,
  output logic         fr_valid,
  input  logic         fr_ready,
  output logic [1:0]   fr_kind,
  output logic [2:0]   fr_target,
  output logic [15:0]  fr_tag,
  output logic         fr_ok,
  output logic [31:0]  fr_offset,
  output logic [31:0]  fr_length,
  output logic         fr_dslot_valid,
  output logic [2:0]   fr_dslot,
  output logic [7:0]   fr_status,
  output logic [1:0]   fr_datapres,
  output logic [7:0]   fr_code,
  output logic [5:0]   fr_sense_len,
  output logic         fr_rec_valid,
  output logic [4:0]   fr_rec,
  output logic         dslot_req,
  output logic [2:0]   dslot_target,
  input  logic         dslot_valid,
  input  logic [2:0]   dslot_slot,
  input  logic [7:0]   din_cand_valid,
  input  logic [39:0]  din_cand_tag,
  input  logic [7:0]   recovery,
  output logic         din_wr_req,
  output logic [2:0]   din_wr_slot,
  output logic [7:0]   din_wr_addr,
  output logic [31:0]  din_wr_data,
  output logic         rec_sense_req,
  input  logic         rec_sense_gnt,
  input  logic [4:0]   rec_sense_id,
  output logic         rec_drop,
  output logic [4:0]   rec_drop_id,
  output logic         sense_wr_req,
  input  logic         sense_wr_gnt,
  output logic [7:0]   sense_wr_addr,
  output logic [31:0]  sense_wr_data,
  output logic         ev_crc,
  output logic         ev_discard
);

  localparam logic [1:0] CTL_FIRST  = 2'b11;
  localparam logic [1:0] CTL_MIDDLE = 2'b10;
  localparam logic [1:0] CTL_LAST   = 2'b01;

  localparam logic [1:0] KIND_XFER_RDY = 2'd0;
  localparam logic [1:0] KIND_DATA     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_NONE     = 2'd3;

  localparam logic [1:0] DATAPRES_RESPONSE = 2'd1;
  localparam logic [1:0] DATAPRES_SENSE    = 2'd2;
  localparam logic [1:0] DATAPRES_RESERVED = 2'd3;

  // Word positions counted from the descriptor
  localparam logic [8:0] POS_H0        = 9'd1;
  localparam logic [8:0] POS_H1        = 9'd2;
  localparam logic [8:0] POS_H2        = 9'd3;
  localparam logic [8:0] POS_H4        = 9'd5;
  localparam logic [8:0] POS_H5        = 9'd6;
  localparam logic [8:0] POS_PAYLOAD   = 9'd7;
  localparam logic [8:0] POS_X1        = 9'd8;
  localparam logic [8:0] POS_R2        = 9'd9;
  localparam logic [8:0] POS_XFER_CRC  = 9'd10;
  localparam logic [8:0] POS_R4        = 9'd11;
  localparam logic [8:0] POS_R5        = 9'd12;
  localparam logic [8:0] POS_RDATA     = 9'd13;
  localparam logic [8:0] POS_SENSE_END = 9'd20;
  localparam logic [8:0] POS_DATA_END  = 9'd262;
  localparam logic [8:0] POS_MAX       = 9'd263;
  localparam logic [8:0] POS_STOP      = 9'd264;

  function automatic logic [1:0] frame_kind(input logic [7:0] frame_type);
    case (frame_type)
      8'h05:   return KIND_XFER_RDY;
      8'h01:   return KIND_DATA;
      8'h07:   return KIND_RESPONSE;
      default: return KIND_NONE;
    endcase
  endfunction

  logic        in_valid;
  logic [1:0]  in_ctl;
  logic [31:0] in_word;
  logic        hold;
  logic        consume;
  logic        pause;
  logic        take;

  logic        in_frame;
  logic        orphan;
  logic [8:0]  pos;
  logic [2:0]  target;
  logic [1:0]  kind;
  logic        bad;
  logic        maybe_data;
  logic        too_long;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [15:0] tag;
  logic [31:0] offset;
  logic [31:0] length;
  logic [7:0]  status;
  logic [1:0]  datapres;
  logic [7:0]  code;
  logic [5:0]  sense_len;
  logic [8:0]  expected_end;
  logic        slot_valid;
  logic [2:0]  slot;
  logic        record_valid;
  logic [4:0]  record;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  logic        word_first;
  logic        word_middle;
  logic        word_last;
  logic        start;
  logic        body;
  logic        finish;
  logic        stray;
  logic        descriptor_ok;
  logic        length_fits;
  logic [23:0] target_address;
  logic        check_fail;
  logic        claim;
  logic        claim_pending;
  logic        record_request;
  logic        data_write;
  logic        sense_write;
  logic        crc_match;
  logic        length_match;
  logic        cut;
  logic        frame_ok;
  logic        crc_error;
  logic        discard;
  logic        fr_load;
  logic [31:0] data_length;

  // Input stage. No word is taken while a slot claim, a record request or a sense
  // write is pending or being started, and the CRC word waits in the FIFO while a
  // frame is still offered. A taken word is then always checked in the next cycle,
  // so fr_valid rises in the cycle after the CRC word is taken.
  assign hold      = word_first & in_frame & fr_valid;
  assign consume   = in_valid & ~hold;
  assign pause     = claim | claim_pending | record_request | rec_sense_req | sense_write | sense_wr_req |
                     ((rxw_data[33:32] == CTL_LAST) & fr_valid);
  assign rxw_ready = (~in_valid | ~hold) & ~pause;
  assign take      = rxw_valid & rxw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ctl   <= 2'b00;
    end else if (~in_valid | ~hold) begin
      in_valid <= take;
      in_ctl   <= rxw_data[33:32];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_word <= rxw_data[31:0];
    end
  end

  // Word classes
  assign word_first  = in_ctl == CTL_FIRST;
  assign word_middle = in_ctl == CTL_MIDDLE;
  assign word_last   = in_ctl == CTL_LAST;
  assign start       = consume & word_first;
  assign body        = consume & word_middle & in_frame;
  assign finish      = consume & in_frame & (word_last | word_first);
  assign stray       = consume & ~in_frame & (word_middle | word_last);

  // Header and payload checks
  assign descriptor_ok  = (in_word[31:28] == 4'h1) & ~in_word[27] & (in_word[23:0] == '0);
  assign target_address = target_addr[24 * target +: 24];

  // A length field in whole words, short enough to count in a 9-bit position
  assign length_fits = (in_word[1:0] == 2'b00) & (in_word[31:10] == '0);

  always_comb begin
    check_fail = 1'b0;
    case (pos)
      POS_H0:      check_fail = (frame_kind(in_word[31:24]) == KIND_NONE) | (in_word[23:0] != own_addr);
      POS_H1:      check_fail = in_word[23:0] != target_address;
      POS_H2:      check_fail = in_word[1:0] != 2'b00;
      POS_H5:      check_fail = (kind == KIND_DATA) & (in_word[1:0] != 2'b00);
      POS_PAYLOAD: check_fail = (kind == KIND_XFER_RDY) & (in_word[1:0] != 2'b00);
      POS_X1:      check_fail = (kind == KIND_XFER_RDY) & (in_word[1:0] != 2'b00);
      POS_R2:      check_fail = (kind == KIND_RESPONSE) & (in_word[9:8] == DATAPRES_RESERVED);
      POS_R4:      check_fail = (kind == KIND_RESPONSE) & (datapres == DATAPRES_SENSE) & ~length_fits;
      POS_R5:      check_fail = (kind == KIND_RESPONSE) & (datapres == DATAPRES_RESPONSE) & (~length_fits | (in_word[9:2] == '0));
      default:     check_fail = 1'b0;
    endcase
  end

  // Frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      pos          <= '0;
      target       <= '0;
      kind         <= KIND_NONE;
      bad          <= 1'b0;
      maybe_data   <= 1'b0;
      too_long     <= 1'b0;
      tag          <= '0;
      offset       <= '0;
      length       <= '0;
      status       <= '0;
      datapres     <= '0;
      code         <= '0;
      sense_len    <= '0;
      expected_end <= POS_RDATA;
    end else if (start) begin
      in_frame     <= 1'b1;
      pos          <= POS_H0;
      target       <= in_word[26:24];
      kind         <= KIND_NONE;
      bad          <= ~descriptor_ok;
      maybe_data   <= 1'b0;
      too_long     <= 1'b0;
      status       <= '0;
      datapres     <= '0;
      code         <= '0;
      sense_len    <= '0;
      expected_end <= POS_RDATA;
    end else if (finish) begin
      in_frame <= 1'b0;
    end else if (claim_pending) begin
      if (dslot_valid & (kind != KIND_DATA)) begin
        bad <= 1'b1;
      end
    end else if (body) begin
      if (pos != POS_STOP) begin
        pos <= pos + 1'b1;
      end
      if (pos >= POS_MAX) begin
        too_long <= 1'b1;
      end
      if (check_fail) begin
        bad <= 1'b1;
      end
      case (pos)
        POS_H0: begin
          kind <= frame_kind(in_word[31:24]);
        end
        POS_H4: begin
          tag        <= in_word[31:16];
          maybe_data <= din_cand_valid[target] ? (in_word[31:16] == {11'd0, din_cand_tag[5 * target +: 5]})
                                               : recovery[target];
        end
        POS_H5: begin
          offset <= in_word;
        end
        POS_PAYLOAD: begin
          if (kind == KIND_XFER_RDY) begin
            offset <= in_word;
          end
        end
        POS_X1: begin
          if (kind == KIND_XFER_RDY) begin
            length <= in_word;
          end
        end
        POS_R2: begin
          if (kind == KIND_RESPONSE) begin
            status   <= in_word[7:0];
            datapres <= in_word[9:8];
          end
        end
        POS_R4: begin
          if ((kind == KIND_RESPONSE) & (datapres == DATAPRES_SENSE)) begin
            sense_len    <= (in_word[31:5] != '0) ? 6'd32 : in_word[5:0];
            expected_end <= POS_RDATA + 9'(in_word[9:2]);
          end
        end
        POS_R5: begin
          if ((kind == KIND_RESPONSE) & (datapres == DATAPRES_RESPONSE)) begin
            expected_end <= POS_RDATA + 9'(in_word[9:2]);
          end
        end
        POS_RDATA: begin
          if ((kind == KIND_RESPONSE) & (datapres == DATAPRES_RESPONSE)) begin
            code <= in_word[7:0];
          end
        end
        default: ;
      endcase
    end
  end

  // Words outside any frame are counted once per run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan <= 1'b0;
    end else if (start) begin
      orphan <= 1'b0;
    end else if (stray) begin
      orphan <= word_middle;
    end
  end

  // CRC over header and payload
  crc32_word u_crc (
    .crc_in (crc),
    .data   (in_word),
    .crc_out(crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (start) begin
      crc <= '1;
    end else if (body) begin
      crc <= crc_next;
    end
  end

  // Data-in slot, looked up in the cycle after the header of a DATA frame has
  // passed, and taken only if one is reserved for the target. A frame that failed a
  // descriptor or header check takes it too, because the device spent the grant of
  // the descriptor's target on it. It is then offered with fr_ok = 0 to return the slot.
  // A bit error in h0 can make a DATA frame look like an unknown type or an XFER_RDY,
  // so those take the slot as well when h4 holds the tag of the target's issued read,
  // or when the target is in recovery. Such an XFER_RDY is then marked bad.
  assign claim = body & (pos == POS_H5)
               & ((kind == KIND_DATA) | (((kind == KIND_NONE) | (kind == KIND_XFER_RDY)) & maybe_data));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pending <= 1'b0;
      slot_valid    <= 1'b0;
      slot          <= '0;
    end else begin
      claim_pending <= claim;
      if (start) begin
        slot_valid <= 1'b0;
      end else if (claim_pending) begin
        slot_valid <= dslot_valid;
        slot       <= dslot_slot;
      end
    end
  end

  assign dslot_target = target;
  assign dslot_req    = claim_pending & dslot_valid;

  // Sense record, asked for once the lengths of a RESPONSE with sense data have passed
  assign record_request = body & (pos == POS_R5) & (kind == KIND_RESPONSE) & (datapres == DATAPRES_SENSE) &
                          (sense_len != '0) & ~bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_sense_req <= 1'b0;
      record_valid  <= 1'b0;
      record        <= '0;
    end else begin
      if (record_request) begin
        rec_sense_req <= 1'b1;
      end else if (rec_sense_gnt) begin
        rec_sense_req <= 1'b0;
      end
      if (rec_sense_req & rec_sense_gnt) begin
        record_valid <= 1'b1;
        record       <= rec_sense_id;
      end else if (finish) begin
        record_valid <= 1'b0;
      end
    end
  end

  // Payload writes, one register for both ports since a frame uses only one
  assign data_write  = body & (kind == KIND_DATA) & slot_valid & (pos >= POS_PAYLOAD) & (pos <= POS_DATA_END);
  assign sense_write = body & (kind == KIND_RESPONSE) & record_valid & (pos >= POS_RDATA) & (pos <= POS_SENSE_END);

  always_ff @(posedge clk) begin
    if (data_write) begin
      write_addr <= 8'(pos - POS_PAYLOAD);
      write_data <= in_word;
    end else if (sense_write) begin
      write_addr <= {record, 3'(pos - POS_RDATA)};
      write_data <= in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_wr_req   <= 1'b0;
      sense_wr_req <= 1'b0;
    end else begin
      din_wr_req <= data_write;
      if (sense_write) begin
        sense_wr_req <= 1'b1;
      end else if (sense_wr_gnt) begin
        sense_wr_req <= 1'b0;
      end
    end
  end

  assign din_wr_slot   = slot;
  assign din_wr_addr   = write_addr;
  assign din_wr_data   = write_data;
  assign sense_wr_addr = write_addr;
  assign sense_wr_data = write_data;

  // End of frame. A frame cut short by a new descriptor or by its length is a
  // discard, and its CRC is not judged.
  assign crc_match = in_word == ~crc;
  assign cut       = word_first | too_long;
  assign frame_ok  = ~cut & crc_match & ~bad & length_match;
  assign crc_error = ~cut & ~crc_match;
  assign discard   = cut | (crc_match & (bad | ~length_match));

  always_comb begin
    case (kind)
      KIND_XFER_RDY: length_match = pos == POS_XFER_CRC;
      KIND_DATA:     length_match = pos > POS_PAYLOAD;
      KIND_RESPONSE: length_match = pos == expected_end;
      default:       length_match = 1'b0;
    endcase
  end

  // A bad frame is offered only to return the data-in slot it took
  assign fr_load     = finish & (frame_ok | slot_valid);
  assign data_length = {21'b0, 9'(pos - POS_PAYLOAD), 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid    <= 1'b0;
      rec_drop    <= 1'b0;
      ev_crc      <= 1'b0;
      ev_discard  <= 1'b0;
    end else begin
      if (fr_load) begin
        fr_valid <= 1'b1;
      end else if (fr_ready) begin
        fr_valid <= 1'b0;
      end
      rec_drop   <= finish & record_valid & ~frame_ok;
      ev_crc     <= finish & crc_error;
      ev_discard <= (finish & discard) | (stray & ~orphan);
    end
  end

  assign rec_drop_id = record;

  // Offered frame
  logic fr_clk;

  clk_gate u_fr_gate (
    .clk    (clk),
    .en     (fr_load),
    .test_en(test_mode),
    .gclk   (fr_clk)
  );

  always_ff @(posedge fr_clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_kind        <= '0;
      fr_target      <= '0;
      fr_tag         <= '0;
      fr_ok          <= 1'b0;
      fr_offset      <= '0;
      fr_length      <= '0;
      fr_dslot_valid <= 1'b0;
      fr_dslot       <= '0;
      fr_status      <= '0;
      fr_datapres    <= '0;
      fr_code        <= '0;
      fr_sense_len   <= '0;
      fr_rec_valid   <= 1'b0;
      fr_rec         <= '0;
    end else begin
      fr_kind        <= kind;
      fr_target      <= target;
      fr_tag         <= tag;
      fr_ok          <= frame_ok;
      fr_offset      <= offset;
      fr_length      <= (kind == KIND_DATA) ? data_length : length;
      fr_dslot_valid <= slot_valid;
      fr_dslot       <= slot;
      fr_status      <= status;
      fr_datapres    <= datapres;
      fr_code        <= code;
      fr_sense_len   <= sense_len;
      fr_rec_valid   <= record_valid & frame_ok;
      fr_rec         <= record;
    end
  end

  // A frame that can be offered is at least eight words long, so the CRC word
  // stall above always leaves the offered frame free in time
  frame_slot_free : assert property (@(posedge clk) fr_load |-> ~fr_valid);

endmodule
