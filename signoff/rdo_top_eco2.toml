include = ["signoff/rdo_top.limits.toml", "signoff/rdo_top.common.toml"]
name = "rdo_top-eco2"
design = "build/eco/src/design.json"

[vars]
partition_views = "build/rdo_partition/views"

[files]
synth = "build/eco/synth/rdo_top.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

[[macro]]
name = "rdo_partition"
lef = "$partition_views/rdo_partition.lef"
gds = "$partition_views/rdo_partition.gds"
lib = { slow = "$partition_views/rdo_partition_slow.lib", typical = "$partition_views/rdo_partition_typ.lib", fast = "$partition_views/rdo_partition_fast.lib" }

# release 1.1.1 as a resize of release 1.1's routed top
[frozen]
start = "build/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist"]
reason = "the front-end band's delay cells take the smallest buffer, at their places"
except = ["fe_buffer_*"]

[[goal]]
figure = "cells_resized"
min = 1920
max = 1920

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the same cells, shifted by whole sites within their outline
[[goal]]
figure = "cells_moved"
min = 1920
max = 1920

# the input and output net of each resized cell
[[goal]]
figure = "nets_rerouted"
max = 3840
