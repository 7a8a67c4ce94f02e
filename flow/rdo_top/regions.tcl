# A partition over a bank pair gets a fence for global placement across its
# width at the top of the strip, for the logic fed by its read data alone
# (its event slots, column counts and first fetch stage). Without it the
# placer may fill the rows over the pair with derandomizer logic and pull
# the slots, and 256 read bits with them, towards the centre. The placer
# closes a fence to all other cells, so release_regions.tcl lifts it again
# before repair and the clock tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
interp recursionlimit {} 20000

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set ::partition_index [dict create]
foreach inst [instances_of $block $::env(PARTITION_MACRO)] {
  dict set ::partition_index [$inst getId] [$inst getName]
}

proc master_kind {master} {
  set name [$master getName]
  if {[info exists ::master_kind($name)]} {
    return $::master_kind($name)
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  if {[$master isBlock]} {
    set kind block
  } elseif {"GCLK" in $pins} {
    set kind gate
  } elseif {"CLK" in $pins && ("Q" in $pins || "Q_N" in $pins)} {
    set kind register
  } else {
    set kind logic
  }
  set ::master_kind($name) $kind
  return $kind
}

# Partitions whose read data reach a net, and whether any other signal
# does. A register passes its partition on only if nothing else reaches its
# data input, so that control logic does not carry one partition's fence
# over the whole top.
proc net_sources {net} {
  set id [$net getId]
  if {[info exists ::net_sources($id)]} {
    return $::net_sources($id)
  }
  set ::net_sources($id) {{} 1}
  set sources {}
  set other [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [master_kind [$inst getMaster]] {
      block {
        if {[dict exists $::partition_index [$inst getId]]
            && [string match $::env(PARTITION_READ_PINS) [[$iterm getMTerm] getName]]} {
          lappend sources [dict get $::partition_index [$inst getId]]
        } else {
          set other 1
        }
      }
      register {
        set data [[$inst findITerm D] getNet]
        lassign [expr {$data eq "NULL" ? {{} 1} : [net_sources $data]}] data_sources data_other
        if {$data_other || [llength $data_sources] != 1} {
          set other 1
        } else {
          set sources $data_sources
        }
      }
      logic {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"
              && [[$input getNet] getSigType] eq "SIGNAL"} {
            lassign [net_sources [$input getNet]] input_sources input_other
            lappend sources {*}$input_sources
            set other [expr {$other || $input_other}]
          }
        }
      }
      default {
        set other 1
      }
    }
  }
  set result [list [lsort -unique $sources] $other]
  set ::net_sources($id) $result
  return $result
}

# cells fed by one partition alone
set members [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [master_kind $master]
  if {$kind ni {register logic}} {
    continue
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || ($kind eq "register" && [[$iterm getMTerm] getName] ne "D")} {
      continue
    }
    lappend sources {*}[lindex [net_sources $net] 0]
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] == 1} {
    dict lappend members $sources $inst
    dict incr area $sources [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# fences
set strip_top 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round($::env(STRIP_TOP) * $dbu)} {
    set strip_top [expr {max($strip_top, [[$row getBBox] yMax])}]
  }
}
set banks [instances_of $block $::env(DERANDOMIZER_MACRO)]
foreach partition [instances_of $block $::env(PARTITION_MACRO)] {
  set box [$partition getBBox]
  set covered 0
  foreach bank $banks {
    set bank_box [$bank getBBox]
    set covered [expr {$covered + max(0, min([$box xMax], [$bank_box xMax]) - max([$box xMin], [$bank_box xMin]))}]
  }
  set name [$partition getName]
  if {2 * $covered < [$box dx] || ![dict exists $members $name]} {
    continue
  }

  set cell_area [expr {double([dict get $area $name]) / $dbu / $dbu}]
  set height [expr {$cell_area / $::env(PLACE_DENSITY) / ([$box dx] / double($dbu))}]
  set bottom [expr {$strip_top - round($height * $dbu)}]
  set region [odb::dbRegion_create $block "${name}_read_logic"]
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $strip_top
  set group [odb::dbGroup_create $region "${name}_read_logic"]
  foreach member [dict get $members $name] {
    $group addInst $member
  }
  puts [format "regions: %d cells (%.0f um2) fed by %s alone, fenced in %.0f x %.1f um above y = %.1f um" \
    [llength [dict get $members $name]] $cell_area $name [expr {[$box dx] / double($dbu)}] $height \
    [expr {double($bottom) / $dbu}]]
}
