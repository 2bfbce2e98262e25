# Sign-off entries of the jcr block common to both speed grades: macros, inserted scan ports, drivers and
# loads, shift budgets, allowances and crossings. The committed hand-off views are ECO 1's, so their
# [[rebuilt]] entries stand in signoff/jcr_eco1_common.toml. Each grade's configuration
# includes this file beside its own locked limits.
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

# test_mode is free in shift, where the SDC gives it a fifth of the period, as for scan_en in the flow
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 1.0]

# Scan ports: 40% of their chain's clock period in the SDC, held here to at least the ADC's budget
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.28]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.28]

# Inputs with nothing to do
[[allow]]
what = "unread_input"
names = ["apb_enable"]
reason = "the APB slave starts a transfer on the first cycle of apb_sel and answers in the following cycles, which the protocol makes the access phase, so the enable carries no information for it"

[[allow]]
what = "unread_input"
names = ["apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register holds bits 31 to 28; the register map makes them reserved bits that ignore writes"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkgen.u_reset_sync.first_stage"]
reason = "the core reset is asynchronous at the pin and enters through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.first_stage"]
reason = "the APB reset is asynchronous at the pin and enters through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_clkgen.core_rst"]
reason = "the four-phase handshake's request and acknowledge, and the core's in-reset flag towards pclk, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_wdata"]
gated_by = ["u_apb.u_request_sync"]
reason = "the pclk side holds the address, direction and write data while the request is high, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data", "u_apb.access_error"]
gated_by = ["u_apb.u_acknowledge_sync"]
reason = "the core holds the read data and error flag while the acknowledge is high, and pclk takes them only after the synchronized acknowledge"
