BUILD = build/pfit
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci-flow

OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/pfit.toml

NETLIST := $(BUILD)/synth/pfit.v
FUNC_SDC := constraints/pfit_func.sdc
SHIFT_SDC := constraints/pfit_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/pfit_shared.sdc /opt/signoff/sdc.tcl
FLOW_FILES := flow/settings.tcl flow/common.tcl

# The flow times shift paths too, so that they get hold repair.
FLOW_ENV := BUILD=$(BUILD) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) SCAN_EN_FREE=1

# run-time copies of the macros' views without their 0.04 ns pin limit,
# which the SDC replaces
MACRO_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
MACRO_LIBS := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(BUILD)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

$(BUILD)/lib/%.lib: $(MACRO_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# Stages run in this order, each from the database of the one before. A
# stage is redone when the content of one of its inputs changes.
STAGES := floorplan rules scan tap pdn gplace place detail
SCRIPT_floorplan := flow/floorplan.tcl
SCRIPT_rules := flow/rules.tcl
SCRIPT_scan := flow/scan_swap.tcl
SCRIPT_tap := flow/tap.tcl
SCRIPT_pdn := flow/pdn.tcl
SCRIPT_gplace := flow/global_place.tcl
SCRIPT_place := flow/scan_stitch.tcl
SCRIPT_detail := flow/detail_place.tcl

INPUTS_floorplan := $(NETLIST) $(MACRO_LIBS)
INPUTS_rules := $(BUILD)/floorplan/pfit.odb
INPUTS_scan := $(BUILD)/rules/pfit.odb
INPUTS_tap := $(BUILD)/scan/pfit.odb
INPUTS_pdn := $(BUILD)/tap/pfit.odb
INPUTS_gplace := $(BUILD)/pdn/pfit.odb $(SDC_FILES) $(MACRO_LIBS)
INPUTS_place := $(BUILD)/gplace/pfit.odb $(SDC_FILES) $(MACRO_LIBS)
INPUTS_detail := $(BUILD)/place/pfit.odb $(SDC_FILES) $(MACRO_LIBS)

define stage_rule
$(BUILD)/$(1)/inputs.sha256: FORCE $(INPUTS_$(1))
	$$(call content_stamp,echo '$$(PNR)'; $$(PNR) -version,$(SCRIPT_$(1)) $(FLOW_FILES) $(INPUTS_$(1)))

$(BUILD)/$(1)/pfit.odb: $(BUILD)/$(1)/inputs.sha256
	rm -f $$@
	$(FLOW_ENV) $$(PNR) $(SCRIPT_$(1)) > $(BUILD)/$(1)/log.txt 2>&1 || { tail -30 $(BUILD)/$(1)/log.txt; exit 1; }
	@grep -h '^\(floorplan\|macro\|rules\|scan\|pdn\|stitch\|check\|timing\|utilization\|detail\):' $(BUILD)/$(1)/log.txt || true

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

# floorplan and scan targets held to the placed design
.PHONY: check
check: $(BUILD)/place/check.pass

$(BUILD)/place/check.pass: $(BUILD)/place/pfit.odb checks/floorplan.tcl $(FLOW_FILES)
	rm -f $@
	$(FLOW_ENV) CHECK_DEF=$(BUILD)/place/pfit.def $(PNR) checks/floorplan.tcl > $(BUILD)/place/check.log 2>&1 \
		|| { tail -30 $(BUILD)/place/check.log; exit 1; }
	grep -h '^check' $(BUILD)/place/check.log
	touch $@

.PHONY: ci-flow
ci-flow: $(NETLIST) place sdc-check check

# CI after the flow: the placed netlist against the RTL, and sign-off's
# early checks on the placed design
.PHONY: ci
ci: ci-flow
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/place/pfit.v
	$(MAKE) early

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
	rm -rf $(addprefix $(BUILD)/,$(STAGES) lib pfit.png picture.log)
