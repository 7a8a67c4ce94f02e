# The top's scan flops take their enable from the phase-0 retiming flop of
# the scan_en port, and the flops of the APB domain stay out of the chains
# along with the modules that synthesis lists.
set block [ord::get_db_block]

proc sinks_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# retimed enable
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set retimed {}
foreach iterm [sinks_through_buffers $enable_net] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    lappend retimed [[[$iterm getInst] findITerm Q] getNet]
  }
}
if {[llength $retimed] != 1} {
  error "expected one flop behind $::env(SCAN_ENABLE_PORT), found [llength $retimed]"
}
set ::env(SCAN_ENABLE_NET) [[lindex $retimed 0] getName]

# flops of the APB clock
set unscanned_file $::env(OBJECTS_DIR)/unscanned.txt
file copy -force $::env(SCAN_UNSCANNED_LIST) $unscanned_file
set list_file [open $unscanned_file a]
set apb_flops 0
foreach port $::env(SCAN_UNSCANNED_CLOCKS) {
  foreach iterm [sinks_through_buffers [[$block findBTerm $port] getNet]] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      puts $list_file [string map {\\ ""} [[$iterm getInst] getName]]
      incr apb_flops
    }
  }
}
close $list_file
puts "scan swap: enable from $::env(SCAN_ENABLE_NET), $apb_flops flops on $::env(SCAN_UNSCANNED_CLOCKS) kept plain"
set ::env(SCAN_UNSCANNED_LIST) $unscanned_file

source [file join [file dirname [info script]] .. common scan_swap.tcl]
