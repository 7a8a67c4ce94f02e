set check $::env(FLAT_CHECK)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set name [expr {$check eq "timing" ? "flat-timing $mode $corner" : "clock-tree"}]

proc fail {reason} {
  puts "$::name: FAIL ($reason)"
  exit
}

# inputs
set libs $::env(FLAT_LIBS_$corner)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PART_SPEF)
set missing {}
set unread_list [expr {$check eq "timing" ? $::env(FLAT_UNREAD) : {}}]
foreach file [concat $libs $netlists $top_spef $partition_spef $::env(FLAT_SDC) $unread_list] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}
file mkdir $out_dir

foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics
read_spef $top_spef
foreach instance $::env(FLAT_PART_INSTANCES) {
  read_spef -path $instance $partition_spef
}

# constraints
# The parasitics are read first, so that the port budgets of the top's
# constraints count from the extracted clock arrival.
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# The top's constraints reach the partitions only through their views, which
# carry the multicycle read of the latency buffers, so the partition's own
# exception is set again on every instance of those macros.
foreach macro $::env(FLAT_PART_MACROS) {
  set buffers [get_cells -hierarchical -filter "ref_name == $macro"]
  if {[llength $buffers]} {
    set_multicycle_path -setup 2 -from $buffers
    set_multicycle_path -hold 1 -from $buffers
  }
}

# Every driver with a load must have parasitics. A driver pin without a
# net, or alone on its net, is an output left open and is not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set list_name ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list_name unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set list_name partial
  } elseif {$list_name ne "" && [string trim $line] ne ""} {
    lappend $list_name [string trim $line]
  }
}
set open_outputs 0
set unannotated_nets {}
foreach pin_name $unannotated {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr open_outputs
      continue
    }
  }
  lappend unannotated_nets $pin_name
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

if {$check eq "timing"} {
  set report $out_dir/timing_${mode}_${corner}.rpt

  # slack
  set setup_wns [ns [sta::worst_slack_cmd max]]
  set setup_tns [ns [sta::total_negative_slack_cmd max]]
  set setup_count [sta::endpoint_violation_count max]
  set hold_wns [ns [sta::worst_slack_cmd min]]
  set hold_count [sta::endpoint_violation_count min]

  # worst paths
  set worst {}
  foreach {side delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
      dict set worst $side "none"
      continue
    }
    dict set worst $side [format "%s ns %s -> %s (%s)" [ns [$path_end slack]] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] [$path_end path_group_name]]
  }

  # unconstrained endpoints
  set unconstrained_file $out_dir/unconstrained_${mode}_${corner}.txt
  check_setup -unconstrained_endpoints -verbose > $unconstrained_file
  set channel [open $unconstrained_file]
  set text [read $channel]
  close $channel
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      lappend endpoints $endpoint
    }
  }

  # only the ports that the interface leaves unread may stay unconstrained
  set channel [open $::env(FLAT_UNREAD)]
  set unread [split [string trim [read $channel]] "\n"]
  close $channel
  set stray {}
  foreach endpoint $endpoints {
    if {$endpoint ni $unread} {
      lappend stray $endpoint
    }
  }

  # front-end hold
  set front_end_ports [get_ports -quiet fe_data*]
  set front_end_hold none
  set front_end_misses {}
  if {[llength $front_end_ports]} {
    set path_end [lindex [find_timing_paths -from $front_end_ports -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$path_end ne ""} {
      set front_end_hold [format "%s ns %s -> %s" [ns [$path_end slack]] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
    }
    foreach path_end [find_timing_paths -from $front_end_ports -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
      lappend front_end_misses "[get_full_name [$path_end pin]] [ns [$path_end slack]]"
    }
  }
  set channel [open $out_dir/front_end_hold_${mode}_${corner}.txt w]
  puts $channel "worst front-end hold: $front_end_hold"
  puts $channel "front-end hold misses: [llength $front_end_misses]"
  foreach miss $front_end_misses {
    puts $channel "  $miss"
  }
  close $channel
  puts "front-end hold worst: $front_end_hold"
  puts "front-end hold misses: [llength $front_end_misses]"

  # report
  set channel [open $report w]
  puts $channel "mode $mode, corner $corner"
  puts $channel "setup: WNS $setup_wns ns, TNS $setup_tns ns, $setup_count violating endpoints"
  puts $channel "hold: WNS $hold_wns ns, $hold_count violating endpoints"
  puts $channel "worst setup path: [dict get $worst setup]"
  puts $channel "worst hold path: [dict get $worst hold]"
  puts $channel "unconstrained endpoints: $unconstrained"
  puts $channel "drivers without parasitics: [llength $unannotated_nets], partly annotated: [llength $partial], open outputs: $open_outputs"
  foreach pin_name [lrange $unannotated_nets 0 99] {
    puts $channel "  unannotated $pin_name"
  }
  foreach pin_name [lrange $partial 0 99] {
    puts $channel "  partly annotated $pin_name"
  }
  close $channel
  foreach delay {max min} {
    report_checks -path_delay $delay -format summary >> $report
    report_checks -path_delay $delay -format short -group_path_count 1 -sort_by_slack >> $report
    report_checks -path_delay $delay -format end -slack_max 0 -group_path_count 50 >> $report
  }

  # verdict
  set problems {}
  if {$setup_wns < 0} {
    lappend problems "setup $setup_count endpoints, WNS $setup_wns ns"
  }
  if {$hold_wns < 0} {
    lappend problems "hold $hold_count endpoints, WNS $hold_wns ns"
  }
  if {[llength $endpoints] != $unconstrained} {
    lappend problems "$unconstrained unconstrained endpoints counted but [llength $endpoints] listed"
  }
  if {[llength $stray]} {
    lappend problems "[llength $stray] unconstrained endpoints outside the unread ports: [join [lrange $stray 0 9] { }]"
  }
  if {[llength $unannotated_nets] || [llength $partial]} {
    lappend problems "[llength $unannotated_nets] unannotated and [llength $partial] partly annotated nets"
  }
  puts "setup worst: [dict get $worst setup]"
  puts "hold worst: [dict get $worst hold]"
  puts "row,$mode,$corner,$setup_wns,$setup_tns,$setup_count,$hold_wns,$hold_count"
  set line [format "%s: setup WNS %s TNS %s (%d), hold WNS %s (%d), unconstrained %d, unannotated %d" \
    $name $setup_wns $setup_tns $setup_count $hold_wns $hold_count $unconstrained \
    [expr {[llength $unannotated_nets] + [llength $partial]}]]
  if {[llength $problems]} {
    puts "$line: FAIL ([join $problems {; }])"
  } else {
    puts "$line: PASS"
  }
  exit
}

# Clock tree. The latency of a sink is the late arrival at its clock pin
# from one edge of core_clk, less the arrival of that edge at the clk port,
# with the tree propagated and without the OCV derates. The SRAMs act on the
# falling edge of core_clk, inverted to a rising edge at A_CLK, so they count
# from the falling edge at the port and the half period drops out. The
# arrivals are read from report_arrival, which also honours a latency that
# the constraints set on a pin.
if {[llength $unannotated_nets] || [llength $partial]} {
  fail "[llength $unannotated_nets] unannotated and [llength $partial] partly annotated nets"
}
unset_timing_derate
set clock [get_clocks $::env(FLAT_CLOCK)]
set clock_name [get_name $clock]
set port [lindex [get_property $clock sources] 0]

# {rise|fall} of the clock -> {pin transition -> late arrival}
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set found {}
  foreach line [split $text "\n"] {
    set head "($::clock_name "
    if {[string first $head $line] != 0} continue
    set edge [expr {[string index $line [string length $head]] eq "^" ? "rise" : "fall"}]
    if {[regexp { r [^ ]*:([-0-9.]+)} $line -> late]} {
      dict set found $edge rise $late
    }
    if {[regexp { f [^ ]*:([-0-9.]+)} $line -> late]} {
      dict set found $edge fall $late
    }
  }
  return $found
}

set port_arrivals [arrivals $port]
set port_arrival(rise) [dict get $port_arrivals rise rise]
set port_arrival(fall) [dict get $port_arrivals fall fall]

set sinks {}
foreach edge {rise fall} {
  foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
    set full_name [get_full_name $pin]
    set cell [get_property [$pin instance] ref_name]
    set kind [expr {$cell in $::env(FLAT_MACROS) ? "sram" : "register"}]
    set found [arrivals $pin]
    if {![dict exists $found $edge]} {
      fail "no arrival at $full_name"
    }
    set transitions [dict get $found $edge]
    set arrival [dict get $transitions [expr {[dict exists $transitions rise] ? "rise" : "fall"}]]
    set path [split $full_name /]
    set level [expr {[llength $path] > 2 ? [lindex $path 0] : "top"}]
    set latency [expr {$arrival - $port_arrival($edge)}]
    lappend sinks [list $latency $kind $level $full_name $edge]
  }
}
set sinks [lsort -real -index 0 $sinks]
set registers [lsearch -all -inline -index 1 $sinks register]
set srams [lsearch -all -inline -index 1 $sinks sram]
if {![llength $registers]} {
  fail "no register sinks of [get_name $clock]"
}

proc latency_range {list} {
  list [lindex $list 0 0] [lindex $list end 0]
}

# every sink
set channel [open $out_dir/clock_tree_sinks.csv w]
puts $channel "level,kind,edge,pin,latency_ns"
foreach sink $sinks {
  lassign $sink latency kind level pin edge
  puts $channel [format "%s,%s,%s,%s,%.4f" $level $kind $edge $pin $latency]
}
close $channel

# per level
set levels [lsort -unique [lmap sink $sinks { lindex $sink 2 }]]
set channel [open $out_dir/clock_tree.csv w]
puts $channel "level,kind,sinks,min_ns,max_ns,spread_ns"
puts [format "%-14s %-9s %6s %8s %8s %8s" level kind sinks min max spread]
foreach level $levels {
  foreach kind {register sram} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $sinks $level] $kind]
    if {![llength $group]} continue
    lassign [latency_range $group] low high
    set fields [list $level $kind [llength $group] [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
    puts $channel [join $fields ,]
    puts [format "%-14s %-9s %6d %8s %8s %8s" {*}$fields]
  }
}
close $channel

# worst sinks
puts "latest sinks:"
foreach sink [lrange [lreverse $sinks] 0 9] {
  puts [format "  %.3f ns %-8s %s" [lindex $sink 0] [lindex $sink 1] [lindex $sink 3]]
}
puts "earliest register sinks:"
foreach sink [lrange $registers 0 4] {
  puts [format "  %.3f ns %-8s %s" [lindex $sink 0] [lindex $sink 1] [lindex $sink 3]]
}

# verdict
lassign [latency_range $registers] register_low register_high
set skew [expr {$register_high - $register_low}]
set insertion [lindex $sinks end 0]
if {[llength $srams]} {
  lassign [latency_range $srams] sram_low sram_high
  puts [format "sram sinks: %d, latency %.3f to %.3f ns" [llength $srams] $sram_low $sram_high]
}
puts [format "register sinks: %d, latency %.3f to %.3f ns" [llength $registers] $register_low $register_high]
set problems {}
if {$skew > $::env(FLAT_SKEW_LIMIT)} {
  lappend problems "skew over $::env(FLAT_SKEW_LIMIT) ns"
}
if {$insertion > $::env(FLAT_INSERTION_LIMIT)} {
  lappend problems "insertion over $::env(FLAT_INSERTION_LIMIT) ns"
}
set figures [format "skew %.3f ns, insertion %.3f ns" $skew $insertion]
if {[llength $problems]} {
  puts "$name: FAIL ($figures; [join $problems {; }])"
} else {
  puts "$name: PASS ($figures)"
}
