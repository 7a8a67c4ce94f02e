# Repair on the routed level. Setup repair after global routing can leave a
# long net on one of its rebuffer cells, and detailed routing can detour a
# net round the macros, which no later step sees. The routed design is
# extracted, repaired against the slew and capacitance limits and then for
# hold and setup, and only the nets that changed are routed again. Sign-off
# takes 1.12 times the extracted capacitance at the slow corner, which slows
# a weak cell on a long net by far more than 12%, so setup is repaired to
# ECO_SETUP_MARGIN.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Extraction takes each cut's resistance from the database, where the
# platform leaves it far under the kit's, so the cuts get the technology
# LEF's own values first.
set layer_name ""
foreach line [split [read [open $::env(TECH_LEF)]] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer_name [lindex $words 1]
  } elseif {[lrange $words 0 1] eq {TYPE CUT}} {
    set cut_layer $layer_name
  } elseif {[lindex $words 0] eq "RESISTANCE" && [info exists cut_layer] && $cut_layer eq $layer_name
      && [string is double -strict [lindex $words 1]]} {
    [[ord::get_db_tech] findLayer $layer_name] setResistance [lindex $words 1]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_check_types -max_slew -max_capacitance -violators

# placement before the repair, to find the cells that legalizing moves
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Fixed fill (the top's front-end band) must stay where it is, so that no
# repaired cell can be legalized into its rows, but remove_fillers takes
# every fill cell, so it is put back at once.
set fixed_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && [$inst isFixed]} {
    lappend fixed_fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
}
global_route -start_incremental
remove_fillers
foreach fill $fixed_fill {
  lassign $fill name master location orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
}
global_connect
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set hold_args {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
  set hold_args $::env(ECO_HOLD_ARGS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_args -verbose

# Setup is repaired in the main mode as sign-off constrains it, with the test
# pins held, since the flow's own constraints leave them free and would spend
# the margin on scan-enable paths that only the slow test clock times.
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
read_spef $spef
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# nets of new and moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: done"
