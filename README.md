# Hoddesdonite-BRG

Hoddesdonite-BRG is a UAS-to-SAS bridge chip in IHP SG13G2. It sits between a USB 3 device
controller's 16-bit slave FIFO and a SAS link-layer device whose wide port reaches eight drives,
translates UAS tags to per-target SAS tags, and moves one 32-bit word per core cycle in each
direction at a 120 MHz core clock. The chip is one flat level, `brg`: `brg_chip` holds the 89-pad
ring and instantiates `brg_core`, which holds 11 SRAMs.

![Routed layout of release 1.1 (`84bd221`)](runs/brg_routed.png)

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. All of them come
from the whole `make signoff SIGNOFF_ARGS=--record` of `84bd221` (release 1.1) in a clean clone
(`runs/signoff.rst`, `runs/signoff.csv`), with the RTL frozen at `49fe846`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Read stream payload at the USB port | at least 185 MB/s | 193.8 MB/s | `make signoff` (bench), `84bd221` |
| Write stream payload at the USB port | at least 185 MB/s | 192.7 MB/s | `make signoff` (bench), `84bd221` |
| XFER_RDY to Write Ready, free pipes | at most 9 core cycles | 6 cycles (148.8 ns pin to pin) | `make signoff` (bench), `84bd221` |
| Setup and hold, every mode and corner | slack at least 0 | setup +0.633 ns (shift; func +0.885), hold +0.062 ns (fast) | `make signoff`, `84bd221` |
| Core clock insertion from the pad | at most 3.5 ns | 2.405 ns (slow, extracted) | `make signoff` (`check-clock`), `84bd221` |
| Core clock trunk width | at least twice minimum | none narrow: 3,809 segments, 7 router patches inside wide metal | `make signoff` (`check-clock`), `84bd221` |
| Static IR drop, 1.25 times workload power | 2% per rail | VDD 0.225% (2.70 mV), VSS 0.223% (2.68 mV) | `make signoff` (`check-ir`), `84bd221` |
| Supply EM, 1.25 times workload power | under 60% of the LEF's DC limits | worst 22.9% of the derated limit (Metal1); vias 4.2%, pads 5.9% | `make signoff` (`check-em`), `84bd221` |
| Memory BIST on the final netlist | passes on every SRAM | passes; a stuck SRAM bit is caught | `make signoff` (`check-bist`, gatesim), `84bd221` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 1,404 cycles | `make signoff` (`check-scan`), `84bd221` |
| Control outputs known after reset, four states | none unknown | 9 outputs known | `make signoff` (`check-xreset`), `84bd221` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 | `make signoff`, `84bd221` |
| Cells after synthesis | at most 62,000 (twice the estimate of about 31,000 placed) | 49,473 by sign-off's count at 48 slots; 67,297 placed | `make signoff`, `84bd221` |
| Die area | at most 8,341,000 um2 | 8,340,544 um2 (2,888 um square) | `make signoff`, `84bd221` |
| Placed utilization | 52% at the floorplan | 54.4% placed | `make signoff` (`check-floorplan`), `84bd221` |
| KLayout DRC and LVS with seal ring and fill | none | DRC and LVS pass; sign-off notes and leaves out 1,016 Pad.fR markers where the kit's bond pad meets its I/O cell | `make signoff`, `84bd221` |
| Data pads' load within their tables | 10 pF board load | **missed**: 10.29 pF against tables that end at 10 pF | `make signoff`, `84bd221` |

The size is larger than the plan's estimate because the six crossing FIFOs keep their words in
flip-flops (about 14,000 cells) and the per-slot tables do too; the specification's sections Units
and Sizes and margins give the figures.

## Status and release 1.1

Release 1.1 is commit `84bd221`, a metal-only change of release 1.0 (`df19ffa`). The cells,
placement and netlist of 1.0 stay. A new stage after the routed ECO draws straps from each of
the seven core supply pads that had none of their own (the north and south pads and all five VDD
pads) to the core ring, so each of the ten now feeds the ring directly. The static drop fell from
0.345% to 0.225% on VDD and from 0.321% to 0.223% on VSS, and the worst supply EM from 39.6% to
22.9% of the derated limit (`runs/supply_straps.rst`). `make check-base-layers`, part of
`make signoff`, shows that every layer below Metal1 and the netlist equal those of 1.0, which
`make release-1.0` still builds from the same commit.

The whole `make signoff` of `84bd221`, run from a clean clone with an empty `build/`, ended
SIGNOFF OPEN with only the data pads' listed capacitance failing, and every project check passed.
**The chip is not signed off**, because of the data pads' load, a conflict between the
specification and the kit that no pad of the kit can meet. `signoff run signoff/brg.toml
--release` on the same build then ended **SIGNOFF FAIL**, as it must while any row of
`signoff/pending` stands: 29 checks passed, the recorded figures among them, and only the data
pads' capacitance failed (`runs/signoff.rst`, section Release run of 1.1). `make handoff` was
rebuilt for 1.1 on the same build.

One row of `signoff/pending` stands:

- The 16 `usb_dq_io` pads carry 10.29 pF, the specification's 10 pF board load plus the pad's own
  input, and every bidirectional pad of the kit has delay tables that end at 10 pF. The 16 mA
  pad is the one with the smallest load that meets the 5.0 ns output budget
  (`runs/data_pads.rst`). This is a conflict between the specification and the kit.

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
  layer by layer (release 1.1); the reason once given for leaving decap cells out, which a DRC
  run of the kit's deck did not bear out (`runs/decap_drc.rst`);
- the hand-off views (`make handoff`), the pad list (`doc/pad_list.rst`, generated, and held by
  the floorplan check), and the IR and EM reports at 1.25 times the workload's power
  (`make power-reports`, `runs/ir_em.rst`).

Weaknesses that are known and listed in the run records: the tree stage plans each bank's
clock about 0.35 ns earlier than the routed wires give it, so the banks still come after their
read flops; the bench's RTL runs took 71 to 91 s in sign-off (86 s in the run of `84bd221`),
against a 40 s note; the record probe runs once near the end of three runs; the bench holds
`test_mode_i` high for its first 0.2 ns so that a random start state meets an asynchronous reset;
the supply-strap stage's step that routes signal wires out of a strap's way has not run on this
design, since none was in the way; and simultaneous switching, IOVDD and IOVSS drop and EM, and
dynamic drop were not analysed (`doc/integration.rst`, section Supplies).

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

- `make` rebuilds every result from the committed files into `build/`, through the routed GDS of
  release 1.1 and its picture, and release 1.0's GDS beside it (`make release-1.0`).
- `make signoff` rebuilds the flow to the routed, filled GDS with its ECO, runs the whole
  `signoff run signoff/brg.toml` into `build/signoff/brg` (over two hours, most of it DRC), then
  the project's checks on the same layout and that run's reports: the floorplan and scan targets,
  scan shift, the four-state reset check, core clock insertion and trunk width, supply EM and IR
  at 1.25 times the workload's power, MBIST with a stuck SRAM bit, and the base layers against
  release 1.0. It fails if any of them
  fails. `SIGNOFF_ARGS=--record` records the figures.
- `make handoff` builds the hand-off views into `build/handoff` and reads each back;
  `make power-reports` adds the IR and EM reports after `make signoff`.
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
