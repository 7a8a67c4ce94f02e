# Resize ECO: the named cells take a smaller master of the same function.
# Each stays within its old outline and row, in its orientation, shifted by
# whole sites so that it still spans the pin of its one load, as the band
# requires. The width that it frees is written out to be filled again. Both
# nets of each cell are routed again, since its pins move.
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set target [[ord::get_db] findMaster $::env(ECO_RESIZE_TO)]
if {$target eq "NULL"} {
  puts "eco resize: FAIL (no master $::env(ECO_RESIZE_TO))"
  exit 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set resized 0
set shifted 0
set freed [open $::env(ECO_FREED) w]
set plan [open $::env(ECO_PLAN) w]
set held [open $::env(ECO_HELD) w]
set touched [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_RESIZE_CELLS) [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $::env(ECO_RESIZE_FROM)} {
    puts "eco resize: FAIL ([$inst getName] is $master, not $::env(ECO_RESIZE_FROM))"
    exit 1
  }
  # the box object follows the instance, so its edges are kept as numbers
  set before [$inst getBBox]
  set left [$before xMin]
  set bottom [$before yMin]
  set right [$before xMax]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  # The band's cells and nets are dont_touch against the flow's repairs, and
  # the router's incremental session must reconnect them, so the marks are
  # taken off here and put back after routing.
  if {[$inst isDoNotTouch]} {
    puts $held [list inst [$inst getName]]
    $inst setDoNotTouch 0
  }
  if {![$inst swapMaster $target]} {
    puts "eco resize: FAIL ([$inst getName] does not take $::env(ECO_RESIZE_TO))"
    exit 1
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  set after [$inst getBBox]
  if {[$after xMin] != $left || [$after yMin] != $bottom} {
    puts "eco resize: FAIL ([$inst getName] does not keep its origin)"
    exit 1
  }

  # under the pin of its one load
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  set width [expr {[$after xMax] - [$after xMin]}]
  if {[llength $loads] == 1} {
    set box [[lindex $loads 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sites [expr {int(floor(double($pin_x - $left - $width / 2) / $site_width + 0.5))}]
    set x [expr {$left + $sites * $site_width}]
    set x [expr {max($left, min($x, $right - $width))}]
    if {$x != $left} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation $x [lindex $location 1]
      $inst setPlacementStatus $status
      incr shifted
    }
  }
  set after [$inst getBBox]
  foreach {from to} [list $left [$after xMin] [$after xMax] $right] {
    if {$to > $from} {
      puts $freed [list resized [$inst getName] $master $from [$after yMin] $to [$after yMax]]
    }
  }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $touched [$net getName]] && [$net isDoNotTouch]} {
      puts $held [list net [$net getName]]
      $net setDoNotTouch 0
    }
    dict set touched [$net getName] 1
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          puts $plan [list sink [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
    }
  }
  incr resized
}
close $freed
close $plan
close $held

if {$resized != $::env(ECO_RESIZE_COUNT)} {
  puts "eco resize: FAIL ($resized cells resized, $::env(ECO_RESIZE_COUNT) expected)"
  exit 1
}
set stream [open $::env(ECO_TOUCHED) w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream

puts "eco resize: $resized cells from $::env(ECO_RESIZE_FROM) to $::env(ECO_RESIZE_TO), $shifted of them shifted within their outline, [dict size $touched] nets to route again"
write_db $::env(ECO_OUTPUT_DB)
puts "eco resize: done"
