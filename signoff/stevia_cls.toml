include = "signoff/stevia_cls.limits.toml"
design = "designs/stevia_cls.json"

# bucket macros, simulated with true overwrite
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
