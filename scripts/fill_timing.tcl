set step $::env(FILL_STEP)
set level $::env(FILL_LEVEL)
set out_dir $::env(FILL_OUT)
file mkdir $out_dir

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# net name -> total capacitance in pF, from a SPEF of the extraction
proc spef_totals {path} {
  set names [dict create]
  set totals [dict create]
  set scale 1.0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    set words [regexp -inline -all {\S+} $line]
    switch -glob -- [lindex $words 0] {
      "\*C_UNIT" {
        set scale [expr {[lindex $words 1] * ([lindex $words 2] eq "FF" ? 1e-3 : 1.0)}]
      }
      "\*D_NET" {
        set key [lindex $words 1]
        set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
        dict set totals $name [expr {[lindex $words 2] * $scale}]
      }
      default {
        if {[llength $words] == 2 && [regexp {^\*\d+$} [lindex $words 0]]} {
          dict set names [lindex $words 0] [lindex $words 1]
        }
      }
    }
  }
  close $stream
  return $totals
}

proc sum {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

if {$step eq "extract"} {
  read_db $::env(FILL_DB)
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # The final databases keep the cut resistances that each level's flow
  # left, the partition's Via1 to TopVia2 ten times under the kit's, so both
  # levels get the technology LEF's values, which sign-off extracts with.
  set layer_name ""
  set cuts {}
  set stream [open $::env(FILL_TECH_LEF)]
  while {[gets $stream line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
      set layer_name [lindex $words 1]
    } elseif {[lrange $words 0 1] eq {TYPE CUT}} {
      set cut_layer $layer_name
    } elseif {[lindex $words 0] eq "RESISTANCE" && [info exists cut_layer] && $cut_layer eq $layer_name
        && [string is double -strict [lindex $words 1]]} {
      [$tech findLayer $layer_name] setResistance [lindex $words 1]
      lappend cuts "$layer_name [lindex $words 1]"
    }
  }
  close $stream
  puts "cut resistances: [join $cuts {, }]"

  proc extract {state} {
    set spef $::out_dir/$state.spef
    extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
    write_spef $spef

    # one copy a corner, its capacitance unit scaled as sign-off scales it
    set stream [open $spef]
    set text [read $stream]
    close $stream
    foreach corner $::env(FILL_CORNERS) {
      set scale $::env(FILL_CAP_SCALE_$corner)
      if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $spef"
      }
      set stream [open $::out_dir/${state}_$corner.spef w]
      puts -nonewline $stream $scaled
      close $stream
    }
    return [spef_totals $spef]
  }

  define_process_corner -ext_model_index 0 X
  set before [extract before]

  # fill
  density_fill -rules $::env(FILL_RULES)
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $::env(FILL_SKIP_LAYERS)} {
      odb::dbFill_destroy $fill
    }
  }
  set shapes [dict create]
  set area [dict create]
  set stream [open $out_dir/fill_shapes.txt w]
  puts $stream "units $units"
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set box [$fill getRect]
    puts $stream "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict incr shapes $layer
    if {![dict exists $area $layer]} {
      dict set area $layer 0.0
    }
    dict set area $layer [expr {[dict get $area $layer] + double([$box dx]) * [$box dy] / $units / $units}]
  }
  close $stream
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
  set fill_count [expr {int([sum [dict values $shapes]])}]
  write_db $out_dir/filled.odb

  if {[info exists ::env(FILL_HOOK)] && $::env(FILL_HOOK) ne ""} {
    source $::env(FILL_HOOK)
  }
  set filled [extract fill]

  # Grounded reading: every fill shape becomes a wire of VSS, which the
  # extractor takes as a grounded neighbour. Its own reading of the fill
  # adds less, so this one bounds the added capacitance from above.
  set ground [$block findNet VSS]
  set ground_wire [odb::dbSWire_create $ground ROUTED]
  foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $ground_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    odb::dbFill_destroy $fill
  }
  set grounded [extract grounded]

  # added capacitance, over all nets and per net
  set nets [lsort [dict keys $before]]
  set rows {}
  foreach net $nets {
    if {![dict exists $filled $net] || ![dict exists $grounded $net]} continue
    set base [dict get $before $net]
    lappend rows [list $net $base [dict get $filled $net] [dict get $grounded $net] \
      [expr {[dict get $filled $net] - $base}]]
  }
  set rows [lsort -real -decreasing -index 4 $rows]
  set stream [open $out_dir/nets.csv w]
  puts $stream "net,before_ff,fill_ff,grounded_ff"
  foreach row $rows {
    lassign $row net base fill ground_cap
    puts $stream [format "%s,%.3f,%.3f,%.3f" $net [expr {$base * 1e3}] [expr {$fill * 1e3}] [expr {$ground_cap * 1e3}]]
  }
  close $stream

  set total(before) [sum [dict values $before]]
  set total(fill) [sum [dict values $filled]]
  set total(grounded) [sum [dict values $grounded]]
  set stream [open $out_dir/extraction.txt w]
  puts $stream "level $level"
  puts $stream "nets [dict size $before] [dict size $filled] [dict size $grounded]"
  foreach state {before fill grounded} {
    puts $stream [format "total %s %.3f" $state $total($state)]
  }
  puts $stream [format "die %.1f" $die_area]
  foreach layer [lmap layer [$tech getLayers] { $layer getName }] {
    if {![dict exists $shapes $layer]} continue
    puts $stream [format "layer %s %d %.1f %.2f" $layer [dict get $shapes $layer] [dict get $area $layer] \
      [expr {100.0 * [dict get $area $layer] / $die_area}]]
  }
  foreach row [lrange $rows 0 9] {
    lassign $row net base fill ground_cap added
    puts $stream [format "net %s %.2f %.2f %.2f" $net [expr {$base * 1e3}] [expr {$fill * 1e3}] [expr {$ground_cap * 1e3}]]
  }
  close $stream

  # verdict
  set problems {}
  if {$fill_count == 0} {
    lappend problems "no fill shapes"
  }
  if {[dict size $before] != [dict size $filled] || [dict size $before] != [dict size $grounded]} {
    lappend problems "the extractions name [dict size $before], [dict size $filled] and [dict size $grounded] nets"
  }
  set figures {}
  foreach state {fill grounded} {
    set added [expr {$total($state) - $total(before)}]
    set percent [expr {100.0 * $added / $total(before)}]
    lappend figures [format "%s %+.3f pF (%+.2f%%)" $state $added $percent]
    if {$percent < $::env(FILL_MIN_ADDED)} {
      lappend problems [format "the %s extraction adds %.3f pF, under %s%% of %.3f pF" \
        $state $added $::env(FILL_MIN_ADDED) $total(before)]
    }
  }
  set line [format "fill-timing %s extraction: %d fill shapes, %.3f pF before, %s" \
    $level $fill_count $total(before) [join $figures {, }]]
  if {[llength $problems]} {
    puts "$line: FAIL ([join $problems {; }])"
  } else {
    puts "$line: PASS"
  }
  exit
}

# timing of one state, mode and corner
set state $::env(FILL_STATE)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FILL_CORNER)
set name "fill-timing $level $state $mode $corner"

foreach lib $::env(FILL_LIBS) {
  read_liberty $lib
}
read_db $::env(FILL_DB)
read_spef $::env(FILL_SPEF)
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $::env(FILL_SDC)

# A driver without parasitics counts only where its net has a load.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}

set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]
set capacitance [sum [dict values [spef_totals $::env(FILL_SPEF)]]]

set report $out_dir/timing_${state}_${mode}_${corner}.rpt
set stream [open $report w]
puts $stream "$level, $state, mode $mode, corner $corner"
puts $stream "setup: WNS $setup_wns ns, TNS $setup_tns ns, $setup_count violating endpoints"
puts $stream "hold: WNS $hold_wns ns, $hold_count violating endpoints"
close $stream
foreach delay {max min} {
  report_checks -path_delay $delay -format full_clock_expanded -group_path_count 1 -sort_by_slack >> $report
}

puts [format "row,%s,%s,%s,%s,%s,%s,%d,%s,%d,%.3f,%d" $level $state $mode $corner \
  $setup_wns $setup_tns $setup_count $hold_wns $hold_count $capacitance $unannotated]
puts "$name: done"
