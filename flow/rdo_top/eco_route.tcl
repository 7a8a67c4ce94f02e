# Functional ECO, routing: the nets of new cells, the changed registers'
# inputs and the nets that lost a load are routed again, with the rest of
# the wiring kept, and antennas are checked and repaired.
read_db $::env(ECO_INPUT_DB)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set touched [dict create]
set stream [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set touched $name 1
}
close $stream
foreach inst [$block getInsts] {
  if {[string match "$::env(ECO_PREFIX)*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# The incremental session follows pin changes only, and the edits were made
# in earlier sessions, so each touched net has its pins taken off and put
# back once the session is open.
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco route: FAIL (no net $name)"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco route: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc_report -verbose 1

# antennas: repair and route again, at most three rounds
set round 0
while {[set violations [check_antennas]] > 0 && $round < 3} {
  incr round
  puts "eco route: $violations antenna violations, repair round $round"
  repair_antennas $::env(ECO_DIODE) -diode_only
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1
}
if {$violations > 0} {
  puts "eco route: FAIL ($violations antenna violations after $round rounds)"
  exit 1
}

write_db $::env(ECO_OUTPUT_DB)
puts "eco route: done"
