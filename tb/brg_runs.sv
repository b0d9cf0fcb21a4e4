`timescale 1ns/1ps
// Runs of the top-level testbench, picked by +test=NAME
module brg_runs (
  output logic rst_n,
  output logic test_mode,
  output logic scan_en,
  output logic bist_mode,
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  import brg_tb_pkg::*;
  import brg_env_pkg::*;

  spi_master_model u_spi (
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  brg_watchdog u_watchdog ();

  // Register writes as the bridge takes them, at the 40th rising SCK edge of a
  // frame sent wholly while rst_n_i is high
  int spi_edges;
  bit [39:0] spi_bits;
  bit spi_cut;

  always @(negedge spi_cs_n) begin
    spi_edges = 0;
    spi_cut = !rst_n;
  end

  always @(negedge rst_n) spi_cut = 1;

  always @(posedge spi_sck) begin
    if (!spi_cs_n) begin
      spi_bits = {spi_bits[38:0], spi_mosi};
      spi_edges++;
      if (spi_edges == 40 && !spi_cut && spi_bits[39] && refm != null) refm.register_write(spi_bits[38:32], spi_bits[31:0]);
    end
  end

  typedef enum int {RESET_PIN, RESET_USB, RESET_SAS, RESET_CORE} reset_e;

  bit [15:0] tag_counter = 16'h0100;
  bit traffic_on;
  int traffic_threads;
  bit exact_discards = 1;

  initial begin
    scan_en = 0;
    bist_mode = 0;
  end

  // ------------------------------------------------------------------
  // Registers

  task automatic reg_read(input bit [6:0] address, output bit [31:0] value);
    u_spi.read(address, value);
  endtask

  task automatic reg_write(input bit [6:0] address, input bit [31:0] value);
    u_spi.write(address, value);
  endtask

  task automatic reg_check(input bit [6:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] value;
    u_spi.read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  // CONTROL as the model has it: the active soft resets and SAS_START
  function automatic bit [31:0] control_value(bit [31:0] active);
    return active | (refm.sas_start ? SAS_START : 32'h0);
  endfunction

  task automatic program_addresses(bit readback);
    reg_write(REG_OWN_ADDR, {8'h00, own_address()});
    own_addr_reg = own_address();
    for (int t = 0; t < TARGETS; t++) begin
      reg_write(REG_TARGET_ADDR + 7'(t), {8'h00, target_address(t)});
      target_addr_reg[t] = target_address(t);
    end
    if (!readback) return;
    reg_check(REG_OWN_ADDR, {8'h00, own_address()}, 32'hFFFF_FFFF, "OWN_ADDR");
    for (int t = 0; t < TARGETS; t++)
      reg_check(REG_TARGET_ADDR + 7'(t), {8'h00, target_address(t)}, 32'hFFFF_FFFF, $sformatf("TARGET_ADDR%0d", t));
  endtask

  task automatic check_counters();
    bit [31:0] value;
    reg_check(REG_CMD_COUNT, refm.cmd_count, 32'hFFFF_FFFF, "CMD_COUNT");
    reg_check(REG_TSF_COUNT, refm.tsf_count, 32'hFFFF_FFFF, "TSF_COUNT");
    reg_check(REG_CRC_COUNT, refm.crc_count, 32'hFFFF_FFFF, "CRC_COUNT");
    if (exact_discards) begin
      reg_check(REG_DISCARD_COUNT, refm.discard_count, 32'hFFFF_FFFF, "DISCARD_COUNT");
      return;
    end
    reg_read(REG_DISCARD_COUNT, value);
    if (value < refm.discard_count) fail($sformatf("DISCARD_COUNT %0d, at least %0d were discarded", value, refm.discard_count));
  endtask

  // ------------------------------------------------------------------
  // Resets

  // The models forget what a reset ends: commands lose their status, the
  // targets are owed nexus recovery, the host drops the USB side. A USB or SAS
  // reset leaves the command logic running, so the commands it ends keep their
  // slots until their target's recovery. So does a soft reset of both sides
  // without CORE_RESET, for which kept is 1.
  task automatic reset_models(reset_e kind, int kept = -1);
    bit pin = kind == RESET_PIN;
    bit usb_side = kind != RESET_SAS;
    bit sas_side = kind != RESET_USB;
    bit commands_kept = kept < 0 ? kind == RESET_USB || kind == RESET_SAS : kept != 0;
    refm.reset(pin, kind == RESET_SAS ? 3000.0 : 300.0, commands_kept);
    dev.reset_notice(kind == RESET_USB ? 2000.0 : 200.0, pin, sas_side);
    if (pin) begin
      own_addr_reg = 0;
      foreach (target_addr_reg[t]) target_addr_reg[t] = 0;
    end
  endtask

  realtime pin_released_ns;

  task automatic release_pin();
    pin_released_ns = $realtime;
    usb_first_access_ns = 0;
    sas_open_ns = 0;
    usb_watch_ns = $realtime;
    sas_watch_ns = $realtime;
    rst_n = 1;
    fork
      begin
        #(USB_NS);
        usb_quiet = 0;
      end
      begin
        #(SAS_NS);
        sas_quiet = 0;
      end
    join
  endtask

  // First access after rst_n_i: a Command IU and a frame wait at the ports
  task automatic check_pin_reopen(realtime released_ns);
    if (usb_first_access_ns == 0 || usb_first_access_ns - released_ns > 12 * USB_NS)
      fail($sformatf("USB port not serving a waiting Command IU within %0.0f ns of rst_n_i rising", 12 * USB_NS));
    if (sas_open_ns == 0 || sas_open_ns - released_ns > 10 * SAS_NS)
      fail($sformatf("sas_rx_rdy_o not high within %0.0f ns of rst_n_i rising", 10 * SAS_NS));
  endtask

  // Soft reset over SPI. The reset starts within a few core cycles of the
  // 40th rising SCK edge; its ports are checked closed from shortly after the
  // frame until shortly before 1,024 core cycles have passed. With start_at_end,
  // SAS_START is written to land in the first core cycle after the reset.
  realtime soft_edge_ns;

  task automatic soft_reset(bit [31:0] mask, bit write_again, bit start_at_end = 0);
    realtime edge_ns;
    realtime closed_from_ns;
    realtime closed_to_ns;
    bit usb_side = (mask & (USB_RESET | CORE_RESET)) != 0;
    bit sas_side = (mask & (SAS_RESET | CORE_RESET)) != 0;
    reset_e kind;
    kind = (mask & CORE_RESET) || (usb_side && sas_side) ? RESET_CORE : usb_side ? RESET_USB : RESET_SAS;
    traffic_on = 0;
    control_write(mask, edge_ns, start_at_end);
    soft_edge_ns = edge_ns;
    reset_models(kind, (mask & CORE_RESET) == 0);
    closed_from_ns = edge_ns + 60.0 + 10 * core_ns + 4 * SAS_NS;
    closed_to_ns = edge_ns + SOFT_RESET_CYCLES * core_ns - 3 * SAS_NS;
    #(closed_from_ns - $realtime);
    if (u_spi.last_edge_ns != edge_ns) fail($sformatf("SPI timing: 40th edge at %0.1f, expected %0.1f", u_spi.last_edge_ns, edge_ns));
    if (usb_side) begin
      usb_quiet = 1;
      usb_abandon = 1;
      while (usb_abandon) #(1.0);
    end
    if (sas_side) close_sas();

    // Something waits at each port for the first cycle after the reset
    preload_command();
    if (sas_side) begin
      first_cycle_frame();
      stale_frame();
    end

    fork
      begin
        #(closed_to_ns - $realtime);
        usb_quiet = 0;
        sas_quiet = 0;
        usb_first_access_ns = 0;
        sas_open_ns = 0;
        usb_watch_ns = $realtime;
        sas_watch_ns = $realtime;
      end
      begin
        // CONTROL reads 1 for the active reset; a second write does not extend it
        if (write_again) reg_write(REG_CONTROL, mask);
        else reg_check(REG_CONTROL, control_value(mask), 32'hF, "CONTROL during a soft reset");
        if (start_at_end) start_after_reset(edge_ns);
        else reg_check(REG_STATUS, {29'h0, kind == RESET_CORE, sas_side, usb_side}, 32'h7, "STATUS during a soft reset");
      end
    join
    #(SAS_NS * 20);
    if (usb_side) check_reopen("USB", usb_first_access_ns, edge_ns, USB_NS);
    if (sas_side) check_reopen("SAS", sas_open_ns, edge_ns, SAS_NS);
    reg_check(REG_CONTROL, control_value(0), 32'hF, "CONTROL after a soft reset");
  endtask

  // The middle of a core cycle, at or after t
  function automatic realtime mid_cycle(realtime t);
    realtime mid = core_rise_ns + core_period_ns / 2.0;
    while (mid < t) mid += core_period_ns;
    return mid;
  endfunction

  // A write lands a fixed number of core cycles after its 40th edge, and a soft
  // reset holds its groups for 1,024 cycles from two cycles after its own write
  // lands. Both edges sit in mid-cycle, so the second write lands exactly in the
  // first cycle after the reset.
  realtime start_edge_ns;

  task automatic start_after_reset(realtime reset_edge_ns);
    start_edge_ns = reset_edge_ns + (SOFT_RESET_CYCLES + 2) * core_period_ns;
    u_spi.write_at(REG_CONTROL, SAS_START, start_edge_ns);
  endtask

  // Writes CONTROL and returns at the frame's 40th rising SCK edge, which
  // aligned puts in the middle of a core cycle
  task automatic control_write(input bit [31:0] mask, output realtime edge_ns, input bit aligned = 0);
    while (u_spi.busy) #(10.0);
    if (aligned) begin
      edge_ns = mid_cycle($realtime + 79 * u_spi.half_ns + 20.0);
      fork
        u_spi.write_at(REG_CONTROL, mask, edge_ns);
      join_none
    end
    else begin
      fork
        reg_write(REG_CONTROL, mask);
      join_none
    end
    while (spi_cs_n) #(1.0);
    #(u_spi.cs_fall_ns + 3950.0 - $realtime);
    edge_ns = $realtime;
  endtask

  // Soft resets that overlap. USB_RESET starts first, and a write of USB_RESET and
  // SAS_RESET during it starts SAS_RESET without extending the USB reset, so each
  // port reopens 1,024 core cycles after its own start, and CONTROL shows the SAS
  // reset alone once the USB reset has ended.
  task automatic staggered_resets();
    realtime usb_edge_ns;
    realtime sas_edge_ns;
    real length_ns = SOFT_RESET_CYCLES * core_ns;
    real margin_ns = 60.0 + 10 * core_ns + 4 * SAS_NS;
    traffic_on = 0;
    control_write(USB_RESET, usb_edge_ns);
    reset_models(RESET_USB);
    #(usb_edge_ns + margin_ns - $realtime);
    usb_quiet = 1;
    usb_abandon = 1;
    while (usb_abandon) #(1.0);

    control_write(USB_RESET | SAS_RESET, sas_edge_ns);
    reset_models(RESET_SAS);
    #(sas_edge_ns + margin_ns - $realtime);
    close_sas();
    preload_command();
    first_cycle_frame();
    stale_frame();
    fork
      begin
        #(usb_edge_ns + length_ns - 3 * SAS_NS - $realtime);
        usb_quiet = 0;
        usb_first_access_ns = 0;
        usb_watch_ns = $realtime;
      end
      begin
        #(sas_edge_ns + length_ns - 3 * SAS_NS - $realtime);
        sas_quiet = 0;
        sas_open_ns = 0;
        sas_watch_ns = $realtime;
      end
      begin
        // A read's value is taken at the end of its command byte, 800 ns in
        reg_check(REG_CONTROL, control_value(USB_RESET | SAS_RESET), 32'hF, "CONTROL with USB_RESET and SAS_RESET overlapping");
        if ($realtime + 800.0 < usb_edge_ns + length_ns + 200.0) #(usb_edge_ns + length_ns - 600.0 - $realtime);
        reg_check(REG_CONTROL, control_value(SAS_RESET), 32'hF, "CONTROL after USB_RESET ended during SAS_RESET");
      end
    join
    #(SAS_NS * 20);
    check_reopen("USB", usb_first_access_ns, usb_edge_ns, USB_NS);
    check_reopen("SAS", sas_open_ns, sas_edge_ns, SAS_NS);
    reg_check(REG_CRC_COUNT, refm.crc_count, 32'hFFFF_FFFF, "CRC_COUNT after a frame in the first cycle after the SAS reset");
    reg_check(REG_CONTROL, control_value(0), 32'hF, "CONTROL after overlapping soft resets");
  endtask

  task automatic check_reopen(string port, realtime opened_ns, realtime edge_ns, real period_ns);
    real length_ns = SOFT_RESET_CYCLES * core_ns;
    real slack_ns = 160.0 + 12 * core_ns + 8 * period_ns;
    if (opened_ns == 0) begin
      fail($sformatf("%s port did not reopen after the soft reset", port));
      return;
    end
    if (opened_ns - edge_ns < length_ns - period_ns || opened_ns - edge_ns > length_ns + slack_ns)
      fail($sformatf("%s port reopened %0.1f ns after the CONTROL write, expected %0.1f to %0.1f", port, opened_ns - edge_ns,
                     length_ns - period_ns, length_ns + slack_ns));
    else note($sformatf("%s port reopened %0.1f ns after the CONTROL write", port, opened_ns - edge_ns));
  endtask

  // A Command IU ready in the command pipe when its port opens
  task automatic preload_command();
    brg_cmd c = new_nodata(fresh_tag(), rnd_range(0, TARGETS - 1), OP_TEST_UNIT_READY);
    host.send(c);
  endtask

  // The SAS port is closed: the device drops the frame it was sending and starts
  // nothing until it sees sas_rx_rdy_o high again
  task automatic close_sas();
    sas_quiet = 1;
    sas_wait_ready = 1;
    dev.current = null;
  endtask

  // The first frame after the reset, sent in the first cycle that sas_rx_rdy_o is
  // high. Its bad CRC is counted in CRC_COUNT only if the bridge took every word,
  // which check_counters sees at the end of the run if no rst_n_i comes between.
  task automatic first_cycle_frame();
    bit [7:0] none[$];
    brg_sas_frame f = dev.targets[2].response_frame(16'd9, ST_GOOD, 2'd0, none, 8'h0);
    f.words[f.words.size() - 1] ^= 32'h0000_0001;
    dev.inject(f);
    refm.crc_count++;
  endtask

  // A frame right behind it; its target is in nexus recovery then, so the bridge
  // discards it
  task automatic stale_frame();
    bit [7:0] none[$];
    brg_sas_frame f = dev.targets[3].response_frame(16'd7, ST_GOOD, 2'd0, none, 8'h0);
    dev.inject(f);
    refm.discard_count++;
  endtask

  // Every target gets its I_T NEXUS RESET and answers; STATUS shows none in recovery
  task automatic wait_recovery(real timeout_ns = 200000.0);
    realtime limit = $realtime + timeout_ns;
    bit [31:0] value;
    while (dev.recovering()) begin
      if ($realtime > limit) begin
        for (int t = 0; t < TARGETS; t++)
          if (dev.targets[t].recovery_needed)
            fail($sformatf("target %0d got no I_T NEXUS RESET after the reset (CLEAR seen %0d)", t, dev.targets[t].clear_seen));
        return;
      end
      #(200.0);
    end
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, value);
      if (value[15:8] == 0) return;
    end
    fail($sformatf("STATUS %08h still shows targets in nexus recovery", value));
  endtask

  // rst_n_i until exactly its minimum length after the last clock has started,
  // then addresses; judge no output before reset has acted.
  // The simulator clears a flop on an edge of its reset, and a random start can
  // leave a reset synchronizer's input low with no edge to come. So rst_n_i falls
  // just after time zero with test_mode_i high, which lifts every synchronizer's
  // input until then, and test_mode_i falls before the first clock edge.
  task automatic bring_up();
    test_mode = 1;
    rst_n = 1;
    #(0.1);
    rst_n = 0;
    #(0.1);
    test_mode = 0;
    reset_models(RESET_PIN);
    #(100.0);
    checks_on = 1;
    usb_quiet = 1;
    sas_quiet = 1;
    sas_wait_ready = 1;
    #(clocks_running_ns + PIN_RESET_NS - $realtime);
    release_pin();
    start_up(0);
  endtask

  // The start-up sequence. The drives ignore the recovery that follows
  // rst_n_i, since it is addressed with registers still at 0, so the bench
  // programs the addresses and reruns the recovery with a SAS reset.
  task automatic start_up(bit readback);
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");
    program_addresses(readback);
    soft_reset(SAS_RESET, 0);
    wait_recovery();
  endtask

  // ------------------------------------------------------------------
  // Commands

  function automatic bit [15:0] fresh_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  task automatic await(brg_cmd c, real timeout_ns = 400000.0);
    realtime limit = $realtime + timeout_ns;
    while (!c.done && !(c.expect_kind == EXPECT_NONE && (c.killed || c.aborted))) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: no final IU within %0.0f us", c.name(), timeout_ns / 1000.0));
        return;
      end
      #(100.0);
    end
  endtask

  task automatic await_issued(brg_cmd c, real timeout_ns = 100000.0);
    realtime limit = $realtime + timeout_ns;
    while (!c.issued) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: no COMMAND frame within %0.0f us", c.name(), timeout_ns / 1000.0));
        return;
      end
      #(50.0);
    end
  endtask

  // Everything sent is answered and the device is idle
  task automatic drain(real timeout_ns = 400000.0);
    realtime limit = $realtime + timeout_ns;
    while (sb.open_count() > 0 || dev.busy() || host.out_pipe[0].size() > 0) begin
      if ($realtime > limit) begin
        fail("traffic did not drain");
        sb.list_open();
        return;
      end
      #(500.0);
    end
    #(3000.0);
  endtask

  task automatic finish_run();
    drain();
    check_counters();
    reg_check(REG_STATUS, 0, 32'h7F03_FF07, "STATUS when idle");
    sb.final_check();
    if (usb_open_words[1] != 0) fail("the status pipe holds part of an IU");
    if (usb_open_words[2] != 0) fail("the data-in pipe holds an uncommitted packet");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Random target behaviour for mixed traffic
  function automatic void shape(brg_cmd c, bit endings);
    c.attr = 3'(rnd_range(0, 2));
    c.task_priority = 4'(rnd_range(0, 15));
    c.first_delay_ns = rnd_range(100, 2000);
    c.response_delay_ns = rnd_range(50, 500);
    c.window_delay_ns = rnd_range(50, 800);
    if (c.candidate) c.frame_bytes = chance(20) ? 512 : 1024;
    if (!endings) return;
    if (chance(12)) begin
      if (c.write) begin
        int asked = 4 * rnd_range(1, c.length / 8);
        c.windows.delete();
        c.windows.push_back(asked);
      end
      else c.data_bytes = 4 * rnd_range(1, c.length / 4 - 1);
    end
    if (chance(12)) give_sense(c, ST_CHECK_CONDITION, 4 * rnd_range(3, 10));
    else if (chance(3)) begin
      c.datapres = 1;
      c.response_code = 8'h00;
    end
  endfunction

  function automatic brg_cmd random_command(int t, bit write, int min_bytes, int max_bytes, bit endings);
    brg_cmd c;
    int bytes = 4 * rnd_range(min_bytes / 4, max_bytes / 4);
    if (write) c = new_write(fresh_tag(), t, bytes, chance(40) ? 4 * rnd_range(256, bytes / 4) : 0);
    else c = new_read(fresh_tag(), t, bytes);
    shape(c, endings);
    return c;
  endfunction

  // One stream of commands to one target, one at a time
  task automatic traffic_loop(int t, bit write, int min_bytes, int max_bytes, bit endings);
    traffic_threads++;
    while (traffic_on) begin
      brg_cmd c = random_command(t, write, min_bytes, max_bytes, endings);
      host.send(c);
      await(c, 2.0e6);
    end
    traffic_threads--;
  endtask

  task automatic start_traffic(int min_bytes, int max_bytes, bit endings);
    traffic_on = 1;
    for (int t = 0; t < TARGETS; t++) begin
      automatic int target = t;
      fork
        traffic_loop(target, 0, min_bytes, max_bytes, endings);
        traffic_loop(target, 1, min_bytes, max_bytes, endings);
      join_none
    end
    #(1.0);
  endtask

  // Stops the streams after their current command
  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_threads > 0) #(500.0);
  endtask

  // The host holds an IN pipe's flag low in stretches of several microseconds
  bit hold_on[4];
  int hold_loops;

  task automatic hold_loop(int pipe, int hold_min_ns, int hold_max_ns, int open_min_ns, int open_max_ns);
    hold_loops++;
    while (hold_on[pipe]) begin
      usb_hold_in[pipe] = 1;
      #(rnd_range(hold_min_ns, hold_max_ns));
      usb_hold_in[pipe] = 0;
      #(rnd_range(open_min_ns, open_max_ns));
    end
    hold_loops--;
  endtask

  task automatic start_holds(int pipe, int hold_min_ns, int hold_max_ns, int open_min_ns, int open_max_ns);
    hold_on[pipe] = 1;
    fork
      hold_loop(pipe, hold_min_ns, hold_max_ns, open_min_ns, open_max_ns);
    join_none
    #(1.0);
  endtask

  task automatic stop_holds();
    foreach (hold_on[p]) hold_on[p] = 0;
    while (hold_loops > 0) #(100.0);
  endtask

  // The sense pool at its limit. With the status pipe held, sense data stays
  // in its records, and every command in a slot besides the held reads holds
  // one, so STATUS tells how many are taken. Waiting reads then get the CDB
  // records that are left, up to 32 in all, and the next one gets TASK SET
  // FULL. A record lost earlier in the run shows here.
  task automatic probe_records();
    brg_cmd held[$];
    brg_cmd sensed[$];
    brg_cmd waiting[$];
    brg_cmd c;
    bit [31:0] value;
    int sense_held;
    int cdb_free;
    for (int t = 0; t < TARGETS; t++) begin
      c = new_read(fresh_tag(), t, 1024, 0);
      c.hold = 1;
      host.send(c);
      held.push_back(c);
    end
    foreach (held[i]) await_issued(held[i]);
    usb_hold_in[1] = 1;
    for (int i = 0; i < 24; i++) begin
      c = new_nodata(fresh_tag(), i % TARGETS);
      give_sense(c, ST_CHECK_CONDITION, 32 - 4 * (i % 3));
      c.first_delay_ns = 100.0;
      host.send(c);
      sensed.push_back(c);
    end
    foreach (sensed[i]) while (!sensed[i].responded) #(200.0);
    #(3000.0);
    reg_read(REG_STATUS, value);
    sense_held = int'(value[30:24]) - TARGETS;
    note($sformatf("%0d records hold sense data with the status pipe held", sense_held));
    if (sense_held < 0 || sense_held > sensed.size()) fail($sformatf("STATUS %08h with %0d reads held", value, TARGETS));
    refm.sense_records = sense_held;
    cdb_free = RECORDS - sense_held < CDB_RECORDS ? RECORDS - sense_held : CDB_RECORDS;
    for (int i = 0; i <= cdb_free; i++) begin
      c = new_read(fresh_tag(), i % TARGETS, 1024, 256 * (1 + i % 3));
      if (i % 2) give_sense(c, ST_CHECK_CONDITION, 4 * (1 + i % 8));
      host.send(c);
      waiting.push_back(c);
    end
    while (host.out_pipe[0].size() != 0) #(100.0);
    #(2000.0);
    reg_check(REG_TSF_COUNT, refm.tsf_count, 32'hFFFF_FFFF, "TSF_COUNT with the records taken");
    reg_check(REG_CMD_COUNT, refm.cmd_count, 32'hFFFF_FFFF, "CMD_COUNT with the records taken");
    refm.sense_records = 0;
    usb_hold_in[1] = 0;
    foreach (held[i]) held[i].hold = 0;
    foreach (sensed[i]) await(sensed[i]);
    foreach (waiting[i]) await(waiting[i]);
    foreach (held[i]) await(held[i]);
  endtask

  function automatic real mbps(longint unsigned bytes, realtime from_ns, realtime to_ns);
    if (to_ns <= from_ns) return 0.0;
    return real'(bytes) * 1000.0 / (to_ns - from_ns);
  endfunction

  // ------------------------------------------------------------------
  // workload: mixed reads and writes to all eight targets, for power

  task automatic throttle_loop();
    while (traffic_on) begin
      #(rnd_range(20000, 40000));
      usb_drain[rnd_range(1, 2)] = 1;
      #(rnd_range(2000, 6000));
      usb_drain[1] = 4;
      usb_drain[2] = 4;
    end
  endtask

  task automatic run_workload();
    realtime from_ns;
    longint unsigned moved;
    sas_tx_rdy_drop_percent = 2;
    dev.pause_percent = 1;
    dev.gap_percent = 2;
    from_ns = $realtime;
    moved = host.din_bytes + host.dout_bytes;
    start_traffic(512, 8192, 1);
    fork
      throttle_loop();
    join_none
    #(200000.0);
    stop_traffic();
    $display("FIGURE workload_mbps %0.1f", mbps(host.din_bytes + host.dout_bytes - moved, from_ns, $realtime));
    sas_tx_rdy_drop_percent = 0;
    dev.pause_percent = 0;
    dev.gap_percent = 0;
  endtask

  // ------------------------------------------------------------------
  // read_stream and write_stream: long commands, device back to back

  // The window of 64 KB past the first and last 8 KB holds 64 full frames and the
  // turn from one command to the next
  localparam int STREAM_COMMANDS = 2;
  localparam int STREAM_BYTES = 40960;
  localparam int STREAM_SKIP = 8192;

  task automatic run_read_stream();
    brg_cmd reads[$];
    host.window_from = STREAM_SKIP;
    host.window_to = STREAM_COMMANDS * STREAM_BYTES - STREAM_SKIP;
    for (int t = 0; t < STREAM_COMMANDS; t++) begin
      brg_cmd c = new_read(fresh_tag(), t, STREAM_BYTES);
      c.first_delay_ns = 300.0;
      c.response_delay_ns = 20.0;
      host.send(c);
      reads.push_back(c);
    end
    foreach (reads[i]) await(reads[i], 4.0e6);
    $display("FIGURE read_mbps %0.1f", mbps(host.window_to - host.window_from, host.din_from_ns, host.din_to_ns));
  endtask

  task automatic run_write_stream();
    brg_cmd writes[$];
    host.window_from = STREAM_SKIP;
    host.window_to = STREAM_COMMANDS * STREAM_BYTES - STREAM_SKIP;
    for (int t = 0; t < STREAM_COMMANDS; t++) begin
      brg_cmd c = new_write(fresh_tag(), t, STREAM_BYTES);
      c.first_delay_ns = 300.0;
      c.response_delay_ns = 20.0;
      host.send(c);
      writes.push_back(c);
    end
    foreach (writes[i]) await(writes[i], 4.0e6);
    $display("FIGURE write_mbps %0.1f", mbps(host.window_to - host.window_from, host.dout_from_ns, host.dout_to_ns));
  endtask

  // ------------------------------------------------------------------
  // tags: slots, SAS tags, CDB records, TASK SET FULL, IU checks

  task automatic run_tags();
    brg_cmd held[$];
    brg_cmd checks[$];
    brg_cmd c;
    brg_cmd x;

    // Every slot taken: per target an issued read, a read that waits for the
    // first, and writes. All are held at their RESPONSE, and on release every
    // slot is bound to a pipe in turn. The writes take the upper slots, where
    // their XFER_RDYs stay pending while the reads' RESPONSEs arrive.
    for (int i = 0; i < SLOTS; i++) begin
      if (i < 2 * TARGETS) c = new_read(fresh_tag(), i % TARGETS, 1024);
      else c = new_write(fresh_tag(), i % TARGETS, 64);
      c.hold = 1;
      host.send(c);
      held.push_back(c);
    end
    foreach (held[i]) if (i < TARGETS || i >= 2 * TARGETS) await_issued(held[i]);
    while (host.out_pipe[0].size() != 0) #(100.0);
    #(2000.0);
    reg_check(REG_STATUS, SLOTS << 24, 32'h7F00_0000, "STATUS slots in use, all slots taken");

    // With no slot free: TASK SET FULL, but LUN, CDB length and overlap come first
    checks.push_back(new_nodata(fresh_tag(), 5));
    checks.push_back(new_read(fresh_tag(), 6, 1024));
    checks.push_back(new_nodata(held[10].tag, 3));
    c = new_nodata(fresh_tag(), 1);
    c.lun[1] = 8'd9;
    checks.push_back(c);
    c = new_nodata(fresh_tag(), 1);
    c.lun[0] = 8'h40;
    checks.push_back(c);
    c = new_nodata(fresh_tag(), 1);
    c.lun[6] = 8'h01;
    checks.push_back(c);
    c = new_nodata(fresh_tag(), 2);
    c.addl_cdb = 6'd4;
    checks.push_back(c);
    foreach (checks[i]) host.send(checks[i]);
    host.send_stray(32'h0000_1234);
    host.send_stray(32'h77AA_0001);
    checks.delete();
    checks.push_back(new_tmf(fresh_tag(), 0, TMF_ABORT_TASK_SET, held[0].tag));
    checks.push_back(new_tmf(fresh_tag(), 0, 8'h08, 16'h0));
    checks.push_back(new_tmf(fresh_tag(), 4, TMF_ABORT_TASK, 16'hBEEF));
    foreach (checks[i]) host.send(checks[i]);
    foreach (checks[i]) await(checks[i]);
    #(2000.0);
    reg_check(REG_TSF_COUNT, refm.tsf_count, 32'hFFFF_FFFF, "TSF_COUNT with all slots taken");
    reg_check(REG_CMD_COUNT, refm.cmd_count, 32'hFFFF_FFFF, "CMD_COUNT with all slots taken");
    foreach (held[i]) held[i].hold = 0;
    drain();
    reg_check(REG_STATUS, 0, 32'h7F00_0000, "STATUS slots in use after release");
    foreach (held[i])
      if (held[i].sas_tag != i / TARGETS) fail($sformatf("%s got SAS tag %0d, the lowest free was %0d", held[i].name(), held[i].sas_tag, i / TARGETS));

    // All 32 SAS tags of one target, handed out lowest first
    held.delete();
    for (int i = 0; i < SAS_TAGS; i++) begin
      c = new_nodata(fresh_tag(), 2, i % 2 ? OP_SYNC_CACHE10 : OP_TEST_UNIT_READY);
      c.hold = 1;
      host.send(c);
      held.push_back(c);
    end
    foreach (held[i]) await_issued(held[i]);
    foreach (held[i]) if (held[i].sas_tag != i) fail($sformatf("%s got SAS tag %0d, expected %0d", held[i].name(), held[i].sas_tag, i));
    c = new_write(fresh_tag(), 2, 4096);
    host.send(c);
    await(c);
    x = new_read(fresh_tag(), 3, 2048);
    host.send(x);
    await(x);

    // ABORT TASK still works on the full target, and the freed tag is reused
    c = new_tmf(fresh_tag(), 2, TMF_ABORT_TASK, held[5].tag);
    host.send(c);
    await(c);
    if (!held[5].task_seen) fail("no TASK frame for the command aborted on the full target");
    x = new_nodata(fresh_tag(), 2);
    host.send(x);
    await_issued(x);
    if (x.sas_tag != 5) fail($sformatf("%s got SAS tag %0d after tag 5 was freed", x.name(), x.sas_tag));
    foreach (held[i]) held[i].hold = 0;
    drain();

    // CDB records: one held read per target issued, sixteen waiting, then TASK
    // SET FULL. Sense data goes through the lowest record first, and frames
    // without sense data arrive while the sixteen CDBs are held.
    x = new_nodata(fresh_tag(), 1);
    give_sense(x, ST_CHECK_CONDITION, 32);
    host.send(x);
    await(x);
    held.delete();
    for (int t = 4; t < 8; t++) begin
      c = new_read(fresh_tag(), t, 1024, 0);
      c.hold = 1;
      host.send(c);
      held.push_back(c);
    end
    foreach (held[i]) await_issued(held[i]);
    for (int i = 0; i < CDB_RECORDS; i++) begin
      c = new_read(fresh_tag(), 4 + i % 4, 1024);
      c.first_delay_ns = 100.0;
      host.send(c);
    end
    checks.delete();
    checks.push_back(new_nodata(fresh_tag(), 2));
    checks.push_back(new_read(fresh_tag(), 3, 2048));
    checks.push_back(new_write(fresh_tag(), 1, 1024));
    foreach (checks[i]) host.send(checks[i]);
    foreach (checks[i]) await(checks[i]);
    c = new_read(fresh_tag(), 6, 1024);
    host.send(c);
    await(c);
    x = new_write(fresh_tag(), 6, 2048);
    host.send(x);
    await(x);
    #(2000.0);
    reg_check(REG_STATUS, (CDB_RECORDS + 4) << 24, 32'h7F00_0000, "STATUS slots in use with sixteen reads waiting");
    foreach (held[i]) held[i].hold = 0;
    drain();

    // CDB and sense records share the pool of 32
    probe_records();
  endtask

  // ------------------------------------------------------------------
  // order: Write Ready latency, XFER_RDY order and windows, interleaved
  // reads, reads that wait, early ends and CHECK CONDITION

  task automatic run_order();
    brg_cmd list[$];
    brg_cmd c;
    brg_cmd a;
    brg_cmd b;
    bit [31:0] value;
    real pin_ns;

    // Write Ready latency with the data-out pipe unbound and the status pipe idle
    c = new_write(fresh_tag(), 1, 4096);
    host.send(c);
    await(c);
    pin_ns = c.write_ready_ns - c.first_xfer_ns;
    reg_read(REG_WREADY_LATENCY, value);
    $display("FIGURE wready_latency %0d", value);
    $display("FIGURE wready_pin_ns %0.1f", pin_ns);
    value = value & 32'hFF;
    if (value == 0 || value > WREADY_LIMIT)
      fail($sformatf("WREADY_LATENCY %0d core cycles with both pipes free, limit %0d", value, WREADY_LIMIT));
    if (pin_ns <= 0.0 || pin_ns > 1000.0) fail($sformatf("Write Ready %0.1f ns after the last XFER_RDY word at the pins", pin_ns));

    // First XFER_RDYs in reverse command order, several windows each
    for (int t = 0; t < 4; t++) begin
      c = new_write(fresh_tag(), t, 6144, 2048);
      c.first_delay_ns = 6000.0 - 1500.0 * t;
      c.window_delay_ns = 300.0 + 700.0 * t;
      list.push_back(c);
    end
    c = new_write(fresh_tag(), 4, 6144, 1024);
    c.window_delay_ns = 2000.0;
    list.push_back(c);
    foreach (list[i]) host.send(list[i]);
    foreach (list[i]) await(list[i], 2.0e6);
    list.delete();

    // Reads to all eight targets at once behind a slow host
    usb_drain[2] = 1;
    for (int t = 0; t < TARGETS; t++) begin
      c = new_read(fresh_tag(), t, 8192 + 4 * t);
      c.first_delay_ns = 200.0 + 150.0 * t;
      c.frame_bytes = t % 3 == 0 ? 512 : 1024;
      list.push_back(c);
    end
    foreach (list[i]) host.send(list[i]);
    #(30000.0);
    usb_drain[2] = 4;
    foreach (list[i]) await(list[i]);
    list.delete();

    // Two reads on one target: the second is issued after the first's RESPONSE
    a = new_read(fresh_tag(), 5, 16384);
    b = new_read(fresh_tag(), 5, 4096);
    host.send(a);
    host.send(b);
    await(a);
    await(b);
    if (b.issued_ns < a.issued_ns) fail("the waiting read was issued before the first");

    // Reads and writes that the target ends early
    c = new_read(fresh_tag(), 0, 8192, 2048);
    list.push_back(c);
    c = new_read(fresh_tag(), 1, 4096, 1028);
    give_sense(c, ST_CHECK_CONDITION, 20);
    list.push_back(c);
    c = new_write(fresh_tag(), 2, 8192);
    c.windows.delete();
    c.windows.push_back(4096);
    give_sense(c, ST_CHECK_CONDITION, 36);
    list.push_back(c);
    c = new_write(fresh_tag(), 2, 4096);
    list.push_back(c);
    c = new_write(fresh_tag(), 3, 4096);
    c.windows.delete();
    give_sense(c, ST_CHECK_CONDITION, 32);
    list.push_back(c);
    c = new_nodata(fresh_tag(), 3, OP_SYNC_CACHE10);
    c.status = ST_BUSY;
    list.push_back(c);
    foreach (list[i]) host.send(list[i]);
    foreach (list[i]) await(list[i]);
    list.delete();

    // CHECK CONDITIONs back to back on one target: reads in turn, writes at once
    for (int k = 0; k < 4; k++) begin
      c = new_read(fresh_tag(), 6, 2048, k == 3 ? 0 : 1024);
      if (k == 2) begin
        c.status = ST_CHECK_CONDITION;
        c.datapres = 1;
        c.response_code = 8'h00;
      end
      else give_sense(c, ST_CHECK_CONDITION, 32 - 4 * k);
      c.response_delay_ns = 0.0;
      list.push_back(c);
    end
    for (int k = 0; k < 4; k++) begin
      c = new_write(fresh_tag(), 6, 2048);
      c.windows.delete();
      c.first_delay_ns = 200.0;
      c.response_delay_ns = 0.0;
      give_sense(c, ST_CHECK_CONDITION, 24 + 4 * k);
      list.push_back(c);
    end
    foreach (list[i]) host.send(list[i]);
    foreach (list[i]) await(list[i]);
    list.delete();

    // Sense and CDB records in use together while one read holds the data-in
    // pipe: six reads end with sense data behind it, twelve wait for them
    usb_drain[2] = 0;
    a = new_read(fresh_tag(), 1, 36864);
    host.send(a);
    while (!a.read_ready) #(50.0);
    for (int t = 2; t < TARGETS; t++) begin
      c = new_read(fresh_tag(), t, 1024);
      give_sense(c, ST_CHECK_CONDITION, 32);
      c.response_delay_ns = 0.0;
      list.push_back(c);
      for (int k = 0; k < 2; k++) list.push_back(new_read(fresh_tag(), t, 512));
      c = new_nodata(fresh_tag(), t);
      give_sense(c, ST_CHECK_CONDITION, 28);
      list.push_back(c);
    end
    foreach (list[i]) host.send(list[i]);
    #(30000.0);
    usb_drain[2] = 4;
    await(a);
    foreach (list[i]) await(list[i], 1.0e6);
    list.delete();

    // Packet edges: exactly one packet, one packet and a word, an odd word count
    c = new_read(fresh_tag(), 7, 1024);
    list.push_back(c);
    c = new_read(fresh_tag(), 7, 1028);
    list.push_back(c);
    c = new_read(fresh_tag(), 7, 3076);
    c.frame_bytes = 1020;
    list.push_back(c);
    c = new_nodata(fresh_tag(), 7, OP_INQUIRY);
    c.length = 36;
    c.data_bytes = 36;
    list.push_back(c);
    foreach (list[i]) host.send(list[i]);
    foreach (list[i]) await(list[i]);
    list.delete();

    closing_order();
    grant_turns(5);
    sense_stress(1);
    drain();
    probe_records();
  endtask

  // Sense IUs behind a held data-in pipe. The host stops taking pipe 2 a few
  // words before the end of each read's data, when the RESPONSE is in and
  // the Sense IU is ready, and the IU must still wait for the closing pktend.
  task automatic closing_order();
    brg_cmd list[$];
    brg_cmd c;

    // Short read on a packet boundary, short read with a partial packet,
    // a whole read, and response data instead of sense
    c = new_read(fresh_tag(), 2, 8192, 2048);
    give_sense(c, ST_CHECK_CONDITION, 20);
    c.throttle_at = 2048 - 16;
    list.push_back(c);
    c = new_read(fresh_tag(), 3, 4096, 1028);
    give_sense(c, ST_CHECK_CONDITION, 32);
    c.throttle_at = 1028 - 8;
    list.push_back(c);
    c = new_read(fresh_tag(), 4, 4096);
    c.throttle_at = 4096 - 64;
    list.push_back(c);
    c = new_read(fresh_tag(), 5, 2048, 516);
    c.status = ST_CHECK_CONDITION;
    c.datapres = 1;
    c.response_code = 8'h00;
    c.throttle_at = 516 - 4;
    list.push_back(c);
    foreach (list[i]) begin
      list[i].response_delay_ns = 0.0;
      host.send(list[i]);
      while (!usb_hold_in[2] && !list[i].done) #(10.0);
      #(8000.0);
      usb_hold_in[2] = 0;
      await(list[i]);
    end
    list.delete();

    // Pipe 2 held for long stretches under reads on three targets at once
    start_holds(2, 2000, 5000, 1000, 3000);
    for (int t = 0; t < 3; t++) begin
      c = new_read(fresh_tag(), t, 4096, 512 * (t + 1) + 4 * t);
      if (t != 1) give_sense(c, ST_CHECK_CONDITION, 12 + 8 * t);
      c.response_delay_ns = 0.0;
      list.push_back(c);
    end
    foreach (list[i]) host.send(list[i]);
    foreach (list[i]) await(list[i]);
    stop_holds();
  endtask

  // Grants go round. With the status pipe held no read is bound, so all
  // eight targets share six data-in slots. Each target has one read at a
  // time and sends the next as soon as the last one's RESPONSE has freed its
  // grant, so reads keep waiting for the slots. A read that waits for its
  // first grant may see each other target's read pass it once.
  task automatic grant_turns(int reads);
    brg_cmd list[$];
    usb_hold_in[1] = 1;
    dev.grant_turns = 1;
    for (int t = 0; t < TARGETS; t++) begin
      automatic int target = t;
      fork
        for (int k = 0; k < reads; k++) begin
          brg_cmd c = new_read(fresh_tag(), target, 1024, 0);
          c.first_delay_ns = rnd_range(3000, 6000);
          host.send(c);
          list.push_back(c);
          while (!c.responded) #(100.0);
        end
      join_none
    end
    #(1.0);
    while (list.size() < reads * TARGETS) #(500.0);
    foreach (list[i]) while (!list[i].responded) #(200.0);
    note($sformatf("a read waiting for its first grant was passed at most %0d times", dev.most_passed));
    dev.grant_turns = 0;
    usb_hold_in[1] = 0;
    foreach (list[i]) await(list[i]);
  endtask

  // Sense records turn over: CHECK CONDITION with sense data on every target,
  // reads that wait behind each target's issued read, and the status pipe
  // held now and then, so that records fill and free out of order
  task automatic sense_stress(int rounds);
    brg_cmd list[$];
    brg_cmd c;
    start_holds(1, 2000, 6000, 500, 3000);
    for (int r = 0; r < rounds; r++) begin
      for (int t = 0; t < TARGETS; t++) begin
        for (int k = 0; k < 3; k++) begin
          c = new_read(fresh_tag(), t, 2048, k == 1 ? 516 : 256 * (k + 1));
          give_sense(c, ST_CHECK_CONDITION, 4 * rnd_range(1, 10));
          c.first_delay_ns = rnd_range(100, 600);
          c.response_delay_ns = rnd_range(0, 300);
          list.push_back(c);
        end
        c = new_nodata(fresh_tag(), t, r % 2 ? OP_SYNC_CACHE10 : OP_TEST_UNIT_READY);
        give_sense(c, ST_CHECK_CONDITION, 4 * rnd_range(1, 8));
        c.first_delay_ns = rnd_range(100, 3000);
        list.push_back(c);
      end
      foreach (list[i]) host.send(list[i]);
      foreach (list[i]) await(list[i]);
      list.delete();
    end
    stop_holds();
  endtask

  // ------------------------------------------------------------------
  // errors: frames the bridge must discard, each counted

  task automatic run_errors();
    brg_cmd list[$];
    brg_cmd c;
    brg_cmd a;
    brg_cmd b;
    brg_sas_frame f;
    bit [31:0] payload[$];
    int unsigned kinds[$];

    // A spoiled copy goes ahead of a good RESPONSE
    kinds = '{INJ_RESP_CRC, INJ_RESP_DEST, INJ_RESP_SOURCE, INJ_RESP_LENGTH, INJ_RESP_TAG, INJ_RESP_BIG_TAG,
              INJ_RESP_TYPE, INJ_RESP_LONG, INJ_TMF_TAG};
    foreach (kinds[k]) begin
      c = k % 2 ? new_read(fresh_tag(), k % TARGETS, 2048) : new_nodata(fresh_tag(), k % TARGETS);
      c.inject = kinds[k];
      if (k == 3) give_sense(c, ST_CHECK_CONDITION, 20);
      list.push_back(c);
    end

    // DATA with a bad CRC or the wrong offset; each uses up a grant
    c = new_read(fresh_tag(), 0, 8192);
    c.inject = INJ_DATA_CRC;
    c.inject_frame = 1;
    list.push_back(c);
    c = new_read(fresh_tag(), 1, 8192);
    c.inject = INJ_DATA_OFFSET;
    c.inject_frame = 2;
    list.push_back(c);

    // XFER_RDY at a wrong offset, with a bad CRC, and for a window while one is open
    c = new_write(fresh_tag(), 2, 8192, 4096);
    c.inject = INJ_XFER_OFFSET;
    list.push_back(c);
    c = new_write(fresh_tag(), 3, 8192, 4096);
    c.inject = INJ_XFER_CRC;
    list.push_back(c);
    c = new_write(fresh_tag(), 5, 4096);
    c.inject = INJ_XFER_TYPE;
    list.push_back(c);
    c = new_write(fresh_tag(), 4, 16384, 8192);
    c.inject = INJ_XFER_EARLY;
    list.push_back(c);

    // RESPONSEs that break the length rules go ahead of the good one: sense
    // data not in whole words or longer than any frame can carry, response
    // data not in whole words or missing, and the reserved datapres 3
    c = new_nodata(fresh_tag(), 6);
    give_sense(c, ST_CHECK_CONDITION, 20);
    c.bad_responses = '{0, 1, 2};
    list.push_back(c);
    c = new_read(fresh_tag(), 7, 4096, 2048);
    give_sense(c, ST_CHECK_CONDITION, 20);
    c.bad_responses = '{3, 4};
    list.push_back(c);
    c = new_nodata(fresh_tag(), 0, OP_SYNC_CACHE10);
    give_sense(c, ST_CHECK_CONDITION, 20);
    c.bad_responses = '{5, 6, 7};
    list.push_back(c);

    // The longest legal RESPONSE, 263 words after its descriptor, carries
    // 1,000 bytes of sense data, of which the host gets 32
    c = new_nodata(fresh_tag(), 1);
    give_sense(c, ST_CHECK_CONDITION, 1000);
    list.push_back(c);
    foreach (list[i]) host.send(list[i]);
    foreach (list[i]) await(list[i]);
    list.delete();
    check_counters();

    // DATA without a grant: read b has its one slot staged while read a holds the data-in pipe
    usb_drain[2] = 1;
    a = new_read(fresh_tag(), 5, 32768);
    a.hold = 1;
    host.send(a);
    while (!a.read_ready) #(20.0);
    b = new_read(fresh_tag(), 6, 8192);
    b.first_delay_ns = 300.0;
    host.send(b);
    await_issued(b);
    while (b.frames_out < 1 || dev.targets[6].grants != 0) #(100.0);
    #(1000.0);
    if (a.responded || b.read_ready) fail("the long read no longer holds the data-in pipe");
    for (int i = 0; i < 256; i++) payload.push_back(32'hDEAD_0000 + i);
    f = build_frame(6, FT_DATA, 16'(b.sas_tag), 32'd1024, payload);
    dev.inject(f);
    refm.discard_count++;
    #(20000.0);
    usb_drain[2] = 4;
    a.hold = 0;
    await(a);
    await(b);

    // DATA for a write, which takes no data-in
    c = new_write(fresh_tag(), 7, 4096);
    c.first_delay_ns = 20000.0;
    host.send(c);
    await_issued(c);
    payload.delete();
    for (int i = 0; i < 16; i++) payload.push_back(data_word(c.id, 4 * i, 0));
    f = build_frame(7, FT_DATA, 16'(c.sas_tag), 32'd0, payload);
    dev.inject(f);
    refm.discard_count++;
    await(c);

    // A frame for a read that waits in its slot; it holds the lowest free SAS tag
    a = new_read(fresh_tag(), 3, 1024, 0);
    a.hold = 1;
    host.send(a);
    await_issued(a);
    b = new_read(fresh_tag(), 3, 1024);
    host.send(b);
    #(3000.0);
    begin
      bit [7:0] none[$];
      f = dev.targets[3].response_frame(16'(a.sas_tag + 1), ST_GOOD, 2'd0, none, 8'h0);
    end
    dev.inject(f);
    refm.discard_count++;
    #(3000.0);
    a.hold = 0;
    await(a);
    await(b);
    if (b.sas_tag != a.sas_tag + 1) fail($sformatf("waiting read got SAS tag %0d, expected %0d", b.sas_tag, a.sas_tag + 1));

    // Bad descriptors: a GRANT from the device, and a frame with bit 27 set
    f = new();
    f.target = -1;
    f.words.push_back({DK_GRANT, 1'b0, 3'd1, 24'h0});
    f.ctls.push_back(CTL_FIRST);
    dev.inject(f);
    refm.discard_count++;
    begin
      bit [7:0] none[$];
      f = dev.targets[1].response_frame(16'd3, ST_GOOD, 2'd0, none, 8'h0);
    end
    f.words[0][27] = 1'b1;
    f.target = -1;
    dev.inject(f);
    refm.discard_count++;

    // The rest of a frame whose descriptor was lost counts once
    f = new();
    f.target = -1;
    f.words = '{32'h0000_0000, 32'h1234_5678, 32'h9ABC_DEF0};
    f.ctls = '{CTL_MIDDLE, CTL_MIDDLE, CTL_LAST};
    dev.inject(f);
    refm.discard_count++;
    c = new_read(fresh_tag(), 1, 4096);
    host.send(c);
    await(c);
  endtask

  // ------------------------------------------------------------------
  // aborts: ABORT TASK at each step of a write and a read, waiting and
  // unknown commands, a second function while one is pending

  task automatic run_aborts();
    brg_cmd c;
    brg_cmd d;
    brg_cmd e;
    brg_cmd t1;
    brg_cmd t2;
    brg_cmd list[$];

    // An abort meets frames in flight, and either may be taken first, so
    // the discards they cause are not counted exactly here
    exact_discards = 0;

    // A write, aborted at XFER_RDY, at Write Ready, in its data, between windows, after its data
    for (int step = 0; step < 5; step++) begin
      c = new_write(fresh_tag(), step, 16384, 8192);
      c.hold = 1;
      c.window_delay_ns = 6000.0;
      c.abort_code = step == 2 ? RC_FAILED : RC_COMPLETE;
      if (step == 1) usb_hold_out[3] = 1;
      if (step == 2) usb_hold_out[3] = 0;
      host.send(c);
      case (step)
        0: while (c.first_xfer_ns == 0) #(20.0);
        1: while (!c.write_ready) #(20.0);
        2: while (c.out_received < 1024) #(20.0);
        3: while (c.out_received < 8192) #(20.0);
        default: while (c.out_received < 16384) #(20.0);
      endcase
      t1 = new_tmf(fresh_tag(), step, TMF_ABORT_TASK, c.tag);
      host.send(t1);
      #(300.0);
      usb_hold_out[3] = 0;
      await(t1);
      if (!c.task_seen) fail($sformatf("no TASK frame for %s", c.name()));
      d = new_write(fresh_tag(), step, 4096);
      host.send(d);
      await(d);
    end

    // A read, aborted at its first frame, at Read Ready, in its data, after its data
    usb_drain[2] = 1;
    for (int step = 0; step < 4; step++) begin
      c = new_read(fresh_tag(), 4 + step, 16384);
      c.hold = 1;
      host.send(c);
      case (step)
        0: while (c.frames_out < 1) #(20.0);
        1: while (!c.read_ready) #(20.0);
        2: while (c.in_bytes < 4096) #(20.0);
        default: while (c.in_bytes < 16384) #(20.0);
      endcase
      if (step == 3) usb_drain[2] = 4;
      t1 = new_tmf(fresh_tag(), 4 + step, TMF_ABORT_TASK, c.tag);
      host.send(t1);
      await(t1);
      if (!c.task_seen) fail($sformatf("no TASK frame for %s", c.name()));
      d = new_read(fresh_tag(), 4 + step, 2048);
      host.send(d);
      await(d);
    end
    usb_drain[2] = 4;

    // One of two writes that wait for the data-out pipe is aborted
    c = new_write(fresh_tag(), 0, 4096);
    c.hold = 1;
    host.send(c);
    while (c.out_received < 4096) #(50.0);
    d = new_write(fresh_tag(), 1, 4096);
    e = new_write(fresh_tag(), 2, 4096);
    host.send(d);
    host.send(e);
    while (d.first_xfer_ns == 0 || e.first_xfer_ns == 0) #(50.0);
    #(2000.0);
    t1 = new_tmf(fresh_tag(), 1, TMF_ABORT_TASK, d.tag);
    host.send(t1);
    await(t1);
    c.hold = 0;
    await(c);
    await(e);
    if (d.write_ready) fail($sformatf("Write Ready for %s, aborted while it waited for the data-out pipe", d.name()));

    // A read that waits is freed at once, without a TASK frame
    c = new_read(fresh_tag(), 6, 1024, 0);
    c.hold = 1;
    host.send(c);
    await_issued(c);
    d = new_read(fresh_tag(), 6, 4096);
    host.send(d);
    #(3000.0);
    t1 = new_tmf(fresh_tag(), 6, TMF_ABORT_TASK, d.tag);
    host.send(t1);
    await(t1);
    c.hold = 0;
    await(c);
    #(5000.0);
    if (d.issued) fail("the aborted waiting read was issued");

    // ABORT TASK for a tag that is not outstanding
    t1 = new_tmf(fresh_tag(), 0, TMF_ABORT_TASK, 16'h7777);
    host.send(t1);
    await(t1);

    // A second function for a target whose function is pending
    c = new_nodata(fresh_tag(), 7);
    c.hold = 1;
    c.abort_hold = 1;
    d = new_nodata(fresh_tag(), 7, OP_SYNC_CACHE10);
    d.hold = 1;
    host.send(c);
    host.send(d);
    await_issued(c);
    await_issued(d);
    t1 = new_tmf(fresh_tag(), 7, TMF_ABORT_TASK, c.tag);
    host.send(t1);
    while (!c.task_seen) #(20.0);
    t2 = new_tmf(fresh_tag(), 7, TMF_ABORT_TASK, d.tag);
    host.send(t2);
    await(t2);
    dev.targets[7].release_abort();
    await(t1);
    t2 = new_tmf(fresh_tag(), 7, TMF_ABORT_TASK, d.tag);
    host.send(t2);
    await(t2);

    // A RESPONSE for the aborting command reaches the bridge before the TASK response
    e = new_nodata(fresh_tag(), 0);
    e.hold = 1;
    e.stale_after_abort = 1;
    host.send(e);
    await_issued(e);
    t1 = new_tmf(fresh_tag(), 0, TMF_ABORT_TASK, e.tag);
    host.send(t1);
    await(t1);

    // Commands and an abort pass while a write waits for its second window
    c = new_write(fresh_tag(), 1, 8192, 4096);
    c.window_delay_ns = 30000.0;
    host.send(c);
    while (c.out_received < 4096) #(50.0);
    d = new_read(fresh_tag(), 2, 2048);
    e = new_nodata(fresh_tag(), 3);
    e.hold = 1;
    host.send(d);
    host.send(e);
    await(d);
    await_issued(e);
    t1 = new_tmf(fresh_tag(), 3, TMF_ABORT_TASK, e.tag);
    host.send(t1);
    await(t1);
    if (c.done) fail("the write finished before its second window was due");
    await(c);
  endtask

  // ------------------------------------------------------------------
  // Resets in mid-traffic, each followed by an access in its first cycle

  task automatic host_recovery(int count);
    brg_cmd killed[$];
    foreach (sb.pending[i]) if (sb.pending[i].killed && !sb.pending[i].tmf && sb.pending[i].accepted) killed.push_back(sb.pending[i]);
    for (int i = 0; i < count && i < killed.size(); i++) begin
      brg_cmd t = new_tmf(fresh_tag(), killed[i].target, TMF_ABORT_TASK, killed[i].tag);
      brg_cmd again = new_nodata(killed[i].tag, killed[i].target);
      host.send(t);
      await(t);
      host.send(again);
      await(again);
    end
  endtask

  task automatic run_reset_pin();
    realtime released_ns;
    realtime fall_ns;
    brg_cmd c;
    bit [31:0] value;
    exact_discards = 0;
    start_traffic(1024, 8192, 0);
    #(20000.0 + rnd_range(0, 20000));

    // rst_n_i at its minimum length in mid-traffic
    traffic_on = 0;
    rst_n = 0;
    fall_ns = $realtime;
    reset_models(RESET_PIN);
    #(SAS_NS);
    usb_quiet = 1;
    close_sas();
    usb_abandon = 1;
    while (usb_abandon) #(1.0);
    #(fall_ns + PIN_RESET_NS - 2000.0 - $realtime);
    c = new_nodata(fresh_tag(), 4);
    host.send(c);
    first_cycle_frame();
    stale_frame();
    #(fall_ns + PIN_RESET_NS - $realtime);
    released_ns = $realtime;
    fork
      release_pin();
      begin
        #(3 * core_ns);
        reg_read(REG_ID, value);
        if (value != CHIP_ID) fail($sformatf("ID read in the first cycles after rst_n_i: %08h", value));
      end
    join
    #(30 * SAS_NS);
    check_pin_reopen(released_ns);
    stop_traffic();

    // Registers and counters are back at their reset values, and the bad frame
    // sent in the first cycle was counted
    reg_check(REG_OWN_ADDR, 0, 32'hFFFF_FFFF, "OWN_ADDR after rst_n_i");
    reg_check(REG_TARGET_ADDR + 7'd5, 0, 32'hFFFF_FFFF, "TARGET_ADDR5 after rst_n_i");
    reg_check(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after rst_n_i");
    reg_check(REG_CMD_COUNT, refm.cmd_count, 32'hFFFF_FFFF, "CMD_COUNT after rst_n_i");
    reg_check(REG_CRC_COUNT, refm.crc_count, 32'hFFFF_FFFF, "CRC_COUNT after rst_n_i");

    // The command taken at the first cycle waits for a recovery that the
    // start-up sequence's SAS reset ends
    start_up(1);
    await(c);
    host_recovery(1);
    start_traffic(1024, 8192, 1);
    #(40000.0);
    stop_traffic();
  endtask

  task automatic run_reset_soft();
    bit [31:0] masks[$];
    exact_discards = 0;
    masks = '{USB_RESET, SAS_RESET, CORE_RESET, USB_RESET, SAS_RESET, CORE_RESET};
    foreach (masks[i]) begin
      start_traffic(1024, 8192, 0);
      #(12000.0 + rnd_range(0, 12000));
      soft_reset(masks[i], i >= 3);
      stop_traffic();
      wait_recovery();
      host_recovery(2);
      drain();
    end
    recovery_records();
    reset_during_sense();
    reset_with_sense_held();
    start_traffic(1024, 8192, 1);
    #(30000.0);
    stop_traffic();
    drain();
    probe_records();
    recovery_xfer_grant();
  endtask

  // Commands to a target in nexus recovery wait in their slots with their CDBs in
  // records. Targets 0 to 3 keep back the RESPONSE to their I_T NEXUS RESET, and
  // the others finish recovery and hold one read each at its RESPONSE. Waiting
  // commands to both kinds of target then take the records until the next one
  // gets TASK SET FULL, while a command that need not wait is still taken. An
  // ABORT TASK of a waiting command frees it and its record at once.
  // An XFER_RDY of a write that a SAS reset ended arrives in nexus recovery and
  // takes the reserved slot of a grant that the device keeps. Every target
  // holds back its answer to the I_T NEXUS RESET, so six hold grants and the
  // returned slot goes to one that waits. The target whose grant came first is
  // the furthest from its next turn, so the XFER_RDY comes from it.
  task automatic recovery_xfer_grant();
    brg_cmd writes[TARGETS];
    brg_sas_frame f;
    bit [31:0] payload[$];
    realtime limit;
    int chosen = -1;
    int waiting = 0;
    bit held;
    dev.grant_accounting = 1;
    for (int t = 0; t < TARGETS; t++) begin
      writes[t] = new_write(fresh_tag(), t, 4096);
      writes[t].first_delay_ns = 1.0e9;
      host.send(writes[t]);
    end
    foreach (writes[t]) await_issued(writes[t]);

    for (int t = 0; t < TARGETS; t++) dev.targets[t].hold_recovery = 1;
    soft_reset(SAS_RESET, 0);
    limit = $realtime + 50000.0;
    do begin
      held = 1;
      foreach (dev.targets[t]) if (!dev.targets[t].recovery_reply_held) held = 0;
      if (!held) #(200.0);
    end while (!held && $realtime < limit);
    #(3000.0);
    foreach (dev.targets[t]) begin
      if (dev.targets[t].grants == 0) waiting++;
      else if (chosen < 0 || dev.targets[t].grant_ns < dev.targets[chosen].grant_ns) chosen = t;
    end
    if (chosen < 0) begin
      fail("no target in nexus recovery holds a grant");
      chosen = 4;
    end
    note($sformatf("XFER_RDY from target %0d in recovery, with %0d targets waiting for a grant", chosen, waiting));

    payload = '{32'h0, 32'd4096, 32'h0};
    f = build_frame(chosen, FT_XFER_RDY, 16'(writes[chosen].sas_tag), 32'h0, payload);
    dev.inject(f);
    refm.discard_count++;
    limit = $realtime + 20000.0;
    while ((dev.injections.size() != 0 || dev.current == f) && $realtime < limit) #(100.0);
    #(3000.0);
    dev.targets[chosen].release_recovery();
    limit = $realtime + 50000.0;
    while (dev.targets[chosen].recovering && $realtime < limit) #(100.0);
    #(3000.0);
    foreach (dev.targets[t]) dev.targets[t].release_recovery();
    wait_recovery();
    read_beside_bound(chosen, (chosen + 1) % TARGETS, 1);

    // Nothing is owed now, so the end of this read must bring no CLEAR
    read_beside_bound(chosen, (chosen + 1) % TARGETS, 0, 1024);
    dev.grant_accounting = 0;
    drain();
  endtask

  task automatic recovery_records();
    brg_cmd held[$];
    brg_cmd list[$];
    brg_cmd c;
    bit [31:0] value;
    int polls;
    for (int t = 0; t < 4; t++) dev.targets[t].hold_recovery = 1;
    soft_reset(SAS_RESET, 0);
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[15:8] != 8'h0F && polls < 40);
    if (value[15:8] != 8'h0F) fail($sformatf("STATUS %08h, expected targets 0 to 3 alone in nexus recovery", value));
    #(5000.0);

    for (int t = 4; t < TARGETS; t++) begin
      c = new_read(fresh_tag(), t, 1024, 0);
      c.hold = 1;
      host.send(c);
      held.push_back(c);
    end
    foreach (held[i]) await_issued(held[i]);

    // Reads and commands without data to the targets in recovery, a second read
    // to each of the others, then more than the records hold
    for (int i = 0; i < 12; i++) list.push_back(i % 3 == 1 ? new_nodata(fresh_tag(), i % 4) : new_read(fresh_tag(), i % 4, 2048));
    for (int t = 4; t < TARGETS; t++) list.push_back(new_read(fresh_tag(), t, 2048));
    list.push_back(new_nodata(fresh_tag(), 6));
    list.push_back(new_read(fresh_tag(), 1, 1024));
    list.push_back(new_nodata(fresh_tag(), 2, OP_SYNC_CACHE10));
    list.push_back(new_read(fresh_tag(), 5, 1024));
    list.push_back(new_tmf(fresh_tag(), 0, TMF_ABORT_TASK, list[0].tag));
    list.push_back(new_nodata(fresh_tag(), 3));
    list.push_back(new_read(fresh_tag(), 2, 1024));
    foreach (list[i]) host.send(list[i]);
    while (host.out_pipe[0].size() != 0) #(100.0);
    #(3000.0);
    note($sformatf("%0d commands answered TASK SET FULL with the CDB records taken during recovery", refm.tsf_count));
    reg_check(REG_TSF_COUNT, refm.tsf_count, 32'hFFFF_FFFF, "TSF_COUNT with the CDB records taken during recovery");
    reg_check(REG_CMD_COUNT, refm.cmd_count, 32'hFFFF_FFFF, "CMD_COUNT with the CDB records taken during recovery");
    reg_check(REG_STATUS, {1'b0, 7'(refm.slots_used), 8'h0, 8'h0F, 8'h0}, 32'h7F00_FF00,
              "STATUS slots and recovery with the CDB records taken");

    for (int t = 0; t < 4; t++) dev.targets[t].release_recovery();
    foreach (held[i]) held[i].hold = 0;
    wait_recovery();
    foreach (list[i]) await(list[i]);
    foreach (held[i]) await(held[i]);
    drain();
  endtask

  // A SAS reset while one target's commands hold sense data behind the held
  // status pipe. When the target's recovery ends, the ended commands give
  // their records back while the commands that waited for the recovery are
  // issued and give back their CDB records. Spacers take the slot below each
  // run of ended commands and are freed before the reset, so the waiting
  // commands land there and the two kinds of release meet. probe_records
  // afterwards shows a lost record.
  task automatic reset_with_sense_held();
    brg_cmd spacers[$];
    brg_cmd ended[$];
    brg_cmd waiting[$];
    brg_cmd c;
    int t = 5;
    for (int group = 0; group < 3; group++) begin
      c = new_nodata(fresh_tag(), t);
      c.hold = 1;
      host.send(c);
      spacers.push_back(c);
      for (int i = 0; i < 8; i++) begin
        c = new_nodata(fresh_tag(), t);
        give_sense(c, ST_CHECK_CONDITION, 32);
        c.hold = 1;
        host.send(c);
        ended.push_back(c);
      end
    end
    foreach (ended[i]) await_issued(ended[i]);
    foreach (spacers[i]) spacers[i].hold = 0;
    foreach (spacers[i]) await(spacers[i]);
    usb_hold_in[1] = 1;
    foreach (ended[i]) ended[i].hold = 0;
    foreach (ended[i]) while (!ended[i].responded) #(200.0);
    #(2000.0);

    // The spacers' slots go to the commands sent during the reset
    fork
      soft_reset(SAS_RESET, 0);
      begin
        while (!sas_quiet) #(100.0);
        usb_hold_in[1] = 0;
        repeat (spacers.size()) begin
          c = new_nodata(fresh_tag(), t);
          host.send(c);
          waiting.push_back(c);
        end
      end
    join
    wait_recovery();
    foreach (waiting[i]) await(waiting[i]);
    drain();
  endtask

  // A USB reset while a RESPONSE with sense data is still arriving. The frame
  // stops in its sense data and holds a record; the reset ends its command,
  // and new commands wait for the nexus recovery with their CDBs in records.
  // The frame then ends and is dropped, and every CDB must reach its target
  // intact.
  task automatic reset_during_sense();
    brg_cmd list[$];
    brg_cmd c;
    c = new_nodata(fresh_tag(), 2);
    give_sense(c, ST_CHECK_CONDITION, 32);
    c.pause_response_at = 15;
    sas_hold_paused = 1;
    sas_paused_seen = 0;
    host.send(c);
    while (!sas_paused_seen) #(50.0);
    #(1000.0);
    soft_reset(USB_RESET, 0);
    for (int i = 0; i < 12; i++) begin
      c = i % 3 == 2 ? new_nodata(fresh_tag(), i % TARGETS) : new_read(fresh_tag(), i % TARGETS, 1024);
      give_sense(c, ST_CHECK_CONDITION, 4 * (1 + i % 8));
      list.push_back(c);
    end
    foreach (list[i]) host.send(list[i]);
    while (host.out_pipe[0].size() != 0) #(100.0);
    #(3000.0);
    sas_hold_paused = 0;
    wait_recovery();
    foreach (list[i]) await(list[i]);
    drain();
  endtask

  task automatic run_reset_all();
    realtime released_ns;
    realtime fall_ns;
    brg_cmd c;
    exact_discards = 0;

    // Every soft reset at once
    start_traffic(1024, 8192, 0);
    #(15000.0 + rnd_range(0, 10000));
    soft_reset(USB_RESET | SAS_RESET | CORE_RESET, 0);
    stop_traffic();
    wait_recovery();
    host_recovery(1);
    drain();

    // The two side resets overlapping
    start_traffic(1024, 8192, 0);
    #(10000.0 + rnd_range(0, 10000));
    staggered_resets();
    stop_traffic();
    wait_recovery();
    drain();

    // rst_n_i while all soft resets run
    start_traffic(1024, 8192, 0);
    #(15000.0 + rnd_range(0, 10000));
    traffic_on = 0;
    while (u_spi.busy) #(10.0);
    fork
      reg_write(REG_CONTROL, USB_RESET | SAS_RESET | CORE_RESET);
    join_none
    while (spi_cs_n) #(1.0);
    #(u_spi.cs_fall_ns + 3950.0 - $realtime);
    reset_models(RESET_CORE);
    #(2000.0);
    rst_n = 0;
    fall_ns = $realtime;
    reset_models(RESET_PIN);
    #(SAS_NS);
    usb_quiet = 1;
    close_sas();
    usb_abandon = 1;
    while (usb_abandon) #(1.0);
    #(fall_ns + PIN_RESET_NS - 1000.0 - $realtime);
    c = new_nodata(fresh_tag(), 6);
    host.send(c);
    first_cycle_frame();
    stale_frame();
    #(fall_ns + PIN_RESET_NS - $realtime);
    released_ns = $realtime;
    fork
      release_pin();
      begin
        #(3 * core_ns);
        reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID read in the first cycles after rst_n_i during soft resets");
      end
    join
    #(30 * SAS_NS);
    check_pin_reopen(released_ns);
    stop_traffic();
    reg_check(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after rst_n_i during soft resets");
    reg_check(REG_OWN_ADDR, 0, 32'hFFFF_FFFF, "OWN_ADDR after rst_n_i during soft resets");
    reg_check(REG_CRC_COUNT, refm.crc_count, 32'hFFFF_FFFF, "CRC_COUNT after rst_n_i during soft resets");
    start_up(0);
    await(c);
    host_recovery(1);
    start_traffic(1024, 8192, 1);
    #(30000.0);
    stop_traffic();
    drain();
    paused_data_grant();
  endtask

  // A read of 2,048 bytes to target t while a read of another target holds the
  // data-in pipe and the host keeps that pipe full. The read of t then has one
  // slot, and its second DATA frame waits for a second grant. The host frees
  // the pipe once t's read has answered, or 20 us after its first frame.
  // With together set, both commands go out at once and t's drive answers
  // 5 us later, after the GRANT(t) of its read, so that a grant left over from
  // before lets the device send both frames against one slot. A read of one
  // frame (bytes 1024) keeps its only slot staged up to its RESPONSE, so its
  // end leaves no grant of t to cancel.
  task automatic read_beside_bound(int t, int other, bit together = 0, int bytes = 2048);
    brg_cmd bound = new_read(fresh_tag(), other, 4096);
    brg_cmd c = new_read(fresh_tag(), t, bytes);
    realtime limit = $realtime + 50000.0;
    bound.throttle_at = 4;
    host.send(bound);
    if (together) begin
      c.first_delay_ns = 5000.0;
      host.send(c);
    end
    while (!usb_hold_in[2] && $realtime < limit) #(100.0);
    if (!usb_hold_in[2]) fail($sformatf("%s: no data-in within 50 us", bound.name()));
    if (!together) host.send(c);
    limit = $realtime + 50000.0;
    while (c.frames_out == 0 && $realtime < limit) #(100.0);
    if (c.frames_out == 0) fail($sformatf("%s: no DATA frame within 50 us beside the bound %s", c.name(), bound.name()));
    limit = $realtime + 20000.0;
    while (!c.responded && $realtime < limit) #(100.0);
    usb_hold_in[2] = 0;
    await(bound, 100000.0);
    await(c, 100000.0);
  endtask

  // A DATA frame that the device started on a grant before a USB reset, and
  // paused after h1, spans the recovery's CLEAR and ends after the recovery's
  // new GRANT of its target, so it takes that grant's slot. Target 6 gets the
  // last grant before the reset, so that the round robin serves target 7 first
  // after it. Targets 0 to 6 hold back their answers to the I_T NEXUS RESET
  // until target 7's recovery has ended.
  task automatic paused_data_grant();
    brg_cmd first;
    brg_cmd second;
    realtime limit;
    dev.grant_accounting = 1;
    first = new_read(fresh_tag(), 7, 1024);
    first.pause_data_at = 3;
    sas_hold_paused = 1;
    sas_paused_seen = 0;
    host.send(first);
    limit = $realtime + 50000.0;
    while (!sas_paused_seen && $realtime < limit) #(50.0);
    if (!sas_paused_seen) fail($sformatf("%s: its DATA frame never started", first.name()));
    second = new_read(fresh_tag(), 6, 1024);
    host.send(second);
    limit = $realtime + 50000.0;
    while (dev.targets[6].grants == 0 && $realtime < limit) #(50.0);
    if (dev.targets[6].grants == 0) fail($sformatf("%s: no GRANT(6) within 50 us", second.name()));

    for (int t = 0; t < 7; t++) dev.targets[t].hold_recovery = 1;
    soft_reset(USB_RESET, 0);
    limit = $realtime + 50000.0;
    while (!(dev.targets[7].clear_ns > soft_edge_ns && dev.targets[7].grants > 0) && $realtime < limit) #(100.0);
    if (dev.targets[7].grants == 0)
      fail("target 7 got no GRANT in its recovery after the round robin's last grant went to target 6");
    else note($sformatf("GRANT(7) in recovery at %0.1f ns, with target 7's DATA frame paused after h1", dev.targets[7].grant_ns));
    sas_hold_paused = 0;
    limit = $realtime + 50000.0;
    while (dev.targets[7].recovering && $realtime < limit) #(100.0);
    #(3000.0);
    for (int t = 0; t < 7; t++) dev.targets[t].release_recovery();
    wait_recovery();
    read_beside_bound(7, 5);

    // Nothing is owed now, so the end of this read must bring no CLEAR
    read_beside_bound(7, 5, 0, 1024);
    dev.grant_accounting = 0;
  endtask

  // ------------------------------------------------------------------
  // regs: SPI registers, short frames, MBIST

  // March C- takes about 5,140 core cycles on the 512-word SRAMs side by side
  localparam int MBIST_EARLY_CYCLES = 3500;
  localparam int MBIST_CYCLES = 6000;

  task automatic run_mbist();
    bit [31:0] value;
    realtime released_ns;
    traffic_on = 0;
    rst_n = 0;
    reset_models(RESET_PIN);
    #(SAS_NS);
    usb_quiet = 1;
    sas_quiet = 1;
    usb_abandon = 1;
    bist_mode = 1;
    #(PIN_RESET_NS);

    // The ports stay closed in bist mode; SPI works. A read's value is taken
    // 800 ns into its frame.
    rst_n = 1;
    released_ns = $realtime;
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID in bist mode");
    #(released_ns + MBIST_EARLY_CYCLES * core_ns - 800.0 - $realtime);
    reg_check(REG_BIST, 0, 32'h07FF_0003, "BIST before March C- can have finished");
    #(released_ns + MBIST_CYCLES * core_ns - 800.0 - $realtime);
    reg_read(REG_BIST, value);
    if (!value[0]) fail($sformatf("BIST not done %0d core cycles after rst_n_i", MBIST_CYCLES));
    if (value[1] || value[26:16] != 0) fail($sformatf("BIST reports failures: %08h", value));
    #(5000.0);
    reg_check(REG_BIST, value, 32'h07FF_0003, "BIST result held");

    // Back to functional mode through rst_n_i; the result is cleared
    rst_n = 0;
    reset_models(RESET_PIN);
    bist_mode = 0;
    #(PIN_RESET_NS);
    release_pin();
    reg_check(REG_BIST, 0, 32'h07FF_0003, "BIST after rst_n_i");
    start_up(0);
  endtask

  task automatic run_regs();
    bit [6:0] unused[$];
    bit [31:0] value;
    brg_cmd w;
    brg_cmd r;
    brg_cmd list[$];

    // Identification and addresses nothing decodes
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");
    unused = '{7'h05, 7'h06, 7'h07, 7'h15, 7'h20, 7'h3F, 7'h7F};
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_check(unused[i], 32'h0, 32'hFFFF_FFFF, $sformatf("undefined register %02h", unused[i]));
    end

    // Address registers hold 24 bits
    reg_write(REG_OWN_ADDR, 32'hFFFF_FFFF);
    reg_check(REG_OWN_ADDR, 32'h00FF_FFFF, 32'hFFFF_FFFF, "OWN_ADDR all ones");
    for (int t = 0; t < TARGETS; t++) reg_write(REG_TARGET_ADDR + 7'(t), {8'hA5, 24'(24'h0F_1E2D << t)});
    for (int t = 0; t < TARGETS; t++)
      reg_check(REG_TARGET_ADDR + 7'(t), {8'h00, 24'(24'h0F_1E2D << t)}, 32'hFFFF_FFFF, $sformatf("TARGET_ADDR%0d", t));
    program_addresses(1);

    // A slow SCK leaves many core cycles between the last command bit and the
    // ones before it. Addresses end in 0 and in 1, for reads and for writes.
    u_spi.half_ns = 250.0;
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID at a slow SCK");
    reg_check(REG_BIST, 32'h0, 32'hFFFF_FFFF, "BIST at a slow SCK");
    reg_write(REG_TARGET_ADDR + 7'd3, 32'h0055_AA33);
    reg_write(REG_TARGET_ADDR + 7'd6, 32'h00AA_55CC);
    reg_check(REG_TARGET_ADDR + 7'd2, {8'h00, target_address(2)}, 32'hFFFF_FFFF, "TARGET_ADDR2 at a slow SCK");
    reg_check(REG_TARGET_ADDR + 7'd3, 32'h0055_AA33, 32'hFFFF_FFFF, "TARGET_ADDR3 at a slow SCK");
    u_spi.half_ns = 50.0;
    reg_check(REG_TARGET_ADDR + 7'd6, 32'h00AA_55CC, 32'hFFFF_FFFF, "TARGET_ADDR6 after a slow write");
    reg_check(REG_TARGET_ADDR + 7'd7, {8'h00, target_address(7)}, 32'hFFFF_FFFF, "TARGET_ADDR7 after a slow write");
    program_addresses(0);

    // Read-only registers ignore writes; CONTROL ignores zeros
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CMD_COUNT, 32'h1234_5678);
    reg_write(REG_DISCARD_COUNT, 32'h1);
    reg_write(REG_CONTROL, 32'h0);
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
    check_counters();
    reg_check(REG_STATUS, 32'h0, 32'h7F03_FF07, "STATUS after writing CONTROL with zero");

    // STATUS while both pipes are bound
    w = new_write(fresh_tag(), 0, 8192);
    w.hold = 1;
    r = new_read(fresh_tag(), 1, 4096);
    r.hold = 1;
    host.send(w);
    host.send(r);
    while (w.out_received < 8192 || r.in_bytes < 4096) #(100.0);
    #(1000.0);
    reg_check(REG_STATUS, {1'b0, 7'd2, 6'b0, 2'b11, 16'h0}, 32'h7F03_FF07, "STATUS with both pipes bound");
    w.hold = 0;
    r.hold = 0;
    await(w);
    await(r);
    reg_check(REG_STATUS, 32'h0, 32'h7F03_FF07, "STATUS after both pipes are free");

    // CONTROL reads back each soft reset while it runs
    soft_reset(SAS_RESET, 0);
    wait_recovery();
    drain();

    // Frames shorter than 40 bits change nothing
    u_spi.frame({1'b1, REG_OWN_ADDR}, 32'h0012_3456, 39, value);
    u_spi.frame({1'b1, REG_CONTROL}, USB_RESET, 39, value);
    reg_check(REG_STATUS, 32'h0, 32'h0000_0007, "STATUS after a short CONTROL write");
    u_spi.frame({1'b1, REG_TARGET_ADDR}, 32'h0, 8, value);
    u_spi.frame({1'b1, REG_TARGET_ADDR}, 32'h0, 0, value);
    reg_check(REG_OWN_ADDR, {8'h00, own_address()}, 32'hFFFF_FFFF, "OWN_ADDR after a short write");
    reg_check(REG_TARGET_ADDR, {8'h00, target_address(0)}, 32'hFFFF_FFFF, "TARGET_ADDR0 after short writes");
    reg_check(REG_CONTROL, control_value(0), 32'hFFFF_FFFF, "CONTROL after a short write");

    // Traffic still runs, and the counters match
    for (int t = 0; t < TARGETS; t++) list.push_back(t % 2 ? new_write(fresh_tag(), t, 2048) : new_read(fresh_tag(), t, 2048));
    foreach (list[i]) host.send(list[i]);
    foreach (list[i]) await(list[i]);
    check_counters();

    // MBIST, then functional again
    run_mbist();
    r = new_read(fresh_tag(), 2, 4096);
    host.send(r);
    await(r);
  endtask

  // ------------------------------------------------------------------
  // sas_start: nexus recovery held after rst_n_i until software starts it

  localparam int HOLD_CYCLES = 20000;
  localparam real RECOVERY_NS = 20000.0;

  // STATUS shows every target in recovery and the slots the model has taken,
  // and CONTROL bit 3 is clear
  task automatic check_held(string what);
    reg_check(REG_STATUS, {1'b0, 7'(refm.slots_used), 8'h0, 8'hFF, 8'h0}, 32'h7F00_FF07, $sformatf("STATUS with recovery held %s", what));
    reg_check(REG_CONTROL, 0, 32'hF, $sformatf("CONTROL with recovery held %s", what));
  endtask

  // Every target gets a CLEAR after from_ns and, with answered, the answer to
  // its I_T NEXUS RESET, within limit_ns of from_ns
  task automatic recovery_from(string what, realtime from_ns, real limit_ns, bit answered);
    bit waiting;
    realtime last_ns;
    do begin
      waiting = 0;
      foreach (dev.targets[t])
        if (dev.targets[t].clear_ns <= from_ns || (answered && dev.targets[t].recovery_needed)) waiting = 1;
      if (waiting) #(100.0);
    end while (waiting && $realtime < from_ns + limit_ns);
    last_ns = from_ns;
    foreach (dev.targets[t]) begin
      if (dev.targets[t].clear_ns <= from_ns)
        fail($sformatf("target %0d got no CLEAR within %0.1f us of %s", t, limit_ns / 1000.0, what));
      else if (answered && dev.targets[t].recovery_needed)
        fail($sformatf("target %0d got no I_T NEXUS RESET within %0.1f us of %s", t, limit_ns / 1000.0, what));
      if (dev.targets[t].clear_ns > last_ns) last_ns = dev.targets[t].clear_ns;
      if (answered && dev.targets[t].recovered_ns > last_ns) last_ns = dev.targets[t].recovered_ns;
    end
    if (!waiting)
      note($sformatf("recovery %s %0.1f ns after %s", answered ? string'("ended") : string'("sent its CLEARs"), last_ns - from_ns, what));
  endtask

  // rst_n_i at its minimum length. A write of SAS_START is cut by it, with its
  // 40th edge in the first core cycle after the release (cut_write), or starts
  // in the first core cycles after it (first_write).
  task automatic pin_reset(bit cut_write, bit first_write);
    realtime fall_ns;
    traffic_on = 0;
    while (u_spi.busy) #(10.0);
    rst_n = 0;
    fall_ns = $realtime;
    reset_models(RESET_PIN);
    if (cut_write) begin
      fork
        u_spi.write_at(REG_CONTROL, SAS_START, mid_cycle(fall_ns + PIN_RESET_NS));
      join_none
    end
    #(SAS_NS);
    usb_quiet = 1;
    close_sas();
    usb_abandon = 1;
    while (usb_abandon) #(1.0);
    #(fall_ns + PIN_RESET_NS - $realtime);
    fork
      release_pin();
      if (first_write) begin
        #(3 * core_ns);
        control_write(SAS_START, start_edge_ns);
      end
    join
  endtask

  task automatic run_sas_start();
    brg_cmd list[$];
    bit [31:0] value;
    bit [31:0] kinds[$];
    realtime edge_ns;
    int unsigned words;
    exact_discards = 0;

    // The start-up of 2.0 has set SAS_START. It stays set through a write of 0
    // and through CORE_RESET and SAS_RESET in mid-traffic, and recovery runs at
    // once after each.
    reg_write(REG_CONTROL, 32'h0);
    reg_check(REG_CONTROL, SAS_START, 32'hFFFF_FFFF, "CONTROL after a write of 0 with SAS_START set");
    kinds = '{CORE_RESET, SAS_RESET};
    foreach (kinds[i]) begin
      start_traffic(512, 2048, 0);
      #(4000.0 + rnd_range(0, 4000));
      soft_reset(kinds[i], 0, 1);
      stop_traffic();
      recovery_from(kinds[i] == CORE_RESET ? "CORE_RESET in mid-traffic" : "SAS_RESET in mid-traffic", soft_edge_ns,
                    SOFT_RESET_CYCLES * core_ns + RECOVERY_NS, 1);
      wait_recovery();
      drain();
    end

    // rst_n_i in mid-traffic clears it and ignores a write that it cuts. From
    // here until the held case below the addresses are 0, so each recovery
    // sends its CLEARs but cannot end.
    start_traffic(512, 2048, 0);
    #(4000.0 + rnd_range(0, 4000));
    pin_reset(1, 0);
    stop_traffic();
    reg_check(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after rst_n_i with SAS_START set, and a write cut by rst_n_i");
    reg_check(REG_STATUS, 32'h0000_FF00, 32'h7F00_FF07, "STATUS after rst_n_i in mid-traffic");

    // A USB reset leaves the recovery held, and SAS_START in the first core
    // cycle after it starts the recovery
    soft_reset(USB_RESET, 0, 1);
    recovery_from("SAS_START in the first cycle after a USB reset", start_edge_ns, RECOVERY_NS, 0);

    // SAS_START in the first core cycles after rst_n_i, and a USB reset after it
    // that reruns the recovery at once
    pin_reset(0, 1);
    recovery_from("SAS_START in the first cycles after rst_n_i", start_edge_ns, RECOVERY_NS, 0);
    soft_reset(USB_RESET, 0);
    recovery_from("USB_RESET with SAS_START set", soft_edge_ns, RECOVERY_NS, 0);

    // CORE_RESET sets it
    pin_reset(0, 0);
    soft_reset(CORE_RESET, 0);
    recovery_from("CORE_RESET with SAS_START clear", soft_edge_ns, SOFT_RESET_CYCLES * core_ns + RECOVERY_NS, 0);

    // Held for 20,000 core cycles after rst_n_i: ID as in 2.0, the addresses,
    // two commands that wait, and a USB reset that ends them
    pin_reset(0, 0);
    words = dev.rx_count;
    reg_check(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID with recovery held");
    program_addresses(0);
    list.push_back(new_read(fresh_tag(), 0, 1024));
    list.push_back(new_nodata(fresh_tag(), 1));
    foreach (list[i]) host.send(list[i]);
    while (host.out_pipe[0].size() != 0) #(100.0);
    #(2000.0);
    check_held("with two commands waiting");
    soft_reset(USB_RESET, 0);

    // Commands that wait for the recovery, and a write of 0 that sets nothing
    list.delete();
    list.push_back(new_read(fresh_tag(), 2, 512));
    list.push_back(new_read(fresh_tag(), 2, 512));
    list.push_back(new_write(fresh_tag(), 3, 512));
    list.push_back(new_nodata(fresh_tag(), 6, OP_SYNC_CACHE10));
    give_sense(list[3], ST_CHECK_CONDITION, 20);
    foreach (list[i]) host.send(list[i]);
    while (host.out_pipe[0].size() != 0) #(100.0);
    #(2000.0);
    reg_write(REG_CONTROL, 32'h0);
    check_held("after a write of 0 to CONTROL");
    if (pin_released_ns + HOLD_CYCLES * core_ns > $realtime) #(pin_released_ns + HOLD_CYCLES * core_ns - $realtime);
    if (dev.rx_count != words)
      fail($sformatf("%0d words on the SAS transmit port in the %0d core cycles after rst_n_i", dev.rx_count - words, HOLD_CYCLES));
    check_held($sformatf("%0d core cycles after rst_n_i", HOLD_CYCLES));

    // Probing start-up: 8h, then bit 3 reads back set. A part of 2.0 reads 0,
    // and software then writes SAS_RESET.
    control_write(SAS_START, edge_ns);
    reg_read(REG_CONTROL, value);
    if (value[3:0] != 4'h8) begin
      fail($sformatf("CONTROL reads %08h after a write of SAS_START", value));
      soft_reset(SAS_RESET, 0);
    end
    recovery_from("the write of SAS_START", edge_ns, RECOVERY_NS, 1);
    wait_recovery();
    foreach (list[i]) await(list[i]);
  endtask

  // ------------------------------------------------------------------
  // din_discard: DATA frames that use a grant and are discarded for their
  // header or descriptor must give the data-in slot back

  // A run that has already failed stops here, so that a hang is not drained
  task automatic stop_if_failed();
    if (errors == 0) return;
    $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic run_din_discard();
    int unsigned kinds[6] = '{INJ_DATA_SOURCE, INJ_DATA_DESCRIPTOR, INJ_DATA_FILL, INJ_DATA_HEADER_CRC,
                              INJ_DATA_TYPE_UNKNOWN, INJ_DATA_TYPE_XFER_RDY};
    string reasons[6] = '{"another target's address in h1", "descriptor bit 0 set", "2 fill bytes in h2",
                          "a bit error in h0", "a bit error that made its type 03h",
                          "a bit error that made its type 05h (XFER_RDY)"};
    string damages[2] = '{"its h1", "a bit error that made its type 05h"};
    bit typed;
    brg_cmd held;
    brg_cmd c;
    brg_sas_frame f;
    bit [31:0] payload[$];
    bit [31:0] value;
    realtime limit;

    // The spoiled copy of the first frame takes the read's only grant. The type
    // cases read a single frame, which still needs a second grant. A command held
    // on SAS tag 0 gives their read tag 1, so that the bridge cannot match the
    // damaged frame against a tag register still at its reset value.
    foreach (kinds[k]) begin
      typed = kinds[k] inside {INJ_DATA_TYPE_UNKNOWN, INJ_DATA_TYPE_XFER_RDY};
      if (typed) begin
        held = new_nodata(fresh_tag(), 7 - k);
        held.hold = 1;
        host.send(held);
        await_issued(held);
      end
      c = new_read(fresh_tag(), 7 - k, typed ? 1024 : 4096);
      c.inject = kinds[k];
      c.inject_frame = 0;
      host.send(c);
      limit = $realtime + 100000.0;
      while (!c.done && $realtime < limit) #(100.0);
      if (!c.done)
        fail($sformatf("%s: no further GRANT(%0d) after a DATA frame discarded for %s (%0d unused grants, %0d frames wait)",
                       c.name(), c.target, reasons[k], dev.targets[c.target].grants, dev.targets[c.target].queue.size()));
      if (typed) begin
        held.hold = 0;
        await(held);
      end
      check_counters();
    end

    // A target in recovery has two DATA frames of an old command ahead of its
    // RESPONSE to the I_T NEXUS RESET. The first has a bad h1, or in the second
    // round a type byte that turned into 05h after its CRC was computed.
    for (int i = 0; i < 256; i++) payload.push_back(32'hA5A5_0000 + i);
    foreach (damages[round]) begin
      dev.targets[3].hold_recovery = 1;
      soft_reset(SAS_RESET, 0);
      limit = $realtime + 100000.0;
      while (!dev.targets[3].recovery_reply_held && $realtime < limit) #(200.0);
      if (!dev.targets[3].recovery_reply_held) fail("target 3 got no I_T NEXUS RESET after the SAS reset");
      for (int i = 0; i < 2; i++) begin
        f = build_frame(3, FT_DATA, 16'd5, 32'(1024 * i), payload);
        f.use_grant = 1;
        f.injected = 1;
        if (i == 0 && round == 0) begin
          f.words[2] = {8'h00, target_address(4)};
          recrc(f);
        end
        if (i == 0 && round == 1) begin
          f.words[1] ^= 32'h0400_0000;
          refm.crc_count++;
        end
        else refm.discard_count++;
        dev.targets[3].put(f, null);
      end
      dev.targets[3].release_recovery();
      limit = $realtime + 60000.0;
      while (dev.targets[3].queue.size() != 0 && $realtime < limit) #(200.0);
      if (dev.targets[3].queue.size() != 0)
        fail($sformatf("target 3 in recovery got no grant after a DATA frame discarded for %s; %0d frames wait, its RESPONSE among them",
                       damages[round], dev.targets[3].queue.size()));
      wait_recovery();
      reg_read(REG_STATUS, value);
      if (value[11]) fail($sformatf("STATUS %08h: target 3 still in nexus recovery", value));
      stop_if_failed();
    end
    c = new_read(fresh_tag(), 3, 4096);
    host.send(c);
    await(c, 100000.0);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // abort_issuing: ABORT TASK for a read whose issue starts when the read
  // ahead of it answers, while long writes keep the SAS transmit port busy

  bit load_on;
  int load_threads;

  task automatic write_load(int t);
    load_threads++;
    while (load_on) begin
      brg_cmd w = new_write(fresh_tag(), t, 32768);
      host.send(w);
      await(w, 2.0e6);
    end
    load_threads--;
  endtask

  task automatic run_abort_issuing();
    brg_cmd first;
    brg_cmd second;
    brg_cmd abort;
    brg_cmd never_issued[$];
    realtime sent_ns;
    int freed = 0;
    int ahead = 0;
    int behind = 0;

    sas_tx_rdy_drop_percent = 7;
    load_on = 1;
    fork
      write_load(7);
    join_none
    #(20000.0);

    // The abort follows the first read's RESPONSE by 0 to 1,200 ns
    for (int attempt = 0; attempt < 41 && errors == 0; attempt++) begin
      first = new_read(fresh_tag(), 4, 1024, 0);
      first.hold = 1;
      host.send(first);
      await_issued(first);
      second = new_read(fresh_tag(), 4, 1024, 0);
      second.hold = 1;
      second.abort_race = 1;
      second.abort_code = attempt % 2 ? RC_FAILED : RC_COMPLETE;
      host.send(second);
      while (host.out_pipe[0].size() != 0) #(50.0);
      #(1500.0);
      if (second.issued) fail($sformatf("%s issued while %s holds target 4", second.name(), first.name()));

      first.hold = 0;
      while (!first.responded) #(1.0);
      #(30.0 * attempt);
      abort = new_tmf(fresh_tag(), 4, TMF_ABORT_TASK, second.tag);
      sent_ns = $realtime;
      host.send(abort);
      await(abort, 50000.0);
      await(first, 50000.0);
      #(3000.0);

      // Either never issued, or its COMMAND frame ahead of the TASK frame
      if (!abort.done) break;
      if (second.issued && !second.task_seen) fail($sformatf("%s: COMMAND frame but no TASK frame after %s", second.name(), abort.name()));
      if (!second.issued) begin
        freed++;
        never_issued.push_back(second);
      end
      else if (second.issued_ns < sent_ns) ahead++;
      else behind++;
    end
    note($sformatf("abort_issuing: %0d freed as never issued, %0d issued before the abort was sent, %0d after", freed, ahead, behind));
    foreach (never_issued[i])
      if (never_issued[i].issued) fail($sformatf("COMMAND frame for %s after its abort was answered as never issued", never_issued[i].name()));
    stop_if_failed();
    load_on = 0;
    while (load_threads > 0) #(500.0);
    sas_tx_rdy_drop_percent = 0;
  endtask

  initial begin
    string test;
    int unsigned value;
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_ns = period;
    if ($value$plusargs("seed=%d", value)) seed = value;
    trace = $test$plusargs("trace");
    prng_seed(seed);
    build_env();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test, seed, core_ns));
    bring_up();
    case (test)
      "workload": run_workload();
      "read_stream": run_read_stream();
      "write_stream": run_write_stream();
      "tags": begin
        run_dout_split();
        drain();
        run_tags();
      end
      "order": begin
        run_dout_pktend();
        drain();
        run_order();
      end
      "errors": begin
        run_din_discard();
        drain();
        run_errors();
      end
      "aborts": begin
        run_abort_issuing();
        drain();
        run_aborts();
      end
      "reset_pin": run_reset_pin();
      "reset_soft": run_reset_soft();
      "reset_all": run_reset_all();
      "regs": run_regs();
      "sas_start": run_sas_start();
      default: begin
        fail($sformatf("no run named %s", test));
        $finish;
      end
    endcase
    finish_run();
  end

  // ------------------------------------------------------------------
  // Out pipes stopped with little left in them

  // Waits until the bridge has read nothing from an out pipe for 2 us
  task automatic await_out_idle(int pipe);
    int left = host.out_pipe[pipe].size();
    realtime moved_ns = $realtime;
    while ($realtime - moved_ns < 2000.0 && host.out_pipe[pipe].size() != 0) begin
      #(100.0);
      if (host.out_pipe[pipe].size() != left) begin
        left = host.out_pipe[pipe].size();
        moved_ns = $realtime;
      end
    end
  endtask

  task automatic await_write(brg_cmd c, real timeout_ns = 150000.0);
    await(c, timeout_ns);
    if (!c.done)
      fail($sformatf("%s hangs: the drive took %0d bytes, %0d bus words left in pipe 3", c.name(), c.out_received,
                     host.out_pipe[3].size()));
  endtask

  // Pipe 3 must never be left with half a word. A 32-bit word taken from the
  // data-out FIFO just as the port stops on room lets reading restart while
  // the last reads still land, so first a one-word window is timed against
  // that stop. Then the drive's port is held after a first XFER_RDY, with the
  // length of the fault report and with short first windows.
  task automatic run_dout_split();
    brg_cmd c;
    brg_cmd list[$];
    int count;
    int window_last = 128;

    int lead_first = 960;
    int lead_last = 1080;
    int lead_step = 2;
    int tail_first = 16;
    int tail_last = 19;
    int failed;

    void'($value$plusargs("window_last=%d", window_last));
    void'($value$plusargs("lead_first=%d", lead_first));
    void'($value$plusargs("lead_last=%d", lead_last));
    void'($value$plusargs("lead_step=%d", lead_step));
    void'($value$plusargs("tail_first=%d", tail_first));
    void'($value$plusargs("tail_last=%d", tail_last));

    // Windows of 16 bytes, one word and the tail. The tail goes into pipe 3
    // a lead after the drive has the first window, so that it fills the FIFO
    // while the second window's XFER_RDY arrives, and the lead steps by a
    // fifth of a USB cycle.
    host.dout_first_bytes = 16;
    failed = errors;
    for (int tail = tail_first; tail <= tail_last && errors == failed; tail++) begin
      for (int lead = lead_first; lead <= lead_last && errors == failed; lead += lead_step) begin
        c = new_write(fresh_tag(), count % TARGETS, 16 + 4 * tail);
        count++;
        c.windows = '{16, 4, 4 * tail - 4};
        c.window_delay_ns = 1000.0;
        host.send(c);
        while (c.window == 0) #(1.0);
        #(lead * 1.0);
        host.push_dataout_rest();
        await_write(c, 20000.0);
        if (errors != failed) note($sformatf("%s hung with a tail of %0d words, pushed %0d ns after window 0", c.name(), tail, lead));
      end
    end
    host.dout_first_bytes = 0;
    if (errors != failed) return;

    // A write of 5,180 bytes held from its XFER_RDY until pipe 3 stops
    c = new_write(fresh_tag(), 0, 5180);
    host.send(c);
    while (c.first_xfer_ns == 0) #(5.0);
    sas_tx_rdy_hold = 1;
    while (!c.write_ready) #(10.0);
    await_out_idle(3);
    note($sformatf("%s: pipe 3 stopped with %0d bus words left", c.name(), host.out_pipe[3].size()));
    #(5000.0);
    sas_tx_rdy_hold = 0;
    await_write(c);

    // Short first windows, with task management turns between the data-out turns
    for (int window = 4; window <= window_last; window += 4) begin
      for (int extra = 60; extra <= 72; extra += 4) begin
        c = new_write(fresh_tag(), count % TARGETS, window + extra, window);
        count++;
        host.send(c);
        while (c.first_xfer_ns == 0) #(5.0);
        sas_tx_rdy_hold = 1;
        while (!c.write_ready) #(10.0);
        list.delete();
        for (int i = 0; i < 2; i++) begin
          list.push_back(new_tmf(fresh_tag(), (count + i) % TARGETS, TMF_ABORT_TASK, 16'h7777));
          host.send(list[i]);
        end
        await_out_idle(3);
        if (host.out_pipe[3].size() != 0)
          note($sformatf("%s, first window %0d: pipe 3 stopped with %0d bus words left", c.name(), window, host.out_pipe[3].size()));
        sas_tx_rdy_hold = 0;
        await_write(c);
        foreach (list[i]) await(list[i]);
      end
    end

    // Command and Task Management IUs pile up in pipe 0 while the status pipe
    // and the drives' port are held, until the bridge stops reading it
    for (int round = 0; round < 4; round++) begin
      list.delete();
      usb_hold_in[1] = 1;
      sas_tx_rdy_hold = 1;
      for (int i = 0; i < 64 && host.out_pipe[0].size() == 0; i++) begin
        if ((i + round) % 3 == 0) c = new_tmf(fresh_tag(), i % TARGETS, TMF_ABORT_TASK, 16'h7000 + 16'(i));
        else c = new_nodata(fresh_tag(), i % TARGETS);
        list.push_back(c);
        host.send(c);
        await_out_idle(0);
      end
      note($sformatf("pipe 0 stopped with %0d bus words left after %0d IUs", host.out_pipe[0].size(), list.size()));
      #(2000.0);
      usb_hold_in[1] = 0;
      sas_tx_rdy_hold = 0;
      foreach (list[i]) await(list[i], 100000.0);
      if (host.out_pipe[0].size() != 0) fail($sformatf("%0d bus words stranded in pipe 0", host.out_pipe[0].size()));
    end
  endtask

  // A data-out binding ends while its Write Ready IU waits behind a full
  // status pipe: by the drive's RESPONSE before any data, by ABORT TASK and
  // by SAS_RESET. The pktend that ends the transfer must follow the Write
  // Ready, and no word of the ended write may reach the next one.
  task automatic run_dout_pktend();
    brg_cmd c;
    brg_cmd t1;
    brg_cmd next;
    brg_cmd fill[$];
    realtime edge_ns;

    int only = -1;

    exact_discards = 0;
    void'($value$plusargs("way=%d", only));
    usb_capacity[1] = 24;
    for (int way = 0; way < 3; way++) begin
      if (only >= 0 && way != only) continue;

      // Three Sense IUs fill the status pipe
      usb_drain[1] = 0;
      fill.delete();
      for (int i = 0; i < 3; i++) begin
        fill.push_back(new_nodata(fresh_tag(), 1 + i));
        host.send(fill[i]);
      end
      foreach (fill[i]) await(fill[i]);

      // The write is bound and its Write Ready waits
      c = new_write(fresh_tag(), 0, 480);
      c.build_cdb(8'h55);
      c.write = 1;
      if (way == 0) begin
        c.respond_before_data = 1;
        give_sense(c, ST_CHECK_CONDITION, 16);
      end
      host.send(c);
      while (c.first_xfer_ns == 0) #(20.0);
      #(1000.0);

      case (way)
        0: begin
          while (!c.responded) #(20.0);
          #(2000.0);
          usb_drain[1] = 4;
        end
        1: begin
          t1 = new_tmf(fresh_tag(), 0, TMF_ABORT_TASK, c.tag);
          host.send(t1);
          while (!c.task_seen) #(20.0);
          #(3000.0);
          usb_drain[1] = 4;
          await(t1);
        end
        default: begin
          edge_ns = soft_edge_ns;
          fork
            soft_reset(SAS_RESET, 0);
            begin
              while (soft_edge_ns == edge_ns) #(10.0);
              #(300.0);
              usb_drain[1] = 4;
            end
          join
          wait_recovery();
        end
      endcase
      await(c);

      // The next write to another drive gets only its own words
      next = new_write(fresh_tag(), 4 + way, 2048);
      host.send(next);
      await_write(next);
    end
    usb_capacity[1] = 2048;
  endtask
endmodule
