# brg_chip, functional mode (test_mode_i, scan_en_i and bist_mode_i low)

if {![info exists brg_bist_mode]} {
    set brg_bist_mode 0
}
set here [file dirname [info script]]

# core_clk
create_clock -name core_clk -period 8.333 [get_ports core_clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# usb_clk and its forwarded copy
create_clock -name usb_clk -period 10.0 [get_ports usb_clk_i]
create_generated_clock -name usb_clk_fwd -source [get_ports usb_clk_i] -divide_by 1 [get_ports usb_clk_o]
set_clock_uncertainty -setup 0.30 [get_clocks {usb_clk usb_clk_fwd}]
set_clock_uncertainty -hold 0.05 [get_clocks {usb_clk usb_clk_fwd}]

# sas_clk and its forwarded copy, both edges used
create_clock -name sas_clk -period 20.0 [get_ports sas_clk_i]
create_generated_clock -name sas_clk_fwd -source [get_ports sas_clk_i] -divide_by 1 [get_ports sas_tx_clk_o]
set_clock_uncertainty -setup 0.40 [get_clocks {sas_clk sas_clk_fwd}]
set_clock_uncertainty -hold 0.05 [get_clocks {sas_clk sas_clk_fwd}]

# Mode straps
# These pins are held by the tester and the board, so each mode times one value of them.
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_ports scan_en_i]
set_case_analysis $brg_bist_mode [get_ports bist_mode_i]

source [file join $here brg_board.sdc]
source /opt/signoff/sdc.tcl

# USB slave FIFO: inputs launched by usb_clk, outputs sampled by usb_clk_o
set usb_inputs [get_ports {usb_flag_i[*] usb_dq_io[*]}]
set usb_outputs [get_ports {usb_addr_o[*] usb_rd_n_o usb_oe_n_o usb_wr_n_o usb_pktend_n_o usb_dq_io[*]}]
# Inputs are budgeted against the clock's edge at its pin, as the specification times pads, so
# the input flops' hold needs the delay that the flow inserts from the measured slack.
set usb_launch [list -clock usb_clk]
set usb_capture [at_mean_arrival usb_clk_fwd]
set_input_delay {*}$usb_launch -max 4.5 $usb_inputs
set_input_delay {*}$usb_launch -min 0.0 $usb_inputs
set_output_delay {*}$usb_capture -max 5.0 $usb_outputs
set_output_delay {*}$usb_capture -min 0.0 $usb_outputs

# Data pin direction changes
# usb_port turns the data pads on or off only at an edge that samples no write (its assertion
# release_after_idle), so the controller ignores usb_dq_io at that edge. The pads' enable arc is
# faster than the forwarded clock's path, and its hold check against usb_clk_fwd is therefore removed.
set_false_path -hold -through [get_pins {u_pad_usb_dq_*/c2p_en}] -to [get_ports {usb_dq_io[*]}]

# SAS link: data on both edges of sas_clk and sas_tx_clk_o
set sas_rx [get_ports {sas_rx_d_i[*] sas_rx_ctl_i}]
set sas_tx [get_ports {sas_tx_d_o[*] sas_tx_ctl_o}]
set sas_launch [list -clock sas_clk]
set sas_capture [at_mean_arrival sas_clk_fwd]
set_input_delay {*}$sas_launch -max 4.0 $sas_rx
set_input_delay {*}$sas_launch -min 0.0 $sas_rx
set_input_delay {*}$sas_launch -clock_fall -add_delay -max 4.0 $sas_rx
set_input_delay {*}$sas_launch -clock_fall -add_delay -min 0.0 $sas_rx
set_output_delay {*}$sas_capture -max 4.0 $sas_tx
set_output_delay {*}$sas_capture -min 0.0 $sas_tx
set_output_delay {*}$sas_capture -clock_fall -add_delay -max 4.0 $sas_tx
set_output_delay {*}$sas_capture -clock_fall -add_delay -min 0.0 $sas_tx

# Ready pins
# The link samples both ready pins on rising edges only, and the specification's limits give them
# single data rate budgets, so only the rising edge of each clock is timed.
set sas_rdy_in [get_ports sas_tx_rdy_i]
set sas_rdy_out [get_ports sas_rx_rdy_o]
set_input_delay {*}$sas_launch -max 4.0 $sas_rdy_in
set_input_delay {*}$sas_launch -min 0.0 $sas_rdy_in
set_output_delay {*}$sas_capture -max 4.0 $sas_rdy_out
set_output_delay {*}$sas_capture -min 0.0 $sas_rdy_out

source [file join $here brg_crossings.sdc]
