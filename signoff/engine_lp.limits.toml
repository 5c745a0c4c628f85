# Window engine, low-power revision: limits from the specification
kind = "block"
kit  = "asap7"
cells = 36000                  # one engine; its first synthesis gave 37,031

[limits]
ir_drop_pct = 0.5              # the engine's share of the 2% static drop; the top keeps 1.5%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]               # static drop counts these macro powers
fakeram7_64x256 = 3.0
fakeram7_64x28  = 1.0
fakeram7_64x21  = 1.0

[[timing.clock]]
name = "det_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "macro_area_um2"      # two 64x256, four 64x28 and four 64x21 macros
min = 3710

[[goal]]
figure = "die_area_um2"        # tile outline fixed at RTL freeze, 122.742 x 116.640 um
min = 14316
max = 14317

[[goal]]
figure = "power_mw"            # workload power, 10% of the logic's 19.8 mW below release 1.0's 58.13 mW
max = 56.1
