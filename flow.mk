# Physical flow of brg_chip, from synthesis to the routed GDS, with its checks
# Every output lands in BRG_BUILD. Each stage reads the checkpoint of the one before it.

ifndef TOOLS_MK
include tools/tools.mk
endif

BRG_BUILD ?= build/brg
BRG_RTL ?= $(sort $(wildcard rtl/*.sv))
export BRG_BUILD BRG_RTL

# The functional constraints, which every stage times with, and the sign-off command's port budget
# procedures that they source
flow_sdc := constraints/brg_func.sdc constraints/brg_board.sdc constraints/brg_crossings.sdc /opt/signoff/sdc.tcl
flow_hooks := $(sort $(wildcard $(BRG_HOOKS)/*.tcl))

# Inputs of a stage script: the script, the common procedures, the settings that it sources, the
# constraints and the tool hooks
stage_inputs = flow/$(1).tcl flow/common.tcl flow/settings/kit.tcl \
    $(shell sed -n 's/^ *source \(flow\/[a-z_/]*\.tcl\)$$/\1/p' flow/$(1).tcl) $(flow_sdc) $(flow_hooks)

# A failed stage leaves no output behind that a later call could take for finished
.DELETE_ON_ERROR:

# Runs a stage's command with its log, and shows the log's end if the stage fails
run_stage = ( $(1) ) > $(BRG_BUILD)/$(2).log 2>&1 || { tail -n 40 $(BRG_BUILD)/$(2).log; exit 1; }

# Content stamps
# A stage depends on its stamp alone, which holds the hashes of the stage's input files and the
# command line that runs it. Make runs every stamp's recipe, but the recipe rewrites the stamp only
# when that text changes, so a stage reruns when an input's content changes and not when its date
# does. A stage whose output comes out the same leaves the stamps after it alone.
BRG_STAMPS := $(BRG_BUILD)/stamps

define stamp_rule
$(BRG_STAMPS)/$(1): $(2) FORCE | $(BRG_STAMPS)
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

stamp = $(BRG_STAMPS)/$(1)

.PHONY: FORCE synth floorplan global-place place cts picture picture-cts reference \
    check-floorplan check-flow-faults equivalence check-equivalence-fault early check-eco-spares check-eco-decaps check-trunk-stage \
    global-route detail-route eco trunk spares decap fill gds route picture-routed picture-spare probe-pad-straps
FORCE:

$(BRG_BUILD) $(BRG_STAMPS):
	mkdir -p $@

# Stages and their inputs
synth_command := $(SYNTHESIZE)
stage_command = $(PLACE_ROUTE) flow/$(1).tcl

# A stage that starts from another checkpoint than the one numbered before it, $(2), after script $(1)
stage_from = BRG_FROM=$(2) $(call stage_command,$(1))

$(eval $(call stamp_rule,synth,$(BRG_RTL) tools/synth.tcl flow/settings/kit.tcl $(flow_sdc),$(synth_command)))
$(eval $(call stamp_rule,1_floorplan,$(BRG_BUILD)/synth.v $(call stage_inputs,floorplan),$(call stage_command,floorplan)))
$(eval $(call stamp_rule,2_macros,$(BRG_BUILD)/1_floorplan.odb $(call stage_inputs,macros),$(call stage_command,macros)))
$(eval $(call stamp_rule,3_keepout,$(BRG_BUILD)/2_macros.odb $(call stage_inputs,keepout),$(call stage_command,keepout)))
$(eval $(call stamp_rule,4_power,$(BRG_BUILD)/3_keepout.odb $(call stage_inputs,power),$(call stage_command,power)))
$(eval $(call stamp_rule,5_scan,$(BRG_BUILD)/4_power.odb $(call stage_inputs,scan_swap),$(call stage_command,scan_swap)))
global_place_command := $(call stage_from,global_place,5_spares)
detail_route_command := $(call stage_from,detail_route,10_decap)
fill_command := $(call stage_command,fill)
$(eval $(call stamp_rule,5_spares,$(BRG_BUILD)/5_scan.odb $(call stage_inputs,spares),$(call stage_command,spares)))
$(eval $(call stamp_rule,6_global_place,$(BRG_BUILD)/5_spares.odb $(call stage_inputs,global_place),$(global_place_command)))
$(eval $(call stamp_rule,7_scan_stitch,$(BRG_BUILD)/6_global_place.odb $(call stage_inputs,scan_stitch),$(call stage_command,scan_stitch)))
$(eval $(call stamp_rule,8_detail_place,$(BRG_BUILD)/7_scan_stitch.odb $(call stage_inputs,detail_place),$(call stage_command,detail_place)))
$(eval $(call stamp_rule,9_cts,$(BRG_BUILD)/8_detail_place.odb $(call stage_inputs,cts),$(call stage_command,cts)))
$(eval $(call stamp_rule,10_global_route,$(BRG_BUILD)/9_cts.odb $(call stage_inputs,global_route),$(call stage_command,global_route)))
$(eval $(call stamp_rule,10_decap,$(BRG_BUILD)/10_global_route.odb $(call stage_inputs,decap),$(call stage_command,decap)))
$(eval $(call stamp_rule,11_detail_route,$(BRG_BUILD)/10_decap.odb $(call stage_inputs,detail_route),$(detail_route_command)))
$(eval $(call stamp_rule,12_eco,$(BRG_BUILD)/11_detail_route.odb $(call stage_inputs,eco) constraints/brg_shift.sdc,$(call stage_command,eco)))
$(eval $(call stamp_rule,12_trunk,$(BRG_BUILD)/12_eco.odb $(call stage_inputs,trunk),$(call stage_command,trunk)))
$(eval $(call stamp_rule,13_fill,$(BRG_BUILD)/12_trunk.odb $(call stage_inputs,fill),$(fill_command)))

synth: $(BRG_BUILD)/synth.v
floorplan: $(BRG_BUILD)/4_power.odb
global-place: $(BRG_BUILD)/6_global_place.odb
place: $(BRG_BUILD)/placed.def
cts: $(BRG_BUILD)/cts.def
picture: $(BRG_BUILD)/brg_placed.png
picture-cts: $(BRG_BUILD)/brg_cts.png
global-route: $(BRG_BUILD)/10_global_route.odb
detail-route: $(BRG_BUILD)/11_detail_route.odb
eco: $(BRG_BUILD)/12_eco.odb
trunk: $(BRG_BUILD)/12_trunk.odb
spares: $(BRG_BUILD)/5_spares.odb
decap: $(BRG_BUILD)/10_decap.odb
fill: $(BRG_BUILD)/final.def
gds: $(BRG_BUILD)/final.gds
route: $(BRG_BUILD)/final.gds $(BRG_BUILD)/brg_routed.png
picture-routed: $(BRG_BUILD)/brg_routed.png

# Synthesis also keeps its inner stages, which guide the equivalence check
$(BRG_BUILD)/synth.v: $(call stamp,synth) | $(BRG_BUILD)
	rm -rf $(BRG_BUILD)/synth_stages
	$(call run_stage,$(synth_command),synth)
	@tail -n 4 $(BRG_BUILD)/synth_results.rpt

$(BRG_BUILD)/1_floorplan.odb: $(call stamp,1_floorplan)
	$(call run_stage,$(call stage_command,floorplan),1_floorplan)

$(BRG_BUILD)/2_macros.odb: $(call stamp,2_macros)
	$(call run_stage,$(call stage_command,macros),2_macros)

$(BRG_BUILD)/3_keepout.odb: $(call stamp,3_keepout)
	$(call run_stage,$(call stage_command,keepout),3_keepout)

$(BRG_BUILD)/4_power.odb: $(call stamp,4_power)
	$(call run_stage,$(call stage_command,power),4_power)

$(BRG_BUILD)/5_scan.odb: $(call stamp,5_scan)
	$(call run_stage,$(call stage_command,scan_swap),5_scan)

# Spare groups, placed and fixed before global placement
$(BRG_BUILD)/5_spares.odb: $(call stamp,5_spares)
	$(call run_stage,$(call stage_command,spares),5_spares)
	@grep '^spares: ' $(BRG_BUILD)/5_spares.log

$(BRG_BUILD)/6_global_place.odb: $(call stamp,6_global_place)
	$(call run_stage,$(global_place_command),6_global_place)

$(BRG_BUILD)/7_scan_stitch.odb: $(call stamp,7_scan_stitch)
	$(call run_stage,$(call stage_command,scan_stitch),7_scan_stitch)

# Detailed placement and timing repair; the netlist written here is the one the equivalence check proves
$(BRG_BUILD)/8_detail_place.odb $(BRG_BUILD)/placed.def $(BRG_BUILD)/placed.v &: $(call stamp,8_detail_place)
	$(call run_stage,$(call stage_command,detail_place),8_detail_place)

# Clock trees, with timing repair behind them
$(BRG_BUILD)/9_cts.odb $(BRG_BUILD)/cts.def $(BRG_BUILD)/cts.v &: $(call stamp,9_cts)
	$(call run_stage,$(call stage_command,cts),9_cts)

# Routing: global route with the repairs and antennas, detailed route, the routed ECO, then the
# filler cells and the final database
$(BRG_BUILD)/10_global_route.odb: $(call stamp,10_global_route)
	$(call run_stage,$(call stage_command,global_route),10_global_route)

# Decaps after global routing, where the flow's own drop analysis is worst first
$(BRG_BUILD)/10_decap.odb: $(call stamp,10_decap)
	$(call run_stage,$(call stage_command,decap),10_decap)
	@grep '^decap: ' $(BRG_BUILD)/10_decap.log

$(BRG_BUILD)/11_detail_route.odb: $(call stamp,11_detail_route)
	$(call run_stage,$(detail_route_command),11_detail_route)

$(BRG_BUILD)/12_eco.odb: $(call stamp,12_eco)
	$(call run_stage,$(call stage_command,eco),12_eco)

# The trunk's narrow pieces, which the router leaves where other metal is close, redrawn at its width
$(BRG_BUILD)/12_trunk.odb: $(call stamp,12_trunk)
	$(call run_stage,$(call stage_command,trunk),12_trunk)
	@grep '^trunk: ' $(BRG_BUILD)/12_trunk.log

$(BRG_BUILD)/13_fill.odb $(BRG_BUILD)/final.odb $(BRG_BUILD)/final.def $(BRG_BUILD)/final.v &: $(call stamp,13_fill)
	$(call run_stage,$(fill_command),13_fill)

# Stream-out in KLayout with the kit's technology: the DEF merged with the kit's layouts and its
# seal ring for the die into the top cell, then the density fill of every layer from Activ to
# TopMetal2, which keeps out of the DEF's blockages.
kit_klayout := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
klayout_kit = PDK=ihp-sg13g2 KLAYOUT_PATH=$(kit_klayout) klayout -n sg13g2 -zz
kit_views = $(shell printf 'source flow/settings/kit.tcl\nsource flow/settings/route.tcl\nputs $(1)\n' | tclsh)
gds_lefs := $(call kit_views,"$$tech_lef $$cell_lefs")
gds_layouts := $(call kit_views,$$cell_layouts)
gds_map := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

gds_in = mkdir -p $(1)/gds && \
    $(klayout_kit) -r scripts/gds_merge.py -rd def=$(1)/final.def -rd lefs="$(gds_lefs)" \
        -rd layouts="$(gds_layouts)" -rd layer_map=$(gds_map) \
        -rd sealring_script=$(kit_klayout)/tech/scripts/sealring.py -rd output=$(1)/gds/merged.gds && \
    $(klayout_kit) -r scripts/fill.py -rd input=$(1)/gds/merged.gds -rd def=$(1)/final.def \
        -rd output=$(1)/final.gds -rd threads=$(BRG_THREADS)
gds_command = $(call gds_in,$(BRG_BUILD))

$(eval $(call stamp_rule,gds,$(BRG_BUILD)/final.def scripts/gds_merge.py scripts/fill.py flow/settings/route.tcl,$(gds_command)))

$(BRG_BUILD)/final.gds: $(call stamp,gds)
	$(call run_stage,$(gds_command),gds)
	@grep '^gds merge' $(BRG_BUILD)/gds.log

# The pictures are drawn by OpenROAD's viewer, since the router draws none
$(eval $(call stamp_rule,picture_placed,$(BRG_BUILD)/placed.def flow/picture.tcl flow/settings/kit.tcl,placed))
$(eval $(call stamp_rule,picture_cts,$(BRG_BUILD)/cts.def flow/picture.tcl flow/settings/kit.tcl,cts))

$(BRG_BUILD)/brg_placed.png: $(call stamp,picture_placed)
	$(call run_stage,BRG_PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen openroad -threads $(BRG_THREADS) -exit flow/picture.tcl,picture_placed)

$(BRG_BUILD)/brg_cts.png: $(call stamp,picture_cts)
	$(call run_stage,BRG_PICTURE_STAGE=cts QT_QPA_PLATFORM=offscreen openroad -threads $(BRG_THREADS) -exit flow/picture.tcl,picture_cts)

# The routed picture is drawn from a copy of the final DEF under the picture's name, with a small copy
# beside it
$(eval $(call stamp_rule,picture_routed,$(BRG_BUILD)/final.def flow/picture.tcl flow/settings/kit.tcl,routed))

$(BRG_BUILD)/brg_routed.png: $(call stamp,picture_routed)
	cp $(BRG_BUILD)/final.def $(BRG_BUILD)/routed.def
	$(call run_stage,BRG_PICTURE_STAGE=routed QT_QPA_PLATFORM=offscreen openroad -threads $(BRG_THREADS) -exit flow/picture.tcl,picture_routed)
	rm -f $(BRG_BUILD)/routed.def
	convert $@ -resize 800x800 $(BRG_BUILD)/brg_routed_small.png

# A window of the routed rows round the first spare group, with its decaps and fillers
spare_window := 500 520 620 620

picture-spare: $(BRG_BUILD)/final.def flow/picture.tcl
	cp $(BRG_BUILD)/final.def $(BRG_BUILD)/routed.def
	$(call run_stage,BRG_PICTURE_STAGE=routed BRG_PICTURE_AREA="$(spare_window)" QT_QPA_PLATFORM=offscreen openroad -threads $(BRG_THREADS) -exit flow/picture.tcl,picture_spare)
	rm -f $(BRG_BUILD)/routed.def

# The check passes on the placed design and must fail on each fault of tests/cases/floorplan_faults.tcl
check-floorplan: $(BRG_BUILD)/placed.def scripts/check_floorplan.tcl
	$(PLACE_ROUTE) scripts/check_floorplan.tcl > $(BRG_BUILD)/check_floorplan.log 2>&1 || { tail -n 40 $(BRG_BUILD)/check_floorplan.log; exit 1; }
	@grep '^floorplan check' $(BRG_BUILD)/check_floorplan.log
	@if BRG_CHECK_FAULTS=tests/cases/floorplan_faults.tcl $(PLACE_ROUTE) scripts/check_floorplan.tcl > $(BRG_BUILD)/check_floorplan_faults.log 2>&1; then \
	    echo "floorplan check: passed the faulty design"; exit 1; fi
	@for fault in $$(sed -n 's/^# expect: //p' tests/cases/floorplan_faults.tcl); do \
	    grep -q "FAULT $$fault" $(BRG_BUILD)/check_floorplan_faults.log || { echo "floorplan check: missed fault $$fault"; exit 1; }; done
	@echo "floorplan check: every planted fault found"

# Global placement must stop on each fault of tests/cases/flow_*.tcl, run on a copy of the checkpoint it starts from
flow_faults := $(wildcard tests/cases/flow_*.tcl)

check-flow-faults: $(BRG_BUILD)/5_spares.odb
	@mkdir -p $(BRG_BUILD)/flow_faults
	@cp $(BRG_BUILD)/5_spares.odb $(BRG_BUILD)/flow_faults/
	@for case in $(flow_faults); do \
	    name=$$(basename $$case .tcl); \
	    if BRG_BUILD=$(BRG_BUILD)/flow_faults BRG_FLOW_CASE=$$case $(global_place_command) > $(BRG_BUILD)/flow_faults/$$name.log 2>&1; then \
	        echo "flow fault $$name: the flow went on"; exit 1; fi; \
	    grep -q "$$(sed -n 's/^# expect: //p' $$case)" $(BRG_BUILD)/flow_faults/$$name.log || { echo "flow fault $$name: stopped for another reason"; tail -n 5 $(BRG_BUILD)/flow_faults/$$name.log; exit 1; }; \
	    echo "flow fault $$name: stopped as it should"; done

# Equivalence of the flow's last netlist with the RTL
# EQ_STAGE names the netlist: placed (after scan stitch and placement repair) or cts. Each check runs
# in its own folder, with the reference, the netlist and the synthesis stages one level below it.
EQ_STAGE ?= placed
EQ_DIR := $(BRG_BUILD)/equivalence
$(eval $(call stamp_rule,reference,$(BRG_RTL) $(EQ_TOP_FILE),$(EQ_REFERENCE)))

reference: $(EQ_DIR)/reference.v

$(EQ_DIR)/reference.v: $(call stamp,reference)
	mkdir -p $(EQ_DIR)
	$(call run_stage,$(EQ_REFERENCE),equivalence_reference)

# Inputs of a check in folder $(1), with the netlist $(2)
eq_inputs = rm -rf $(1) && mkdir -p $(1)/in/stages && \
    cp $(EQ_DIR)/reference.v $(EQ_DIR)/reference.v.boxes $(1)/in/ && \
    cp $(EQ_TOP_FILE) $(1)/in/top.v && \
    cp -r $(BRG_BUILD)/synth_stages/. $(1)/in/stages/ && \
    $(call eq_netlist_copy,$(2),$(1)/in/netlist.v) && \
    $(call eq_job,$(1))

equivalence: $(EQ_DIR)/reference.v $(BRG_BUILD)/$(EQ_STAGE).v $(BRG_BUILD)/synth.v
	@$(call eq_inputs,$(EQ_DIR)/$(EQ_STAGE),$(BRG_BUILD)/$(EQ_STAGE).v)
	$(call run_stage,$(call CHECK_EQUIVALENCE,$(EQ_DIR)/$(EQ_STAGE)),equivalence_$(EQ_STAGE))
	@$(call EQ_VERDICT,$(BRG_BUILD)/equivalence_$(EQ_STAGE).log)

# The check must refuse the netlist with the pads of usb_rd_n_o and usb_wr_n_o swapped
check-equivalence-fault: $(EQ_DIR)/reference.v $(BRG_BUILD)/$(EQ_STAGE).v $(BRG_BUILD)/synth.v
	sed -e 's/\.pad(usb_rd_n_o)/.pad(usb_swapped)/' -e 's/\.pad(usb_wr_n_o)/.pad(usb_rd_n_o)/' -e 's/\.pad(usb_swapped)/.pad(usb_wr_n_o)/' \
	    $(BRG_BUILD)/$(EQ_STAGE).v > $(BRG_BUILD)/$(EQ_STAGE)_fault.v
	@$(call eq_inputs,$(EQ_DIR)/fault,$(BRG_BUILD)/$(EQ_STAGE)_fault.v)
	@if ( $(call CHECK_EQUIVALENCE,$(EQ_DIR)/fault) ) > $(BRG_BUILD)/equivalence_fault.log 2>&1; then \
	    echo "equivalence: the faulty netlist passed"; exit 1; fi
	@$(call EQ_DIFFERS,$(BRG_BUILD)/equivalence_fault.log) || { echo "equivalence: the faulty netlist failed for another reason"; tail -n 5 $(BRG_BUILD)/equivalence_fault.log; exit 1; }
	@echo "equivalence: the planted fault was found"

# The sign-off command's early checks on the placed design
BRG_SIGNOFF_CONFIG ?= signoff/brg.toml

early: $(BRG_BUILD)/placed.def
	signoff run $(BRG_SIGNOFF_CONFIG) -j $(BRG_THREADS) --early $(BRG_BUILD)/placed.def > $(BRG_BUILD)/early.log 2>&1 || { tail -n 40 $(BRG_BUILD)/early.log; exit 1; }
	@tail -n 3 $(BRG_BUILD)/early.log

# Pad straps of the power stage by side, with the top metals' directions as built and turned
probe-pad-straps: $(BRG_BUILD)/3_keepout.odb
	@for ring in "TopMetal2 TopMetal1" "TopMetal1 TopMetal2"; do for flip in 0 1; do \
	    PROBE_RING="$$ring" PROBE_FLIP=$$flip $(PLACE_ROUTE) scripts/pad_strap_probe.tcl 2>&1 | grep '^pad straps:' || exit 1; \
	done; done

# Routed ECO cases, each on a copy of the routed database
# The ECO must run through a spare group whose inputs, clock pins among them, all hang on one tie
# cell, and route the tie net to all of them. The net check must fail on that net with one more pin
# that no wire reaches.
eco_case = rm -rf $(BRG_BUILD)/$(1) && mkdir -p $(BRG_BUILD)/$(1) && cp $(BRG_BUILD)/11_detail_route.odb $(BRG_BUILD)/$(1)/ && \
    if ! BRG_BUILD=$(BRG_BUILD)/$(1) BRG_FLOW_CASE=tests/cases/$(2).tcl $(call stage_command,eco) > $(BRG_BUILD)/$(1)/eco.log 2>&1; then \
    tail -n 5 $(BRG_BUILD)/$(1)/eco.log; echo "eco case: the stage stopped"; exit 1; fi; \
    grep "$$(sed -n 's/^\# expect: //p' tests/cases/$(2).tcl)" $(BRG_BUILD)/$(1)/eco.log || { echo "eco case: the case was not planted"; exit 1; }
routed_nets = $(1) $(PLACE_ROUTE) $(2) > $(3) 2>&1

# The trunk stage must stop where no box of the trunk's width fits beside other metal
check-trunk-stage: $(BRG_BUILD)/12_eco.odb
	@mkdir -p $(BRG_BUILD)/trunk_case
	@cp $(BRG_BUILD)/12_eco.odb $(BRG_BUILD)/trunk_case/
	@case=tests/cases/trunk_crowded.tcl; \
	if BRG_BUILD=$(BRG_BUILD)/trunk_case BRG_FLOW_CASE=$$case $(call stage_command,trunk) > $(BRG_BUILD)/trunk_case/trunk.log 2>&1; then \
	    echo "trunk case: the stage went on"; exit 1; fi; \
	grep -q "$$(sed -n 's/^# expect: //p' $$case)" $(BRG_BUILD)/trunk_case/trunk.log || { \
	    echo "trunk case: stopped for another reason"; tail -n 5 $(BRG_BUILD)/trunk_case/trunk.log; exit 1; }; \
	echo "trunk case: $$(grep -o 'trunk: .*can only be covered.*' $(BRG_BUILD)/trunk_case/trunk.log)"

check-eco-spares: $(BRG_BUILD)/11_detail_route.odb
	@$(call eco_case,eco_case,eco_spare_tie)
	@tie=$$(sed -n 's/^eco case: .* on \([^ ]*\)$$/\1/p' $(BRG_BUILD)/eco_case/eco.log); \
	$(call routed_nets,CHECK_DB=$(BRG_BUILD)/eco_case/12_eco.odb CHECK_NETS=$$tie,scripts/routed_nets.tcl,$(BRG_BUILD)/eco_case/routed_nets.log) || { \
	    grep '^routed nets:' $(BRG_BUILD)/eco_case/routed_nets.log; echo "eco case: the tie net $$tie is not routed"; exit 1; }; \
	grep '^routed nets:' $(BRG_BUILD)/eco_case/routed_nets.log; \
	if $(call routed_nets,CASE_DB=$(BRG_BUILD)/eco_case/12_eco.odb CHECK_NETS=$$tie,tests/cases/routed_net_open.tcl,$(BRG_BUILD)/eco_case/routed_net_open.log) \
	    || ! grep -q 'ROUTED NETS FAIL' $(BRG_BUILD)/eco_case/routed_net_open.log; then \
	    tail -n 5 $(BRG_BUILD)/eco_case/routed_net_open.log; echo "eco case: the net check passed a pin that no wire reaches"; exit 1; fi
	@grep '^routed nets: net' $(BRG_BUILD)/eco_case/routed_net_open.log | cut -c1-160
	@echo "eco case: the stage ran through and routed the tie net; the open pin was rejected as expected"

# A new cell that lands on a decap must take its place: the ECO removes and counts the decap, the
# cell stays where it landed, and its nets are routed
check-eco-decaps: $(BRG_BUILD)/11_detail_route.odb
	@$(call eco_case,eco_decap_case,eco_decap_room)
	@log=$(BRG_BUILD)/eco_decap_case/eco.log; \
	removed=$$(sed -n 's/^eco: \([0-9]*\) decaps removed in all$$/\1/p' $$log); \
	set -- $$(sed -n 's/^eco case: \([^ ]*\) planted at \([0-9]*\) \([0-9]*\) over \([^,]*\), nets \([^ ]*\) \([^ ]*\)$$/\1 \2 \3 \4 \5 \6/p' $$log); \
	if [ $$# -ne 6 ]; then echo "eco case: no planted buffer in the log"; exit 1; fi; \
	if [ -z "$$removed" ] || [ "$$removed" -lt 1 ]; then echo "eco case: the stage removed no decap (\"$$removed\")"; exit 1; fi; \
	echo "eco case: $$removed decaps removed in all"; \
	$(call routed_nets,CHECK_DB=$(BRG_BUILD)/eco_decap_case/12_eco.odb CHECK_NETS="$$5 $$6" CHECK_PLACED="$$1 $$2 $$3" CHECK_GONE=$$4,scripts/routed_nets.tcl,$(BRG_BUILD)/eco_decap_case/routed_nets.log) || { \
	    grep '^routed nets:' $(BRG_BUILD)/eco_decap_case/routed_nets.log; echo "eco case: the buffer on the decap was not kept or not routed"; exit 1; }; \
	grep '^routed nets:' $(BRG_BUILD)/eco_decap_case/routed_nets.log
	@echo "eco case: the decap under the new buffer was removed and counted, and the buffer kept its place and was routed"
