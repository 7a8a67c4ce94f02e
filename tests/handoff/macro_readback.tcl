set corner $::env(READBACK_CORNER)
set block_name $::env(READBACK_BLOCK)

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design handoff_test_top

# the abstract
set db [ord::get_db]
set master [$db findMaster $block_name]
if {$master eq "NULL" || ![$master isBlock]} {
  error "no block $block_name in the abstract"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set supply {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr shapes
      }
    }
  }
  lappend supply "[$mterm getName] $shapes"
}
set obstructions [llength [$master getObstructions]]
puts [format "abstract: %s %.3f x %.3f um, %d pins, TopMetal2 supply pins %s, %d obstructions" $block_name \
  $width $height [llength [$master getMTerms]] [join $supply ", "] $obstructions]

# floorplan with a strip of rows below and above the block for the
# wrapper's registers, next to the block's pins on either edge
set margin 20.0
set strip 60.0
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $strip + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 5 5 [expr {$die_width - 5}] [expr {$die_height - 5}]]
source $::env(READBACK_PLATFORM)/make_tracks.tcl
source $::env(READBACK_PLATFORM)/setRC.tcl

set block_inst [[ord::get_db_block] findInst u_block]
$block_inst setOrient R0
$block_inst setLocation [expr {round($margin * $dbu)}] [expr {round(($margin + $strip) * $dbu)}]
$block_inst setPlacementStatus FIRM
cut_rows -halo_width_x 2 -halo_width_y 2

place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.2 -skip_io
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
read_sdc $::env(READBACK_SDC)
report_checks -path_delay max -group_path_count 4 -fields {slew cap}
report_checks -path_delay min -group_path_count 4

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# one path out of the block and one into it; the arrival at the capture
# register is the block's clock to output, since the clocks are ideal
with_output_to_variable text {report_arrival -digits 4 [get_pins capture_ser_data_first/D]}
set times [regexp -all -inline {[0-9]+\.[0-9]+} $text]
if {![llength $times]} {
  error "no arrival at capture_ser_data_first/D"
}
set clock_to_output [tcl::mathfunc::max {*}$times]

# A path end is read before the next search, which frees it.
proc worst_slack_to {pin delay} {
  set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay] 0]
  if {$path_end eq ""} {
    error "no $delay path to $pin"
  }
  return [ns [$path_end slack]]
}
set output_slack [worst_slack_to capture_ser_data_first/D max]
set input_setup [worst_slack_to u_block/fcmd_sync max]
set input_hold [worst_slack_to u_block/fcmd_sync min]
puts [join [list corner $corner clock_to_ser_data [format %.3f $clock_to_output] ser_data_setup $output_slack \
  fcmd_sync_setup $input_setup fcmd_sync_hold $input_hold \
  worst_setup [ns [sta::worst_slack_cmd max]] worst_hold [ns [sta::worst_slack_cmd min]]] ,]
puts "macro readback $corner: done"
