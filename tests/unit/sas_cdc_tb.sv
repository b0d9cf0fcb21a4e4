// Unit bench: sas_cdc DDR capture and launch, flow control both ways, and resets of both sides
`timescale 1ns/1ps
module sas_cdc_tb;

  localparam real SAS_NS = 20.0;
  localparam real CORE_NS = 8.333;
  localparam real DEVICE_DELAY_NS = 2.5;

  logic sas_clk = 1'b0;
  logic core_clk = 1'b0;
  logic sas_rst_n = 1'b1;
  logic core_rst_n = 1'b1;

  // Resets fall just after time zero, so that they act on a random start state
  initial #0.5 {sas_rst_n, core_rst_n} = '0;

  initial begin
    #3.1;
    forever #(SAS_NS / 2) sas_clk = ~sas_clk;
  end

  always #(CORE_NS / 2) core_clk = ~core_clk;

  logic [15:0] sas_tx_d;
  logic        sas_tx_ctl;
  logic        sas_tx_rdy = 1'b0;
  logic [15:0] sas_rx_d = '0;
  logic        sas_rx_ctl = 1'b0;
  logic        sas_rx_rdy;
  logic        rxw_valid;
  logic        rxw_ready = 1'b0;
  logic [33:0] rxw_data;
  logic        txw_valid = 1'b0;
  logic        txw_ready;
  logic [33:0] txw_data = '0;

  sas_cdc dut (
    .sas_clk   (sas_clk),
    .sas_rst_n (sas_rst_n),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .sas_tx_d  (sas_tx_d),
    .sas_tx_ctl(sas_tx_ctl),
    .sas_tx_rdy(sas_tx_rdy),
    .sas_rx_d  (sas_rx_d),
    .sas_rx_ctl(sas_rx_ctl),
    .sas_rx_rdy(sas_rx_rdy),
    .rxw_valid (rxw_valid),
    .rxw_ready (rxw_ready),
    .rxw_data  (rxw_data),
    .txw_valid (txw_valid),
    .txw_ready (txw_ready),
    .txw_data  (txw_data)
  );

  int errors = 0;
  int checks = 0;
  int rx_words = 0;
  int tx_words = 0;
  int rx_stalls = 0;
  int tx_pauses = 0;
  int most_extra = 0;
  int most_fill = 0;
  bit in_reset = 1'b1;
  bit rx_resync = 1'b0;
  bit tx_resync = 1'b0;
  int rx_hold_pct = 0;
  int tx_rdy_low_pct = 0;
  int device_idle_pct = 20;

  // Reset sweep: single words each way, started by the sweep
  bit sweep_mode = 1'b0;
  bit device_one = 1'b0;
  bit tx_torn_ok = 1'b0;
  int torn_words = 0;

  task automatic fault(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [1:0] random_ctl();
    int pick;
    pick = $urandom_range(0, 2);
    return (pick == 0) ? 2'b11 : (pick == 1) ? 2'b10 : 2'b01;
  endfunction

  // Device transmitter: upper half after each falling edge, lower half after each
  // rising edge. After it samples sas_rx_rdy low it sends at most two more words,
  // and this model always uses both.
  logic [33:0] rx_expected [$];
  logic [31:0] rx_sequence = 32'h1000_0000;
  logic [33:0] device_word = '0;
  logic        device_sample = 1'b0;
  int          device_extra = 0;

  always @(posedge sas_clk) begin
    device_sample <= sas_rx_rdy;
    if (sas_rx_rdy) device_extra <= 2;
    #(DEVICE_DELAY_NS);
    {sas_rx_ctl, sas_rx_d} = {device_word[32], device_word[15:0]};
  end

  always @(negedge sas_clk) begin
    logic send;
    if (sweep_mode) send = device_one && device_sample;
    else send = $urandom_range(0, 99) >= device_idle_pct && (device_sample || device_extra > 0);
    if (send) begin
      if (!device_sample) device_extra = device_extra - 1;
      device_one = 1'b0;
      device_word = {sweep_mode ? 2'b11 : random_ctl(), rx_sequence};
      rx_sequence++;
      rx_expected.push_back(device_word);
    end else begin
      device_word = '0;
    end
    #(DEVICE_DELAY_NS);
    {sas_rx_ctl, sas_rx_d} = {device_word[33], device_word[31:16]};
  end

  // Core reader of the receive words
  always @(posedge core_clk) begin
    rxw_ready <= $urandom_range(0, 99) >= rx_hold_pct;
    if (rxw_valid && !rxw_ready) rx_stalls++;
    if (!core_rst_n && rxw_valid) fault("rxw_valid while the core side is in reset");
    if (rxw_valid && rxw_ready) begin
      rx_words++;
      checks++;
      if (rx_resync) begin
        while (rx_expected.size() != 0 && rx_expected[0] != rxw_data) void'(rx_expected.pop_front());
        rx_resync = 1'b0;
      end
      if (rx_expected.size() == 0) begin
        fault($sformatf("receive word %09h not sent", rxw_data));
      end else begin
        logic [33:0] word;
        word = rx_expected.pop_front();
        if (word !== rxw_data) fault($sformatf("receive word %09h, expected %09h", rxw_data, word));
      end
    end
  end

  // The write side of the receive FIFO never refuses a word while both sides are up
  int sas_up_cycles = 0;

  always @(posedge sas_clk) begin
    sas_up_cycles = (sas_rst_n && core_rst_n) ? sas_up_cycles + 1 : 0;
    if (sas_up_cycles > 8 && dut.rx_fifo_count > 5'(most_fill)) begin
      most_fill = int'(dut.rx_fifo_count);
    end
    if (sas_up_cycles > 8 && dut.rx_fifo_valid && !dut.rx_fifo_ready) fault("receive FIFO full: word lost");
    if (!sas_rst_n && sas_rx_rdy) fault("sas_rx_rdy high in reset");
  end

  // Core writer of the transmit words
  logic [33:0] tx_expected [$];
  logic [31:0] tx_sequence = 32'h2000_0000;

  always @(posedge core_clk) begin
    if (txw_valid && txw_ready) begin
      tx_expected.push_back(txw_data);
      tx_sequence++;
    end
    if (sweep_mode) begin
      if (txw_valid && txw_ready) txw_valid <= 1'b0;
    end else if (!(txw_valid && !txw_ready)) begin
      txw_valid <= $urandom_range(0, 99) < 70;
      txw_data <= {random_ctl(), tx_sequence};
    end
  end

  // Device receiver: upper half at the falling edge of the forwarded clock, lower
  // half at the next rising edge. It counts the words the bridge sends after the
  // bridge sampled sas_tx_rdy low.
  logic [16:0] device_upper = '0;
  bit          low_before_launch = 1'b0;
  bit          low_sampled = 1'b0;
  int          extra_words = 0;

  always @(posedge sas_clk) begin
    logic [33:0] word;
    word = {device_upper[16], sas_tx_ctl, device_upper[15:0], sas_tx_d};
    if (!sas_rst_n && sas_tx_ctl) fault("transmit ctl not idle in reset");

    // A reset between the two halves of a word leaves its lower half at zero. At the
    // first edge after the reset falls the word may come whole or so torn, and it is
    // lost otherwise.
    if (tx_torn_ok) begin
      tx_torn_ok = 1'b0;
      if (tx_expected.size() != 0 && word != tx_expected[0] && word[32] == 1'b0 && word[15:0] == '0
          && {word[33], word[31:16]} == {tx_expected[0][33], tx_expected[0][31:16]}) begin
        torn_words++;
        word = '0;
      end
      if (tx_expected.size() != 0 && word != tx_expected[0]) tx_expected.delete();
    end
    if (word[33:32] != 2'b00) begin
      tx_words++;
      checks++;
      if (tx_resync) begin
        if (tx_expected.size() != 0 && tx_expected[0] == word) tx_resync = 1'b0;
      end
      if (!tx_resync) begin
        if (tx_expected.size() == 0) begin
          fault($sformatf("transmit word %09h not written", word));
        end else begin
          logic [33:0] expected;
          expected = tx_expected.pop_front();
          if (expected !== word) fault($sformatf("transmit word %09h, expected %09h", word, expected));
        end
      end
    end else if (sas_rst_n && sas_up_cycles > 2 && word[31:0] != '0) begin
      fault("idle transmit word with data");
    end
    low_before_launch = low_sampled;
    low_sampled = !sas_tx_rdy;
    #(DEVICE_DELAY_NS);
    sas_tx_rdy = $urandom_range(0, 99) >= tx_rdy_low_pct;
    if (!sas_tx_rdy) tx_pauses++;
  end

  always @(negedge sas_clk) begin
    if (!sas_rst_n && sas_tx_ctl) fault("transmit ctl not idle in reset");
    device_upper = {sas_tx_ctl, sas_tx_d};
    if (!low_before_launch) begin
      extra_words = 0;
    end else if (device_upper[16]) begin
      extra_words++;
      if (extra_words > most_extra) most_extra = extra_words;
      if (extra_words > 2) fault("more than two words after sas_tx_rdy was sampled low");
    end
  end

  task automatic reset_both(real sas_release_ns, real core_release_ns);
    #($urandom_range(0, 7999) / 1000.0);
    sas_rst_n = 1'b0;
    core_rst_n = 1'b0;
    rx_resync = 1'b1;
    tx_resync = 1'b1;
    tx_expected.delete();
    #(300.0);
    fork
      #(sas_release_ns) sas_rst_n = 1'b1;
      #(core_release_ns) core_rst_n = 1'b1;
    join
  endtask

  // Both resets fall together here, so neither side of a FIFO opens until both are out
  always @(posedge sas_clk or posedge core_clk) begin
    if (!(sas_rst_n && core_rst_n)) begin
      checks++;
      if (rxw_valid || txw_ready || dut.u_rx_fifo.wready || dut.u_tx_fifo.rvalid)
        fault($sformatf("FIFO open in reset: rxw_valid %b txw_ready %b rx wready %b tx rvalid %b", rxw_valid, txw_ready,
                        dut.u_rx_fifo.wready, dut.u_tx_fifo.rvalid));
    end
  end

  // Reset sweep across one word's crossing
  localparam int KIND_RX = 0;
  localparam int KIND_TX = 1;

  int sas_edges = 0;
  int core_edges = 0;
  int sweep_trials = 0;
  int mark_words = 0;
  int rdy_worst = 0;

  always @(sas_clk) sas_edges++;
  always @(posedge core_clk) core_edges++;

  function automatic string direction_name(input int kind);
    return kind == KIND_RX ? "receive" : "transmit";
  endfunction

  task automatic start_word(input int kind);
    mark_words = rx_words + tx_words;
    if (kind == KIND_RX) begin
      device_one = 1'b1;
    end else begin
      txw_valid <= 1'b1;
      txw_data  <= {2'b11, tx_sequence};
    end
  endtask

  function automatic bit word_done(input int kind);
    if (kind == KIND_RX) return rx_words + tx_words == mark_words + 1 && dut.u_rx_fifo.wcount == 0;
    return rx_words + tx_words == mark_words + 1 && dut.u_tx_fifo.wcount == 0;
  endfunction

  // Waits for the word, and gives its length in sas_clk edges (both) and core_clk edges
  task automatic finish_word(input int kind, input string where, output int sas_length, output int core_length);
    int sas_start;
    int core_start;
    int guard;
    sas_start = sas_edges;
    core_start = core_edges;
    guard = 0;
    while (!word_done(kind) && guard < 100) begin
      @(posedge sas_clk);
      guard++;
    end
    sas_length = sas_edges - sas_start;
    core_length = core_edges - core_start;
    checks++;
    if (guard == 100) fault($sformatf("%s word %s did not arrive", direction_name(kind), where));
  endtask

  task automatic check_idle(input string where);
    checks++;
    if (dut.u_rx_fifo.wcount != 0 || dut.u_rx_fifo.rcount != 0 || dut.u_tx_fifo.wcount != 0 || dut.u_tx_fifo.rcount != 0)
      fault($sformatf("FIFO not empty %s: receive %0d/%0d transmit %0d/%0d", where, dut.u_rx_fifo.wcount,
                      dut.u_rx_fifo.rcount, dut.u_tx_fifo.wcount, dut.u_tx_fifo.rcount));
    if (rxw_valid || dut.u_tx_fifo.rvalid) fault($sformatf("FIFO offers a word %s", where));
    if (!(txw_ready && dut.u_rx_fifo.wready && sas_rx_rdy)) fault($sformatf("port closed %s", where));
    if (sas_tx_ctl || sas_tx_d != '0) fault($sformatf("transmit pins not idle %s", where));
    if (rx_expected.size() != 0 || tx_expected.size() != 0)
      fault($sformatf("words still due %s: receive %0d transmit %0d", where, rx_expected.size(), tx_expected.size()));
  endtask

  // One trial: a word starts crossing, and both resets fall offset edges of one
  // clock later. They release through two stages of their own clock, as rst_ctl
  // gives the sas groups their reset. A word of the same direction waits for the
  // first cycle after: the device sends it at the first edge at which it sees
  // sas_rx_rdy high, or the core offers it in its first cycle out of reset.
  task automatic reset_trial(input int kind, input bit on_core, input int offset);
    string where;
    int sas_length;
    int core_length;
    int opened;
    int ready_at;
    where = $sformatf("after a reset %0d %s edges into a %s word", offset, on_core ? string'("core") : string'("sas"),
                      direction_name(kind));
    sweep_trials++;

    if (kind == KIND_RX) @(posedge sas_clk);
    else @(posedge core_clk);
    #0.5;
    start_word(kind);
    for (int edge_count = 0; edge_count < offset; edge_count++) begin
      if (on_core) @(posedge core_clk);
      else @(sas_clk);
    end
    #1.1;

    sas_rst_n = 1'b0;
    core_rst_n = 1'b0;
    txw_valid = 1'b0;
    device_one = 1'b0;
    rx_expected.delete();
    tx_torn_ok = 1'b1;
    repeat ($urandom_range(3, 12)) @(posedge sas_clk);

    if (kind == KIND_RX) start_word(kind);
    #($urandom_range(0, 19999) / 1000.0);
    fork
      begin
        @(posedge sas_clk);
        @(posedge sas_clk);
        #0.2 sas_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        #0.3;
        if (kind == KIND_TX) start_word(kind);
      end
    join

    // sas_rx_rdy follows the FIFO's room one edge later, as in any cycle
    if (kind == KIND_RX) begin
      opened = -1;
      ready_at = -1;
      for (int edge_count = 0; edge_count < 20 && ready_at < 0; edge_count++) begin
        @(posedge sas_clk);
        if (opened < 0 && dut.u_rx_fifo.wready) opened = edge_count;
        if (sas_rx_rdy) ready_at = edge_count;
      end
      checks++;
      if (opened < 0 || ready_at < 0 || ready_at - opened != 1)
        fault($sformatf("sas_rx_rdy %0d edges after the FIFO opened (at %0d) %s", ready_at - opened, opened, where));
    end
    finish_word(kind, where, sas_length, core_length);
    repeat (6) @(posedge sas_clk);
    check_idle(where);
  endtask

  task automatic reset_sweep(input int kind);
    int sas_length;
    int core_length;
    if (kind == KIND_RX) @(posedge sas_clk);
    else @(posedge core_clk);
    #0.5;
    start_word(kind);
    finish_word(kind, "before the sweep", sas_length, core_length);
    repeat (6) @(posedge sas_clk);
    check_idle("before the sweep");
    $display("sas_cdc_tb: %s word crosses in %0d sas edges and %0d core edges", direction_name(kind),
             sas_length, core_length);
    for (int offset = 0; offset <= sas_length + 1; offset++) reset_trial(kind, 1'b0, offset);
    for (int offset = 0; offset <= core_length + 1; offset++) reset_trial(kind, 1'b1, offset);
  endtask

  initial begin
    #100;
    sas_rst_n = 1'b1;
    #13;
    core_rst_n = 1'b1;

    // Free flow
    #20us;

    // Slow core reader: the receive FIFO fills and sas_rx_rdy paces the device
    rx_hold_pct = 90;
    #40us;

    // Device pauses the bridge often
    rx_hold_pct = 10;
    tx_rdy_low_pct = 60;
    #40us;

    // Both at once, with the device always busy
    rx_hold_pct = 85;
    tx_rdy_low_pct = 40;
    device_idle_pct = 0;
    #40us;

    // Resets in mid-traffic, either side released first
    rx_hold_pct = 30;
    tx_rdy_low_pct = 20;
    device_idle_pct = 10;
    for (int count = 0; count < 6; count++) begin
      #($urandom_range(3000, 9000) * 1.0);
      if (count % 2 == 0) reset_both(40.0, 170.0);
      else reset_both(160.0, 30.0);
    end
    #20us;

    // Resets in every cycle of one word's crossing, each direction, counted in each clock.
    // The sweep starts from a reset, after the traffic has stopped.
    sweep_mode = 1'b1;
    rx_hold_pct = 0;
    tx_rdy_low_pct = 0;
    #2us;
    reset_both(40.0, 170.0);
    #1us;
    rx_expected.delete();
    rx_resync = 1'b0;
    tx_resync = 1'b0;
    reset_sweep(KIND_RX);
    reset_sweep(KIND_TX);
    $display("FIGURE reset_sweep_trials %0d", sweep_trials);
    $display("sas_cdc_tb: %0d transmit words cut in half by a reset", torn_words);

    checks++;
    if (rx_words < 5000 || tx_words < 5000) fault($sformatf("only %0d receive and %0d transmit words", rx_words, tx_words));
    checks++;
    if (rx_stalls == 0 || tx_pauses == 0 || most_fill < 10) fault("flow control not exercised");
    checks++;
    if (most_fill > 15) fault($sformatf("receive FIFO filled to %0d, no entry of margin left", most_fill));

    $display("sas_cdc_tb: %0d receive and %0d transmit words, receive FIFO filled to %0d of 16", rx_words, tx_words, most_fill);
    $display("sas_cdc_tb: at most %0d words sent after sas_tx_rdy was sampled low", most_extra);
    $display("sas_cdc_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
