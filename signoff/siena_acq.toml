# SIENA-ACQ top level: sign-off configuration
include = "signoff/siena_acq.limits.toml"
design = "designs/siena_acq.json"
patience = 4
name = "siena_acq-$variant"

# flow variant of the top (base: the specification's 50% starting utilization; tall: the taller main channel)
[vars]
variant = "base"

[files]
synth = "build/top/results/ihp-sg13g2/siena_acq/$variant/1_2_yosys.v"
odb = "build/top/results/ihp-sg13g2/siena_acq/$variant/6_final.odb"
gds = "build/top/results/ihp-sg13g2/siena_acq/$variant/6_final.gds"

# The kit's extra rules are left out, as a release run leaves them out for a
# block of over 10,000 cells. Two of their six deck runs took over 106 minutes
# on the top (run top-tall-eco-drc in runs/top_closure.rst), against about 35
# for the main rules.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rx_adc"
lef = "views/rx_adc.lef"
lib = { slow = "views/rx_adc_slow_1p08V_125C.lib", typical = "views/rx_adc_typ_1p20V_25C.lib", fast = "views/rx_adc_fast_1p32V_m40C.lib" }
model = ["tb/rx_adc_model.sv"]

[[macro]]
name = "siena_slice"
lef = "build/slice/results/ihp-sg13g2/siena_slice/base/siena_slice.lef"
gds = "build/slice/results/ihp-sg13g2/siena_slice/base/6_final.gds"
lib = { slow = "build/slice/results/ihp-sg13g2/siena_slice/base/siena_slice_slow.lib", typical = "build/slice/results/ihp-sg13g2/siena_slice/base/siena_slice_typ.lib", fast = "build/slice/results/ihp-sg13g2/siena_slice/base/siena_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/siena_acq.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/siena_acq.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[timing.analog_port]]
name = ["adc_vin_i_p", "adc_vin_i_n", "adc_vin_q_p", "adc_vin_q_n"]
reason = "the ADC's differential inputs go straight from the south-edge pins to the ADC"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are replaced and stitched by location after placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
modes = ["func"]
reason = "each slice releases rst_n through its own two-flop synchronizer, inside the hardened block, where this check does not look; the slice's own crossings check holds it to the reset scheme"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and is released through two-flop synchronizers at the top and in each slice"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with scan_mode high the reset synchronizers pass the pin straight to every flop at the top and in the slices, and the pin is held high while a pattern shifts"

[[allow]]
what = "constant_output"
names = ["res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "the result word's bits 63 to 58 are defined as zero by the result port's format"
