# Hoddesdonite-BRG

Hoddesdonite-BRG is a UAS-to-SAS bridge chip in IHP SG13G2. It sits between a USB 3 device
controller's 16-bit slave FIFO and a SAS link-layer device whose wide port reaches eight drives,
translates UAS tags to per-target SAS tags, and moves one 32-bit word per core cycle in each
direction at a 120 MHz core clock. The chip is one flat level, `brg`: `brg_chip` holds the 89-pad
ring and instantiates `brg_core`, which holds 11 SRAMs.

![Routed layout of release 2.0](runs/brg_routed.png)

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. They come from
the whole `make signoff SIGNOFF_ARGS=--record` of release 2.0 (`ac952b1`) on a clean clone with
an empty `build/`, with the sign-off command and every project check, and the release run on the
same build (`runs/signoff.rst`, section Release 2.0: whole sign-off of ac952b1). The layout is
byte for byte that of `b7cdd9a`, whose runs gave the same figures. The RTL is frozen at `49fe846`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Read stream payload at the USB port | at least 185 MB/s | 193.8 MB/s | `make signoff` (bench), `ac952b1` |
| Write stream payload at the USB port | at least 185 MB/s | 192.7 MB/s | `make signoff` (bench), `ac952b1` |
| XFER_RDY to Write Ready, free pipes | at most 9 core cycles | 6 cycles (148.8 ns pin to pin) | `make signoff` (bench), `ac952b1` |
| Setup and hold, every mode and corner | slack at least 0 | setup +0.230 ns (shift, reset recovery; func +0.860), hold +0.057 ns (fast) | `make signoff`, `ac952b1` |
| Core clock insertion from the pad | at most 3.5 ns | 2.096 ns (slow, extracted) | `make signoff` (`check-clock`), `ac952b1` |
| Core clock trunk width | at least twice minimum | none narrow: 3,835 segments, 4 router patches inside wide metal | `make signoff` (`check-clock`), `ac952b1` |
| Static IR drop, 1.25 times workload power | 2% per rail | VDD 0.272% (3.26 mV), VSS 0.216% (2.60 mV) | `make signoff` (`check-ir`), `ac952b1` |
| Supply EM, 1.25 times workload power | under 60% of the LEF's DC limits | worst 44.0% of the derated limit (VSS, Metal1); vias 4.5%, pads 5.8% | `make signoff` (`check-em`), `ac952b1` |
| Memory BIST on the final netlist | passes on every SRAM | passes; a stuck SRAM bit is caught | `make signoff` (`check-bist`, gatesim), `ac952b1` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 1,404 cycles | `make signoff` (`check-scan`), `ac952b1` |
| Control outputs known after reset, four states | none unknown | 9 outputs known | `make signoff` (`check-xreset`), `ac952b1` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 | `make signoff`, `ac952b1` |
| Cells after synthesis | at most 62,000 (twice the estimate of about 31,000 placed) | 49,473 by sign-off's count at 48 slots; 67,582 placed, 989 of them spare cells, besides 147,975 decaps | `make signoff`, `ac952b1` |
| Die area | at most 8,341,000 um2 | 8,340,544 um2 (2,888 um square, fixed) | `make signoff`, `ac952b1` |
| Placed utilization | 52% at the floorplan | 51.9% at the floorplan, 54.5% placed; spares 0.31%, decaps 37.5%, fillers 4.3% beside it | `make signoff` (`check-floorplan`), `ac952b1` |
| KLayout DRC and LVS with seal ring and fill | none | DRC (every rule, the extra rules included) and LVS pass; 1,016 Pad.fR markers where the kit's bond pad meets its I/O cell left out by sign-off | `make signoff`, `ac952b1` |
| Data pads' load within their tables | 10 pF board load | **missed**: 10.29 pF against tables that end at 10 pF | `make signoff`, `ac952b1` |
| Decap budget (specification, section Decoupling) | 9.74 nF | **short**: 4.60 nF inserted (estimate), all the free rows hold | decap stage, `ac952b1` |

The size is larger than the plan's estimate because the six crossing FIFOs keep their words in
flip-flops (about 14,000 cells) and the per-slot tables do too; the specification's sections Units
and Sizes and margins give the figures.

## Status and release 2.0

Release 2.0 is a new set of base layers built from the frozen netlist, on the outline, pad ring,
macro placement and floorplan of release 1.0. It adds to release 1.1 (`84bd221`):

- 43 groups of spare cells on a 250 um grid, 731 spare cells and 258 tie cells, fixed before
  global placement and named `spare_<group>_<kind>_<n>`; each group has two scan flip-flops with
  reset, a clock gate, two each of NAND2, NOR2, inverter and buffer, one each of MUX2, XOR2,
  AOI21 and OAI21, and a spare tie-high and tie-low cell. Every input is tied low, at most eight
  to a tie and the clock pins on a tie of their own, and the flip-flops are off the clock trees
  and out of the scan chains. The list is in `doc/integration.rst`, section Spare cells;
- 147,975 decap cells, 4.60 nF by the estimated capacitance of each cell, inserted after global
  routing where the flow's own static drop map is worst, round the clock tree and the SRAMs'
  supply pins, then in the free rows, with 3.3% of the free sites kept for the routed ECO, which
  removes a decap only by a step that counts it (none in this layout). The specification's
  budget (section Decoupling, a hand derivation) is 9.74 nF, which the free area cannot hold;
- the supply pad straps of 1.1, now drawn by the power stage before placement;
- an outline given as numbers in the floorplan settings, and a routed ECO that finds clock nets
  by the timer's clocks, not by pin names.

The utilization is 51.9% at the floorplan, counted as before from the netlist's cells and the
macros, and 54.5% placed. Beside it the spare cells take 0.31% of the core less the keep-out,
the decaps 37.5% and the fillers 4.3% (`runs/release_2_0.rst`).

A release variable, `BRG_RELEASE`, enters every stage's stamp. Release 2.0 builds in
`build/brg`, and `make release-1.1` and `make release-1.0` still build 1.1 and 1.0 in
`build/brg_1_1` from this commit. Built so at `93a100c`, both equal the GDS of `84bd221` and
`df19ffa` on all 57 layers (`runs/releases_rebuilt.rst`).

Release 1.1 now has a sign-off configuration of its own, `signoff/brg_1_1.toml`, with the same
limits, a frozen table that starts from 1.0's filled database, and goals of no cell added,
removed, resized or moved. Its frozen and logic groups passed on 1.1 (`runs/frozen_1_1.rst`).
Where the command's frozen check judges what the project's base-layer comparison judged, its
verdict stands: the netlist comparison was removed, and `make check-base-layers` now compares
only the GDS layers below Metal1 of 1.1 and 1.0, which no database holds (cell layouts, seal
ring, fill). `make signoff-1.1` runs both; it has not been run as a whole, since its run was
stopped twice to free memory for the release runs.

**The chip is not signed off**, since the data pads' row of `signoff/pending` stands. Release
2.0 is `ac952b1`. Its whole `make signoff SIGNOFF_ARGS=--record`, from a clean clone with an
empty `build/`, ended SIGNOFF OPEN with 28 checks passed, among them DRC with every rule of the
kit's decks and all 147,975 decaps, LVS, and slack in every mode and corner, and only
`electrical` open on the listed data pads. Every project check passed on the same layout, and
the recorded figures equal those in `runs/signoff.csv`. `signoff run signoff/brg.toml --release`
on the same build passed 29 checks, record among them, and failed only `electrical` on the same
listed pads, as a release run must while a pending row stands. `make handoff` and
`make power-reports` were rebuilt from that build (`runs/signoff.rst`, section Release 2.0:
whole sign-off of ac952b1). The routed ECO's cases, with the net check and the decap removal
case of `9c9c5ca`, passed on the same routed database.

Two rows of `signoff/pending` stand for release 2.0:

- The 16 `usb_dq_io` pads carry 10.29 pF, the specification's 10 pF board load plus the pad's own
  input, and every bidirectional pad of the kit has delay tables that end at 10 pF. The 16 mA
  pad is the one with the smallest load that meets the 5.0 ns output budget
  (`runs/data_pads.rst`). This is a conflict between the specification and the kit, and 1.1's
  configuration has the same row.
- The decap budget: the core needs 9.74 nF by the specification's derivation and the free rows
  hold 4.60 nF, 5.14 nF short. Dynamic drop is not simulated, so the droop that the inserted
  decaps give is not known.

Closed:

- the specification, interface, microarchitecture, review and integration documents (`doc/`),
  the protocol models (`make model`, outside CI), the full RTL at 48 slots and its benches,
  including every reset at its minimum length from a random start and swept over each cycle of a
  word's crossing, and an exact reference model during a target's recovery;
- scan, clock trees, routing, fill, seal ring and GDS; the core clock trunk is at least twice
  minimum width everywhere; routed timing in the flow reads what sign-off reads, so no pin is
  delayed by hand (`runs/flow_signoff_timing.rst`), and the worst paths of each group have their
  causes recorded (`runs/worst_paths.rst`);
- `make signoff` from a clean checkout, with every project check, on the release commit;
- every core supply pad strapped to the core ring, as a metal-only change checked against 1.0
  (release 1.1), and from 2.0 by the power stage; 1.1's own sign-off configuration with its
  frozen check (`runs/frozen_1_1.rst`);
- the spare groups and decaps of release 2.0, the decap budget's derivation, and 1.0 and 1.1
  still buildable and equal to their released GDS (`runs/release_2_0.rst`,
  `runs/releases_rebuilt.rst`);
- the hand-off views (`make handoff`), the pad list (`doc/pad_list.rst`) and the spare list
  (`doc/spare_cells.rst`), both generated and held to the layout, and the IR and EM reports at
  1.25 times the workload's power (`make power-reports`, `runs/ir_em.rst`).

Weaknesses that are known and listed in the run records: the tree stage plans each bank's
clock about 0.35 ns earlier than the routed wires give it, so the banks still come after their
read flops; the bench's RTL runs took 71 to 91 s in sign-off (86 s in the run of `84bd221`),
against a 40 s note; the record probe runs once near the end of three runs; the bench holds
`test_mode_i` high for its first 0.2 ns so that a random start state meets an asynchronous reset;
the supply-strap step that routes signal wires out of a strap's way has not run on this design,
since none was in the way; the router's own check leaves one marker on the 2.0 layout, a strap
piece of `u_pad_vdd_west_1` that runs 0.78 um into the pad's abstract, which sign-off's routing
check and DRC pass; the decap stage ranks its regions by a drop map at default activity; the
routed ECO's decap removal step removed none in the layout, and is seen at work only in its
planted case, where one buffer on a decap also left the repairs' later cells unlegalized; the
ECO cases' net check joins shapes by their boxes and judges no spacing; `make signoff-1.1` has
not been run as a whole; the worst supply wire's EM figure rose from 22.9% to 44.0% of the
derated limit in 2.0 because the grid model takes each decap's pin shapes for a jumper along
the rail, so the figure is pessimistic, and the grid was not solved without that
(`runs/ir_em.rst`); and simultaneous switching, IOVDD and IOVSS drop and EM, and dynamic drop
were not analysed (`doc/integration.rst`, section Supplies).

## Required tools

The `signoff` command (the project's sign-off), the tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, Verilator, KLayout and the IHP
SG13G2 kit under `$PDK_ROOT`. `make model` also needs Debian's `rumur`. `.ci/run` installs what
CI needs.

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the unit benches, `signoff run signoff/brg.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement, the floorplan and scan check, the flow's bad-input cases, the
equivalence check of the placed netlist against the RTL, and `signoff run --early` on the placed
design.

Other targets:

- `make` rebuilds every result from the committed files into `build/`: release 2.0's routed
  GDS and its picture in `build/brg`, and releases 1.1 and 1.0 in `build/brg_1_1`
  (`make release-1.1`, `make release-1.0`).
- `make signoff` rebuilds the flow to release 2.0's routed, filled GDS with its ECO, runs the
  whole `signoff run signoff/brg.toml` into `build/signoff/brg` (hours, most of it DRC), then the
  project's checks on the same layout and that run's reports: the floorplan and scan targets
  with the spare groups, scan shift, the four-state reset check, core clock insertion and trunk
  width, supply EM and IR at 1.25 times the workload's power, MBIST with a stuck SRAM bit, and
  the routed ECO on a spare group whose inputs all hang on one tie (`check-eco-spares`) and with
  a new buffer on a decap (`check-eco-decaps`), each with its nets routed. It fails
  if any of them fails. `SIGNOFF_ARGS=--record` records the figures.
- `make signoff-1.1` builds 1.1 and 1.0 and runs `signoff/brg_1_1.toml` (frozen against 1.0,
  logic, layout, decks, timing) and the GDS comparison of their base layers.
- `make handoff` builds the hand-off views into `build/handoff` and reads each back, with the
  pad list and the spare list, which `make pad-list` and `make spare-list` copy into `doc/`;
  `make power-reports` adds the IR and EM reports after `make signoff`.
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
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, microarchitecture, review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
