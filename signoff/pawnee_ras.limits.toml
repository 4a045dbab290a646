kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 4.0
fakeregfile_128x64 = 4.0
fakeram_256x64 = 4.0
fakeram7_256x34 = 4.0
fakeram7_64x28 = 4.0

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.2, 0.5]
against = "pin"

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["hw_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["apb_p*", "ras_irq"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_stripe_ns"
max = 50.0

# Frozen outline: a 378.0 x 75.6 um die (5:1) from the synthesized area at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 28577.0
