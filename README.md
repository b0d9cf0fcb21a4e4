# Hoddesdonite-BRG

Hoddesdonite-BRG is a UAS-to-SAS bridge chip in IHP SG13G2. It sits between a USB 3 device
controller's 16-bit slave FIFO and a SAS link-layer device whose wide port reaches eight drives,
translates UAS tags to per-target SAS tags, and moves one 32-bit word per core cycle in each
direction at a 120 MHz core clock. The chip is one flat level, `brg`: `brg_chip` holds the 89-pad
ring and instantiates `brg_core`, which holds 11 SRAMs.

![Routed layout](runs/brg_routed.png)

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. The layout is that
of the flow of `b12f4f8` (run `routed_bank_lead`), with the RTL frozen at `49fe846`. The whole
`make signoff` ran on it from a clean clone of `b8cad7d` (`runs/signoff.rst`, `runs/signoff.csv`),
and the bench of the final commit was judged again with `--only` on the same build (`2d28f3d`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Read stream payload at the USB port | at least 185 MB/s | 193.8 MB/s | `--only bench,coverage,mutants,gatesim`, `2d28f3d` |
| Write stream payload at the USB port | at least 185 MB/s | 192.7 MB/s | `--only bench,coverage,mutants,gatesim`, `2d28f3d` |
| XFER_RDY to Write Ready, free pipes | at most 9 core cycles | 6 cycles (148.8 ns pin to pin) | `--only bench,...`, `2d28f3d` |
| Setup and hold, every mode and corner | slack at least 0 | setup +0.608 ns (func +0.899), hold +0.060 ns (fast) | `make signoff`, `b8cad7d` |
| Core clock insertion from the pad | at most 3.5 ns | 2.397 ns (slow, extracted) | `make signoff` (`check-clock`), `b8cad7d` |
| Core clock trunk width | at least twice minimum | **missed**: 6 of 3,777 segments are 0.2 um router joins | `make signoff` (`check-clock`), `b8cad7d` |
| Static IR drop, 1.25 times workload power | 2% per rail | VDD 0.345% (4.14 mV), VSS 0.321% (3.86 mV) | `make signoff` (`check-ir`), `b8cad7d` |
| Supply EM, 1.25 times workload power | under 60% of the LEF's DC limits | worst 39.6% of the derated limit (Metal1); vias 5.8%, pads 12.1% | `make signoff` (`check-em`), `b8cad7d` |
| Memory BIST on the final netlist | passes on every SRAM | passes; a stuck SRAM bit is caught | `make signoff` (`check-bist`, gatesim), `b8cad7d` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 1,404 cycles | `make signoff` (`check-scan`), `b8cad7d` |
| Control outputs known after reset, four states | none unknown | 9 outputs known | `make signoff` (`check-xreset`), `b8cad7d` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 | `make signoff`, `b8cad7d`; again at `2d28f3d` |
| Cells after synthesis | at most 62,000 (twice the estimate of about 31,000 placed) | 49,473 by sign-off's count at 48 slots; 67,363 placed | `make signoff`, `b8cad7d` |
| Die area | at most 8,341,000 um2 | 8,340,544 um2 (2,888 um square) | `make signoff`, `b8cad7d` |
| Placed utilization | 52% at the floorplan | 54.4% placed | `make signoff` (`check-floorplan`), `b8cad7d` |
| KLayout DRC and LVS with seal ring and fill | none | DRC and LVS pass; sign-off notes and leaves out 1,016 Pad.fR markers where the kit's bond pad meets its I/O cell | `make signoff`, `b8cad7d` |
| Data pads' load within their tables | 10 pF board load | **missed**: 10.29 pF against tables that end at 10 pF | `make signoff`, `b8cad7d` |

The size is larger than the plan's estimate because the six crossing FIFOs keep their words in
flip-flops (about 14,000 cells) and the per-slot tables do too; the specification's sections Units
and Sizes and margins give the figures.

## Status

The chip is **not signed off**. The last whole `make signoff` (`b8cad7d`) ended SIGNOFF OPEN, with
only the data pads' listed capacitance failing in the sign-off command, and the target failed on
the project's trunk-width check. Release 1.0 has not been cut: `signoff run --release` fails
while any row of `signoff/pending` stands, and it has not been run.

Open, each in `signoff/pending`:

- The 16 `usb_dq_io` pads carry 10.29 pF, the specification's 10 pF board load plus the pad's own
  input, and every bidirectional pad of the kit has delay tables that end at 10 pF. The 16 mA
  pad is the one with the smallest load that meets the 5.0 ns output budget
  (`runs/data_pads.rst`). This is a conflict between the specification and the kit.
- Trunk width: six 0.2 um router joins on the core clock tree's shared levels, new with the flow
  of `b12f4f8` (`runs/signoff.rst`).

Closed:

- the specification, interface, microarchitecture, review and integration documents (`doc/`),
  the protocol models (`make model`, outside CI), the full RTL at 48 slots and its benches,
  including every reset at its minimum length from a random start and swept over each cycle of a
  word's crossing, and an exact reference model during a target's recovery;
- scan, clock trees, routing, fill, seal ring and GDS; routed timing in the flow now reads what
  sign-off reads, so no pin is delayed by hand (`runs/flow_signoff_timing.rst`), and the worst
  paths of each group have their causes recorded (`runs/worst_paths.rst`);
- the hand-off views (`make handoff`), the pad list (`doc/pad_list.rst`, generated, and held by
  the floorplan check), and the IR and EM reports at 1.25 times the workload's power
  (`make power-reports`, `runs/ir_em.rst`).

Weaknesses that are known and listed in the run records: the tree stage plans each bank's
clock about 0.35 ns earlier than the routed wires give it, so the banks still come 0.13 ns after
their read flops; the bench's RTL runs took 74 to 91 s in
sign-off (87 s in the CI run of `748a2bd`), against a 40 s note; the record probe runs once near the end of
three runs; the bench holds `test_mode_i` high for its first 0.2 ns so that a random start state
meets an asynchronous reset; and the north and south supply pads feed the core grid only through
the pad ring.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the unit benches, `signoff run signoff/brg.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement, the floorplan and scan check, the flow's bad-input cases, the
equivalence check of the placed netlist against the RTL, and `signoff run --early` on the placed
design.

Other targets:

- `make` rebuilds every result from the committed files into `build/`, through the routed GDS and
  its picture.
- `make signoff` rebuilds the flow to the routed, filled GDS with its ECO, runs the whole
  `signoff run signoff/brg.toml` into `build/signoff/brg` (over two hours, most of it DRC), then
  the project's checks on the same layout and that run's reports: the floorplan and scan targets,
  scan shift, the four-state reset check, core clock insertion and trunk width, supply EM and IR
  at 1.25 times the workload's power, and MBIST with a stuck SRAM bit. It fails if any of them
  fails. `SIGNOFF_ARGS=--record` records the figures.
- `make handoff` builds the hand-off views into `build/handoff` and reads each back;
  `make power-reports` adds the IR and EM reports after `make signoff`.
- `make report-worst-paths` and `make report-timing-compare` write the timing records from a
  sign-off run.

Each check first rejects its bad inputs.

Required tools: the `signoff` command (the project's sign-off), the tools named in
`tools/README.rst` (synthesis, place and route, simulation, equivalence), OpenROAD, Verilator,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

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
