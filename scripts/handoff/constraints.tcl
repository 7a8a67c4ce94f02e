set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design_sdc $::env(HANDOFF_SDC)

read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(FREE_TEST_PINS) 0
set ::clock_tree_built 1
source $design_sdc

# The constraints set the output loads after the parasitics, which are
# timed wrongly until the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)

# mean clock arrival at the registers
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
}

set raw [file rootname $::env(HANDOFF_OUT)].raw
write_sdc -digits 4 $raw
set stream [open $raw]
set text [read $stream]
close $stream
file delete $raw

# Sign-off counts a port delay from the clock arrival at the register that
# at_mean_arrival names, late for the late side and early for the early
# side, so that arrival is added to an input's budget and taken from an
# output's, where setup is checked against the early arrival and hold against
# the late one. The delays are marked as including the source latency, since
# a timer would otherwise add the latency to a generated clock's gate again.
proc reference_arrival {clock pin_name} {
  global arrivals
  if {![dict exists $arrivals $clock $pin_name]} {
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      error "$pin_name names [llength $pin] pins"
    }
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no arrival of $clock at $pin_name"
    }
    dict set arrivals $clock $pin_name [list [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  return [dict get $arrivals $clock $pin_name]
}

set arrivals [dict create]
set lines {}
set port_delays 0
foreach line [split [regsub -all {\\\n\s*} $text { }] \n] {
  if {![regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*)$} $line -> command side value options]} {
    if {![string match "# generated-by*" $line] && ![string match "# libraries*" $line]} {
      lappend lines $line
    }
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "port delay without a clock: $line"
  }
  if {![regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $options -> pin_name]} {
    error "port delay without a reference pin: $line"
  }
  lassign [reference_arrival $clock $pin_name] early late
  set late_side [regexp {(^| )-max( |$)} $options]
  if {$side eq "input"} {
    set number [expr {$value + ($late_side ? $late : $early)}]
  } else {
    set number [expr {$value - ($late_side ? $early : $late)}]
  }
  regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $options {} options
  lappend lines [format "%s %.4f -source_latency_included %s" $command $number $options]
  incr port_delays
}
if {$port_delays == 0} {
  error "no port delays in the constraints of $mode"
}
if {[string first reference_pin [join $lines \n]] >= 0} {
  error "a reference pin is left in the constraints of $mode"
}

set stream [open $::env(HANDOFF_OUT) w]
puts $stream "# [[ord::get_db_block] getName], mode $mode, $corner corner, written from the final layout by the hand-off."
puts $stream "# Port delays are numbers: the budgets of [file tail $design_sdc] counted from the clock"
puts $stream "# arrival at the register nearest the mean arrival at this corner, late on the late side"
puts $stream "# and early on the early side, as sign-off counts them, with the source latency included."
puts $stream "# Each corner has a file of its own, since the arrival moves between the fast and the slow"
puts $stream "# corner by more than the hold margin at the ports, so one worst-case number (the slow"
puts $stream "# arrival on the late side, the fast one on the early side) would fail hold at the slow corner."
puts $stream "# Output paths time more pessimistic than in sign-off, by up to the early-late spread of the"
puts $stream "# clock latency, because a number cannot carry the reconvergence credit that sign-off takes"
puts $stream "# between the launching register and the reference register."
puts $stream "# The latencies come from the flow's own extraction (the hand-off's SPEF), not from"
puts $stream "# sign-off's extraction at each corner's RC."
dict for {name mean} $means {
  puts $stream [format "#   %-12s mean clock arrival %.4f ns" $name $mean]
}
dict for {clock pins} $arrivals {
  dict for {pin_name range} $pins {
    puts $stream [format "#   %-12s early %.4f ns, late %.4f ns at %s" $clock {*}$range $pin_name]
  }
}
puts $stream [join $lines \n]
close $stream
puts [format "handoff constraints: %s %s, %d port delays, %s" $mode $corner $port_delays \
  [join [dict values [dict map {name mean} $means { format "%s %.3f ns" $name $mean }]] ", "]]
