# Detector top level, low-power revision: limits from the specification
kind = "block"
kit  = "asap7"
cells = 12000                  # top level's own logic; twice its estimate of 6,000

[limits]
ir_drop_pct = 1.5              # the top's share of the 2% static drop; each engine keeps 0.5%

[routing]
top_layer        = "M7"        # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[[timing.clock]]
name = "det_clk"
modes = ["func"]
period_ns = 0.952              # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0                # 125 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apr_*"
modes = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ext_*"
modes = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_throughput_mbps"   # sustained workload, gapless, at the signed-off period
min = 8400

[[goal]]
figure = "bench_latency_cycles"    # last sample of a window to its last extrinsic LLR
max = 210

[[goal]]
figure = "die_area_um2"            # 4:1 outline fixed at RTL freeze, 524.502 x 131.220 um
min = 68825
max = 68826

[[goal]]
figure = "power_mw"                # workload power with four engines, release 1.0's 237.53 mW less 10% of the logic
max = 229.0
