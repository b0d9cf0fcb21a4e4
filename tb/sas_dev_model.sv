`timescale 1ns/1ps
// Pins of the SAS link-layer device: DDR words each way and single-rate flow control
module sas_dev_model (
  input  logic        sas_clk,
  input  logic        tx_clk,
  input  logic [15:0] tx_d,
  input  logic        tx_ctl,
  output logic        tx_rdy,
  output logic [15:0] rx_d,
  output logic        rx_ctl,
  input  logic        rx_rdy
);
  import brg_tb_pkg::*;
  import brg_env_pkg::*;

  bit four_state;

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    tx_rdy = 1;
    rx_d = 16'h0;
    rx_ctl = 0;
  end

  // Device to bridge: upper half after the falling edge, lower half after the rising edge
  logic rdy_mid;
  bit rdy_ok;
  int budget;
  logic [15:0] lower_half;
  logic lower_ctl;
  bit rdy_was_low;

  always @(negedge sas_clk) begin
    bit [1:0] ctl;
    bit [31:0] word;
    rdy_mid = rx_rdy;
    if (dev == null) begin
      rx_d <= 16'h0;
      rx_ctl <= 0;
      lower_half = 16'h0;
      lower_ctl = 0;
    end
    else begin
      dev.next_word(checks_on && (rdy_ok || budget > 0 && !sas_wait_ready), ctl, word, $realtime);
      if (ctl != CTL_IDLE) begin
        progress++;
        if (!rdy_ok) budget--;
      end
      rx_d <= word[31:16];
      rx_ctl <= ctl[1];
      lower_half = word[15:0];
      lower_ctl = ctl[0];
    end
  end

  // rx_rdy as the device samples it at this rising edge. After a reset of the port
  // (sas_wait_ready) the device starts nothing until it has seen rx_rdy high, so its
  // first word goes out in the first cycle that the port is open.
  always @(posedge sas_clk) begin
    rx_d <= lower_half;
    rx_ctl <= lower_ctl;
    if (rdy_mid === 1'b1) begin
      rdy_ok = 1;
      budget = 2;
      sas_wait_ready = 0;
    end
    else rdy_ok = 0;
    if (checks_on) begin
      if (sas_quiet && rdy_mid !== 1'b0) fail("sas_rx_rdy_o high while the SAS port is in reset");
      if (!sas_quiet && four_state && $isunknown(rdy_mid)) fail("sas_rx_rdy_o unknown");
      if (sas_watch_ns >= 0 && $realtime >= sas_watch_ns && rdy_mid === 1'b1 && sas_open_ns == 0) sas_open_ns = $realtime;
    end
    if (dev != null) dev.step($realtime);
  end

  // Bridge flow control: tx_rdy as the bridge sees it at each rising edge
  bit tx_rdy_seen;
  int low_cycles;
  always @(posedge sas_clk) begin
    tx_rdy_seen = tx_rdy;
    if (low_cycles > 0) begin
      low_cycles--;
      tx_rdy <= low_cycles == 0;
    end
    else if (sas_tx_rdy_hold) tx_rdy <= 0;
    else if (sas_tx_rdy_drop_percent > 0 && chance(sas_tx_rdy_drop_percent)) begin
      low_cycles = rnd_range(1, 6);
      tx_rdy <= 0;
    end
    else tx_rdy <= 1;
  end

  // Bridge to device: sampled in the middle of each half of sas_tx_clk_o
  logic [15:0] upper;
  logic upper_ctl;
  bit sender_ok;
  int sender_budget;

  initial begin
    sender_ok = 1;
    sender_budget = 2;
    forever begin
      @(posedge tx_clk);
      #(SAS_NS / 4);
      if (tx_rdy_seen) begin
        sender_ok = 1;
        sender_budget = 2;
      end
      else sender_ok = 0;
      upper = tx_d;
      upper_ctl = tx_ctl;
      @(negedge tx_clk);
      #(SAS_NS / 4);
      receive({upper_ctl, tx_ctl}, {upper, tx_d});
    end
  end

  task automatic receive(logic [1:0] ctl, logic [31:0] word);
    if (!checks_on || dev == null) return;
    if (sas_quiet && ctl !== CTL_IDLE) fail($sformatf("SAS transmit word %h (ctl %b) while the SAS port is in reset", word, ctl));
    if (four_state && $isunknown(ctl)) begin
      fail("sas_tx_ctl_o unknown");
      return;
    end
    if (ctl == CTL_IDLE) return;
    if (four_state && $isunknown(word)) fail($sformatf("SAS transmit word %h has unknown bits", word));
    progress++;
    if (!sender_ok) begin
      sender_budget--;
      if (sender_budget < 0) fail("bridge sent more than 2 words after sampling sas_tx_rdy_i low");
    end
    dev.rx_word(ctl, word, $realtime);
  endtask
endmodule
