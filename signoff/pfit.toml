# The requirements' grade: the core clock at 12.5 ns (80 MHz), on the layout
# that is built for the 100 MHz grade (signoff/pfit_100mhz.toml).
include = ["signoff/pfit.limits.toml", "signoff/pfit_block.toml"]
design = "design.json"
patience = 3

[vars]
core_period = "12.5"
