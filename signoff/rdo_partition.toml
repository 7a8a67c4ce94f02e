include = "signoff/rdo_partition.limits.toml"
design = "$partition_design"

# the trial metal-only change signs the same partition off on its patched
# copy of the sources
[vars]
partition_design = "designs/rdo_partition.json"

[files]
synth = "build/rdo_partition/synth/rdo_partition.v"
def = "build/rdo_partition/6_final.def"
gds = "build/rdo_partition/views/rdo_partition.gds"

# release 1.2: a partition's power at the workload, from the estimate of
# the clock gates' saving on release 1.1.1 (33.80 - 10.67 mW, run record
# "Power of release 1.1.1 at the workload, and clock gates") with 1 mW for
# what the estimate leaves out
[[goal]]
figure = "power_mw"
max = 24.2

[[mode]]
name = "func"
sdc = ["constraints/rdo_partition.sdc"]
vars = { FREE_TEST_PINS = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/rdo_partition.sdc"]
vars = { FREE_TEST_PINS = "0" }

[[mode]]
name = "capture"
sdc = ["constraints/rdo_partition.sdc"]
vars = { FREE_TEST_PINS = "0" }

# boundary budgets
# the top's registers get 60% of the core period up to an input pin and from
# an output pin, in the test modes one core period lies between phase 0 and
# the nearest other phase, and the scan ports leave 60% of the 25 ns phase
# period to the top
[[timing.port]]
name = "fe_data*"
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["lb_*", "cfg_*", "mbist_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["lb_*", "cfg_*", "mbist_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.sv"]

# the top's derandomizer banks, for the testbench that runs the partition in
# place
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_256x48_model.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset is released through the partition's own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizer passes rst_n raw to every flop, and the tester holds it still while it shifts and captures"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, while the RTL ties the scan outputs low"

# the two spare bits of each pixel word and the register bus's upper data
# bits reach no register, so synthesis leaves their inputs unread
[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
  "fe_data[0]", "fe_data[1]", "fe_data[32]", "fe_data[33]", "fe_data[64]", "fe_data[65]", "fe_data[96]", "fe_data[97]",
  "fe_data[128]", "fe_data[129]", "fe_data[160]", "fe_data[161]", "fe_data[192]", "fe_data[193]", "fe_data[224]", "fe_data[225]",
  "fe_data[256]", "fe_data[257]", "fe_data[288]", "fe_data[289]", "fe_data[320]", "fe_data[321]", "fe_data[352]", "fe_data[353]",
  "fe_data[384]", "fe_data[385]", "fe_data[416]", "fe_data[417]", "fe_data[448]", "fe_data[449]", "fe_data[480]", "fe_data[481]"]
reason = "bits 1:0 of every pixel word are unused by the front-end format, and no partition register has data bits above 25"
