# One view a session. With several corners loaded, every timing view would
# take the slow corner's clock-to-output, which hides hold misses at the top.
read_db $::env(VIEW_DB)

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The constraints are read with the tree in place and without a driver on the
# inputs, since a driving cell on clk would be counted into every arc.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name [file rootname [file tail $::env(VIEW_FILE)]] $::env(VIEW_FILE)
