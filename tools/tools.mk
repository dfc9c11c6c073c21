# tools
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads 8 -exit
SIM := poppy sim
EQUIV := eqcheck

# libraries at the slow corner, macros last
SYNTH_KIT := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_LIBS := $(SYNTH_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(SYNTH_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SYNTH_LEF := $(SYNTH_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# A stamp holds a hash of its inputs, and is rewritten only when that hash changes, so that
# a stage is redone when the content of an input changes and not its date.
# $(call content_stamp,COMMANDS,FILES)
define content_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis, once for every outline, at the period of SYNTH_PERIOD_NS
SYNTH_DIR := $(SYNTH_BUILD)/synth
SYNTH_SDC := constraints/pfit_func.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) constraints/pfit_shared.sdc /opt/signoff/sdc.tcl \
	tools/synth.tcl tools/unit_cells.awk tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEF)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH) --version; echo $(RTL_FILES) $(SYNTH_PERIOD_NS),$(SYNTH_INPUTS))

$(SYNTH_DIR)/pfit.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $@.part $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/reports
	CORE_PERIOD_NS=$(SYNTH_PERIOD_NS) $(SYNTH) tools/synth.tcl $@.part $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(SYNTH_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep FLOW-040 $(SYNTH_DIR)/synth.log
	$(SYNTH) counts $(addprefix --lib ,$(SYNTH_LIBS)) --top pfit -o $(SYNTH_DIR)/reports/counts.txt $@.part
	awk -f tools/unit_cells.awk $(SYNTH_DIR)/reports/counts.txt $@.part > $(SYNTH_DIR)/reports/units.txt
	mv $@.part $@

# Equivalence of a netlist with the RTL. A netlist with scan chains is compared in functional
# mode, with scan_en and test_mode held at 0 and scan_out taken off both designs.
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs in in/.
EQUIV_NETLIST ?= $(SYNTH_DIR)/pfit.v
EQUIV_SCAN ?= $(if $(filter $(SYNTH_DIR)/pfit.v,$(EQUIV_NETLIST)),0,1)
EQUIV_DIR := $(BUILD)/equiv/$(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_INPUTS := $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages/ladder.txt tools/equiv.yaml tools/tools.mk \
	$(SYNTH_LIBS)

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: FORCE $(EQUIV_NETLIST) $(SYNTH_DIR)/pfit.v
	$(call content_stamp,$(SYNTH) --version; $(EQUIV) --version; echo $(RTL_FILES) $(EQUIV_SCAN),$(EQUIV_INPUTS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -rf $@ $(EQUIV_DIR)/in
	mkdir -p $(EQUIV_DIR)/in
ifeq ($(EQUIV_SCAN),1)
	@test ! $(EQUIV_NETLIST) -ot $(SYNTH_DIR)/pfit.v \
		|| { echo "$(EQUIV_NETLIST) is older than the synthesized netlist; build it again first"; exit 1; }
	$(SYNTH) ref --top pfit $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	perl -0pe 's/(module\s+pfit\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/(module\s+pfit\s*\(\s*)scan_out\s*,\s*/$$1/s; \
		s/\boutput\s+(\[7:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/pfit.v
	sed -e 's/@CONSTANTS@/scan_en: 0, test_mode: 0/' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
else
	$(SYNTH) ref --top pfit $(addprefix --lib ,$(SYNTH_LIBS)) \
		-o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/pfit.v
	sed -e 's/@CONSTANTS@//' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
endif
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -i -e 's|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'\''$(lib)'\'',)|; s|,\]|]|' $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
		|| { tail -8 eqcheck.out; exit 1; }
	grep Verdict $(EQUIV_DIR)/eqcheck.out
	touch $@
