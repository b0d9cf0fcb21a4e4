# Command lines of the team's tools
# The rest of the build calls them only through these variables, so that a change of tools
# stays in this folder.

TOOLS_MK := 1
BRG_THREADS ?= 8
export BRG_THREADS
export BRG_HOOKS := tools/hooks

# Synthesis: tools/synth.tcl, which reads BRG_RTL, BRG_BUILD and BRG_THREADS
SYNTHESIZE = gatesyn tools/synth.tcl

# Floorplan, placement and routing stages, and the checks that read their databases
PLACE_ROUTE = laypnr -threads $(BRG_THREADS) -no_splash -exit

# Simulation, for the benches and the netlist checks
SIMULATE = poppy sim --threads 2 --timescale 1ns/1ps -DFUNCTIONAL

# Equivalence of a layout netlist with the RTL
# The Liberty views are those that synthesis reads, taken from the kit settings.
KIT_SLOW_LIBS := $(shell printf 'source flow/settings/kit.tcl\nputs $$slow_libs\n' | tclsh)
EQ_TOP_FILE := tests/cases/flow_equivalence_top.sv
EQ_TOP := brg_chip_equivalence

# Reference: the RTL under the equivalence top, in word-level cells, its array bits named as synthesis
# names them. Three-state drivers stay cells, so that the bidirectional data pins are compared.
EQ_REFERENCE = gatesyn ref --top $(EQ_TOP) --names slang $(addprefix --lib ,$(KIT_SLOW_LIBS)) --three-state \
    --threads $(BRG_THREADS) --findings $(EQ_DIR)/reference_findings.txt -o $(EQ_DIR)/reference.v \
    $(BRG_RTL) $(EQ_TOP_FILE)

# Copy of the netlist for the check, $(1) to $(2)
# The check holds scan_en_i at 0, but it treats the pads as boxes, so the constant cannot pass
# the scan enable pad: that pad's output net is tied to 0 in the copy instead. The scan-out muxes
# get 0 on their chain inputs, which is what the RTL puts out in test mode.
eq_netlist_copy = scan_enable=$$(sed -n -E '/ u_pad_scan_en /,/;/ s/.*\.p2c\(([^)]*)\).*/\1/p' $(1)); \
    test -n "$$scan_enable" || { echo "equivalence: no scan enable pad in $(1)"; exit 1; }; \
    sed -E -e '/ u_scan_out_mux_[0-9]+ /,/;/ s/\.A1\([^)]*\)/.A1(1'"'"'b0)/' \
        -e '/ u_pad_scan_en /,/;/ s/\.p2c\([^)]*\)/.p2c()/' \
        -e "s/^endmodule/ assign $$scan_enable = 1'b0;\nendmodule/" $(1) > $(2)

# Job of the check, written into $(1)
# The three clocks are asynchronous, so the glitch rule is off. The reference has x where the RTL
# reads past the end of an array, and those bits may take any value. Synthesis keeps no inner
# stages for this design (its inout bus), so hints are given only when there are some.
eq_job = { \
    echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/top.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: '$(EQ_TOP)'"; \
    echo "verilog_design2_top: '$(EQ_TOP)'"; \
    echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(KIT_SLOW_LIBS),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: dont_care"; \
    echo "coarse_cells: true"; \
    echo "three_state: logic"; \
    echo "control_rule: off"; \
    echo "clock: ['core_clk_i', 'usb_clk_i', 'sas_clk_i']"; \
    echo "constants: {scan_en_i: 0}"; \
    if [ -n "$$(ls -A $(1)/in/stages 2>/dev/null)" ]; then echo "hints: ['in/stages']"; fi; \
    echo "budget_wall_s: 1800"; \
    echo "threads: $(BRG_THREADS)"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'check.log'"; \
    } > $(1)/job.yaml

comma := ,

# Verdict of a check's log $(1), and whether it found a difference
EQ_VERDICT = grep -o 'Verdict: [A-Z-]*' $(1)
EQ_DIFFERS = grep -q 'Verdict: NOT-EQUIVALENT' $(1)

# Check in folder $(1). It refuses paths through links and inputs in its own folder, so it runs in
# the real folder with everything one level below.
CHECK_EQUIVALENCE = cd "$$(realpath $(1))" && eqcheck --config job.yaml
