# nxu_bank: the value-bank partition, placed four times in nxu_top
kind = "block"
kit = "asap7"
cells = 42000                     # twice the planned 21,000

[limits]
ir_drop_pct = 1.5                 # this level's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeram_256x128 = 3.0

[[timing.clock]]
name = ["xclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"             # partition outline at 48% utilization: 87.16 x 156.33 um
max = 13700
