include = ["signoff/rdo_top.limits.toml", "signoff/rdo_top.common.toml"]
name = "rdo_top-eco"
design = "build/eco/src/design.json"

[vars]
partition_views = "build/rdo_partition/views"

[files]
synth = "build/eco/synth/rdo_top.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

[[macro]]
name = "rdo_partition"
lef = "$partition_views/rdo_partition.lef"
gds = "$partition_views/rdo_partition.gds"
lib = { slow = "$partition_views/rdo_partition_slow.lib", typical = "$partition_views/rdo_partition_typ.lib", fast = "$partition_views/rdo_partition_fast.lib" }

# release 1.1 as a functional ECO of release 1.0's routed top
[frozen]
start = "build/rdo_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates of the old cones that drive nothing once the changed registers take their new inputs are removed"
# begin of the lines that make eco-except writes
# removed by the ECO: 272 fill cells, 58 gates
except = [
  "_23942_",
  "_23945_",
  "_23947_",
  "_23949_",
  "_23951_",
  "_23953_",
  "_23955_",
  "_23957_",
  "_15540_",
  "_15584_",
  "_23937_",
  "_15539_",
  "_15578_",
  "_15573_",
  "_15581_",
  "_15583_",
  "_15524_",
  "_15562_",
  "_15565_",
  "_15569_",
  "_15572_",
  "_15557_",
  "_15523_",
  "_15451_",
  "_15473_",
  "_15549_",
  "_15552_",
  "_15544_",
  "_15556_",
  "_15478_",
  "_15476_",
  "_15404_",
  "_15442_",
  "_15445_",
  "_15450_",
  "_15462_",
  "_15464_",
  "_15472_",
  "max_cap9940",
  "rebuffer10279",
  "max_cap9875",
  "rebuffer10273",
  "max_cap9939",
  "_15441_",
  "_15444_",
  "_15447_",
  "_15449_",
  "_15461_",
  "_15457_",
  "_15456_",
  "_15468_",
  "_15470_",
  "_15467_",
  "_15471_",
  "rebuffer10278",
  "rebuffer10272",
  "_15460_",
  "_15469_",
]

[[goal]]
figure = "cells_removed"
min = 58
max = 58

# 156 gates in the new cones and up to 78 cells from their repair
[[goal]]
figure = "cells_added"
max = 234

# a net for each of their 597 pins and two for each repair cell, and half as many again
# that the router moves to make way
[[goal]]
figure = "nets_rerouted"
max = 1129
# end of the lines that make eco-except writes
