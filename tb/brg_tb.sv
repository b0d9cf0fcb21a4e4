`timescale 1ns/1ps
// Top-level testbench of brg_chip
module brg_tb;
  import brg_tb_pkg::*;

  logic core_clk = 0;
  logic usb_clk = 0;
  logic sas_clk = 0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic bist_mode;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire [3:0] usb_flag;
  wire [1:0] usb_addr;
  wire usb_rd_n;
  wire usb_oe_n;
  wire usb_wr_n;
  wire usb_pktend_n;
  wire usb_clk_fwd;
  wire [15:0] usb_dq;
  wire sas_tx_clk;
  wire [15:0] sas_tx_d;
  wire sas_tx_ctl;
  wire sas_tx_rdy;
  wire [15:0] sas_rx_d;
  wire sas_rx_ctl;
  wire sas_rx_rdy;

  brg_chip dut (
    .usb_flag_i(usb_flag),
    .usb_addr_o(usb_addr),
    .usb_rd_n_o(usb_rd_n),
    .usb_oe_n_o(usb_oe_n),
    .usb_wr_n_o(usb_wr_n),
    .usb_pktend_n_o(usb_pktend_n),
    .usb_clk_o(usb_clk_fwd),
    .usb_clk_i(usb_clk),
    .core_clk_i(core_clk),
    .rst_n_i(rst_n),
    .spi_sck_i(spi_sck),
    .spi_cs_n_i(spi_cs_n),
    .spi_mosi_i(spi_mosi),
    .spi_miso_o(spi_miso),
    .test_mode_i(test_mode),
    .scan_en_i(scan_en),
    .bist_mode_i(bist_mode),
    .sas_clk_i(sas_clk),
    .usb_dq_io(usb_dq),
    .sas_tx_clk_o(sas_tx_clk),
    .sas_tx_d_o(sas_tx_d),
    .sas_tx_ctl_o(sas_tx_ctl),
    .sas_tx_rdy_i(sas_tx_rdy),
    .sas_rx_d_i(sas_rx_d),
    .sas_rx_ctl_i(sas_rx_ctl),
    .sas_rx_rdy_o(sas_rx_rdy)
  );

  usb_ctrl_model u_usb (
    .usb_clk(usb_clk),
    .usb_clk_fwd(usb_clk_fwd),
    .flag(usb_flag),
    .addr(usb_addr),
    .rd_n(usb_rd_n),
    .oe_n(usb_oe_n),
    .wr_n(usb_wr_n),
    .pktend_n(usb_pktend_n),
    .dq(usb_dq)
  );

  sas_dev_model u_sas (
    .sas_clk(sas_clk),
    .tx_clk(sas_tx_clk),
    .tx_d(sas_tx_d),
    .tx_ctl(sas_tx_ctl),
    .tx_rdy(sas_tx_rdy),
    .rx_d(sas_rx_d),
    .rx_ctl(sas_rx_ctl),
    .rx_rdy(sas_rx_rdy)
  );

  brg_runs u_runs (
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // Three unrelated clocks; their phases move with +seed
  initial begin
    real period;
    int unsigned value;
    real core_half;
    real core_phase;
    real usb_phase;
    real sas_phase;
    period = 8.333;
    value = 1;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", value));
    core_half = period / 2.0;
    core_phase = 0.37 + (value % 7) * 1.13;
    usb_phase = 1.91 + (value % 5) * 1.57;
    sas_phase = 3.29 + (value % 11) * 1.43;
    clocks_running_ns = core_phase > usb_phase ? core_phase : usb_phase;
    if (sas_phase > clocks_running_ns) clocks_running_ns = sas_phase;
    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1;
          core_period_ns = $realtime - core_rise_ns;
          core_rise_ns = $realtime;
          #(core_half);
          core_clk = 0;
          #(core_half);
        end
      end
      begin
        #(usb_phase);
        forever begin
          usb_clk = 1;
          #(USB_NS / 2.0);
          usb_clk = 0;
          #(USB_NS / 2.0);
        end
      end
      begin
        #(sas_phase);
        forever begin
          sas_clk = 1;
          #(SAS_NS / 2.0);
          sas_clk = 0;
          #(SAS_NS / 2.0);
        end
      end
    join_none
  end
endmodule
