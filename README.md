# Hoddesdonite-BRG

Hoddesdonite-BRG is a UAS-to-SAS bridge chip in IHP SG13G2. It sits between a USB 3 device
controller's 16-bit slave FIFO and a SAS link-layer device whose wide port reaches eight drives,
translates UAS tags to per-target SAS tags, and moves one 32-bit word per core cycle in each
direction at a 120 MHz core clock. The chip is one flat level, `brg`: `brg_chip` holds the 89-pad
ring and instantiates `brg_core`, which holds 11 SRAMs.

![Routed layout of release 2.5](runs/brg_routed.png)

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. They come from
the whole `make signoff SIGNOFF_ARGS=--record` of release 2.5 at `519ab2f`, in a clean clone
with the lock beside it, whose `build/` held a copy of the flow's stages built from the same
sources in the working tree, so no stage ran again (`runs/signoff.rst`, section Release 2.5:
whole sign-off).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Read stream payload at the USB port | at least 185 MB/s | 193.8 MB/s | `make signoff` (bench), `519ab2f` |
| Write stream payload at the USB port | at least 185 MB/s | 192.7 MB/s | `make signoff` (bench), `519ab2f` |
| XFER_RDY to Write Ready, free pipes | at most 9 core cycles | 6 cycles (138.8 ns pin to pin) | `make signoff` (bench), `519ab2f` |
| Setup and hold, every mode and corner | slack at least 0 | setup +0.126 ns (shift, slow: reset recovery from `rst_n_i`; func +0.768 ns, an SRAM read into its flop), hold +0.057 ns (fast, a USB data output to its pad) | `make signoff`, `519ab2f` |
| Core clock insertion from the pad | at most 3.5 ns | 2.153 ns (slow, extracted) | `make signoff` (`check-clock`), `519ab2f` |
| Core clock trunk width | at least twice minimum | every one of 4,610 segments, after the trunk stage covered 21 narrow router pieces | `make signoff` (`check-clock`), `519ab2f` |
| Static IR drop, 1.25 times workload power | 2% per rail | VDD 0.244% (2.93 mV), VSS 0.220% (2.64 mV) | `make signoff` (`check-ir`), `519ab2f` |
| Supply EM, 1.25 times workload power | under 60% of the LEF's DC limits | worst 37.3% of the derated limit (VSS, Metal1); vias 4.7%, pads 6.0% | `make signoff` (`check-em`), `519ab2f` |
| Memory BIST on the final netlist | passes on every SRAM | passes; a stuck SRAM bit is caught | `make signoff` (`check-bist`, gatesim), `519ab2f` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 10,194 registers, 1,408 cycles | `make signoff` (`check-scan`), `519ab2f` |
| Control outputs known after reset, four states | none unknown | 9 outputs known | `make signoff` (`check-xreset`), `519ab2f` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 16 of 20 | `make signoff`, `519ab2f`; `make ci`, `519ab2f` |
| Cells after synthesis | at most 62,000 (twice the estimate of about 31,000 placed) | 49,358 by sign-off's count; 989 spare cells and 147,695 decaps placed beside them | `make signoff`, `519ab2f` |
| Die area | at most 8,341,000 um2 | 8,340,544 um2 (2,888 um square, fixed) | `make signoff`, `519ab2f` |
| Placed utilization | 52% at the floorplan | 52.0% at the floorplan, 54.6% placed; spares 0.31% beside it | `make signoff` (`check-floorplan`), `519ab2f` |
| KLayout DRC and LVS with seal ring and fill | none | DRC (every rule, the extra rules included) and LVS pass; 1,016 Pad.fR markers where the kit's bond pad meets its I/O cell left out by sign-off; TM2.bR, which sign-off does not report between two wide lines, none (`check-tm2-spacing`) | `make signoff`, `519ab2f` |
| Data pads' load within their tables | 10 pF board load | **missed**: 10.29 pF against tables that end at 10 pF | `make signoff`, `519ab2f` |
| Decap budget (specification, section Decoupling) | 9.74 nF | **short**: 4.62 nF inserted (estimate), all the free rows hold | decap stage, `519ab2f` |

The size is larger than the plan's estimate because the six crossing FIFOs keep their words in
flip-flops (about 14,000 cells) and the per-slot tables do too; the specification's sections Units
and Sizes and margins give the figures.

## Status and release 2.5

Release 2.5 mends the two TM2.bR markers that a run of release 2.4 (`a84e1a7`) found and the
sign-off's DRC had passed (`runs/release_2_5.rst`), `brg:drc:rule/TM2.bR` at (1443.84, 339.82)
and (1443.84, 2548.10). The core ring's VDD and VSS lines, 10 um wide, lay 3 um apart on
TopMetal2 along its north and south sides, where the kit asks 5 um beside a line wider than 5 um
over a run of more than 50 um. They now stand 5 um apart (*Hoddesdonite-BRG specification*,
section Power grid). A new project check, `check-tm2-spacing` in `make signoff`, reads the rule as
written; neither the sign-off's DRC nor the kit's deck reports two wide lines or a notch in a wide
line. It finds the two markers on a GDS of the old grid and none on the new layout.

The grid changed, so release 2.5 is a new layout from synthesis on the fixed outline, pad ring and
macro placement; the RTL is release 2.4's. Its first routed run failed sign-off's hold, removal
and shift-mode recovery, through two faults of the routed ECO: its repairs moved a clock trunk
buffer, whose net was then routed round the new cells' congestion, and no repair saw the reset
paths from `rst_n_i` that only shift mode times. The ECO now holds the clock cells and the clock
wires that its edits leave alone, and repairs setup in shift mode.

Release 2.4 mended a grant that the device kept after a discarded frame gave its slot back
(`runs/release_2_4.rst`), release 2.3 a DATA frame whose type byte a bit error had changed
(`runs/release_2_3.rst`), and release 2.2 five faults that top-level runs of 2.1's RTL showed at
the pins (`runs/release_2_2.rst`). SAS_START (CONTROL bit 3, from release 2.1) is part of `rtl/`.
The trunk stage of release 2.4 covers each narrow piece that the router leaves on the core clock
trunk with metal of the trunk's width. The 2.1 ECO (`eco/`, `flow/sas_start_eco.tcl`,
`flow/picture_eco.tcl`, `signoff/brg_2_1.toml`), the 1.1 supply straps
(`flow/supply_straps.tcl`, `signoff/brg_1_1.toml`) and the base-layer comparison
(`scripts/base_layers.py`) stay in the tree, outside the build and CI. They run at `a35581b`, where
`make release-2.1`, `make release-1.1`, `make release-1.0` and `make signoff-1.1` build and check
those releases.

Release 2.5's whole `make signoff SIGNOFF_ARGS=--record`, in a clean clone of `519ab2f`, ended
SIGNOFF OPEN with 28 checks passed, equiv, rtl, bench, gatesim, mutants, DRC with every rule and
LVS among them, and only `electrical` open on the listed data pads. Every project check on the
layout passed, `check-tm2-spacing` and the core clock trunk's width among them (`runs/signoff.rst`,
section Release 2.5: whole sign-off). `make ci` on `519ab2f` passed, and `make handoff` was
rebuilt from the same layout and passed. The commits after `519ab2f` change the records and, in
`fd0d410`, the routed ECO's release of `dont_touch`; rerun from the ECO, that commit gave a
byte-identical `final.def` and `final.v`, and the same `final.gds`.
`signoff run signoff/brg.toml --release` has not been run on release 2.5.

**The chip is not signed off**, since the data pads' row of `signoff/pending` stands.

The rows of `signoff/pending` that stand are the data pads, under the name of each release's
configuration (2.5 as `brg`, 1.1 and 2.1), and the decap budget.

- The 16 `usb_dq_io` pads carry 10.29 pF, the specification's 10 pF board load plus the pad's own
  input, and every bidirectional pad of the kit has delay tables that end at 10 pF. The 16 mA
  pad is the one with the smallest load that meets the 5.0 ns output budget
  (`runs/data_pads.rst`). This is a conflict between the specification and the kit.
- The decap budget: the core needs 9.74 nF by the specification's derivation and the free rows
  hold 4.62 nF. Dynamic drop is not simulated, so the droop that the inserted decaps give is
  not known.

Closed:

- the specification, interface, microarchitecture, review and integration documents (`doc/`),
  the protocol models (`make model`, outside CI), the full RTL at 48 slots and its benches,
  including every reset at its minimum length from a random start and swept over each cycle of a
  word's crossing, and an exact reference model during a target's recovery;
- scan, clock trees, routing, fill, seal ring and GDS; routed timing in the flow reads what
  sign-off reads, so no pin is delayed by hand (`runs/flow_signoff_timing.rst`), and the worst paths of each group have their
  causes recorded (`runs/worst_paths.rst`);
- `make signoff` on the release's layout, with every project check;
- every core supply pad strapped to the core ring by the power stage;
- the spare groups and decaps, and the decap budget's derivation (`runs/release_2_0.rst`);
- the hand-off views (`make handoff`), the pad list (`doc/pad_list.rst`) and the spare list
  (`doc/spare_cells.rst`), both generated and held to the layout, and the IR and EM reports at
  1.25 times the workload's power (`make power-reports`, `runs/ir_em.rst`);
- SAS_START (release 2.1, `runs/release_2_1.rst`), the five faults of release 2.2
  (`runs/release_2_2.rst`), the damaged frame type of release 2.3 (`runs/release_2_3.rst`), and
  the grant kept after a slot came back, with the clock trunk's width and the decap, of release
  2.4 (`runs/release_2_4.rst`);
- the TM2.bR markers of the core ring, `brg:drc:rule/TM2.bR` at (1443.84, 339.82) and
  (1443.84, 2548.10): the ring's lines stand 5 um apart, and `check-tm2-spacing` finds no
  TopMetal2 space under 5 um beside a wide line on release 2.5's layout (`runs/release_2_5.rst`).

Open beside the pending rows:

- `signoff run --release` has not run on releases 2.1 to 2.5.

Weaknesses that are known and listed in the run records:

- The top-level case for the stranded half word reaches it only in a window of about 10 ns of
  its sweep (`runs/release_2_2.rst`).
- An XFER_RDY or RESPONSE whose type byte turns into 01h still takes a slot like a DATA frame, and
  a DATA frame whose type and tag are both damaged takes none. At the top level every damaged
  type has a bad CRC, so a slot taken by an XFER_RDY with a good CRC is checked only in the unit
  bench (`runs/release_2_3.rst`). The `tag_xlate` unit bench's candidate monitor does not meet a
  read's RESPONSE that arrives between its ABORT TASK's decision and the TASK frame.
- The grant ledgers of the top-level bench and the `tag_xlate` unit bench decide which frames take
  a slot by their own reading of Discards. The top-level ledger is on only in its two cases, one
  seed each, and each case's set-up rests on today's grant order (`runs/release_2_4.rst`).
- The unit case of `a_cam_in_time` saw only the RESPONSE-first side of a repeated decision, and
  `abort_issuing` saw only the outcome in which the COMMAND frame goes first.
- The bench's RTL runs took 61 s in release 2.5's sign-off, against a 40 s note.
- The tree stage plans each bank's clock about 0.35 ns earlier than the routed wires give it, so
  the banks still come after their read flops (measured on release 2.0's layout, not again).
- The record probe runs once near the end of three runs, and the bench holds `test_mode_i` high
  for its first 0.2 ns so that a random start state meets an asynchronous reset.
- The router's own check leaves one marker, a strap piece of `u_pad_vdd_west_1` that runs
  0.78 um into the pad's abstract, which sign-off's routing check and DRC pass.
- The decap stage ranks its regions by a drop map at default activity. The routed ECO's decap
  removal step is seen at work only in its planted case, where one buffer on a decap also left the
  repairs' later cells unlegalized, and the ECO cases' net check joins shapes by their boxes and
  judges no spacing.
- The worst supply wire's EM figure rests on a grid model that takes each decap's pin shapes for
  a jumper along the rail. Solved once without the decaps on release 2.0's layout it read 21.7%
  against 44.0% (`runs/ir_em.rst`).
- `check-tm2-spacing` is the project's own reading of TM2.bR; where it parts from the kit's deck
  (two wide lines, a notch in a wide line) no other check stands behind it, and it runs only in
  `make signoff`, since CI builds no GDS. The kit's other recommended rules are not checked by the
  project (`runs/release_2_5.rst`).
- The routed ECO's shift-mode setup repair left +0.033 ns by the flow's timing (+0.126 ns in
  sign-off), and the flow does not stop on a negative shift setup. Its hold repair inserts 86
  buffers that leave the worst end where it was, and its delay cells then close it.
- `make signoff-1.1` has never run as a whole (review row S6).
- Simultaneous switching, IOVDD and IOVSS drop and EM, and dynamic drop were not analysed
  (`doc/integration.rst`, section Supplies).

## Required tools

The `signoff` command (the project's sign-off), the tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, Verilator, KLayout and the IHP
SG13G2 kit under `$PDK_ROOT`. `make model` also needs Debian's `rumur`. `.ci/run` installs what
CI needs.

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the unit benches, `signoff run signoff/brg.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement, the floorplan and scan check, the flow's bad-input cases, the
equivalence check of the placed netlist against the RTL, and `signoff run --early` on the placed
design.

Other targets:

- `make` rebuilds every result from the committed files into `build/`: the benches, the routed,
  filled GDS and its picture in `build/brg`, and the equivalence proof.
- `make gds` builds the GDS alone, from synthesis on 8 threads: 11 minutes for release 2.5's first
  run on an otherwise idle machine, 25 to 35 minutes for earlier releases on a loaded one.
- `make signoff` rebuilds the flow to the routed, filled GDS, runs the whole
  `signoff run signoff/brg.toml` into `build/signoff/brg` (hours, most of it DRC), then the
  project's checks on the layout and that run's reports: the floorplan and scan targets with the
  spare groups, scan shift, the four-state reset check, core clock insertion and trunk width,
  supply EM and IR at 1.25 times the workload's power, MBIST with a stuck SRAM bit, the routed ECO
  stage on a spare group whose inputs all hang on one tie (`check-eco-spares`) and with a new
  buffer on a decap (`check-eco-decaps`), the trunk stage on a narrow trunk piece crowded by
  another net (`check-trunk-stage`), TopMetal2's space beside wide lines (TM2.bR,
  `check-tm2-spacing`), and the equivalence proof with its fault. It fails if
  any of them fails. `SIGNOFF_ARGS=--record` records the figures.
- `make sim` runs the top-level bench in Verilator and in the four-state simulator, and
  `make unit` the unit benches.
- `make handoff` builds the hand-off views into `build/handoff` and reads each back, with the pad
  list and the spare list, which `make pad-list` and `make spare-list` copy into `doc/`;
  `make power-reports` adds the IR and EM reports after `make signoff`.
- `make ir-em-without-decaps` solves the grid once on a copy of the layout without its decaps.
- `make decap-capacitance` simulates the decap cells' capacitance for the decap budget.
- `make report-worst-paths` and `make report-timing-compare` write the timing records from a
  sign-off run.

Each check first rejects its bad inputs.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `tests/` | unit benches, bench and check inputs |
| `constraints/` | SDC by mode |
| `flow/` | one Tcl script per stage, settings by stage |
| `scripts/` | the project's own checks |
| `model/` | Murphi protocol models |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, microarchitecture, review, integration notes |
| `runs/` | run table and records |
| `eco/` | release 2.1's patches, design record and make rules, which run at `a35581b` |
| `tools/` | everything that names the team's tools |
