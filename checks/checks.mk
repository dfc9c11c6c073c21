# own sign-off checks: scan shift through every chain, and no unknown control
# output after reset

include tools/sim.mk

CHECK_DIR := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
MACRO_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
CHECK_SETUP := checks/checks.mk tools/sim.mk tools/tools.mk

# A run passes only with the bench's pass line and no failure line in its log.
# $(call bench_passed,LOG,SUMMARY)
define bench_passed
	@grep -h '$(2)' $(1) || { echo "$(1): no summary"; exit 1; }
	@! grep -q '^BENCH FAIL' $(1) || { echo "$(1): failures"; exit 1; }
	@grep -qx 'BENCH PASS' $(1) || { echo "$(1): no pass line"; exit 1; }
endef

# scan shift

# The routed netlist once the back end has written it, else the placed one.
# Chain lengths are taken from the stitch stage's list. The spare flops are
# scan flops outside the chains until a fix uses them, and are counted apart.
SCAN_NETLIST ?= $(if $(wildcard $(BUILD)/final/pfit.v),$(BUILD)/final/pfit.v,$(BUILD)/place/pfit.v)
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_STAGE := $(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))
SCAN_DIR := $(CHECK_DIR)/scan_shift/$(SCAN_STAGE)
SCAN_SOURCES := $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv
SCAN_ARGS := chains=$(SCAN_CHAINS) pattern=512 seed=1

.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/pass

$(SCAN_DIR)/inputs.sha256: FORCE $(SCAN_SOURCES) $(SCAN_CHAINS)
	$(call content_stamp,echo $(SCAN_ARGS),$(SCAN_SOURCES) $(SCAN_CHAINS) $(CHECK_SETUP))

$(SCAN_DIR)/pass: $(SCAN_DIR)/inputs.sha256
	rm -f $@
	@test ! $(SCAN_NETLIST) -ot $(SCAN_CHAINS) \
		|| { echo "$(SCAN_NETLIST) is older than $(SCAN_CHAINS)"; exit 1; }
	$(call sim_run,scan_shift_tb,$(SCAN_SOURCES),$(SCAN_ARGS),$(@D)/sim.log)
	$(call bench_passed,$(@D)/sim.log,^chain [0-9])
	@awk 'NR == FNR { name = $$2; gsub(/\\/, "", name); chained[name] = 1; next } \
		$$1 ~ /^sky130_fd_sc_hd__s[e]?df/ { name = $$2; gsub(/\\/, "", name); if (name in chained) inside++; else outside++ } \
		END { printf "scan: %d scan flops in the chains, %d outside them\n", inside, outside }' $(SCAN_CHAINS) $(SCAN_NETLIST)
	touch $@

# unknown values after reset

# The same bench on the RTL, the synthesized netlist and the netlist of the
# scan check, the last in functional mode.
XCHECK_BENCH := tb/xcheck/reset_x_tb.sv
XCHECK_STAGES := rtl synth $(SCAN_STAGE)
XCHECK_SOURCES_rtl := $(RTL_FILES)
XCHECK_SOURCES_synth := $(NETLIST)
XCHECK_SOURCES_$(SCAN_STAGE) := $(SCAN_NETLIST)

.PHONY: reset-x
reset-x: $(foreach stage,$(XCHECK_STAGES),$(CHECK_DIR)/reset_x/$(stage)/pass)

define xcheck_rule
XCHECK_FILES_$(1) := $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_SOURCES_$(1)) $(XCHECK_BENCH)

$(CHECK_DIR)/reset_x/$(1)/inputs.sha256: FORCE $(XCHECK_SOURCES_$(1))
	$$(call content_stamp,echo $$(XCHECK_FILES_$(1)),$$(XCHECK_FILES_$(1)) $(CHECK_SETUP))

$(CHECK_DIR)/reset_x/$(1)/pass: $(CHECK_DIR)/reset_x/$(1)/inputs.sha256
	rm -f $$@
	$$(call sim_run,reset_x_tb,$$(XCHECK_FILES_$(1)),,$$(@D)/sim.log)
	$$(call bench_passed,$$(@D)/sim.log,samples of the outputs)
	touch $$@
endef
$(foreach stage,$(XCHECK_STAGES),$(eval $(call xcheck_rule,$(stage))))

.PHONY: own-checks
own-checks: scan-shift reset-x sram-gate-unit ring-update-unit

# SRAM port clock gates

# The wrappers with the macro models: a burst, a long idle stretch and reads
# of the last word, a reset just after a write, and scan shift.
# SRAM_GATE_RTL can name another copy of the wrappers, such as a mutant, with
# SRAM_GATE_DIR as its run folder.
SRAM_GATE_RTL ?= $(filter %/pfit_clock_gate.sv %/pfit_sram_512x32.sv %/pfit_sram_256x32.sv,$(RTL_FILES))
SRAM_GATE_DIR ?= $(CHECK_DIR)/sram_gate
SRAM_GATE_SOURCES := $(CELL_MODELS) $(MACRO_MODELS) $(SRAM_GATE_RTL) tb/unit/sram_gate_tb.sv

.PHONY: sram-gate-unit
sram-gate-unit: $(SRAM_GATE_DIR)/pass

$(SRAM_GATE_DIR)/inputs.sha256: FORCE $(SRAM_GATE_SOURCES)
	$(call content_stamp,echo $(SRAM_GATE_SOURCES),$(SRAM_GATE_SOURCES) $(CHECK_SETUP))

$(SRAM_GATE_DIR)/pass: $(SRAM_GATE_DIR)/inputs.sha256
	rm -f $@
	$(call sim_run,sram_gate_tb,$(SRAM_GATE_SOURCES),,$(@D)/sim.log)
	$(call bench_passed,$(@D)/sim.log,^sram_gate:)
	touch $@

# ring segment and its core copy

# Updates without a reset, around a core reset and during one, and before a
# ring reset, at both core clock grades.
# RING_UPDATE_RTL can name another copy of the ring unit, such as an older
# one, with RING_UPDATE_DIR as its run folder.
RING_UPDATE_RTL ?= $(filter %/pfit_pkg.sv %/pfit_sync.sv %/pfit_clock_gate.sv %/pfit_ring.sv,$(RTL_FILES))
RING_UPDATE_DIR ?= $(CHECK_DIR)/ring_update
RING_UPDATE_SOURCES := $(CELL_MODELS) $(RING_UPDATE_RTL) tb/unit/ring_update_tb.sv

.PHONY: ring-update-unit
ring-update-unit: $(RING_UPDATE_DIR)/pass

$(RING_UPDATE_DIR)/inputs.sha256: FORCE $(RING_UPDATE_SOURCES)
	$(call content_stamp,echo $(RING_UPDATE_SOURCES),$(RING_UPDATE_SOURCES) $(CHECK_SETUP))

$(RING_UPDATE_DIR)/pass: $(RING_UPDATE_DIR)/inputs.sha256
	rm -f $@
	$(call sim_run,ring_update_tb,$(RING_UPDATE_SOURCES),,$(@D)/sim.log)
	$(call bench_passed,$(@D)/sim.log,^ring_update:)
	touch $@
