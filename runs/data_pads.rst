Data pads against the board load
================================

The 16 ``usb_dq_io`` pads drive the specification's 10 pF board load, and sign-off adds the pad's
own pad-pin capacitance to it. Every bidirectional pad of the PDK (``sg13g2_IOPadInOut4mA``,
``16mA`` and ``30mA``) has delay tables whose load index ends at 10 pF, so the load at the pad pin
lies past the tables' end with any of them, and ``electrical:capacitance`` fails on all 16 pins.
This is a conflict between the specification's board load and the PDK, and the item stays open in
``signoff/pending`` with the figure of the pad that we keep.

Each pad was timed in place of the 16 mA pad on the layout of the baseline rebuild (flow of
``691d3db`` with the ready pins timed on the rising edge only), at the slow corner in func mode,
with sign-off's slow-corner parasitics of that layout (run ``slack_base``) and the router's timer
set to sign-off's plain reading (``scripts/pad_strength.tcl``). The pad cells were swapped by
``replace_cell`` in the timing session only. The load is the one that the timer counts
at the pad pin, the same figure that sign-off's capacitance check prints (10.29 pF for 16 mA in
that run).

=====================  ================  ===========  ===========  ====================
Pad cell               Pad pin (pF)      Tables end   Load (pF)    Output budget slack
=====================  ================  ===========  ===========  ====================
IOPadInOut4mA          0.16 to 0.21      10 pF        10.21        -3.203 ns
IOPadInOut16mA (kept)  0.24 to 0.29      10 pF        10.29        +1.533 ns
IOPadInOut30mA         0.33 to 0.39      10 pF        10.39        +1.692 ns
=====================  ================  ===========  ===========  ====================

The output budget is 5.0 ns before the forwarded ``usb_clk_fwd`` edge. The 4 mA pad needs 9.4 ns to
drive the board (slew 13.7 ns), so it misses the budget by 3.2 ns. The 16 mA pad is the one with
the smallest load that meets it, and it stays.

The wire between the pad pin and the bond pad adds nothing that sign-off counts. The port net is
the pad cell's ``pad`` pin, the bond pad's pin and the port, joined by abutting pin shapes, and the
timer reads 0.00 pF of wire on it (``report_net usb_dq_io[0]``: pin capacitance 10.24 to 10.29 pF,
wire capacitance 0.00). The flow's own extraction puts about 1.6 pF of bond-pad metal on each port
net, which sign-off leaves out because the board load stands for it, so the routed stages drop the
port nets from their parasitics (see the record Flow and sign-off timing).

Nothing else was tried: the PDK has no bidirectional pad with longer tables, and the load is the
specification's.
