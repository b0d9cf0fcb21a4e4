Release 2.4: a slot given back by a discarded frame brings a CLEAR
==================================================================

Top-level runs of release 2.3 showed a read that lost a DATA frame and still ended with GOOD status,
after a target's nexus recovery in which a slot came back while the device kept its grant. Release
2.4 mends it in ``rdy_sched``, adds top-level and unit cases for it, and is laid out again from
synthesis. The same layout also mends the clock trunk's narrow corner of release 2.3 with a new
flow stage, and places more decap than 2.3 did.

Fault and mend
--------------

A frame that takes a reserved data-in slot and is then dropped gives the slot back. That is right
when the frame came on the slot's own grant, but three kinds of frame take a slot without using its
grant:

- a DATA frame that the device started on an older grant before a recovery's CLEAR, and finished
  after the recovery's next GRANT, which it then takes (seen after a USB_RESET with a frame paused
  after h1);
- an XFER_RDY, or a frame of unknown type, taken in recovery by the 2.3 rule for a damaged DATA
  frame (seen with a write's XFER_RDY that arrived after a SAS_RESET and a soft reset);
- a read's own RESPONSE whose type byte a bit error turned into an unknown type.

In each the slot came back while the device kept a grant. ``tag_xlate`` requests the CLEAR that ends
a read or a recovery from ``cancel_mask``, which ``rdy_sched`` raised only for slots still in the
granted state. A target without one got no CLEAR, the device kept the grant, and a later read of
that target found one grant more at the device than reserved slots. A read that does not hold the
data-in pipe has one slot, so its second frame found none and was dropped, and the drive's GOOD
status still went to the host.

``rdy_sched`` now marks a target whenever a dropped frame gives back one of its slots
(``grant_owed``), and clears the mark when ``ssp_tx`` takes a CLEAR of that target. At the end of
the target's read (its RESPONSE), of its abort (the RESPONSE to the ABORT TASK, or the abort of the
bound read) or of its recovery (the RESPONSE to the I_T NEXUS RESET), a marked target gets a CLEAR
even when none of its slots is still granted, and no GRANT until ``ssp_tx`` has taken that CLEAR
(``owed_flush``). CLEAR is served before every COMMAND frame, and a second read of a target is
issued only after the first one's RESPONSE, so the CLEAR reaches the device before the next COMMAND
frame to that target. An extra CLEAR after a frame that did use its grant, such as a DATA frame with
a bad CRC, drops nothing and costs one control item. An assertion (``a_owed_clear_last``) checks that
no GRANT of a marked target waits in ``gc`` when its CLEAR is taken.

The interface's sections Grants and Discards, the specification's section Reads and the
microarchitecture's section Command logic state the rule. The recovery paragraph of Grants no longer
says that the device holds at most one grant beyond the quota, since several frames can take a slot
in one recovery.

Tests
-----

The top-level bench's SAS device model now counts, per target, the grants that no reserved slot
backs: a frame that takes a slot without using a grant of its own leaves one, and a CLEAR drops
them all. Two cases use it, each at the end of an existing run, so the sign-off's twelve runs stay
as they were:

- ``reset_soft`` ends with ``recovery_xfer_grant``: eight writes, one to each target, are ended by a
  SAS_RESET, every drive holds back its answer to the I_T NEXUS RESET, and the first target granted
  sends its write's XFER_RDY with a good CRC;
- ``reset_all`` ends with ``paused_data_grant``: a read of target 7 starts its DATA frame and pauses
  after h1, a USB_RESET follows, and the frame resumes after the recovery's GRANT(7).

Each then reads 2,048 bytes from that target while another target's read holds the data-in pipe.
In ``reset_soft`` both commands go out together and the target's drive answers 5 us later, as in
the fault report; in ``reset_all`` the other read is under way first. With the ledger on, a COMMAND
frame to a target whose device still holds unbacked grants, with no CLEAR of that target since the
end of its read or recovery, fails, and so do a later GRANT or DATA frame on such a grant and a
read that gets fewer bytes than its drive sent. On the RTL of ``09cb7d7`` (Verilator, and the same
lines in the four-state simulator)::

  reset_soft  BENCH FAIL 1248322.6 ns: COMMAND frame of cmd#269 tag 0201 t0 op 28 len 2048 to
              target 0 while the device holds 1 grant(s) of it that no slot backs: no CLEAR(0)
              since the end of its nexus recovery
  reset_soft  BENCH FAIL 1300976.6 ns: Sense IU of cmd#269 ... after 1024 of its 2048 data-in bytes
  reset_all   BENCH FAIL 668344.0 ns: COMMAND frame of cmd#78 tag 014c t7 ... to target 7 while the
              device holds 1 grant(s) of it that no slot backs: no CLEAR(7) since the end of its
              nexus recovery
  reset_all   BENCH FAIL ...: Sense IU of cmd#78 ... after 0 of its 2048 data-in bytes

In ``reset_all`` the whole read is lost, not only its second frame, because the target gets no
GRANT before the other read ends, so its first frame already goes out on the unbacked grant.
Each case adds 1 to 2 s to its run.

The ``tag_xlate`` unit bench keeps a grant ledger at the module's ports: the device's unused grants
and the slots still reserved, per target. At the end of a read or recovery, and at a COMMAND frame
to a target without an issued read, an excess means a CLEAR is owed, and a GRANT of that target
before it fails, as does an excess or an owed CLEAR at the end of a run, or a slot taken with no
GRANT outstanding. Three runs cover the three kinds of frame: ``grant_recovery_xfer`` (an XFER_RDY
with a good CRC in recovery), ``grant_old_data`` (a DATA frame on a grant from before the recovery's
CLEAR) and ``grant_damaged_response`` (a read's RESPONSE with an unknown type, then ABORT TASK).
Each then reads 2,048 bytes from the target and checks that every frame finds a slot. On
``09cb7d7`` each failed 4 checks, for example::

  FAIL at cycle 375: GRANT(4) before the CLEAR(4) owed since the end of the recovery of target 4 at cycle 191, device 1 grants, 0 slots reserved
  FAIL at cycle 438: second DATA frame of the later read on target 4, sent on a grant the device holds, finds a reserved slot

The ledger's end-of-run and slot-take checks were seen to fail on two planted bench faults, in
copies that were not kept. The main run of that bench makes 1,575 checks, against 1,313 before.

The whole sign-off of the layout's commit (below) left two survivors among the mutants drawn from
the new code of ``rdy_sched``. Mutant 96 holds ``grant_owed`` at 1 (the tool names "the value
after ``grant_owed[target] <= 1'b1;`` stuck at 1"), so a marked target's mark never clears and
every later end of its reads brings another CLEAR with nothing to cancel. The interface now says
that the end of a read or recovery brings no CLEAR for any other reason, and both ledgers check
that every CLEAR at such an end has a cause: a grant the device still holds, or a frame that may
have taken a slot and been discarded since the last CLEAR of the target. CLEARs at the start of a
recovery are not checked. Each case now ends with a 1,024-byte read whose only slot stays staged
until its RESPONSE, so its end has no cause. With the mutant put in by hand (line 539's value
turned to 1, in copies that were not kept)::

  reset_soft  BENCH FAIL 1338862.6 ns: CLEAR(0) at the end of cmd#271 tag 0203 t0 op 28 len 1024
              without a cause: the device holds no grant of target 0, and no frame of it since the
              CLEAR at 1305282.6 ns can have taken a slot and been discarded
  grant_recovery_xfer  FAIL at cycle 1336: CLEAR(4) at the end of a read or recovery of target 4
              with no cause: no slot of it reserved, none given back by a discarded frame since
              the last CLEAR(4)

``reset_all`` and the other two unit runs failed the same way. Mutant 109 holds the bound read's
abort out of the ``ends`` term. The owed CLEAR then comes at the RESPONSE to the ABORT TASK rather
than at the abort's decision, which the interface allows, since Grants asks for the CLEAR at the
end of the read and before the next COMMAND frame. We traced this by reading the RTL and give it
no test. The other survivors are those of release 2.3 under new numbers (19, 24, 90, 97 and 107
for 19, 24, 90, 96 and 106).

What the tests leave open:

- Both ledgers decide which frames take a slot by their own reading of the interface's Discards
  rules, so a frame that the bridge takes and the ledger does not would go unseen.
- The top-level ledger is on only during the two cases, with one seed each. ``paused_data_grant``
  relies on target 7 getting the first grant of the recovery, as the round robin gives it today;
  otherwise it stops with a message about the set-up, not about the fault.
  ``recovery_xfer_grant`` takes whichever target is granted first and needs the other targets to
  hold the quota, and it prints how many wait.
- The unit cases fail on the old RTL only while the returned slot goes to another target, which
  their set-up arranges. The unit bench models ``ssp_rx`` from the microarchitecture, presents the
  damaged RESPONSE with the unknown kind, takes every item at once on the ``ssp_tx`` side, and runs
  only in Verilator.
- With the final bench, the ten other top-level runs were not run on ``09cb7d7``; with the first
  version of the cases they passed there.
- The CLEAR-cause checks count any damaged frame, any frame in recovery and any CLEAR while the
  target's read aborts as a cause, so a needless CLEAR after such a frame goes unseen. The top-level
  check allows 2 us between a frame's end and the CLEAR it causes, and the unit check matches a
  discard to its frame 4 cycles later, the lookup pipeline's depth. The 1,024-byte read catches a
  needless CLEAR only while the bridge leaves no slot of the target granted at its RESPONSE, as it
  does today; the benches do not assert that.

Layout
------

The mend adds 16 flip-flops to ``rdy_sched``, so release 2.4 is a new run from synthesis on the
fixed outline, pad ring, macro placement and grid, like 2.2 and 2.3. Two flow changes came with it.

The trunk stage (``flow/trunk.tcl``, between the routed ECO and the fill) reads every net of the
trunk rule and finds its narrow pieces as the trunk check counts them: a segment under the rule's
width that is neither a taper into a cell pin nor inside the net's wide metal and via landings. The
router leaves such a piece where other metal stands too close for the wide wire. The stage covers
each with a box of the rule's width, drawn as a path of the trunk rule, at the place that covers
the piece and keeps furthest from other nets' metal on the layer, and stops if that place is under
the layer's spacing for a wire of its size, or if a narrow piece is left. On release 2.3's routed
database the two pieces at the failing corner were covered 0.265 um from the VSS strap piece that
had kept the router narrow there (a box centred on them would have come 0.165 um from it). On the
new layout the stage covered 16 pieces on 9 nets, all on Metal5, the closest 0.290 um from VSS,
and left none::

  trunk: clock_tap_ab Metal5 (1819.740 1527.440) (1819.940 1528.105) width 0.200 um covered by (1819.540 1527.440) (1819.940 1528.105), 0.290 um from VSS, spacing 0.210 um
  trunk: 226 nets with clock_trunk, 16 narrow pieces redrawn, 0 left

The stage repeats the trunk check's own procedures for via landings and for a box inside other
boxes, about 30 lines, rather than sharing a file with the check, so that the check stays
independent of the stage that it judges.

``check-trunk-stage`` plants a narrow trunk piece with another net's Metal5 0.2 um away on both
sides on a copy of the routed ECO's database, and the stage must stop on it::

  trunk case: trunk: _000832_ Metal5 (1399.900 1399.900) (1402.100 1400.100) width 0.200 um can only be covered 0.100 um from _000001_, under the spacing of 0.240 um

A first version put one box beside a square piece 1 nm past the other, off the manufacturing grid.
The kit's DRC decks (every BEOL table, no density) on a clip of the merged GDS of 12 um round each
redrawn box marked it as ``metal5_drw_Offgrid``; the stage now steps by the grid, and the same
probe on the final merged GDS found no marker more than 1 um inside any window. The markers along
the clip's own edges, where shapes are cut, were not counted.

The decap stage spread its even fill over 20 um pieces of row, 41 sites, so that every full piece
ended on a site that no decap fits. The pieces are now 19.2 um, five ``sg13g2_decap_8``. On release
2.3's globally routed database that alone raised the decap from 4.575 to 4.606 nF. The new layout
places 147,485 decaps, 4.611 nF.

The flow ran from synthesis to the filled GDS on 8 threads (``make gds`` in the working tree,
whose RTL and flow ``52c78be`` holds), with the trunk stage, the fill and the GDS run again once
after the grid mend above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4
     - Release 2.3
   * - Cells after synthesis (sign-off's count)
     - 49,358
     - 49,337
   * - Utilization at the floorplan, placed
     - 52.0%, 54.5%
     - 52.0%, 54.6%
   * - Global route overflow
     - 28 tracks on 25 gcell edges, cleared by detailed route
     - 45 tracks on 42 gcell edges, cleared by detailed route
   * - Router's own DRC markers
     - 1, the strap piece in ``u_pad_vdd_west_1``'s abstract
     - 1, the same
   * - Flow's worst setup after the routed ECO
     - +0.871 ns
     - +0.556 ns
   * - Trunk pieces redrawn by the trunk stage
     - 16, on 9 nets
     - none (no such stage)
   * - Decaps
     - 147,485 (4.61 nF)
     - 146,900 (4.57 nF)
   * - Scan registers in 8 chains, spare registers out of them
     - 10,194, 86
     - 10,178, 86
   * - Sign-off: worst setup, worst hold
     - +0.708 ns (shift, reset recovery from ``rst_n_i``), +0.040 ns (fast, ``ssp_rx`` into the
       data-in bank ``u_din2``)
     - +0.580 ns (func, an SRAM read into its flop), +0.072 ns (fast, a data pad)
   * - Workload power
     - 153.25 mW
     - 152.90 mW
   * - Core clock insertion, worst
     - 2.119 ns
     - 2.421 ns
   * - Core clock trunk, narrow segments
     - 0 of 4,954
     - 2 of 4,215
   * - IR at 1.25 times the workload's power, VDD and VSS
     - 0.263%, 0.244%
     - 0.247%, 0.220%
   * - Worst supply EM of the derated limit
     - 37.0% (VSS, Metal1)
     - 35.7% (VSS, Metal1)

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of ``76dc283`` with the lock beside
it, its ``build/`` a copy of the working tree's flow stages, whose content stamps matched, so only
the routed picture was drawn again. The sign-off command ended::

  PASS  lvs          28 of 28 items passed, 4084 s
  OPEN  electrical   19 of 28 items passed, 1527 s
  PASS  slack        63 of 63 items passed, 1532 s
  PASS  mutants      2 of 2 items passed, 8560 s
  PASS  drc          3 of 3 items passed, 10974 s
  SIGNOFF OPEN brg (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The only open check is ``electrical``, on the 16 data pads that ``signoff/pending`` lists. DRC with
every rule and the extra rules took 10,974 s, against 8,116 s for 2.3, on a machine that also ran CI
and benches. The mutants were caught 28 of 30 and 15 of 20 in control logic, with survivors 96 and
109 in the new code (Tests, above). The bench's runs took 101 s in all against the 40 s note.
Every project check passed, the trunk's width among them::

  insertion: worst 2.119 ns at u_core.u_stage_buf.u_din0.rd_data[25]$_DFF_P_/CLK, best 1.831 ns, limit 3.50 ns
  trunk: 220 nets, 4954 segments, 1687 of them pin tapers, 21 inside wide metal
  CLOCK CHECK PASS

The commits after ``76dc283`` change the benches, the interface and the records, not the RTL or
the flow. The benches of the final commit passed the sign-off command's bench, coverage and mutants
groups in CI's own run on ``83c5bfa`` (``make ci``, "ci: 7 passed, 0 failed"), where the mutants
were caught 28 of 30 and 16 of 20 in control logic, survivor 96 among the caught.
``make handoff``, ``make pad-list`` and ``make spare-list`` were run on the same layout and passed,
and the pad and spare lists came out unchanged.
