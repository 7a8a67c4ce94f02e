set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# scan flops, latches, delay cells and spare drive strengths stay out so that the scan swap
# after the floorplan meets only sg13g2_dfrbp_1
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and count so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unscanned modules stay whole, so that the scan swap finds their flops by
# name. Each name is given as a pattern (last letter '?'), which only warns
# where the level has no such module.
set unscanned $::env(SYNTH_UNSCANNED_MODULES)
foreach module $unscanned {
  set_keep_hierarchy "[string range $module 0 end-1]?"
}

# hardened blocks stay instances and are timed by their Liberty views
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$boxes {*}$::env(SYNTH_SOURCES)
link_design

set list_file [open $out_dir/unscanned.txt w]
foreach module $unscanned {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $module"] {
    puts $list_file [string map {/ .} [get_full_name $cell]]
  }
}
close $list_file

set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates, including ones held open in functional mode
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the revision bits: each wrapper's two ties, its gate and the nets
# between them stay as instantiated, so that the ID's low byte is never
# folded into the read logic and a metal-only change can move the bit
set revision_bits [get_cells -hierarchical -quiet -filter "ref_name =~ rdo_revision_bit*"]
if {[llength $revision_bits] > 0} {
  set_dont_touch $revision_bits
  puts "revision bits kept: [llength $revision_bits]"
}

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
