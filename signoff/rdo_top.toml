include = "signoff/rdo_top.limits.toml"
design = "design.json"

[vars]
partition_views = "build/rdo_partition/views"

[files]
synth = "build/rdo_top/synth/rdo_top.v"
def = "build/rdo_top/6_final.def"
gds = "build/rdo_top/results/ihp-sg13g2/rdo_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_top.sdc"]
vars = { FREE_TEST_PINS = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/rdo_top.sdc"]
vars = { FREE_TEST_PINS = "0" }

[[mode]]
name = "capture"
sdc = ["constraints/rdo_top.sdc"]
vars = { FREE_TEST_PINS = "0" }

# in operation the scan ports keep the 10 ns of the test modes over four
# core periods, since the chains only shift on the phase clocks
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rdo_partition"
lef = "$partition_views/rdo_partition.lef"
gds = "$partition_views/rdo_partition.gds"
lib = { slow = "$partition_views/rdo_partition_slow.lib", typical = "$partition_views/rdo_partition_typ.lib", fast = "$partition_views/rdo_partition_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "the bridge's request and acknowledge each pass a two-flop synchronizer into the other clock's domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write_hold", "u_apb_bridge.addr_hold", "u_apb_bridge.wdata_hold", "u_apb_bridge.error_hold", "u_apb_bridge.rdata_hold"]
reason = "access and answer are held still from before the request rises until after the acknowledge falls, and are taken only with the synchronized strobe"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_partition*.rst_n"]
modes = ["func"]
reason = "each partition takes rst_n raw and releases it through its own two-flop reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset is released through a two-flop reset synchronizer in each clock domain that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass rst_n raw to every flop, and the tester holds it still while it shifts and captures"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, while the RTL ties the top's scan outputs low"

# activity for power: the sustained workload, from its first accept to
# its last event
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# the APB address is a byte address of whole words
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a whole 32-bit word, so the two low bits of the byte address select nothing and are ignored as the interface states"
