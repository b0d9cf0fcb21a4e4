# Clock tree settings
#
# core_clk enters at the north pad above the gap between u_offset and u_nexus. We build its trunk by
# hand along the island's column gap: a root buffer in the north gap drives the north tap, which
# serves the command logic and the three 1P macros, and a spine buffer at the top of the column gap,
# which drives one tap in each staging channel. Every sink goes to its nearest tap, so the banks of
# channel AB and their read flops hang on one tap, and those of channel CD on the other. The trunk
# nets, from the pad to the taps, are the last shared levels: they are dont_touch, and routed at
# twice the minimum width and spacing. The tree builder then builds one balanced tree below the
# taps, clock gates included, and a tap whose registers come early gets buffers behind it. The
# insertion from the pad must stay within 3.5 ns.
#
# The SRAMs' clock pins are sinks of their tap's tree like the flops around them. A 2P read leaves
# about 1.1 ns for the DOUT wire and the capture flop's setup, and the bank may be clocked up to
# 0.3 ns before its capture flops, which only adds to that margin. A bank whose clock comes too
# late against its read flops gets a buffer of its own two levels up its tree, so that no SRAM
# clock pin hangs on a shared level. The stage reports both arrivals.
#
# usb_clk and sas_clk get plain trees from their pads. Each forwarded clock pad is then moved from
# the pad net onto the tree net whose arrival at the pad comes nearest the mean arrival at the port
# registers, so that its edge leaves in step with the data it times.

# Cells of the trees, the trunk buffers and the leaf fanout
# The kit's Liberty limits every cell to a fanout of 8, the clock tree included.
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set trunk_buffer sg13g2_buf_16
set leaf_fanout 8

# Trunk routing rule
set trunk_rule clock_trunk
set trunk_width_factor 2
set trunk_spacing_factor 2

# Limit on core_clk insertion from its pad at the slow corner (ns)
set core_insertion_limit 3.5

# Earliest and latest a bank's clock may arrive against its capture flops (ns)
# The tree stage judges on estimated wires. After routing, u_dout1's clock came 0.28 ns after its
# read flops where the estimate had it 0.02 ns ahead, so a bank must lead by 0.15 ns here.
set bank_advance_limit {0.15 0.3}

# Buffer of a moved bank's own clock pins
set bank_buffer sg13g2_buf_8

# Margins of the repairs behind the tree (ns). Hold into the SRAMs needs some slack in hand, since
# their hold requirement is about 1 ns and routing still moves the clock.
set cts_setup_margin 0.05
set cts_hold_margin 0.10

# Skew that the tree builder aims at (ns)
set tree_skew 0.10

# Tap balancing: a tap earlier than the latest by more than the step gets a buffer behind it (ns)
set tap_buffer sg13g2_buf_8
set tap_step 0.06
set tap_buffers_most 6

# Forwarded clocks: the generated clock, its output pad and the clock it copies
set forwarded_clocks {
    usb_clk_fwd u_pad_usb_clk_o usb_clk
    sas_clk_fwd u_pad_sas_tx_clk sas_clk
}

# Wire delay from a tree net to a forwarded clock pad, per um, for choosing the net (ns)
set forwarded_wire_delay 0.0004

# Tree nets tried for each forwarded clock, the nearest by that estimate first
set forwarded_tries 6
