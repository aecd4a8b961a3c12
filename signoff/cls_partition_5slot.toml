include = "signoff/cls_partition_5slot.limits.toml"
design = "designs/cls_partition_5slot.json"
name = "cls_partition_5slot"

# release 3.0, the five-slot derivative of the partition

# bucket macros, simulated with true overwrite
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# scan chains are stitched at layout, and scan_en is low in function
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional operation holds scan_en low"

# layout
[files]
synth = "build/cls_partition_5slot/synth.v"
def = "build/cls_partition_5slot/6_final.def"
gds = "build/cls_partition_5slot/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cls_partition_5slot.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_partition_5slot.shift.sdc"]

# port budgets of the partition, from the chain budget of its constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "up_*"
input_ns = [0.035, 0.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "dn_*"
output_ns = [0.0, 0.7]

[[timing.port]]
name = "table_id*"
input_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.3]
