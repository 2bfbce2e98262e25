# Sign-off configuration of the jcr block; the limits come from the locked file
include = "signoff/jcr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jcr/synth.v"
def = "build/jcr/final.def"
gds = "build/jcr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jcr_shift.sdc"]

# Own overwrite models: the kit's OR each write into the stored word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
# Drivers and loads of the SDC
[[timing.port]]
name = "clk_core"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Port budgets in scan shift, as the SDC writes them
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.280, 0.280]

[[timing.port]]
name = "corr_*"
modes = ["shift"]
output_ns = [0.320, 0.320]

[[timing.port]]
name = "trc_in_*"
modes = ["shift"]
input_ns = [0.390, 0.390]

[[timing.port]]
name = "trc_out_*"
modes = ["shift"]
output_ns = [0.355, 0.355]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [2.0, 2.0]
output_ns = [2.0, 2.0]

# The core reset in shift: the SDC gives it 40% of the period, as for the test inputs
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Scan ports: 40% of their chain's clock period in the SDC, held here to at least the ADC's budget
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.28]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.28]

# Activity for power: the testbench's sustained workload, over its traffic window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
