Release 2.2: five RTL faults mended, new layout
===============================================

Top-level runs of release 2.1's RTL, with a controller, link-layer device and drives that keep to
*Hoddesdonite-BRG interface*, showed five faults at the pins. Release 2.2 mends them in the RTL,
adds a test for each to the benches, and is laid out again from synthesis. SAS_START, which 2.1
made from spare cells, is now part of ``rtl/``.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Fault
     - Cause
     - Mend
     - Test that failed before it
   * - A data-out word split between two reads stays in pipe 3, and the write hangs
     - ``usb_port`` decided each read of pipes 0 and 3 bus word by bus word from the FIFO's room,
       and a turn ended as soon as room or work dropped, so a stop could fall between the halves
       of a word
     - Words are started only with room for both halves, and a lower half is read at the next
       edge that the flag allows, whatever the room, the turn or a flush request
     - ``+test=tags`` (its ``dout_split`` case); ``usb_cdc`` unit bench
   * - The data-out pktend reaches the controller before the bound write's Write Ready IU
     - The pktend was strobed on the flush request, whatever status words were still on their
       way to pipe 1
     - The pktend waits until the first word of a Write Ready IU has been written to pipe 1
       since the last pktend
     - ``+test=order`` (its ``dout_pktend`` case); ``usb_cdc`` unit bench
   * - A granted DATA frame discarded for its header never gives back its data-in slot
     - ``ssp_rx`` claimed the reserved slot at h5 only for a frame that had passed every check
     - Every DATA frame that reaches h5 takes the slot of its descriptor's target and is offered
       with ``fr_ok`` = 0, which returns it
     - ``+test=errors`` (its ``din_discard`` case); ``ssp_rx`` unit bench
   * - ABORT TASK of a command being issued sends the TASK frame ahead of the COMMAND frame
     - A parked command is ``ST_ISSUED`` while its COMMAND frame waits for the port, and the TASK
       frame's load won over the reservation
     - The reservation of a parked command goes ahead of a TASK frame. A parked COMMAND frame is
       also no longer loaded in an abort-all cycle
     - ``+test=aborts`` (its ``abort_issuing`` case); ``tag_xlate`` unit bench
   * - ``a_cam_in_time`` fires on a legal abort
     - The assertion asked for the CAM's one-cycle hit pulse in every cycle of a decision that
       may repeat
     - It checks the first cycle of ``CE_DECIDE``
     - ``tag_xlate`` unit bench, ``+test=requests_meet``

The bench may have twelve runs, so each new top-level case runs first in an existing run, and the
run's own traffic follows once the bench has drained: ``din_discard`` in ``errors``,
``abort_issuing`` in ``aborts``, ``dout_pktend`` in ``order`` and ``dout_split`` in ``tags``.

On the RTL of release 2.1 with the benches of 2.2 (Verilator, with ``rtl/`` of ``07da3e7``;
``errors``, ``aborts`` and ``order`` in a worktree of ``b53af18``, ``tags`` in one of
``8ad4fdb``)::

  errors   BENCH FAIL 168523.3 ns: cmd#2 tag 0102 t7 op 28 len 4096: no further GRANT(7) after a
           DATA frame discarded for another target's address in h1 (0 unused grants, 5 frames wait)
  aborts   BENCH FAIL 101899.7 ns: target 4: ABORT TASK for SAS tag 1, which is not open
  order    BENCH FAIL 72113.5 ns: pktend on pipe 3 before the bound write's Write Ready IU was
           pushed into pipe 1
  tags     BENCH FAIL 586036.3 ns: cmd#81 tag 0151 t7 op 2a len 84 hangs: the drive took 20 bytes,
           1 bus words left in pipe 3

The unit benches on the same sources (``make unit``) fail 5 of 31, all on the new cases::

  ssp_rx      ERROR 505895000: frame kind 1 target 7 ok 1 slot 1/0, expected kind 1 target 7 ok 0 slot 1/0
  usb_cdc     ERROR 24085000: data-out pktend ahead of its Write Ready
              ERROR 51345000: pipe 0 left between the halves of a word
  tag_xlate   FAIL at cycle 6712: COMMAND frame before its TASK frame, at 2 and 1
              FAIL at cycle 10098: no COMMAND frame after the reset, offset 6
  tag_xlate +test=requests_meet
              %Error: tag_xlate.sv:1755: Assertion failed in tag_xlate_tb.dut.a_cam_in_time

The two ``usb_cdc`` runs (the second with random start state) fail the same way.

With the mends, all 12 top-level runs pass in Verilator and in the four-state simulator, and
``make unit`` passes 31 of 31.

What the tests leave open
-------------------------

- ``dout_split`` reaches the stranded half word only in a narrow window: a 17-word tail pushed
  994 to 1,004 ns after the first window, inside a sweep of 960 to 1,080 ns in 2 ns steps. Each
  write asks for 16 bytes, then one 32-bit word, then the rest, so that ``uas_rx`` takes exactly
  one FIFO word as the port stops on room. A change of latency in the bridge or the drive model
  could move the window out of the sweep, and the run would then pass on a faulty port without
  a sign. It covers the room stop on pipe 3. Pipe 0, a stop at a turn's end and words that arrive
  one bus word at a time are covered by the ``usb_cdc`` unit bench alone.
- A bit error in h0's frame-type byte is not mended here (release 2.3 mends it, see *Release 2.3:
  a DATA frame with a damaged type gives its slot back*). The frame's type is then unknown or reads as
  another kind, and the bridge cannot tell a damaged DATA frame from a damaged XFER_RDY or
  RESPONSE. A slot taken for a frame that is not DATA would leave the device with one grant more
  than the bridge has slots for, and a later DATA frame could then be dropped without a trace,
  which is worse than a read that waits for its abort. The slot returns at the CLEAR after the
  read's RESPONSE or its abort's.
- The unit case for ``a_cam_in_time`` counts its offsets from the RESPONSE's hand-over to
  ``tag_xlate``, not from its CRC word at the pins. At the offsets that repeat the decision both
  the old and the mended RTL took the RESPONSE first, so the abort-first side of a repeated
  decision is not exercised.
- ``abort_issuing`` saw only the outcome in which the COMMAND frame goes first, which is the one
  the mend gives, so its check of a command freed as never issued has not run.

Layout
------

The mends add four flip-flops to ``usb_port`` and change logic in two more units, so release 2.2
is a new run from synthesis rather than a metal-only change. The outline,
pad ring, macro placement and power grid are fixed by the floorplan settings and came out as
before. The spare groups are free again, and the SAS_START flip-flop is on a scan chain like every
other. The scripts and patches of the 2.1 ECO (``eco/``, ``flow/sas_start_eco.tcl``,
``flow/picture_eco.tcl``, ``signoff/brg_2_1.toml``), of the 1.1 supply straps
(``flow/supply_straps.tcl``, ``signoff/brg_1_1.toml``) and the base-layer comparison
(``scripts/base_layers.py``) stay in the tree, outside the build and CI, and run at ``a35581b``.

The flow ran from synthesis to the filled GDS in about 20 minutes on 8 threads (the working tree
of ``cf81e40``, whose RTL, flow and constraints ``7cfd075`` keeps; ``make gds``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.0
   * - Cells after synthesis (sign-off's count)
     - 49,170
     - 49,473
   * - Utilization at the floorplan, placed
     - 51.9%, 54.5%
     - 51.9%, 54.5%
   * - Global route overflow
     - 24 tracks on 21 gcell edges, cleared by detailed route
     - 14 tracks on 11 gcell edges, cleared by detailed route
   * - Router's own DRC markers
     - 1, the strap piece in ``u_pad_vdd_west_1``'s abstract
     - 1, the same
   * - Sign-off: worst setup in func mode
     - +0.897 ns
     - +0.860 ns
   * - Decaps
     - 147,578 (4.59 nF)
     - 147,975 (4.60 nF)
   * - Scan registers in 8 chains, spare registers out of them
     - 10,137, 86
     - not recorded, 86
   * - Sign-off: worst setup, worst hold
     - +0.311 ns (shift, reset recovery), +0.034 ns (fast, a data pad)
     - +0.230 ns (shift), +0.057 ns (fast)
   * - Workload power
     - 152.17 mW
     - 151.24 mW
   * - Core clock insertion, worst
     - 2.042 ns
     - 2.097 ns (2.1)
   * - IR at 1.25 times the workload's power, VDD and VSS
     - 0.236%, 0.229%
     - 0.272%, 0.216%
   * - Worst supply EM of the derated limit
     - 38.1% (VSS, Metal1)
     - 44.0%

The whole sign-off of ``7cfd075`` ended SIGNOFF OPEN on the data pads alone, and every project
check passed (*Sign-off runs*, section Release 2.2: whole sign-off).
