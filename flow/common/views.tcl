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

# inputs whose every path ends at a recovery check (the reset and its bypass)
set asynchronous_inputs {}
foreach port [all_inputs] {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  set recovery_ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -path_group asynchronous]
  if {[llength $ends] == 1 && [llength $recovery_ends] == 1} {
    lappend asynchronous_inputs [get_full_name $port]
  }
}

write_timing_model -library_name [file rootname [file tail $::env(VIEW_FILE)]] $::env(VIEW_FILE)

# The model writes the recovery checks behind these inputs as setup arcs, and
# the top counts a pin with a setup check that only an unclocked port reaches
# as an unconstrained endpoint, so their arcs are renamed to recovery and
# removal.
set channel [open $::env(VIEW_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set group ""
set renamed [dict create]
set model {}
foreach line $lines {
  if {[regexp {^\s*(?:pin|bus|bundle)\("?([^")]+)"?\)} $line -> name]} {
    set group $name
  }
  if {$group in $asynchronous_inputs
      && [regsub {timing_type : setup_} $line {timing_type : recovery_} line]
        + [regsub {timing_type : hold_} $line {timing_type : removal_} line]} {
    dict incr renamed $group
  }
  lappend model $line
}
foreach name $asynchronous_inputs {
  if {![dict exists $renamed $name]} {
    error "no check of the asynchronous input $name in the model"
  }
}
set channel [open $::env(VIEW_FILE) w]
puts -nonewline $channel [join $model "\n"]
close $channel
puts "recovery arcs: [dict keys $renamed]"
