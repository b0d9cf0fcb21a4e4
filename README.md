# Hoddesdonite-BRG

Hoddesdonite-BRG is a UAS-to-SAS bridge chip in IHP SG13G2. It sits between a USB 3 device
controller's 16-bit slave FIFO and a SAS link-layer device whose wide port reaches eight drives,
translates UAS tags to per-target SAS tags, and moves one 32-bit word per core cycle in each
direction at a 120 MHz core clock. The chip is one flat level, `brg`: `brg_chip` holds the 89-pad
ring and instantiates `brg_core`, which holds 11 SRAMs.

![Routed layout of release 2.3](runs/brg_routed.png)

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. They come from
the whole `make signoff SIGNOFF_ARGS=--record` of release 2.3 at `d8eb548`, in a clean clone
with the lock beside it, whose `build/` held a copy of the flow's stages built from the same
sources in the working tree, so no stage ran again (`runs/signoff.rst`, section Release 2.3:
whole sign-off).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Read stream payload at the USB port | at least 185 MB/s | 193.8 MB/s | `make signoff` (bench), `d8eb548` |
| Write stream payload at the USB port | at least 185 MB/s | 192.7 MB/s | `make signoff` (bench), `d8eb548` |
| XFER_RDY to Write Ready, free pipes | at most 9 core cycles | 6 cycles (138.8 ns pin to pin) | `make signoff` (bench), `d8eb548` |
| Setup and hold, every mode and corner | slack at least 0 | setup +0.580 ns (func and bist, slow: an SRAM read into its flop), hold +0.072 ns (fast, a data pad's output) | `make signoff`, `d8eb548` |
| Core clock insertion from the pad | at most 3.5 ns | 2.421 ns (slow, extracted) | `make signoff` (`check-clock`), `d8eb548` |
| Core clock trunk width | at least twice minimum | **missed**: 2 of 4,215 segments, minimum-width router patches that alone join two wide Metal5 wires at one corner of `clknet_0_clock_tap_cd` | `make signoff` (`check-clock`), `d8eb548` |
| Static IR drop, 1.25 times workload power | 2% per rail | VDD 0.247% (2.96 mV), VSS 0.220% (2.64 mV) | `make signoff` (`check-ir`), `d8eb548` |
| Supply EM, 1.25 times workload power | under 60% of the LEF's DC limits | worst 35.7% of the derated limit (VSS, Metal1); vias 5.7%, pads 6.1% | `make signoff` (`check-em`), `d8eb548` |
| Memory BIST on the final netlist | passes on every SRAM | passes; a stuck SRAM bit is caught | `make signoff` (`check-bist`, gatesim), `d8eb548` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 10,178 registers, 1,408 cycles | `make signoff` (`check-scan`), `d8eb548` |
| Control outputs known after reset, four states | none unknown | 9 outputs known | `make signoff` (`check-xreset`), `d8eb548` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 | `make signoff`, `d8eb548` |
| Cells after synthesis | at most 62,000 (twice the estimate of about 31,000 placed) | 49,337 by sign-off's count; 989 spare cells and 146,900 decaps placed beside them | `make signoff`, `d8eb548` |
| Die area | at most 8,341,000 um2 | 8,340,544 um2 (2,888 um square, fixed) | `make signoff`, `d8eb548` |
| Placed utilization | 52% at the floorplan | 52.0% at the floorplan, 54.6% placed; spares 0.31% beside it | `make signoff` (`check-floorplan`), `d8eb548` |
| KLayout DRC and LVS with seal ring and fill | none | DRC (every rule, the extra rules included) and LVS pass; 1,016 Pad.fR markers where the kit's bond pad meets its I/O cell left out by sign-off | `make signoff`, `d8eb548` |
| Data pads' load within their tables | 10 pF board load | **missed**: 10.29 pF against tables that end at 10 pF | `make signoff`, `d8eb548` |
| Decap budget (specification, section Decoupling) | 9.74 nF | **short**: 4.57 nF inserted (estimate), all the free rows hold | decap stage, `d8eb548` |

The size is larger than the plan's estimate because the six crossing FIFOs keep their words in
flip-flops (about 14,000 cells) and the per-slot tables do too; the specification's sections Units
and Sizes and margins give the figures.

## Status and release 2.3

Release 2.3 mends a fault left open in 2.2 (`runs/release_2_3.rst`). A single bit error in h0's
frame-type byte turns a DATA frame into an unknown type or an XFER_RDY, and such a frame kept the
data-in slot that its grant had reserved, so the read waited for its abort, or a target in nexus
recovery never left it. A frame of unknown type, or an XFER_RDY, now takes its target's slot and
returns it when its tag is that of the target's issued read, or when the target is in recovery
(*Hoddesdonite-BRG interface*, section Discards, with the two cases it leaves). The `errors` run
and the `ssp_rx` unit bench have cases that fail on 2.2's RTL and pass now, and the `tag_xlate`
unit bench checks the candidate and tag that `ssp_rx` compares.

Release 2.2 mended five faults that top-level runs of 2.1's RTL showed at the pins
(`runs/release_2_2.rst`): a data-out word stranded in pipe 3, a data-out pktend ahead of its
Write Ready IU, the slot of a DATA frame discarded for its descriptor or header, a TASK frame ahead
of its COMMAND frame, and the assertion `a_cam_in_time`. SAS_START (CONTROL bit 3, from release
2.1) is part of `rtl/`.

Release 2.3 is a new layout from synthesis on the fixed outline, pad ring, macro placement and
grid, with every spare group free. The 2.1 ECO (`eco/`, `flow/sas_start_eco.tcl`,
`flow/picture_eco.tcl`, `signoff/brg_2_1.toml`), the 1.1 supply straps (`flow/supply_straps.tcl`,
`signoff/brg_1_1.toml`) and the base-layer comparison (`scripts/base_layers.py`) stay in the tree,
outside the build and CI. They run at `a35581b`, where `make release-2.1`, `make release-1.1`,
`make release-1.0` and `make signoff-1.1` build and check those releases.

Release 2.3's whole `make signoff SIGNOFF_ARGS=--record` ended SIGNOFF OPEN with 28 checks
passed, equiv, rtl, bench, gatesim, mutants, DRC with every rule and LVS among them, and only
`electrical` open on the listed data pads. Of the project's checks on the layout, every one passed
except the core clock trunk width, so `make signoff` failed on `check-clock`. Two minimum-width
pieces that the router drew at one corner of the shared tree net `clknet_0_clock_tap_cd` are the
only metal that joins its wide Metal5 wires there, since those wires stop 0.08 um apart
(`runs/release_2_3.rst`, section Clock trunk). That corner is a narrow neck in the trunk, and it
stands open until a routed ECO widens it and the whole sign-off runs again. The commits after
`d8eb548` change unit benches, documents and records only. `make handoff` was rebuilt from the
same layout and passed. `signoff run signoff/brg.toml --release` has not been run on release 2.3.

**The chip is not signed off**, since the data pads' row of `signoff/pending` stands, and the
clock trunk misses the specification's width at one corner.

The rows of `signoff/pending` that stand are the data pads, under the name of each release's
configuration (2.3 as `brg`, 1.1 and 2.1), and the decap budget.

- The 16 `usb_dq_io` pads carry 10.29 pF, the specification's 10 pF board load plus the pad's own
  input, and every bidirectional pad of the kit has delay tables that end at 10 pF. The 16 mA
  pad is the one with the smallest load that meets the 5.0 ns output budget
  (`runs/data_pads.rst`). This is a conflict between the specification and the kit.
- The decap budget: the core needs 9.74 nF by the specification's derivation and the free rows
  hold 4.57 nF. Dynamic drop is not simulated, so the droop that the inserted decaps give is
  not known.

Closed:

- the specification, interface, microarchitecture, review and integration documents (`doc/`),
  the protocol models (`make model`, outside CI), the full RTL at 48 slots and its benches,
  including every reset at its minimum length from a random start and swept over each cycle of a
  word's crossing, and an exact reference model during a target's recovery;
- scan, clock trees, routing, fill, seal ring and GDS; routed timing in the flow reads what
  sign-off reads, so no pin is delayed by hand (`runs/flow_signoff_timing.rst`), and the worst paths of each group have their
  causes recorded (`runs/worst_paths.rst`);
- `make signoff` on the release commit, with every project check but the clock trunk's width;
- every core supply pad strapped to the core ring by the power stage;
- the spare groups and decaps, and the decap budget's derivation (`runs/release_2_0.rst`);
- the hand-off views (`make handoff`), the pad list (`doc/pad_list.rst`) and the spare list
  (`doc/spare_cells.rst`), both generated and held to the layout, and the IR and EM reports at
  1.25 times the workload's power (`make power-reports`, `runs/ir_em.rst`);
- SAS_START (release 2.1, `runs/release_2_1.rst`), the five faults of release 2.2
  (`runs/release_2_2.rst`), and the damaged frame type of release 2.3 (`runs/release_2_3.rst`).

Open beside the pending rows:

- The core clock trunk's width at one corner of `clknet_0_clock_tap_cd` (above).
- `signoff run --release` has not run on releases 2.1 to 2.3.

Weaknesses that are known and listed in the run records:

- The top-level case for the stranded half word reaches it only in a window of about 10 ns of
  its sweep (`runs/release_2_2.rst`).
- An XFER_RDY or RESPONSE whose type byte turns into 01h still takes a slot like a DATA frame, and
  a DATA frame whose type and tag are both damaged takes none. At the top level every damaged
  type has a bad CRC, so a slot taken by an XFER_RDY with a good CRC is checked only in the unit
  bench (`runs/release_2_3.rst`). The `tag_xlate` unit bench's candidate monitor does not meet a
  read's RESPONSE that arrives between its ABORT TASK's decision and the TASK frame.
- The unit case of `a_cam_in_time` saw only the RESPONSE-first side of a repeated decision, and
  `abort_issuing` saw only the outcome in which the COMMAND frame goes first.
- The bench's RTL runs took 77 s in sign-off, against a 40 s note.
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
- `make gds` builds the GDS alone, in about 25 minutes from synthesis on 8 threads.
- `make signoff` rebuilds the flow to the routed, filled GDS, runs the whole
  `signoff run signoff/brg.toml` into `build/signoff/brg` (hours, most of it DRC), then the
  project's checks on the layout and that run's reports: the floorplan and scan targets with the
  spare groups, scan shift, the four-state reset check, core clock insertion and trunk width,
  supply EM and IR at 1.25 times the workload's power, MBIST with a stuck SRAM bit, the routed ECO
  stage on a spare group whose inputs all hang on one tie (`check-eco-spares`) and with a new
  buffer on a decap (`check-eco-decaps`), and the equivalence proof with its fault. It fails if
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
