# simulator runs of the checks in checks/checks.mk

# The kit's cell models are read as functions. Every flop and latch switches
# 1 ns after its clock edge, so that no result depends on the order of
# zero-delay events in a clock tree or behind a clock gate.
SIM_CELL_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify
SIM_THREADS := 4
SIM_TIMEOUT := 900

# kit models that leave no net type on their ports under default_nettype none
SIM_NOISE := warning: a port without net type

# One four-state run from X of a testbench top, with its sources in FILE.f and
# its output in LOG. It fails on a non-zero exit, which $error, $fatal, a
# compile error and the time-out give, and then shows the end of the log.
# $(call sim_run,TOP,SOURCES,PLUSARGS,LOG)
define sim_run
	@mkdir -p $(dir $(4))
	@printf '%s\n' $(SIM_CELL_OPTIONS) $(2) > $(basename $(4)).f
	timeout $(SIM_TIMEOUT) $(SIM) -f $(basename $(4)).f --top $(1) --seed 1 --threads $(SIM_THREADS) \
		$(addprefix +,$(3)) > $(4) 2>&1 || { grep -v '$(SIM_NOISE)' $(4) | tail -30; exit 1; }
endef
