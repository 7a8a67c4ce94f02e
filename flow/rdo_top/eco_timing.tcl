# Functional ECO, timing: the routed ECO is extracted as the finish step
# extracts, and the changed registers and the paths through new cells are
# timed in the main mode as sign-off constrains it, setup at the slow corner
# and hold at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(ECO_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set endpoints {}
set stream [open $::env(ECO_PLAN)]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "sink"} {
    lappend endpoints [get_pins "[lindex $line 1]/[lindex $line 2]"]
  }
}
close $stream
set new_pins [get_pins -quiet "$::env(ECO_PREFIX)*/*"]

set failed 0
foreach {corner kind} {slow max fast min} {
  set name [expr {$kind eq "max" ? "setup" : "hold"}]
  puts "eco timing: $name at the $corner corner, changed registers"
  report_checks -to $endpoints -path_delay $kind -corner $corner -group_path_count 100 -format end
  set path [find_timing_paths -through $new_pins -path_delay $kind -corner $corner]
  set through [get_property $path slack]
  set to [get_property [find_timing_paths -to $endpoints -path_delay $kind -corner $corner] slack]
  puts [format "eco timing: %s %s slack %.3f ns to the changed registers, %.3f ns through new cells" \
    $corner $name $to $through]
  report_checks -through $new_pins -path_delay $kind -corner $corner -fields {slew cap fanout} -digits 3
  if {min($to, $through) < 0} {
    set failed 1
  }
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
if {$failed} {
  puts "eco timing: FAIL (negative slack on the changed paths)"
  exit 1
}
puts "eco timing: done"
