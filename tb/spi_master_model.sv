`timescale 1ns/1ps
// SPI master, mode 0, 10 MHz unless a run slows it
module spi_master_model (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  import brg_tb_pkg::*;

  real half_ns = 50.0;
  localparam real CS_HIGH_NS = 110.0;

  bit busy;
  realtime last_edge_ns;
  realtime cs_rise_ns;
  realtime cs_fall_ns;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  // MISO may change only after a falling SCK
  always @(miso) if (!cs_n && sck) fail($sformatf("spi_miso_o changed to %b while SCK was high", miso));

  function automatic void check_miso(string where);
    if (miso !== 1'b0) fail($sformatf("spi_miso_o is %b %s", miso, where));
  endfunction

  // One frame of the given number of bits; bits beyond 40 are zero. Frames
  // are sent by one process, so callers only hand over a request, which may
  // name the time at which CS falls.
  bit request;
  bit [7:0] request_command;
  bit [31:0] request_data;
  int request_bits;
  realtime request_start_ns;
  bit [31:0] answer;

  initial begin
    bit [39:0] out_bits;
    bit [31:0] value;
    forever begin
      while (!request) #(10.0);
      if (request_start_ns > 0) begin
        if (request_start_ns < $realtime) fail($sformatf("SPI frame due at %0.1f ns starts late", request_start_ns));
        else #(request_start_ns - $realtime);
      end
      out_bits = {request_command, request_data};
      value = 0;
      check_miso("before the frame");
      cs_n = 0;
      cs_fall_ns = $realtime;
      for (int i = 0; i < request_bits; i++) begin
        mosi = i < 40 ? out_bits[39 - i] : 1'b0;
        #(half_ns);
        sck = 1;
        last_edge_ns = $realtime;
        if (i >= 8 && i < 40 && !request_command[7]) begin
          value = {value[30:0], miso === 1'b1};
          if (miso !== 1'b0 && miso !== 1'b1) fail($sformatf("spi_miso_o unknown at data bit %0d", i - 8));
        end
        else if (i < 40) check_miso(i < 8 ? string'("during the command byte") : string'("during write data"));
        #(half_ns);
        sck = 0;
      end
      #(10.0);
      cs_n = 1;
      cs_rise_ns = $realtime;
      mosi = 0;
      #(CS_HIGH_NS);
      check_miso("between frames");
      answer = value;
      progress++;
      request = 0;
    end
  end

  task automatic frame(input bit [7:0] command, input bit [31:0] data, input int bits, output bit [31:0] value,
                       input realtime start_ns = 0);
    while (busy) #(50.0);
    busy = 1;
    request_command = command;
    request_data = data;
    request_bits = bits;
    request_start_ns = start_ns;
    request = 1;
    while (request) #(10.0);
    value = answer;
    busy = 0;
  endtask

  task automatic read(input bit [6:0] address, output bit [31:0] value);
    frame({1'b0, address}, 32'h0, 40, value);
  endtask

  task automatic write(input bit [6:0] address, input bit [31:0] value);
    bit [31:0] unused;
    frame({1'b1, address}, value, 40, unused);
  endtask

  // A write whose 40th rising SCK edge comes at edge_ns
  task automatic write_at(input bit [6:0] address, input bit [31:0] value, input realtime edge_ns);
    bit [31:0] unused;
    frame({1'b1, address}, value, 40, unused, edge_ns - 79 * half_ns);
  endtask
endmodule
