# nxu_top_g11: the 1.1 GHz speed grade of the unit (ECO revision function), with four nxu_bank_g11 partitions
kind = "block"
kit = "asap7"
cells = 24000                     # twice the planned 12,000 of the top's own

[limits]
ir_drop_pct = 1.5                 # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_64x28 = 0.5

[timing]
max_delay_ns = 0.909              # bound on every hclk/xclk crossing and asynchronous input: one xclk period

[[timing.clock]]
name = ["xclk"]
modes = ["func"]
period_ns = 0.909                 # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["lnk*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["clu*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]             # 30% of the shift period
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_tx_bits_per_cycle"  # FIGURE tx_bits_per_cycle of the workload run
min = 64

[[goal]]
figure = "bench_rx_bits_per_cycle"  # FIGURE rx_bits_per_cycle of the workload run
min = 64

[[goal]]
figure = "die_area_um2"             # the outline of release 1.0, kept for a drop-in grade
max = 67200
