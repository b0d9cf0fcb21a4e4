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
CHECK_BUILD ?= $(BRG_BUILD)
CHECK_LAYOUT ?= $(CHECK_BUILD)/final.def
CHECK_GDS ?= $(CHECK_BUILD)/final.gds
CHECK_NETLIST ?= $(CHECK_BUILD)/final.v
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

# The reset check runs on the RTL and then on the netlist
XRESET_RTL ?= $(BRG_RTL)
XRESET_FILES ?= $(CHECK_NETLIST) $(CHECK_MODELS)
BIST_NETLIST ?= $(CHECK_NETLIST)

# A simulation that runs past this many seconds is stopped and fails
CHECK_TIMEOUT ?= 1800
check_simulate = timeout $(CHECK_TIMEOUT) $(SIMULATE)

check_dirs := $(addprefix $(CHECKS_BUILD)/,em ir clock xreset scan bist tm2)

# Every check first runs on its cases under tests/cases/, and each bad input must be rejected with the
# check's own verdict and the reason named with it, because a crash would also end in a failure.
# Arguments: $(1) command, $(2) log, $(3) verdict, $(4) reason
reject = if $(1) > $(2) 2>&1; then echo "$(2): the bad input passed"; exit 1; fi; \
  grep -q "$(3)" $(2) && grep -q "$(4)" $(2) || { tail -n 20 $(2); echo "$(2): not rejected for $(4)"; exit 1; }; \
  echo "$(notdir $(2)): rejected as expected"

# A command that must pass: $(1) command, $(2) log, $(3) verdict
accept = $(1) > $(2) 2>&1 && grep -q "$(3)" $(2) || { status=$$?; tail -n 40 $(2); \
  test $$status -ne 124 || echo "$(2): stopped after $(CHECK_TIMEOUT) s"; echo "$(2): failed"; exit 1; }

.PHONY: checks check-em check-ir check-clock check-xreset check-scan check-bist check-tm2-spacing power-reports

checks: check-em check-ir check-clock check-xreset check-scan check-bist check-tm2-spacing

$(check_dirs):
	mkdir -p $@

# Supply EM and static IR drop
# Both are judged at 1.25 times the workload's power. Sign-off solves the grid at the workload's own
# power, so both scripts take this factor and scale the solution by it. The core supply is that of
# the typical corner, where sign-off runs the workload and solves the grid.
POWER_SCALE := 1.25
CORE_SUPPLY_VOLTS := 1.2
HANDOFF_DIR ?= build/handoff

em_cases_dir := tests/cases/em_check
em_check = python3 scripts/em_check.py --tech-lef $(CHECK_TECH_LEF) --cell-lef $(CHECK_CELL_LEFS) \
  --scale $(POWER_SCALE) --supply $(CORE_SUPPLY_VOLTS)
em_case = $(em_check) --def $(em_cases_dir)/grid.def
em_cases := undersized:VIOLATION malformed:cannot.read.the.row no_current:lacks.the.columns off_grid:unclassified \
  empty:is.empty no_layer:has.no.resistor.on.TopMetal1 pad_open:no.current.enters.at.IO_BOND_vss \
  power:while.the.core.draws no_power:gives.no.power_mw

# A case folder holds only the inputs that it changes and takes the others from good/
em_case_inputs = report=$(em_cases_dir)/$$name/report.json; test -f $$report || report=$(em_cases_dir)/report.json; \
  files=; for rail in VDD VSS; do file=$(em_cases_dir)/$$name/$$rail.current.csv; \
  test -f $$file || file=$(em_cases_dir)/good/$$rail.current.csv; files="$$files $$file"; done

check-em: | $(CHECKS_BUILD)/em
	@$(call accept,$(em_case) --report $(em_cases_dir)/report.json $(em_cases_dir)/good/VDD.current.csv $(em_cases_dir)/good/VSS.current.csv,$(CHECKS_BUILD)/em/case_good.log,EM CHECK PASS)
	@for entry in $(em_cases); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; $(em_case_inputs); \
	  $(call reject,$(em_case) --report $$report $$files,$(CHECKS_BUILD)/em/case_$$name.log,EM CHECK FAIL,$$reason); \
	done
	@$(call reject,$(em_case) --report $(em_cases_dir)/report.json $(em_cases_dir)/good/VDD.current.csv,$(CHECKS_BUILD)/em/case_no_rail.log,EM CHECK FAIL,no current file for VSS)
	@$(call reject,$(em_case) --report $(em_cases_dir)/report.json $(em_cases_dir)/good/VDD.current.csv $(em_cases_dir)/absent/VSS.current.csv,$(CHECKS_BUILD)/em/case_absent.log,EM CHECK FAIL,cannot read $(em_cases_dir)/absent/VSS.current.csv)
	@$(call reject,$(em_case) --report $(em_cases_dir)/absent/report.json $(em_cases_dir)/good/VDD.current.csv $(em_cases_dir)/good/VSS.current.csv,$(CHECKS_BUILD)/em/case_no_report.log,EM CHECK FAIL,cannot read $(em_cases_dir)/absent/report.json)
	@$(call accept,$(em_check) --def $(CHECK_LAYOUT) --report $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN)/ir/VDD.current.csv $(SIGNOFF_RUN)/ir/VSS.current.csv,$(CHECKS_BUILD)/em/em.rpt,EM CHECK PASS)
	@grep -E '^(VDD|VSS): (worst|the pads)' $(CHECKS_BUILD)/em/em.rpt; tail -n 1 $(CHECKS_BUILD)/em/em.rpt

# The drop maps need only the macros and pads, so the standard cells' LEF is left out to save time
ir_cases_dir := tests/cases/ir_figure
ir_figure = python3 scripts/ir_figure.py --cell-lef $(filter-out %/sg13g2_stdcell.lef,$(CHECK_CELL_LEFS)) \
  --scale $(POWER_SCALE) --supply $(CORE_SUPPLY_VOLTS)
ir_case = $(ir_figure) --def $(em_cases_dir)/grid.def
ir_map = klayout -b -r scripts/ir_map.py
ir_cases := over_limit:VIOLATION not_run:has.no.ir.check no_value:ended.as no_rail:no.drop.is.reported.for.VSS \
  empty_voltage:is.empty bad_voltage:cannot.read.the.row mismatch:does.not.match other_supply:so.its.supply.is

# As for EM, a case folder holds only what it changes and takes the rest from within/
ir_case_inputs = report=$(ir_cases_dir)/$$name/report.json; test -f $$report || report=$(ir_cases_dir)/within/report.json; \
  files=; for rail in VDD VSS; do file=$(ir_cases_dir)/$$name/$$rail.voltage.csv; \
  test -f $$file || file=$(ir_cases_dir)/within/$$rail.voltage.csv; files="$$files $$file"; done

check-ir: | $(CHECKS_BUILD)/ir
	@$(call accept,$(ir_case) $(ir_cases_dir)/within/report.json --voltage $(ir_cases_dir)/within/VDD.voltage.csv $(ir_cases_dir)/within/VSS.voltage.csv --tiles $(CHECKS_BUILD)/ir/case_tiles,$(CHECKS_BUILD)/ir/case_within.log,IR FIGURE PASS)
	@$(call accept,$(ir_map) -rd tiles=$(CHECKS_BUILD)/ir/case_tiles/VDD.tiles.json -rd picture=$(CHECKS_BUILD)/ir/case_VDD.png,$(CHECKS_BUILD)/ir/case_map.log,IR MAP PASS)
	@for entry in $(ir_cases); do \
	  name=$${entry%%:*}; reason=$${entry#*:}; $(ir_case_inputs); \
	  $(call reject,$(ir_case) $$report --voltage $$files,$(CHECKS_BUILD)/ir/case_$$name.log,IR FIGURE FAIL,$$reason); \
	done
	@$(call reject,$(ir_case) $(ir_cases_dir)/within/report.json --voltage $(ir_cases_dir)/within/VDD.voltage.csv,$(CHECKS_BUILD)/ir/case_no_voltage.log,IR FIGURE FAIL,no voltage file for VSS)
	@$(call reject,$(ir_case) $(ir_cases_dir)/within/report.json --voltage $(ir_cases_dir)/within/VDD.voltage.csv $(ir_cases_dir)/absent/VSS.voltage.csv,$(CHECKS_BUILD)/ir/case_absent.log,IR FIGURE FAIL,cannot read $(ir_cases_dir)/absent/VSS.voltage.csv)
	@$(call reject,$(ir_map) -rd tiles=tests/cases/ir_map/no_tiles.json -rd picture=$(CHECKS_BUILD)/ir/case_no_tiles.png,$(CHECKS_BUILD)/ir/case_no_tiles.log,IR MAP FAIL,has no tiles with a drop)
	@$(call accept,$(ir_figure) --def $(CHECK_LAYOUT) $(SIGNOFF_RUN)/report.json --voltage $(SIGNOFF_RUN)/ir/VDD.voltage.csv $(SIGNOFF_RUN)/ir/VSS.voltage.csv --tiles $(CHECKS_BUILD)/ir/tiles,$(CHECKS_BUILD)/ir/ir.rpt,IR FIGURE PASS)
	@for rail in VDD VSS; do \
	  $(call accept,$(ir_map) -rd tiles=$(CHECKS_BUILD)/ir/tiles/$$rail.tiles.json -rd picture=$(CHECKS_BUILD)/ir/ir_$$rail.png,$(CHECKS_BUILD)/ir/map_$$rail.log,IR MAP PASS); \
	done
	@cat $(CHECKS_BUILD)/ir/ir.rpt

# Hand-off copies of the IR and EM reports and the drop maps
power-reports: check-em check-ir
	@mkdir -p $(HANDOFF_DIR)/power
	@cp $(CHECKS_BUILD)/em/em.rpt $(CHECKS_BUILD)/ir/ir.rpt $(CHECKS_BUILD)/ir/ir_VDD.png $(CHECKS_BUILD)/ir/ir_VSS.png $(HANDOFF_DIR)/power/
	@echo "power reports: $(HANDOFF_DIR)/power"

# Supply grid without the decaps
# The grid solver ties all supply pin shapes of a cell to one node, so each decap acts as a jumper
# along its Metal1 rail. Decaps draw no static current, so the same solve on a copy of the layout
# without them gives the grid's figures as drawn. It is a comparison: check-em and check-ir on the
# whole layout stay the reported figures. The workload's power may differ from that of SIGNOFF_RUN
# only by the decaps' leakage, which the grid solve does not load.
NO_DECAPS_DIR := $(CHECKS_BUILD)/no_decaps
NO_DECAPS_RUN ?= build/signoff/no_decaps
NO_DECAPS_CORES ?= 4
no_decaps_layout := $(NO_DECAPS_DIR)/final.def
no_decaps_power = sed -n 's/^  "power_mw": \([-+0-9.eE]*\),*$$/\1/p' $(1)/report.json

.PHONY: ir-em-without-decaps

ir-em-without-decaps:
	@test -f $(SIGNOFF_RUN)/report.json -a -f $(SIGNOFF_RUN)/power/instances.tsv \
	  || { echo "ir-em-without-decaps: $(SIGNOFF_RUN) holds no power report to compare with"; exit 1; }
	@mkdir -p $(NO_DECAPS_DIR)
	@$(call accept,python3 scripts/remove_decaps.py $(CHECK_LAYOUT) $(no_decaps_layout) --cell-lef $(CHECK_CELL_LEFS),$(NO_DECAPS_DIR)/remove_decaps.log,REMOVE DECAPS PASS)
	@grep '^removed' $(NO_DECAPS_DIR)/remove_decaps.log
	@$(call accept,signoff run scripts/grid_without_decaps.toml -j $(NO_DECAPS_CORES) --only power$(comma)ir --out $(NO_DECAPS_RUN) -D layout=$(no_decaps_layout),$(NO_DECAPS_DIR)/signoff.log,^SIGNOFF PARTIAL .*: 2 passed; not run)
	@grep -E '^(PASS|FAIL)  (power|ir) ' $(NO_DECAPS_DIR)/signoff.log
	@with=$$($(call no_decaps_power,$(SIGNOFF_RUN))); without=$$($(call no_decaps_power,$(NO_DECAPS_RUN))); \
	  leakage=$$(awk -F'\t' '$$2 ~ /^sg13g2_decap_/ { sum += $$5 } END { printf "%.6f", sum * 1000 }' $(SIGNOFF_RUN)/power/instances.tsv); \
	  test -n "$$with" -a -n "$$without" -a -n "$$leakage" || { echo "ir-em-without-decaps: no workload power in $(SIGNOFF_RUN) or $(NO_DECAPS_RUN)"; exit 1; }; \
	  awk -v with=$$with -v without=$$without -v leakage=$$leakage 'BEGIN { \
	    printf "workload power: %.3f mW with the decaps (%s), %.3f mW without, their leakage %.3f mW\n", with, "$(SIGNOFF_RUN)", without, leakage; \
	    difference = with - leakage - without; if (difference < 0) difference = -difference; \
	    if (difference > 0.01) { print "ir-em-without-decaps: the workload power differs by more than the leakage of the decaps"; exit 1 } }'
	@$(call accept,$(em_check) --def $(no_decaps_layout) --report $(NO_DECAPS_RUN)/report.json $(NO_DECAPS_RUN)/ir/VDD.current.csv $(NO_DECAPS_RUN)/ir/VSS.current.csv,$(NO_DECAPS_DIR)/em.rpt,EM CHECK PASS)
	@grep -E '^(VDD|VSS): (worst|the pads)' $(NO_DECAPS_DIR)/em.rpt
	@$(call accept,$(ir_figure) --def $(no_decaps_layout) $(NO_DECAPS_RUN)/report.json --voltage $(NO_DECAPS_RUN)/ir/VDD.voltage.csv $(NO_DECAPS_RUN)/ir/VSS.voltage.csv,$(NO_DECAPS_DIR)/ir.rpt,IR FIGURE PASS)
	@cat $(NO_DECAPS_DIR)/ir.rpt

# Core clock insertion and trunk width
# The bad inputs are a copy of the layout in which the trunk net with the most wide segments is drawn
# at the default width, a test tree with one narrow piece that runs past the end of a wide wire, and
# one whose narrow patch runs past both the wide wire and the landing of a via on it. A narrow piece
# wholly inside the wide wire, and one inside the wide wire and that via's landing, must pass and be
# named as such.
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
	@sed 's/^\( *\)NEW Metal3 ( 13000 20000 ) ( 43200 \* )$$/&\n\1NEW Metal3 ( 43300 20000 ) Via2_YX\n\1NEW Metal3 TAPER ( 43300 20000 ) ( 43345 * )/' tests/cases/clock_check/tree.def > $(CHECKS_BUILD)/clock/case_landing.def
	@grep -q '43345' $(CHECKS_BUILD)/clock/case_landing.def
	@$(call accept,$(clock_case) CLOCK_LAYOUT=$(CHECKS_BUILD)/clock/case_landing.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/case_landing.log,CLOCK CHECK PASS)
	@grep -q 'inside wide metal and via landings' $(CHECKS_BUILD)/clock/case_landing.log
	@sed 's/ 43345 / 43400 /' $(CHECKS_BUILD)/clock/case_landing.def > $(CHECKS_BUILD)/clock/case_past_landing.def
	@$(call reject,$(clock_case) CLOCK_LAYOUT=$(CHECKS_BUILD)/clock/case_past_landing.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/case_past_landing.log,CLOCK CHECK FAIL,VIOLATION trunk: trunk Metal3)
	@$(call accept,CLOCK_LAYOUT=$(CHECK_LAYOUT) CLOCK_SPEF=$(wildcard $(CHECK_SPEF)) $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/clock.rpt,CLOCK CHECK PASS)
	@grep -E '^(clock check|insertion|trunk: [0-9])' $(CHECKS_BUILD)/clock/clock.rpt
	@net=$$($(narrowed_net) $(CHECKS_BUILD)/clock/clock.rpt); \
	  awk -v net=$$net -f tests/cases/clock_check/narrow_trunk.awk $(CHECK_LAYOUT) > $(CHECKS_BUILD)/clock/narrow.def && \
	  $(call reject,CLOCK_LAYOUT=$(CHECKS_BUILD)/clock/narrow.def $(PLACE_ROUTE) scripts/clock_check.tcl,$(CHECKS_BUILD)/clock/narrow.log,CLOCK CHECK FAIL,VIOLATION trunk)

# TopMetal2 beside wide lines, the kit's rule TM2.bR as its design rule reads
# Neither the sign-off command's DRC nor the kit's deck reports two wide lines closer than 5 um. The
# cases are small layouts written by tests/cases/tm2_spacing/make_cases.py: three must pass and four
# must be rejected, among them two 10 um lines 3 um apart.
tm2_cases_dir := $(CHECKS_BUILD)/tm2/cases
tm2_check = python3 scripts/tm2_spacing.py --gds

check-tm2-spacing: | $(CHECKS_BUILD)/tm2
	@python3 tests/cases/tm2_spacing/make_cases.py $(tm2_cases_dir)
	@for name in good short_run narrow_pair; do \
	  $(call accept,$(tm2_check) $(tm2_cases_dir)/$$name.gds,$(CHECKS_BUILD)/tm2/case_$$name.log,TM2 SPACING PASS); \
	done
	@for entry in wide_pair:VIOLATION.TM2.bR.at..50.00,.11.50. thin_beside_wide:space.4.00.um wide_notch:over.80.00.um \
	  no_topmetal2:has.no.TopMetal2; do name=$${entry%%:*}; reason=$${entry#*:}; \
	  $(call reject,$(tm2_check) $(tm2_cases_dir)/$$name.gds,$(CHECKS_BUILD)/tm2/case_$$name.log,TM2 SPACING FAIL,$$reason); \
	done
	@$(call accept,$(tm2_check) $(CHECK_GDS) --top brg_chip,$(CHECKS_BUILD)/tm2/tm2.rpt,TM2 SPACING PASS)
	@tail -n 2 $(CHECKS_BUILD)/tm2/tm2.rpt

# Four-state reset
# The bad input is a copy of the RTL with the patch applied.
xreset_broken := $(CHECKS_BUILD)/xreset/broken

check-xreset: | $(CHECKS_BUILD)/xreset
	@rm -rf $(xreset_broken) && mkdir -p $(xreset_broken) && cp -r rtl $(xreset_broken)/
	@patch -s -p1 -d $(xreset_broken) < tests/cases/reset_xcheck/oe_without_reset.patch
	@$(call reject,$(check_simulate) scripts/reset_xcheck.sv $(xreset_broken)/rtl/*.sv $(CHECK_MODELS),$(CHECKS_BUILD)/xreset/case_oe_without_reset.log,XRESET FAIL,usb_oe_n_o unknown)
	@$(call accept,$(check_simulate) scripts/reset_xcheck.sv $(XRESET_RTL) $(CHECK_MODELS),$(CHECKS_BUILD)/xreset/rtl.rpt,XRESET PASS)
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

# Worst paths and their causes, and the flow's reading of sign-off's worst endpoints
# Both read a sign-off run's parasitics and slacks. They are records rather than checks, but a report
# that cannot be read must still stop them, as the truncated case shows.
paths_dir := $(CHECKS_BUILD)/paths
paths_corners := slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: report-worst-paths report-timing-compare

report-worst-paths:
	@mkdir -p $(paths_dir)
	@$(call reject,python3 scripts/worst_paths.py tests/cases/worst_paths/truncated.rpt --side hold,$(paths_dir)/case_truncated.log,WORST PATHS FAIL,has no slack)
	@for mode in func shift bist; do for entry in $(paths_corners); do \
	  corner=$${entry%%:*}; name=$${entry#*:}; side=$$([ $$corner = slow ] && echo setup || echo hold); \
	  WORST_MODE=$$mode WORST_CORNER=$$corner WORST_SPEF=$(SIGNOFF_RUN)/parasitics/$$name.spef \
	    WORST_REPORT=$(paths_dir)/$${mode}_$$corner.rpt WORST_DB=$(BRG_BUILD)/13_fill.odb \
	    $(PLACE_ROUTE) scripts/worst_paths.tcl > $(paths_dir)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(paths_dir)/$${mode}_$$corner.log; exit 1; }; \
	  python3 scripts/worst_paths.py $(paths_dir)/$${mode}_$$corner.rpt --side $$side \
	    $$([ $$side = setup ] && echo --by-group) > $(paths_dir)/$${mode}_$$corner.txt || { cat $(paths_dir)/$${mode}_$$corner.txt; exit 1; }; \
	  echo "== $$mode $$corner $$side"; grep -E '^(group|  causes)' $(paths_dir)/$${mode}_$$corner.txt; \
	done; done

# The 40 worst hold endpoints at the fast corner and setup endpoints at the slow corner, in func mode
report-timing-compare:
	@mkdir -p $(paths_dir)
	@for entry in fast:fast_1p32V_m40C:min:hold slow:slow_1p08V_125C:max:setup; do \
	  set -- $$(echo $$entry | tr : ' '); corner=$$1; name=$$2; side=$$3; check=$$4; \
	  awk -F'\t' -v side=$$side -v check=$$check -v corner=$$corner '$$1 == "slack" && $$2 == side && $$3 == check { print corner "\t" side "\t" $$5 "\t" $$6 }' \
	    $(SIGNOFF_RUN)/timing/func/$$name/sta.tsv | sort -t "$$(printf '\t')" -k3,3g | head -n 40; \
	done > $(paths_dir)/compare_ends.txt
	@test $$(wc -l < $(paths_dir)/compare_ends.txt) -eq 80 || { echo "report-timing-compare: sign-off's slacks in $(SIGNOFF_RUN) are missing"; exit 1; }
	@COMPARE_STAGE=13_fill COMPARE_ENDS=$(paths_dir)/compare_ends.txt COMPARE_REPORT=$(paths_dir)/compare.txt \
	  $(PLACE_ROUTE) scripts/timing_compare.tcl > $(paths_dir)/compare.log 2>&1 || { tail -n 20 $(paths_dir)/compare.log; exit 1; }
	@cat $(paths_dir)/compare.txt
