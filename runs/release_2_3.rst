Release 2.3: a DATA frame with a damaged type gives its slot back
=================================================================

Release 2.2 took the reserved data-in slot for every DATA frame that reached h5, whatever its
descriptor and header checks found, so that a discarded frame returns the grant the device spent
on it. A single bit error in h0's frame-type byte escaped that mend, since it turns a DATA frame
(01h) into an unknown type, or into an XFER_RDY (05h), and neither took a slot. Release 2.3 mends
it in ``ssp_rx`` and ``tag_xlate``, adds top-level and unit cases for it, and is laid out again
from synthesis.

Fault and mend
--------------

With a type byte of 03h or 05h and the CRC computed before the error, the frame was discarded and
counted in CRC_COUNT, but it kept no slot, so the slot stayed granted in ``rdy_sched`` while the
device had spent the grant. A read to a target that does not hold the data-in pipe then got no
further GRANT and waited for its abort. A target in nexus recovery with such a frame ahead of its
RESPONSE never left recovery.

We cannot tell a damaged DATA frame from a damaged XFER_RDY or RESPONSE by its type, but h4 is
intact after a single error in h0, and a read's DATA frames carry its SAS tag. ``tag_xlate`` now
reports, per target, whether an issued data-in candidate's COMMAND frame has gone out (live or
aborting) and the SAS tag of that frame (``din_cand_valid``, ``din_cand_tag``). ``ssp_rx``
compares h4 with it when h4 arrives. At h5 a frame of unknown type, or an XFER_RDY, takes the
target's reserved slot when the tags match, or, for a target without such a read, when the
target is in nexus recovery. An XFER_RDY that took a slot is marked bad, so every such frame is
offered with ``fr_ok`` = 0 and the slot is returned. The comparison is registered at h4, so the
claim term that stops the input gains no logic depth.

A frame taken this way that was not a DATA frame returns a grant that the device still holds: the
read's own RESPONSE with a damaged type, after which no DATA frame of that read follows, or a
frame in recovery, where every DATA frame is discarded. The CLEAR that ends the read (after its
abort) or the recovery drops the extra grant. An XFER_RDY of another command carries another tag
and takes no slot. Two cases are not covered, and the interface's section Discards names them: an
XFER_RDY or RESPONSE whose type turns into 01h takes a slot like any DATA frame, and a DATA frame
whose type and tag are both damaged takes none.

Tests
-----

``+test=errors`` begins with ``din_discard``, which now also sends the first DATA frame of a
1,024-byte read as a spoiled copy with its type byte turned into 03h, and another with 05h, the
CRC left as it was, and then a second recovery round whose first old DATA frame has type 05h. A
command held on SAS tag 0 of the same target gives each read tag 1, so a tag register still at
its reset value cannot match by chance. The ``ssp_rx`` unit bench sends each of the eight single
bit errors of 01h with the candidate's tag, with a good and with a bad CRC, and the cases that
must not take a slot: another tag in its low bit, another target's tag, a bit above the 5-bit
tag, a genuine XFER_RDY of another command, a RESPONSE with the candidate's tag, and a target with
neither a candidate nor a recovery.

On the RTL of ``04d9c4d`` with these benches (Verilator, and the same in the four-state
simulator)::

  errors   BENCH FAIL 368203.3 ns: cmd#7 tag 0107 t3 op 28 len 1024: no further GRANT(3) after a
           DATA frame discarded for a bit error that made its type 03h (0 unused grants, 2 frames wait)
  errors   BENCH FAIL 486023.3 ns: cmd#9 tag 0109 t2 op 28 len 1024: no further GRANT(2) after a
           DATA frame discarded for a bit error that made its type 05h (XFER_RDY) (0 unused
           grants, 2 frames wait)

The recovery round, run alone on the same RTL, since the run stops after the first failures::

  BENCH FAIL 380703.3 ns: target 3 in recovery got no grant after a DATA frame discarded for a
  bit error that made its type 05h; 2 frames wait, its RESPONSE among them

The ``ssp_rx`` unit bench, on 2.2's ``ssp_rx`` with the three inputs added and unused, failed all
19 cases that must take a slot, for example::

  ERROR 564758000: type 00 tag 0004 target 7: 0 slot claims, expected 1
  ERROR 690376000: frame kind 0 target 7 ok 1 slot 0/3, expected kind 0 target 7 ok 0 slot 1/0

Each case that must not take a slot failed on at least one of four planted variants of
``ssp_rx`` (tag ignored, only its low 5 bits compared, a stale tag matched, a RESPONSE taking a
slot). With the mend, all 12 top-level runs pass in Verilator and in the four-state simulator,
and ``make unit`` passes 31 of 31. The ``errors`` run grew by about 106 us of simulated time and
0.4 s of cpu time.

The ``tag_xlate`` unit bench checks ``din_cand_valid`` and ``din_cand_tag`` on every cycle
against a reference that opens a target's read when ssp_tx takes its COMMAND frame and closes it at
the RESPONSE that ends the read, or at a side reset. A directed case covers a no-data command and a
write (no candidate), a read's COMMAND frame held in front of ssp_tx, reads on two targets with SAS
tags 2 and 1, a waiting read that takes over through the parked-issue path with tag 3, an aborted
read that stays a candidate until its abort's Response IU, and a SAS-side reset. Ten planted faults
of ``tag_xlate`` (the tag taken from another register or stuck at 0, the flag not gated by the
COMMAND frame, dropped at the abort, late at the free, kept through a reset, an aborted read never
freed, the capture without its target or candidate match, and a write decoded as a read) each
failed the main run, for example::

  candidate of target 5 with SAS tag 2: valid 00100000, tag 1
  candidate of target 5 dropped while its read with tag 2 is open
  every candidate dropped at a reset of the SAS side, 01000100 seen

The main run of that bench now makes 1,313 checks, against 1,043 before.

What the tests leave open:

- At the top level every damaged frame has a bad CRC. That an XFER_RDY which took a slot is
  discarded with a good CRC is checked by the unit bench alone.
- The top-level cases use SAS tag 1 only. The ``tag_xlate`` unit bench follows the tag further
  (below), but a read's own RESPONSE that arrives between its ABORT TASK's decision and the TASK
  frame is not sent there, and its monitor would close that read too early.
- The two limits above have no test, since the bridge does not mend them.

Layout
------

The mend adds 41 flip-flops (a tag register per target in ``tag_xlate``, one flag in ``ssp_rx``)
and changes logic in both units, so release 2.3 is a new run from synthesis on the fixed outline,
pad ring, macro placement and grid, like 2.2. The flow ran from synthesis to the filled GDS in
about 15 minutes on 8 threads (``make gds`` in the working tree of ``c9e45fd``, whose RTL, flow
and constraints ``d8eb548`` keeps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.2
   * - Cells after synthesis (sign-off's count)
     - 49,337
     - 49,170
   * - Utilization at the floorplan, placed
     - 52.0%, 54.6%
     - 51.9%, 54.5%
   * - Global route overflow
     - 45 tracks on 42 gcell edges, cleared by detailed route
     - 24 tracks on 21 gcell edges, cleared by detailed route
   * - Router's own DRC markers
     - 1, the strap piece in ``u_pad_vdd_west_1``'s abstract
     - 1, the same
   * - Flow's worst setup after the routed ECO
     - +0.556 ns
     - +0.851 ns
   * - Decaps
     - 146,900 (4.57 nF)
     - 147,578 (4.59 nF)
   * - Scan registers in 8 chains, spare registers out of them
     - 10,178, 86
     - 10,137, 86
   * - Sign-off: worst setup, worst hold
     - +0.580 ns (func, an SRAM read into its flop), +0.072 ns (fast, a data pad)
     - +0.311 ns (shift, reset recovery), +0.034 ns (fast, a data pad)
   * - Workload power
     - 152.90 mW
     - 152.17 mW
   * - Core clock insertion, worst
     - 2.421 ns
     - 2.042 ns
   * - IR at 1.25 times the workload's power, VDD and VSS
     - 0.247%, 0.220%
     - 0.236%, 0.229%
   * - Worst supply EM of the derated limit
     - 35.7% (VSS, Metal1)
     - 38.1% (VSS, Metal1)

The whole sign-off of ``d8eb548`` ended SIGNOFF OPEN on the data pads alone (*Sign-off runs*,
section Release 2.3: whole sign-off). Every project check passed but one, the core clock trunk's
width.

Clock trunk
-----------

``check-clock`` found two segments of 4,215 on the trunk narrower than twice the layer's minimum,
both on the shared tree net ``clknet_0_clock_tap_cd``, which routes with the trunk rule::

  VIOLATION trunk: clknet_0_clock_tap_cd Metal5 (767.715 899.960) (767.915 900.640) width 0.200 um, at least 0.400 um
  VIOLATION trunk: clknet_0_clock_tap_cd Metal5 (767.715 899.960) (768.170 900.160) width 0.200 um, at least 0.400 um

We read the net's wire in the routed database. At (767.8, 900.1) a wide vertical Metal5 wire ends
at y = 900.34 and a wide horizontal one starts at x = 767.87 with its top edge at y = 900.26, so
the two stop 0.08 um apart. The detailed router joined them with the two pieces above, drawn at
the default width and outside the trunk rule, and they are the only metal at the corner. They are
there in the detailed route's database already, so the routed ECO did not make them. The check
counts a narrow piece only when it lies outside the net's wide metal, and these do, so the
failure is a real narrow neck in the trunk. Timing, DRC and the routing checks passed with it,
and everywhere else the trunk keeps the specification's width.

A routed ECO that redraws both pieces at the trunk rule's width, along their centre lines, would
fill the corner. We tried it on a copy of the final database as a probe. Two Metal5 paths with
the trunk rule from (767.815, 900.060), one to (767.815, 900.540) and one to (768.070, 900.060),
gave wide boxes from (767.615, 899.860) to (768.015, 900.740) and to (768.270, 900.260), and the
trunk check then passed, with the two pieces listed inside wide metal::

  trunk: 223 nets, 4217 segments, 1517 of them pin tapers, 4 inside wide metal
  CLOCK CHECK PASS

The probe is not part of this release, and neither DRC nor the router's own check ran on it. Any
metal change needs DRC with every rule and the other layout checks again, about two and a half
hours of sign-off, and this release had to land before such a run could end.
