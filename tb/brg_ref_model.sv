`timescale 1ns/1ps
// Reference model of the bridge as the host and the targets see it
package brg_ref_model_pkg;
  import brg_tb_pkg::*;

  // The model runs the Command and Task Management IUs in the order the host
  // sends them, as the bridge decodes them. It learns of completions when the
  // host sees them, and of a target's RESPONSE or COMMAND frame when the device
  // passes it, which is earlier or later than the bridge acts on them. Its TASK
  // SET FULL and overlap predictions therefore hold only while none of these
  // falls between a command's sending and its decoding.
  class brg_ref_model;
    brg_cmd outstanding[bit [15:0]];
    int slots_used;
    int tags_used[TARGETS];
    int reads_active[TARGETS];
    brg_cmd blocking_read[TARGETS];
    int cdbs_waiting;
    int sense_records;
    brg_cmd tmf_pending[TARGETS];
    int unsigned cmd_count;
    int unsigned tsf_count;
    int unsigned crc_count;
    int unsigned discard_count;
    int slot_limit = SLOTS;

    // Nexus recovery per target, from a reset until the target's RESPONSE to its
    // I_T NEXUS RESET. A USB or SAS reset leaves the command logic running, and
    // the commands it ended keep their slots, SAS tags and records until then.
    bit recovering[TARGETS];
    brg_cmd ended[TARGETS][$];

    // SAS_START holds the first recovery after rst_n_i. A write of 1 to it, to
    // SAS_RESET or to CORE_RESET sets it, and only rst_n_i clears it. While it is
    // clear the bridge sends nothing to the SAS device.
    bit sas_start;

    // A register write as the bridge takes it, at the 40th bit of its frame
    function void register_write(bit [6:0] address, bit [31:0] value);
      if (address == REG_CONTROL && (value & (SAS_START | SAS_RESET | CORE_RESET)) != 0) sas_start = 1;
    endfunction

    function bit lun_ok(brg_cmd c);
      if (c.lun[0] != 0 || c.lun[1] > 7) return 0;
      for (int i = 2; i < 8; i++) if (c.lun[i] != 0) return 0;
      return 1;
    endfunction

    function void expect_response(brg_cmd c, bit [7:0] code);
      c.expect_kind = EXPECT_RESPONSE;
      c.exp_code = code;
    endfunction

    function void expect_sense(brg_cmd c, bit [7:0] status, int sense_bytes);
      c.expect_kind = EXPECT_SENSE;
      c.exp_status = status;
      c.exp_sense.delete();
      for (int i = 0; i < sense_bytes && i < 32 && i < c.sense.size(); i++) c.exp_sense.push_back(c.sense[i]);
    endfunction

    // Outcome of an IU at the moment the bridge decodes it
    function void predict(brg_cmd c);
      if (c.tmf) predict_tmf(c);
      else predict_command(c);
    endfunction

    function void predict_command(brg_cmd c);
      int t = c.target;
      bit waits;
      c.exp_slot = 0;
      if (!lun_ok(c)) begin
        expect_response(c, RC_BAD_LUN);
        return;
      end
      if (c.addl_cdb != 0) begin
        expect_response(c, RC_INVALID_IU);
        return;
      end
      if (outstanding.exists(c.tag)) begin
        expect_response(c, RC_OVERLAPPED_TAG);
        return;
      end

      // Every command to a target in recovery waits, and so does a read behind
      // another read of its target. Records that hold sense data are known only
      // while a run keeps them there on purpose (sense_records), with the status
      // pipe held.
      waits = recovering[t] || (c.candidate && reads_active[t] > 0);
      if (slots_used >= slot_limit || tags_used[t] >= SAS_TAGS
          || (waits && (cdbs_waiting >= CDB_RECORDS || cdbs_waiting + sense_records >= RECORDS))) begin
        tsf_count++;
        c.status = ST_TASK_SET_FULL;
        expect_sense(c, ST_TASK_SET_FULL, 0);
        return;
      end

      // Slot, SAS tag and, for a waiting command, a CDB record
      outstanding[c.tag] = c;
      c.exp_slot = 1;
      c.accepted = 1;
      slots_used++;
      tags_used[t]++;
      cmd_count++;
      if (c.candidate) begin
        c.exp_read = 1;
        reads_active[t]++;
        if (!waits) blocking_read[t] = c;
      end
      if (waits) begin
        c.exp_waiting = 1;
        cdbs_waiting++;
      end
      if (c.datapres == 1) expect_sense(c, ST_CHECK_CONDITION, 0);
      else if (c.datapres == 2) expect_sense(c, c.status, c.sense.size());
      else expect_sense(c, c.status, 0);
      c.exp_in_bytes = c.candidate ? c.data_bytes : 0;
    endfunction

    function void predict_tmf(brg_cmd c);
      int t = c.target;
      brg_cmd m;
      if (!lun_ok(c)) begin
        expect_response(c, RC_BAD_LUN);
        return;
      end
      if (c.tmf_function != TMF_ABORT_TASK) begin
        expect_response(c, RC_NOT_SUPPORTED);
        return;
      end
      if (tmf_pending[t] != null) begin
        expect_response(c, RC_FAILED);
        return;
      end
      if (!outstanding.exists(c.managed_tag)) begin
        expect_response(c, RC_COMPLETE);
        return;
      end
      m = outstanding[c.managed_tag];
      c.managed = m;
      if (m.responded) begin
        // The target has answered: the command completes normally or is
        // caught aborting, and either way the function completes.
        m.may_complete = 1;
        expect_response(c, RC_COMPLETE);
        tmf_pending[t] = c;
        return;
      end
      if ((m.exp_waiting && recovering[m.target])
          || (m.candidate && !m.issued && blocking_read[m.target] != null && blocking_read[m.target] != m
              && !blocking_read[m.target].responded)) begin
        // Still waiting for its target: freed at once, no TASK frame
        m.aborted = 1;
        m.abort_waiting = 1;
        m.expect_kind = EXPECT_NONE;
        expect_response(c, RC_COMPLETE);
        free_slot(m);
        return;
      end
      m.aborted = 1;
      m.expect_kind = EXPECT_NONE;
      expect_response(c, m.abort_code);
      tmf_pending[t] = c;
    endfunction

    // A read no longer holds its target
    function void end_read(brg_cmd c);
      if (c.exp_read) begin
        c.exp_read = 0;
        reads_active[c.target]--;
      end
      if (blocking_read[c.target] == c) blocking_read[c.target] = null;
    endfunction

    // Resources of a command go back
    function void free_slot(brg_cmd c);
      int t = c.target;
      if (!c.exp_slot) return;
      c.exp_slot = 0;
      if (outstanding.exists(c.tag) && outstanding[c.tag] == c) outstanding.delete(c.tag);
      slots_used--;
      tags_used[t]--;
      end_read(c);
      if (c.exp_waiting) begin
        c.exp_waiting = 0;
        cdbs_waiting--;
      end
    endfunction

    // The host has seen the final IU of c
    function void completed(brg_cmd c);
      if (c.tmf) begin
        if (tmf_pending[c.target] == c) tmf_pending[c.target] = null;
        if (c.managed != null && c.managed.aborted) free_slot(c.managed);
        return;
      end
      free_slot(c);
    endfunction

    // A waiting command got its COMMAND frame
    function void issued(brg_cmd c);
      if (!c.exp_slot) return;
      if (c.exp_waiting) begin
        c.exp_waiting = 0;
        cdbs_waiting--;
      end
      if (c.candidate) blocking_read[c.target] = c;
    endfunction

    // The target sent the RESPONSE of c
    function void responded(brg_cmd c);
      if (c.exp_read) begin
        c.exp_read = 0;
        reads_active[c.target]--;
      end
    endfunction

    // The target answered its I_T NEXUS RESET: its recovery is over, and what the
    // reset ended gives back its resources
    function void recovery_ended(int t);
      recovering[t] = 0;
      foreach (ended[t][i]) free_slot(ended[t][i]);
      ended[t].delete();
    endfunction

    // Every outstanding command and function ends without status. The host's
    // tags are free at once, the bridge's resources at once or, after a USB or
    // SAS reset (keep_slots), when the target's recovery ends.
    function void reset(bit pin, real grace_ns, bit keep_slots);
      brg_cmd list[$];
      foreach (outstanding[tag]) list.push_back(outstanding[tag]);
      foreach (list[i]) begin
        list[i].killed = 1;
        list[i].kill_ns = $realtime;
        list[i].kill_grace_ns = grace_ns;
        list[i].may_complete = list[i].expect_kind != EXPECT_NONE;
        list[i].expect_kind = EXPECT_NONE;
        end_read(list[i]);
        if (keep_slots) begin
          outstanding.delete(list[i].tag);
          ended[list[i].target].push_back(list[i]);
        end
        else free_slot(list[i]);
      end
      for (int t = 0; t < TARGETS; t++) begin
        if (tmf_pending[t] != null) begin
          tmf_pending[t].killed = 1;
          tmf_pending[t].kill_ns = $realtime;
          tmf_pending[t].kill_grace_ns = grace_ns;
          tmf_pending[t].may_complete = 1;
          tmf_pending[t].expect_kind = EXPECT_NONE;
        end
        tmf_pending[t] = null;
        if (!keep_slots) begin
          foreach (ended[t][i]) free_slot(ended[t][i]);
          ended[t].delete();
        end
        recovering[t] = 1;
      end
      sense_records = 0;
      if (pin) begin
        sas_start = 0;
        cmd_count = 0;
        tsf_count = 0;
        crc_count = 0;
        discard_count = 0;
      end
    endfunction
  endclass

endpackage
