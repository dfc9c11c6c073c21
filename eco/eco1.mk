# ECO 1's stages, on the base's final database: the logic change with its
# placement and scan stitch, then routing, repair and fill. Checks that read
# the placed design take the base's, which the ECO leaves unchanged.
BASE_BUILD := build/pfit
FLOW_ENV += BASE_BUILD=$(BASE_BUILD)

STAGES := edit final
SCRIPT_edit := eco/trigger_count.tcl
SCRIPT_final := eco/route.tcl

INPUTS_edit := $(BASE_BUILD)/final/pfit.odb $(BASE_BUILD)/place/scan_chains.txt $(SDC_FILES) $(MACRO_LIBS)
INPUTS_final := $(BUILD)/edit/pfit.odb $(BASE_BUILD)/groute/pin_vias.txt $(SDC_FILES) $(MACRO_LIBS) $(MACRO_LEFS) \
	tools/layout_hooks.tcl flow/antenna_check.tcl

PLACED_DB := $(BASE_BUILD)/detail/pfit.odb
PLACED_UTILIZATION := $(BASE_BUILD)/detail/utilization.txt
SCAN_CHAINS := $(BUILD)/edit/scan_chains.txt
RTL_SOURCE := $(BUILD)/source/rtl
