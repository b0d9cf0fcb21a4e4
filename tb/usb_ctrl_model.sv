`timescale 1ns/1ps
// USB device controller's slave FIFO, with the port rules checked at its pins
module usb_ctrl_model (
  input  logic        usb_clk,
  input  logic        usb_clk_fwd,
  output logic [3:0]  flag,
  input  logic [1:0]  addr,
  input  logic        rd_n,
  input  logic        oe_n,
  input  logic        wr_n,
  input  logic        pktend_n,
  inout  wire  [15:0] dq
);
  import brg_tb_pkg::*;
  import brg_env_pkg::*;

  localparam int PACKET_WORDS = 512;

  // IN pipe buffers, in bus words
  int level[4];
  int committed[4];
  int open_words[4];

  bit four_state;

  // Controller's drive of the data bus
  logic drive;
  logic [15:0] drive_value;
  assign dq = drive ? drive_value : 16'bz;

  // Bridge outputs, sampled in mid-cycle, where they hold for the next edge
  logic sample_rd_n;
  logic sample_oe_n;
  logic sample_wr_n;
  logic sample_pktend_n;
  logic [1:0] sample_addr;
  logic [15:0] sample_dq;
  logic sample_drive;

  bit [3:0] flag_prev_edge;
  bit [3:0] flag_this_edge;
  bit oe_n_prev[2];

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    flag = 4'b0110;
    drive = 0;
    drive_value = 16'h0;
    oe_n_prev[0] = 1;
    oe_n_prev[1] = 1;
  end

  always @(negedge usb_clk_fwd) begin
    sample_rd_n = rd_n;
    sample_oe_n = oe_n;
    sample_wr_n = wr_n;
    sample_pktend_n = pktend_n;
    sample_addr = addr;
    sample_dq = dq;
    sample_drive = drive;
  end

  function automatic void commit(int pipe, bit full);
    committed[pipe] += open_words[pipe];
    open_words[pipe] = 0;
    host.in_commit(pipe, full);
  endfunction

  // The USB side was reset: whatever the pipes held is dropped
  function automatic void abandon();
    for (int p = 0; p < 4; p++) begin
      level[p] = 0;
      committed[p] = 0;
      open_words[p] = 0;
      usb_open_words[p] = 0;
    end
    host.abandon();
  endfunction

  function automatic bit strobe(logic value);
    return value !== 1'b1;
  endfunction

  always @(posedge usb_clk) begin
    int pipe;
    bit any;
    flag_this_edge = flag;
    if (host != null && usb_abandon) begin
      usb_abandon = 0;
      abandon();
    end
    if (host != null && checks_on) begin
      pipe = int'(sample_addr);
      any = strobe(sample_rd_n) || strobe(sample_oe_n) || strobe(sample_wr_n) || strobe(sample_pktend_n);
      if (usb_watch_ns >= 0 && $realtime >= usb_watch_ns && any && usb_first_access_ns == 0) usb_first_access_ns = $realtime;
      if (usb_quiet) begin
        if (any) fail($sformatf("USB strobe while the port is in reset (rd %b oe %b wr %b pktend %b)", sample_rd_n, sample_oe_n,
                                sample_wr_n, sample_pktend_n));
        if (four_state && !sample_drive && sample_dq !== 16'hzzzz) fail($sformatf("usb_dq_io driven (%h) while the port is in reset", sample_dq));
      end
      else if (four_state && $isunknown({sample_rd_n, sample_oe_n, sample_wr_n, sample_pktend_n})) begin
        fail($sformatf("USB strobe unknown (rd %b oe %b wr %b pktend %b)", sample_rd_n, sample_oe_n, sample_wr_n, sample_pktend_n));
      end

      // Read from an OUT pipe
      if (sample_rd_n === 1'b0) begin
        if (sample_oe_n !== 1'b0) fail("usb_rd_n_o low with usb_oe_n_o high");
        if (sample_wr_n === 1'b0) fail("usb_rd_n_o and usb_wr_n_o low together");
        if (pipe == 1 || pipe == 2) fail($sformatf("read strobe on IN pipe %0d", pipe));
        else if (!flag_prev_edge[pipe]) fail($sformatf("pop from pipe %0d whose flag was 0 at the previous edge", pipe));
        else if (host.out_pipe[pipe].size() == 0) fail($sformatf("pop from empty pipe %0d", pipe));
        else begin
          drive_value <= host.out_pipe[pipe].pop_front();
          progress++;
          host.out_pop(pipe);
        end
      end

      // Write into an IN pipe
      if (sample_wr_n === 1'b0 && sample_rd_n !== 1'b0) begin
        if (pipe == 0 || pipe == 3) fail($sformatf("write strobe on OUT pipe %0d", pipe));
        else begin
          if (sample_oe_n !== 1'b1 || !oe_n_prev[0] || !oe_n_prev[1])
            fail("write strobe within two edges of usb_oe_n_o low (bus turnaround)");
          if (!flag_prev_edge[pipe]) fail($sformatf("push to pipe %0d whose flag was 0 at the previous edge", pipe));
          if (level[pipe] >= usb_capacity[pipe]) fail($sformatf("push to full pipe %0d", pipe));
          if (four_state && $isunknown(sample_dq)) fail($sformatf("pushed word %h has unknown bits", sample_dq));
          level[pipe]++;
          open_words[pipe]++;
          progress++;
          host.in_word(pipe, sample_dq);
          if (sample_pktend_n === 1'b0 && pipe == 2) host.data_in_pktend();
          if (sample_pktend_n === 1'b0) commit(pipe, open_words[pipe] == PACKET_WORDS);
          else if (open_words[pipe] == PACKET_WORDS) commit(pipe, 1);
        end
      end

      // pktend alone
      if (sample_pktend_n === 1'b0 && sample_wr_n !== 1'b0) begin
        if (sample_rd_n === 1'b0) fail("usb_pktend_n_o low together with usb_rd_n_o");
        else if (pipe == 0) fail("pktend on the command pipe");
        else if (pipe == 3) begin
          if (host.dout_current == null) fail("pktend on pipe 3 before the bound write's Write Ready IU was pushed into pipe 1");
          host.dataout_pktend();
        end
        else begin
          if (pipe == 2) host.data_in_pktend();
          if (open_words[pipe] > 0) commit(pipe, 0);
        end
      end
    end

    // Bus drive follows usb_oe_n_o as sampled at this edge
    drive <= sample_oe_n === 1'b0;
    oe_n_prev[1] = oe_n_prev[0];
    oe_n_prev[0] = sample_oe_n !== 1'b0;

    // Host drains committed packets
    for (int p = 1; p <= 2; p++) begin
      automatic int n = usb_drain[p] < committed[p] ? usb_drain[p] : committed[p];
      committed[p] -= n;
      level[p] -= n;
      usb_open_words[p] = open_words[p];
    end

    // Flags after this edge's pops and pushes
    if (host != null) begin
      flag[0] <= host.out_pipe[0].size() >= 2 && !usb_hold_out[0];
      flag[3] <= host.out_pipe[3].size() >= 2 && !usb_hold_out[3];
    end
    flag[1] <= usb_capacity[1] - level[1] >= 2 && !usb_hold_in[1];
    flag[2] <= usb_capacity[2] - level[2] >= 2 && !usb_hold_in[2];
    flag_prev_edge = flag_this_edge;
  end
endmodule
