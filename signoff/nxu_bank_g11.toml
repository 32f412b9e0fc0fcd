# ============================================================================
# nxu_bank_g11.toml
# Sign-off configuration of the 1.1 GHz grade bank
# ============================================================================

include = "signoff/nxu_bank_g11.limits.toml"
design  = "designs/nxu_bank_g11.json"
patience = 3

[files]
synth = "build/nxu_bank_g11/synth.v"
odb   = "build/nxu_bank_g11/final.odb"
gds   = "build/nxu_bank_g11/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/nxu_bank_g11.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nxu_bank_g11.shift.sdc"]

# Port budgets, derived from the top's timing in the partition's SDC
[[timing.port]]
name     = ["frz"]
modes    = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name     = ["tx_row*", "rx_row*"]
modes    = ["func"]
input_ns = [0.06, 0.45]

[[timing.port]]
name      = ["gth_bits*", "cfg_ack", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = ["xrst_n", "idle", "tx_vld", "tx_ptr*", "rx_vld", "rx_ptr*", "rx_bits*", "clu_reset",
            "cfg_req", "cfg_wr", "cfg_space*", "cfg_index*", "cfg_word*", "cfg_wdata*"]
modes    = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = ["clu_*"]
modes     = ["func"]
input_ns  = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name     = ["tx_row*", "rx_row*"]
modes    = ["shift"]
input_ns = [0.06, 3.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Macros and their own models
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/g11/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/g11/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/g11/src/rtl/models/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after placement"

# Hand-off views of the grade bank, kept in views/g11 and compared with each
# new build
[[rebuilt]]
committed = "views/g11/nxu_bank.lef"
built     = "build/handoff/g11/nxu_bank/nxu_bank.lef"

[[rebuilt]]
committed = "views/g11/nxu_bank_*.lib"
built     = "build/handoff/g11/nxu_bank/nxu_bank_*.lib"
