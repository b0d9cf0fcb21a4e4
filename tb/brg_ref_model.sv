`timescale 1ns/1ps
// Reference model of the bridge as the host and the targets see it
package brg_ref_model_pkg;
  import brg_tb_pkg::*;

  // The model runs the Command and Task Management IUs in the order the host
  // sends them, as the bridge decodes them. It learns of completions when the
  // host sees them, which is later than the bridge frees its resources, so its
  // TASK SET FULL and overlap predictions hold only while nothing completes.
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
      waits = c.candidate && reads_active[t] > 0;
      // Records that hold sense data are known only while a run keeps them
      // there on purpose (sense_records), with the status pipe held
      if (slots_used >= slot_limit || tags_used[t] >= SAS_TAGS
          || (waits && (cdbs_waiting >= CDB_RECORDS || cdbs_waiting + sense_records >= RECORDS))) begin
        tsf_count++;
        c.status = ST_TASK_SET_FULL;
        expect_sense(c, ST_TASK_SET_FULL, 0);
        return;
      end

      // Slot, SAS tag and, for a waiting read, a CDB record
      outstanding[c.tag] = c;
      c.exp_slot = 1;
      c.accepted = 1;
      slots_used++;
      tags_used[t]++;
      cmd_count++;
      if (c.candidate) begin
        reads_active[t]++;
        if (waits) cdbs_waiting++;
        else blocking_read[t] = c;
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
      if (m.candidate && !m.issued && blocking_read[m.target] != null && blocking_read[m.target] != m
          && !blocking_read[m.target].responded) begin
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

    // Resources of a command go back
    function void free_slot(brg_cmd c);
      int t = c.target;
      if (!c.exp_slot) return;
      c.exp_slot = 0;
      if (outstanding.exists(c.tag) && outstanding[c.tag] == c) outstanding.delete(c.tag);
      slots_used--;
      tags_used[t]--;
      if (c.candidate) begin
        if (!c.responded) reads_active[t]--;
        if (!c.issued && blocking_read[t] != c) cdbs_waiting--;
        if (blocking_read[t] == c) blocking_read[t] = null;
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

    // A waiting read got its COMMAND frame
    function void issued(brg_cmd c);
      if (c.candidate && c.exp_slot && blocking_read[c.target] != c) begin
        cdbs_waiting--;
        blocking_read[c.target] = c;
      end
    endfunction

    // The target sent the RESPONSE of c
    function void responded(brg_cmd c);
      if (c.candidate && c.exp_slot) reads_active[c.target]--;
    endfunction

    // Every outstanding command and function ends without status
    function void reset(bit pin, real grace_ns);
      brg_cmd list[$];
      foreach (outstanding[tag]) list.push_back(outstanding[tag]);
      foreach (list[i]) begin
        list[i].killed = 1;
        list[i].kill_ns = $realtime;
        list[i].kill_grace_ns = grace_ns;
        list[i].may_complete = list[i].expect_kind != EXPECT_NONE;
        list[i].expect_kind = EXPECT_NONE;
        free_slot(list[i]);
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
        reads_active[t] = 0;
        blocking_read[t] = null;
      end
      cdbs_waiting = 0;
      sense_records = 0;
      if (pin) begin
        cmd_count = 0;
        tsf_count = 0;
        crc_count = 0;
        discard_count = 0;
      end
    endfunction
  endclass

endpackage
