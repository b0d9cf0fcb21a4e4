`timescale 1ns/1ps
// UAS host behind the USB controller: builds IUs, parses the IN pipes, feeds data-out
package brg_usb_host_pkg;
  import brg_tb_pkg::*;
  import brg_ref_model_pkg::*;
  import brg_scoreboard_pkg::*;

  class brg_usb_host;
    brg_scoreboard sb;
    brg_ref_model refm;

    // OUT pipes as the controller holds them (16-bit bus words)
    bit [15:0] out_pipe[4][$];

    // Packet being collected on the status pipe
    bit [15:0] status_packet[$];
    realtime status_first_ns;

    // Data-in words come in halves, upper first
    bit [15:0] din_upper;
    bit din_half;

    brg_cmd dout_current;

    // Data-out bytes put into pipe 3 at the Write Ready (0 for the whole
    // length); a run puts the rest in later with push_dataout_rest
    int dout_first_bytes = 0;
    int dout_next_offset;

    // Throughput windows, in payload bytes at the pins
    longint unsigned din_bytes;
    longint unsigned dout_bytes;
    longint unsigned window_from = 0;
    longint unsigned window_to = 0;
    realtime din_from_ns;
    realtime din_to_ns;
    realtime dout_from_ns;
    realtime dout_to_ns;

    function new(brg_scoreboard board, brg_ref_model model);
      sb = board;
      refm = model;
    endfunction

    function void push_word(int pipe, bit [31:0] word);
      out_pipe[pipe].push_back(word[31:16]);
      out_pipe[pipe].push_back(word[15:0]);
    endfunction

    // Command or Task Management IU onto the command pipe
    function void send(brg_cmd c);
      refm.predict(c);
      sb.register(c);
      trace_note($sformatf("host sends %s, expects %s", c.name(), c.expect_kind.name()));
      c.sent = 1;
      if (c.tmf) begin
        push_word(0, {IU_TMF, 8'h00, c.tag});
        push_word(0, {c.tmf_function, 8'h00, c.managed_tag});
        push_word(0, {c.lun[0], c.lun[1], c.lun[2], c.lun[3]});
        push_word(0, {c.lun[4], c.lun[5], c.lun[6], c.lun[7]});
        return;
      end
      push_word(0, {IU_COMMAND, 8'h00, c.tag});
      push_word(0, {1'b0, c.task_priority, c.attr, 8'h00, c.addl_cdb, 2'b00, 8'h00});
      push_word(0, {c.lun[0], c.lun[1], c.lun[2], c.lun[3]});
      push_word(0, {c.lun[4], c.lun[5], c.lun[6], c.lun[7]});
      for (int i = 0; i < 16; i += 4) push_word(0, {c.cdb[i], c.cdb[i + 1], c.cdb[i + 2], c.cdb[i + 3]});
    endfunction

    // A word whose IU ID is neither 01h nor 05h: dropped and counted
    function void send_stray(bit [31:0] word);
      push_word(0, word);
      refm.discard_count++;
    endfunction

    // The controller popped a word from an OUT pipe
    function void out_pop(int pipe);
      if (pipe != 3) return;
      dout_bytes += 2;
      if (window_to != 0) begin
        if (dout_bytes == window_from) dout_from_ns = $realtime;
        if (dout_bytes == window_to) dout_to_ns = $realtime;
      end
    endfunction

    // pktend on the data-out pipe ends the current transfer
    function void dataout_pktend();
      sb.dataout_end();
      out_pipe[3].delete();
      dout_current = null;
    endfunction

    // A word pushed into an IN pipe
    function void in_word(int pipe, bit [15:0] word);
      if (pipe == 1) begin
        if (status_packet.size() == 0) status_first_ns = $realtime;
        status_packet.push_back(word);
        return;
      end
      if (!din_half) begin
        din_upper = word;
        din_half = 1;
        return;
      end
      din_half = 0;
      din_bytes += 4;
      if (window_to != 0) begin
        if (din_bytes == window_from) din_from_ns = $realtime;
        if (din_bytes == window_to) din_to_ns = $realtime;
      end
      sb.data_in_word({din_upper, word});
    endfunction

    // pktend on the data-in pipe, with its last word or alone
    function void data_in_pktend();
      if (din_half) return;
      sb.data_in_pktend();
    endfunction

    // A packet of an IN pipe was committed
    function void in_commit(int pipe, bit full);
      if (pipe == 1) begin
        parse_status(status_packet);
        status_packet.delete();
        return;
      end
      if (din_half) begin
        fail("data-in packet ends on half a 32-bit word");
        din_half = 0;
      end
      sb.data_in_commit(!full);
    endfunction

    // One IU per status packet, each ending with pktend on its last bus word
    function void parse_status(const ref bit [15:0] packet[$]);
      bit [31:0] w[$];
      bit [7:0] id;
      bit [15:0] tag;
      bit [7:0] sense[$];
      int length;
      brg_cmd c;
      if (packet.size() % 2 != 0) begin
        fail($sformatf("status packet of %0d bus words is not whole 32-bit words", packet.size()));
        return;
      end
      for (int i = 0; i < packet.size(); i += 2) w.push_back({packet[i], packet[i + 1]});
      id = w[0][31:24];
      tag = w[0][15:0];
      trace_note($sformatf("status IU %08h, %0d words", w[0], w.size()));
      if (w[0][23:16] != 0) fail($sformatf("IU %08h: byte 1 is not zero", w[0]));
      case (id)
        IU_SENSE: begin
          if (w.size() < 4) begin
            fail($sformatf("Sense IU of %0d words", w.size()));
            return;
          end
          length = int'(w[3][15:0]);
          if (w[1][31:16] != 0 || w[1][7:0] != 0 || w[2] != 0 || w[3][31:16] != 0)
            fail($sformatf("Sense IU tag %04h: reserved fields %08h %08h %08h", tag, w[1], w[2], w[3]));
          if (length > 32) fail($sformatf("Sense IU tag %04h: sense length %0d", tag, length));
          if (w.size() != 4 + (length + 3) / 4) begin
            fail($sformatf("Sense IU tag %04h: %0d words for %0d sense bytes (one IU per packet)", tag, w.size(), length));
            return;
          end
          for (int i = 0; i < (length + 3) / 4 * 4; i++) begin
            bit [7:0] b = w[4 + i / 4][31 - 8 * (i % 4) -: 8];
            if (i < length) sense.push_back(b);
            else if (b != 0) fail($sformatf("Sense IU tag %04h: pad byte %0d is %02h", tag, i, b));
          end
          sb.sense_iu(tag, w[1][15:8], sense, status_first_ns);
        end
        IU_RESPONSE: begin
          if (w.size() != 2) begin
            fail($sformatf("Response IU tag %04h of %0d words", tag, w.size()));
            return;
          end
          if (w[1][31:8] != 0) fail($sformatf("Response IU tag %04h: additional information %06h", tag, w[1][31:8]));
          sb.response_iu(tag, w[1][7:0]);
        end
        IU_READ_READY: begin
          if (w.size() != 1) fail($sformatf("Read Ready IU tag %04h of %0d words", tag, w.size()));
          sb.read_ready(tag);
        end
        IU_WRITE_READY: begin
          if (w.size() != 1) fail($sformatf("Write Ready IU tag %04h of %0d words", tag, w.size()));
          c = sb.write_ready(tag);
          if (c != null) begin
            c.write_ready_ns = status_first_ns;
            start_dataout(c);
          end
        end
        default: fail($sformatf("status packet starts with %08h, no IU the bridge sends", w[0]));
      endcase
    endfunction

    // The host answers a Write Ready with the command's whole length
    function void start_dataout(brg_cmd c);
      if (out_pipe[3].size() != 0) fail("data-out pipe still holds words of an ended transfer");
      out_pipe[3].delete();
      dout_current = c;
      dout_next_offset = dout_first_bytes > 0 && dout_first_bytes < c.length ? dout_first_bytes : c.length;
      for (int offset = 0; offset < dout_next_offset; offset += 4) push_word(3, data_word(c.id, offset, 1));
    endfunction

    function void push_dataout_rest();
      if (dout_current == null) return;
      for (int offset = dout_next_offset; offset < dout_current.length; offset += 4)
        push_word(3, data_word(dout_current.id, offset, 1));
      dout_next_offset = dout_current.length;
    endfunction

    // The USB side was reset: the host drops its pipes and open transfers
    function void abandon();
      out_pipe[0].delete();
      out_pipe[3].delete();
      status_packet.delete();
      din_half = 0;
      dout_current = null;
      sb.dataout_abandon();
      sb.data_in_abandon();
    endfunction
  endclass

endpackage
