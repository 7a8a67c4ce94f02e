# Plain flops become muxed-scan flops before the power grid is built. The
# flops of the modules listed by synthesis (synchronizers, phase counter and
# scan enable retiming) keep their plain cells.
set block [ord::get_db_block]
set db [ord::get_db]

# each line names a module instance or a single flop
set unscanned {}
set list_file [open $::env(SCAN_UNSCANNED_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend unscanned [string trim $line]
  }
}
close $list_file

# the enable is the port, or a net that a level retimes from it
if {[info exists ::env(SCAN_ENABLE_NET)] && $::env(SCAN_ENABLE_NET) ne ""} {
  set enable_net [$block findNet $::env(SCAN_ENABLE_NET)]
  if {$enable_net eq "NULL"} {
    error "scan enable net $::env(SCAN_ENABLE_NET) not found"
  }
} else {
  set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    $enable_port connect $enable_net
  }
}

set scan_masters [dict create]
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
  dict set scan_masters $plain [$db findMaster $scan]
}

set candidates {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    lappend candidates $inst
  }
}

set swapped 0
set kept 0
foreach inst $candidates {
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set excluded 0
  foreach prefix $unscanned {
    if {$plain_name eq $prefix || [string first "$prefix." $plain_name] == 0} {
      set excluded 1
      break
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # the scan cell has the plain cell's pins plus SCD and SCE, so the instance
  # is made anew under the same name
  set scan_master [dict get $scan_masters [[$inst getMaster] getName]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  incr swapped
}

puts "scan swap: $swapped flops made scan flops, $kept left plain"
if {$swapped == 0} {
  error "scan swap found no flop to swap"
}
