include = "signoff/stevia_cls_5slot.limits.toml"
design = "designs/stevia_cls_5slot.json"
name = "stevia_cls_5slot"

# release 3.0, the five-slot derivative of the top

# bucket macros, simulated with true overwrite
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# scan chains are stitched at layout, and scan_en is low in function
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, from each partition's last scan output through the top's flops to scan_out, and functional operation holds scan_en low"

# layout, the last stage unless another is named with -D
[vars]
stage = "7_eco"

[files]
synth = "build/stevia_cls_5slot/synth.v"
def = "build/stevia_cls_5slot/$stage.def"
gds = "build/stevia_cls_5slot/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/stevia_cls_5slot.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stevia_cls_5slot.shift.sdc"]

# ports beyond the two channels
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 10.0

# the locked channel budgets hold in scan shift too, where the SDC keeps them
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# hardened partition, views of its routed layout as the top read them
[[macro]]
name = "cls_partition"
lef = "build/top_views_5slot/cls_partition.lef"
gds = "build/top_views_5slot/cls_partition.gds"
lib = { slow = "build/top_views_5slot/cls_partition_ss.lib", typical = "build/top_views_5slot/cls_partition_tt.lib", fast = "build/top_views_5slot/cls_partition_ff.lib" }
report = "build/signoff/cls_partition_5slot/report.json"

