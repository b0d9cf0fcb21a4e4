# Hand-off views of the routed chip, made from the flow's final database and checked by the open
# tools that read them next

ifndef TOOLS_MK
include tools/tools.mk
endif

# The hand-off is made from the routed, filled layout
BRG_BUILD ?= build/brg
HANDOFF_BUILD ?= $(BRG_BUILD)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/h_handoff

handoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_modes := func shift bist
handoff_final := $(HANDOFF_BUILD)/final.odb $(HANDOFF_BUILD)/final.def $(HANDOFF_BUILD)/final.v $(HANDOFF_BUILD)/final.gds
handoff_settings := flow/common.tcl flow/settings/kit.tcl flow/settings/route.tcl flow/settings/handoff.tcl
handoff_sdc := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
handoff_env := BRG_BUILD=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

# Kit views from the flow's settings: the LEF files, and the Liberty files of corner $(1)
handoff_kit = $(shell printf 'source flow/settings/kit.tcl\nsource flow/settings/route.tcl\nsource flow/settings/handoff.tcl\nputs $(1)\n' | tclsh)
handoff_lefs := $(call handoff_kit,"$$tech_lef $$cell_lefs")
handoff_libs = $(call handoff_kit,[dict get $$corner_libs $(1)])

handoff_views := $(addprefix $(HANDOFF_DIR)/,brg_chip.gds brg_chip.lef brg_chip.v brg_chip_pg.v \
    $(foreach corner,$(handoff_corners),brg_chip_$(corner).lib brg_chip_$(corner).spef) \
    $(foreach mode,$(handoff_modes),brg_chip_$(mode).sdc) pad_list.rst spare_cells.rst)
handoff_checks := $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/check/%.log,$(filter-out %.rst,$(handoff_views)))

.PHONY: handoff pad-list spare-list check-view-faults
.NOTINTERMEDIATE: $(handoff_views)

handoff: $(handoff_final) $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_WORK)/check $(HANDOFF_WORK)/cases:
	mkdir -p $@

# Runs command $(1) with its log $(HANDOFF_WORK)/$(2).log, and shows the log's end if it fails
handoff_run = ( $(1) ) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -n 40 $(HANDOFF_WORK)/$(2).log; exit 1; }

# Views
$(HANDOFF_DIR)/brg_chip.gds: $(HANDOFF_BUILD)/final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/brg_chip.v: $(HANDOFF_BUILD)/final.v | $(HANDOFF_DIR)
	cp $< $@

handoff_database_views := $(addprefix $(HANDOFF_DIR)/,brg_chip.lef brg_chip_pg.v $(foreach corner,$(handoff_corners),brg_chip_$(corner).spef))

$(handoff_database_views) &: $(HANDOFF_BUILD)/final.odb flow/handoff.tcl flow/settings/pads.tcl $(handoff_settings) | $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call handoff_run,$(handoff_env) $(PLACE_ROUTE) flow/handoff.tcl,handoff)
	@grep '^handoff:' $(HANDOFF_WORK)/handoff.log

$(HANDOFF_DIR)/brg_chip_%.sdc: $(HANDOFF_BUILD)/final.v $(HANDOFF_DIR)/brg_chip_slow_1p08V_125C.spef flow/handoff_sdc.tcl $(handoff_settings) $(handoff_sdc) | $(HANDOFF_WORK)
	$(call handoff_run,$(handoff_env) HANDOFF_MODE=$* $(PLACE_ROUTE) flow/handoff_sdc.tcl,sdc_$*)

$(HANDOFF_DIR)/brg_chip_%.lib: $(HANDOFF_BUILD)/final.v $(HANDOFF_DIR)/brg_chip_%.spef flow/handoff_liberty.tcl $(handoff_settings) $(handoff_sdc) | $(HANDOFF_WORK)
	$(call handoff_run,$(handoff_env) HANDOFF_CORNER=$* $(PLACE_ROUTE) flow/handoff_liberty.tcl,liberty_$*)
	@grep '^handoff:' $(HANDOFF_WORK)/liberty_$*.log

# Pad list, from the routed layout and the constraint views
# make pad-list copies it into the documents, and the hand-off fails while the copy there differs.
$(HANDOFF_DIR)/pad_list.rst: $(HANDOFF_BUILD)/final.def $(foreach mode,$(handoff_modes),$(HANDOFF_DIR)/brg_chip_$(mode).sdc) \
    scripts/pad_list.tcl flow/settings/kit.tcl flow/settings/scan.tcl | $(HANDOFF_WORK)
	$(call handoff_run,PAD_LIST_DEF=$(HANDOFF_BUILD)/final.def PAD_LIST_SDC=$(HANDOFF_DIR) PAD_LIST_OUT=$@ $(PLACE_ROUTE) scripts/pad_list.tcl,pad_list)
	@grep '^pad list:' $(HANDOFF_WORK)/pad_list.log

pad-list: $(HANDOFF_DIR)/pad_list.rst
	cp $< doc/pad_list.rst

$(HANDOFF_WORK)/check/pad_list.log: $(HANDOFF_DIR)/pad_list.rst doc/pad_list.rst | $(HANDOFF_WORK)/check
	@diff doc/pad_list.rst $< > $@ || { head -n 20 $@; echo "pad list: doc/pad_list.rst differs from the routed layout, make pad-list renews it"; exit 1; }
	@echo "pad list: doc/pad_list.rst matches the routed layout"

# Spare groups, from the routed database, for whoever makes the next ECO
# make spare-list copies the table into the documents, and the hand-off fails while the copy there
# differs.
$(HANDOFF_DIR)/spare_cells.rst: $(HANDOFF_BUILD)/final.odb scripts/spare_table.tcl | $(HANDOFF_WORK)
	$(call handoff_run,BRG_SPARE_DB=$(HANDOFF_BUILD)/final.odb BRG_SPARE_TABLE=$@ $(PLACE_ROUTE) scripts/spare_table.tcl,spare_cells)
	@grep '^spare table:' $(HANDOFF_WORK)/spare_cells.log

spare-list: $(HANDOFF_DIR)/spare_cells.rst
	cp $< doc/spare_cells.rst

$(HANDOFF_WORK)/check/spare_cells.log: $(HANDOFF_DIR)/spare_cells.rst doc/spare_cells.rst | $(HANDOFF_WORK)/check
	@diff doc/spare_cells.rst $< > $@ || { head -n 20 $@; echo "spare list: doc/spare_cells.rst differs from the routed layout, make spare-list renews it"; exit 1; }
	@echo "spare list: doc/spare_cells.rst matches the routed layout"

# View checks
# Each view is read by the open tool that reads it next: KLayout for the GDS, and OpenROAD with its
# timer for the others, Liberty, SPEF and SDC onto the linked netlist. The die's width and height
# (um) come from the final DEF. accept and reject are those of the checks' make include.
handoff_die = $$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(HANDOFF_BUILD)/final.def)
check_view = VIEW_TOP=brg_chip VIEW_FILE=$(1) VIEW_KIND=$(2) VIEW_NETLIST=$(HANDOFF_DIR)/brg_chip.v \
    VIEW_LIBS="$(if $(3),$(call handoff_libs,$(3)))" VIEW_LEFS="$(handoff_lefs)" VIEW_TECH_LEF=$(firstword $(handoff_lefs)) \
    VIEW_SIZE="$(handoff_die)" openroad -threads 1 -no_init -no_splash -exit scripts/check_view.tcl
check_gds = klayout -b -r scripts/check_gds.py -rd gds=$(1) -rd top=brg_chip -rd size="$(handoff_die)"
view_checked = view check: PASS

$(HANDOFF_WORK)/check/%.gds.log: $(HANDOFF_DIR)/%.gds scripts/check_gds.py | $(HANDOFF_WORK)/check
	@$(call accept,$(call check_gds,$<),$@,$(view_checked))
	@tail -n 1 $@

$(HANDOFF_WORK)/check/%.lef.log: $(HANDOFF_DIR)/%.lef scripts/check_view.tcl | $(HANDOFF_WORK)/check
	@$(call accept,$(call check_view,$<,lef),$@,$(view_checked))
	@tail -n 1 $@

$(HANDOFF_WORK)/check/brg_chip_pg.v.log: view_supplies := VIEW_SUPPLIES=1

$(HANDOFF_WORK)/check/%.v.log: $(HANDOFF_DIR)/%.v scripts/check_view.tcl | $(HANDOFF_WORK)/check
	@$(call accept,$(view_supplies) $(call check_view,$<,netlist,slow_1p08V_125C),$@,$(view_checked))
	@tail -n 1 $@

$(HANDOFF_WORK)/check/brg_chip_%.lib.log: $(HANDOFF_DIR)/brg_chip_%.lib $(HANDOFF_DIR)/brg_chip.v scripts/check_view.tcl | $(HANDOFF_WORK)/check
	@$(call accept,$(call check_view,$<,liberty,$*),$@,$(view_checked))
	@tail -n 1 $@

$(HANDOFF_WORK)/check/brg_chip_%.spef.log: $(HANDOFF_DIR)/brg_chip_%.spef $(HANDOFF_DIR)/brg_chip.v scripts/check_view.tcl | $(HANDOFF_WORK)/check
	@$(call accept,$(call check_view,$<,spef,$*),$@,$(view_checked))
	@tail -n 1 $@

$(HANDOFF_WORK)/check/brg_chip_%.sdc.log: $(HANDOFF_DIR)/brg_chip_%.sdc $(HANDOFF_DIR)/brg_chip.v scripts/check_view.tcl | $(HANDOFF_WORK)/check
	@$(call accept,$(call check_view,$<,sdc,slow_1p08V_125C),$@,$(view_checked))
	@tail -n 1 $@

# The check must reject each bad view of tests/cases/handoff_views, and a GDS cut short
view_cases := lef:empty.lef:the.file.is.empty lef:wrong_size.lef:brg_chip.is.100 liberty:truncated.lib:read_liberty.stopped \
    netlist:unlinked.v:link_design spef:foreign.spef:read_spef.gave sdc:unknown_port.sdc:read_sdc.gave

check-view-faults: $(HANDOFF_DIR)/brg_chip.v $(HANDOFF_DIR)/brg_chip.gds scripts/check_view.tcl scripts/check_gds.py | $(HANDOFF_WORK)/cases
	@for entry in $(view_cases); do \
	    kind=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; reason=$${rest#*:}; \
	    $(call reject,$(call check_view,tests/cases/handoff_views/$$name,$$kind,slow_1p08V_125C),$(HANDOFF_WORK)/cases/$$name.log,view check: FAIL,$$reason); \
	done
	@head -c 100000 $(HANDOFF_DIR)/brg_chip.gds > $(HANDOFF_WORK)/cases/truncated.gds
	@$(call reject,$(call check_gds,$(HANDOFF_WORK)/cases/truncated.gds),$(HANDOFF_WORK)/cases/truncated.gds.log,view check: FAIL,cannot.read)

# The hand-off is complete once every view and the pad list pass, and the sums mark it
$(HANDOFF_DIR)/SHA256SUMS: check-view-faults $(handoff_checks) $(HANDOFF_WORK)/check/pad_list.log $(HANDOFF_WORK)/check/spare_cells.log
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(handoff_views)) > SHA256SUMS
	@echo "handoff: $(words $(handoff_views)) views in $(HANDOFF_DIR), each read back"
