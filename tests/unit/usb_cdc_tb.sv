// Unit bench: usb_cdc against a slave-FIFO controller model, with the core side driven and checked
`timescale 1ns/1ps
module usb_cdc_tb;

  logic usb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic usb_rst_n = 1'b1;
  logic core_rst_n = 1'b1;

  always #5 usb_clk = ~usb_clk;
  always #4.1665 core_clk = ~core_clk;

  // Bus
  logic [3:0]  usb_flag = 4'b0000;
  logic [15:0] usb_dq_in;
  logic [15:0] usb_dq_out;
  logic        usb_dq_oe;
  logic [1:0]  usb_addr;
  logic        usb_rd_n;
  logic        usb_oe_n;
  logic        usb_wr_n;
  logic        usb_pktend_n;
  logic [15:0] ctrl_dq = 16'h0000;
  logic        ctrl_drive = 1'b0;

  // Either side drives, or the pins float (seen as a marker value)
  assign usb_dq_in = ctrl_drive ? ctrl_dq : usb_dq_oe ? usb_dq_out : 16'hdead;

  // Core side
  logic        cmd_valid;
  logic        cmd_ready = 1'b0;
  logic [31:0] cmd_data;
  logic        dout_valid;
  logic        dout_ready = 1'b0;
  logic [31:0] dout_data;
  logic        stat_valid = 1'b0;
  logic        stat_ready;
  logic [32:0] stat_data = '0;
  logic        din_valid = 1'b0;
  logic        din_ready;
  logic [33:0] din_data = '0;
  logic        dout_flush_req = 1'b0;
  logic        dout_flush_ack;
  logic        din_closed;

  usb_cdc dut (
    .usb_clk        (usb_clk),
    .usb_rst_n      (usb_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .usb_flag       (usb_flag),
    .usb_dq_in      (usb_dq_in),
    .usb_dq_out     (usb_dq_out),
    .usb_dq_oe      (usb_dq_oe),
    .usb_addr       (usb_addr),
    .usb_rd_n       (usb_rd_n),
    .usb_oe_n       (usb_oe_n),
    .usb_wr_n       (usb_wr_n),
    .usb_pktend_n   (usb_pktend_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .dout_valid     (dout_valid),
    .dout_ready     (dout_ready),
    .dout_data      (dout_data),
    .stat_valid     (stat_valid),
    .stat_ready     (stat_ready),
    .stat_data      (stat_data),
    .din_valid      (din_valid),
    .din_ready      (din_ready),
    .din_data       (din_data),
    .dout_flush_req (dout_flush_req),
    .dout_flush_ack (dout_flush_ack),
    .din_closed     (din_closed)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // Knobs set by the test sequence
  int  host_out_percent [2];     // chance per cycle that the host adds a word to pipe 0 / pipe 3
  int  host_in_percent  [2];     // chance per cycle that the host takes a word from pipe 1 / pipe 2
  int  in_capacity      [2];
  int  out_capacity = 64;
  int  cmd_ready_percent = 80;
  int  dout_ready_percent = 80;
  int  stat_percent = 30;
  int  din_percent = 60;
  int  nodata_percent = 2;
  bit  traffic_on = 1'b0;
  bit  whole_words = 1'b0;       // the host adds both halves of a 32-bit word at one edge
  bit  service_check = 1'b0;
  bit  in_reset = 1'b1;

  // Controller model
  // out pipes: index 0 is pipe 0, index 1 is pipe 3; in pipes: index 0 is pipe 1, index 1 is pipe 2
  logic [15:0] out_buffer [2][$];
  int          out_source [2];
  logic [15:0] out_value  [2];
  int          in_count   [2];
  logic [3:0]  flag_last = 4'b0000;    // driven after the previous edge
  logic [3:0]  flag_before = 4'b0000;  // driven after the edge before that
  int          oe_high_edges = 99;
  logic        oe_seen = 1'b1;

  // Expected words on the core side and expected halves on the in pipes
  logic [31:0] expect_cmd  [$];
  logic [31:0] expect_dout [$];
  logic [16:0] expect_stat [$];        // {pktend, half}
  logic [17:0] expect_din  [$];        // {alone, pktend, half}
  logic        pair_half  [2];
  logic        upper_last [2] = '{1'b0, 1'b0};
  logic [15:0] pair_upper [2];

  // Statistics
  int pushes_din = 0;
  int pops_dout = 0;
  int pops_cmd = 0;
  int closes_seen = 0;
  int closes_total = 0;
  int closes_reported = 0;
  int flushes_seen = 0;
  int flush_req_edges = 0;
  int wready_halves_left = 0;
  bit wready_wanted = 1'b0;
  logic stat_wready = 1'b0;
  int wait_edges [4];
  int wait_worst = 0;
  logic [1:0] run_pipe = 2'd0;
  int run_length = 0;

  function automatic int out_index(input logic [1:0] pipe);
    return pipe == 2'd3 ? 1 : 0;
  endfunction

  always @(posedge usb_clk) begin
    logic [3:0] flag_new;
    logic       pop;
    logic       push;
    logic       alone;
    int         p;

    pop   = 1'b0;
    push  = 1'b0;
    alone = 1'b0;

    if (in_reset) begin
      if (!(usb_rd_n & usb_wr_n & usb_oe_n & usb_pktend_n) | usb_dq_oe) begin
        if (!usb_rst_n) begin
          fail($sformatf("bus outputs active during reset: rd %b wr %b oe %b pktend %b drive %b",
                         usb_rd_n, usb_wr_n, usb_oe_n, usb_pktend_n, usb_dq_oe));
        end
      end
    end

    // Bus rules
    checks++;
    if (!usb_rd_n & usb_oe_n) begin
      fail("rd_n low with oe_n high");
    end
    if (!usb_rd_n & !usb_wr_n) begin
      fail("rd_n and wr_n both low");
    end
    if (!usb_oe_n & usb_dq_oe) begin
      fail("bridge drives the bus with oe_n low");
    end
    if (usb_dq_oe & oe_high_edges < 2) begin
      fail("bridge drives the bus less than two edges after oe_n rose");
    end
    if (!usb_wr_n & !usb_dq_oe) begin
      fail("write without driving the bus");
    end
    if (usb_oe_n & !oe_seen) begin
      oe_high_edges = 1;
    end else if (usb_oe_n) begin
      oe_high_edges++;
    end
    oe_seen = usb_oe_n;

    // A read lands only in a FIFO with room
    if (!in_reset & (dut.cmd_wvalid & !dut.cmd_wready | dut.dout_wvalid & !dut.dout_wready)) begin
      fail("read word met a full FIFO");
    end

    // Reads
    if (!usb_rd_n & !usb_oe_n) begin
      pop = 1'b1;
      p = out_index(usb_addr);
      if (usb_addr == 2'd1 | usb_addr == 2'd2) begin
        fail($sformatf("read of in pipe %0d", usb_addr));
      end else if (!flag_before[usb_addr]) begin
        fail($sformatf("read of pipe %0d without its flag", usb_addr));
      end else if (out_buffer[p].size() == 0) begin
        fail($sformatf("pipe %0d underflow", usb_addr));
      end else begin
        logic [15:0] half;
        half = out_buffer[p].pop_front();
        ctrl_dq <= half;
        if (p == 0) begin
          pops_cmd++;
        end
        if (p == 1) begin
          pops_dout++;
          if (flush_req_edges >= 3 & !pair_half[p]) begin
            fail("pipe 3 word started while the flush is requested");
          end
        end
        if (pair_half[p]) begin
          if (p == 0) begin
            expect_cmd.push_back({pair_upper[p], half});
          end else begin
            expect_dout.push_back({pair_upper[p], half});
          end
        end
        pair_upper[p] = half;
        pair_half[p] = ~pair_half[p];
      end
    end
    if (!pop) begin
      ctrl_dq <= 16'hbad0 ^ 16'($urandom_range(0, 15));
    end

    // The lower half of a word follows its upper half at the next edge whenever the
    // flag allows it, because a lone bus word left in a pipe never raises its flag
    for (int index = 0; index < 2; index++) begin
      logic [1:0] out_pipe;
      out_pipe = index == 0 ? 2'd0 : 2'd3;
      checks++;
      if (upper_last[index] & flag_before[out_pipe] & !in_reset & !(pop & usb_addr == out_pipe)) begin
        fail($sformatf("pipe %0d left between the halves of a word", out_pipe));
      end
      upper_last[index] = pop & usb_addr == out_pipe & pair_half[index];
    end
    ctrl_drive <= !usb_oe_n;

    // Writes and packet ends
    if (!usb_wr_n) begin
      push = 1'b1;
      p = usb_addr == 2'd2 ? 1 : 0;
      if (usb_addr == 2'd0 | usb_addr == 2'd3) begin
        fail($sformatf("write of out pipe %0d", usb_addr));
      end else if (!flag_before[usb_addr]) begin
        fail($sformatf("write of pipe %0d without its flag", usb_addr));
      end else if (in_count[p] >= in_capacity[p]) begin
        fail($sformatf("pipe %0d overflow", usb_addr));
      end else begin
        in_count[p]++;
        checks++;
        if (p == 0) begin
          if (expect_stat.size() == 0) begin
            fail("unexpected status half");
          end else begin
            logic [16:0] expected;
            expected = expect_stat.pop_front();
            if (wready_halves_left > 0) begin
              wready_halves_left--;
            end
            if (expected != {!usb_pktend_n, usb_dq_out}) begin
              fail($sformatf("status half %h, expected %h", {!usb_pktend_n, usb_dq_out}, expected));
            end
          end
        end else begin
          pushes_din++;
          if (expect_din.size() == 0) begin
            fail("unexpected data-in half");
          end else begin
            logic [17:0] expected;
            expected = expect_din.pop_front();
            if (expected != {1'b0, !usb_pktend_n, usb_dq_out}) begin
              fail($sformatf("data-in half %h, expected %h", {1'b0, !usb_pktend_n, usb_dq_out}, expected));
            end
          end
        end
      end
    end else if (!usb_pktend_n & usb_rd_n) begin
      alone = 1'b1;
      checks++;
      if (usb_addr == 2'd2) begin
        closes_seen++;
        closes_total++;
        if (expect_din.size() == 0 || !expect_din[0][17]) begin
          fail("unexpected pktend on pipe 2");
        end else begin
          void'(expect_din.pop_front());
        end
      end else if (usb_addr == 2'd3) begin
        flushes_seen++;
        out_buffer[1].delete();
        out_source[1] = 0;
        pair_half[1] = 1'b0;
        if (flush_req_edges == 0) begin
          fail("data-out pktend without a flush request");
        end
        if (wready_wanted | wready_halves_left > 0) begin
          fail("data-out pktend ahead of its Write Ready");
        end
      end else begin
        fail($sformatf("pktend alone on pipe %0d", usb_addr));
      end
    end
    if (!usb_pktend_n & !usb_rd_n) begin
      fail("pktend together with a read");
    end

    // Service bound: a pipe that could move words waits at most a few turns,
    // and a turn lasts at most 32 bus words while another pipe waits
    if ((pop | push) & service_check) begin
      if (usb_addr == run_pipe) begin
        run_length++;
      end else begin
        run_pipe = usb_addr;
        run_length = 1;
      end
      if (run_length > 32 && wait_edges[(usb_addr + 1) % 4] + wait_edges[(usb_addr + 2) % 4]
                             + wait_edges[(usb_addr + 3) % 4] > 0) begin
        fail($sformatf("turn on pipe %0d longer than 32 words", usb_addr));
      end
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      bit could;
      bit served;
      served = (pop | push | alone) & usb_addr == 2'(pipe);
      could = flag_before[pipe] & flag_last[pipe];
      if (pipe == 0 | pipe == 3) begin
        could = could & out_buffer[out_index(2'(pipe))].size() > 2;
      end else if (pipe == 1) begin
        could = could & expect_stat.size() > 4;
      end else begin
        could = could & expect_din.size() > 4;
      end
      if (served | !could | !service_check) begin
        wait_edges[pipe] = 0;
      end else begin
        wait_edges[pipe]++;
        if (wait_edges[pipe] > wait_worst) begin
          wait_worst = wait_edges[pipe];
        end
      end
    end

    // Host side of the controller
    for (int index = 0; index < 2; index++) begin
      if (out_source[index] > 0 && out_buffer[index].size() < out_capacity
          && $urandom_range(1, 100) <= host_out_percent[index]) begin
        repeat (whole_words ? 2 : 1) begin
          out_buffer[index].push_back(out_value[index]);
          out_value[index] = out_value[index] + 16'd1;
          out_source[index]--;
        end
      end
      if (in_count[index] > 0 && $urandom_range(1, 100) <= host_in_percent[index]) begin
        in_count[index]--;
      end
    end

    // Flags after this edge
    flag_new[0] = out_buffer[0].size() >= 2;
    flag_new[3] = out_buffer[1].size() >= 2;
    flag_new[1] = in_capacity[0] - in_count[0] >= 2;
    flag_new[2] = in_capacity[1] - in_count[1] >= 2;
    usb_flag <= flag_new;
    flag_before = flag_last;
    flag_last = flag_new;

    if (dout_flush_req) begin
      flush_req_edges++;
    end else begin
      flush_req_edges = 0;
    end
  end

  // Core side: command and data-out words
  bit flushing = 1'b0;
  bit take_one = 1'b0;

  int cmd_taken = 0;
  int dout_taken = 0;

  always @(posedge core_clk) begin
    if (cmd_valid & cmd_ready) begin
      cmd_taken++;
      checks++;
      if (expect_cmd.size() == 0) begin
        fail($sformatf("unexpected command word %h", cmd_data));
      end else begin
        logic [31:0] expected;
        expected = expect_cmd.pop_front();
        if (expected != cmd_data) begin
          fail($sformatf("command word %h, expected %h", cmd_data, expected));
        end
      end
    end
    if (dout_valid & dout_ready) begin
      dout_taken++;
      checks++;
      if (expect_dout.size() == 0) begin
        fail($sformatf("unexpected data-out word %h", dout_data));
      end else begin
        logic [31:0] expected;
        expected = expect_dout.pop_front();
        if (expected != dout_data) begin
          fail($sformatf("data-out word %h, expected %h", dout_data, expected));
        end
      end
    end
    cmd_ready <= traffic_on & $urandom_range(1, 100) <= cmd_ready_percent;
    if (!flushing) begin
      dout_ready <= traffic_on & $urandom_range(1, 100) <= dout_ready_percent;
    end
    if (take_one) begin
      cmd_ready <= 1'b1;
      dout_ready <= 1'b1;
      take_one = 1'b0;
    end
  end

  // Core side: status and data-in words
  int          stat_left = 0;
  int          din_serial = 0;
  logic [31:0] stat_serial = 32'h5000_0000;

  always @(posedge core_clk) begin
    if (stat_valid & stat_ready) begin
      expect_stat.push_back({1'b0, stat_data[31:16]});
      expect_stat.push_back({stat_data[32], stat_data[15:0]});
      if (stat_wready) begin
        wready_halves_left = expect_stat.size();
      end
      stat_valid <= 1'b0;
      stat_wready <= 1'b0;
    end
    if (din_valid & din_ready) begin
      if (din_data[33]) begin
        expect_din.push_back({1'b1, 17'd0});
      end else begin
        expect_din.push_back({2'b00, din_data[31:16]});
        expect_din.push_back({1'b0, din_data[32], din_data[15:0]});
      end
      din_valid <= 1'b0;
    end
    // A Write Ready goes in between two IUs, and the IU under way is finished first
    if (wready_wanted & core_rst_n & (!stat_valid | stat_ready) & stat_left == 0) begin
      wready_wanted = 1'b0;
      stat_serial = stat_serial + 1;
      stat_valid <= 1'b1;
      stat_wready <= 1'b1;
      stat_data  <= {1'b1, 8'h07, 8'h00, stat_serial[15:0]};
    end else if (traffic_on & core_rst_n) begin
      if ((!stat_valid | stat_ready) && ($urandom_range(1, 100) <= stat_percent || wready_wanted)) begin
        if (stat_left == 0) begin
          stat_left = $urandom_range(1, 12);
        end
        stat_left--;
        stat_serial = stat_serial + 1;
        stat_valid <= 1'b1;
        stat_data  <= {stat_left == 0, stat_serial};
      end
      if ((!din_valid | din_ready) && $urandom_range(1, 100) <= din_percent) begin
        din_serial++;
        din_valid <= 1'b1;
        if ($urandom_range(1, 100) <= nodata_percent) begin
          din_data <= {2'b10, 32'h0};
        end else begin
          din_data <= {1'b0, $urandom_range(1, 100) <= 3, 32'(din_serial) ^ 32'ha5a5_0000};
        end
      end
    end
    if (din_closed) begin
      closes_reported++;
      checks++;
      if (closes_reported > closes_seen) begin
        fail("din_closed before the controller saw the pktend");
      end
    end
  end

  // Data-out flush, run as the data-out framer does
  task automatic flush_data_out();
    int flushes_before;
    flushes_before = flushes_seen;
    flushing = 1'b1;
    wready_wanted = 1'b1;
    @(posedge core_clk);
    dout_flush_req <= 1'b1;
    dout_ready <= 1'b1;
    while (!dout_flush_ack) @(posedge core_clk);
    repeat (4) @(posedge core_clk);
    while (dout_valid) @(posedge core_clk);
    dout_flush_req <= 1'b0;
    while (dout_flush_ack) @(posedge core_clk);
    checks++;
    if (flushes_seen != flushes_before + 1) begin
      fail($sformatf("%0d data-out pktends for one flush", flushes_seen - flushes_before));
    end
    if (expect_dout.size() != 0) begin
      fail($sformatf("%0d data-out words left after the flush", expect_dout.size()));
    end
    flushing = 1'b0;
  endtask

  task automatic clear_model();
    for (int index = 0; index < 2; index++) begin
      out_buffer[index].delete();
      out_source[index] = 0;
      in_count[index] = 0;
      pair_half[index] = 1'b0;
      upper_last[index] = 1'b0;
    end
    expect_cmd.delete();
    expect_dout.delete();
    expect_stat.delete();
    expect_din.delete();
    wready_halves_left = 0;
    closes_seen = 0;
    closes_reported = 0;
  endtask

  task automatic settle(input int cycles);
    traffic_on = 1'b0;
    stat_valid <= 1'b0;
    din_valid <= 1'b0;
    repeat (cycles) @(posedge usb_clk);
  endtask

  task automatic drain_all();
    int guard;
    traffic_on = 1'b1;
    stat_percent = 0;
    din_percent = 0;
    cmd_ready_percent = 100;
    dout_ready_percent = 100;
    for (int index = 0; index < 2; index++) begin
      out_source[index] = 0;
      host_in_percent[index] = 100;
    end
    guard = 0;
    while (guard < 4000 && (expect_stat.size() != 0 || expect_din.size() != 0 || expect_cmd.size() != 0
           || expect_dout.size() != 0 || out_buffer[0].size() > 1 || out_buffer[1].size() > 1)) begin
      @(posedge usb_clk);
      guard++;
    end
    repeat (20) @(posedge usb_clk);
    checks++;
    if (closes_reported != closes_seen) begin
      fail($sformatf("%0d data-in closes seen, %0d reported", closes_seen, closes_reported));
    end
    if (guard == 4000) begin
      fail($sformatf("traffic did not drain: stat %0d din %0d cmd %0d dout %0d",
                     expect_stat.size(), expect_din.size(), expect_cmd.size(), expect_dout.size()));
    end
    traffic_on = 1'b0;
  endtask

  task automatic start_reset(input int usb_first);
    // Resets are asserted away from the clock edges, as an asynchronous reset may be
    in_reset = 1'b1;
    #1.3;
    if (usb_first != 0) begin
      usb_rst_n = 1'b0;
      repeat (3) @(posedge core_clk);
      #1.1;
      core_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b0;
      repeat (3) @(posedge usb_clk);
      #2.7;
      usb_rst_n = 1'b0;
    end
  endtask

  task automatic end_reset(input int usb_first);
    repeat (20) @(posedge usb_clk);
    clear_model();
    flag_last = 4'b0000;
    flag_before = 4'b0000;
    if (usb_first != 0) begin
      @(posedge usb_clk);
      usb_rst_n <= 1'b1;
      repeat ($urandom_range(0, 9)) @(posedge core_clk);
      @(posedge core_clk);
      core_rst_n <= 1'b1;
    end else begin
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      repeat ($urandom_range(0, 9)) @(posedge usb_clk);
      @(posedge usb_clk);
      usb_rst_n <= 1'b1;
    end
    in_reset = 1'b0;
  endtask

  // Throughput of one stream in bus words per usb_clk cycle
  task automatic measure(input string name, input int pipe, input int cycles);
    int start;
    int moved;
    repeat (200) @(posedge usb_clk);
    start = pipe == 2 ? pushes_din : pops_dout;
    repeat (cycles) @(posedge usb_clk);
    moved = (pipe == 2 ? pushes_din : pops_dout) - start;
    $display("FIGURE %s_words_per_cycle %0.4f", name, real'(moved) / real'(cycles));
    $display("FIGURE %s_mbps %0.1f", name, 200.0 * real'(moved) / real'(cycles));
    checks++;
    if (real'(moved) / real'(cycles) < 0.97) begin
      fail($sformatf("%s stream moves %0d words in %0d cycles", name, moved, cycles));
    end
  endtask

  task automatic random_knobs();
    for (int index = 0; index < 2; index++) begin
      host_out_percent[index] = $urandom_range(10, 100);
      host_in_percent[index] = $urandom_range(10, 100);
      in_capacity[index] = $urandom_range(3, 40);
      out_source[index] = 1000000;
    end
    out_capacity = $urandom_range(3, 64);
    cmd_ready_percent = $urandom_range(20, 100);
    dout_ready_percent = $urandom_range(20, 100);
    stat_percent = $urandom_range(5, 60);
    din_percent = $urandom_range(5, 100);
    nodata_percent = $urandom_range(0, 5);
  endtask

  // No FIFO side takes or offers a word while it is in reset. When both sides take
  // their reset together, as in the chip, both stay closed until both are out of it.
  bit resets_together = 1'b0;

  always @(posedge usb_clk or posedge core_clk) begin
    if (!core_rst_n | resets_together & !usb_rst_n) begin
      checks++;
      if (cmd_valid | dout_valid | stat_ready | din_ready)
        fail($sformatf("core side open in reset: cmd %b dout %b stat_ready %b din_ready %b",
                       cmd_valid, dout_valid, stat_ready, din_ready));
    end
    if (!usb_rst_n | resets_together & !core_rst_n) begin
      checks++;
      if (dut.u_cmd_fifo.wready | dut.u_dout_fifo.wready | dut.u_stat_fifo.rvalid | dut.u_din_fifo.rvalid)
        fail("usb side of a FIFO open in reset");
    end
  end

  // Whole-word transfers of a given length into both out pipes. The core side takes
  // one word from each FIFO at a chosen edge and otherwise nothing, so that the room
  // check stops the reads, and at last it takes everything. A take just after the
  // port stopped lets it read again while the last reads still land, which ends the
  // next stop at any count of bus words.
  task automatic whole_word_transfer(input int bus_words, input int take_edge);
    int guard;
    for (int index = 0; index < 2; index++) begin
      host_out_percent[index] = 100;
      host_in_percent[index] = 100;
      out_source[index] = bus_words;
    end
    out_capacity = 1024;
    whole_words = 1'b1;
    cmd_ready_percent = 0;
    dout_ready_percent = 0;
    stat_percent = 0;
    din_percent = 0;
    traffic_on = 1'b1;
    repeat (take_edge) @(posedge usb_clk);
    take_one = 1'b1;
    repeat (bus_words + 60) @(posedge usb_clk);
    cmd_ready_percent = 100;
    dout_ready_percent = 100;
    guard = 0;
    while (guard < 1000 && (expect_cmd.size() != 0 || expect_dout.size() != 0 || out_buffer[0].size() != 0
           || out_buffer[1].size() != 0)) begin
      @(posedge usb_clk);
      guard++;
    end
    checks++;
    if (out_buffer[0].size() != 0 || out_buffer[1].size() != 0 || expect_cmd.size() != 0 || expect_dout.size() != 0) begin
      fail($sformatf("transfer of %0d bus words left %0d in pipe 0 and %0d in pipe 3, %0d and %0d words due",
                     bus_words, out_buffer[0].size(), out_buffer[1].size(), expect_cmd.size(), expect_dout.size()));
    end
    whole_words = 1'b0;
    settle(20);
  endtask

  // Reset sweep across one word's crossing
  localparam int KIND_CMD   = 0;
  localparam int KIND_DOUT  = 1;
  localparam int KIND_STAT  = 2;
  localparam int KIND_DIN   = 3;
  localparam int KIND_FLUSH = 4;
  localparam int KIND_CLOSE = 5;

  int usb_edges = 0;
  int core_edges = 0;
  int stat_halves = 0;
  int din_halves = 0;
  int flush_phase = 0;
  int sweep_trials = 0;
  int first_access_worst = 0;
  int mark_taken;
  int mark_halves;
  int mark_closes;
  int mark_flushes;

  always @(posedge usb_clk) begin
    usb_edges++;
    if (!usb_wr_n && usb_addr == 2'd1) stat_halves++;
    if (!usb_wr_n && usb_addr == 2'd2) din_halves++;
  end

  // The data-out framer's side of a flush
  always @(posedge core_clk) begin
    core_edges++;
    if (flush_phase == 1 && dout_flush_ack) begin
      dout_flush_req <= 1'b0;
      flush_phase = 2;
    end else if (flush_phase == 2 && !dout_flush_ack) begin
      flush_phase = 3;
    end
  end

  function automatic bit starts_on_usb(input int kind);
    return kind == KIND_CMD || kind == KIND_DOUT;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_CMD:   return "command";
      KIND_DOUT:  return "data-out";
      KIND_STAT:  return "status";
      KIND_DIN:   return "data-in";
      KIND_FLUSH: return "flush";
      default:    return "close";
    endcase
  endfunction

  task automatic mark_transfer();
    mark_taken   = cmd_taken + dout_taken;
    mark_halves  = stat_halves + din_halves;
    mark_closes  = closes_reported;
    mark_flushes = flushes_seen;
  endtask

  task automatic start_transfer(input int kind);
    mark_transfer();
    case (kind)
      KIND_CMD, KIND_DOUT: begin
        int index;
        index = kind == KIND_CMD ? 0 : 1;
        repeat (2) begin
          out_buffer[index].push_back(out_value[index]);
          out_value[index] = out_value[index] + 16'd1;
        end
      end
      KIND_STAT: begin
        stat_serial = stat_serial + 1;
        stat_valid <= 1'b1;
        stat_data  <= {1'b1, stat_serial};
      end
      KIND_DIN: begin
        din_serial++;
        din_valid <= 1'b1;
        din_data  <= {2'b00, 32'(din_serial) ^ 32'ha5a5_0000};
      end
      KIND_FLUSH: begin
        stat_serial = stat_serial + 1;
        stat_valid  <= 1'b1;
        stat_wready <= 1'b1;
        stat_data   <= {1'b1, 8'h07, 8'h00, stat_serial[15:0]};
        dout_flush_req <= 1'b1;
        flush_phase = 1;
      end
      default: begin
        din_valid <= 1'b1;
        din_data  <= {2'b10, 32'h0};
      end
    endcase
  endtask

  function automatic bit transfer_done(input int kind);
    case (kind)
      KIND_CMD:   return cmd_taken + dout_taken == mark_taken + 1 && dut.u_cmd_fifo.wcount == 0;
      KIND_DOUT:  return cmd_taken + dout_taken == mark_taken + 1 && dut.u_dout_fifo.wcount == 0;
      KIND_STAT:  return stat_halves + din_halves == mark_halves + 2 && dut.u_stat_fifo.wcount == 0;
      KIND_DIN:   return stat_halves + din_halves == mark_halves + 2 && dut.u_din_fifo.wcount == 0;
      KIND_FLUSH: return flush_phase == 3 && flushes_seen == mark_flushes + 1;
      default:    return closes_reported == mark_closes + 1 && dut.u_din_fifo.wcount == 0;
    endcase
  endfunction

  // Waits for a transfer to finish, and gives its length in edges of each clock
  task automatic finish_transfer(input int kind, input string where, output int usb_length, output int core_length);
    int usb_start;
    int core_start;
    int guard;
    usb_start = usb_edges;
    core_start = core_edges;
    guard = 0;
    while (!transfer_done(kind) && guard < 200) begin
      @(posedge usb_clk);
      guard++;
    end
    usb_length = usb_edges - usb_start;
    core_length = core_edges - core_start;
    checks++;
    if (guard == 200) begin
      fail($sformatf("%s word %s did not finish", kind_name(kind), where));
    end
  endtask

  // Every FIFO and port buffer empty, both sides open, and nothing left over
  task automatic check_idle(input string where);
    checks++;
    if (dut.u_cmd_fifo.wcount != 0 || dut.u_cmd_fifo.rcount != 0 || dut.u_dout_fifo.wcount != 0
        || dut.u_dout_fifo.rcount != 0 || dut.u_stat_fifo.wcount != 0 || dut.u_stat_fifo.rcount != 0
        || dut.u_din_fifo.wcount != 0 || dut.u_din_fifo.rcount != 0) begin
      fail($sformatf("FIFO not empty %s: cmd %0d/%0d dout %0d/%0d stat %0d/%0d din %0d/%0d", where,
                     dut.u_cmd_fifo.wcount, dut.u_cmd_fifo.rcount, dut.u_dout_fifo.wcount, dut.u_dout_fifo.rcount,
                     dut.u_stat_fifo.wcount, dut.u_stat_fifo.rcount, dut.u_din_fifo.wcount, dut.u_din_fifo.rcount));
    end
    if (cmd_valid | dout_valid | dut.u_stat_fifo.rvalid | dut.u_din_fifo.rvalid) begin
      fail($sformatf("FIFO offers a word %s", where));
    end
    if (!(dut.u_cmd_fifo.wready & dut.u_dout_fifo.wready & stat_ready & din_ready)) begin
      fail($sformatf("FIFO closed %s", where));
    end
    if (dut.u_usb_port.stat_count != 0 || dut.u_usb_port.din_count != 0 || dut.u_usb_port.cmd_half
        || dut.u_usb_port.dout_half) begin
      fail($sformatf("port buffers hold words %s: stat %0d din %0d halves %b%b", where, dut.u_usb_port.stat_count,
                     dut.u_usb_port.din_count, dut.u_usb_port.cmd_half, dut.u_usb_port.dout_half));
    end
    if (expect_cmd.size() + expect_dout.size() + expect_stat.size() + expect_din.size() != 0) begin
      fail($sformatf("words still due %s: cmd %0d dout %0d stat %0d din %0d", where, expect_cmd.size(),
                     expect_dout.size(), expect_stat.size(), expect_din.size()));
    end
    if (dout_flush_ack | din_closed) begin
      fail($sformatf("flush acknowledge or close pulse %s", where));
    end
  endtask

  // One trial: a word starts crossing, and both sides' reset falls offset edges of
  // one clock later. They take it at once and release through two stages of their
  // own clock, as rst_ctl gives a port group its reset. The core units and the host
  // drop what they held. The same kind of transfer waits at the port for the first
  // cycle after the reset.
  task automatic reset_trial(input int kind, input bit on_core, input int offset);
    string where;
    int usb_length;
    int core_length;
    int opened;
    int first;
    where = $sformatf("after a reset %0d %s edges into a %s word", offset, on_core ? string'("core") : string'("usb"),
                      kind_name(kind));
    sweep_trials++;

    if (starts_on_usb(kind)) @(posedge usb_clk);
    else @(posedge core_clk);
    #0.5;
    start_transfer(kind);
    for (int edge_count = 0; edge_count < offset; edge_count++) begin
      if (on_core) @(posedge core_clk);
      else @(posedge usb_clk);
    end
    #1.1;

    in_reset = 1'b1;
    usb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    stat_valid = 1'b0;
    stat_wready = 1'b0;
    din_valid = 1'b0;
    dout_flush_req = 1'b0;
    flush_phase = 0;
    clear_model();
    repeat ($urandom_range(4, 24)) @(posedge usb_clk);

    // Work for the first cycle after the reset
    if (starts_on_usb(kind)) start_transfer(kind);
    #($urandom_range(0, 9999) / 1000.0);
    fork
      begin
        @(posedge usb_clk);
        @(posedge usb_clk);
        #0.2 usb_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        #0.3;
        if (!starts_on_usb(kind)) start_transfer(kind);
      end
    join
    in_reset = 1'b0;

    // The first access goes out as in any cycle: a read strobe two edges after the
    // FIFO shows room, a write once the word has reached the port's buffer
    if (kind == KIND_CMD || kind == KIND_DOUT) begin
      opened = -1;
      first = -1;
      for (int edge_count = 0; edge_count < 60 && first < 0; edge_count++) begin
        @(posedge usb_clk);
        if (opened < 0 && (kind == KIND_CMD ? dut.u_cmd_fifo.wready : dut.u_dout_fifo.wready)) opened = edge_count;
        if (!usb_rd_n && usb_addr == (kind == KIND_CMD ? 2'd0 : 2'd3)) first = edge_count;
      end
      checks++;
      if (opened < 0 || first < 0 || first - opened > 2) begin
        fail($sformatf("first read %0d edges after the FIFO opened (opened at %0d) %s", first - opened, opened, where));
      end else if (first - opened > first_access_worst) begin
        first_access_worst = first - opened;
      end
    end
    finish_transfer(kind, where, usb_length, core_length);
    repeat (6) @(posedge usb_clk);
    check_idle(where);
  endtask

  // Every cycle of the transfer, counted in each side's clock
  task automatic reset_sweep(input int kind);
    int usb_length;
    int core_length;
    repeat (4) @(posedge usb_clk);
    if (starts_on_usb(kind)) @(posedge usb_clk);
    else @(posedge core_clk);
    #0.5;
    start_transfer(kind);
    finish_transfer(kind, "before the sweep", usb_length, core_length);
    repeat (6) @(posedge usb_clk);
    check_idle($sformatf("after a %s word", kind_name(kind)));
    $display("usb_cdc_tb: %s word crosses in %0d usb and %0d core edges", kind_name(kind), usb_length, core_length);
    for (int offset = 0; offset <= usb_length + 1; offset++) reset_trial(kind, 1'b0, offset);
    for (int offset = 0; offset <= core_length + 1; offset++) reset_trial(kind, 1'b1, offset);
  endtask

  initial begin
    for (int index = 0; index < 2; index++) begin
      host_out_percent[index] = 0;
      host_in_percent[index] = 0;
      in_capacity[index] = 8;
      out_source[index] = 0;
      out_value[index] = index == 0 ? 16'h1000 : 16'h3000;
      in_count[index] = 0;
      pair_half[index] = 1'b0;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      wait_edges[pipe] = 0;
    end

    #1;
    usb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (10) @(posedge usb_clk);
    usb_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    in_reset = 1'b0;
    repeat (10) @(posedge usb_clk);

    // Mixed traffic with random flags and rates
    for (int round = 0; round < 40; round++) begin
      random_knobs();
      traffic_on = 1'b1;
      for (int part = 0; part < 8; part++) begin
        repeat ($urandom_range(50, 500)) @(posedge usb_clk);
        if (round % 2 == 1) begin
          flush_data_out();
          out_source[1] = 1000000;
        end
      end
      drain_all();
      settle(50);
    end
    // All four pipes busy at once
    for (int index = 0; index < 2; index++) begin
      host_out_percent[index] = 100;
      host_in_percent[index] = 100;
      in_capacity[index] = 1024;
      out_source[index] = 1000000;
    end
    out_capacity = 1024;
    cmd_ready_percent = 100;
    dout_ready_percent = 100;
    stat_percent = 100;
    din_percent = 100;
    nodata_percent = 0;
    traffic_on = 1'b1;
    service_check = 1'b1;
    repeat (6000) @(posedge usb_clk);
    service_check = 1'b0;
    drain_all();
    settle(50);
    $display("FIGURE worst_service_wait_edges %0d", wait_worst);
    checks++;
    if (wait_worst > 120) begin
      fail($sformatf("a pipe waited %0d edges", wait_worst));
    end

    // Pipe 0 and 3 fed one word at a time, in pipes nearly full
    for (int index = 0; index < 2; index++) begin
      host_out_percent[index] = 7;
      host_in_percent[index] = 20;
      in_capacity[index] = 3;
      out_source[index] = 1000000;
    end
    out_capacity = 4;
    cmd_ready_percent = 100;
    dout_ready_percent = 100;
    stat_percent = 40;
    din_percent = 40;
    traffic_on = 1'b1;
    repeat (8000) @(posedge usb_clk);
    drain_all();
    settle(50);

    // Out pipes against a slow core side, so that only the room check holds the reads back
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 2; index++) begin
        host_out_percent[index] = 100;
        host_in_percent[index] = 100;
        out_source[index] = 1000000;
      end
      out_capacity = 1024;
      cmd_ready_percent = 3 + 10 * round;
      dout_ready_percent = 3 + 10 * round;
      stat_percent = 0;
      din_percent = 0;
      traffic_on = 1'b1;
      repeat (4000) @(posedge usb_clk);
      drain_all();
      settle(50);
    end

    // Sustained data-in
    host_in_percent[1] = 100;
    in_capacity[1] = 1024;
    stat_percent = 0;
    din_percent = 100;
    nodata_percent = 0;
    traffic_on = 1'b1;
    measure("data_in", 2, 20000);
    drain_all();
    settle(50);

    // Sustained data-out
    host_out_percent[1] = 100;
    out_source[1] = 1000000;
    out_capacity = 1024;
    dout_ready_percent = 100;
    cmd_ready_percent = 100;
    din_percent = 0;
    traffic_on = 1'b1;
    measure("data_out", 3, 20000);
    flush_data_out();
    drain_all();
    settle(50);

    // Whole words of every length against a stopped core side: no half word stays behind.
    // The traffic before may have left a lone bus word in an out pipe, so this starts from a reset.
    start_reset(1);
    end_reset(1);
    for (int take_edge = 20; take_edge <= 120; take_edge++) begin
      for (int bus_words = 24; bus_words <= 56; bus_words += 2) whole_word_transfer(bus_words, take_edge);
    end

    // Write Ready held behind a full pipe 1 when the flush comes: the data-out pktend waits for it
    for (int round = 0; round < 4; round++) begin
      host_in_percent[0] = 0;
      host_in_percent[1] = 100;
      in_capacity[0] = 4 + 4 * round;
      in_capacity[1] = 64;
      host_out_percent[1] = 100;
      out_source[1] = 1000000;
      out_capacity = 64;
      stat_percent = 60;
      din_percent = 0;
      traffic_on = 1'b1;
      repeat (200) @(posedge usb_clk);
      stat_percent = 0;
      fork
        flush_data_out();
        begin
          repeat (300) @(posedge usb_clk);
          host_in_percent[0] = 100;
        end
      join
      out_source[1] = 0;
      drain_all();
      settle(50);
    end

    // Resets in mid traffic, each order, then traffic again
    for (int round = 0; round < 6; round++) begin
      random_knobs();
      traffic_on = 1'b1;
      repeat ($urandom_range(200, 1500)) @(posedge usb_clk);
      start_reset(round % 2);
      traffic_on = 1'b0;
      stat_valid <= 1'b0;
      din_valid <= 1'b0;
      end_reset((round / 2) % 2);
      random_knobs();
      traffic_on = 1'b1;
      repeat (2000) @(posedge usb_clk);
      drain_all();
      settle(50);
    end

    // First access after a reset: the command pipe is full before the port opens
    start_reset(1);
    end_reset(1);
    begin
      int released;
      int first;
      for (int index = 0; index < 2; index++) begin
        host_out_percent[index] = 100;
        out_source[index] = 0;
      end
      out_source[0] = 64;
      cmd_ready_percent = 100;
      traffic_on = 1'b1;
      released = pops_cmd;
      first = 0;
      while (pops_cmd == released && first < 100) begin
        @(posedge usb_clk);
        first++;
      end
      $display("FIGURE first_read_after_reset_edges %0d", first);
      checks++;
      if (first > 12) begin
        fail($sformatf("first read %0d edges after the reset", first));
      end
      drain_all();
      settle(50);
    end

    // Resets in every cycle of one word's crossing, each pipe and both handshakes.
    // The traffic before left a half word in the packer, so the sweep starts from a reset.
    start_reset(1);
    end_reset(1);
    for (int index = 0; index < 2; index++) begin
      host_out_percent[index] = 0;
      host_in_percent[index] = 100;
      in_capacity[index] = 64;
      out_source[index] = 0;
    end
    cmd_ready_percent = 100;
    dout_ready_percent = 100;
    stat_percent = 0;
    din_percent = 0;
    traffic_on = 1'b1;
    resets_together = 1'b1;
    for (int kind = KIND_CMD; kind <= KIND_CLOSE; kind++) reset_sweep(kind);
    resets_together = 1'b0;
    traffic_on = 1'b0;
    $display("FIGURE reset_sweep_trials %0d", sweep_trials);
    $display("FIGURE first_read_after_open_edges %0d", first_access_worst);

    $display("usb_cdc_tb: %0d data-in pushes, %0d data-out pops, %0d closes, %0d flushes",
             pushes_din, pops_dout, closes_total, flushes_seen);
    $display("usb_cdc_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
