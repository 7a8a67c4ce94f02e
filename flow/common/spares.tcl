set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set cluster_cells {
  tie_lo sg13g2_tielo
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1
  nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1
  inv_1 sg13g2_inv_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  buf4 sg13g2_buf_4
  dff sg13g2_dfrbp_1
  tie_hi sg13g2_tiehi
}

set cluster_width 0
foreach {role name} $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
}

# rows where clusters may stand

set core [$block getCoreArea]
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[info exists ::env(SPARE_TOP_Y)] && $::env(SPARE_TOP_Y) ne ""} {
  lset region 3 [expr {min([lindex $region 3], [um $::env(SPARE_TOP_Y)])}]
}
lassign $::env(SPARE_HALO) halo_x halo_y
set halo_x [um $halo_x]
set halo_y [um $halo_y]
set merge_gap [um $::env(SPARE_MERGE_GAP)]
set bar_south [expr {[info exists ::env(SPARE_BAR_SOUTH)] && $::env(SPARE_BAR_SOUTH) == 1}]

# macros with their halos, and the channels between close macros
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend groups [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc gap_between {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set gx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
  set gy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
  return [expr {max($gx, $gy)}]
}
set merged 1
while {$merged} {
  set merged 0
  set count [llength $groups]
  for {set i 0} {$i < $count && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
      set a [lindex $groups $i]
      set b [lindex $groups $j]
      if {[gap_between $a $b] < $merge_gap} {
        set joint [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
          [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
        set groups [lreplace $groups $j $j]
        set groups [lreplace $groups $i $i $joint]
        set merged 1
      }
    }
  }
}
set barred {}
foreach box $groups {
  if {$bar_south} {
    lset box 1 [lindex $region 1]
  }
  lappend barred $box
}

# the region less the barred boxes, as rectangles: horizontal slabs between
# the boxes' edges, each cut into its free spans, and equal spans of
# adjacent slabs joined
lassign $region rx1 ry1 rx2 ry2
set edges [list $ry1 $ry2]
foreach box $barred {
  foreach y [list [lindex $box 1] [lindex $box 3]] {
    if {$y > $ry1 && $y < $ry2} {
      lappend edges $y
    }
  }
}
set edges [lsort -integer -unique $edges]
set open {}
set rectangles {}
for {set k 0} {$k < [llength $edges] - 1} {incr k} {
  set y1 [lindex $edges $k]
  set y2 [lindex $edges [expr {$k + 1}]]
  set cuts {}
  foreach box $barred {
    if {[lindex $box 1] < $y2 && [lindex $box 3] > $y1} {
      lappend cuts [list [lindex $box 0] [lindex $box 2]]
    }
  }
  set cuts [lsort -integer -index 0 $cuts]
  set spans {}
  set x $rx1
  foreach cut $cuts {
    lassign $cut cx1 cx2
    if {$cx1 > $x} {
      lappend spans [list $x [expr {min($cx1, $rx2)}]]
    }
    set x [expr {max($x, $cx2)}]
  }
  if {$x < $rx2} {
    lappend spans [list $x $rx2]
  }
  set still_open {}
  foreach rectangle $open {
    lassign $rectangle ox1 oy1 ox2 oy2
    set index [lsearch -exact $spans [list $ox1 $ox2]]
    if {$index >= 0} {
      lappend still_open [list $ox1 $oy1 $ox2 $y2]
      set spans [lreplace $spans $index $index]
    } else {
      lappend rectangles $rectangle
    }
  }
  foreach span $spans {
    lappend still_open [list [lindex $span 0] $y1 [lindex $span 1] $y2]
  }
  set open $still_open
}
set rectangles [concat $rectangles $open]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set kept {}
foreach rectangle $rectangles {
  lassign $rectangle x1 y1 x2 y2
  if {$x2 - $x1 >= $cluster_width && $y2 - $y1 >= $row_height} {
    lappend kept $rectangle
  }
}
set rectangles [lsort -integer -index 0 [lsort -integer -index 1 $kept]]

# free places in the rows; hooks run inside a procedure, so the tables
# that the procedures read are global

set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set ::spare_rows [lsort -integer -index 1 $::spare_rows]

# fixed cells and hard blockages inside the region, and macros with halos
set ::spare_obstacles $barred
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $rx1 && [$box xMin] < $rx2 && [$box yMax] > $ry1 && [$box yMin] < $ry2} {
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# the free row place of the given width nearest to (cx, cy) inside the
# rectangle, searched row by row outwards and site by site along each row
proc find_place {cx cy width rectangle reach} {
  upvar #0 spare_rows rows spare_obstacles obstacles
  lassign $rectangle qx1 qy1 qx2 qy2
  set candidates {}
  foreach row $rows {
    lassign $row x1 y1 x2 y2 orient site
    if {$y1 < $qy1 || $y2 > $qy2} {
      continue
    }
    set dy [expr {abs(($y1 + $y2) / 2 - $cy)}]
    if {$dy <= $reach} {
      lappend candidates [list $dy $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate dy row
    if {$best ne "" && $dy >= $best_distance} {
      break
    }
    lassign $row x1 y1 x2 y2 orient site
    set low [expr {max($x1, $qx1)}]
    set high [expr {min($x2, $qx2) - $width}]
    if {$high < $low} {
      continue
    }
    set start [expr {$x1 + round(double($cx - $width / 2 - $x1) / $site) * $site}]
    set steps [expr {$reach / $site + 1}]
    for {set step 0} {$step <= $steps} {incr step} {
      foreach sign {1 -1} {
        if {$step == 0 && $sign == -1} {
          continue
        }
        set x [expr {$start + $sign * $step * $site}]
        if {$x < $low || $x > $high} {
          continue
        }
        if {[overlaps $x $y1 [expr {$x + $width}] $y2 $obstacles]} {
          continue
        }
        set distance [expr {$dy + $step * $site}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $x $y1 [expr {$x + $width}] $y2 $orient]
          set best_distance $distance
        }
        break
      }
      if {$best ne "" && $best_distance <= $dy + $step * $site} {
        break
      }
    }
  }
  return $best
}

# FIRM, so that no later legalization moves them
proc place_row {names x y orient} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# clusters

set pitch [um $::env(SPARE_PITCH)]
set cluster 0
set spare_cells 0
set spare_area 0
foreach rectangle $rectangles {
  lassign $rectangle x1 y1 x2 y2
  set nx [expr {max(1, round(double($x2 - $x1) / $pitch))}]
  set ny [expr {max(1, round(double($y2 - $y1) / $pitch))}]
  puts [format "spares: rows %.2f %.2f to %.2f %.2f, %d by %d clusters" \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $nx $ny]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set cx [expr {$x1 + round(($i + 0.5) * ($x2 - $x1) / double($nx))}]
      set cy [expr {$y1 + round(($j + 0.5) * ($y2 - $y1) / double($ny))}]
      set place [find_place $cx $cy $cluster_width $rectangle [expr {$pitch / 2}]]
      if {$place eq ""} {
        error [format "spares: no free row place near %.2f %.2f" [expr {double($cx) / $dbu}] \
          [expr {double($cy) / $dbu}]]
      }
      lassign $place px1 py1 px2 py2 orient
      set names {}
      foreach {role name} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $name] spare_${cluster}_$role]
        lappend names [$inst getName]
        incr spare_cells
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      }
      place_row $names $px1 $py1 $orient
      lappend ::spare_obstacles [list $px1 $py1 $px2 $py2]

      set low [odb::dbNet_create $block spare_${cluster}_lo]
      set high [odb::dbNet_create $block spare_${cluster}_hi]
      foreach net [list $low $high] {
        $net setSigType SIGNAL
      }
      foreach {role name} $cluster_cells {
        set inst [$block findInst spare_${cluster}_$role]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [$mterm getName]
          if {$role eq "tie_lo" && $pin eq "L_LO"} {
            $iterm connect $low
          } elseif {$role eq "tie_hi" && $pin eq "L_HI"} {
            $iterm connect $high
          } elseif {[$mterm getIoType] eq "INPUT"} {
            if {$role eq "dff" && $pin eq "RESET_B"} {
              $iterm connect $high
            } else {
              $iterm connect $low
            }
          }
        }
      }
      # kept once connected, since a kept net takes no new pin
      foreach {role name} $cluster_cells {
        # the tree builder stops on a dont_touch flop
        if {$role ne "dff"} {
          [$block findInst spare_${cluster}_$role] setDoNotTouch 1
        }
      }
      $low setDoNotTouch 1
      $high setDoNotTouch 1
      puts [format "spare cluster %d at %.2f %.2f" $cluster [expr {double($px1) / $dbu}] [expr {double($py1) / $dbu}]]
      incr cluster
    }
  }
}
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster $spare_cells \
  [expr {double($spare_area) / $dbu / $dbu}]]

# revision bits: the two ties side by side and the gate beside them, at
# the free place nearest to the gate

if {[info exists ::env(SPARE_REVISION_BITS)] && $::env(SPARE_REVISION_BITS) ne ""} {
  set placed 0
  for {set bit 0} {$bit < $::env(SPARE_REVISION_BITS)} {incr bit} {
    set prefix "u_top_regs.g_revision\\\[$bit\\\].u_bit"
    set names {}
    set width 0
    foreach part {u_tie_high u_tie_low u_gate} {
      set inst [$block findInst "$prefix.$part"]
      if {$inst eq "NULL"} {
        set inst [$block findInst "u_top_regs.g_revision\[$bit\].u_bit.$part"]
      }
      if {$inst eq "NULL"} {
        error "spares: revision bit $bit has no $part"
      }
      lappend names [$inst getName]
      set width [expr {$width + [[$inst getMaster] getWidth]}]
    }
    set gate [$block findInst [lindex $names 2]]
    set box [$gate getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2}]
    set place ""
    set reach [expr {$pitch / 2}]
    while {$place eq "" && $reach <= 8 * $pitch} {
      foreach rectangle $rectangles {
        set found [find_place $gx $gy $width $rectangle $reach]
        if {$found ne ""} {
          set distance [expr {abs(([lindex $found 0] + [lindex $found 2]) / 2 - $gx) \
            + abs(([lindex $found 1] + [lindex $found 3]) / 2 - $gy)}]
          if {$place eq "" || $distance < $place_distance} {
            set place $found
            set place_distance $distance
          }
        }
      }
      set reach [expr {$reach * 2}]
    }
    if {$place eq ""} {
      error "spares: no free row place for revision bit $bit"
    }
    lassign $place px1 py1 px2 py2 orient
    place_row $names $px1 $py1 $orient
    lappend ::spare_obstacles [list $px1 $py1 $px2 $py2]
    puts [format "revision bit %d at %.2f %.2f" $bit [expr {double($px1) / $dbu}] [expr {double($py1) / $dbu}]]
    incr placed
  }
  puts "revision bits placed: $placed"
}

global_connect
