# The outline to lay out: wide (the requirements' block) or square (the
# derivative for a square slot). Each builds into its own folder.
OUTLINE ?= wide
OUTLINES := wide square
LAYOUT_NAME_wide := pfit
LAYOUT_NAME_square := pfit_square
# arrangement A of the square's floorplan study
LAYOUT_NAME_square_a := pfit_square_a
LAYOUT_NAME := $(LAYOUT_NAME_$(OUTLINE))
ifeq ($(LAYOUT_NAME),)
$(error OUTLINE must be one of $(OUTLINES))
endif
BUILD = build/$(LAYOUT_NAME)
# one netlist for both outlines, synthesized for the 100 MHz grade
SYNTH_BUILD := build/pfit
SYNTH_PERIOD_NS := 10.0
# an ECO build names its patched copy here
DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci-flow

OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/pfit.toml
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

NETLIST := $(SYNTH_BUILD)/synth/pfit.v
FUNC_SDC := constraints/pfit_func.sdc
SHIFT_SDC := constraints/pfit_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/pfit_shared.sdc /opt/signoff/sdc.tcl
FLOW_FILES := flow/settings.tcl flow/outlines/$(OUTLINE).tcl flow/common.tcl flow/clock_trunk.tcl

# The wide layout is built for the 100 MHz grade and the square one for 80
# MHz: the core clock's period in ns, which both modes' constraints read.
# Sign-off sets it in each configuration. The period is exported, so a make
# for the other outline gets its own on the command line.
CORE_PERIOD_wide := 10.0
CORE_PERIOD_square := 12.5
CORE_PERIOD_square_a := 12.5
CORE_PERIOD_NS ?= $(CORE_PERIOD_$(OUTLINE))
export CORE_PERIOD_NS

# The flow times shift paths too, so that they get hold repair.
FLOW_ENV := OUTLINE=$(OUTLINE) CORE_PERIOD_NS=$(CORE_PERIOD_NS) BUILD=$(BUILD) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SCAN_EN_FREE=1 OPENROAD=$(OPENROAD) LAYOUT_COMMAND="$(PNR)"

# run-time copies of the macros' views without their 0.04 ns pin limit,
# which the SDC replaces
MACRO_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
MACRO_LIBS := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(BUILD)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

$(BUILD)/lib/%.lib: $(MACRO_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# run-time copies of the macros' LEFs with a gate area on every input pin, so
# that antenna repair protects them
MACRO_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
MACRO_LEFS := $(BUILD)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(BUILD)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

$(BUILD)/lef/%.lef: $(MACRO_LEF_DIR)/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Stages run in this order, each from the database of the one before. A
# stage is redone when the content of one of its inputs changes. An ECO
# build (ECO=name) has stages of its own, on the base's final database.
ifeq ($(ECO),)
STAGES := floorplan rules scan tap pdn gplace place detail cts spares groute croute cbal route eco final
SCRIPT_floorplan := flow/floorplan.tcl
SCRIPT_rules := flow/rules.tcl
SCRIPT_scan := flow/scan_swap.tcl
SCRIPT_tap := flow/tap.tcl
SCRIPT_pdn := flow/pdn.tcl
SCRIPT_gplace := flow/global_place.tcl
SCRIPT_place := flow/scan_stitch.tcl
SCRIPT_spares := flow/spares.tcl
SCRIPT_detail := flow/detail_place.tcl
SCRIPT_cts := flow/cts.tcl
SCRIPT_groute := flow/global_route.tcl
SCRIPT_croute := flow/clock_route.tcl
SCRIPT_cbal := flow/clock_balance.tcl
SCRIPT_route := flow/route.tcl
SCRIPT_eco := flow/eco.tcl
SCRIPT_final := flow/final.tcl

INPUTS_floorplan := $(NETLIST) $(MACRO_LIBS) $(MACRO_LEFS)
INPUTS_rules := $(BUILD)/floorplan/pfit.odb
INPUTS_scan := $(BUILD)/rules/pfit.odb
INPUTS_tap := $(BUILD)/scan/pfit.odb
INPUTS_pdn := $(BUILD)/tap/pfit.odb
INPUTS_gplace := $(BUILD)/pdn/pfit.odb $(SDC_FILES) $(MACRO_LIBS)
INPUTS_place := $(BUILD)/gplace/pfit.odb $(SDC_FILES) $(MACRO_LIBS)
INPUTS_detail := $(BUILD)/place/pfit.odb $(SDC_FILES) $(MACRO_LIBS)
INPUTS_cts := $(BUILD)/detail/pfit.odb $(SDC_FILES) $(MACRO_LIBS) tools/layout_hooks.tcl
INPUTS_spares := $(BUILD)/cts/pfit.odb $(SDC_FILES) $(MACRO_LIBS)
INPUTS_groute := $(BUILD)/spares/pfit.odb $(SDC_FILES) $(MACRO_LIBS)
INPUTS_croute := $(BUILD)/groute/pfit.odb $(MACRO_LIBS) tools/layout_hooks.tcl
INPUTS_cbal := $(BUILD)/groute/pfit.odb $(BUILD)/croute/pfit.odb $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS) tools/layout_hooks.tcl flow/clock_route.tcl
INPUTS_route := $(BUILD)/cbal/pfit.odb $(SDC_FILES) $(MACRO_LIBS) tools/layout_hooks.tcl
INPUTS_eco := $(BUILD)/route/pfit.odb $(SDC_FILES) $(MACRO_LIBS) flow/antenna_check.tcl $(MACRO_LEFS) tools/layout_hooks.tcl
INPUTS_final := $(BUILD)/eco/pfit.odb $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS) flow/met4_holes.py
else
include eco/$(ECO).mk
endif

define stage_rule
$(BUILD)/$(1)/inputs.sha256: FORCE $(INPUTS_$(1))
	$$(call content_stamp,echo '$$(PNR)' $(CORE_PERIOD_NS); $$(PNR) -version,$(SCRIPT_$(1)) $(FLOW_FILES) $(INPUTS_$(1)))

$(BUILD)/$(1)/pfit.odb: $(BUILD)/$(1)/inputs.sha256
	rm -f $$@
	$(FLOW_ENV) $$(PNR) $(SCRIPT_$(1)) > $(BUILD)/$(1)/log.txt 2>&1 || { tail -30 $(BUILD)/$(1)/log.txt; exit 1; }
	@grep -h '^\(floorplan\|macro\|rules\|scan\|pdn\|stitch\|spares\|check\|timing\|utilization\|detail\|cts\|clock\|route\|eco\|final\):' $(BUILD)/$(1)/log.txt || true

.PHONY: $(1)
$(1): $(BUILD)/$(1)/pfit.odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# both modes' SDC on the scan-inserted netlist
.PHONY: sdc-check
sdc-check: $(BUILD)/place/sdc.pass

$(BUILD)/place/sdc.pass: $(BUILD)/place/pfit.odb $(SDC_FILES) flow/sdc_check.tcl $(FLOW_FILES) $(MACRO_LIBS)
	rm -f $@
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		$(FLOW_ENV) CHECK_SDC=$$sdc $(PNR) flow/sdc_check.tcl > $(BUILD)/place/sdc_$$(basename $$sdc .sdc).log 2>&1 \
			|| { tail -20 $(BUILD)/place/sdc_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	touch $@

# the worst setup path of each class of endpoints at a stage, on placement
# estimates, or on a corner's parasitics given as CLASS_SPEF
CLASS_STAGE ?= detail
PATH_CLASSES := detector solver mac sram_read sram_write ports_in ports_out pass_through scan_enable gate_enable all

.PHONY: path-classes
path-classes: $(BUILD)/$(CLASS_STAGE)/pfit.odb flow/path_classes.tcl flow/path_classes.py
	rm -rf $(BUILD)/$(CLASS_STAGE)/classes
	$(FLOW_ENV) CLASS_STAGE=$(CLASS_STAGE) $(if $(CLASS_SPEF),CLASS_SPEF=$(CLASS_SPEF)) $(PNR) flow/path_classes.tcl \
		> $(BUILD)/$(CLASS_STAGE)/path_classes.log 2>&1 || { tail -20 $(BUILD)/$(CLASS_STAGE)/path_classes.log; exit 1; }
	python3 flow/path_classes.py $(BUILD)/$(CLASS_STAGE)/classes "$(PATH_CLASSES)" | tee $(BUILD)/$(CLASS_STAGE)/classes.txt

# nets that each band carries between the macros and the logic, by column,
# from the floorplan's macro pins
.PHONY: band-count
band-count: $(BUILD)/floorplan/pfit.odb checks/band_count.tcl $(FLOW_FILES)
	$(CHECK_ENV) COUNT_DEF=$(BUILD)/floorplan/pfit.def COUNT_REPORT=$(BUILD)/floorplan/band_count.txt \
		$(PNR) checks/band_count.tcl > $(BUILD)/floorplan/band_count.log 2>&1 || { tail -20 $(BUILD)/floorplan/band_count.log; exit 1; }
	grep -h '^count:' $(BUILD)/floorplan/band_count.log
	cat $(BUILD)/floorplan/band_count.txt

# floorplan and scan targets held to the placed design
.PHONY: check
check: $(BUILD)/place/check.pass

$(BUILD)/place/check.pass: $(BUILD)/place/pfit.odb checks/floorplan.tcl $(FLOW_FILES)
	rm -f $@
	$(FLOW_ENV) CHECK_DEF=$(BUILD)/place/pfit.def $(PNR) checks/floorplan.tcl > $(BUILD)/place/check.log 2>&1 \
		|| { tail -30 $(BUILD)/place/check.log; exit 1; }
	grep -h '^check' $(BUILD)/place/check.log
	touch $@

# the outline, macros, keep-outs, reserved tracks and pins of the floorplan
# alone, before scan and placement
.PHONY: floorplan-check
floorplan-check: $(BUILD)/floorplan/check.pass

$(BUILD)/floorplan/check.pass: $(BUILD)/rules/pfit.odb checks/floorplan.tcl $(FLOW_FILES)
	rm -f $@
	$(FLOW_ENV) CHECK_DEF=$(BUILD)/rules/pfit.def CHECK_FLOORPLAN_ONLY=1 $(PNR) checks/floorplan.tcl \
		> $(BUILD)/floorplan/check.log 2>&1 || { tail -30 $(BUILD)/floorplan/check.log; exit 1; }
	grep -h '^check' $(BUILD)/floorplan/check.log
	touch $@

.PHONY: ci-flow
ci-flow: $(NETLIST) place sdc-check check spares

# CI after the flow: the placed netlist against the RTL, and sign-off's
# early checks on the placed design, the handed-over constraints read into
# a fresh timer session, and the proofs behind the mutant survivors
.PHONY: ci
ci: ci-function ci-flow
	$(MAKE) band-count floorplan-check OUTLINE=square CORE_PERIOD_NS=$(CORE_PERIOD_square)
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/place/pfit.v
	$(MAKE) early
	$(MAKE) handoff-sdc-check
	$(MAKE) -j 3 formal
	$(MAKE) sram-gate-unit ring-update-unit

# testbench, coverage and mutants on the RTL
.PHONY: ci-function
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff_function

# constraints and taps at sign-off's rules, before routing
.PHONY: early
early: $(BUILD)/place/pfit.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place/pfit.def --out $(BUILD)/early

# picture of the placed design
.PHONY: picture
picture: $(BUILD)/pfit.png

$(BUILD)/pfit.png: $(BUILD)/detail/pfit.odb flow/picture.tcl flow/settings.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/detail/pfit.def PICTURE=$@ PICTURE_WIDTH=1200 \
		$(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/picture.log; exit 1; }
	test -s $@

.PHONY: clean-flow
clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(STAGES) lib lef sdc handoff checks pfit.png picture.log)

# GDS: the final DEF with the kit's layers, the cells' and the macros' own
# layouts merged in
KIT := $(PDK_ROOT)/sky130A/libs.ref
GDS_LEFS := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(KIT)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef $(abspath $(MACRO_LEFS))
GDS_SOURCES := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(KIT)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

.PHONY: gds
gds: $(BUILD)/final/pfit.gds

$(BUILD)/final/pfit.gds: $(BUILD)/final/pfit.odb flow/gds.py $(MACRO_LEFS)
	rm -f $@
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/final/pfit.def -rd out=$(BUILD)/final/pfit.part.gds -rd tech=$(GDS_TECH) \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_SOURCES)" > $(BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/final/gds.log; exit 1; }
	grep '^gds:' $(BUILD)/final/gds.log
	mv $(BUILD)/final/pfit.part.gds $@

# layout checks on the final database: the rule report, clock skew and
# insertion in both modes at both corners, on sign-off's parasitics when they
# are newer than the layout, and the reach of the spare cells
CHECK_ENV := OUTLINE=$(OUTLINE) CORE_PERIOD_NS=$(CORE_PERIOD_NS) BUILD=$(BUILD) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) OPENROAD=$(OPENROAD)
SIGNOFF_OUT ?= build/signoff/$(LAYOUT_NAME)
SPEF_slow := $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
SPEF_fast := $(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

# the utilization after detailed placement; an ECO build reads the base's
PLACED_DB ?= $(BUILD)/detail/pfit.odb
PLACED_UTILIZATION ?= $(BUILD)/detail/utilization.txt

$(BUILD)/checks/rule_report.txt: $(BUILD)/final/pfit.odb $(PLACED_DB) checks/rule_report.tcl $(FLOW_FILES) $(MACRO_LIBS)
	@mkdir -p $(@D)
	rm -f $@
	$(CHECK_ENV) RULE_DB=$(BUILD)/final/pfit.odb RULE_REPORT=$@ PLACED_UTILIZATION=$(PLACED_UTILIZATION) \
		$(PNR) checks/rule_report.tcl > $(BUILD)/checks/rule_report.log 2>&1 || true
	test -s $@

.PHONY: rule-report
rule-report: $(BUILD)/checks/rule_report.txt
	@grep -h '^\(rules\|miss\):' $<
	@grep -qx 'rules: every rule met' $<

# An ECO's rule report against its base's (RULE_BASE): no rule may get worse.
RULE_BASE ?=

.PHONY: rule-compare
rule-compare: $(BUILD)/checks/rule_report.txt checks/rule_compare.py
	python3 checks/rule_compare.py $(RULE_BASE) $<

.PHONY: clock-check
clock-check: $(BUILD)/final/pfit.odb checks/clock_check.tcl $(FLOW_FILES) $(SDC_FILES) $(MACRO_LIBS)
	@mkdir -p $(BUILD)/checks/clock
	rc=0; for mode in func shift; do for corner in slow fast; do \
		spef=$(SPEF_slow); [ $$corner = fast ] && spef=$(SPEF_fast); \
		[ $$spef -nt $(BUILD)/final/pfit.def ] || spef=none; \
		$(CHECK_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DB=$(BUILD)/final/pfit.odb \
			CHECK_DIR=$(BUILD)/checks/clock CHECK_SPEF=$$spef $(PNR) checks/clock_check.tcl \
			> $(BUILD)/checks/clock/$${mode}_$$corner.log 2>&1 || rc=1; \
		grep -h '^\(clock\|miss\):' $(BUILD)/checks/clock/$${mode}_$$corner.log \
			|| { tail -5 $(BUILD)/checks/clock/$${mode}_$$corner.log; rc=1; }; \
	done; done; exit $$rc

# Each SRAM clock pin's way from the clock port, cell by cell with its wires
# by layer, against the registers of the tap or drop that it leaves, on the
# parasitics that the clock check read.
.PHONY: clock-ways
clock-ways: $(BUILD)/final/pfit.odb checks/clock_ways.tcl $(FLOW_FILES) $(SDC_FILES) $(MACRO_LIBS)
	for corner in slow fast; do \
		spef=$(SPEF_slow); [ $$corner = fast ] && spef=$(SPEF_fast); \
		[ $$spef -nt $(BUILD)/final/pfit.def ] || spef=$(BUILD)/checks/clock/func_$${corner}_$$corner.spef; \
		[ $$spef -nt $(BUILD)/final/pfit.def ] || { echo "clock-ways: no extraction newer than the layout, run make clock-check first"; exit 1; }; \
		$(CHECK_ENV) CHECK_CORNER=$$corner CHECK_DB=$(BUILD)/final/pfit.odb CHECK_SPEF=$$spef \
			WAYS_OUT=$(BUILD)/checks/clock/ways_$$corner.txt $(PNR) checks/clock_ways.tcl \
			> $(BUILD)/checks/clock/ways_$$corner.log 2>&1 || { tail -5 $(BUILD)/checks/clock/ways_$$corner.log; exit 1; }; \
		grep -h "^clock ways:" $(BUILD)/checks/clock/ways_$$corner.log; \
	done

# Every register must lie within SPARE_REACH_UM of a spare cell of each kind.
# SPARE_DB names another database, such as a copy with a group taken out.
SPARE_REACH_UM ?= 125
SPARE_DB ?= $(BUILD)/final/pfit.odb
# an ECO's list of changes, whose used spares are left out
SPARE_USED ?=

.PHONY: spare-check
spare-check: $(SPARE_DB) checks/spare_reach.tcl flow/settings.tcl
	@mkdir -p $(BUILD)/checks
	rc=0; $(CHECK_ENV) SPARE_DB=$(SPARE_DB) SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_USED=$(SPARE_USED) $(PNR) checks/spare_reach.tcl \
		> $(BUILD)/checks/spare_reach.log 2>&1 || rc=1; \
	grep -h '^\(spares\|miss\):' $(BUILD)/checks/spare_reach.log || { tail -5 $(BUILD)/checks/spare_reach.log; rc=1; }; \
	exit $$rc

.PHONY: layout-checks
layout-checks:
	rc=0; $(MAKE) --no-print-directory rule-report || rc=1; \
	$(if $(RULE_BASE),$(MAKE) --no-print-directory rule-compare || rc=1;) \
	$(MAKE) --no-print-directory clock-check || rc=1; \
	$(MAKE) --no-print-directory spare-check || rc=1; exit $$rc

# hand-off views: GDS, abstract, timing models at both corners, the
# scan-inserted netlist, parasitics, constraints of each mode, the rule
# report and the spare cells, all from the final database and each checked
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/check
VIEW_FILES := flow/views.tcl $(FLOW_FILES) $(MACRO_LIBS)
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
CELL_LIB_slow := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_fast := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
STA ?= sta -no_init -exit

# Constraints of each mode as literal commands, written from a stage's
# database and read back into a fresh timer session, at each speed grade:
# sdc/STAGE at the layout's 100 MHz and sdc/STAGE_80mhz at 12.5 ns.
# handoff-sdc-check does this on the placed design, which is all that CI
# builds.
GRADE_PERIOD_ := $(CORE_PERIOD_NS)
GRADE_PERIOD__80mhz := 12.5

define literal_sdc
$(BUILD)/sdc/$(1)$(3)/pfit_$(2).sdc: $(BUILD)/$(1)/pfit.odb $(SDC_FILES) $(VIEW_FILES)
	@mkdir -p $$(@D)
	$(CHECK_ENV) CORE_PERIOD_NS=$(GRADE_PERIOD_$(3)) VIEW_KIND=sdc VIEW_STAGE=$(1) VIEW_MODE=$(2) \
		VIEW_SDC=constraints/pfit_$(2).sdc VIEW_DIR=$$(@D) \
		$(PNR) flow/views.tcl > $$(@D)/views_$(2).log 2>&1 || { tail -20 $$(@D)/views_$(2).log; exit 1; }
	grep -h '^views:' $$(@D)/views_$(2).log
endef

define literal_sdc_check
$(BUILD)/sdc/$(1)$(2)/sdc.pass: $(foreach mode,$(VIEW_MODES),$(BUILD)/sdc/$(1)$(2)/pfit_$(mode).sdc) $(BUILD)/$(1)/pfit.odb \
		checks/handoff_sdc.tcl
	rm -f $$@
	for mode in $(VIEW_MODES); do \
		HANDOFF_SDC=$$(@D)/pfit_$$$$mode.sdc HANDOFF_NETLIST=$(BUILD)/$(1)/pfit.v $(STA) checks/handoff_sdc.tcl \
			> $$(@D)/check_$$$$mode.log 2>&1 || { grep -h '^sdc:' $$(@D)/check_$$$$mode.log || tail -5 $$(@D)/check_$$$$mode.log; exit 1; }; \
		grep -h '^sdc:' $$(@D)/check_$$$$mode.log; \
	done
	touch $$@
endef

$(foreach stage,place final,$(foreach grade,_ _80mhz,\
	$(foreach mode,$(VIEW_MODES),$(eval $(call literal_sdc,$(stage),$(mode),$(grade:_=))))\
	$(eval $(call literal_sdc_check,$(stage),$(grade:_=)))))

.PHONY: handoff-sdc-check
handoff-sdc-check: $(BUILD)/sdc/place/sdc.pass $(BUILD)/sdc/place_80mhz/sdc.pass

$(HANDOFF)/pfit_%_100mhz.sdc: $(BUILD)/sdc/final/sdc.pass
	@mkdir -p $(@D)
	cp $(BUILD)/sdc/final/pfit_$*.sdc $@

$(HANDOFF)/pfit_%_80mhz.sdc: $(BUILD)/sdc/final_80mhz/sdc.pass
	@mkdir -p $(@D)
	cp $(BUILD)/sdc/final_80mhz/pfit_$*.sdc $@

# The models are written from the functional constraints without the input
# drivers, or every arc would count the slow corner's driving cell. Each
# corner has a session of its own, or the fast model would take the slow
# clock-to-output.
$(HANDOFF_CHECKS)/model.sdc: $(BUILD)/sdc/final/sdc.pass
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(BUILD)/sdc/final/pfit_func.sdc > $@

$(HANDOFF)/pfit_%.lib: $(BUILD)/final/pfit.odb $(VIEW_FILES) $(HANDOFF_CHECKS)/model.sdc
	@mkdir -p $(HANDOFF_CHECKS)
	$(CHECK_ENV) VIEW_KIND=model VIEW_STAGE=final VIEW_CORNER=$* VIEW_DIR=$(HANDOFF) VIEW_SDC=$(HANDOFF_CHECKS)/model.sdc \
		$(PNR) flow/views.tcl > $(HANDOFF_CHECKS)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/views_$*.log; exit 1; }
	grep -h '^views:' $(HANDOFF_CHECKS)/views_$*.log

$(HANDOFF)/pfit_%.spef: $(HANDOFF)/pfit_%.lib
	test -s $@

# Each model against the routed block, timed flat with the corner's
# parasitics. MODEL_LIB_fast=$(HANDOFF)/pfit_slow.lib shows it failing.
MODEL_LIB_slow ?= $(HANDOFF)/pfit_slow.lib
MODEL_LIB_fast ?= $(HANDOFF)/pfit_fast.lib

define model_check
$(HANDOFF_CHECKS)/model_$(1)_$(notdir $(MODEL_LIB_$(1))).pass: $(MODEL_LIB_$(1)) $(HANDOFF)/pfit_$(1).spef \
		$(HANDOFF_CHECKS)/model.sdc $(BUILD)/final/pfit.odb checks/model_check.tcl $(FLOW_FILES) $(MACRO_LIBS)
	rm -f $$@
	$(CHECK_ENV) MODEL_CORNER=$(1) MODEL_SDC=$(HANDOFF_CHECKS)/model.sdc MODEL_TABLE=$(HANDOFF_CHECKS)/model_$(1).txt \
		MODEL_NETLIST=$(BUILD)/final/pfit.v MODEL_SPEF=$(HANDOFF)/pfit_$(1).spef MODEL_LIBERTY="$(CELL_LIB_$(1)) $(MACRO_LIBS)" \
		MODEL_SIDE=block $(STA) checks/model_check.tcl > $(HANDOFF_CHECKS)/model_$(1)_block.log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECKS)/model_$(1)_block.log; exit 1; }
	MODEL_CORNER=$(1) MODEL_SDC=$(HANDOFF_CHECKS)/model.sdc MODEL_TABLE=$(HANDOFF_CHECKS)/model_$(1).txt \
		MODEL_NETLIST=$(BUILD)/final/pfit.v MODEL_LIB=$(MODEL_LIB_$(1)) \
		MODEL_SIDE=model $(STA) checks/model_check.tcl > $(HANDOFF_CHECKS)/model_$(1)_model.log 2>&1 \
		|| { grep -h '^miss:' $(HANDOFF_CHECKS)/model_$(1)_model.log | head -5; \
		grep -h '^model:' $(HANDOFF_CHECKS)/model_$(1)_model.log || tail -5 $(HANDOFF_CHECKS)/model_$(1)_model.log; exit 1; }
	grep -h '^model:' $(HANDOFF_CHECKS)/model_$(1)_model.log
	cat $(HANDOFF_CHECKS)/model_$(1)_pins.txt
	touch $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_check,$(corner))))

.PHONY: model-check
model-check: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECKS)/model_$(corner)_$(notdir $(MODEL_LIB_$(corner))).pass)

# The abstract against the routed database. CHECK_LEF names another LEF to
# check, such as a copy with one opening widened, which fails.
CHECK_LEF ?= $(HANDOFF)/pfit.lef

$(HANDOFF)/pfit.lef: $(BUILD)/final/pfit.odb $(VIEW_FILES)
	@mkdir -p $(HANDOFF_CHECKS)
	$(CHECK_ENV) VIEW_KIND=abstract VIEW_STAGE=final VIEW_DIR=$(HANDOFF) \
		$(PNR) flow/views.tcl > $(HANDOFF_CHECKS)/views_abstract.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/views_abstract.log; exit 1; }
	grep -h '^views:' $(HANDOFF_CHECKS)/views_abstract.log

$(HANDOFF_CHECKS)/$(notdir $(CHECK_LEF)).pass: $(CHECK_LEF) $(BUILD)/final/pfit.odb checks/lef_check.tcl $(FLOW_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(CHECK_ENV) CHECK_DB=$(BUILD)/final/pfit.odb CHECK_LEF=$(CHECK_LEF) $(PNR) checks/lef_check.tcl \
		> $(HANDOFF_CHECKS)/lef_check.log 2>&1 || { grep -h '^miss:' $(HANDOFF_CHECKS)/lef_check.log | head -5; \
		grep -h 'misses the layout' $(HANDOFF_CHECKS)/lef_check.log || tail -5 $(HANDOFF_CHECKS)/lef_check.log; exit 1; }
	grep -h '^lef:' $(HANDOFF_CHECKS)/lef_check.log
	touch $@

.PHONY: lef-check
lef-check: $(HANDOFF_CHECKS)/$(notdir $(CHECK_LEF)).pass

# Routing trial: one net down each open track of the abstract, in a top of
# its own, with no violation and no bend allowed. A copy of the abstract
# without its rule width on met4 fails.
$(HANDOFF_CHECKS)/trial_$(notdir $(CHECK_LEF)).pass: $(CHECK_LEF) checks/abstract_trial.tcl $(FLOW_FILES)
	@mkdir -p $(@D)
	rm -f $@
	$(CHECK_ENV) TRIAL_LEF=$(CHECK_LEF) TRIAL_DIR=$(HANDOFF_CHECKS)/trial $(PNR) checks/abstract_trial.tcl \
		> $(HANDOFF_CHECKS)/trial.log 2>&1 || { grep -h '^miss:' $(HANDOFF_CHECKS)/trial.log | head -5; \
		grep -h '^trial:' $(HANDOFF_CHECKS)/trial.log || tail -5 $(HANDOFF_CHECKS)/trial.log; exit 1; }
	grep -h '^trial:' $(HANDOFF_CHECKS)/trial.log
	touch $@

.PHONY: abstract-trial
abstract-trial: $(HANDOFF_CHECKS)/trial_$(notdir $(CHECK_LEF)).pass

# The abstract held to the last release's, so that the block drops into the
# same slot: outline, pins by layer, edge, place and order, and the met4
# tracks left open.
DROPIN_REFERENCE ?= handoff/release-1.5/pfit.lef

.PHONY: dropin-check
dropin-check: $(HANDOFF)/pfit.lef $(DROPIN_REFERENCE) checks/dropin_check.py
	python3 checks/dropin_check.py $(DROPIN_REFERENCE) $(HANDOFF)/pfit.lef

# The netlist is the one that the scan shift test runs, with its chains
# traced and held to the stitch list.
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt

$(HANDOFF)/pfit.v: $(BUILD)/final/pfit.odb $(VIEW_FILES) $(SCAN_CHAINS)
	@mkdir -p $(HANDOFF_CHECKS)
	$(CHECK_ENV) VIEW_KIND=chains VIEW_STAGE=final VIEW_DIR=$(HANDOFF_CHECKS) VIEW_CHAINS=$(SCAN_CHAINS) \
		$(PNR) flow/views.tcl > $(HANDOFF_CHECKS)/views_chains.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/views_chains.log; exit 1; }
	grep -h '^views:' $(HANDOFF_CHECKS)/views_chains.log
	cp $(BUILD)/final/pfit.v $@
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$@ || { rm -f $@; exit 1; }

$(HANDOFF)/pfit.gds: $(BUILD)/final/pfit.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rule_report.txt: $(BUILD)/checks/rule_report.txt
	@mkdir -p $(@D)
	cp $< $@

# spare cells for a chip-level change in metal, one line each
$(HANDOFF)/pfit_spares.txt: $(BUILD)/final/pfit.odb flow/spare_list.tcl $(SPARE_USED)
	@mkdir -p $(HANDOFF_CHECKS)
	SPARE_DB=$(BUILD)/final/pfit.odb SPARE_LIST=$@ SPARE_USED=$(SPARE_USED) $(PNR) flow/spare_list.tcl > $(HANDOFF_CHECKS)/spare_list.log 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/spare_list.log; exit 1; }
	grep -h '^spares:' $(HANDOFF_CHECKS)/spare_list.log

HANDOFF_FILES := $(addprefix $(HANDOFF)/,pfit.gds pfit.lef pfit_slow.lib pfit_fast.lib pfit_slow.spef pfit_fast.spef \
	pfit.v pfit_func_100mhz.sdc pfit_shift_100mhz.sdc pfit_func_80mhz.sdc pfit_shift_80mhz.sdc rule_report.txt \
	pfit_spares.txt)

.PHONY: handoff views
handoff views: $(HANDOFF_FILES) lef-check abstract-trial model-check
	ls -l $(HANDOFF_FILES)

# The abstract, the models and the spare list are committed, and sign-off
# compares them with the ones just built. This renews the committed copies:
# the release's in handoff/, the base layout's beside them.
HANDOFF_COMMITTED ?= handoff
.PHONY: handoff-refresh
handoff-refresh: handoff
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF)/pfit.lef $(HANDOFF)/pfit_slow.lib $(HANDOFF)/pfit_fast.lib $(HANDOFF)/pfit_spares.txt $(HANDOFF_COMMITTED)/

# layout picture for the documents, from the final DEF, with the run that
# made it in its caption
TREE_STATE ?= $(if $(shell git status --porcelain --untracked-files=no),work tree on,commit) $(shell git rev-parse --short HEAD)
LAYOUT_RUN ?= final stage, $(TREE_STATE)
LAYOUT_PICTURE_wide := doc/layout.png
LAYOUT_PICTURE_square := doc/layout_square.png
LAYOUT_PICTURE_WIDTH_wide := 640
LAYOUT_PICTURE_WIDTH_square := 420
.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE_$(OUTLINE))

$(LAYOUT_PICTURE_$(OUTLINE)): $(BUILD)/final/pfit.odb flow/layout_picture.tcl flow/settings.tcl
	rm -f $(BUILD)/layout.png
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/pfit.def PICTURE=$(BUILD)/layout.png \
		PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH_$(OUTLINE)) \
		PICTURE_RUN="$(LAYOUT_RUN)" $(OPENROAD) -gui -exit -no_init -no_splash flow/layout_picture.tcl \
		> $(BUILD)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/layout_picture.log; exit 1; }
	test -s $(BUILD)/layout.png
	test $$(stat -c %s $(BUILD)/layout.png) -lt 300000 || { echo "the picture is over 300 kB"; exit 1; }
	cp $(BUILD)/layout.png $@

# the same picture with the spare groups in place of the clock tree
.PHONY: spare-picture
spare-picture: runs/spares-1.png

runs/spares-1.png: $(BUILD)/final/pfit.odb flow/layout_picture.tcl flow/settings.tcl
	rm -f $(BUILD)/spares.png
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/pfit.def PICTURE=$(BUILD)/spares.png PICTURE_WIDTH=800 \
		PICTURE_SPARES=1 PICTURE_RUN="$(LAYOUT_RUN)" $(OPENROAD) -gui -exit -no_init -no_splash flow/layout_picture.tcl \
		> $(BUILD)/spare_picture.log 2>&1 || { tail -20 $(BUILD)/spare_picture.log; exit 1; }
	test -s $(BUILD)/spares.png
	cp $(BUILD)/spares.png $@

# chosen nets of a routed DEF, each layer in its own colour, for run records:
# make net-picture NETS="clock_drop_*" or NET_FILE=names.txt, with cells
# marked by CELLS="name:label ...", or windows around pins with what lies
# below met4 beside them: PINS="inst/pin ..."
NET_DEF ?= $(BUILD)/final/pfit.def
NET_PICTURE ?= $(BUILD)/nets.png
NET_WIDTH ?= 1200
NET_RUN ?= $(notdir $(patsubst %/,%,$(dir $(NET_DEF)))) stage, $(TREE_STATE)
.PHONY: net-picture
net-picture:
	rm -f $(NET_PICTURE) $(basename $(NET_PICTURE)).txt
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(NET_DEF) PICTURE=$(NET_PICTURE) PICTURE_WIDTH=$(NET_WIDTH) \
		PICTURE_NETS="$(NETS)" PICTURE_NET_FILE="$(NET_FILE)" PICTURE_PINS="$(PINS)" PICTURE_RUN="$(NET_RUN)" \
		PICTURE_CELLS="$(CELLS)" \
		$(OPENROAD) -gui -exit -no_init -no_splash flow/net_picture.tcl > $(BUILD)/net_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/net_picture.log; exit 1; }
	test -s $(NET_PICTURE)
	cat $(basename $(NET_PICTURE)).txt

# Sign-off: both layouts, each through every stage to GDS and its views,
# the sign-off command on each of its configurations, then its layout
# checks against the rule report of the release before, the wide layout's
# abstract against release 1.5's, and the verification checks. Each part
# runs even when one before it failed, and the target fails if any did.
SIGNOFF_CONFIGS_wide := signoff/pfit_100mhz.toml signoff/pfit.toml
SIGNOFF_CONFIGS_square := signoff/pfit_square.toml
RELEASE_BEFORE := handoff/release-1.5
RULE_BASE_wide := $(RELEASE_BEFORE)/rule_report.txt
RULE_BASE_square := handoff/release-1.7/rule_report.txt

# The netlist is built once, then both layouts side by side, each with its
# own threads; the sign-off runs go one at a time for their memory.
.PHONY: signoff signoff-layout layouts $(addprefix layout-,$(OUTLINES))
signoff: $(NETLIST)
	rc=0; $(MAKE) --no-print-directory -j $(words $(OUTLINES)) layouts || rc=1; \
	$(foreach outline,$(OUTLINES),$(MAKE) --no-print-directory signoff-layout OUTLINE=$(outline) \
		CORE_PERIOD_NS=$(CORE_PERIOD_$(outline)) || rc=1;) exit $$rc

layouts: $(addprefix layout-,$(OUTLINES))

# Each layout's own make runs its targets in order (-j 1), since the views
# need files that the stages write beside their databases.
$(addprefix layout-,$(OUTLINES)): layout-%:
	$(MAKE) --no-print-directory -j 1 OUTLINE=$* CORE_PERIOD_NS=$(CORE_PERIOD_$*) -o $(NETLIST) -o $(SYNTH_DIR)/inputs.sha256 \
		gds handoff \
		> build/layout-$*.log 2>&1 || { tail -30 build/layout-$*.log; exit 1; }
	@grep -h '^\(final\|views\|model\|lef\|trial\|scan\):' build/layout-$*.log || true

signoff-layout: gds handoff
	rc=0; for config in $(SIGNOFF_CONFIGS_$(OUTLINE)); do $(SIGNOFF) run $$config $(SIGNOFF_FLAGS) || rc=1; done; \
	$(MAKE) --no-print-directory layout-checks RULE_BASE=$(RULE_BASE_$(OUTLINE)) || rc=1; \
	$(if $(filter wide,$(OUTLINE)),$(MAKE) --no-print-directory dropin-check || rc=1;) \
	$(MAKE) --no-print-directory own-checks || rc=1; \
	exit $$rc

# power of both grades' sign-off runs by unit and class, as tables for runs/
POWER_RUNS ?= build/signoff/pfit build/signoff/pfit_100mhz

.PHONY: power-split
power-split:
	python3 checks/power_split.py $(POWER_RUNS)

-include checks/checks.mk
-include formal/formal.mk
