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
reason = "scan chains are stitched after placement; functional operation holds scan_en low"
