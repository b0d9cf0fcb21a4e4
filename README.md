# Hoddesdonite-BRG

Hoddesdonite-BRG is a UAS-to-SAS bridge chip in IHP SG13G2. It sits between a USB 3 device
controller's 16-bit slave FIFO and a SAS link-layer device whose wide port reaches eight drives,
translates UAS tags to per-target SAS tags, and moves one 32-bit word per core cycle in each
direction at a 120 MHz core clock. The chip is one flat level, `brg`: `brg_chip` holds the 89-pad
ring and instantiates `brg_core`, which holds 11 SRAMs.

![Routed layout of release 1.0 (`df19ffa`)](runs/brg_routed.png)

## Targets and results

Each figure names the run and commit that made it; the records are in `runs/`. All of them come
from the whole `make signoff SIGNOFF_ARGS=--record` of `df19ffa` in a clean clone
(`runs/signoff.rst`, `runs/signoff.csv`), with the RTL frozen at `49fe846`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Read stream payload at the USB port | at least 185 MB/s | 193.8 MB/s | `make signoff` (bench), `df19ffa` |
| Write stream payload at the USB port | at least 185 MB/s | 192.7 MB/s | `make signoff` (bench), `df19ffa` |
| XFER_RDY to Write Ready, free pipes | at most 9 core cycles | 6 cycles (148.8 ns pin to pin) | `make signoff` (bench), `df19ffa` |
| Setup and hold, every mode and corner | slack at least 0 | setup +0.633 ns (shift; func +0.885), hold +0.062 ns (fast) | `make signoff`, `df19ffa` |
| Core clock insertion from the pad | at most 3.5 ns | 2.405 ns (slow, extracted) | `make signoff` (`check-clock`), `df19ffa` |
| Core clock trunk width | at least twice minimum | none narrow: 3,809 segments, 7 router patches inside wide metal | `make signoff` (`check-clock`), `df19ffa` |
| Static IR drop, 1.25 times workload power | 2% per rail | VDD 0.345% (4.14 mV), VSS 0.321% (3.86 mV) | `make signoff` (`check-ir`), `df19ffa` |
| Supply EM, 1.25 times workload power | under 60% of the LEF's DC limits | worst 39.6% of the derated limit (Metal1); vias 5.8%, pads 12.1% | `make signoff` (`check-em`), `df19ffa` |
| Memory BIST on the final netlist | passes on every SRAM | passes; a stuck SRAM bit is caught | `make signoff` (`check-bist`, gatesim), `df19ffa` |
| Scan shift through every chain, routed netlist | passes | 8 chains, 1,404 cycles | `make signoff` (`check-scan`), `df19ffa` |
| Control outputs known after reset, four states | none unknown | 9 outputs known | `make signoff` (`check-xreset`), `df19ffa` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 | `make signoff`, `df19ffa` |
| Cells after synthesis | at most 62,000 (twice the estimate of about 31,000 placed) | 49,473 by sign-off's count at 48 slots; 67,297 placed | `make signoff`, `df19ffa` |
| Die area | at most 8,341,000 um2 | 8,340,544 um2 (2,888 um square) | `make signoff`, `df19ffa` |
| Placed utilization | 52% at the floorplan | 54.4% placed | `make signoff` (`check-floorplan`), `df19ffa` |
| KLayout DRC and LVS with seal ring and fill | none | DRC and LVS pass; sign-off notes and leaves out 1,016 Pad.fR markers where the kit's bond pad meets its I/O cell | `make signoff`, `df19ffa` |
| Data pads' load within their tables | 10 pF board load | **missed**: 10.29 pF against tables that end at 10 pF | `make signoff`, `df19ffa` |

The size is larger than the plan's estimate because the six crossing FIFOs keep their words in
flip-flops (about 14,000 cells) and the per-slot tables do too; the specification's sections Units
and Sizes and margins give the figures.

## Status and release 1.0

Release 1.0 is commit `df19ffa`. The whole `make signoff` of that commit, run from a clean clone
with an empty `build/`, ended SIGNOFF OPEN with only the data pads' listed capacitance failing,
and every project check passed. **The chip is not signed off**, because of the data pads' load,
a conflict between the specification and the kit that no pad of the kit can meet.
`signoff run signoff/brg.toml --release` on the same build then ended **SIGNOFF FAIL**, as it
must while any row of `signoff/pending` stands: 29 checks passed, the recorded figures among them,
and only the data pads' capacitance failed (`runs/signoff.rst`, section Release run).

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
- the hand-off views (`make handoff`), the pad list (`doc/pad_list.rst`, generated, and held by
  the floorplan check), and the IR and EM reports at 1.25 times the workload's power
  (`make power-reports`, `runs/ir_em.rst`).

Weaknesses that are known and listed in the run records: the tree stage plans each bank's
clock about 0.35 ns earlier than the routed wires give it, so the banks still come after their
read flops; the bench's RTL runs took 71 to 91 s in sign-off (71 s in the run of `df19ffa`),
against a 40 s note; the record probe runs once near the end of three runs; the bench holds
`test_mode_i` high for its first 0.2 ns so that a random start state meets an asynchronous reset;
and the north and south supply pads feed the core grid only through the pad ring.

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
