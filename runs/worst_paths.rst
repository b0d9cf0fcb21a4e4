Worst paths and their causes
============================

Layout of ``b12f4f8``, sign-off run ``slack_bank2``. We read the 20 worst setup paths of each path
group at the slow corner and the 20 worst hold paths of each mode at the fast corner
(``make report-worst-paths``). Sign-off's own reports keep only five paths a group, so the script
times each mode and corner in a session of its own on sign-off's parasitics, with the router's
timer set to sign-off's plain reading. Of the paths that sign-off prints (five a group), all are
among them in func and bist, and 30 of 35 setup paths in shift. Their slacks agree with sign-off's to within 0.01 ns in every mode, but for the
SAS transmit outputs, which launch on the falling edge and read 0.164 ns worse here, and for
``u_tag_xlate.ev_cand``, which reads 0.112 ns worse here (+0.835 against +0.947 ns) and is not
among sign-off's five. ``scripts/worst_paths.py`` names one cause for each path: a pad arc
where a port starts or ends it, clock arrival where the capture clock comes more than 0.2 ns too
early for setup or too late for hold, placement distance where wires take over 30% of the data
delay, and logic depth otherwise. bist mode gives the same paths as func.

Setup, slow corner
------------------

============  =======================  =====================  =========================================
Group         Worst (20th) slack       Cause                  Paths
============  =======================  =====================  =========================================
core_clk      +0.835 (+0.947) ns       logic depth, 19 of 20  the staging banks' read data into
                                                              ``rd_data``, and ``u_tag_xlate.ev_cand``
usb_clk       +1.091 (+2.238) ns       pad arc, 20            ``usb_dq_io`` into ``dq_in_q``
usb_clk_fwd   +1.529 (+2.450) ns       pad arc, 20            USB strobes and data out
sas_clk       +2.199 (+2.599) ns       pad arc, 20            ``sas_rx_d_i`` into ``rx_rise``/``rx_fall``
sas_clk_fwd   +1.305 (+12.150) ns      pad arc, 18            SAS transmit data out
asynchronous  +3.298 (+3.513) ns       clock arrival, 17      reset release from ``rst_ctl``
path delay    +2.593 (+3.496) ns       logic depth, 19        crossing bounds of the FIFO words
============  =======================  =====================  =========================================

- core_clk: a staging bank's read takes 6.9 ns of the 8.33 ns period at the slow corner, clock to
  ``DOUT``, with no gate between the bank and its read flop, so the SRAM's own access is the depth.
  These paths were the worst of core_clk at +0.712 ns in run ``slack_bank``, where ``u_dout1``'s
  clock came 0.28 ns after its read flops. The tree stage judges each bank's lead on estimated
  wires, which read the banks' clocks about 0.3 ns earlier than the routed wires do. It now asks
  for a lead of 0.15 ns there, every bank moves up its tree, and the routed banks still come 0.13
  ns after their flops (``u_din0``: 2.052 against 1.921 ns). The rest of that gap is open. The
  other core_clk path, ``u_tag_xlate.ev_cand``, has 37 levels through the lookup's candidate
  search and +0.947 ns in sign-off.
- The port groups are pad arcs (sign-off reads +1.469 ns for the worst SAS transmit output): the 16 mA output pad takes about 4.6 ns into the 10 pF board load,
  and the input pads and their budgets of 4.0 or 4.5 ns leave the rest. Their margins come from
  the port budgets, which are the specification's.
- asynchronous: the reset synchronizers stand near ``rst_ctl`` and are clocked about 0.3 ns after
  the registers that their trees release. With over 3 ns in hand this was left alone.
- path delay: the crossing FIFOs' words are read through a 16-to-1 mux within the 8 ns bound of
  the crossing.

Hold, fast corner
-----------------

=====  ===================  =====================================  ===============================
Mode   Worst (20th) slack   Causes of the 20                       Paths
=====  ===================  =====================================  ===============================
func   +0.062 (+0.093) ns   logic depth (short path) 15, pad 5     SRAM write and address inputs,
                                                                   ``usb_dq_io`` outputs
shift  +0.067 (+0.096) ns   logic depth (short path) 20            SRAM inputs
bist   +0.062 (+0.093) ns   as func                                as func
=====  ===================  =====================================  ===============================

- The SRAM inputs are short paths from the staging control registers, whose clock comes within
  0.01 ns of the bank's own (0.84 against 0.85 ns). Their hold times are large (0.2 to 0.4 ns with
  the banks' clock slew), and the ECO's hold repair padded them to its 0.04 ns margin, which sign-off
  reads 0.02 to 0.05 ns better.
- The ``usb_dq_io`` outputs are held against ``usb_clk_fwd``, which leaves its pad 2.8 ns after the
  data registers' clock, so hold repair put delay cells in front of the pads. The pad arc itself is
  the specification's budget.

No hold path in the 20 of any mode comes from clock skew between a register pair any more. The
SRAM inputs did in the first clean rebuild (run ``slack_plain``), where the ECO's fanout repair
had hung the banks behind a buffer after their flops; the record Flow and sign-off timing gives
that fix.

Release layout
--------------

On the layout of ``df19ffa`` (release 1.0, the whole ``make signoff`` of that commit;
``make report-worst-paths`` on its sign-off run) every group keeps the paths and causes above:

============  =======================  ==========================================
Group         Worst (20th) slack       Causes
============  =======================  ==========================================
core_clk      +0.884 (+0.946) ns       logic depth, 20 (the staging banks' reads)
usb_clk       +1.061 (+2.254) ns       pad arc, 20
usb_clk_fwd   +1.519 (+2.429) ns       pad arc, 20
sas_clk       +2.202 (+2.623) ns       pad arc, 20
sas_clk_fwd   +1.317 (+12.070) ns      pad arc, 18
asynchronous  +3.350 (+3.706) ns       clock arrival 17, logic depth 3
path delay    +2.617 (+3.510) ns       logic depth within a crossing bound, 19
Hold, func    +0.063 (+0.099) ns       logic depth (short path) 15, pad arc 5
Hold, shift   +0.070 (+0.101) ns       logic depth (short path) 20
============  =======================  ==========================================

bist gives the same paths as func. ``u_tag_xlate.ev_cand`` is no longer among the 20 worst of
core_clk. In shift mode, the worst setup group is the asynchronous one, ``rst_n_i`` into the
``sas_port`` receive flops within its bound, at +0.629 ns by this script and +0.633 ns by sign-off.
