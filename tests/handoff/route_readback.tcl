set block_name $::env(READBACK_BLOCK)
set out $::env(READBACK_DIR)

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design handoff_test_top

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $block_name]
if {$master eq "NULL" || ![$master isBlock]} {
  error "no block $block_name in the abstract"
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

# floorplan as in the timing read-back; the block's south pins stand on the
# 0.48 um grid, so its offset is a whole number of sites
set margin 19.2
set strip 60.0
set block_x $margin
set block_y [expr {20.0 + $strip}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $strip + 40.0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 4.8 4.8 [expr {$die_width - 4.8}] [expr {$die_height - 4.8}]]
source $::env(READBACK_TRACKS)

set block [ord::get_db_block]
set block_inst [$block findInst u_block]
$block_inst setOrient R0
$block_inst setLocation [dbu $block_x] [dbu $block_y]
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x 2 -halo_width_y 2

# The block leaves no layer free over it, so each port stands on the side
# of the pins that it drives or reads.
set_routing_layers -signal Metal2-Metal5
set_io_pin_constraint -pin_names {fe_first fe_middle fe_last} -region top:*
set_io_pin_constraint -pin_names {clk apb_pclk rst_n d q_core* q_apb*} -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.2 -skip_io
detailed_placement
check_placement -verbose

# supply: a TopMetal1 rail a net in the south strip, and a TopMetal2 strap
# from each of the block's taps down to its rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set tech [$db getTech]
set rail_layer [$tech findLayer TopMetal1]
set tap_layer [$tech findLayer TopMetal2]
set rails {VDD {50 60} VSS {30 40}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  lassign [dict get $rails $net_name] bottom top
  odb::dbSBox_create $wire $rail_layer [dbu $block_x] [dbu $bottom] [dbu [expr {$block_x + $width}]] [dbu $top] STRIPE
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      odb::dbSBox_create $wire $tap_layer [expr {[$box xMin] + [dbu $block_x]}] [dbu $bottom] \
        [expr {[$box xMax] + [dbu $block_x]}] [expr {[$box yMax] + [dbu $block_y]}] STRIPE
    }
  }
}
define_pdn_grid -existing
add_pdn_connect -layers {TopMetal1 TopMetal2}
pdngen

# route, first without curing antennas so that the check sees the block's
# values as the route left them, then again with the cure
global_route -verbose -allow_congestion
detailed_route -no_timing -skip_antennas -output_drc $out/route_drc.rpt
set antennas_routed [check_antennas -verbose -report_file $out/route_antennas.rpt]
detailed_route -no_timing -output_drc $out/route_drc.rpt
set antennas_cured [check_antennas -report_file $out/route_antennas_cured.rpt]
set wiring [check_wiring -verbose]
drt::check_drc -output_file $out/route_check_drc.rpt
set channel [open $out/route_check_drc.rpt]
set drc [regexp -all -line {^violation type:} [read $channel]]
close $channel

# Each pin of the block on a net is reached where a wire, a via or a strap
# of its net lies on the pin's layer and touches one of its shapes.
proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
        && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc net_shapes {net} {
  set shapes {}
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL"} {
          lappend shapes [list [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
      }
    }
    return $shapes
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lappend shapes [list [[$via getBottomLayer] getName] $box] [list [[$via getTopLayer] getName] $box]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] $box]
    }
  }
  return $shapes
}

set reached [dict create north 0 south 0 supply 0]
set wanted [dict create north 0 south 0 supply 0]
set unreached {}
foreach iterm [$block_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set mterm [$iterm getMTerm]
  set pin [$mterm getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set group [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : ([string match fe_* $pin] ? "north" : "south")}]
  set shapes [net_shapes $net]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set pin_box [list [expr {[$box xMin] + [dbu $block_x]}] [expr {[$box yMin] + [dbu $block_y]}] \
        [expr {[$box xMax] + [dbu $block_x]}] [expr {[$box yMax] + [dbu $block_y]}]]
      set hit 0
      foreach shape $shapes {
        if {[lindex $shape 0] eq $layer && [touches [lindex $shape 1] $pin_box]} {
          set hit 1
          break
        }
      }
      dict incr wanted $group
      if {$hit} {
        dict incr reached $group
      } else {
        lappend unreached "$pin ([lmap value $pin_box {format %.2f [expr {double($value) / $dbu}]}])"
      }
    }
  }
}

foreach group {north south supply} {
  puts "route group $group: [dict get $reached $group] of [dict get $wanted $group] pin shapes reached"
}
foreach pin $unreached {
  puts "route unreached: $pin"
}
puts "route drc: $drc"
puts "route wiring faults: $wiring"
puts "route antennas: $antennas_routed routed, $antennas_cured cured"
puts "route readback: done"
