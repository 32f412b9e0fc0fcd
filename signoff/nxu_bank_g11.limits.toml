# nxu_bank_g11: the value-bank partition of the 1.1 GHz speed grade, placed four times in nxu_top_g11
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
period_ns = 0.909                 # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"             # the partition outline of release 1.0, kept for a drop-in grade
max = 13700
