# The 100 MHz grade: the core clock at 10 ns, every other limit as at 80 MHz,
# on the same layout as signoff/pfit.toml.
include = ["signoff/pfit_100mhz.limits.toml", "signoff/pfit_block.toml", "signoff/layout_wide.toml"]
design = "design_100mhz.json"
patience = 3

[vars]
core_period = "10.0"
layout = "pfit"

# Power at the workload, 15% below release 1.5's 161.7 mW at 100 MHz
# (signoff-15); the SRAM estimate per macro is the limits' own.
[[goal]]
figure = "power_mw"
max = 137.4
