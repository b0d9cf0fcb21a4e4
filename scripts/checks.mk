# Checks of the targets that the sign-off command does not measure

ifndef TOOLS_MK
include tools/tools.mk
endif

BRG_BUILD ?= build/brg
BRG_RTL ?= $(sort $(wildcard rtl/*.sv))
CHECKS_BUILD ?= build/checks
SIGNOFF_RUN ?= build/signoff/brg
CHECK_THREADS ?= 2

# Design under check: the routed, filled layout, its netlist without fillers, its slow-corner
# parasitics and the chains that the stitch step wrote
CHECK_LAYOUT ?= $(BRG_BUILD)/final.def
CHECK_NETLIST ?= $(BRG_BUILD)/final.v
CHECK_SPEF ?= $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
SCAN_LAYOUT ?= $(CHECK_LAYOUT)
SCAN_CHAINS ?= $(BRG_BUILD)/7_scan_stitch.log

# Kit views, platform folder first as in the flow
kit_ref := $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_lef = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(1).lef $(kit_ref)/sg13g2_sram/lef/$(1).lef))
check_macros := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_TECH_LEF := $(kit_ref)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_CELL_LEFS := $(foreach view,sg13g2_stdcell sg13g2_io bondpad_70x70 $(check_macros),$(call kit_lef,$(view)))
CHECK_MODELS := $(kit_ref)/sg13g2_io/verilog/sg13g2_io.v $(kit_ref)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(kit_ref)/sg13g2_stdcell/verilog/sg13g2_udp.v $(kit_ref)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(kit_ref)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(check_macros),$(kit_ref)/sg13g2_sram/verilog/$(macro).v)

# The reset check runs on the RTL and then on these files
XRESET_FILES ?= $(CHECK_NETLIST) $(CHECK_MODELS)
BIST_NETLIST ?= $(CHECK_NETLIST)

# A simulation that runs past this many seconds is stopped and fails
CHECK_TIMEOUT ?= 1800
check_simulate = timeout $(CHECK_TIMEOUT) $(SIMULATE)

check_dirs := $(addprefix $(CHECKS_BUILD)/,em ir clock xreset scan bist)

# Every check first runs on its cases under tests/cases/, and each bad input must be rejected with the
# check's own verdict and the reason named with it, because a crash would also end in a failure.
# Arguments: $(1) command, $(2) log, $(3) verdict, $(4) reason
reject = if $(1) > $(2) 2>&1; then echo "$(2): the bad input passed"; exit 1; fi; \
  grep -q "$(3)" $(2) && grep -q "$(4)" $(2) || { tail -n 20 $(2); echo "$(2): not rejected for $(4)"; exit 1; }; \
  echo "$(notdir $(2)): rejected as expected"

# A command that must pass: $(1) command, $(2) log, $(3) verdict
accept = $(1) > $(2) 2>&1 && grep -q "$(3)" $(2) || { status=$$?; tail -n 40 $(2); \
  test $$status -ne 124 || echo "$(2): stopped after $(CHECK_TIMEOUT) s"; echo "$(2): failed"; exit 1; }

.PHONY: checks check-em check-ir check-clock check-xreset check-scan check-bist

checks: check-em check-ir check-clock check-xreset check-scan check-bist

$(check_dirs):
	mkdir -p $@

# Supply EM
em_check = python3 scripts/em_check.py --tech-lef $(CHECK_TECH_LEF) --cell-lef $(CHECK_CELL_LEFS)
em_cases := undersized:VIOLATION malformed:cannot.read no_current:lacks.the.columns off_grid:unclassified

check-em: | $(CHECKS_BUILD)/em
	@$(call accept,$(em_check) --def tests/cases/em_check/grid.def tests/cases/em_check/good/VDD.current.csv,$(CHECKS_BUILD)/em/case_good.log,EM CHECK PASS)
	@for entry in $(em_cases); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; \
	  $(call reject,$(em_check) --def tests/cases/em_check/grid.def tests/cases/em_check/$$name/VDD.current.csv,$(CHECKS_BUILD)/em/case_$$name.log,EM CHECK FAIL,$$reason); \
	done
	@$(call accept,$(em_check) --def $(CHECK_LAYOUT) $(SIGNOFF_RUN)/ir/VDD.current.csv $(SIGNOFF_RUN)/ir/VSS.current.csv,$(CHECKS_BUILD)/em/em.rpt,EM CHECK PASS)
	@grep -E '^(VDD|VSS): ' $(CHECKS_BUILD)/em/em.rpt; tail -n 1 $(CHECKS_BUILD)/em/em.rpt

# Static IR drop
ir_cases := over_limit:VIOLATION not_run:has.no.ir.check no_value:ended.as

check-ir: | $(CHECKS_BUILD)/ir
	@$(call accept,python3 scripts/ir_figure.py tests/cases/ir_figure/within.json,$(CHECKS_BUILD)/ir/case_within.log,IR FIGURE PASS)
	@for entry in $(ir_cases); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; \
	  $(call reject,python3 scripts/ir_figure.py tests/cases/ir_figure/$$name.json,$(CHECKS_BUILD)/ir/case_$$name.log,IR FIGURE FAIL,$$reason); \
	done
	@$(call accept,python3 scripts/ir_figure.py $(SIGNOFF_RUN)/report.json,$(CHECKS_BUILD)/ir/ir.rpt,IR FIGURE PASS)
	@cat $(CHECKS_BUILD)/ir/ir.rpt

# Core clock insertion and trunk width
# The bad inputs are a copy of the layout in which the trunk net with the most wide segments is drawn
# at the default width, and a test tree with one narrow piece that runs past the end of a wide wire.
# A narrow piece wholly inside the wide wire must pass and be named as such.
clock_case = CLOCK_NAME=case_clk CLOCK_PORT=clk CLOCK_SDC=tests/cases/clock_check/tree.sdc
narrowed_net = awk '/^trunk: .* width / && !/pin taper/ { count[$$2]++ } END { for (net in count) if (count[net] > most) { most = count[net]; name = net }; print name }'

check-clock: BRG_THREADS = $(CHECK_THREADS)
check-clock: | $(CHECKS_BUILD)/clock
	@$(call accept,$(clock_case) CLOCK_LAYOUT=tests/cases/clock_check/tree.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/case_tree.log,CLOCK CHECK PASS)
	@awk -v net=trunk -f tests/cases/clock_check/narrow_trunk.awk tests/cases/clock_check/tree.def > $(CHECKS_BUILD)/clock/case_narrow.def
	@$(call reject,$(clock_case) CLOCK_LAYOUT=$(CHECKS_BUILD)/clock/case_narrow.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/case_narrow.log,CLOCK CHECK FAIL,VIOLATION trunk)
	@sed 's/^\( *\)NEW Metal3 ( 13000 20000 ) ( 43200 \* )$$/&\n\1NEW Metal3 TAPER ( 20000 20000 ) ( 20030 * )/' tests/cases/clock_check/tree.def > $(CHECKS_BUILD)/clock/case_within.def
	@grep -q '20030' $(CHECKS_BUILD)/clock/case_within.def
	@$(call accept,$(clock_case) CLOCK_LAYOUT=$(CHECKS_BUILD)/clock/case_within.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/case_within.log,CLOCK CHECK PASS)
	@grep -q 'inside a wide segment' $(CHECKS_BUILD)/clock/case_within.log
	@sed 's/^\( *\)NEW Metal3 ( 13000 20000 ) ( 43200 \* )$$/&\n\1NEW Metal3 TAPER ( 43200 20000 ) ( 46000 * )/' tests/cases/clock_check/tree.def > $(CHECKS_BUILD)/clock/case_overhang.def
	@$(call reject,$(clock_case) CLOCK_LAYOUT=$(CHECKS_BUILD)/clock/case_overhang.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/case_overhang.log,CLOCK CHECK FAIL,VIOLATION trunk: trunk Metal3)
	@$(call accept,CLOCK_LAYOUT=$(CHECK_LAYOUT) CLOCK_SPEF=$(wildcard $(CHECK_SPEF)) $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/clock.rpt,CLOCK CHECK PASS)
	@grep -E '^(clock check|insertion|trunk: [0-9])' $(CHECKS_BUILD)/clock/clock.rpt
	@net=$$($(narrowed_net) $(CHECKS_BUILD)/clock/clock.rpt); \
	  awk -v net=$$net -f tests/cases/clock_check/narrow_trunk.awk $(CHECK_LAYOUT) > $(CHECKS_BUILD)/clock/narrow.def && \
	  $(call reject,CLOCK_LAYOUT=$(CHECKS_BUILD)/clock/narrow.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/narrow.log,CLOCK CHECK FAIL,VIOLATION trunk)

# Four-state reset
# The bad input is a copy of the RTL with the patch applied.
xreset_broken := $(CHECKS_BUILD)/xreset/broken

check-xreset: | $(CHECKS_BUILD)/xreset
	@rm -rf $(xreset_broken) && mkdir -p $(xreset_broken) && cp -r rtl $(xreset_broken)/
	@patch -s -p1 -d $(xreset_broken) < tests/cases/reset_xcheck/oe_without_reset.patch
	@$(call reject,$(check_simulate) scripts/reset_xcheck.sv $(xreset_broken)/rtl/*.sv $(CHECK_MODELS),$(CHECKS_BUILD)/xreset/case_oe_without_reset.log,XRESET FAIL,usb_oe_n_o unknown)
	@$(call accept,$(check_simulate) scripts/reset_xcheck.sv $(BRG_RTL) $(CHECK_MODELS),$(CHECKS_BUILD)/xreset/rtl.rpt,XRESET PASS)
	@$(call accept,$(check_simulate) scripts/reset_xcheck.sv $(XRESET_FILES),$(CHECKS_BUILD)/xreset/xreset.rpt,XRESET PASS)
	@grep -E '^(reset check|XRESET)' $(CHECKS_BUILD)/xreset/xreset.rpt

# Scan shift
# The netlist is written from the routed layout on every run, without the bond pads, which have no
# model. Its fillers stay in, since the kit models them as empty cells. The layout is not a make
# prerequisite, because make would then rebuild the flow's stages whenever their inputs changed.
scan_case := tests/cases/scan_shift
scan_shift = $(check_simulate) scripts/scan_shift.sv
SCAN_NETLIST := $(CHECKS_BUILD)/scan/brg_chip.v

check-scan: | $(CHECKS_BUILD)/scan
	@printf '%s\n' 'source flow/settings/kit.tcl' 'read_lef $$tech_lef' 'foreach lef $$cell_lefs { read_lef $$lef }' \
	  'read_def $(SCAN_LAYOUT)' 'write_verilog -remove_cells {bondpad_70x70} $(SCAN_NETLIST)' \
	  | openroad -no_splash -exit > $(CHECKS_BUILD)/scan/netlist.log 2>&1 && test -s $(SCAN_NETLIST) \
	  || { tail -n 20 $(CHECKS_BUILD)/scan/netlist.log; echo "$(CHECKS_BUILD)/scan/netlist.log: no netlist from $(SCAN_LAYOUT)"; exit 1; }
	@$(call accept,$(scan_shift) $(scan_case)/brg_chip.v $(CHECK_MODELS) +chains=$(scan_case)/chains.log,$(CHECKS_BUILD)/scan/case_good.log,SCAN PASS)
	@$(call reject,$(scan_shift) $(scan_case)/brg_chip.v $(CHECK_MODELS) +chains=$(scan_case)/chains_wrong.log,$(CHECKS_BUILD)/scan/case_wrong.log,SCAN FAIL,chain 5 of 4 registers wrong)
	@$(call reject,$(scan_shift) $(scan_case)/brg_chip.v $(CHECK_MODELS) +chains=$(scan_case)/chains_missing.log,$(CHECKS_BUILD)/scan/case_missing.log,SCAN FAIL,no length for chain 7)
	@rm -rf $(CHECKS_BUILD)/scan/broken && mkdir -p $(CHECKS_BUILD)/scan/broken/$(scan_case) && cp $(scan_case)/brg_chip.v $(CHECKS_BUILD)/scan/broken/$(scan_case)/
	@patch -s -p1 -d $(CHECKS_BUILD)/scan/broken < $(scan_case)/broken_link.patch
	@$(call reject,$(scan_shift) $(CHECKS_BUILD)/scan/broken/$(scan_case)/brg_chip.v $(CHECK_MODELS) +chains=$(scan_case)/chains.log,$(CHECKS_BUILD)/scan/case_broken.log,SCAN FAIL,chain 2 of 5 registers wrong)
	@$(call accept,$(scan_shift) $(SCAN_NETLIST) $(CHECK_MODELS) +chains=$(SCAN_CHAINS),$(CHECKS_BUILD)/scan/scan.rpt,SCAN PASS)
	@grep -E '^(scan|SCAN)' $(CHECKS_BUILD)/scan/scan.rpt
	@awk '/^scan: chain 0 on/ { sub(/, [0-9]+ registers/, ", " ($$6 + 1) " registers") } { print }' $(SCAN_CHAINS) > $(CHECKS_BUILD)/scan/chains_longer.log
	@$(call reject,$(scan_shift) $(SCAN_NETLIST) $(CHECK_MODELS) +chains=$(CHECKS_BUILD)/scan/chains_longer.log,$(CHECKS_BUILD)/scan/longer.log,SCAN FAIL,chain 0 of)

# Memory BIST in bist mode
# The bad input is a copy of the kit's 256x48 SRAM model with one cell stuck at 0, which the BIST
# register must show as a fail of u_offset. Only that macro type is swapped in the model list.
bist_faulty := $(CHECKS_BUILD)/bist/faulty
bist_faulty_model := RM_IHPSG13_1P_256x48_c2_bm_bist.v
bist_faulty_models = $(filter-out %/$(bist_faulty_model),$(CHECK_MODELS)) $(bist_faulty)/$(bist_faulty_model)
bist_check = $(check_simulate) scripts/bist_check.sv

check-bist: | $(CHECKS_BUILD)/bist
	@$(call accept,$(bist_check) $(BRG_RTL) $(CHECK_MODELS),$(CHECKS_BUILD)/bist/rtl.rpt,BIST PASS)
	@rm -rf $(bist_faulty) && mkdir -p $(bist_faulty)
	@install -m 644 $(kit_ref)/sg13g2_sram/verilog/$(bist_faulty_model) $(bist_faulty)/
	@patch -s -p1 -d $(bist_faulty) < tests/cases/bist_check/offset_bit_stuck.patch
	@$(call reject,$(bist_check) $(BIST_NETLIST) $(bist_faulty_models),$(CHECKS_BUILD)/bist/case_offset_bit_stuck.log,BIST FAIL,u_offset failed)
	@$(call accept,$(bist_check) $(BIST_NETLIST) $(CHECK_MODELS),$(CHECKS_BUILD)/bist/bist.rpt,BIST PASS)
	@grep -E '^(bist check|BIST)' $(CHECKS_BUILD)/bist/bist.rpt
