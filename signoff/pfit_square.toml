# The square slot's derivative at the requirements' grade: the same netlist
# in a die of about 1:1, the core clock at 12.5 ns (80 MHz).
include = ["signoff/pfit_square.limits.toml", "signoff/pfit_block.toml", "signoff/layout_square.toml"]
design = "design.json"
patience = 3

[vars]
core_period = "12.5"
layout = "pfit_square"

# power at the workload, the wide layout's goal at 80 MHz
[[goal]]
figure = "power_mw"
max = 110.0
