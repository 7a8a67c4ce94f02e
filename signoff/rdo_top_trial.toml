# The trial metal-only change of the release candidate's routed top: ID
# revision 0x03 by the revision bit's wire, and one spare and2 in a net of
# the fast command decoder with its second input tied high. Equivalence
# proves the trial's netlist against the patched RTL, and the patched bench
# runs on it.
include = ["signoff/rdo_top.limits.toml", "signoff/rdo_top.common.toml"]
name = "rdo_top-trial"
design = "$trial_source/design.json"

[vars]
partition_views = "build/rdo_partition/views"
trial_source = "build/trial/src"

[files]
synth = "build/trial/synth/rdo_top.v"
def = "build/trial/6_final.def"
gds = "build/trial/6_final.gds"

[[goal]]
figure = "power_mw"
max = 136

# the partition as signed off on the trial's sources
[[macro]]
name = "rdo_partition"
report = "build/trial/signoff_partition/report.json"
lef = "$partition_views/rdo_partition.lef"
gds = "$partition_views/rdo_partition.gds"
lib = { slow = "$partition_views/rdo_partition_slow.lib", typical = "$partition_views/rdo_partition_typ.lib", fast = "$partition_views/rdo_partition_fast.lib" }

# a metal-only change: the same cells in the same places, fill included, and
# every shape from Via3 up as it was
[frozen]
start = "build/rdo_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change may move wires on Metal1 to Metal3 and Via1 to Via2 alone"
