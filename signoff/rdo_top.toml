include = ["signoff/rdo_top.limits.toml", "signoff/rdo_top.common.toml"]
design = "design.json"

[vars]
partition_views = "build/rdo_partition/views"

[files]
synth = "build/rdo_top/synth/rdo_top.v"
def = "build/rdo_top/6_final.def"
gds = "build/rdo_top/results/ihp-sg13g2/rdo_top/base/6_final.gds"

# release 1.2: the block's power at the workload, 20% under release 1.1.1's
# 169.73 mW
[[goal]]
figure = "power_mw"
max = 136

[[macro]]
name = "rdo_partition"
lef = "$partition_views/rdo_partition.lef"
gds = "$partition_views/rdo_partition.gds"
lib = { slow = "$partition_views/rdo_partition_slow.lib", typical = "$partition_views/rdo_partition_typ.lib", fast = "$partition_views/rdo_partition_fast.lib" }
