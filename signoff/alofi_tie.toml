include = "signoff/alofi_tie.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/alofi_tie.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched by location after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out drivers are added by the layout flow; the RTL ties scan_out low"

[power]
workload = "test=workload"
