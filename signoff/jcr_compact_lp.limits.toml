# Mbira-JCR windowed-sinc jitter corrector, low-power revision of the compact derivative: limits from the specification
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 synthesized cells at 12 taps

[limits]
ir_drop_pct = 1.93             # the block's own share of the 3% per rail, as published with release 1.0

[routing]
top_layer = "M7"               # signal and clock routing

# Power on the sustained workload, measured as for the compact so that the two figures compare
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x64 = 1.5

# Clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.70922            # 1.41 GHz

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.41844            # clk_core divided by 2

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 2.83688            # clk_core divided by 4

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0

# Clocks in scan shift, dividers bypassed
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# Port budgets in functional mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.280, 0.280]

[[timing.port]]
name = "corr_*"
modes = ["func"]
output_ns = [0.320, 0.320]

[[timing.port]]
name = "trc_in_*"
modes = ["func"]
input_ns = [0.390, 0.390]

[[timing.port]]
name = "trc_out_*"
modes = ["func"]
output_ns = [0.355, 0.355]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [4.0, 4.0]
output_ns = [4.0, 4.0]

# Sustained throughput and fixed latency, from the testbench's workload run
[[goal]]
figure = "samples_per_cycle"
value = "bench_workload_samples / bench_workload_cycles"
min = 4.0

# Latency exactly as released, since the trigger path beside the block is matched to it
[[goal]]
figure = "bench_latency_cycles"
min = 10
max = 10

# Compact outline: at most 90% of the released 40,209 um2, at the same 2:1 shape
[[goal]]
figure = "die_area_um2"
max = 36188

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# Power recovery: at most 90% of the compact's 138.5 mW on the same workload
[[goal]]
figure = "power_mw"
max = 124.6
