set design $::env(READBACK_DESIGN)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set label "$design $mode $corner ($::env(READBACK_KIND))"

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)

# The hand-off's constraints stand alone. The design's own constraints are
# read as sign-off reads them, for the comparison.
if {$::env(READBACK_KIND) eq "handoff"} {
  read_sdc $::env(READBACK_SDC)
} else {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(FREE_TEST_PINS) 0
  set ::clock_tree_built 1
  source $::env(READBACK_SDC)
}
read_spef $::env(READBACK_SPEF)

# check_setup prints nothing on a clean design
with_output_to_variable setup_text {check_setup -verbose}
foreach line [split [string trim $setup_text] \n] {
  if {[string trim $line] ne ""} {
    puts "check_setup|[string trim $line]"
  }
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# worst slack of the port paths by side, check and capture clock
proc slack_rows {side objects} {
  foreach delay {max min} {
    set worst [dict create]
    set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
    foreach path_end [find_timing_paths {*}$options [expr {$side eq "input" ? "-from" : "-to"}] $objects] {
      set clock [$path_end target_clk]
      set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    dict for {name slack} $worst {
      puts [format "slack,%s,%s,%s,%.4f" $side $delay $name $slack]
    }
  }
}
slack_rows input [all_inputs]
slack_rows output [all_outputs]
puts [format "worst,%.4f,%.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "sdc readback $label: done"
