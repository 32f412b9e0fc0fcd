# ============================================================================
# nxu_bank.toml
# Sign-off configuration of the value-bank partition
# ============================================================================

include = "signoff/nxu_bank.limits.toml"
design  = "designs/nxu_bank.json"
patience = 3

[files]
synth = "build/nxu_bank/synth.v"
odb   = "build/nxu_bank/final.odb"
gds   = "build/nxu_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/nxu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nxu_bank.shift.sdc"]

# Macros and their own models
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after placement"
