# ============================================================================
# nxu_top_eco.toml
# Sign-off configuration of the top level, ECO revision
# ============================================================================

include = ["signoff/nxu_top.limits.toml", "signoff/nxu_top.power.toml"]
design  = "designs/nxu_top_eco.json"
name    = "nxu_top_eco"
patience = 4

# The patched RTL resynthesised, for equivalence with the ECO layout
[files]
synth = "build/nxu_top_eco/synth.v"
odb   = "build/nxu_top_eco/final.odb"
gds   = "build/nxu_top_eco/final.gds"

# The ECO starts from the routed base layout
[frozen]
start  = "build/nxu_top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["inv_en_reg", "inv_hit_reg", "u_csr.inv_*", "u_dsw.g_link*inv_q_reg",
          "place1603", "wire3805", "wire3806", "wire3807", "wire3808", "wire3809", "wire3810", "wire3811",
          "wire3812", "wire3821"]
reason = "the ECO's 31 flops join existing clock-gate leaves of the frozen tree as new sinks, and the ten buffers that drove response flops alone give their places to the OR gates that take in the new read terms (spec 10.6)"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 150

[[mode]]
name = "func"
sdc  = ["constraints/nxu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nxu_top.shift.sdc"]

# Hardened partition and macros
[[macro]]
name = "nxu_bank"
lef  = "build/nxu_bank/views/nxu_bank.lef"
gds  = "build/nxu_bank/final.gds"
lib  = { slow = "build/nxu_bank/views/nxu_bank_ss.lib", typical = "build/nxu_bank/views/nxu_bank_tt.lib", fast = "build/nxu_bank/views/nxu_bank_ff.lib" }
report = "build/signoff/nxu_bank/report.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Scan ports in the functional mode, where only their hold matters
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.05]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after placement"

# AHB-Lite
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]",
          "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hmastlock"]
reason = "the slave answers every transfer alike, so burst type, protection and lock need no decode (interface 2.3)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, since NONSEQ and SEQ are served alike (interface 2.3)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["req_reg", "ack_reg", "busy_reg", "irq_reg", "u_xrst_sync.g_retime.stage3_n_reg"]
reason = "request and acknowledge of the four-phase handshake, the busy and interrupt flags and the xclk reset status, each through a two-flip-flop synchroniser (spec 6.1)"

[[crossing]]
scheme = "qualified"
from   = ["req_write_reg", "req_addr[*]_reg", "req_wdata[*]_reg"]
reason = "the request's direction and address are loaded only when a transfer is accepted, and its data only in that transfer's first data-phase cycle, both before the request rises; no reset loads them, and the next transfer cannot be accepted before xclk has taken them at the edge that its synchronised request allows (spec 6.1)"

[[crossing]]
scheme = "qualified"
from   = ["resp_error_reg", "resp_rdata[*]_reg"]
reason = "the response is loaded one xclk cycle before the acknowledge rises and held, through an xclk reset too, until the next request is taken, which hclk raises only after the acknowledge has fallen; hclk samples it only when the synchronised acknowledge allows it (spec 6.1)"

[[crossing]]
scheme = "reset"
from   = ["xrst_n"]
to     = ["u_xrst_sync.stage1_n_reg"]
modes  = ["func"]
reason = "asynchronous reset pin into its own synchroniser (spec 6.2)"

[[crossing]]
scheme = "reset"
from   = ["hrst_n"]
to     = ["u_hrst_sync.stage1_n_reg"]
modes  = ["func"]
reason = "asynchronous reset pin into its own synchroniser (spec 6.2)"

# Hand-off views of the ECO top, kept in views/eco and compared with each
# new build (the bank's are compared by its own run)
[[rebuilt]]
committed = "views/eco/nxu_top.lef"
built     = "build/handoff/eco/nxu_top/nxu_top.lef"

[[rebuilt]]
committed = "views/eco/nxu_top_*.lib"
built     = "build/handoff/eco/nxu_top/nxu_top_*.lib"
