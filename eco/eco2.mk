# ECO 2's stages, on the base's final database: the logic change in spare
# cells with their clock and scan, then the changed nets routed in metal
# alone. Checks that read the placed design take the base's, which the ECO
# leaves unchanged.
BASE_BUILD := build/pfit
FLOW_ENV += BASE_BUILD=$(BASE_BUILD)
CHECK_ENV += BASE_BUILD=$(BASE_BUILD)

STAGES := edit final
SCRIPT_edit := eco/single_pass.tcl
SCRIPT_final := eco/metal_only.tcl

INPUTS_edit := $(BASE_BUILD)/final/pfit.odb $(BASE_BUILD)/place/scan_chains.txt eco/procedures.tcl $(SDC_FILES) \
	$(MACRO_LIBS)
INPUTS_final := $(BUILD)/edit/pfit.odb $(BASE_BUILD)/final/pfit.odb $(BASE_BUILD)/groute/pin_vias.txt \
	eco/procedures.tcl eco/metal_route.tcl $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS) tools/layout_hooks.tcl \
	flow/antenna_check.tcl

PLACED_DB := $(BASE_BUILD)/detail/pfit.odb
PLACED_UTILIZATION := $(BASE_BUILD)/detail/utilization.txt
SCAN_CHAINS := $(BUILD)/edit/scan_chains.txt
RTL_SOURCE := $(BUILD)/source/rtl
SPARE_USED := $(BUILD)/edit/changes.txt
HANDOFF_COMMITTED := handoff
FORMAL_SOURCE := $(BUILD)/source/formal
RULE_BASE := $(BASE_BUILD)/checks/rule_report.txt
