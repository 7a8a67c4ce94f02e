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
model = ["tb/sram_256x48_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.sv"]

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

# scan_en reaches the top's scan flops only through the phase-0 retiming
# flop of the scan clocks (reset to 0, loaded from scan_en every cycle), so
# functional mode is scan_en at 0 and every scan flop's SCE pin at 0; the
# final netlist's runs in gatesim drive that flop from scan_en at 0
[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbp_1/SCE" = 0, "sg13g2_sdfrbp_2/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, while the RTL ties the top's scan outputs low; their scan enable comes from scan_en through the phase-0 retiming flop, which holds 0 in functional mode"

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

# bits 1:0 of every pixel word, whose partition pins the top ties low
[[allow]]
what = "unread_input"
names = [
  "fe_data[0]", "fe_data[1]", "fe_data[32]", "fe_data[33]", "fe_data[64]", "fe_data[65]", "fe_data[96]", "fe_data[97]",
  "fe_data[128]", "fe_data[129]", "fe_data[160]", "fe_data[161]", "fe_data[192]", "fe_data[193]", "fe_data[224]", "fe_data[225]",
  "fe_data[256]", "fe_data[257]", "fe_data[288]", "fe_data[289]", "fe_data[320]", "fe_data[321]", "fe_data[352]", "fe_data[353]",
  "fe_data[384]", "fe_data[385]", "fe_data[416]", "fe_data[417]", "fe_data[448]", "fe_data[449]", "fe_data[480]", "fe_data[481]",
  "fe_data[512]", "fe_data[513]", "fe_data[544]", "fe_data[545]", "fe_data[576]", "fe_data[577]", "fe_data[608]", "fe_data[609]",
  "fe_data[640]", "fe_data[641]", "fe_data[672]", "fe_data[673]", "fe_data[704]", "fe_data[705]", "fe_data[736]", "fe_data[737]",
  "fe_data[768]", "fe_data[769]", "fe_data[800]", "fe_data[801]", "fe_data[832]", "fe_data[833]", "fe_data[864]", "fe_data[865]",
  "fe_data[896]", "fe_data[897]", "fe_data[928]", "fe_data[929]", "fe_data[960]", "fe_data[961]", "fe_data[992]", "fe_data[993]",
  "fe_data[1024]", "fe_data[1025]", "fe_data[1056]", "fe_data[1057]", "fe_data[1088]", "fe_data[1089]", "fe_data[1120]", "fe_data[1121]",
  "fe_data[1152]", "fe_data[1153]", "fe_data[1184]", "fe_data[1185]", "fe_data[1216]", "fe_data[1217]", "fe_data[1248]", "fe_data[1249]",
  "fe_data[1280]", "fe_data[1281]", "fe_data[1312]", "fe_data[1313]", "fe_data[1344]", "fe_data[1345]", "fe_data[1376]", "fe_data[1377]",
  "fe_data[1408]", "fe_data[1409]", "fe_data[1440]", "fe_data[1441]", "fe_data[1472]", "fe_data[1473]", "fe_data[1504]", "fe_data[1505]",
  "fe_data[1536]", "fe_data[1537]", "fe_data[1568]", "fe_data[1569]", "fe_data[1600]", "fe_data[1601]", "fe_data[1632]", "fe_data[1633]",
  "fe_data[1664]", "fe_data[1665]", "fe_data[1696]", "fe_data[1697]", "fe_data[1728]", "fe_data[1729]", "fe_data[1760]", "fe_data[1761]",
  "fe_data[1792]", "fe_data[1793]", "fe_data[1824]", "fe_data[1825]", "fe_data[1856]", "fe_data[1857]", "fe_data[1888]", "fe_data[1889]",
  "fe_data[1920]", "fe_data[1921]", "fe_data[1952]", "fe_data[1953]", "fe_data[1984]", "fe_data[1985]", "fe_data[2016]", "fe_data[2017]"]
reason = "bits 1:0 of every pixel word are unused by the front-end format, so the partitions' pins for them are tied low in the top and these ports are left unread"
