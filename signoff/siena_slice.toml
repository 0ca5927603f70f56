# Correlator slice, hardened partition: sign-off configuration
include = "signoff/siena_slice.limits.toml"
design = "designs/siena_slice.json"

[files]
synth = "build/slice/results/ihp-sg13g2/siena_slice/base/1_2_yosys.v"
odb = "build/slice/results/ihp-sg13g2/siena_slice/base/6_final.odb"
gds = "build/slice/results/ihp-sg13g2/siena_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The slice is tested where it stands, so the bench needs the top's macros too.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rx_adc"
lef = "views/rx_adc.lef"
lib = { slow = "views/rx_adc_slow_1p08V_125C.lib", typical = "views/rx_adc_typ_1p20V_25C.lib", fast = "views/rx_adc_fast_1p32V_m40C.lib" }
model = ["tb/rx_adc_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/siena_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/siena_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# slice boundary budgets: 6.0 ns of the period outside, 3.7 ns inside after uncertainty
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are replaced and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and is released through the slice's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset synchronizers pass the pin straight to every flop in the slice, and the pin is held high while a pattern shifts"

[[allow]]
what = "unread_input"
names = ["bc_chip"]
reason = "the slice keeps bc_chip only for its own assertion that a coarse pass starts at chip 0, so synthesis leaves the port unread"
