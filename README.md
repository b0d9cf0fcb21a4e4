# Hoddesdonite-BRG

Hoddesdonite-BRG is a UAS-to-SAS bridge chip in IHP SG13G2. It sits between a USB 3 device
controller's 16-bit slave FIFO and a SAS link-layer device whose wide port reaches eight drives,
translates UAS tags to per-target SAS tags, and moves one 32-bit word per core cycle in each
direction at a 120 MHz core clock. The chip is one flat level, `brg`: `brg_chip` holds the 89-pad
ring and instantiates `brg_core`, which holds 11 SRAMs.

![Routed layout](runs/brg_routed.png)

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The layout is that of commit
`3edf94c` (run `routed_stage_ctl_hold`), with the RTL frozen at `49fe846`. The whole sign-off ran
on it at `93474bd`, and the bench of `481be3e` was judged again with `--only`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Read stream payload at the USB port | at least 185 MB/s | 193.9 MB/s | whole sign-off, bench `+test=read_stream`, `93474bd` |
| Write stream payload at the USB port | at least 185 MB/s | 193.6 MB/s | whole sign-off, bench `+test=write_stream`, `93474bd` |
| XFER_RDY to Write Ready, free pipes | at most 9 core cycles | 6 cycles (148.8 ns pin to pin) | whole sign-off, bench `+test=order`, `93474bd` |
| Setup and hold, every mode and corner | slack at least 0 | setup +0.469 ns, hold +0.028 ns (fast) | whole sign-off, `93474bd` |
| Core clock insertion from the pad | at most 3.5 ns | 2.720 ns (slow, extracted) | `make check-clock`, `3edf94c` |
| Core clock trunk width | at least twice minimum | 0.4 um on all 4,019 segments but pin tapers | `make check-clock`, `3edf94c` |
| Static IR drop, 1.25 times workload power | 2% per rail | VDD 0.354%, VSS 0.318% | `make check-ir`, whole sign-off, `93474bd` |
| Supply EM, 1.25 times workload power | under 60% of the LEF's DC limits | worst 34.3% of the derated limit | `make check-em`, whole sign-off, `93474bd` |
| Memory BIST on the final netlist | passes on every SRAM | passes; a stuck SRAM bit is caught | `make check-bist`, `3edf94c`; gatesim in the whole sign-off |
| Scan shift through every chain, routed netlist | passes | 8 chains, 1,404 cycles | `make check-scan`, `3edf94c` |
| Control outputs known after reset, four states | none unknown | 9 outputs known | `make check-xreset`, `3edf94c` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 in control logic | `--only bench,coverage,mutants,gatesim`, `481be3e` |
| Cells after synthesis | 62,000 planned, 1.5 times allowed | 49,480 by sign-off's count (48 slots) | whole sign-off, `93474bd` |
| Placed utilization | 52% at the floorplan | 54.6% placed | `make check-floorplan`, `389f6c8` |
| Router DRC and antennas | none | 0 and 0 | `routed_stage_ctl_hold`, `3edf94c` |
| KLayout DRC with seal ring and fill | none | none counted; sign-off notes and leaves out 1,016 Pad.fR markers where the kit's bond pad meets its I/O cell | whole sign-off, `93474bd` |

## Status

The RTL is frozen at `49fe846` (`runs/rtl_freeze.rst`): from here on an RTL change needs a reason
from a report, a review or a failing test. The die is 2,888 um square, derived from the scan
netlist's area in the specification's section Sizes and margins.

Closed:

- the specification, interface, microarchitecture, review and integration documents (`doc/`),
  and the two protocol models (`make model`, outside CI);
- the full RTL at the planned sizes (48 slots), its unit benches (`make unit`) and the top-level
  bench, whose eleven runs pass on the RTL and, in the sign-off command, on both netlists;
- scan in 8 chains, clock trees from a written plan with the trunk at twice minimum width,
  routing, fill, seal ring and GDS;
- whole sign-off runs on the third layout (`ef29675`), on the layout with the island clearance
  (`16f35c4`) and on the current one (`93474bd`, with `--record`; `runs/signoff.rst`,
  `runs/signoff.csv`);
- the project's own checks on the routed layout (`make checks`, after `make signoff`).

Open, each in `signoff/pending`: the data pads' 10.29 pF against their delay tables, which end at
10 pF, and two locked limits that read differently from the requirements (the ready pins timed on
both edges, and 62,000 planned cells against about 31,000). Five mutant survivors change nothing
at the pins under legal inputs (reasons in `runs/signoff.rst`). The bench's eleven runs took 41 s
together in the run of `481be3e`, on a loaded machine, and sign-off notes that more than 40 s slows
gatesim and mutants. The bench's known weaknesses are listed in `runs/signoff.rst`, section Mutant
survivors.

The last whole sign-off (`93474bd`) ended SIGNOFF OPEN: 28 checks passed, including drc, lvs,
slack, gatesim, rtl and equiv, and only the data pads' listed capacitance failed. The design is
not signed off.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the unit benches, `signoff run signoff/brg.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement, the floorplan and scan check, the flow's bad-input cases, the
equivalence check of the placed netlist against the RTL, and `signoff run --early` on the placed
design. `make` alone rebuilds every result from the committed files into `build/`, through the
routed GDS and its picture. `make signoff` then runs the whole sign-off into `build/signoff/brg`
(over an hour, most of it DRC), and `make checks` runs the project's own checks on the routed
layout and that run's reports: supply EM and IR at 1.25 times the workload's power, core clock
insertion and trunk width, the four-state reset check, scan shift and MBIST with a stuck SRAM bit.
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
