read_db $::env(TRIAL_START_DB)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(TRIAL_CHANGED_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name [dict create pins {} statements {}]
}
close $list

# connections and wiring of the changed nets in the spliced DEF
set def [open $::env(TRIAL_SPLICED_DEF)]
set in_nets 0
set net_name ""
set text ""
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  }
  if {[dict exists $changed $net_name]} {
    append text " " $line
    if {[string match "*;" [string trimright $line]]} {
      dict set changed $net_name text $text
      set text ""
    }
  }
}
close $def

foreach name [dict keys $changed] {
  if {![dict exists $changed $name text]} {
    error "trial: net $name is not in $::env(TRIAL_SPLICED_DEF)"
  }
  set words [regexp -all -inline {\S+} [dict get $changed $name text]]
  set wiring [lsearch -exact $words ROUTED]
  set head [expr {$wiring < 0 ? $words : [lrange $words 0 [expr {$wiring - 2}]]}]
  set end [lsearch -exact $head +]
  if {$end < 0} {
    set end [lsearch -exact $head ";"]
  }
  set pins {}
  foreach {open inst pin close} [lrange $head 2 [expr {$end - 1}]] {
    if {$open ne "(" || $close ne ")" || $inst eq "PIN"} {
      error "trial: connection of $name not understood: $open $inst $pin $close"
    }
    lappend pins [list $inst $pin]
  }
  set statements {}
  if {$wiring >= 0} {
    set statement {}
    foreach word [lrange $words [expr {$wiring + 1}] end] {
      if {$word eq "NEW" || $word eq ";"} {
        lappend statements $statement
        set statement {}
      } else {
        lappend statement $word
      }
    }
  }
  dict set changed $name pins $pins
  dict set changed $name statements $statements
}

proc pin_of {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# one DEF path, as written by the router, into the wire encoder
proc encode {encoder name statement} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layer [$tech findLayer [lindex $statement 0]]
  if {$layer eq "NULL"} {
    error "trial: net $name has wiring on an unknown layer [lindex $statement 0]"
  }
  $encoder newPath $layer ROUTED
  set x ""
  set y ""
  set words [lrange $statement 1 end]
  while {[llength $words] > 0} {
    set words [lassign $words word]
    if {$word eq "("} {
      set end [lsearch -exact $words ")"]
      set point [lrange $words 0 [expr {$end - 1}]]
      set words [lrange $words [expr {$end + 1}] end]
      if {[llength $point] != 2} {
        error "trial: net $name has a point that is not understood: $point in $statement"
      }
      lassign $point new_x new_y
      if {$new_x ne "*"} {
        set x $new_x
      }
      if {$new_y ne "*"} {
        set y $new_y
      }
      $encoder addPoint $x $y
    } elseif {$word eq "RECT"} {
      lassign $words open x1 y1 x2 y2 close
      set words [lrange $words 6 end]
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif {[$tech findVia $word] ne "NULL"} {
      $encoder addTechVia [$tech findVia $word]
    } elseif {[$block findVia $word] ne "NULL"} {
      $encoder addVia [$block findVia $word]
    } else {
      error "trial: net $name has wiring that is not understood: $word in $statement"
    }
  }
}

# netlist and wiring of the changed nets, with dont_touch lifted meanwhile
set kept {}
dict for {name entry} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  foreach object [list $net {*}[lmap pin [dict get $entry pins] {$block findInst [lindex $pin 0]}]] {
    if {$object eq "NULL"} {
      error "trial: an instance of net $name is not in the design"
    }
    if {[$object isDoNotTouch]} {
      lappend kept $object
      $object setDoNotTouch 0
    }
  }
}
dict for {name entry} $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[pin_of $iterm] ni [dict get $entry pins]} {
      $iterm disconnect
    }
  }
}
dict for {name entry} $changed {
  set net [$block findNet $name]
  foreach pin [dict get $entry pins] {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "trial: no pin $pin_name on $inst_name"
    }
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}
set encoder [odb::dbWireEncoder]
dict for {name entry} $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [dict get $entry statements]] > 0} {
    $encoder begin [odb::dbWire_create $net]
    foreach statement [dict get $entry statements] {
      encode $encoder $name $statement
    }
    $encoder end
  }
  puts "trial: $name, [llength [dict get $entry pins]] pins, [llength [dict get $entry statements]] paths"
}
foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

check_placement -verbose
global_connect

# checks, written for the verification
utl::teeFileBegin $::env(TRIAL_WIRING_REPORT)
check_wiring -verbose
utl::teeFileEnd
drt::check_drc -output_file $::env(TRIAL_FINAL_DRC_REPORT)

write_db $::env(TRIAL_FILL_DB)
