Hoddesdonite-BRG design review
==============================

The plan was reviewed before design work in three independent readings, by
reviewers who had no part in it: ordinary operation (O), limits, errors and
mode changes (L), and budgets (B). A second reading of the revised plan found
six more cases (R). A reading of the layout and records of release 1.1 gave
the S cases, and a reading of the plan of release 2.0 the P cases. The layout
and records of release 2.0 gave S5 and S6, and the plan of release 2.1 the Q
cases. Every case was worked by hand, and the plan was fixed
before the RTL. The last column names the testbench run, model or sign-off
check that covers each case. A run is named by its plusarg, and "not yet
covered" means that no such run exists yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Reads of targets 0 and 1 interleave as A0, B0 to B8, A1. The data-in
       pipe is bound to A, B's frames fill all eight slots, B8 stalls the
       single receive path and A1 waits behind it, so nothing moves again.
     - high
     - The bound read keeps at least two slots, every other target may hold
       one. The hold and release words of this fix were replaced by grants
       (R4).
     - Messages model. ``+test=order`` (reads to all eight targets behind a
       slow host)
   * - O2
     - A 128 KB write gets two XFER_RDYs of 64 KB. The host answers one
       Write Ready with all 128 KB, so a second Write Ready is dropped, and a
       Write Ready for another target between the windows would take the
       rest under the wrong tag.
     - high
     - One Write Ready per command, on its first XFER_RDY. The data-out pipe
       stays bound to the command, and later XFER_RDYs only open windows.
     - ``+test=order`` (first XFER_RDYs in reverse order, several windows
       each)
   * - O3
     - Two reads of target 4 end in CHECK CONDITION. The second sense data
       needs the target's one record while the first Sense IU still waits,
       and freeing the SAS tag at RESPONSE lets a new command overwrite the
       nexus entry before the Sense IU is built.
     - medium
     - Status is kept in the slot, sense data in a pool of 32 records, and
       slot, tag, CAM entry and record are freed when the Sense IU has been
       handed to ``usb_cdc``.
     - ``+test=order`` (CHECK CONDITIONs back to back on one target)
   * - O4
     - With one crossing FIFO each way, data-out words of a write whose
       window is closed fill the FIFO, and every Command and Task Management
       IU waits behind them.
     - medium
     - A crossing FIFO per pipe, and data-out read only against FIFO space
       and an open window.
     - ``+test=aborts`` (commands and an abort pass while a write waits for
       its second window)
   * - O5
     - At a 0.19 ns clock slew the 2P macro's clock-to-output is 6.62 ns,
       which leaves 1.13 ns for a read, not 1.19 ns.
     - low
     - Figure corrected.
     - Routed timing, func mode, slow corner
   * - L1
     - Target 2 holds 32 commands and stops answering. ABORT TASK needs a
       free SAS tag, and while the decoder waits for one, commands to the
       other seven targets wait too.
     - high
     - One task management tag (32) per target with its own entry, and
       TASK SET FULL at once when no slot or tag is free.
     - ``+test=tags`` (all slots full, all 32 tags of one target, ABORT
       TASK on the full target)
   * - L2
     - ABORT TASK for a command whose Write Ready is out. Its data never
       comes, so every other write waits, and its own RESPONSE never comes,
       so its slot and tag leak.
     - high
     - The slot is marked aborting, its pending bit and binding are dropped,
       its frames purged and incoming frames discarded, and it is freed by
       the RESPONSE to the TASK frame.
     - Messages model. ``+test=aborts`` (a write aborted at XFER_RDY, at
       Write Ready, in its data, between windows and after its data)
   * - L3
     - A read's RESPONSE arrives while its last frame is still staged.
       Sending the Sense IU and freeing the slot would put status before
       data and let a new command reuse the slot.
     - high
     - Status-pending state, and the Sense IU only after the last data-in
       word.
     - Messages model. The scoreboard's order checks in every bench run
   * - L4
     - A sas reset in mid-frame leaves ``ssp_tx`` sending the rest of the
       frame as if new, a core reset drops half-read IUs on the USB side,
       and after a core reset new commands get SAS tags still open at the
       drives.
     - high
     - A side's reset also resets the core units facing it and both sides
       of its FIFOs, nexus recovery follows every reset, and the minimum
       lengths cover a full-size frame. Waiting for the other side to reach
       a boundary was not taken, because a reset must work when that side
       is hung.
     - ``+test=reset_pin``, ``+test=reset_soft``, ``+test=reset_all``, each
       at its minimum length at a random point of traffic, with an access in
       the first cycle after. A sweep over every word of a frame and of an
       IU is not yet covered
   * - L5
     - The SRAMs' Liberty times ``DOUT`` from ``*_CLK`` only, so a
       ``*_BIST_CLK`` on another clock branch would be clocked later than
       timing assumes.
     - medium
     - The wrapper drives ``*_BIST_CLK`` from the functional clock net and
       asserts the datasheet's ``MEN`` rule around ``BIST_EN`` changes. The
       final-netlist BIST simulation runs with the model's default access
       delay, which needs no fix, because that simulation is functional and
       timing is judged in the bist mode.
     - Routed timing, bist mode, both corners. ``+test=regs`` (BIST on
       the RTL). A check of the BIST clock connection in the netlist is not
       yet covered
   * - B1
     - ``usb_dq_io`` is bidirectional, so a driving cell on its input side
       is charged the 10 pF board load of its output side. With
       ``sg13g2_buf_8`` that is 5.6 ns of delay and an 8 ns edge, outside the
       pad's input table and about 6 ns short.
     - high
     - The USB data pins take a 2.0 ns input transition in place of the
       driving cell, inside the pad's input table; the sign-off command's
       sdc check accepts that at a pad. Every other input keeps
       ``sg13g2_buf_4``. The same pins' 10 pF board load plus the pad's own
       0.27 pF still lies past the bidirectional pads' 10 pF tables, which
       stays open in the sign-off list.
     - Early sign-off run on the placed design (sdc passes); whole sign-off
       run, electrical check (capacitance on the 16 data pads fails)
   * - B2
     - With ``u_nexus`` and ``u_offset`` both east of the gap, the north gap
       ends at core x 679 um while ``core_clk_i`` sits at core x 1,045 um or
       more, so the trunk must cross an SRAM.
     - medium
     - Order ``u_sense``, ``u_offset``, gap, ``u_nexus``, which puts the
       gap at core x 1,018 to 1,390 um, and the trunk runs south in the
       40 um column gap on Metal4.
     - Floorplan check script (macro orientation and pin room); the
       macro stage stops unless the core_clk pad lies over the gap;
       ``make check-clock`` (insertion from the pad and trunk width)
   * - B3
     - The plan quoted the EM limits as LEF values although they were
       already derated, so applying 60% to them would check against 36%.
     - medium
     - LEF values and 60% limits are listed apart, and the EM script reads
       the LEF and derates once. The reading of a cut layer's limit per um2
       was not taken, because the SG13G2 process specification, section on
       maximum current densities, gives Via1 to TopVia2 in mA per via.
     - ``make check-em``, which rejects an undersized strap, a malformed
       file, a file without currents and an unclassified segment
   * - B4
     - At the fast corner the forwarded clock's rise reaches its pin at
       1.96 ns and the data's fall at 1.63 ns, so a 0 ns minimum output
       delay misses hold by about 0.37 ns, and the slow corner misses too.
     - medium
     - About 0.4 ns of delay on outputs timed against a forwarded clock,
       covered by their setup slack. The claim that inputs miss hold only
       by their offset from the mean arrival was not taken, and the inputs'
       delay is sized from the measured hold slack.
     - Routed timing, func mode, hold at the fast and slow corners
   * - R1
     - Write A (64 KB) is aborted after its first 16 KB window. Words of A
       are still in the controller and in ``usb_cdc``. Write B is bound
       next, and A's leftover words go to B's drive under B's tag and
       offset with a good CRC. A write that the drive ends early leaves the
       same words behind.
     - high
     - After an abort or an early RESPONSE the bridge strobes the data-out
       pktend, discards what is left of the command in the bridge, and sends
       the next Write Ready only after that.
     - Messages model. ``+test=aborts``. ``+test=order`` (writes that the
       target ends early)
   * - R2
     - INQUIRY with an allocation length of 255 bytes gets 96 bytes and
       GOOD. A binding kept until the full length has passed is never
       released, and every later read hangs. A write ended with CHECK
       CONDITION after its first window does the same to the data-out pipe.
     - high
     - A binding ends on the command's RESPONSE, and a short read is closed
       with pktend on pipe 2 before its Sense IU.
     - ``+test=order`` (reads and writes that the target ends early, packet
       edges)
   * - R3
     - Reads A and B are outstanding at drive 0, and the drive sends B's
       data after A's first frame. B's frames fill the unreserved slots, the
       next one blocks the receive FIFO, and A's frames behind it never
       arrive. Holding drive 0 holds A too.
     - high
     - At most one data-in candidate per target is issued. Later ones wait
       in their slots with their CDBs in records and are issued after the
       RESPONSE.
     - Messages model. ``+test=order`` (two reads on one target).
       ``+test=tags`` (CDB records, then TASK SET FULL)
   * - R4
     - Eight drives each have a read outstanding. Two slots for the bound
       read and one for each of seven others need nine slots where there
       are eight, and a hold word can wait 5.3 us behind an outgoing frame
       while the drive delivers another.
     - high
     - Grants replace hold and release. The device delivers a DATA frame
       only against a GRANT, and other targets hold at most six slots
       together. A DATA frame with no reserved slot is discarded.
     - Messages model. ``+test=order`` (reads to all eight targets), with
       the device model's grant checks in every run. ``+test=errors`` (DATA
       without a grant)
   * - R5
     - A hold in the link-layer device survives a core or sas reset, so the
       drive's RESPONSE to I_T NEXUS RESET is withheld and the drive stays
       unusable.
     - high
     - Nexus recovery sends CLEAR and then I_T NEXUS RESET to every target
       after every reset, and the frames that come before the RESPONSE are
       discarded.
     - ``+test=reset_soft``, ``+test=reset_all``, ``+test=reset_pin``. The
       target model fails an I_T NEXUS RESET before CLEAR and a COMMAND
       before the I_T NEXUS RESET
   * - R6
     - A core reset alone, with the 16-entry ``sas_cdc`` transmit FIFO at
       write pointer 21 and read pointer 19, returns the core side to 0
       while the sas side stays at 19. The sas side then sees 13 stale words
       and sends them to the device.
     - high
     - A core reset resets both sides of every crossing FIFO and the port
       logic facing them, and the ports stay closed until both sides are
       out of reset.
     - ``+test=reset_soft`` and ``+test=reset_all`` (CORE_RESET at a random
       point of traffic). A reset in each cycle of a transfer between
       clocks is not yet covered
   * - T1
     - Found in the clock-tree run, not by the readings: ``usb_port``
       released the data pads at the edge that drove ``usb_oe_n_o`` low,
       which is the edge at which the controller samples the last written
       word. The pads' disable arc (about 2 ns) beats the forwarded clock's
       path (about 4.8 ns), so the word was gone before the controller's
       edge arrived.
     - high
     - A read turn waits one edge while a write is on the pins, so the pads
       change direction only at an edge that samples no write (assertion
       ``release_after_idle``). The constraints drop the enables' hold
       check with that reason.
     - The RTL assertion in every bench run; routed timing, func mode, hold
       at slow and fast (``runs/placement_to_gds.rst``)
   * - T2
     - Found by the bench: a write's data-out binding lasts until its
       RESPONSE, and a drive may send that RESPONSE only after the DATA of
       its own earlier read, which waits for the data-in pipe. Other writes
       then wait, and a burst of 16 commands took up to 713 us.
     - low
     - None in the design: the order is the drive's and the bridge keeps
       progress. The bench's completion limits follow the bytes outstanding
       at the bus rate.
     - ``+test=workload`` (FIGURE workload_mbps 177.6)
   * - T3
     - Found in the IR and EM records of release 1.0, not by the readings:
       the power stage drew straps from the pads to the core ring only on
       the east and west sides, and only from pins of VSS. The four north
       and south supply pads and all five VDD pads fed the core ring through
       the pad ring's own supply bus, which was not sized for core current.
       The north and south pads carried 1.6 to 5.7 mA against 11 to 19 mA
       at the east and west pads.
     - medium
     - Release 1.1 adds straps from each of those seven pads' own pins to
       the ring, as a metal-only ECO on the routed database of 1.0. From
       release 2.0 the power stage draws them before placement.
     - Record *Supply pad straps of release 1.1*, the frozen check of 1.1's
       own configuration and ``make check-base-layers`` (``make
       signoff-1.1``), and the EM and IR checks of the whole run
   * - S2
     - The rows of release 1.1 hold filler cells only. The reason once given,
       that decap cells break rule M1.b, did not stand in the record *Decap
       cells and rule M1.b*, so the core's only decoupling is its idle cells'
       own, and dynamic drop was never analysed.
     - high
     - Release 2.0 inserts decap cells after global routing, to a budget that
       *Hoddesdonite-BRG specification*, section Decoupling, derives. The
       budget does not fit the free area, and the shortfall is listed.
     - The decap stage's report against the budget, and the whole sign-off
       of release 2.0 (DRC, IR, EM, timing). Dynamic drop is still not
       analysed
   * - S3
     - Release 1.1 has no spare cells, so any functional fix after tape-out
       would need every mask.
     - high
     - Release 2.0 places 43 spare groups on a 250 um grid, fixed before
       global placement and named ``spare_`` by group and kind.
     - The floorplan check (ties, loads, open outputs, out of the chains),
       the spare table in *Hoddesdonite-BRG integration notes*, and the whole
       sign-off of release 2.0
   * - S4
     - Release 1.1 is an ECO, but it was judged only by the main sign-off
       configuration, and the project's own base-layer comparison did part of
       what the sign-off command's frozen check does.
     - medium
     - Release 1.1 has a configuration of its own, with the same limits and
       a frozen table that starts from release 1.0's routed database.
     - Record *Sign-off configuration of release 1.1*
   * - P1
     - A spare group's single tie cell drives 36 inputs, three of them clock
       pins. The routed ECO took every net with a ``CLK`` pin for a clock
       net, so it stopped on a clock net of 36 loads with no SRAM, and the
       tie broke the fanout limit of 8.
     - high
     - At most eight inputs on a tie cell, the clock pins on a tie of their
       own, and the ECO takes a net for a clock only where the timer
       propagates a clock on it.
     - ``make check-eco-spares``, which runs the ECO on one spare group with
       all 36 inputs on one tie and checks that the tie net is routed to
       all 37 pins, and the flow's run to GDS
   * - P2
     - The stages share one chain of stamps, so a new power, spare and decap
       stage would rebuild 1.0 and 1.1 as 2.0.
     - high
     - A release variable enters every stage's stamp, and 1.1 and 1.0 build
       in their own folder with their own chain of stages.
     - The GDS of 1.0 and 1.1 built from the 2.0 commit compared on every
       layer with those of ``df19ffa`` and ``84bd221`` (record *Releases
       1.0 and 1.1 rebuilt from release 2.0*)
   * - P3
     - The only drop map was sign-off's, of the finished layout, which needs
       the decap stage first.
     - medium
     - The decap stage runs the flow's own static drop analysis on the
       globally routed database and keeps the map that it used.
     - The decap stage's report and maps (record *Decap cells and spare
       groups of release 2.0*)
   * - P4
     - A budget from the whole workload's power (1.31 nC a cycle) needs
       10.9 nF at a 60 mV droop, 151% of the free area, while about 98 mW of
       the workload is pad power. A budget over the free area would also
       leave the routed ECO no room.
     - medium
     - The budget comes from the core rails' current. A share of the free
       sites, sized from release 1.0's routed ECO, stays empty, and the ECO
       removes a decap only by a step that counts it.
     - The derivation in *Hoddesdonite-BRG specification*, section
       Decoupling, the ECO stage's count of removed decaps, and
       ``make check-eco-decaps``, which puts a new buffer on a decap
   * - P5
     - Counting about 670 spare cells in the utilization moves it from 52%
       to 52.2%, and a floorplan that sized the core again would push the
       die over the 8,341,000 um2 goal.
     - low
     - The outline is fixed as numbers in the floorplan settings. The
       utilization is counted from the netlist's cells and the macros, and
       the spare cells, decaps and fillers are reported beside it.
     - The floorplan check
   * - S5
     - The worst supply EM figure of release 2.0 rests on the grid model,
       not on the layout. It rose from 22.9% to 44.0% of the derated limit
       with the decaps, because the solver ties all of a cell's pin shapes
       to one node, so each decap acts as a jumper along the Metal1 rail.
       The grid was never solved without them.
     - low
     - The grid is solved once with the decaps taken out of a copy of the
       layout, since they draw no DC current, and both figures are recorded.
       The check's own figure stays the reported one.
     - ``make ir-em-without-decaps`` and the record *IR drop and EM at 1.25
       times the workload's power*, section Grid without the decaps
   * - S6
     - Release 1.1's own configuration has not run as a whole. Only its
       frozen and logic groups ran.
     - low
     - None. From release 2.2 the tree builds one layout, and
       ``make signoff-1.1`` exists only at ``a35581b``, the last commit that
       builds 1.1. It stays listed among the known weaknesses.
     - Not yet covered
   * - Q1
     - The design record was shared by every release's configuration and
       names ``rtl/`` and ``tb/``. After ``rst_n_i`` with the sas side up,
       2.0's ``tag_xlate`` moves the first target's recovery to its I_T
       NEXUS RESET phase while the 2.1 netlist holds it, so the rtl check
       would fail, the new flip-flop would match no register, and the bench
       would fail on the netlist.
     - high
     - Release 2.1 had a design record of its own that named patched copies
       of the RTL, the testbench and the reference model under the build
       folder (``eco/``, built at ``a35581b``). From release 2.2 the bit is
       in ``rtl/`` and the one design record names it.
     - Sign-off's bench, rtl, equiv and mutants checks of each release
   * - Q2
     - A new ID breaks the start-up sequence that must still work: software
       of 2.0 checks ID exactly, stops before it writes the addresses, and
       the part stays held.
     - medium
     - ID stays 42524701h. Software finds SAS_START by writing 8h once the
       addresses are written and reading bit 3 back, and a SAS_RESET or
       CORE_RESET write also sets the bit.
     - ``+test=sas_start`` (the 2.0 sequence and the probing sequence) on
       the RTL and, in sign-off's gatesim, on the netlist
   * - Q3
     - The routed ECO stage of 2.0 repairs and sizes cells, and the ECO
       cases start from the detail-routed database, so an ECO run from there
       would count every repair that lands differently against the goals of
       no cell added, moved or resized.
     - low
     - The 2.1 ECO ran on 2.0's final filled database, the one that the
       frozen table starts from, with no repair or legalization step.
       Release 2.2 is a new layout and has no frozen table.
     - The frozen check of release 2.1 (0 cells added, removed, resized or
       moved, and 26 nets rerouted, the ECO's own plan)
   * - Q4
     - Release 2.1 cannot reach SIGNOFF PASS on the data pads, and each
       configuration's miss is listed under its own name.
     - low
     - The data pads' row is listed under each configuration's name, and
       every release stays open on the same items.
     - The whole sign-off of releases 2.1 to 2.5
