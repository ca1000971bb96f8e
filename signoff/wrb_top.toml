include = "signoff/wrb_top.limits.toml"
design = "designs/wrb_top.json"
patience = 4

[files]
synth = "build/synth_top/wrb_top.v"
def = "build/wrb_top/final.def"
gds = "build/wrb_top/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "wrb_part"
lef = "build/wrb_part/abstract/wrb_part.lef"
gds = "build/wrb_part/final.gds"
lib = { slow = "build/wrb_part/abstract/wrb_part_SS.lib", typical = "build/wrb_part/abstract/wrb_part_TT.lib", fast = "build/wrb_part/abstract/wrb_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wrb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrb_top_shift.sdc"]

# scan and test pins in func: held by case analysis, with a nominal budget so no port is left unconstrained
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
