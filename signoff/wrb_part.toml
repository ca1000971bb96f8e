include = "signoff/wrb_part.limits.toml"
design = "designs/wrb_part.json"
patience = 3

[files]
synth = "build/synth_part/wrb_part.v"
def = "build/wrb_part/final.def"
gds = "build/wrb_part/final.gds"

# the partition alone, with reads of slots that the top never reads
[[extra_bench]]
top = "wrb_part_tb"
files = ["tb/wrb_part_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=reset +seed=2", "+test=queue_reset +seed=3"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wrb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrb_part_shift.sdc"]

# port budgets shared by all eight placements
[[timing.port]]
name = ["ln_valid*"]
modes = ["func"]
input_ns = [0.04, 0.70]

[[timing.port]]
name = ["ln_*", "cn_*", "rd_valid", "rd_slot*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.04, 0.60]

[[timing.port]]
name = ["done*", "rd_data*", "rd_mask*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
