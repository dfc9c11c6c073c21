# The 100 MHz grade: the core clock at 10 ns, every other limit as at 80 MHz,
# on the same layout as signoff/pfit.toml.
include = ["signoff/pfit_100mhz.limits.toml", "signoff/pfit_block.toml"]
design = "design_100mhz.json"
patience = 3

[vars]
core_period = "10.0"
