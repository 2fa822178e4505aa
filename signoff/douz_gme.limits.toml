# Douz-GME sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889               # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.778               # 562.5 MHz, synchronous 2:1 with clk_core
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Power grid and routing
[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 5.0, fakeram7_256x256 = 8.0 }

# Fit latency: six passes within 150 us of the field's last vector
[[goal]]
figure = "bench_fit_cycles"
max = 168729

# Outline at RTL freeze: 52% starting utilization, 1.3:1, 2.16 um core margin
# (315.792 x 244.890 um die)
[[goal]]
figure = "die_area_um2"
max = 77400
