`timescale 1ns/1ps
// Shared constants, utility functions and the command record of the top-level testbench
package brg_tb_pkg;

  // Sizes
  localparam int TARGETS = 8;
  localparam int SLOTS = 48;
  localparam int SAS_TAGS = 32;
  localparam int CDB_RECORDS = 16;
  localparam int RECORDS = 32;
  localparam int DIN_SLOTS = 8;
  localparam bit [15:0] TMF_TAG = 16'h0020;
  localparam bit [15:0] ITNR_TAG = 16'h0021;
  localparam bit [31:0] CHIP_ID = 32'h4252_4701;

  // Clocks and resets
  localparam real USB_NS = 10.0;
  localparam real SAS_NS = 20.0;
  localparam real PIN_RESET_NS = 6000.0;
  localparam int SOFT_RESET_CYCLES = 1024;
  localparam int WREADY_LIMIT = 9;

  // Data-in words that may reach the pins before their Read Ready, because the
  // port serves the pipes in turn (unbounded while the host holds the status
  // pipe). A Sense IU has no such allowance: it must follow the pipe 2 pktend
  // that closes its read's data.
  localparam int PIPE_SKEW_WORDS = 256;

  // First grants of other targets' reads that may go ahead of a read waiting
  // for its own: one turn of the other targets
  localparam int GRANT_PASS_LIMIT = TARGETS - 1;

  // SPI registers
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_BIST = 7'h03;
  localparam bit [6:0] REG_OWN_ADDR = 7'h04;
  localparam bit [6:0] REG_TARGET_ADDR = 7'h08;
  localparam bit [6:0] REG_CMD_COUNT = 7'h10;
  localparam bit [6:0] REG_TSF_COUNT = 7'h11;
  localparam bit [6:0] REG_CRC_COUNT = 7'h12;
  localparam bit [6:0] REG_DISCARD_COUNT = 7'h13;
  localparam bit [6:0] REG_WREADY_LATENCY = 7'h14;

  // CONTROL bits
  localparam bit [31:0] USB_RESET = 32'h1;
  localparam bit [31:0] SAS_RESET = 32'h2;
  localparam bit [31:0] CORE_RESET = 32'h4;
  localparam bit [31:0] SAS_START = 32'h8;

  // UAS information units
  localparam bit [7:0] IU_COMMAND = 8'h01;
  localparam bit [7:0] IU_SENSE = 8'h03;
  localparam bit [7:0] IU_RESPONSE = 8'h04;
  localparam bit [7:0] IU_TMF = 8'h05;
  localparam bit [7:0] IU_READ_READY = 8'h06;
  localparam bit [7:0] IU_WRITE_READY = 8'h07;

  // Task management functions and response codes
  localparam bit [7:0] TMF_ABORT_TASK = 8'h01;
  localparam bit [7:0] TMF_ABORT_TASK_SET = 8'h02;
  localparam bit [7:0] TMF_IT_NEXUS_RESET = 8'h10;
  localparam bit [7:0] RC_COMPLETE = 8'h00;
  localparam bit [7:0] RC_INVALID_IU = 8'h02;
  localparam bit [7:0] RC_NOT_SUPPORTED = 8'h04;
  localparam bit [7:0] RC_FAILED = 8'h05;
  localparam bit [7:0] RC_BAD_LUN = 8'h09;
  localparam bit [7:0] RC_OVERLAPPED_TAG = 8'h0A;

  // SCSI status
  localparam bit [7:0] ST_GOOD = 8'h00;
  localparam bit [7:0] ST_CHECK_CONDITION = 8'h02;
  localparam bit [7:0] ST_BUSY = 8'h08;
  localparam bit [7:0] ST_TASK_SET_FULL = 8'h28;

  // Opcodes the bench uses
  localparam bit [7:0] OP_TEST_UNIT_READY = 8'h00;
  localparam bit [7:0] OP_INQUIRY = 8'h12;
  localparam bit [7:0] OP_READ10 = 8'h28;
  localparam bit [7:0] OP_WRITE10 = 8'h2A;
  localparam bit [7:0] OP_SYNC_CACHE10 = 8'h35;

  // SSP frames
  localparam bit [7:0] FT_DATA = 8'h01;
  localparam bit [7:0] FT_XFER_RDY = 8'h05;
  localparam bit [7:0] FT_COMMAND = 8'h06;
  localparam bit [7:0] FT_RESPONSE = 8'h07;
  localparam bit [7:0] FT_TASK = 8'h16;
  localparam bit [3:0] DK_FRAME = 4'h1;
  localparam bit [3:0] DK_GRANT = 4'h2;
  localparam bit [3:0] DK_CLEAR = 4'h3;
  localparam bit [1:0] CTL_IDLE = 2'b00;
  localparam bit [1:0] CTL_FIRST = 2'b11;
  localparam bit [1:0] CTL_MIDDLE = 2'b10;
  localparam bit [1:0] CTL_LAST = 2'b01;
  localparam int MAX_FRAME_WORDS = 263;

  // Run settings, set once by the top
  real core_ns = 8.333;
  int unsigned seed = 1;
  int unsigned errors = 0;
  bit finishing = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= 8 && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // +trace prints every IU and frame
  bit trace;

  function automatic void trace_note(string message);
    if (trace) $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Controls of the pin-level models
  bit checks_on;
  bit usb_quiet;
  bit sas_quiet;
  bit usb_abandon;
  int usb_capacity[4] = '{0, 2048, 2048, 0};
  int usb_drain[4] = '{0, 4, 4, 0};
  bit usb_hold_out[4];
  bit usb_hold_in[4];
  int usb_open_words[4];
  realtime usb_watch_ns = -1;
  realtime usb_first_access_ns;
  realtime sas_watch_ns = -1;
  realtime sas_open_ns;
  bit sas_wait_ready;
  realtime clocks_running_ns;
  realtime core_rise_ns;
  real core_period_ns;
  int sas_tx_rdy_drop_percent;
  bit sas_tx_rdy_hold;
  bit sas_hold_paused;
  bit sas_paused_seen;
  int unsigned progress;

  // Bench random numbers, identical in every simulator
  int unsigned prng_state = 32'h1234_5678;

  function automatic void prng_seed(int unsigned value);
    prng_state = value * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (prng_state == 0) prng_state = 32'h1;
  endfunction

  function automatic int unsigned rnd();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // CRC-32, polynomial 04C11DB7h, MSB first, no reflection
  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [31:0] word);
    bit feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // CRC word of a frame: header and payload, without the descriptor
  function automatic bit [31:0] frame_crc(const ref bit [31:0] words[$], input int first, input int last);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++) crc = crc_step(crc, words[i]);
    return ~crc;
  endfunction

  // Data words carry their command and offset, so a stray word names its owner
  function automatic bit [31:0] data_word(int id, int offset, bit write);
    bit [23:0] body;
    bit [7:0] check;
    body = {id[9:0], offset[15:2]};
    check = body[23:16] ^ {body[14:8], body[15]} ^ {body[5:0], body[7:6]} ^ (write ? 8'hC3 : 8'h3C);
    return {body, check};
  endfunction

  function automatic bit data_word_ok(bit [31:0] word, bit write);
    int id;
    int offset;
    id = int'(word[31:22]);
    offset = int'(word[21:8]) * 4;
    return data_word(id, offset, write) == word;
  endfunction

  function automatic int data_word_id(bit [31:0] word);
    return int'(word[31:22]);
  endfunction

  function automatic int data_word_offset(bit [31:0] word);
    return int'(word[21:8]) * 4;
  endfunction

  function automatic bit [7:0] sense_byte(int id, int index);
    return 8'(id * 29 + index * 7 + 8'h51);
  endfunction

  // Hashed SAS addresses the bench programs
  function automatic bit [23:0] own_address();
    return 24'h5A_C3E1;
  endfunction

  function automatic bit [23:0] target_address(int target);
    return 24'(24'h31_7000 + target * 24'h01_0203 + 24'h80_0000 * (target & 1));
  endfunction

  // Opcodes that are not data-in candidates
  function automatic bit is_candidate(bit [7:0] opcode);
    case (opcode)
      8'h00, 8'h0A, 8'h2A, 8'hAA, 8'h8A, 8'h2E, 8'h8E, 8'h35,
      8'h91, 8'h41, 8'h93, 8'h1B, 8'h15, 8'h55: return 0;
      default: return 1;
    endcase
  endfunction

  typedef enum int {EXPECT_NONE, EXPECT_SENSE, EXPECT_RESPONSE} expect_e;

  // Target progress through a command
  typedef enum int {PH_NEW, PH_DATA, PH_NEXT_WINDOW, PH_RESPOND, PH_DONE} phase_e;

  // Frames the targets send that the bridge must discard
  localparam int unsigned INJ_RESP_CRC = 1 << 0;
  localparam int unsigned INJ_RESP_DEST = 1 << 1;
  localparam int unsigned INJ_RESP_SOURCE = 1 << 2;
  localparam int unsigned INJ_RESP_LENGTH = 1 << 3;
  localparam int unsigned INJ_RESP_TAG = 1 << 4;
  localparam int unsigned INJ_RESP_TYPE = 1 << 5;
  localparam int unsigned INJ_RESP_LONG = 1 << 6;
  localparam int unsigned INJ_RESP_BIG_TAG = 1 << 7;
  localparam int unsigned INJ_DATA_CRC = 1 << 8;
  localparam int unsigned INJ_DATA_OFFSET = 1 << 9;
  localparam int unsigned INJ_XFER_OFFSET = 1 << 10;
  localparam int unsigned INJ_XFER_EARLY = 1 << 11;
  localparam int unsigned INJ_XFER_CRC = 1 << 12;
  localparam int unsigned INJ_TMF_TAG = 1 << 13;
  localparam int unsigned INJ_XFER_TYPE = 1 << 14;
  localparam int unsigned INJ_DATA_SOURCE = 1 << 15;
  localparam int unsigned INJ_DATA_DESCRIPTOR = 1 << 16;
  localparam int unsigned INJ_DATA_FILL = 1 << 17;
  localparam int unsigned INJ_DATA_HEADER_CRC = 1 << 18;
  localparam int unsigned INJ_DATA_TYPE_UNKNOWN = 1 << 19;
  localparam int unsigned INJ_DATA_TYPE_XFER_RDY = 1 << 20;

  // A good frame follows its spoiled copies only after this pause, so that a
  // copy the bridge wrongly took shows at the host
  localparam real SPOIL_PAUSE_NS = 4000.0;

  // The bench's copy of the address registers
  bit [23:0] own_addr_reg;
  bit [23:0] target_addr_reg[TARGETS];

  // One Command or Task Management IU, what the target will do with it,
  // what the reference model predicts and what the bench saw.
  class brg_cmd;
    static int next_id = 1;

    // Request
    int id;
    bit tmf;
    bit [15:0] tag;
    int target;
    bit [7:0] lun[8];
    bit [2:0] attr;
    bit [3:0] task_priority;
    bit [5:0] addl_cdb;
    bit [7:0] cdb[16];
    bit [7:0] tmf_function;
    bit [15:0] managed_tag;
    int length;
    bit write;
    bit candidate;

    // Target plan
    int data_bytes;
    int frame_bytes = 1024;
    int windows[$];
    real first_delay_ns = 200.0;
    real window_delay_ns = 100.0;
    real response_delay_ns = 100.0;
    bit [7:0] status;
    bit [1:0] datapres;
    bit [7:0] sense[$];
    bit [7:0] response_code;
    bit hold;
    bit [7:0] abort_code;
    bit abort_hold;
    bit stale_after_abort;
    bit abort_race;
    int unsigned inject;
    int inject_frame;
    int bad_responses[$];
    int pause_response_at = -1;
    int pause_data_at = -1;
    int throttle_at = -1;
    bit respond_before_data;

    // Prediction
    expect_e expect_kind = EXPECT_NONE;
    bit [7:0] exp_status;
    bit [7:0] exp_sense[$];
    bit [7:0] exp_code;
    int exp_in_bytes;
    bit exp_slot;
    bit exp_waiting;
    bit exp_read;
    bit accepted;
    bit abort_waiting;
    brg_cmd managed;
    bit aborted;
    bit killed;
    realtime kill_ns;
    real kill_grace_ns;
    bit may_complete;

    // Observation
    bit sent;
    bit issued;
    int sas_tag = -1;
    realtime issued_ns;
    bit responded;
    bit done;
    bit read_ready;
    bit write_ready;
    realtime write_ready_ns;
    realtime first_xfer_ns;
    int in_bytes;
    bit in_closed;
    int in_bytes_at_sense = -1;
    realtime in_pktend_ns;
    bit status_held;
    bit out_ended;
    int out_received;
    bit task_seen;

    // Target progress
    phase_e phase;
    realtime due_ns;
    int window;
    int window_base;
    int window_got;
    int frames_in;
    int frames_out;

    function new();
      id = next_id;
      next_id++;
      if (id > 1023) fail("more than 1023 commands in one run");
    endfunction

    function void set_lun(int target_number);
      foreach (lun[i]) lun[i] = 0;
      lun[1] = 8'(target_number);
    endfunction

    function void build_cdb(bit [7:0] opcode);
      foreach (cdb[i]) cdb[i] = 0;
      cdb[0] = opcode;
      cdb[2] = 8'(id >> 24);
      cdb[3] = 8'(id >> 16);
      cdb[4] = 8'(id >> 8);
      cdb[5] = 8'(id);
      cdb[7] = 8'(length >> 17);
      cdb[8] = 8'(length >> 9);
      for (int i = 9; i < 16; i++) cdb[i] = 8'(id * 13 + i * 41);
      candidate = is_candidate(opcode);
    endfunction

    function string name();
      if (tmf) return $sformatf("TMF#%0d tag %04h fn %02h managed %04h", id, tag, tmf_function, managed_tag);
      return $sformatf("cmd#%0d tag %04h t%0d op %02h len %0d", id, tag, target, cdb[0], length);
    endfunction
  endclass

  // One frame or control item on the SAS receive side
  class brg_sas_frame;
    int target;
    bit [7:0] frame_type;
    bit [15:0] tag;
    bit [31:0] words[$];
    bit [1:0] ctls[$];
    brg_cmd cmd;
    bit use_grant;
    bit injected;
    bit first_window;
    brg_cmd ends;
    realtime not_before_ns;
    int index;
    int pause_at = -1;
    bit spans_clear;
    bit unbacked;
  endclass

  // Control codes of every word of an item
  function automatic void seal(brg_sas_frame f);
    f.ctls.delete();
    foreach (f.words[i]) begin
      if (i == 0) f.ctls.push_back(CTL_FIRST);
      else if (i == f.words.size() - 1) f.ctls.push_back(CTL_LAST);
      else f.ctls.push_back(CTL_MIDDLE);
    end
  endfunction

  // Descriptor, header, payload and CRC of a frame from target t
  function automatic brg_sas_frame build_frame(int t, bit [7:0] frame_type, bit [15:0] tag,
                                               bit [31:0] offset, const ref bit [31:0] payload[$]);
    brg_sas_frame f = new();
    f.target = t;
    f.frame_type = frame_type;
    f.tag = tag;
    f.words.push_back({DK_FRAME, 1'b0, 3'(t), 24'h0});
    f.words.push_back({frame_type, own_addr_reg});
    f.words.push_back({8'h00, target_address(t)});
    f.words.push_back(32'h0);
    f.words.push_back(32'h0);
    f.words.push_back({tag, 16'(16'hA000 + t)});
    f.words.push_back(offset);
    foreach (payload[i]) f.words.push_back(payload[i]);
    f.words.push_back(frame_crc(f.words, 1, f.words.size() - 1));
    seal(f);
    return f;
  endfunction

  // Recompute the CRC after an edit (for frames that must fail on another check)
  function automatic void recrc(brg_sas_frame f);
    int last = f.words.size() - 1;
    f.words[last] = frame_crc(f.words, 1, last - 1);
  endfunction

  // Command IU: read of data_bytes from the target
  function automatic brg_cmd new_read(bit [15:0] tag, int target, int length, int data_bytes = -1);
    brg_cmd c = new();
    c.tag = tag;
    c.target = target;
    c.set_lun(target);
    c.length = length;
    c.data_bytes = data_bytes < 0 ? length : data_bytes;
    c.build_cdb(OP_READ10);
    return c;
  endfunction

  // Command IU: write, asked for in windows (one window of the whole length if none)
  function automatic brg_cmd new_write(bit [15:0] tag, int target, int length, int window = 0);
    brg_cmd c = new();
    int left;
    c.tag = tag;
    c.target = target;
    c.set_lun(target);
    c.length = length;
    c.write = 1;
    c.build_cdb(OP_WRITE10);
    left = length;
    if (window <= 0) window = length;
    while (left > 0) begin
      c.windows.push_back(left < window ? left : window);
      left -= window;
    end
    c.data_bytes = length;
    return c;
  endfunction

  // Command IU without data
  function automatic brg_cmd new_nodata(bit [15:0] tag, int target, bit [7:0] opcode = OP_TEST_UNIT_READY);
    brg_cmd c = new();
    c.tag = tag;
    c.target = target;
    c.set_lun(target);
    c.length = 0;
    c.build_cdb(opcode);
    return c;
  endfunction

  // Task Management IU
  function automatic brg_cmd new_tmf(bit [15:0] tag, int target, bit [7:0] function_code, bit [15:0] managed_tag);
    brg_cmd c = new();
    c.tmf = 1;
    c.tag = tag;
    c.target = target;
    c.set_lun(target);
    c.tmf_function = function_code;
    c.managed_tag = managed_tag;
    return c;
  endfunction

  // Sense data of a given length, in the bench pattern
  function automatic void give_sense(brg_cmd c, bit [7:0] status, int bytes);
    c.status = status;
    c.datapres = 2;
    c.sense.delete();
    for (int i = 0; i < bytes; i++) c.sense.push_back(sense_byte(c.id, i));
  endfunction

endpackage
