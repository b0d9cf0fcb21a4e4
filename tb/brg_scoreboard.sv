`timescale 1ns/1ps
// Host-side outcomes against the reference model's predictions
package brg_scoreboard_pkg;
  import brg_tb_pkg::*;
  import brg_ref_model_pkg::*;

  class brg_scoreboard;
    brg_ref_model refm;
    brg_cmd all[$];
    brg_cmd by_id[int];
    brg_cmd pending[$];
    brg_cmd ready_order[$];
    brg_cmd data_order[$];
    int ready_index;
    int data_index;
    brg_cmd din_current;
    brg_cmd dout_current;

    function new(brg_ref_model model);
      refm = model;
    endfunction

    function void register(brg_cmd c);
      all.push_back(c);
      by_id[c.id] = c;
      pending.push_back(c);
    endfunction

    function void retire(brg_cmd c);
      foreach (pending[i]) begin
        if (pending[i] == c) begin
          pending.delete(i);
          break;
        end
      end
    endfunction

    function bit late(brg_cmd c);
      return c.killed && $realtime > c.kill_ns + c.kill_grace_ns;
    endfunction

    // Commands the host still waits on, by UAS tag
    function brg_cmd find_command(bit [15:0] tag);
      foreach (pending[i]) if (!pending[i].tmf && pending[i].tag == tag && pending[i].expect_kind == EXPECT_SENSE) return pending[i];
      foreach (pending[i]) if (!pending[i].tmf && pending[i].tag == tag && pending[i].may_complete) return pending[i];
      foreach (pending[i]) if (!pending[i].tmf && pending[i].tag == tag && pending[i].accepted) return pending[i];
      return null;
    endfunction

    function brg_cmd find_response(bit [15:0] tag);
      foreach (pending[i]) if (pending[i].tag == tag && pending[i].expect_kind == EXPECT_RESPONSE) return pending[i];
      foreach (pending[i]) if (pending[i].tag == tag && pending[i].tmf && pending[i].may_complete) return pending[i];
      return null;
    endfunction

    // Sense IU
    function void sense_iu(bit [15:0] tag, bit [7:0] status, bit [7:0] sense[$], realtime first_ns);
      brg_cmd c = find_command(tag);
      if (c == null) begin
        fail($sformatf("Sense IU with tag %04h (status %02h) matches no open command", tag, status));
        return;
      end
      if (c.expect_kind != EXPECT_SENSE && !c.may_complete) begin
        fail($sformatf("Sense IU for %s, which was %s", c.name(), c.aborted ? string'("aborted") : string'("ended by a reset")));
        return;
      end
      if (late(c)) fail($sformatf("Sense IU for %s %0.1f ns after the reset that ended it", c.name(), $realtime - c.kill_ns));
      if (status != c.exp_status) fail($sformatf("%s: status %02h, expected %02h", c.name(), status, c.exp_status));
      if (sense.size() != c.exp_sense.size())
        fail($sformatf("%s: %0d sense bytes, expected %0d", c.name(), sense.size(), c.exp_sense.size()));
      else
        foreach (sense[i])
          if (sense[i] != c.exp_sense[i]) begin
            fail($sformatf("%s: sense byte %0d is %02h, expected %02h", c.name(), i, sense[i], c.exp_sense[i]));
            break;
          end
      if (c.candidate) c.in_bytes_at_sense = c.in_bytes;
      if (c.candidate && c.accepted && c.exp_in_bytes > 0 && !c.killed && !c.aborted) begin
        if (c.in_bytes != c.exp_in_bytes)
          fail($sformatf("Sense IU of %s after %0d of its %0d data-in bytes", c.name(), c.in_bytes, c.exp_in_bytes));
        else if (c.in_pktend_ns == 0 || c.in_pktend_ns >= first_ns)
          fail($sformatf("Sense IU of %s started before the pktend that closes its data-in", c.name()));
      end
      finish(c);
    endfunction

    // Response IU
    function void response_iu(bit [15:0] tag, bit [7:0] code);
      brg_cmd c = find_response(tag);
      if (c == null) begin
        fail($sformatf("Response IU with tag %04h (code %02h) matches no open IU", tag, code));
        return;
      end
      if (late(c)) fail($sformatf("Response IU for %s after the reset that ended it", c.name()));
      // An abort that met its command's issue: freed as never issued unless the drive saw the TASK frame
      if (c.managed != null && c.managed.abort_race && !c.managed.task_seen) c.exp_code = RC_COMPLETE;
      if (code != c.exp_code) fail($sformatf("%s: response code %02h, expected %02h", c.name(), code, c.exp_code));
      if (c.managed != null && c.managed.aborted && c.managed.done)
        fail($sformatf("%s got a Sense IU although %s aborted it", c.managed.name(), c.name()));
      finish(c);
    endfunction

    function void finish(brg_cmd c);
      c.done = 1;
      retire(c);
      refm.completed(c);
    endfunction

    // Read Ready: the data-in pipe is bound to the command
    function void read_ready(bit [15:0] tag);
      brg_cmd c = find_command(tag);
      if (c == null || !c.candidate || !c.accepted) begin
        fail($sformatf("Read Ready with tag %04h matches no open read", tag));
        return;
      end
      if (late(c)) fail($sformatf("Read Ready for %s after the reset that ended it", c.name()));
      if (c.read_ready) fail($sformatf("second Read Ready for %s", c.name()));
      if (c.data_bytes == 0) fail($sformatf("Read Ready for %s, whose target sent no data", c.name()));
      c.read_ready = 1;
      ready_order.push_back(c);
      match_orders();
    endfunction

    // Write Ready: the data-out pipe is bound to the command
    function brg_cmd write_ready(bit [15:0] tag);
      brg_cmd c = find_command(tag);
      if (c == null || !c.write || !c.accepted) begin
        fail($sformatf("Write Ready with tag %04h matches no open write", tag));
        return null;
      end
      if (late(c)) fail($sformatf("Write Ready for %s after the reset that ended it", c.name()));
      if (c.write_ready) fail($sformatf("second Write Ready for %s", c.name()));
      if (c.first_xfer_ns == 0) fail($sformatf("Write Ready for %s before its target sent XFER_RDY", c.name()));
      if (dout_current != null && !dout_current.out_ended)
        fail($sformatf("Write Ready for %s while the data-out transfer of %s is still open", c.name(), dout_current.name()));
      c.write_ready = 1;
      c.write_ready_ns = $realtime;
      dout_current = c;
      return c;
    endfunction

    // pktend on the data-out pipe ends the open transfer; with none open it
    // could end the next one that the host starts
    function void dataout_end();
      if (dout_current == null || dout_current.out_ended) begin
        fail("pktend on the data-out pipe with no data-out transfer open");
        return;
      end
      dout_current.out_ended = 1;
    endfunction

    // The host gave up its data-out transfer (reset of the USB side)
    function void dataout_abandon();
      if (dout_current != null) dout_current.out_ended = 1;
    endfunction

    // Read Ready order and data-in order must agree
    function void match_orders();
      while (ready_index < ready_order.size() && data_index < data_order.size()) begin
        if (ready_order[ready_index] == data_order[data_index]) begin
          ready_index++;
          data_index++;
        end
        else if ((ready_order[ready_index].killed || ready_order[ready_index].aborted) && ready_order[ready_index].in_bytes == 0)
          ready_index++;
        else begin
          fail($sformatf("data-in of %s arrived while the Read Ready order names %s",
                         data_order[data_index].name(), ready_order[ready_index].name()));
          data_index++;
          ready_index++;
        end
      end
    endfunction

    function void end_portion(brg_cmd p);
      if (p.killed) return;
      if (!p.in_closed) fail($sformatf("data-in of %s was not committed before the next read's data", p.name()));
      if (!p.aborted && p.in_bytes != p.exp_in_bytes)
        fail($sformatf("data-in of %s stopped at %0d bytes, expected %0d", p.name(), p.in_bytes, p.exp_in_bytes));
    endfunction

    // One 32-bit word pushed into the data-in pipe
    function void data_in_word(bit [31:0] word);
      brg_cmd c;
      int offset;
      if (!data_word_ok(word, 0)) begin
        fail($sformatf("data-in word %08h is not read data", word));
        return;
      end
      if (!by_id.exists(data_word_id(word))) begin
        fail($sformatf("data-in word %08h names no command", word));
        return;
      end
      c = by_id[data_word_id(word)];
      offset = data_word_offset(word);
      if (c.tmf || !c.candidate) begin
        fail($sformatf("data-in word %08h belongs to %s, which is no read", word, c.name()));
        return;
      end
      if (c != din_current) begin
        if (din_current != null) end_portion(din_current);
        if (c.in_bytes != 0) fail($sformatf("data-in of %s resumes after another read's data", c.name()));
        din_current = c;
        data_order.push_back(c);
        match_orders();
      end
      if (offset != c.in_bytes)
        fail($sformatf("data-in of %s: word of offset %0d where offset %0d was due", c.name(), offset, c.in_bytes));
      c.in_bytes += 4;
      c.in_closed = 0;
      c.in_pktend_ns = 0;
      if (c.throttle_at >= 0 && c.in_bytes >= c.throttle_at) begin
        usb_hold_in[2] = 1;
        c.throttle_at = -1;
      end
      if (c.in_bytes > c.data_bytes) fail($sformatf("data-in of %s exceeds the %0d bytes its target sent", c.name(), c.data_bytes));
      if (c.aborted && c.done && !c.may_complete) fail($sformatf("data-in of %s after its abort completed", c.name()));
      if (late(c)) fail($sformatf("data-in of %s after the reset that ended it", c.name()));
      if (c.in_bytes_at_sense >= 0 && !c.killed && !c.aborted)
        fail($sformatf("data-in of %s continues after its Sense IU", c.name()));
      if (usb_hold_in[1]) c.status_held = 1;
      if (!c.read_ready && !c.status_held && c.in_bytes / 2 > PIPE_SKEW_WORDS)
        fail($sformatf("data-in of %s reached %0d bytes before its Read Ready", c.name(), c.in_bytes));
    endfunction

    // A data-in packet was committed (full, or short by pktend)
    function void data_in_commit(bit short_packet);
      if (din_current == null) return;
      if (short_packet && !din_current.killed && !din_current.aborted && din_current.in_bytes < din_current.data_bytes)
        fail($sformatf("short packet inside the data-in of %s at %0d of %0d bytes", din_current.name(), din_current.in_bytes,
                       din_current.data_bytes));
      din_current.in_closed = 1;
    endfunction

    // pktend on pipe 2 closes the data-in of the read whose words came last
    function void data_in_pktend();
      if (din_current != null) din_current.in_pktend_ns = $realtime;
    endfunction

    // The host dropped what it had of the data-in pipe (reset of the USB side)
    function void data_in_abandon();
      if (din_current != null) din_current.in_closed = 1;
      din_current = null;
    endfunction

    // Everything the host sent has reached its outcome
    function void final_check();
      int asked;
      foreach (all[i]) begin
        brg_cmd c = all[i];
        if (!c.sent) continue;
        if (c.expect_kind != EXPECT_NONE && !c.done) begin
          fail($sformatf("%s: no %s IU", c.name(), c.expect_kind == EXPECT_SENSE ? string'("Sense") : string'("Response")));
          continue;
        end
        if (c.tmf || !c.accepted) continue;
        if (c.aborted) begin
          if (c.write_ready && !c.out_ended) fail($sformatf("data-out transfer of aborted %s never ended", c.name()));
          if (c.in_bytes > 0 && !c.in_closed) fail($sformatf("data-in of aborted %s never committed", c.name()));
          continue;
        end
        if (c.killed || !c.done) continue;
        if (c.candidate) begin
          if (c.in_bytes != c.exp_in_bytes)
            fail($sformatf("%s: %0d data-in bytes, expected %0d", c.name(), c.in_bytes, c.exp_in_bytes));
          if (c.exp_in_bytes > 0 && !c.in_closed) fail($sformatf("%s: last data-in packet never committed", c.name()));
          if (c.read_ready != (c.exp_in_bytes > 0)) fail($sformatf("%s: Read Ready %0s", c.name(), c.read_ready ? string'("without data") : string'("missing")));
        end
        if (c.write) begin
          asked = 0;
          foreach (c.windows[k]) asked += c.windows[k];
          if (c.respond_before_data) asked = 0;
          if (c.issued && c.out_received != asked)
            fail($sformatf("%s: target took %0d data-out bytes, asked for %0d", c.name(), c.out_received, asked));
          if (c.write_ready && !c.out_ended) fail($sformatf("%s: data-out transfer never ended", c.name()));
          if (!c.write_ready && asked > 0 && c.issued) fail($sformatf("%s: no Write Ready", c.name()));
        end
      end
    endfunction

    function int open_count();
      int n = 0;
      foreach (pending[i]) if (pending[i].expect_kind != EXPECT_NONE) n++;
      return n;
    endfunction

    function void list_open();
      foreach (pending[i])
        if (pending[i].expect_kind != EXPECT_NONE)
          $display("  open: %s issued %0d sas tag %0d phase %0d in %0d/%0d out %0d", pending[i].name(), pending[i].issued,
                   pending[i].sas_tag, pending[i].phase, pending[i].in_bytes, pending[i].exp_in_bytes, pending[i].out_received);
    endfunction
  endclass

endpackage
