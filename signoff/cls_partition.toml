include = "signoff/cls_partition.limits.toml"
design = "designs/cls_partition.json"

# bucket macros, simulated with true overwrite
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
