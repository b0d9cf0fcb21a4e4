`timescale 1ns/1ps
// One SAS target behind the link-layer device
package brg_sas_target_pkg;
  import brg_tb_pkg::*;
  import brg_ref_model_pkg::*;
  import brg_scoreboard_pkg::*;

  // A frame that ends this close before a CLEAR, and after the RESPONSE that
  // ended the read or recovery, may reach the bridge after the bridge sent that
  // CLEAR, so it still counts as a cause for the next one
  localparam real DISCARD_HOLD_NS = 2000.0;

  class brg_sas_target;
    int index;
    brg_scoreboard sb;
    brg_ref_model refm;

    brg_cmd live[int];
    brg_sas_frame queue[$];
    int grants;
    int grant_total;
    realtime grant_ns;
    bit grant_wanted;
    int grants_passed;
    brg_cmd read_live;
    bit read_ended;

    // Nexus recovery after a reset of the bridge. With hold_recovery the target
    // keeps back its RESPONSE to the I_T NEXUS RESET until release_recovery.
    bit recovery_needed;
    bit hold_recovery;
    bit recovery_reply_held;
    bit clear_seen;
    realtime clear_ns;
    realtime recovered_ns;
    realtime reset_ns;
    real command_grace_ns;

    // Grants that no reserved slot backs. A frame that takes a slot without a
    // grant of its own, or on a grant from before the last CLEAR, leaves the
    // device one grant ahead of the bridge, and only a CLEAR drops it. The
    // bridge must send that CLEAR at the end of the read or recovery
    // (ended_what) before the next COMMAND frame to this target.
    int unreserved;
    bit recovering;
    bit end_seen;
    bit command_since_end;
    string ended_what;
    string command_what;

    // Frames since the last CLEAR that the bridge may have discarded after
    // they took a slot of this target, a cause for the CLEAR at the end of
    // the read or recovery
    bit discard_since_clear;
    realtime discard_ns;
    realtime end_ns;

    // Aborted commands whose TASK response is withheld
    brg_cmd held_aborts[$];
    brg_cmd recent[int];

    function new(int number, brg_scoreboard board, brg_ref_model model);
      index = number;
      sb = board;
      refm = model;
    endfunction

    // The next frame this target sends. A DATA frame waits for a grant, and
    // frames of its other commands may pass it; a command's own frames, and
    // task management responses, keep their order.
    function int ready_frame(realtime now);
      brg_cmd blocked[$];
      foreach (queue[i]) begin
        brg_sas_frame f = queue[i];
        bit held = 0;
        foreach (blocked[k]) if (blocked[k] == f.cmd) held = 1;
        if (f.cmd == null && blocked.size() != 0) return -1;
        if (held) continue;
        if ((f.use_grant && grants == 0) || f.not_before_ns > now) begin
          if (f.cmd == null) return -1;
          blocked.push_back(f.cmd);
          continue;
        end
        return i;
      end
      return -1;
    endfunction

    function void put(brg_sas_frame f, brg_cmd c);
      f.cmd = c;
      queue.push_back(f);
    endfunction

    // A copy of f that the bridge must discard
    function brg_sas_frame spoil(brg_sas_frame f, int unsigned how);
      brg_sas_frame s = new();
      s.target = f.target;
      s.frame_type = f.frame_type;
      s.tag = f.tag;
      s.words = f.words;
      s.use_grant = f.use_grant;
      s.injected = 1;
      // A copy that were taken would show: another status, window or data
      case (f.frame_type)
        FT_RESPONSE: s.words[9][7:0] = ST_BUSY;
        FT_XFER_RDY: s.words[8] -= 32'd4;
        FT_DATA: for (int i = 7; i < s.words.size() - 1; i++) s.words[i] = ~s.words[i];
        default: ;
      endcase
      case (how)
        INJ_RESP_CRC, INJ_DATA_CRC, INJ_XFER_CRC: s.words[s.words.size() - 1] ^= 32'h0000_0100;
        INJ_RESP_DEST: s.words[1] ^= 32'h0000_0040;
        INJ_RESP_SOURCE: s.words[2] ^= 32'h0001_0000;
        INJ_RESP_TAG: for (int t = SAS_TAGS - 1; t >= 0; t--)
          if (!live.exists(t)) begin
            s.words[5][31:16] = 16'(t);
            break;
          end
        INJ_RESP_BIG_TAG: s.words[5][31:16] = 16'h0022;
        INJ_TMF_TAG: s.words[5][31:16] = TMF_TAG;
        INJ_RESP_TYPE, INJ_XFER_TYPE: s.words[1][31:24] = 8'h02;
        INJ_DATA_OFFSET: s.words[6] += 32'd1024;
        INJ_RESP_LENGTH: begin
          s.words[11] = 32'd18;
        end
        INJ_DATA_SOURCE: s.words[2] = {8'h00, target_address((f.target + 1) % TARGETS)};
        INJ_DATA_DESCRIPTOR: s.words[0][0] = 1'b1;
        INJ_DATA_FILL: s.words[3][1:0] = 2'd2;
        INJ_DATA_HEADER_CRC: s.words[1] ^= 32'h0000_0010;
        INJ_DATA_TYPE_UNKNOWN: s.words[1] ^= 32'h0200_0000;
        INJ_DATA_TYPE_XFER_RDY: s.words[1] ^= 32'h0400_0000;
        INJ_RESP_LONG: begin
          bit [31:0] crc = s.words.pop_back();
          repeat (252) s.words.push_back(32'h0);
          s.words.push_back(crc);
        end
        default: ;
      endcase
      if (how inside {INJ_RESP_CRC, INJ_DATA_CRC, INJ_XFER_CRC, INJ_DATA_HEADER_CRC, INJ_DATA_TYPE_UNKNOWN,
                      INJ_DATA_TYPE_XFER_RDY})
        refm.crc_count++;
      else begin
        recrc(s);
        refm.discard_count++;
      end
      seal(s);
      return s;
    endfunction

    // Spoiled copies first, then the frame itself
    function void put_with_injections(brg_sas_frame f, brg_cmd c, int unsigned kinds);
      bit spoiled = 0;
      for (int k = 0; k < 32; k++)
        if (kinds & c.inject & (32'h1 << k)) begin
          put(spoil(f, 32'h1 << k), c);
          spoiled = 1;
        end
      if (spoiled && f.frame_type != FT_DATA) f.not_before_ns = $realtime + SPOIL_PAUSE_NS;
      put(f, c);
    endfunction

    function brg_sas_frame response_frame(bit [15:0] tag, bit [7:0] status, bit [1:0] datapres,
                                          const ref bit [7:0] data[$], input bit [7:0] code);
      bit [31:0] payload[$];
      int sense_bytes;
      sense_bytes = datapres == 2 ? data.size() : 0;
      payload.push_back(32'h0);
      payload.push_back(32'h0);
      payload.push_back({16'h0000, 6'b0, datapres, status});
      payload.push_back(32'h0);
      payload.push_back(32'(sense_bytes));
      payload.push_back(datapres == 1 ? 32'd4 : 32'd0);
      if (datapres == 1) payload.push_back({24'h0, code});
      for (int i = 0; i < sense_bytes; i += 4) begin
        bit [31:0] w = 0;
        for (int k = 0; k < 4; k++) if (i + k < sense_bytes) w[31 - 8 * k -: 8] = data[i + k];
        payload.push_back(w);
      end
      return build_frame(index, FT_RESPONSE, tag, 32'h0, payload);
    endfunction

    function void task_response(bit [7:0] code, bit [15:0] tag = TMF_TAG);
      bit [7:0] none[$];
      put(response_frame(tag, ST_GOOD, 2'd1, none, code), null);
    endfunction

    function void abort_response(brg_cmd m);
      task_response(m.abort_code);
      queue[queue.size() - 1].ends = m;
    endfunction

    // COMMAND frame
    function void on_command(int sas_tag, bit [2:0] attr, bit [7:0] cdb[16], realtime now);
      int id;
      brg_cmd c;
      id = {cdb[2], cdb[3], cdb[4], cdb[5]};
      if (!sb.by_id.exists(id)) begin
        fail($sformatf("target %0d: COMMAND with a CDB the host never sent (%02h ... id %0d)", index, cdb[0], id));
        return;
      end
      c = sb.by_id[id];
      if (recovery_needed && now > reset_ns + command_grace_ns)
        fail($sformatf("target %0d: COMMAND of %s before the I_T NEXUS RESET that follows a reset", index, c.name()));
      if (recovery_reply_held)
        fail($sformatf("target %0d: COMMAND of %s before its recovery ended", index, c.name()));
      if (c.target != index) fail($sformatf("%s reached target %0d", c.name(), index));
      if (c.issued) fail($sformatf("second COMMAND frame for %s", c.name()));
      if (!c.accepted) fail($sformatf("COMMAND frame for %s, which the bridge should have refused", c.name()));
      if (c.abort_waiting) fail($sformatf("COMMAND frame for %s, aborted while it waited", c.name()));
      foreach (cdb[i])
        if (cdb[i] != c.cdb[i]) begin
          fail($sformatf("%s: CDB byte %0d is %02h, sent %02h", c.name(), i, cdb[i], c.cdb[i]));
          break;
        end
      if (attr != c.attr) fail($sformatf("%s: task attribute %0d, sent %0d", c.name(), attr, c.attr));
      if (sas_tag > 31) fail($sformatf("%s: SAS tag %0d", c.name(), sas_tag));
      if (live.exists(sas_tag)) fail($sformatf("%s: SAS tag %0d still open for %s", c.name(), sas_tag, live[sas_tag].name()));
      if (c.candidate && read_live != null)
        fail($sformatf("%s issued while %s holds target %0d", c.name(), read_live.name(), index));
      if (read_live == null && read_ended && grants > 0)
        fail($sformatf("target %0d: COMMAND of %s while %0d grants of an ended read are not cleared", index, c.name(), grants));
      if (end_seen) begin
        command_since_end = 1;
        command_what = c.name();
      end
      c.issued = 1;
      c.sas_tag = sas_tag;
      c.issued_ns = now;
      c.phase = PH_NEW;
      c.due_ns = now + c.first_delay_ns;
      refm.issued(c);
      live[sas_tag] = c;
      if (c.candidate) begin
        read_live = c;
        read_ended = 0;
        grant_wanted = 1;
        grants_passed = 0;
      end
    endfunction

    // TASK frame
    function void on_task(int tag, bit [7:0] function_code, int managed, realtime now);
      brg_cmd m;
      if (function_code == TMF_IT_NEXUS_RESET ? tag != ITNR_TAG : tag != TMF_TAG)
        fail($sformatf("target %0d: TASK frame of function %02h with tag %0d", index, function_code, tag));
      case (function_code)
        TMF_ABORT_TASK: begin
          if (!live.exists(managed)) begin
            if (recent.exists(managed) && recent[managed].may_complete) begin
              task_response(RC_COMPLETE);
              return;
            end
            fail($sformatf("target %0d: ABORT TASK for SAS tag %0d, which is not open", index, managed));
            return;
          end
          m = live[managed];
          if (!m.aborted) fail($sformatf("ABORT TASK for %s, which the host did not abort", m.name()));
          m.task_seen = 1;
          drop(m);
          if (m.stale_after_abort) begin
            bit [7:0] none[$];
            brg_sas_frame stale = response_frame(16'(m.sas_tag), ST_GOOD, 2'd0, none, 8'h0);
            stale.injected = 1;
            refm.discard_count++;
            put(stale, null);
          end
          if (m.abort_hold) held_aborts.push_back(m);
          else abort_response(m);
        end
        TMF_IT_NEXUS_RESET: begin
          if (!recovery_needed) fail($sformatf("target %0d: I_T NEXUS RESET without a reset", index));
          if (!clear_seen) fail($sformatf("target %0d: I_T NEXUS RESET before CLEAR", index));
          foreach (live[k]) live[k].phase = PH_DONE;
          live.delete();
          queue.delete();
          held_aborts.delete();
          read_live = null;
          read_ended = 0;
          recovery_needed = 0;
          recovered_ns = now;
          if (hold_recovery) recovery_reply_held = 1;
          else task_response(RC_COMPLETE, ITNR_TAG);
        end
        default: fail($sformatf("target %0d: TASK frame with function %02h", index, function_code));
      endcase
    endfunction

    // An aborted command leaves the target
    function void drop(brg_cmd m);
      for (int i = queue.size() - 1; i >= 0; i--) if (queue[i].cmd == m) queue.delete(i);
      live.delete(m.sas_tag);
      m.phase = PH_DONE;
    endfunction

    function void release_recovery();
      hold_recovery = 0;
      if (!recovery_reply_held) return;
      recovery_reply_held = 0;
      task_response(RC_COMPLETE, ITNR_TAG);
    endfunction

    function void release_abort();
      brg_cmd m;
      if (held_aborts.size() == 0) return;
      m = held_aborts.pop_front();
      abort_response(m);
    endfunction

    // DATA frame of a write
    function void on_data(int tag, int offset, const ref bit [31:0] payload[$], input realtime now);
      brg_cmd c;
      int words;
      int window_end;
      if (!live.exists(tag)) begin
        fail($sformatf("target %0d: DATA frame for SAS tag %0d, which is not open", index, tag));
        return;
      end
      c = live[tag];
      words = payload.size();
      if (!c.write) begin
        fail($sformatf("DATA frame to the target for %s, which is no write", c.name()));
        return;
      end
      if (c.phase != PH_DATA) begin
        fail($sformatf("%s: DATA frame at offset %0d outside a requested window", c.name(), offset));
        return;
      end
      window_end = c.window_base + c.windows[c.window];
      if (offset != c.window_base + c.window_got)
        fail($sformatf("%s: DATA frame at offset %0d, expected %0d", c.name(), offset, c.window_base + c.window_got));
      if (words < 1 || words > 256) fail($sformatf("%s: DATA frame of %0d words", c.name(), words));
      if (offset + 4 * words > window_end)
        fail($sformatf("%s: DATA frame %0d..%0d crosses the window end %0d", c.name(), offset, offset + 4 * words, window_end));
      foreach (payload[i])
        if (payload[i] != data_word(c.id, offset + 4 * i, 1)) begin
          fail($sformatf("%s: data-out word at offset %0d is %08h, expected %08h", c.name(), offset + 4 * i, payload[i],
                         data_word(c.id, offset + 4 * i, 1)));
          break;
        end
      c.window_got += 4 * words;
      c.out_received += 4 * words;
      c.frames_in++;
      if ((c.inject & INJ_XFER_EARLY) && c.window == 0 && c.frames_in == 1 && c.windows.size() > 1) begin
        bit [31:0] payload_early[$];
        brg_sas_frame early;
        payload_early.push_back(32'(window_end));
        payload_early.push_back(32'(c.windows[1] - 4));
        payload_early.push_back(32'h0);
        early = build_frame(index, FT_XFER_RDY, 16'(c.sas_tag), 32'h0, payload_early);
        early.injected = 1;
        refm.discard_count++;
        put(early, c);
      end
      if (c.window_got >= c.windows[c.window]) begin
        c.window_base += c.windows[c.window];
        c.window++;
        c.window_got = 0;
        if (c.window < c.windows.size()) begin
          c.phase = PH_NEXT_WINDOW;
          c.due_ns = now + c.window_delay_ns;
        end
        else begin
          c.phase = PH_RESPOND;
          c.due_ns = now + c.response_delay_ns;
        end
      end
    endfunction

    function void on_grant();
      grants++;
      grant_total++;
      grant_ns = $realtime;
      grant_wanted = 0;
    endfunction

    function void on_clear();
      if (discard_ns <= end_ns || $realtime - discard_ns > DISCARD_HOLD_NS) discard_since_clear = 0;
      grants = 0;
      unreserved = 0;
      end_seen = 0;
      command_since_end = 0;
      grant_wanted = 0;
      read_ended = 0;
      clear_ns = $realtime;
      if (recovery_needed) clear_seen = 1;
    endfunction

    // Work that falls due
    function void step(realtime now);
      brg_cmd list[$];
      foreach (live[k]) list.push_back(live[k]);
      foreach (list[i]) advance(list[i], now);
    endfunction

    function void advance(brg_cmd c, realtime now);
      case (c.phase)
        PH_NEW: if (now >= c.due_ns) begin
          if (c.candidate && c.data_bytes > 0) begin
            queue_read_data(c);
            c.phase = PH_RESPOND;
            c.due_ns = now + c.response_delay_ns;
          end
          else if (c.write && c.windows.size() > 0) begin
            c.window = 0;
            c.window_base = 0;
            c.window_got = 0;
            queue_xfer_rdy(c);
            c.phase = PH_DATA;
            if (c.respond_before_data) begin
              c.phase = PH_RESPOND;
              c.due_ns = now + c.response_delay_ns;
            end
          end
          else begin
            c.phase = PH_RESPOND;
            c.due_ns = now + c.response_delay_ns;
          end
        end
        PH_NEXT_WINDOW: if (now >= c.due_ns) begin
          queue_xfer_rdy(c);
          c.phase = PH_DATA;
        end
        PH_RESPOND: if (!c.hold && now >= c.due_ns) begin
          queue_response(c);
          c.phase = PH_DONE;
        end
        default: ;
      endcase
    endfunction

    function void queue_read_data(brg_cmd c);
      for (int offset = 0; offset < c.data_bytes; offset += c.frame_bytes) begin
        bit [31:0] payload[$];
        brg_sas_frame f;
        int bytes = c.data_bytes - offset < c.frame_bytes ? c.data_bytes - offset : c.frame_bytes;
        for (int i = 0; i < bytes; i += 4) payload.push_back(data_word(c.id, offset + i, 0));
        f = build_frame(index, FT_DATA, 16'(c.sas_tag), 32'(offset), payload);
        f.use_grant = 1;
        if (offset == 0) f.pause_at = c.pause_data_at;
        if (offset / c.frame_bytes == c.inject_frame)
          put_with_injections(f, c, INJ_DATA_CRC | INJ_DATA_OFFSET | INJ_DATA_SOURCE | INJ_DATA_DESCRIPTOR | INJ_DATA_FILL
                                    | INJ_DATA_HEADER_CRC | INJ_DATA_TYPE_UNKNOWN | INJ_DATA_TYPE_XFER_RDY);
        else put(f, c);
      end
    endfunction

    function void queue_xfer_rdy(brg_cmd c);
      bit [31:0] payload[$];
      brg_sas_frame f;
      payload.push_back(32'(c.window_base));
      payload.push_back(32'(c.windows[c.window]));
      payload.push_back(32'h0);
      f = build_frame(index, FT_XFER_RDY, 16'(c.sas_tag), 32'h0, payload);
      f.first_window = c.window == 0;
      if (c.window == 0 && (c.inject & INJ_XFER_OFFSET)) begin
        brg_sas_frame wrong;
        payload[0] = 32'(c.windows[0]);
        wrong = build_frame(index, FT_XFER_RDY, 16'(c.sas_tag), 32'h0, payload);
        wrong.injected = 1;
        refm.discard_count++;
        put(wrong, c);
        f.not_before_ns = $realtime + SPOIL_PAUSE_NS;
      end
      if (c.window == 0) put_with_injections(f, c, INJ_XFER_CRC | INJ_XFER_TYPE);
      else put(f, c);
    endfunction

    // A RESPONSE of c whose data fields break the length rules. Each is
    // complete and has a good CRC, and were it taken it would end c with BUSY.
    function brg_sas_frame bad_response(brg_cmd c, int variant);
      bit [31:0] payload[$];
      bit [31:0] shape[4];
      brg_sas_frame f;

      // datapres, sense data length, response data length, data words
      case (variant)
        0: shape = '{2, 17, 0, 5};
        1: shape = '{2, 19, 0, 5};
        2: shape = '{2, 30, 0, 8};
        3: shape = '{2, 1024 + 20, 0, 5};
        4: shape = '{2, 32'h0001_0014, 0, 5};
        5: shape = '{1, 0, 6, 2};
        6: shape = '{1, 0, 0, 0};
        default: shape = '{3, 20, 0, 5};
      endcase
      payload.push_back(32'h0);
      payload.push_back(32'h0);
      payload.push_back({16'h0000, 6'b0, shape[0][1:0], ST_BUSY});
      payload.push_back(32'h0);
      payload.push_back(shape[1]);
      payload.push_back(shape[2]);
      for (int i = 0; i < int'(shape[3]); i++)
        payload.push_back({sense_byte(c.id, 4 * i), sense_byte(c.id, 4 * i + 1), sense_byte(c.id, 4 * i + 2), sense_byte(c.id, 4 * i + 3)});
      f = build_frame(index, FT_RESPONSE, 16'(c.sas_tag), 32'h0, payload);
      f.injected = 1;
      refm.discard_count++;
      return f;
    endfunction

    function void queue_response(brg_cmd c);
      brg_sas_frame f = response_frame(16'(c.sas_tag), c.status, c.datapres, c.sense, c.response_code);
      foreach (c.bad_responses[i]) put(bad_response(c, c.bad_responses[i]), c);
      if (c.bad_responses.size() != 0) f.not_before_ns = $realtime + SPOIL_PAUSE_NS;
      f.pause_at = c.pause_response_at;
      put_with_injections(f, c, INJ_RESP_CRC | INJ_RESP_DEST | INJ_RESP_SOURCE | INJ_RESP_LENGTH | INJ_RESP_TAG
                                | INJ_RESP_TYPE | INJ_RESP_LONG | INJ_RESP_BIG_TAG | INJ_TMF_TAG);
    endfunction

    // The bridge takes a reserved slot for every DATA frame, and for an
    // XFER_RDY or a frame of unknown type while the target is in recovery or
    // when it carries the tag of the issued read
    function void frame_taken(brg_sas_frame f);
      bit [7:0] kind;
      bit [15:0] tag;
      bit takes;
      if (f.words.size() < 7) return;
      kind = f.words[1][31:24];
      tag = f.words[5][31:16];
      if (f.use_grant) takes = f.spans_clear;
      else takes = kind == FT_DATA || (kind != FT_RESPONSE && (recovering || (read_live != null && tag == 16'(read_live.sas_tag))));
      if (takes && grants > unreserved) unreserved++;
    endfunction

    // Every frame that may be discarded after it took a slot counts: spoiled
    // and stale frames, frames in recovery, DATA on an unbacked grant or
    // across a CLEAR, and DATA of an aborted, ended or unknown command
    function void note_discard(brg_sas_frame f);
      brg_cmd c = f.cmd;
      bit data = f.use_grant || f.frame_type == FT_DATA;
      bit gone = c == null || c.aborted || c.killed || !c.candidate || !live.exists(c.sas_tag) || live[c.sas_tag] != c;
      if (!f.injected && f.frame_type == FT_RESPONSE && f.tag == ITNR_TAG) return;
      if (!(f.injected || f.spans_clear || f.unbacked || recovering || recovery_needed || (data && gone))) return;
      discard_since_clear = 1;
      discard_ns = $realtime;
    endfunction

    // A DATA frame starts; with every grant unbacked the bridge has no slot for it
    function void spend_grant();
      if (grants == unreserved) unreserved--;
      grants--;
    endfunction

    function void read_or_recovery_ended(string what);
      end_seen = 1;
      end_ns = $realtime;
      command_since_end = 0;
      ended_what = what;
    endfunction

    // The device finished sending f
    function void sent(brg_sas_frame f, realtime now);
      brg_cmd c = f.cmd;
      if (f.ends != null && read_live == f.ends) begin
        read_or_recovery_ended($sformatf("the abort of %s", read_live.name()));
        read_live = null;
        read_ended = 1;
      end
      if (!f.injected && f.frame_type == FT_RESPONSE && f.tag == ITNR_TAG) begin
        recovering = 0;
        read_or_recovery_ended("its nexus recovery");
        refm.recovery_ended(index);
      end
      if (f.injected || c == null) return;
      if (f.frame_type == FT_DATA) c.frames_out++;
      if (f.frame_type == FT_XFER_RDY && f.first_window && c.first_xfer_ns == 0) c.first_xfer_ns = now;
      if (f.frame_type == FT_RESPONSE) begin
        if (live.exists(c.sas_tag) && live[c.sas_tag] == c) live.delete(c.sas_tag);
        recent[c.sas_tag] = c;
        c.responded = 1;
        refm.responded(c);
        if (read_live == c) begin
          read_or_recovery_ended(c.name());
          read_live = null;
          read_ended = 1;
        end
      end
    endfunction

    // The bridge was reset: it owes this target a CLEAR and an I_T NEXUS RESET
    function void reset_notice(real grace_ns, bit pin);
      recovery_needed = 1;
      recovering = 1;
      end_seen = 0;
      clear_seen = 0;
      reset_ns = $realtime;
      command_grace_ns = grace_ns;
    endfunction

    function bit busy();
      return queue.size() != 0 || live.num() != 0 || held_aborts.size() != 0 || recovery_reply_held;
    endfunction
  endclass

endpackage
