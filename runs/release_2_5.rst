Release 2.5: the core ring's TopMetal2 lines 5 um apart
=========================================================

A run of ``a84e1a7`` (release 2.4) from a clean checkout found two markers of the kit's rule TM2.bR,
which the sign-off command's DRC had passed::

  brg:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1443.84, 339.82) in brg_chip, (1443.84, 2548.10) in brg_chip

Release 2.5 mends them in the power grid, adds a project check of the rule to ``make signoff``, and
is laid out again from synthesis. The RTL is release 2.4's.

Cause
-----

The core ring has a VDD and a VSS line, each 10 um wide, whose north and south sides lie on
TopMetal2. The power settings put them 3 um apart. Over the 2,210 um of each side that is 2 um
under TM2.bR: 5 um of space beside a TopMetal2 line wider than 5 um over a parallel run of more than
50 um. The markers lie on the middle of the gap on each side: the core runs from y = 355.32 to
2,532.60 um, the inner ring 4 um outside it, so the south gap spans y = 338.32 to 341.32 um and the
north gap 2,546.60 to 2,549.60 um, both centred on the core's x = 1,443.84 um.

Two layouts were written to GDS from the power stage alone (floorplan, macros, keep-out and grid,
merged with the kit's cells and seal ring as the GDS stage does), one with the settings of
``a84e1a7`` and one with those of this release. Three checks were run on them:

.. list-table::
   :header-rows: 1

   * - Check
     - 3 um ring (``a84e1a7``)
     - 5 um ring (release 2.5)
   * - ``scripts/tm2_spacing.py`` (below)
     - 2 violations, at (1443.84, 339.82) and (1443.84, 2548.10), space 3.00 um over 2,210.40 um
     - pass
   * - The kit's ``run_drc.py``, tables ``topmetal2``, ``pad``, ``mim`` and ``npnsubstratetie``,
       recommended rules on, deep mode
     - TM2.bR 0; Pad.fR 1,016
     - TM2.bR 0; Pad.fR 1,016

The kit's deck checks TM2.bR as a separation between TopMetal2 and the parts of it wider than 5 um.
That reports a narrow line beside a wide one, but not two wide lines, nor a notch in a wide line:
on the check's own cases (below) it reported ``thin_beside_wide`` and passed ``wide_pair`` and
``wide_notch``. The 1,016 Pad.fR markers, where the kit's bond pad meets its I/O cell, are those
that the README lists for the sign-off's DRC, and are the same on both layouts.

Mend
----

``flow/settings/power.tcl`` sets the ring spacing to 5 um, so the outer ring moves 2 um outwards: the
ring now takes 25 um beyond its 4 um offset from the core, against 23 um, inside the 35 um that the
specification's section Sizes and margins allows for it. The power stage's pad straps read the
ring's shapes, and followed: the VDD straps of the north and south pads now end on the outer ring
2 um further out, and the VSS straps on TopMetal1 cross it to the inner ring as before
(``build/brg/supply_straps.rpt``). The specification's section Power grid now gives the ring's
sizes and the rule, and the floorplan settings' note on the rule gives its width as 5 um (it said
2.5 um, the deck's half width).

Check
-----

``make check-tm2-spacing`` (in ``make signoff``, after ``check-clock``) runs
``scripts/tm2_spacing.py`` on the final GDS. It reads drawn TopMetal2 (134/0), as the kit's deck
does, finds every space and notch under 5 um whose projection is over 50 um, and keeps those that
run along a part wider than 5 um (what is left after shrinking by 2.5 um and growing back) for more
than 50 um. Before the layout, it runs on seven small layouts that
``tests/cases/tm2_spacing/make_cases.py`` writes: ``good`` (two 10 um lines 5.0 um apart, a 2 um
line 5.0 um beside a 6 um line), ``short_run`` (3 um apart over 40 um) and ``narrow_pair`` (two
4 um lines 3 um apart) must pass; ``wide_pair`` (two 10 um lines 3 um apart over 100 um),
``thin_beside_wide`` (4 um beside a 6 um line over 60 um), ``wide_notch`` (a 3 um notch 80 um deep
between 10 um arms) and ``no_topmetal2`` must be rejected with their reasons::

  VIOLATION TM2.bR at (50.00, 11.50): space 3.00 um beside a wide line over 100.00 um
  TM2 SPACING FAIL: 1 TM2.bR violations

On the final GDS of this release::

  TopMetal2: 301 shapes, 253 parts wider than 5 um; 0 spaces under 5 um with a run over 50 um
  TM2 SPACING PASS: no TopMetal2 space under 5 um beside a line wider than 5 um over more than 50 um

A probe with the same test on drawn TopMetal2 and its fill (134/22) together also found none. The
check is not in CI, which builds no GDS.

Layout
------

The grid changed, so release 2.5 is a new run from synthesis on the fixed outline, pad ring and
macro placement. Its first whole run to the GDS (the ring alone changed) met the flow's setup, but
``signoff run --only slack,electrical`` failed on it::

  fail hold/func/fast_1p32V_m40C: -0.22315 ns (at least 0), u_core.u_ssp_rx.din_wr_data[29]$_DFFE_PP_/Q to u_core.u_stage_buf.u_din0.u_macro/A_DIN[29]; 314 of 21578 endpoints miss, by 23.9 ns in all
  fail removal/func/fast_1p32V_m40C: -0.16126 ns (at least 0), u_core.u_rst_ctl.u_core_usb_sync.stage[1]$_DFF_PN0_/Q to u_core.u_uas_rx.push_pending$_DFF_PP0_/RESET_B; 18 of 3917 endpoints miss, by 1.168 ns in all
  fail recovery/shift/slow_1p08V_125C: -0.25326 ns (at least 0), rst_n_i to u_core.u_ssp_rx.crc[13]$_DFFE_PP1P_/RESET_B; 8 of 3923 endpoints miss, by 2.004 ns in all

Both are mended in the routed ECO (``flow/eco.tcl``):

- Hold and removal: in the capture clock, ``u_clock_tap_ab/X`` came 0.43 ns after
  ``u_clock_spine/X``, against 0.09 ns for the north tap's buffer. ``repair_design`` in the ECO had
  legalized its new cells by moving ``u_clock_tap_ab`` 1.92 um, so ``clock_spine`` counted as
  touched, lost its wires and was routed again round the congestion of the new cells: 846.6 um
  of wire became 1,180.2 um. The flow's own fast hold of ``core_clk`` fell from +0.070 ns before the
  ECO to -0.196 ns after it. The clock cells in place when a round of the ECO's edits starts are now
  held FIRM until its cells are legalized, and the clock nets that the edits leave alone are under
  ``set_dont_touch`` while the touched nets are routed. With both, ``clock_spine`` keeps its wire,
  and the flow's worst hold after the ECO is +0.06 ns.
- Shift-mode recovery: in shift mode ``rst_n_i`` reaches the reset pins through the test-mode
  bypass, under the 8.0 ns bound on the asynchronous inputs. Functional mode holds the bypass off,
  so no repair of the flow saw these paths; their slack is whatever the placement gives (+0.708 ns
  on release 2.4's layout). The ECO's shift part now runs ``repair_timing -setup`` in shift mode,
  which sized up 5 cells (-0.361 to +0.005 ns by the flow's timing), and reports the worst shift
  setup after routing (+0.033 ns).

After the mend ``signoff run --only slack,electrical`` passed slack with setup +0.126 ns and hold
+0.057 ns, and ``electrical`` stayed open on the data pads alone.

The flow ran from synthesis to the filled GDS on 8 threads (``make route`` in the working tree, in
11 minutes on an otherwise idle machine for the first run, whose ring is this release's; the ECO,
trunk, fill and GDS stages were then run again with the mended ECO, ``519ab2f``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.5
     - Release 2.4
   * - Cells after synthesis (sign-off's count)
     - 49,358
     - 49,358
   * - Utilization at the floorplan, placed
     - 52.0%, 54.6%
     - 52.0%, 54.5%
   * - Global route overflow
     - 51 tracks on 46 gcell edges, cleared by detailed route
     - 28 tracks on 25 gcell edges, cleared by detailed route
   * - Router's own DRC markers
     - 1, the strap piece in ``u_pad_vdd_west_1``'s abstract
     - 1, the same
   * - Routed ECO: nets touched, clock cells held, flow's worst hold after it
     - 578 and 46 in shift mode, 2,272, +0.06 ns
     - no such hold; not recorded
   * - Trunk pieces redrawn by the trunk stage
     - 21, on 7 nets
     - 16, on 9 nets
   * - Decaps
     - 147,695 (4.62 nF), none removed by the ECO
     - 147,485 (4.61 nF)
   * - Scan registers in 8 chains, spare registers out of them
     - 10,194, 86
     - 10,194, 86
   * - Sign-off: worst setup, worst hold
     - +0.126 ns (shift, reset recovery from ``rst_n_i``; func +0.768 ns), +0.057 ns (fast,
       ``usb_dq_out[10]`` to its pad)
     - +0.708 ns (shift, reset recovery from ``rst_n_i``; func +0.857 ns), +0.040 ns (fast,
       ``ssp_rx`` into the data-in bank ``u_din2``)
   * - Workload power
     - 152.17 mW
     - 153.25 mW
   * - Core clock insertion, worst
     - 2.153 ns
     - 2.119 ns
   * - Core clock trunk, narrow segments
     - 0 of 4,610
     - 0 of 4,954
   * - TopMetal2 spaces under 5 um beside a wide line over 50 um (``check-tm2-spacing``)
     - 0
     - 2 (on the power stage's GDS; the check did not exist)
   * - IR at 1.25 times the workload's power, VDD and VSS
     - 0.244%, 0.220%
     - 0.263%, 0.244%
   * - Worst supply EM of the derated limit
     - 37.3% (VSS, Metal1)
     - 37.0% (VSS, Metal1)

The placement and routing were not compared with release 2.4's, whose build is not kept. The
timing margins above are those of this layout with the mended ECO.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``519ab2f`` with the lock beside
it, its ``build/`` a copy of the working tree's flow stages, whose content stamps matched, so no
stage ran again. The sign-off command ended::

  PASS  lvs          28 of 28 items passed, 2926 s
  OPEN  electrical   19 of 28 items passed, 1131 s
  PASS  slack        63 of 63 items passed, 1133 s
  PASS  mutants      2 of 2 items passed, 4528 s
  PASS  drc          3 of 3 items passed, 7118 s
  SIGNOFF OPEN brg (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The only open check is ``electrical``, on the 16 data pads that ``signoff/pending`` lists. DRC with
every rule and the extra rules passed in 7,118 s; as on release 2.4, the sign-off's DRC does not
report TM2.bR between two wide lines, and ``check-tm2-spacing`` stands in for that case. The
mutants were caught 28 of 30 and 16 of 20 in control logic. The bench's runs took 61 s in all
against the 40 s note. Every project check passed, the new one among them::

  insertion: worst 2.153 ns at u_core.u_stage_buf.u_dout1.rd_data[15]$_DFF_P_/CLK, best 1.690 ns, limit 3.50 ns
  trunk: 221 nets, 4610 segments, 1643 of them pin tapers, 25 inside wide metal
  TM2 SPACING PASS: no TopMetal2 space under 5 um beside a line wider than 5 um over more than 50 um

``make power-reports`` ran in the clone after it and passed. ``make handoff`` ran in the working
tree on the same layout and passed, and the pad and spare lists came out unchanged. CI's own
``make ci`` on ``519ab2f`` passed ("ci: 7 passed, 0 failed"), its mutants group among them. The
record of the run is in ``runs/signoff.rst``, section Release 2.5: whole sign-off. The commits
after ``519ab2f`` change the records and, in ``fd0d410``, the routed ECO, which now frees after
its routes only the clock nets that it put under ``dont_touch`` (three were under it before). Rerun from the ECO, that commit gave a byte-identical ``final.def`` and ``final.v``, and
the GDS stage, whose inputs were unchanged, kept the same ``final.gds``.

Weaknesses
----------

- ``check-tm2-spacing`` is the project's own reading of TM2.bR. It was seen to agree with the
  report of ``a84e1a7`` on the two markers, and with the kit's deck on a narrow line beside a wide
  one; where the two readings part (two wide lines, a notch) no other check stands behind it.
- The check runs only in ``make signoff``, on a GDS; CI builds none.
- The kit's other recommended rules are not checked by the project; on this layout the kit's deck
  gives 1,016 Pad.fR markers where its bond pad meets its I/O cell, as on release 2.4.
- The ECO's shift-mode setup repair left the flow +0.033 ns after routing and sign-off +0.126 ns;
  nothing in the flow stops on a negative shift setup, which is left to sign-off.
- The ECO's hold repair inserts 86 hold buffers and leaves its worst end (``usb_dq_io[6]``,
  -0.357 ns) where it was; the ECO's own delay cells then close it. The touched nets are routed
  round the congestion that these cells add.
