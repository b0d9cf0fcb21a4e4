`timescale 1ns/1ps
// SAS link-layer device: eight targets, frame arbitration, grants, receive checks
package brg_sas_device_pkg;
  import brg_tb_pkg::*;
  import brg_ref_model_pkg::*;
  import brg_scoreboard_pkg::*;
  import brg_sas_target_pkg::*;

  class brg_sas_device;
    brg_sas_target targets[TARGETS];
    brg_scoreboard sb;
    brg_ref_model refm;

    // Transmit side (to the bridge)
    brg_sas_frame current;
    brg_sas_frame injections[$];
    int next_target;
    int pause_percent;
    int gap_percent;

    // Receive side (from the bridge)
    bit in_frame;
    int rx_target;
    bit [31:0] rx_words[$];
    bit cut_allowed;
    int unsigned rx_count;
    bit hold_broken;

    // While set, a target whose read waits for its first grant may see at
    // most GRANT_PASS_LIMIT first grants of other targets' reads go ahead
    bit grant_turns;
    int most_passed;

    // While set, a grant that no slot backs must not outlive the end of its
    // read or recovery into the next COMMAND frame to its target
    bit grant_accounting;

    function new(brg_scoreboard board, brg_ref_model model);
      sb = board;
      refm = model;
      for (int t = 0; t < TARGETS; t++) targets[t] = new(t, board, model);
    endfunction

    // Next word onto sas_rx; allowed is the flow-control budget
    function void next_word(bit allowed, output bit [1:0] ctl, output bit [31:0] word, input realtime now);
      ctl = CTL_IDLE;
      word = 32'h0;
      if (!allowed) return;
      if (current == null) begin
        if (gap_percent > 0 && chance(gap_percent)) return;
        pick(now);
        if (current == null) return;
      end
      else if (pause_percent > 0 && chance(pause_percent)) return;
      if (current.pause_at == current.index && sas_hold_paused) begin
        sas_paused_seen = 1;
        return;
      end
      if (current.index == 0 && current.words.size() > 1)
        trace_note($sformatf("device sends frame of target %0d: %08h tag %0d%s", current.target, current.words[1],
                             current.words[5][31:16], current.injected ? string'(" (to be discarded)") : string'("")));
      word = current.words[current.index];
      ctl = current.ctls[current.index];
      current.index++;
      if (current.index == current.words.size()) begin
        if (current.words.size() > 0 && int'(current.words[0][26:24]) != current.target)
          targets[current.words[0][26:24]].note_discard(current);
        if (current.target >= 0 && current.target < TARGETS) begin
          targets[current.target].note_discard(current);
          targets[current.target].frame_taken(current);
          targets[current.target].sent(current, now + SAS_NS);
        end
        current = null;
      end
    endfunction

    // Injected items first, then the targets in turn; DATA takes a grant
    function void pick(realtime now);
      if (injections.size() != 0) begin
        current = injections.pop_front();
        current.index = 0;
        return;
      end
      for (int k = 0; k < TARGETS; k++) begin
        int t = (next_target + k) % TARGETS;
        int i = targets[t].ready_frame(now);
        if (i < 0) continue;
        current = targets[t].queue[i];
        targets[t].queue.delete(i);
        if (current.use_grant) begin
          if (targets[t].grants == targets[t].unreserved) begin
            unreserved_check(t, $sformatf("DATA frame of target %0d (tag %0d) on a grant", t, current.tag));
            current.unbacked = 1;
          end
          targets[t].spend_grant();
        end
        current.index = 0;
        next_target = (t + 1) % TARGETS;
        return;
      end
    endfunction

    // A frame that jumps the queues and needs no grant
    function void inject(brg_sas_frame f);
      f.injected = 1;
      injections.push_back(f);
    endfunction

    // One word from sas_tx
    function void rx_word(bit [1:0] ctl, bit [31:0] word, realtime now);
      if (ctl != CTL_IDLE) rx_count++;

      // One failure per held recovery
      if (ctl != CTL_IDLE && !refm.sas_start && !hold_broken) begin
        hold_broken = 1;
        if (ctl != CTL_FIRST) fail($sformatf("SAS transmit word %08h (ctl %b) while SAS_START is clear", word, ctl));
        else if (word[31:28] == DK_CLEAR) fail($sformatf("CLEAR to target %0d while SAS_START is clear", word[26:24]));
        else if (word[31:28] == DK_GRANT) fail($sformatf("GRANT to target %0d while SAS_START is clear", word[26:24]));
        else fail($sformatf("frame to target %0d while SAS_START is clear", word[26:24]));
      end

      case (ctl)
        CTL_IDLE: ;
        CTL_FIRST: begin
          if (in_frame) begin
            if (cut_allowed) note($sformatf("frame to target %0d cut by a reset after %0d words", rx_target, rx_words.size()));
            else fail($sformatf("item starts inside a frame to target %0d (%0d words in)", rx_target, rx_words.size()));
            in_frame = 0;
          end
          cut_allowed = 0;
          if (word[27] != 0 || word[23:0] != 0) fail($sformatf("transmit descriptor %08h has reserved bits set", word));
          rx_target = int'(word[26:24]);
          if (word[31:28] != DK_FRAME)
            trace_note($sformatf("%s to target %0d", word[31:28] == DK_GRANT ? string'("GRANT") : string'("CLEAR"), rx_target));
          case (word[31:28])
            DK_GRANT: grant(rx_target);
            DK_CLEAR: begin
              if (current != null && current.target == rx_target && current.use_grant && current.index > 0) current.spans_clear = 1;
              clear_check(rx_target);
              targets[rx_target].on_clear();
            end
            DK_FRAME: begin
              in_frame = 1;
              rx_words.delete();
            end
            default: fail($sformatf("transmit descriptor %08h of unknown kind", word));
          endcase
        end
        CTL_MIDDLE, CTL_LAST: begin
          if (!in_frame) begin
            if (!cut_allowed) fail($sformatf("frame word %08h (ctl %b) outside a frame", word, ctl));
            return;
          end
          rx_words.push_back(word);
          if (rx_words.size() > MAX_FRAME_WORDS) begin
            fail($sformatf("frame to target %0d longer than %0d words", rx_target, MAX_FRAME_WORDS));
            in_frame = 0;
            return;
          end
          if (ctl == CTL_LAST) begin
            in_frame = 0;
            frame(now);
          end
        end
        default: ;
      endcase
    endfunction

    // Grants must fit the data-in slots: at most one target beyond a single
    // slot (the bound read), the others at most one each and six together.
    function void grant(int t);
      int total = 0;
      int largest = 0;
      int wide = 0;
      if (grant_turns && targets[t].grant_wanted)
        for (int k = 0; k < TARGETS; k++)
          if (k != t && targets[k].grant_wanted) begin
            targets[k].grants_passed++;
            if (targets[k].grants_passed > most_passed) most_passed = targets[k].grants_passed;
            if (targets[k].grants_passed == GRANT_PASS_LIMIT + 1)
              fail($sformatf("target %0d still waits for its first grant after %0d reads of other targets got theirs", k,
                             GRANT_PASS_LIMIT + 1));
          end
      unreserved_check(t, $sformatf("GRANT(%0d)", t));
      targets[t].on_grant();
      for (int k = 0; k < TARGETS; k++) begin
        total += targets[k].grants;
        if (targets[k].grants > largest) largest = targets[k].grants;
        if (targets[k].grants > 1) wide++;
      end
      if (total > DIN_SLOTS) fail($sformatf("%0d unused grants, more than %0d data-in slots", total, DIN_SLOTS));
      if (wide > 1) fail("two targets hold more than one unused grant each");
      if (total - largest > 6) fail($sformatf("targets other than the bound read hold %0d grants", total - largest));
    endfunction

    function void unreserved_check(int t, string what);
      brg_sas_target tg = targets[t];
      if (!grant_accounting || tg.unreserved == 0 || !tg.end_seen || !tg.command_since_end) return;
      fail($sformatf("%s after the COMMAND frame of %s, while the device holds %0d grant(s) of target %0d that no slot backs: no CLEAR(%0d) since the end of %s",
                     what, tg.command_what, tg.unreserved, t, t, tg.ended_what));
    endfunction

    // A CLEAR at the end of a read or recovery needs a cause: a grant of t that
    // the device still holds, or a frame of t since the last CLEAR that may
    // have taken a slot and been discarded. The CLEAR that starts a nexus
    // recovery needs none, and neither does one at the abort of a bound read,
    // which may cancel a grant that a DATA frame on its way has just used.
    function void clear_check(int t);
      brg_sas_target tg = targets[t];
      bit sending = current != null && current.index > 0
                    && (current.target == t || int'(current.words[0][26:24]) == t);
      if (!grant_accounting || tg.recovery_needed || tg.grants > 0 || tg.discard_since_clear || sending) return;
      if (tg.read_live != null && tg.read_live.aborted) return;
      fail($sformatf("CLEAR(%0d) at the end of %s without a cause: the device holds no grant of target %0d, and no frame of it since the CLEAR at %0.1f ns can have taken a slot and been discarded",
                     t, tg.end_seen ? tg.ended_what : string'("no read or recovery"), t, tg.clear_ns));
    endfunction

    // Grants still unbacked at the end of a read or recovery need a CLEAR
    // before the next COMMAND frame to their target, whether or not grants follow
    function void command_check(int t);
      brg_sas_target tg = targets[t];
      if (!grant_accounting || tg.unreserved == 0 || !tg.end_seen || !tg.command_since_end) return;
      fail($sformatf("COMMAND frame of %s to target %0d while the device holds %0d grant(s) of it that no slot backs: no CLEAR(%0d) since the end of %s",
                     tg.command_what, t, tg.unreserved, t, tg.ended_what));
    endfunction

    // A whole frame from the bridge: header, CRC and payload checks, then its target
    function void frame(realtime now);
      bit [31:0] h[6];
      bit [31:0] payload[$];
      int n = rx_words.size();
      bit [31:0] crc = 32'hFFFF_FFFF;
      brg_sas_target tg = targets[rx_target];
      if (n < 7) begin
        fail($sformatf("frame to target %0d of %0d words after the descriptor", rx_target, n));
        return;
      end
      for (int i = 0; i < n - 1; i++) crc = crc_step(crc, rx_words[i]);
      if (~crc != rx_words[n - 1]) begin
        fail($sformatf("frame to target %0d: CRC %08h, expected %08h", rx_target, rx_words[n - 1], ~crc));
        return;
      end
      for (int i = 0; i < 6; i++) h[i] = rx_words[i];
      trace_note($sformatf("frame to target %0d: type %02h tag %0d offset %0d, %0d payload words", rx_target, h[0][31:24],
                           h[4][31:16], h[5], n - 7));
      for (int i = 6; i < n - 1; i++) payload.push_back(rx_words[i]);
      if (h[0][23:0] != target_addr_reg[rx_target])
        fail($sformatf("frame to target %0d: destination %06h, TARGET_ADDR is %06h", rx_target, h[0][23:0], target_addr_reg[rx_target]));
      if (h[1] != {8'h00, own_addr_reg}) fail($sformatf("frame to target %0d: source word %08h, OWN_ADDR is %06h", rx_target, h[1], own_addr_reg));
      if (h[2] != 0 || h[3] != 0) fail($sformatf("frame to target %0d: header words 2 and 3 are %08h %08h", rx_target, h[2], h[3]));
      if (h[4][15:0] != 16'hFFFF) fail($sformatf("frame to target %0d: target port transfer tag %04h", rx_target, h[4][15:0]));

      // A drive answers only frames sent to its own address
      if (h[0][23:0] != target_address(rx_target)) begin
        trace_note($sformatf("target %0d ignores a frame sent to address %06h", rx_target, h[0][23:0]));
        return;
      end
      case (h[0][31:24])
        FT_COMMAND: begin
          bit [7:0] cdb[16];
          if (payload.size() != 7) begin
            fail($sformatf("COMMAND frame with %0d payload words", payload.size()));
            return;
          end
          if (payload[0] != 0 || payload[1] != 0 || payload[2][31:19] != 0 || payload[2][15:0] != 0)
            fail($sformatf("COMMAND frame: words %08h %08h %08h", payload[0], payload[1], payload[2]));
          if (h[5] != 0) fail($sformatf("COMMAND frame: data offset %08h", h[5]));
          for (int i = 0; i < 16; i++) cdb[i] = payload[3 + i / 4][31 - 8 * (i % 4) -: 8];
          tg.on_command(int'(h[4][31:16]), payload[2][18:16], cdb, now);
          command_check(rx_target);
        end
        FT_TASK: begin
          if (payload.size() != 7) begin
            fail($sformatf("TASK frame with %0d payload words", payload.size()));
            return;
          end
          if (payload[0] != 0 || payload[1] != 0 || payload[2][31:16] != 0 || payload[2][7:0] != 0 || payload[3][15:0] != 0
              || payload[4] != 0 || payload[5] != 0 || payload[6] != 0)
            fail("TASK frame: reserved payload bits set");
          tg.on_task(int'(h[4][31:16]), payload[2][15:8], int'(payload[3][31:16]), now);
        end
        FT_DATA: tg.on_data(int'(h[4][31:16]), int'(h[5]), payload, now);
        default: fail($sformatf("frame to target %0d of type %02h", rx_target, h[0][31:24]));
      endcase
    endfunction

    function void step(realtime now);
      foreach (targets[t]) targets[t].step(now);
    endfunction

    // The bridge was reset: every target is owed a CLEAR and an I_T NEXUS RESET,
    // and a frame it was sending may stop short.
    function void reset_notice(real grace_ns, bit pin, bit cuts_transmit);
      foreach (targets[t]) targets[t].reset_notice(grace_ns, pin);
      if (cuts_transmit) cut_allowed = 1;
      if (pin) hold_broken = 0;
    endfunction

    function bit busy();
      if (current != null || injections.size() != 0) return 1;
      foreach (targets[t]) if (targets[t].busy()) return 1;
      return 0;
    endfunction

    function bit recovering();
      foreach (targets[t]) if (targets[t].recovery_needed) return 1;
      return 0;
    endfunction
  endclass

endpackage
