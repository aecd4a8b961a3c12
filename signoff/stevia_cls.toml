include = "signoff/stevia_cls.limits.toml"
design = "designs/stevia_cls.json"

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

# layout, the ECO's result unless another stage is named with -D
[vars]
stage = "7_eco"

[files]
synth = "build/stevia_cls/synth.v"
def = "build/stevia_cls/$stage.def"
gds = "build/stevia_cls/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/stevia_cls.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stevia_cls.shift.sdc"]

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
lef = "build/top_views/cls_partition.lef"
gds = "build/top_views/cls_partition.gds"
lib = { slow = "build/top_views/cls_partition_ss.lib", typical = "build/top_views/cls_partition_tt.lib", fast = "build/top_views/cls_partition_ff.lib" }
report = "build/signoff/cls_partition/report.json"

# bump feed points, copied from flow/stevia_cls/power_sources.toml, which
# scripts/top_bumps.tcl writes from the floorplan
[power]
sources.VDD = [
    ["M9", 20.000, 12.000],
    ["M9", 20.000, 16.000],
    ["M9", 20.000, 20.000],
    ["M9", 20.000, 24.000],
    ["M9", 20.000, 28.000],
    ["M9", 60.000, 12.000],
    ["M9", 60.000, 16.000],
    ["M9", 60.000, 20.000],
    ["M9", 60.000, 24.000],
    ["M9", 60.000, 28.000],
    ["M9", 100.000, 12.000],
    ["M9", 100.000, 16.000],
    ["M9", 100.000, 20.000],
    ["M9", 100.000, 24.000],
    ["M9", 100.000, 28.000],
    ["M9", 140.000, 12.000],
    ["M9", 140.000, 16.000],
    ["M9", 140.000, 20.000],
    ["M9", 140.000, 24.000],
    ["M9", 140.000, 28.000],
    ["M9", 180.000, 12.000],
    ["M9", 180.000, 16.000],
    ["M9", 180.000, 20.000],
    ["M9", 180.000, 24.000],
    ["M9", 180.000, 28.000],
    ["M9", 220.000, 12.000],
    ["M9", 220.000, 16.000],
    ["M9", 220.000, 20.000],
    ["M9", 220.000, 24.000],
    ["M9", 220.000, 28.000],
    ["M9", 260.000, 12.000],
    ["M9", 260.000, 16.000],
    ["M9", 260.000, 20.000],
    ["M9", 260.000, 24.000],
    ["M9", 260.000, 28.000],
    ["M9", 300.000, 12.000],
    ["M9", 300.000, 16.000],
    ["M9", 300.000, 20.000],
    ["M9", 300.000, 24.000],
    ["M9", 300.000, 28.000],
    ["M9", 340.000, 12.000],
    ["M9", 340.000, 16.000],
    ["M9", 340.000, 20.000],
    ["M9", 340.000, 24.000],
    ["M9", 340.000, 28.000],
    ["M9", 380.000, 12.000],
    ["M9", 380.000, 16.000],
    ["M9", 380.000, 20.000],
    ["M9", 380.000, 24.000],
    ["M9", 380.000, 28.000],
    ["M9", 420.000, 12.000],
    ["M9", 420.000, 16.000],
    ["M9", 420.000, 20.000],
    ["M9", 420.000, 24.000],
    ["M9", 420.000, 28.000],
    ["M9", 460.000, 12.000],
    ["M9", 460.000, 16.000],
    ["M9", 460.000, 20.000],
    ["M9", 460.000, 24.000],
    ["M9", 460.000, 28.000],
    ["M9", 500.000, 12.000],
    ["M9", 500.000, 16.000],
    ["M9", 500.000, 20.000],
    ["M9", 500.000, 24.000],
    ["M9", 500.000, 28.000],
    ["M9", 540.000, 12.000],
    ["M9", 540.000, 16.000],
    ["M9", 540.000, 20.000],
    ["M9", 540.000, 24.000],
    ["M9", 540.000, 28.000],
    ["M9", 580.000, 12.000],
    ["M9", 580.000, 16.000],
    ["M9", 580.000, 20.000],
    ["M9", 580.000, 24.000],
    ["M9", 580.000, 28.000],
    ["M9", 620.000, 12.000],
    ["M9", 620.000, 16.000],
    ["M9", 620.000, 20.000],
    ["M9", 620.000, 24.000],
    ["M9", 620.000, 28.000],
    ["M9", 660.000, 12.000],
    ["M9", 660.000, 16.000],
    ["M9", 660.000, 20.000],
    ["M9", 660.000, 24.000],
    ["M9", 660.000, 28.000],
    ["M9", 20.000, 52.000],
    ["M9", 20.000, 56.000],
    ["M9", 20.000, 60.000],
    ["M9", 20.000, 64.000],
    ["M9", 20.000, 68.000],
    ["M9", 60.000, 52.000],
    ["M9", 60.000, 56.000],
    ["M9", 60.000, 60.000],
    ["M9", 60.000, 64.000],
    ["M9", 60.000, 68.000],
    ["M9", 100.000, 52.000],
    ["M9", 100.000, 56.000],
    ["M9", 100.000, 60.000],
    ["M9", 100.000, 64.000],
    ["M9", 100.000, 68.000],
    ["M9", 140.000, 52.000],
    ["M9", 140.000, 56.000],
    ["M9", 140.000, 60.000],
    ["M9", 140.000, 64.000],
    ["M9", 140.000, 68.000],
    ["M9", 180.000, 52.000],
    ["M9", 180.000, 56.000],
    ["M9", 180.000, 60.000],
    ["M9", 180.000, 64.000],
    ["M9", 180.000, 68.000],
    ["M9", 220.000, 52.000],
    ["M9", 220.000, 56.000],
    ["M9", 220.000, 60.000],
    ["M9", 220.000, 64.000],
    ["M9", 220.000, 68.000],
    ["M9", 260.000, 52.000],
    ["M9", 260.000, 56.000],
    ["M9", 260.000, 60.000],
    ["M9", 260.000, 64.000],
    ["M9", 260.000, 68.000],
    ["M9", 300.000, 52.000],
    ["M9", 300.000, 56.000],
    ["M9", 300.000, 60.000],
    ["M9", 300.000, 64.000],
    ["M9", 300.000, 68.000],
    ["M9", 340.000, 52.000],
    ["M9", 340.000, 56.000],
    ["M9", 340.000, 60.000],
    ["M9", 340.000, 64.000],
    ["M9", 340.000, 68.000],
    ["M9", 380.000, 52.000],
    ["M9", 380.000, 56.000],
    ["M9", 380.000, 60.000],
    ["M9", 380.000, 64.000],
    ["M9", 380.000, 68.000],
    ["M9", 420.000, 52.000],
    ["M9", 420.000, 56.000],
    ["M9", 420.000, 60.000],
    ["M9", 420.000, 64.000],
    ["M9", 420.000, 68.000],
    ["M9", 460.000, 52.000],
    ["M9", 460.000, 56.000],
    ["M9", 460.000, 60.000],
    ["M9", 460.000, 64.000],
    ["M9", 460.000, 68.000],
    ["M9", 500.000, 52.000],
    ["M9", 500.000, 56.000],
    ["M9", 500.000, 60.000],
    ["M9", 500.000, 64.000],
    ["M9", 500.000, 68.000],
    ["M9", 540.000, 52.000],
    ["M9", 540.000, 56.000],
    ["M9", 540.000, 60.000],
    ["M9", 540.000, 64.000],
    ["M9", 540.000, 68.000],
    ["M9", 580.000, 52.000],
    ["M9", 580.000, 56.000],
    ["M9", 580.000, 60.000],
    ["M9", 580.000, 64.000],
    ["M9", 580.000, 68.000],
    ["M9", 620.000, 52.000],
    ["M9", 620.000, 56.000],
    ["M9", 620.000, 60.000],
    ["M9", 620.000, 64.000],
    ["M9", 620.000, 68.000],
    ["M9", 660.000, 52.000],
    ["M9", 660.000, 56.000],
    ["M9", 660.000, 60.000],
    ["M9", 660.000, 64.000],
    ["M9", 660.000, 68.000],
    ["M9", 20.000, 92.000],
    ["M9", 20.000, 96.000],
    ["M9", 20.000, 100.000],
    ["M9", 20.000, 104.000],
    ["M9", 20.000, 108.000],
    ["M9", 60.000, 92.000],
    ["M9", 60.000, 96.000],
    ["M9", 60.000, 100.000],
    ["M9", 60.000, 104.000],
    ["M9", 60.000, 108.000],
    ["M9", 100.000, 92.000],
    ["M9", 100.000, 96.000],
    ["M9", 100.000, 100.000],
    ["M9", 100.000, 104.000],
    ["M9", 100.000, 108.000],
    ["M9", 140.000, 92.000],
    ["M9", 140.000, 96.000],
    ["M9", 140.000, 100.000],
    ["M9", 140.000, 104.000],
    ["M9", 140.000, 108.000],
    ["M9", 180.000, 92.000],
    ["M9", 180.000, 96.000],
    ["M9", 180.000, 100.000],
    ["M9", 180.000, 104.000],
    ["M9", 180.000, 108.000],
    ["M9", 220.000, 92.000],
    ["M9", 220.000, 96.000],
    ["M9", 220.000, 100.000],
    ["M9", 220.000, 104.000],
    ["M9", 220.000, 108.000],
    ["M9", 260.000, 92.000],
    ["M9", 260.000, 96.000],
    ["M9", 260.000, 100.000],
    ["M9", 260.000, 104.000],
    ["M9", 260.000, 108.000],
    ["M9", 300.000, 92.000],
    ["M9", 300.000, 96.000],
    ["M9", 300.000, 100.000],
    ["M9", 300.000, 104.000],
    ["M9", 300.000, 108.000],
    ["M9", 340.000, 92.000],
    ["M9", 340.000, 96.000],
    ["M9", 340.000, 100.000],
    ["M9", 340.000, 104.000],
    ["M9", 340.000, 108.000],
    ["M9", 380.000, 92.000],
    ["M9", 380.000, 96.000],
    ["M9", 380.000, 100.000],
    ["M9", 380.000, 104.000],
    ["M9", 380.000, 108.000],
    ["M9", 420.000, 92.000],
    ["M9", 420.000, 96.000],
    ["M9", 420.000, 100.000],
    ["M9", 420.000, 104.000],
    ["M9", 420.000, 108.000],
    ["M9", 460.000, 92.000],
    ["M9", 460.000, 96.000],
    ["M9", 460.000, 100.000],
    ["M9", 460.000, 104.000],
    ["M9", 460.000, 108.000],
    ["M9", 500.000, 92.000],
    ["M9", 500.000, 96.000],
    ["M9", 500.000, 100.000],
    ["M9", 500.000, 104.000],
    ["M9", 500.000, 108.000],
    ["M9", 540.000, 92.000],
    ["M9", 540.000, 96.000],
    ["M9", 540.000, 100.000],
    ["M9", 540.000, 104.000],
    ["M9", 540.000, 108.000],
    ["M9", 580.000, 92.000],
    ["M9", 580.000, 96.000],
    ["M9", 580.000, 100.000],
    ["M9", 580.000, 104.000],
    ["M9", 580.000, 108.000],
    ["M9", 620.000, 92.000],
    ["M9", 620.000, 96.000],
    ["M9", 620.000, 100.000],
    ["M9", 620.000, 104.000],
    ["M9", 620.000, 108.000],
    ["M9", 660.000, 92.000],
    ["M9", 660.000, 96.000],
    ["M9", 660.000, 100.000],
    ["M9", 660.000, 104.000],
    ["M9", 660.000, 108.000],
    ["M9", 20.000, 132.000],
    ["M9", 20.000, 136.000],
    ["M9", 20.000, 140.000],
    ["M9", 20.000, 144.000],
    ["M9", 20.000, 148.000],
    ["M9", 60.000, 132.000],
    ["M9", 60.000, 136.000],
    ["M9", 60.000, 140.000],
    ["M9", 60.000, 144.000],
    ["M9", 60.000, 148.000],
    ["M9", 100.000, 132.000],
    ["M9", 100.000, 136.000],
    ["M9", 100.000, 140.000],
    ["M9", 100.000, 144.000],
    ["M9", 100.000, 148.000],
    ["M9", 140.000, 132.000],
    ["M9", 140.000, 136.000],
    ["M9", 140.000, 140.000],
    ["M9", 140.000, 144.000],
    ["M9", 140.000, 148.000],
    ["M9", 180.000, 132.000],
    ["M9", 180.000, 136.000],
    ["M9", 180.000, 140.000],
    ["M9", 180.000, 144.000],
    ["M9", 180.000, 148.000],
    ["M9", 220.000, 132.000],
    ["M9", 220.000, 136.000],
    ["M9", 220.000, 140.000],
    ["M9", 220.000, 144.000],
    ["M9", 220.000, 148.000],
    ["M9", 260.000, 132.000],
    ["M9", 260.000, 136.000],
    ["M9", 260.000, 140.000],
    ["M9", 260.000, 144.000],
    ["M9", 260.000, 148.000],
    ["M9", 300.000, 132.000],
    ["M9", 300.000, 136.000],
    ["M9", 300.000, 140.000],
    ["M9", 300.000, 144.000],
    ["M9", 300.000, 148.000],
    ["M9", 340.000, 132.000],
    ["M9", 340.000, 136.000],
    ["M9", 340.000, 140.000],
    ["M9", 340.000, 144.000],
    ["M9", 340.000, 148.000],
    ["M9", 380.000, 132.000],
    ["M9", 380.000, 136.000],
    ["M9", 380.000, 140.000],
    ["M9", 380.000, 144.000],
    ["M9", 380.000, 148.000],
    ["M9", 420.000, 132.000],
    ["M9", 420.000, 136.000],
    ["M9", 420.000, 140.000],
    ["M9", 420.000, 144.000],
    ["M9", 420.000, 148.000],
    ["M9", 460.000, 132.000],
    ["M9", 460.000, 136.000],
    ["M9", 460.000, 140.000],
    ["M9", 460.000, 144.000],
    ["M9", 460.000, 148.000],
    ["M9", 500.000, 132.000],
    ["M9", 500.000, 136.000],
    ["M9", 500.000, 140.000],
    ["M9", 500.000, 144.000],
    ["M9", 500.000, 148.000],
    ["M9", 540.000, 132.000],
    ["M9", 540.000, 136.000],
    ["M9", 540.000, 140.000],
    ["M9", 540.000, 144.000],
    ["M9", 540.000, 148.000],
    ["M9", 580.000, 132.000],
    ["M9", 580.000, 136.000],
    ["M9", 580.000, 140.000],
    ["M9", 580.000, 144.000],
    ["M9", 580.000, 148.000],
    ["M9", 620.000, 132.000],
    ["M9", 620.000, 136.000],
    ["M9", 620.000, 140.000],
    ["M9", 620.000, 144.000],
    ["M9", 620.000, 148.000],
    ["M9", 660.000, 132.000],
    ["M9", 660.000, 136.000],
    ["M9", 660.000, 140.000],
    ["M9", 660.000, 144.000],
    ["M9", 660.000, 148.000],
    ["M9", 20.000, 172.000],
    ["M9", 20.000, 176.000],
    ["M9", 20.000, 180.000],
    ["M9", 20.000, 184.000],
    ["M9", 20.000, 188.000],
    ["M9", 60.000, 172.000],
    ["M9", 60.000, 176.000],
    ["M9", 60.000, 180.000],
    ["M9", 60.000, 184.000],
    ["M9", 60.000, 188.000],
    ["M9", 100.000, 172.000],
    ["M9", 100.000, 176.000],
    ["M9", 100.000, 180.000],
    ["M9", 100.000, 184.000],
    ["M9", 100.000, 188.000],
    ["M9", 140.000, 172.000],
    ["M9", 140.000, 176.000],
    ["M9", 140.000, 180.000],
    ["M9", 140.000, 184.000],
    ["M9", 140.000, 188.000],
    ["M9", 180.000, 172.000],
    ["M9", 180.000, 176.000],
    ["M9", 180.000, 180.000],
    ["M9", 180.000, 184.000],
    ["M9", 180.000, 188.000],
    ["M9", 220.000, 172.000],
    ["M9", 220.000, 176.000],
    ["M9", 220.000, 180.000],
    ["M9", 220.000, 184.000],
    ["M9", 220.000, 188.000],
    ["M9", 260.000, 172.000],
    ["M9", 260.000, 176.000],
    ["M9", 260.000, 180.000],
    ["M9", 260.000, 184.000],
    ["M9", 260.000, 188.000],
    ["M9", 300.000, 172.000],
    ["M9", 300.000, 176.000],
    ["M9", 300.000, 180.000],
    ["M9", 300.000, 184.000],
    ["M9", 300.000, 188.000],
    ["M9", 340.000, 172.000],
    ["M9", 340.000, 176.000],
    ["M9", 340.000, 180.000],
    ["M9", 340.000, 184.000],
    ["M9", 340.000, 188.000],
    ["M9", 20.000, 212.000],
    ["M9", 20.000, 216.000],
    ["M9", 20.000, 220.000],
    ["M9", 20.000, 224.000],
    ["M9", 20.000, 228.000],
    ["M9", 60.000, 212.000],
    ["M9", 60.000, 216.000],
    ["M9", 60.000, 220.000],
    ["M9", 60.000, 224.000],
    ["M9", 60.000, 228.000],
    ["M9", 100.000, 212.000],
    ["M9", 100.000, 216.000],
    ["M9", 100.000, 220.000],
    ["M9", 100.000, 224.000],
    ["M9", 100.000, 228.000],
    ["M9", 140.000, 212.000],
    ["M9", 140.000, 216.000],
    ["M9", 140.000, 220.000],
    ["M9", 140.000, 224.000],
    ["M9", 140.000, 228.000],
    ["M9", 180.000, 212.000],
    ["M9", 180.000, 216.000],
    ["M9", 180.000, 220.000],
    ["M9", 180.000, 224.000],
    ["M9", 180.000, 228.000],
    ["M9", 220.000, 212.000],
    ["M9", 220.000, 216.000],
    ["M9", 220.000, 220.000],
    ["M9", 220.000, 224.000],
    ["M9", 220.000, 228.000],
    ["M9", 260.000, 212.000],
    ["M9", 260.000, 216.000],
    ["M9", 260.000, 220.000],
    ["M9", 260.000, 224.000],
    ["M9", 260.000, 228.000],
    ["M9", 300.000, 212.000],
    ["M9", 300.000, 216.000],
    ["M9", 300.000, 220.000],
    ["M9", 300.000, 224.000],
    ["M9", 300.000, 228.000],
    ["M9", 340.000, 212.000],
    ["M9", 340.000, 216.000],
    ["M9", 340.000, 220.000],
    ["M9", 340.000, 224.000],
    ["M9", 340.000, 228.000],
    ["M9", 20.000, 252.000],
    ["M9", 20.000, 256.000],
    ["M9", 20.000, 260.000],
    ["M9", 20.000, 264.000],
    ["M9", 20.000, 268.000],
    ["M9", 60.000, 252.000],
    ["M9", 60.000, 256.000],
    ["M9", 60.000, 260.000],
    ["M9", 60.000, 264.000],
    ["M9", 60.000, 268.000],
    ["M9", 100.000, 252.000],
    ["M9", 100.000, 256.000],
    ["M9", 100.000, 260.000],
    ["M9", 100.000, 264.000],
    ["M9", 100.000, 268.000],
    ["M9", 140.000, 252.000],
    ["M9", 140.000, 256.000],
    ["M9", 140.000, 260.000],
    ["M9", 140.000, 264.000],
    ["M9", 140.000, 268.000],
    ["M9", 180.000, 252.000],
    ["M9", 180.000, 256.000],
    ["M9", 180.000, 260.000],
    ["M9", 180.000, 264.000],
    ["M9", 180.000, 268.000],
    ["M9", 220.000, 252.000],
    ["M9", 220.000, 256.000],
    ["M9", 220.000, 260.000],
    ["M9", 220.000, 264.000],
    ["M9", 220.000, 268.000],
    ["M9", 260.000, 252.000],
    ["M9", 260.000, 256.000],
    ["M9", 260.000, 260.000],
    ["M9", 260.000, 264.000],
    ["M9", 260.000, 268.000],
    ["M9", 300.000, 252.000],
    ["M9", 300.000, 256.000],
    ["M9", 300.000, 260.000],
    ["M9", 300.000, 264.000],
    ["M9", 300.000, 268.000],
    ["M9", 340.000, 252.000],
    ["M9", 340.000, 256.000],
    ["M9", 340.000, 260.000],
    ["M9", 340.000, 264.000],
    ["M9", 340.000, 268.000],
    ["M9", 20.000, 292.000],
    ["M9", 20.000, 296.000],
    ["M9", 20.000, 300.000],
    ["M9", 20.000, 304.000],
    ["M9", 20.000, 308.000],
    ["M9", 60.000, 292.000],
    ["M9", 60.000, 296.000],
    ["M9", 60.000, 300.000],
    ["M9", 60.000, 304.000],
    ["M9", 60.000, 308.000],
    ["M9", 100.000, 292.000],
    ["M9", 100.000, 296.000],
    ["M9", 100.000, 300.000],
    ["M9", 100.000, 304.000],
    ["M9", 100.000, 308.000],
    ["M9", 140.000, 292.000],
    ["M9", 140.000, 296.000],
    ["M9", 140.000, 300.000],
    ["M9", 140.000, 304.000],
    ["M9", 140.000, 308.000],
    ["M9", 180.000, 292.000],
    ["M9", 180.000, 296.000],
    ["M9", 180.000, 300.000],
    ["M9", 180.000, 304.000],
    ["M9", 180.000, 308.000],
    ["M9", 220.000, 292.000],
    ["M9", 220.000, 296.000],
    ["M9", 220.000, 300.000],
    ["M9", 220.000, 304.000],
    ["M9", 220.000, 308.000],
    ["M9", 260.000, 292.000],
    ["M9", 260.000, 296.000],
    ["M9", 260.000, 300.000],
    ["M9", 260.000, 304.000],
    ["M9", 260.000, 308.000],
    ["M9", 300.000, 292.000],
    ["M9", 300.000, 296.000],
    ["M9", 300.000, 300.000],
    ["M9", 300.000, 304.000],
    ["M9", 300.000, 308.000],
    ["M9", 340.000, 292.000],
    ["M9", 340.000, 296.000],
    ["M9", 340.000, 300.000],
    ["M9", 340.000, 304.000],
    ["M9", 340.000, 308.000],
    ["M9", 20.000, 332.000],
    ["M9", 20.000, 336.000],
    ["M9", 20.000, 340.000],
    ["M9", 20.000, 344.000],
    ["M9", 60.000, 332.000],
    ["M9", 60.000, 336.000],
    ["M9", 60.000, 340.000],
    ["M9", 60.000, 344.000],
    ["M9", 100.000, 332.000],
    ["M9", 100.000, 336.000],
    ["M9", 100.000, 340.000],
    ["M9", 100.000, 344.000],
    ["M9", 140.000, 332.000],
    ["M9", 140.000, 336.000],
    ["M9", 140.000, 340.000],
    ["M9", 140.000, 344.000],
    ["M9", 180.000, 332.000],
    ["M9", 180.000, 336.000],
    ["M9", 180.000, 340.000],
    ["M9", 180.000, 344.000],
    ["M9", 220.000, 332.000],
    ["M9", 220.000, 336.000],
    ["M9", 220.000, 340.000],
    ["M9", 220.000, 344.000],
    ["M9", 260.000, 332.000],
    ["M9", 260.000, 336.000],
    ["M9", 260.000, 340.000],
    ["M9", 260.000, 344.000],
    ["M9", 300.000, 332.000],
    ["M9", 300.000, 336.000],
    ["M9", 300.000, 340.000],
    ["M9", 300.000, 344.000],
    ["M9", 340.000, 332.000],
    ["M9", 340.000, 336.000],
    ["M9", 340.000, 340.000],
    ["M9", 340.000, 344.000],
]
sources.VSS = [
    ["M9", 40.000, 32.000],
    ["M9", 40.000, 36.000],
    ["M9", 40.000, 40.000],
    ["M9", 40.000, 44.000],
    ["M9", 40.000, 48.000],
    ["M9", 80.000, 32.000],
    ["M9", 80.000, 36.000],
    ["M9", 80.000, 40.000],
    ["M9", 80.000, 44.000],
    ["M9", 80.000, 48.000],
    ["M9", 120.000, 32.000],
    ["M9", 120.000, 36.000],
    ["M9", 120.000, 40.000],
    ["M9", 120.000, 44.000],
    ["M9", 120.000, 48.000],
    ["M9", 160.000, 32.000],
    ["M9", 160.000, 36.000],
    ["M9", 160.000, 40.000],
    ["M9", 160.000, 44.000],
    ["M9", 160.000, 48.000],
    ["M9", 200.000, 32.000],
    ["M9", 200.000, 36.000],
    ["M9", 200.000, 40.000],
    ["M9", 200.000, 44.000],
    ["M9", 200.000, 48.000],
    ["M9", 240.000, 32.000],
    ["M9", 240.000, 36.000],
    ["M9", 240.000, 40.000],
    ["M9", 240.000, 44.000],
    ["M9", 240.000, 48.000],
    ["M9", 280.000, 32.000],
    ["M9", 280.000, 36.000],
    ["M9", 280.000, 40.000],
    ["M9", 280.000, 44.000],
    ["M9", 280.000, 48.000],
    ["M9", 320.000, 32.000],
    ["M9", 320.000, 36.000],
    ["M9", 320.000, 40.000],
    ["M9", 320.000, 44.000],
    ["M9", 320.000, 48.000],
    ["M9", 360.000, 32.000],
    ["M9", 360.000, 36.000],
    ["M9", 360.000, 40.000],
    ["M9", 360.000, 44.000],
    ["M9", 360.000, 48.000],
    ["M9", 400.000, 32.000],
    ["M9", 400.000, 36.000],
    ["M9", 400.000, 40.000],
    ["M9", 400.000, 44.000],
    ["M9", 400.000, 48.000],
    ["M9", 440.000, 32.000],
    ["M9", 440.000, 36.000],
    ["M9", 440.000, 40.000],
    ["M9", 440.000, 44.000],
    ["M9", 440.000, 48.000],
    ["M9", 480.000, 32.000],
    ["M9", 480.000, 36.000],
    ["M9", 480.000, 40.000],
    ["M9", 480.000, 44.000],
    ["M9", 480.000, 48.000],
    ["M9", 520.000, 32.000],
    ["M9", 520.000, 36.000],
    ["M9", 520.000, 40.000],
    ["M9", 520.000, 44.000],
    ["M9", 520.000, 48.000],
    ["M9", 560.000, 32.000],
    ["M9", 560.000, 36.000],
    ["M9", 560.000, 40.000],
    ["M9", 560.000, 44.000],
    ["M9", 560.000, 48.000],
    ["M9", 600.000, 32.000],
    ["M9", 600.000, 36.000],
    ["M9", 600.000, 40.000],
    ["M9", 600.000, 44.000],
    ["M9", 600.000, 48.000],
    ["M9", 640.000, 32.000],
    ["M9", 640.000, 36.000],
    ["M9", 640.000, 40.000],
    ["M9", 640.000, 44.000],
    ["M9", 640.000, 48.000],
    ["M9", 680.000, 32.000],
    ["M9", 680.000, 36.000],
    ["M9", 680.000, 40.000],
    ["M9", 680.000, 44.000],
    ["M9", 680.000, 48.000],
    ["M9", 40.000, 72.000],
    ["M9", 40.000, 76.000],
    ["M9", 40.000, 80.000],
    ["M9", 40.000, 84.000],
    ["M9", 40.000, 88.000],
    ["M9", 80.000, 72.000],
    ["M9", 80.000, 76.000],
    ["M9", 80.000, 80.000],
    ["M9", 80.000, 84.000],
    ["M9", 80.000, 88.000],
    ["M9", 120.000, 72.000],
    ["M9", 120.000, 76.000],
    ["M9", 120.000, 80.000],
    ["M9", 120.000, 84.000],
    ["M9", 120.000, 88.000],
    ["M9", 160.000, 72.000],
    ["M9", 160.000, 76.000],
    ["M9", 160.000, 80.000],
    ["M9", 160.000, 84.000],
    ["M9", 160.000, 88.000],
    ["M9", 200.000, 72.000],
    ["M9", 200.000, 76.000],
    ["M9", 200.000, 80.000],
    ["M9", 200.000, 84.000],
    ["M9", 200.000, 88.000],
    ["M9", 240.000, 72.000],
    ["M9", 240.000, 76.000],
    ["M9", 240.000, 80.000],
    ["M9", 240.000, 84.000],
    ["M9", 240.000, 88.000],
    ["M9", 280.000, 72.000],
    ["M9", 280.000, 76.000],
    ["M9", 280.000, 80.000],
    ["M9", 280.000, 84.000],
    ["M9", 280.000, 88.000],
    ["M9", 320.000, 72.000],
    ["M9", 320.000, 76.000],
    ["M9", 320.000, 80.000],
    ["M9", 320.000, 84.000],
    ["M9", 320.000, 88.000],
    ["M9", 360.000, 72.000],
    ["M9", 360.000, 76.000],
    ["M9", 360.000, 80.000],
    ["M9", 360.000, 84.000],
    ["M9", 360.000, 88.000],
    ["M9", 400.000, 72.000],
    ["M9", 400.000, 76.000],
    ["M9", 400.000, 80.000],
    ["M9", 400.000, 84.000],
    ["M9", 400.000, 88.000],
    ["M9", 440.000, 72.000],
    ["M9", 440.000, 76.000],
    ["M9", 440.000, 80.000],
    ["M9", 440.000, 84.000],
    ["M9", 440.000, 88.000],
    ["M9", 480.000, 72.000],
    ["M9", 480.000, 76.000],
    ["M9", 480.000, 80.000],
    ["M9", 480.000, 84.000],
    ["M9", 480.000, 88.000],
    ["M9", 520.000, 72.000],
    ["M9", 520.000, 76.000],
    ["M9", 520.000, 80.000],
    ["M9", 520.000, 84.000],
    ["M9", 520.000, 88.000],
    ["M9", 560.000, 72.000],
    ["M9", 560.000, 76.000],
    ["M9", 560.000, 80.000],
    ["M9", 560.000, 84.000],
    ["M9", 560.000, 88.000],
    ["M9", 600.000, 72.000],
    ["M9", 600.000, 76.000],
    ["M9", 600.000, 80.000],
    ["M9", 600.000, 84.000],
    ["M9", 600.000, 88.000],
    ["M9", 640.000, 72.000],
    ["M9", 640.000, 76.000],
    ["M9", 640.000, 80.000],
    ["M9", 640.000, 84.000],
    ["M9", 640.000, 88.000],
    ["M9", 680.000, 72.000],
    ["M9", 680.000, 76.000],
    ["M9", 680.000, 80.000],
    ["M9", 680.000, 84.000],
    ["M9", 680.000, 88.000],
    ["M9", 40.000, 112.000],
    ["M9", 40.000, 116.000],
    ["M9", 40.000, 120.000],
    ["M9", 40.000, 124.000],
    ["M9", 40.000, 128.000],
    ["M9", 80.000, 112.000],
    ["M9", 80.000, 116.000],
    ["M9", 80.000, 120.000],
    ["M9", 80.000, 124.000],
    ["M9", 80.000, 128.000],
    ["M9", 120.000, 112.000],
    ["M9", 120.000, 116.000],
    ["M9", 120.000, 120.000],
    ["M9", 120.000, 124.000],
    ["M9", 120.000, 128.000],
    ["M9", 160.000, 112.000],
    ["M9", 160.000, 116.000],
    ["M9", 160.000, 120.000],
    ["M9", 160.000, 124.000],
    ["M9", 160.000, 128.000],
    ["M9", 200.000, 112.000],
    ["M9", 200.000, 116.000],
    ["M9", 200.000, 120.000],
    ["M9", 200.000, 124.000],
    ["M9", 200.000, 128.000],
    ["M9", 240.000, 112.000],
    ["M9", 240.000, 116.000],
    ["M9", 240.000, 120.000],
    ["M9", 240.000, 124.000],
    ["M9", 240.000, 128.000],
    ["M9", 280.000, 112.000],
    ["M9", 280.000, 116.000],
    ["M9", 280.000, 120.000],
    ["M9", 280.000, 124.000],
    ["M9", 280.000, 128.000],
    ["M9", 320.000, 112.000],
    ["M9", 320.000, 116.000],
    ["M9", 320.000, 120.000],
    ["M9", 320.000, 124.000],
    ["M9", 320.000, 128.000],
    ["M9", 360.000, 112.000],
    ["M9", 360.000, 116.000],
    ["M9", 360.000, 120.000],
    ["M9", 360.000, 124.000],
    ["M9", 360.000, 128.000],
    ["M9", 400.000, 112.000],
    ["M9", 400.000, 116.000],
    ["M9", 400.000, 120.000],
    ["M9", 400.000, 124.000],
    ["M9", 400.000, 128.000],
    ["M9", 440.000, 112.000],
    ["M9", 440.000, 116.000],
    ["M9", 440.000, 120.000],
    ["M9", 440.000, 124.000],
    ["M9", 440.000, 128.000],
    ["M9", 480.000, 112.000],
    ["M9", 480.000, 116.000],
    ["M9", 480.000, 120.000],
    ["M9", 480.000, 124.000],
    ["M9", 480.000, 128.000],
    ["M9", 520.000, 112.000],
    ["M9", 520.000, 116.000],
    ["M9", 520.000, 120.000],
    ["M9", 520.000, 124.000],
    ["M9", 520.000, 128.000],
    ["M9", 560.000, 112.000],
    ["M9", 560.000, 116.000],
    ["M9", 560.000, 120.000],
    ["M9", 560.000, 124.000],
    ["M9", 560.000, 128.000],
    ["M9", 600.000, 112.000],
    ["M9", 600.000, 116.000],
    ["M9", 600.000, 120.000],
    ["M9", 600.000, 124.000],
    ["M9", 600.000, 128.000],
    ["M9", 640.000, 112.000],
    ["M9", 640.000, 116.000],
    ["M9", 640.000, 120.000],
    ["M9", 640.000, 124.000],
    ["M9", 640.000, 128.000],
    ["M9", 680.000, 112.000],
    ["M9", 680.000, 116.000],
    ["M9", 680.000, 120.000],
    ["M9", 680.000, 124.000],
    ["M9", 680.000, 128.000],
    ["M9", 40.000, 152.000],
    ["M9", 40.000, 156.000],
    ["M9", 40.000, 160.000],
    ["M9", 40.000, 164.000],
    ["M9", 40.000, 168.000],
    ["M9", 80.000, 152.000],
    ["M9", 80.000, 156.000],
    ["M9", 80.000, 160.000],
    ["M9", 80.000, 164.000],
    ["M9", 80.000, 168.000],
    ["M9", 120.000, 152.000],
    ["M9", 120.000, 156.000],
    ["M9", 120.000, 160.000],
    ["M9", 120.000, 164.000],
    ["M9", 120.000, 168.000],
    ["M9", 160.000, 152.000],
    ["M9", 160.000, 156.000],
    ["M9", 160.000, 160.000],
    ["M9", 160.000, 164.000],
    ["M9", 160.000, 168.000],
    ["M9", 200.000, 152.000],
    ["M9", 200.000, 156.000],
    ["M9", 200.000, 160.000],
    ["M9", 200.000, 164.000],
    ["M9", 200.000, 168.000],
    ["M9", 240.000, 152.000],
    ["M9", 240.000, 156.000],
    ["M9", 240.000, 160.000],
    ["M9", 240.000, 164.000],
    ["M9", 240.000, 168.000],
    ["M9", 280.000, 152.000],
    ["M9", 280.000, 156.000],
    ["M9", 280.000, 160.000],
    ["M9", 280.000, 164.000],
    ["M9", 280.000, 168.000],
    ["M9", 320.000, 152.000],
    ["M9", 320.000, 156.000],
    ["M9", 320.000, 160.000],
    ["M9", 320.000, 164.000],
    ["M9", 320.000, 168.000],
    ["M9", 360.000, 152.000],
    ["M9", 360.000, 156.000],
    ["M9", 360.000, 160.000],
    ["M9", 360.000, 164.000],
    ["M9", 360.000, 168.000],
    ["M9", 400.000, 152.000],
    ["M9", 400.000, 156.000],
    ["M9", 400.000, 160.000],
    ["M9", 400.000, 164.000],
    ["M9", 400.000, 168.000],
    ["M9", 440.000, 152.000],
    ["M9", 440.000, 156.000],
    ["M9", 440.000, 160.000],
    ["M9", 440.000, 164.000],
    ["M9", 440.000, 168.000],
    ["M9", 480.000, 152.000],
    ["M9", 480.000, 156.000],
    ["M9", 480.000, 160.000],
    ["M9", 480.000, 164.000],
    ["M9", 480.000, 168.000],
    ["M9", 520.000, 152.000],
    ["M9", 520.000, 156.000],
    ["M9", 520.000, 160.000],
    ["M9", 520.000, 164.000],
    ["M9", 520.000, 168.000],
    ["M9", 560.000, 152.000],
    ["M9", 560.000, 156.000],
    ["M9", 560.000, 160.000],
    ["M9", 560.000, 164.000],
    ["M9", 560.000, 168.000],
    ["M9", 600.000, 152.000],
    ["M9", 600.000, 156.000],
    ["M9", 600.000, 160.000],
    ["M9", 600.000, 164.000],
    ["M9", 600.000, 168.000],
    ["M9", 640.000, 152.000],
    ["M9", 640.000, 156.000],
    ["M9", 640.000, 160.000],
    ["M9", 640.000, 164.000],
    ["M9", 640.000, 168.000],
    ["M9", 680.000, 152.000],
    ["M9", 680.000, 156.000],
    ["M9", 680.000, 160.000],
    ["M9", 680.000, 164.000],
    ["M9", 680.000, 168.000],
    ["M9", 40.000, 192.000],
    ["M9", 40.000, 196.000],
    ["M9", 40.000, 200.000],
    ["M9", 40.000, 204.000],
    ["M9", 40.000, 208.000],
    ["M9", 80.000, 192.000],
    ["M9", 80.000, 196.000],
    ["M9", 80.000, 200.000],
    ["M9", 80.000, 204.000],
    ["M9", 80.000, 208.000],
    ["M9", 120.000, 192.000],
    ["M9", 120.000, 196.000],
    ["M9", 120.000, 200.000],
    ["M9", 120.000, 204.000],
    ["M9", 120.000, 208.000],
    ["M9", 160.000, 192.000],
    ["M9", 160.000, 196.000],
    ["M9", 160.000, 200.000],
    ["M9", 160.000, 204.000],
    ["M9", 160.000, 208.000],
    ["M9", 200.000, 192.000],
    ["M9", 200.000, 196.000],
    ["M9", 200.000, 200.000],
    ["M9", 200.000, 204.000],
    ["M9", 200.000, 208.000],
    ["M9", 240.000, 192.000],
    ["M9", 240.000, 196.000],
    ["M9", 240.000, 200.000],
    ["M9", 240.000, 204.000],
    ["M9", 240.000, 208.000],
    ["M9", 280.000, 192.000],
    ["M9", 280.000, 196.000],
    ["M9", 280.000, 200.000],
    ["M9", 280.000, 204.000],
    ["M9", 280.000, 208.000],
    ["M9", 320.000, 192.000],
    ["M9", 320.000, 196.000],
    ["M9", 320.000, 200.000],
    ["M9", 320.000, 204.000],
    ["M9", 320.000, 208.000],
    ["M9", 40.000, 232.000],
    ["M9", 40.000, 236.000],
    ["M9", 40.000, 240.000],
    ["M9", 40.000, 244.000],
    ["M9", 40.000, 248.000],
    ["M9", 80.000, 232.000],
    ["M9", 80.000, 236.000],
    ["M9", 80.000, 240.000],
    ["M9", 80.000, 244.000],
    ["M9", 80.000, 248.000],
    ["M9", 120.000, 232.000],
    ["M9", 120.000, 236.000],
    ["M9", 120.000, 240.000],
    ["M9", 120.000, 244.000],
    ["M9", 120.000, 248.000],
    ["M9", 160.000, 232.000],
    ["M9", 160.000, 236.000],
    ["M9", 160.000, 240.000],
    ["M9", 160.000, 244.000],
    ["M9", 160.000, 248.000],
    ["M9", 200.000, 232.000],
    ["M9", 200.000, 236.000],
    ["M9", 200.000, 240.000],
    ["M9", 200.000, 244.000],
    ["M9", 200.000, 248.000],
    ["M9", 240.000, 232.000],
    ["M9", 240.000, 236.000],
    ["M9", 240.000, 240.000],
    ["M9", 240.000, 244.000],
    ["M9", 240.000, 248.000],
    ["M9", 280.000, 232.000],
    ["M9", 280.000, 236.000],
    ["M9", 280.000, 240.000],
    ["M9", 280.000, 244.000],
    ["M9", 280.000, 248.000],
    ["M9", 320.000, 232.000],
    ["M9", 320.000, 236.000],
    ["M9", 320.000, 240.000],
    ["M9", 320.000, 244.000],
    ["M9", 320.000, 248.000],
    ["M9", 40.000, 272.000],
    ["M9", 40.000, 276.000],
    ["M9", 40.000, 280.000],
    ["M9", 40.000, 284.000],
    ["M9", 40.000, 288.000],
    ["M9", 80.000, 272.000],
    ["M9", 80.000, 276.000],
    ["M9", 80.000, 280.000],
    ["M9", 80.000, 284.000],
    ["M9", 80.000, 288.000],
    ["M9", 120.000, 272.000],
    ["M9", 120.000, 276.000],
    ["M9", 120.000, 280.000],
    ["M9", 120.000, 284.000],
    ["M9", 120.000, 288.000],
    ["M9", 160.000, 272.000],
    ["M9", 160.000, 276.000],
    ["M9", 160.000, 280.000],
    ["M9", 160.000, 284.000],
    ["M9", 160.000, 288.000],
    ["M9", 200.000, 272.000],
    ["M9", 200.000, 276.000],
    ["M9", 200.000, 280.000],
    ["M9", 200.000, 284.000],
    ["M9", 200.000, 288.000],
    ["M9", 240.000, 272.000],
    ["M9", 240.000, 276.000],
    ["M9", 240.000, 280.000],
    ["M9", 240.000, 284.000],
    ["M9", 240.000, 288.000],
    ["M9", 280.000, 272.000],
    ["M9", 280.000, 276.000],
    ["M9", 280.000, 280.000],
    ["M9", 280.000, 284.000],
    ["M9", 280.000, 288.000],
    ["M9", 320.000, 272.000],
    ["M9", 320.000, 276.000],
    ["M9", 320.000, 280.000],
    ["M9", 320.000, 284.000],
    ["M9", 320.000, 288.000],
    ["M9", 40.000, 312.000],
    ["M9", 40.000, 316.000],
    ["M9", 40.000, 320.000],
    ["M9", 40.000, 324.000],
    ["M9", 40.000, 328.000],
    ["M9", 80.000, 312.000],
    ["M9", 80.000, 316.000],
    ["M9", 80.000, 320.000],
    ["M9", 80.000, 324.000],
    ["M9", 80.000, 328.000],
    ["M9", 120.000, 312.000],
    ["M9", 120.000, 316.000],
    ["M9", 120.000, 320.000],
    ["M9", 120.000, 324.000],
    ["M9", 120.000, 328.000],
    ["M9", 160.000, 312.000],
    ["M9", 160.000, 316.000],
    ["M9", 160.000, 320.000],
    ["M9", 160.000, 324.000],
    ["M9", 160.000, 328.000],
    ["M9", 200.000, 312.000],
    ["M9", 200.000, 316.000],
    ["M9", 200.000, 320.000],
    ["M9", 200.000, 324.000],
    ["M9", 200.000, 328.000],
    ["M9", 240.000, 312.000],
    ["M9", 240.000, 316.000],
    ["M9", 240.000, 320.000],
    ["M9", 240.000, 324.000],
    ["M9", 240.000, 328.000],
    ["M9", 280.000, 312.000],
    ["M9", 280.000, 316.000],
    ["M9", 280.000, 320.000],
    ["M9", 280.000, 324.000],
    ["M9", 280.000, 328.000],
    ["M9", 320.000, 312.000],
    ["M9", 320.000, 316.000],
    ["M9", 320.000, 320.000],
    ["M9", 320.000, 324.000],
    ["M9", 320.000, 328.000],
]
