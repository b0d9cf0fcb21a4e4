Runs
====

Each row is one run of the flow that decided something. Slacks after placement and routing are
the flow's own, read from its reports (``build/brg/*_summary.rpt`` and ``*_corners.rpt``), with
parasitics estimated before detailed routing and extracted after it; sign-off's own figures are in
``runs/signoff.rst``. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainties. WNS and TNS are in ns,
hold is the worst hold slack in ns, overflow is the global router's, DRC is the router's
marker count, and area is the placed cell area without macros and pads.

The runs from ``routed_trunk_rule`` to ``routed_signoff_hold`` were made on commits of a working
history that was not kept (shown in italics). Their changes were committed again as ``097003d``
(synthesis) and ``dfa5cf2`` (flow), and the flow at ``389f6c8`` rebuilt the layout of
``routed_signoff_hold`` with the same trunk check, 47 of 4,549 segments narrow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Size
   * - ``first_synthesis``
     - ``f705873``
     - detailed placement, ideal clocks
     - -2.66 (usb_clk_fwd), -0.23 (core_clk)
     - -48.3
     - not run
     - 0 (trial global route)
     - not run
     - 1.08 (cells with scan twins)
   * - ``placement_48_slots``
     - ``878c44e``
     - detailed placement
     - +0.552 (core_clk), +0.732 (usb_clk), +2.569 (sas_clk)
     - 0
     - not judged
     - 0 (trial global route)
     - not run
     - 63,641 cells, 54.5% utilization
   * - ``clock_trees``
     - ``878c44e``
     - clock trees and repair
     - +0.442 (core_clk), +1.210 (usb_clk), +0.211 (usb_clk_fwd)
     - 0
     - -1.788 (usb_clk_fwd, 16 data pins), others at least +0.104
     - 0 (trial global route)
     - not run
     - 66,214 cells, 55% utilization
   * - ``routed_first``
     - ``fa15c3d``
     - routed ECO, fill and GDS (RTL of 07:07)
     - +0.363 (core_clk), +0.027 (usb_clk_fwd)
     - 0
     - +0.050 (usb_clk_fwd, fast)
     - 9 edges at global route, cleared by detailed route
     - 0
     - 66,961 cells, 55.4% utilization
   * - ``routed_49fe846``
     - ``54155ed``
     - routed ECO, fill and GDS (RTL ``49fe846``)
     - +0.216 (core_clk), +0.077 (usb_clk_fwd), +0.210 (sas_clk_fwd)
     - 0
     - +0.017 (usb_clk_fwd, fast), +0.071 (core_clk, fast)
     - 4 edges at global route, cleared by detailed route
     - 0
     - 67,476 cells, 1.179 mm2 cell area
   * - ``routed_pin_budgets``
     - ``d91c654``
     - routed ECO, fill and GDS; sign-off timing checks
     - +0.645 func (sign-off, slow), +0.061 shift (slow)
     - 0 in func
     - +0.099 func (fast); -1.260 shift (slow, 7 scan-in paths)
     - 4 edges at global route, cleared by detailed route
     - 0
     - sign-off sdc 34 of 34
   * - ``routed_shift_hold``
     - ``970d6d5``
     - routed ECO with shift-mode hold, fill and GDS; sign-off slack
     - +0.061 (shift, slow), +0.645 (func, slow)
     - 0
     - +0.099 (every mode, fast)
     - 4 edges at global route, cleared by detailed route
     - 0
     - 28 more delay cells
   * - ``routed_trunk_rule``
     - *466fc17*
     - every shared core_clk level on the trunk rule; sign-off slack
     - +0.602 (sign-off, every mode)
     - 0
     - +0.086 (sign-off, fast)
     - 3 edges at global route, cleared by detailed route
     - 0
     - trunk check: 9 of 4,447 segments narrow
   * - ``routed_north_space``
     - *6985343*
     - 5 um between u_sense and u_offset, signals below TopMetal2; sign-off slack
     - +0.587 (sign-off)
     - 0
     - +0.089 (sign-off, fast)
     - 38 tracks at global route, cleared by detailed route
     - 0
     - trunk check: 13 of 4,100 segments narrow
   * - ``routed_arrays_bits``
     - *a3c203a*
     - synthesis with array bits and Yosys's values past an end; sign-off rtl, equiv, slack
     - +0.407 (sign-off)
     - 0
     - -0.015 (sign-off, fast, 2 scan links into rst_ctl.count)
     - 37 tracks at global route, cleared by detailed route
     - 0
     - rtl 6 of 6, equiv 6 of 6
   * - ``hold_margin_trial``
     - *a3c203a* with a hold margin of 0.16 ns
     - routed ECO only; sign-off slack
     - +0.404 (sign-off)
     - 0
     - -0.016 (sign-off, fast, the same 2 scan links); the margin was set back to 0.12 ns
     - 37 tracks at global route, cleared by detailed route
     - 0
     - 33 more delay cells
   * - ``routed_signoff_hold``
     - *2f4cc43*
     - routed ECO with 5 delay cells on scan inputs; fill, GDS; whole sign-off
     - +0.395 (sign-off)
     - 0
     - +0.013 (sign-off, fast)
     - 37 tracks at global route, cleared by detailed route
     - 0
     - 68,551 cells, 1.190 mm2 cell area; trunk check: 47 of 4,549 segments narrow
   * - ``routed_island_clearance``
     - ``8a8d24b``
     - 1 um routing obstruction over the upper banks' top edge; fill, GDS; whole sign-off
     - +0.455 (sign-off)
     - 0
     - -0.009 (sign-off, fast, stage_ctl[4] to stage_ctl[2])
     - 14 tracks at global route, cleared by detailed route
     - 0
     - trunk check: 0 of 4,010 segments narrow; sign-off DRC passes
   * - ``routed_stage_ctl_hold``
     - ``3edf94c``
     - routed ECO with a delay cell on stage_ctl[2]'s data pin; fill, GDS; whole sign-off
     - +0.469 (sign-off)
     - 0
     - +0.028 (sign-off, fast)
     - 14 tracks at global route, cleared by detailed route
     - 0
     - 68,544 cells, 1.189 mm2 cell area; trunk check: 0 of 4,019 segments narrow
   * - ``rebuild_ready_rise``
     - ``096968e`` (flow of ``691d3db``)
     - clean rebuild with the ready pins on the rising edge only; sign-off ``--only slack``
     - +0.479 (sign-off)
     - 0
     - -0.016 (sign-off, fast; the flow read +0.12)
     - 15 tracks at global route, cleared by detailed route
     - 0
     - hold missed at ``u_dout0.u_macro/A_MEN``; the list of hand-delayed pins no longer fitted
   * - ``routed_extracted``
     - ``9999e87`` (before the bank buffer)
     - routed stages time on their own extraction at sign-off's corner scaling, plain aim
     - +0.623 (sign-off)
     - 0
     - +0.016 (sign-off, fast)
     - 10 tracks at global route, cleared by detailed route
     - 0
     - worst hold at SRAM inputs behind the ECO's bank clock buffer
   * - ``routed_bank_buffer``
     - ``9999e87``
     - banks moved up their tree get a buffer of their own at the tree stage
     - +0.712 (sign-off)
     - 0
     - +0.064 (sign-off, fast)
     - 10 tracks at global route, cleared by detailed route
     - 0
     - worst setup: bank read paths, ``u_dout1`` clocked 0.28 ns after its read flops
   * - ``routed_bank_lead``
     - ``b12f4f8``
     - banks lead their read flops by 0.15 ns at the tree stage; fill, GDS; whole ``make signoff``
     - +0.899 (sign-off)
     - 0
     - +0.060 (sign-off, fast)
     - 10 tracks at global route, cleared by detailed route
     - 0
     - 67,662 standard cells without fill, 1.178 mm2 cell area
   * - ``routed_bank_own_buffer``
     - ``df19ffa`` (release 1.0)
     - every moved bank gets a buffer of its own, so ``u_sense`` leaves the shared level; fill, GDS;
       whole ``make signoff``
     - +0.633 (sign-off, shift); func +0.885
     - 0
     - +0.062 (sign-off, fast)
     - 12 tracks at global route, cleared by detailed route
     - 0
     - 67,297 placed cells (sign-off's count), 1.178 mm2 cell area; trunk check: 0 of 3,809
       segments narrow, 7 router patches inside wide metal
   * - ``routed_supply_straps``
     - ``84bd221`` (release 1.1)
     - the routed database of 1.0 with straps from seven core supply pads to the core ring, metal
       only; fill, GDS; whole ``make signoff``
     - +0.633 (sign-off, shift); func +0.885
     - 0
     - +0.062 (sign-off, fast)
     - no net routed again
     - 0
     - cells and netlist as 1.0; IR VDD 0.225%, VSS 0.223%; worst EM 22.9%
   * - ``routed_release_2_0``
     - ``b7cdd9a``, ``ac952b1`` (release 2.0)
     - spare groups before placement, decaps after global route, pad straps in the power stage;
       fill, GDS; release run and project checks at ``b7cdd9a``, whole ``make signoff`` and
       release run at ``ac952b1`` on the same layout
     - +0.230 (sign-off, shift); func +0.860
     - 0
     - +0.057 (sign-off, fast)
     - 14 tracks on 11 gcell edges at global route, cleared by detailed route
     - 1 (router's own check: a strap piece in a pad's abstract; sign-off's routing check 0)
     - 67,582 placed cells (sign-off's count), 1.194 mm2 cell area; 989 spare cells; 147,975
       decaps (4.60 nF); IR VDD 0.272%, VSS 0.216%; worst EM 44.0%
   * - ``routed_release_2_1``
     - ``82e41ab`` (ECO, working tree), whole ``make signoff`` of the release commit
     - SAS_START from the spare cells of groups g23 and g30 on 2.0's filled database, metal only:
       30 pins moved, the 26 nets whose pins changed routed again, no cell added or moved; GDS
     - +0.228 (sign-off, shift, partial run); func +0.860
     - 0
     - +0.057 (sign-off, fast, partial run)
     - incremental; 26 nets
     - 1 (the same strap piece as 2.0's)
     - cells as 2.0; frozen: 0 added, removed, resized or moved, 26 nets rerouted; equivalence
       with the patched RTL proved
   * - ``routed_release_2_2``
     - ``cf81e40`` (working tree), whole ``make signoff`` at ``7cfd075`` on the same layout
     - new run from synthesis with the five mended faults and SAS_START in the RTL, on the fixed
       outline, pad ring, macro placement and grid; spare groups, decaps, fill, GDS
     - +0.311 (sign-off, shift); func +0.897; flow +0.851
     - 0
     - +0.034 (sign-off, fast)
     - 24 tracks on 21 gcell edges at global route, cleared by detailed route
     - 1 (the same strap piece as 2.0's)
     - 49,170 cells after synthesis, 1.199 mm2 cell area; 989 spare cells; 147,578 decaps
       (4.59 nF); IR VDD 0.236%, VSS 0.229%; worst EM 38.1%
   * - ``routed_release_2_3``
     - ``c9e45fd`` (working tree), whole ``make signoff`` at ``d8eb548`` on the same layout
     - new run from synthesis with the damaged frame type mended in ``ssp_rx`` and ``tag_xlate``,
       on the fixed outline, pad ring, macro placement and grid; spare groups, decaps, fill, GDS
     - +0.580 (sign-off, func); flow +0.556
     - 0
     - +0.072 (sign-off, fast)
     - 45 tracks on 42 gcell edges at global route, cleared by detailed route
     - 1 (the same strap piece as 2.0's)
     - 49,337 cells after synthesis, 1.208 mm2 cell area; 989 spare cells; 146,900 decaps
       (4.57 nF); IR VDD 0.247%, VSS 0.220%; worst EM 35.7%; clock trunk 2 segments narrow
   * - ``routed_release_2_4``
     - ``52c78be`` (working tree), whole ``make signoff`` at ``76dc283`` on the same layout
     - new run from synthesis with the grant kept after a returned slot mended in ``rdy_sched``, on
       the fixed outline, pad ring, macro placement and grid; trunk stage, spare groups, decaps,
       fill, GDS
     - +0.708 (sign-off, shift); func +0.857; flow +0.871
     - 0
     - +0.040 (sign-off, fast)
     - 28 tracks on 25 gcell edges at global route, cleared by detailed route
     - 1 (the same strap piece as 2.0's)
     - 49,358 cells after synthesis, 1.210 mm2 cell area; 989 spare cells; 147,485 decaps
       (4.61 nF); IR VDD 0.263%, VSS 0.244%; worst EM 37.0%; 16 trunk pieces redrawn, none
       narrow
   * - ``routed_ring_5um``
     - ``f460857`` (working tree), stopped after ``signoff run --only slack,electrical``
     - new run from synthesis with the core ring's TopMetal2 lines 5 um apart; trunk stage, spare
       groups, decaps, fill, GDS
     - -0.253 (sign-off, shift recovery from ``rst_n_i``); flow +0.78
     - -2.0 (sign-off, shift)
     - -0.223 (sign-off, fast; 314 ends); flow -0.20 after the ECO, +0.070 before it
     - 51 tracks on 46 gcell edges at global route, cleared by detailed route
     - 1 (the same strap piece)
     - ECO moved ``u_clock_tap_ab`` 1.92 um, and ``clock_spine`` went from 846.6 to 1,180.2 um;
       0 TM2.bR spaces
   * - ``routed_release_2_5``
     - ``519ab2f`` (working tree and whole ``make signoff``, same layout); ``fd0d410`` rebuilt
       the same final DEF, netlist and GDS
     - the same up to the routed ECO, which now holds the clock cells and wires and repairs setup
       in shift mode; trunk stage, fill, GDS
     - +0.126 (sign-off, shift); func +0.768; flow +0.78
     - 0
     - +0.057 (sign-off, fast); flow +0.06
     - 51 tracks on 46 gcell edges at global route, cleared by detailed route
     - 1 (the same strap piece)
     - 49,358 cells after synthesis, 1.206 mm2 cell area; 989 spare cells; 147,695 decaps
       (4.62 nF); IR VDD 0.244%, VSS 0.220%; worst EM 37.3%; 21 trunk pieces redrawn, none
       narrow; 0 TM2.bR spaces
