read_db $::env(IR_DB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}

# The flow leaves its timing values of set_layer_rc in the database, which
# are not sheet resistances (Metal1 ten times the kit's), so the kit's
# values from the technology LEF are set back on every layer.
set tech [ord::get_db_tech]
set layer_name ""
set layers_set 0
set stream [open $::env(IR_TECH_LEF)]
while {[gets $stream line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer_name [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [lindex $words 0] eq "RESISTANCE"} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL"} {
      set value [string trimright [lindex $words end] ";"]
      if {$value eq ""} {
        set value [lindex $words end-1]
      }
      $layer setResistance $value
      incr layers_set
    }
  }
}
close $stream
if {$layers_set == 0} {
  error "no layer resistance in $::env(IR_TECH_LEF)"
}

set load $::env(IR_LOAD)
set level $::env(IR_LEVEL)
set instance $::env(IR_INSTANCE)
set volts $::env(IR_VOLTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(IR_GRID_DIR)
file mkdir $work
set name ${level}_${load}_${instance}
set notes {}

proc total_power {{instances {}}} {
  if {$instances eq {}} {
    with_output_to_variable text {report_power -format json}
    set pattern {"Total": \{[^\}]*"total": ([-0-9.e+]+)}
  } else {
    with_output_to_variable text {report_power -instances $instances -format json}
    set pattern {"total": ([-0-9.e+]+)}
  }
  if {![regexp $pattern $text -> watts]} {
    error "no total in the power report"
  }
  return $watts
}

# constraints of the load's mode
if {$load eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
} elseif {$load eq "workload"} {
  set ::env(SIGNOFF_MODE) func
} else {
  error "IR_LOAD is $load, not shift or workload"
}
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# activity
# Clock nets take their clocks' activity from the constraints in both loads.
if {$load eq "shift"} {
  set_power_activity -global -activity $::env(IR_TOGGLE) -clock $::env(IR_SHIFT_CLOCK)

  # clock gates
  # A gate is open in this load when its output carries a clock, since the
  # branch behind it then switches at that clock's rate. Every integrated
  # clock gate of the netlist must be open, since scan_en opens each one
  # through its test enable while the chains shift.
  set gates 0
  set opened 0
  set closed {}
  foreach inst [get_cells -hierarchical *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {[llength $cell] != 1 || ![get_property $cell is_clock_gate]} {
      continue
    }
    incr gates
    set output [get_pins -quiet [get_full_name $inst]/GCLK]
    if {[llength $output] == 1 && [llength [get_property $output clocks]] > 0} {
      incr opened
    } else {
      lappend closed [get_full_name $inst]
    }
  }
  puts "clock gates: $gates in the netlist, $opened open in the shift load"
  if {$opened != $gates} {
    error "[expr {$gates - $opened}] of $gates clock gates not open in the shift load: [lrange $closed 0 4]"
  }
  lappend notes "$level shift: every net $::env(IR_TOGGLE) transitions a cycle of $::env(IR_SHIFT_CLOCK),\
    test_mode and scan_en held at 1, all $gates clock gates open"
} else {
  # Simulation names are matched to the netlist's nets first, then to
  # registers by their instance name, which keeps the RTL name where
  # buffering has renamed the output net.
  set activity [dict create]
  set stream [open $::env(IR_ACTIVITY)]
  while {[gets $stream line] >= 0} {
    lassign $line signal density duty
    dict set activity [string map {\\ {}} $signal] [list $signal $density $duty]
  }
  close $stream
  if {[dict size $activity] == 0} {
    error "no signals in $::env(IR_ACTIVITY)"
  }

  set annotated [dict create]
  set matched 0
  dict for {plain entry} $activity {
    lassign $entry signal density duty
    if {[string first / $signal] >= 0} {
      set pin [get_pins -quiet $signal]
      set nets [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : {}}]
    } else {
      set nets [get_nets -quiet $signal]
    }
    if {[llength $nets] != 1} {
      continue
    }
    set pins [get_pins -quiet -of_objects $nets]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    dict set annotated [get_full_name $nets] 1
    incr matched
  }

  set registers 0
  set covered 0
  # spare flops toggle nothing and stay out of the count
  foreach cell [all_registers -cells] {
    if {[string match spare_* [get_full_name $cell]]} {
      continue
    }
    set output [get_pins -quiet [get_full_name $cell]/Q]
    if {[llength $output] != 1} {
      continue
    }
    incr registers
    set net [get_nets -quiet -of_objects $output]
    if {[llength $net] == 1 && [dict exists $annotated [get_full_name $net]]} {
      incr covered
      continue
    }
    set base [regsub {\$_.*$} [get_full_name $cell] {}]
    if {[dict exists $activity $base]} {
      lassign [dict get $activity $base] signal density duty
      set_power_activity -pins $output -density $density -duty $duty
      incr covered
    }
  }

  set signal_nets 0
  set signal_covered 0
  foreach net [get_nets *] {
    if {[get_full_name $net] in {VDD VSS}} {
      continue
    }
    incr signal_nets
    if {[dict exists $annotated [get_full_name $net]]} {
      incr signal_covered
    }
  }
  set register_share [expr {$registers ? 100.0 * $covered / $registers : 0.0}]
  set net_share [expr {$signal_nets ? 100.0 * $signal_covered / $signal_nets : 0.0}]
  puts [format "annotation: %d of %d simulated signals matched, %d of %d registers (%.1f%%),\
    %d of %d signal nets (%.1f%%)" $matched [dict size $activity] $covered $registers $register_share \
    $signal_covered $signal_nets $net_share]
  lappend notes [format "%s workload (%s): %.1f%% of the registers and %.1f%% of the signal nets\
    annotated from the simulation, the rest propagated through the logic from them" \
    $level $instance $register_share $net_share]
}
report_activity_annotation
report_power

# hardened blocks
# Their timing views carry no power, so each draws the power of its own
# run, added to that of the top's nets that it drives.
set power [total_power]
if {[info exists ::env(IR_BLOCK_RESULTS)]} {
  set block_power [dict create]
  foreach path $::env(IR_BLOCK_RESULTS) {
    set stream [open $path]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] row_level row_instance row_load row_rail row_power
      dict set block_power $row_instance [expr {$row_power / 1000.0}]
    }
    close $stream
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(IR_BLOCK_MASTER)} {
      continue
    }
    set inst_name [$inst getName]
    lappend block_names $inst_name
    if {[dict exists $block_power $inst_name]} {
      set own [dict get $block_power $inst_name]
    } elseif {[dict exists $block_power all]} {
      set own [dict get $block_power all]
    } else {
      error "no power of $inst_name in $::env(IR_BLOCK_RESULTS)"
    }
    set driven [total_power [get_cells $inst_name]]
    set_pdnsim_inst_power -inst $inst_name -power [expr {$own + $driven}]
    set power [expr {$power + $own}]
    puts [format "block %s: %.2f mW of its own run, %.2f mW on the nets it drives" $inst_name \
      [expr {1000 * $own}] [expr {1000 * $driven}]]
  }
  if {![info exists block_names]} {
    error "no instance of $::env(IR_BLOCK_MASTER)"
  }
}
puts [format "power through the grid: %.2f mW" [expr {1000 * $power}]]

# supply sources
# At the top the taps on the south edge are the sources. A partition is fed
# along its supply pins, where the top's straps join them.
set layer [[ord::get_db_tech] findLayer $::env(IR_SOURCE_LAYER)]
set die [$block getDieArea]
set results {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "no supply net $rail"
  }
  set rail_volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $volts}]
  set sources {}
  set taps 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$::env(IR_SOURCES) eq "taps"} {
          if {[$box yMin] != [$die yMin]} {
            continue
          }
          set size [expr {double(min([$box dx], [$box dy])) / $dbu}]
          lappend sources [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $size]
          incr taps
        } else {
          set width [expr {min([$box dx], [$box dy])}]
          set vertical [expr {[$box dy] >= [$box dx]}]
          set length [expr {$vertical ? [$box dy] : [$box dx]}]
          set steps [expr {max(1, $length / $width)}]
          for {set step 0} {$step < $steps} {incr step} {
            set along [expr {($step + 0.5) * $length / $steps}]
            if {$vertical} {
              set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
              set y [expr {[$box yMin] + $along}]
            } else {
              set x [expr {[$box xMin] + $along}]
              set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
            lappend sources [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {double($width) / $dbu}]]
          }
        }
      }
    }
  }
  if {$::env(IR_SOURCES) eq "taps" && $taps != $::env(IR_TAPS)} {
    error "$rail has $taps taps on $::env(IR_SOURCE_LAYER) at the south edge, not $::env(IR_TAPS)"
  }
  if {[llength $sources] == 0} {
    error "$rail has no pin shapes on $::env(IR_SOURCE_LAYER)"
  }
  set vsrc $work/${name}_$rail.vsrc
  set stream [open $vsrc w]
  foreach source $sources {
    lassign $source x y size
    puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $rail_volts]
  }
  close $stream
  puts "$rail: [llength $sources] sources"

  # worst drop at any cell pin of the rail
  set voltages $work/${name}_$rail.voltage.csv
  file delete $voltages
  analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltages
  set stream [open $voltages]
  gets $stream
  set worst 0.0
  set where ""
  set pins 0
  set block_worst 0.0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $rail_volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields end-2 end-1]
    }
    if {[info exists block_names] && [lindex $fields 0] in $block_names} {
      set block_worst [expr {max($block_worst, $drop)}]
    }
    incr pins
  }
  close $stream
  if {$pins == 0} {
    error "no cell pins in $voltages"
  }
  puts [format "%s: worst drop %.2f mV at %s um, %d pins" $rail [expr {1000 * $worst}] $where $pins]
  if {[info exists block_names]} {
    lappend notes [format "%s %s %s: the partitions %.2f mV down at their pins, the top's worst cell pin\
      %.2f mV" $level $load $rail [expr {1000 * $block_worst}] [expr {1000 * $worst}]]
  }
  lappend results [format "%s,%s,%s,%s,%.4f,%.4f" $level $instance $load $rail [expr {1000 * $power}] \
    [expr {1000 * $worst}]]
}

set stream [open $::env(IR_RESULT) w]
puts $stream "level,instance,load,rail,power_mw,drop_mv"
puts $stream [join $results \n]
close $stream
set stream [open [file rootname $::env(IR_RESULT)].notes w]
puts $stream [join $notes \n]
close $stream
