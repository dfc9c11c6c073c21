include = "signoff/pfit.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pfit/synth/pfit.v"
def = "build/pfit/final/pfit.def"
gds = "build/pfit/final/pfit.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pfit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfit_shift.sdc"]

# memories, simulated by the project's own behavioural models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"
