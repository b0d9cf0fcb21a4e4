module brg_chip (core_clk_i, usb_clk_o);
  input core_clk_i;
  output usb_clk_o;
  sg13g2_buf_99 u_buffer (.A(core_clk_i), .X(usb_clk_o));
endmodule
