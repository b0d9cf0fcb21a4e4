Flow and sign-off timing
========================

The routed ECO used to insert delay cells on six pins written by hand, because the flow read fast
hold on late-clocked links up to 0.13 ns better than sign-off. A clean rebuild of that flow (the
flow of ``691d3db`` with the ready pins timed on the rising edge only, sign-off run ``slack_base``
with ``--only slack,electrical,sdc,clocks``) showed why the list could not last: a new pin,
``u_dout0.u_macro/A_MEN``, missed hold by 0.016 ns at the fast corner, and the flow had read
+0.269 ns there.

Cause
-----

We timed sign-off's 40 worst hold endpoints (func, fast) and 40 worst setup endpoints (func, slow)
of that layout in the router's session, in several ways (a scratch script, the first version of
``scripts/timing_compare.tcl``). The sign-off command extracts once with the kit's rules and the
technology LEF's via resistances, and reads the result at 1.12 times its capacitance at the slow
corner (max RC) and 0.88 times at the fast corner (min RC), as the ``C_UNIT`` lines of its SPEF
files show. Its timer reads the Liberty tables with no crosstalk.

Three things in the flow differed:

- The router's extraction never reached its timer. Its message LPN-0014 says that timing sees the
  wires only after ``write_spef`` and ``read_spef``. The routed stages called only
  ``extract_parasitics``, so detailed routing's reports and the ECO's repairs ran on no wires.
- The platform's RC script sets every via to a tenth of the LEF's resistance (2 ohm where the LEF
  gives 20). Long SRAM pin and clock paths through many vias read far too fast.
- The router's default sign-off aim adds a crosstalk factor (``-coupling 2``) that sign-off does not
  apply. The port nets also carried each bond pad's metal, about 1.6 pF, which sign-off leaves out.

=====================================  ========  =======  ======  =======  =======  ========
Endpoint (fast hold, func)             Sign-off  Flow as  SO's    SO's     Flow's   Flow's
                                                 it was   SPEF,   SPEF,    SPEF,    SPEF,
                                                          default plain    2 ohm    LEF vias
                                                          aim     aim      vias     (chosen)
=====================================  ========  =======  ======  =======  =======  ========
``u_dout0.u_macro/A_MEN``               -0.016    0.269   -0.151  -0.022    0.229    0.004
``u_spi_regs.frame[26]/SCD``             0.000    0.180   -0.009  -0.001    0.096    0.014
``u_dout0.u_macro/B_BIST_MEN``           0.010    0.203   -0.125   0.002    0.260    0.026
``u_dout0.u_macro/A_ADDR[1]``            0.010    0.267   -0.088   0.003    0.251    0.028
``u_spi_regs.own_addr[8]/SCD``           0.012    0.193    0.006   0.010    0.103    0.024
``u_dout0.u_macro/A_ADDR[3]``            0.019    0.291   -0.116   0.012    0.265    0.038
=====================================  ========  =======  ======  =======  =======  ========

The last four columns use the plain aim except the third. On all 40 hold endpoints the router's
timer on sign-off's own parasitics with the plain aim read 0.006 ns under sign-off on average, and
the flow's extraction read with the LEF's vias and the corner scaling 0.014 ns over it (at most
0.025). On the 40 setup endpoints the same reading was within -0.022 to +0.013 ns. The flow's
extraction gives clock nets about 8% more capacitance than sign-off's (3% over all nets), which
is the rest of the difference.

Fix
---

- ``tools/hooks/global_place.tcl``: ``set_signoff_aim -plain``, the router's mode for a sign-off by
  the tables on a late and an early extraction.
- ``flow/common.tcl``: every stage puts back the LEF's via resistances after the platform's script.
- ``flow/settings/route.tcl``: ``read_routed_parasitics`` writes the extraction, drops the port
  nets, scales the capacitance for each corner and reads each copy at its corner. Detailed routing
  and the ECO time with it, in func and in shift mode.
- ``flow/eco.tcl``: the list of hand-written pins is gone, and the hold margin falls from 0.12 to
  0.04 ns.

The first clean rebuild with these (sign-off run ``slack_plain``) passed slack at every mode and
corner, with setup +0.623 ns and hold +0.016 ns. Its 40 worst hold endpoints were all SRAM inputs,
whose capture clock came 0.18 ns after the launch: the tree stage had moved their banks one level
up the tree, which overfilled the net above, and the ECO's fanout repair then hung the banks
behind a buffer again. The tree stage now gives such a bank a buffer of its own one level higher,
and asks a bank to lead its read flops by 0.15 ns (the worst paths record below has the reason).

After
-----

Layout of ``b12f4f8`` (sign-off run ``slack_bank2``, ``make report-timing-compare``):

=========================  =============  ==================  =====================
Endpoints                  Sign-off worst  Flow minus sign-off  Range
=========================  =============  ==================  =====================
40 worst hold, func fast   +0.068 ns       +0.004 ns mean       -0.005 to +0.011 ns
40 worst setup, func slow  +0.899 ns       -0.012 ns mean       -0.218 to +0.006 ns
=========================  =============  ==================  =====================

The one setup outlier, ``u_tag_xlate.ev_cand`` (37 levels), reads 0.218 ns worse in the flow than
in sign-off, which only costs margin. No pin is named by hand any more.

======================  ==============  ===============  ==============  ===============
Sign-off slack          ``slack_base``  ``slack_plain``  ``slack_bank``  ``slack_bank2``
======================  ==============  ===============  ==============  ===============
Flow                    as it was       timing fixed     bank buffers    bank lead 0.15
Setup, slow (func)      +0.479 ns       +0.623 ns        +0.712 ns       +0.899 ns
Hold, fast (all modes)  -0.016 ns       +0.016 ns        +0.064 ns       +0.060 ns
Slack items passed      60 of 63        63 of 63         63 of 63        63 of 63
======================  ==============  ===============  ==============  ===============

Not run here: the typical corner was not compared, and the shift and bist modes were compared only
through sign-off's totals.

Release layout
--------------

Layout of ``df19ffa`` (release 1.0), on the sign-off run of its whole ``make signoff``
(``make report-timing-compare``):

=========================  ==============  ===================  =====================
Endpoints                  Sign-off worst  Flow minus sign-off  Range
=========================  ==============  ===================  =====================
40 worst hold, func fast   +0.072 ns       +0.005 ns mean       -0.006 to +0.012 ns
40 worst setup, func slow  +0.885 ns       -0.006 ns mean       -0.025 to +0.007 ns
=========================  ==============  ===================  =====================

The worst hold of all, +0.062 ns, is the ``usb_dq_io[14]`` output against its forwarded clock,
which these register endpoints leave out.
