# The grid generator draws TopMetal2 east to west only, so the straps over
# the partitions and the supply taps are drawn here. Each partition supply
# pin (TopMetal1, south to north edge) gets a TopMetal2 strap straight above
# it, joined to it along its whole length and, just south of the partition,
# to the strip's TopMetal1 strap below it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set die [$block getDieArea]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Columns of vias down the middle of an overlap, spaced at the cut pitch.
proc add_vias {swire via x_centre x_span y_from y_to pitch} {
  set via_box [$via getBBox]
  set half [expr {[$via_box dx] / 2}]
  set columns [expr {max(1, ($x_span - 2 * $half) / $pitch + 1)}]
  set first_x [expr {$x_centre - ($columns - 1) * $pitch / 2}]
  set count 0
  for {set y [expr {$y_from + $half}]} {$y + $half <= $y_to} {incr y $pitch} {
    for {set column 0} {$column < $columns} {incr column} {
      odb::dbSBox_create $swire $via [expr {$first_x + $column * $pitch}] $y STRIPE
      incr count
    }
  }
  return $count
}

# strip TopMetal1 straps by net, as the grid generator drew them
set strip_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal1} {
        lappend strip_straps [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set cut_pitch [microns 1.96]
set strap_half [expr {[microns $::env(PARTITION_STRAP_WIDTH)] / 2}]
set strap_bottom [microns $::env(PARTITION_STRAP_BOTTOM)]
set straps 0
set vias 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(PARTITION_MACRO)} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  set partition_top [expr {$origin_y + [$master getHeight]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal1 || [$shape yMin] != 0
            || [$shape yMax] != [$master getHeight]} {
          continue
        }
        set x_min [expr {$origin_x + [$shape xMin]}]
        set x_max [expr {$origin_x + [$shape xMax]}]
        set x [expr {($x_min + $x_max) / 2}]
        odb::dbSBox_create $swire $top_metal2 [expr {$x - $strap_half}] $strap_bottom \
          [expr {$x + $strap_half}] $partition_top STRIPE
        incr straps

        # along the partition pin, every other cut pitch
        incr vias [add_vias $swire $via $x [expr {$x_max - $x_min}] $origin_y $partition_top \
          [expr {2 * $cut_pitch}]]

        # just south of the partition, on the strip's strap of the same net
        set joined 0
        foreach strap $strip_straps {
          lassign $strap strap_net strap_x_min strap_y_min strap_x_max strap_y_max
          if {$strap_net eq [$net getName] && $strap_x_min <= $x_min && $strap_x_max >= $x_max
              && $strap_y_max > $strap_bottom} {
            incr vias [add_vias $swire $via $x [expr {$x_max - $x_min}] $strap_bottom $strap_y_max \
              $cut_pitch]
            set joined 1
          }
        }
        if {!$joined} {
          error "no strip strap of [$net getName] under [$inst getName] at [expr {double($x) / $dbu}]"
        }
      }
    }
  }
}
puts "partition straps: $straps TopMetal2 straps with $vias vias"

# supply taps
# Six taps a rail on the south edge, in pairs at the centres of six equal
# shares of the edge, each on the strip strap of its net nearest to its
# target, so that neither rail's end taps stand further from the ends of
# the strip than the other's. A 4 um strap and its few vias would carry a
# tap's whole current, so each tap feeds a wide piece of TopMetal1 that
# runs up to its net's lowest mesh strap, with vias over the whole width
# at both ends.
lassign $::env(SUPPLY_TAP_SIZE) tap_width tap_height
set tap_half [expr {[microns $tap_width] / 2}]
set tap_top [expr {[$die yMin] + [microns $tap_height]}]
set taps [expr {int($::env(SUPPLY_TAPS))}]
foreach net_name {VDD VSS} side {-1 1} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # lowest mesh strap of the net, and the grid generator's vias on it
  set mesh ""
  set mesh_vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set cut [$sbox getTechVia]
        if {$cut eq "NULL"} {
          set cut [$sbox getBlockVia]
        }
        if {[$cut getTopLayer] eq $top_metal2} {
          lappend mesh_vias $sbox
        }
      } elseif {[$sbox getTechLayer] eq $top_metal2 && [$sbox getDX] > [$sbox getDY]
          && ($mesh eq "" || [$sbox yMin] < [lindex $mesh 0])} {
        set mesh [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  lassign $mesh mesh_bottom mesh_top

  set swire [odb::dbSWire_create $net ROUTED]
  for {set tap 0} {$tap < $taps} {incr tap} {
    set target [expr {[$die xMin] + (2 * $tap + 1) * [$die dx] / (2 * $taps) + $side * [microns $::env(SUPPLY_TAP_OFFSET)]}]
    set best ""
    foreach strap $strip_straps {
      lassign $strap strap_net strap_x_min strap_y_min strap_x_max strap_y_max
      set x [expr {($strap_x_min + $strap_x_max) / 2}]
      if {$strap_net eq $net_name && $strap_y_min < [microns $::env(STRIP_TOP)] / 2
          && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    set x_min [expr {$best - $tap_half}]
    set x_max [expr {$best + $tap_half}]

    # the grid generator's vias where the feed meets the mesh give way
    set kept {}
    foreach sbox $mesh_vias {
      set box [$sbox getBox]
      if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $mesh_top && [$box yMax] > $mesh_bottom} {
        odb::dbSBox_destroy $sbox
      } else {
        lappend kept $sbox
      }
    }
    set mesh_vias $kept

    odb::dbSBox_create $swire $top_metal1 $x_min [$die yMin] $x_max $mesh_top STRIPE
    odb::dbSBox_create $swire $top_metal2 $x_min [$die yMin] $x_max $tap_top STRIPE
    add_vias $swire $via $best [expr {2 * $tap_half}] [$die yMin] $tap_top $cut_pitch
    add_vias $swire $via $best [expr {2 * $tap_half}] $mesh_bottom $mesh_top $cut_pitch
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 $x_min [$die yMin] $x_max $tap_top
    $bpin setPlacementStatus FIRM
    puts [format "supply tap %s at %.2f, fed up to its mesh strap at %.2f" $net_name \
      [expr {double($best) / $dbu}] [expr {double($mesh_bottom) / $dbu}]]
  }
}

# rail vias
# The grid generator stacks vias from every Metal1 rail up to each strip
# strap of its net, 60 um apart, and every stack takes Metal3 and Metal5
# tracks from the east-west wiring. Only the stacks under every
# RAIL_VIA_STRAPS-th strap of a net are kept. At the strip's estimated
# 75 mW a rail drops about 1 mV between stacks 240 um apart.
set removed 0
foreach net_name {VDD VSS} {
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set box [$sbox getBox]
      if {[$box dy] >= [microns 1.0] || [$via getTopLayer] eq $top_metal2} {
        continue
      }
      dict lappend stacks [expr {([$box xMin] + [$box xMax]) / 2}] $sbox
    }
  }
  set index 0
  foreach x [lsort -integer [dict keys $stacks]] {
    if {$index % $::env(RAIL_VIA_STRAPS) != 0} {
      foreach sbox [dict get $stacks $x] {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
    incr index
  }
}
puts "rail vias: $removed vias under skipped straps removed"

source $::env(BAND_TCL)

# every partition pin, tap and band rail must now be part of its net's grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
