`timescale 1ns/1ps
// Memory BIST of brg_chip in bist mode, with the result read over SPI
module bist_check;

  localparam realtime CorePeriod = 8.333;
  localparam realtime ResetNs = 6000.0;
  localparam realtime SpiHalf = 50.0;

  // March C- ends about 5,140 core cycles after rst_n_i rises. We read BIST once where it must
  // still be running and once where it must have ended, so a controller that stops early, or
  // never starts, fails as well as one that overruns.
  localparam int RunningCycles = 5100;
  localparam int DoneCycles = 5200;

  localparam logic [6:0] IdAddress = 7'h00;
  localparam logic [6:0] BistAddress = 7'h03;
  localparam logic [31:0] ChipId = 32'h4252_4701;

  logic core_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic sas_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire  spi_miso;
  wire [15:0] usb_dq;

  // Clocks at their functional rates
  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #5.0 usb_clk = ~usb_clk;
  always #10.0 sas_clk = ~sas_clk;

  assign (weak0, weak1) usb_dq = 16'h0000;

  // Bist mode, ports idle
  brg_chip dut (
    .usb_flag_i     (4'b0110),
    .usb_addr_o     (),
    .usb_rd_n_o     (),
    .usb_oe_n_o     (),
    .usb_wr_n_o     (),
    .usb_pktend_n_o (),
    .usb_clk_o      (),
    .usb_clk_i      (usb_clk),
    .core_clk_i     (core_clk),
    .rst_n_i        (rst_n),
    .spi_sck_i      (spi_sck),
    .spi_cs_n_i     (spi_cs_n),
    .spi_mosi_i     (spi_mosi),
    .spi_miso_o     (spi_miso),
    .test_mode_i    (1'b0),
    .scan_en_i      (1'b0),
    .bist_mode_i    (1'b1),
    .sas_clk_i      (sas_clk),
    .usb_dq_io      (usb_dq),
    .sas_tx_clk_o   (),
    .sas_tx_d_o     (),
    .sas_tx_ctl_o   (),
    .sas_tx_rdy_i   (1'b1),
    .sas_rx_d_i     (16'h0000),
    .sas_rx_ctl_i   (1'b0),
    .sas_rx_rdy_o   ()
  );

  // SPI read, mode 0 at 10 MHz
  // The chip samples the register at the end of the command byte, 750 ns into the frame.
  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] command;
    command = {1'b0, address};
    value = 'x;
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      spi_mosi = (bit_index < 8) ? command[7 - bit_index] : 1'b0;
      #(SpiHalf);
      spi_sck = 1'b1;
      if (bit_index >= 8) value = {value[30:0], spi_miso};
      #(SpiHalf);
      spi_sck = 1'b0;
    end
    #(SpiHalf);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SpiHalf);
  endtask

  // Read whose sample lands the given number of core cycles after release
  task automatic read_at(input realtime released, input int cycles, input logic [6:0] address,
                         output logic [31:0] value);
    realtime start;
    start = released + cycles * CorePeriod - 750.0;
    if (start > $realtime) #(start - $realtime);
    read_register(address, value);
  endtask

  // Fail bits of the BIST register, bit 16 on
  localparam int Memories = 11;
  string memory_names [Memories] = '{"u_nexus", "u_offset", "u_sense", "u_dout0", "u_dout1", "u_dout2",
                                     "u_dout3", "u_din0", "u_din1", "u_din2", "u_din3"};

  int faults = 0;

  function automatic void fault(string text);
    $display("bist check: %s", text);
    faults++;
  endfunction

  // Reset in bist mode, release and two reads
  initial begin
    realtime released;
    logic [31:0] id;
    logic [31:0] running;
    logic [31:0] result;

    #(ResetNs);
    rst_n = 1'b1;
    released = $realtime;

    read_register(IdAddress, id);
    if (id !== ChipId) fault($sformatf("ID reads %h, not %h, so SPI does not answer in bist mode", id, ChipId));

    read_at(released, RunningCycles, BistAddress, running);
    if ($isunknown(running)) fault($sformatf("BIST reads %h at core cycle %0d", running, RunningCycles));
    else if (running[0]) fault($sformatf("BIST done already at core cycle %0d", RunningCycles));

    read_at(released, DoneCycles, BistAddress, result);
    if ($isunknown(result)) begin
      fault($sformatf("BIST reads %h at core cycle %0d", result, DoneCycles));
    end else begin
      if (!result[0]) fault($sformatf("BIST not done at core cycle %0d", DoneCycles));
      if (result[1] !== |result[26:16]) fault($sformatf("BIST any-fail bit %b disagrees with %b", result[1], result[26:16]));
      for (int index = 0; index < Memories; index++) begin
        if (result[16 + index]) fault($sformatf("%s failed", memory_names[index]));
      end
    end
    $display("bist check: BIST reads %h at core cycle %0d and %h at core cycle %0d", running, RunningCycles,
             result, DoneCycles);

    if (faults != 0) begin
      $error("BIST FAIL: %0d faults", faults);
    end else begin
      $display("BIST PASS: done between core cycles %0d and %0d, no SRAM failed", RunningCycles, DoneCycles);
    end
    $finish;
  end

endmodule
