# The top has one chain for each scan port above the partitions' bits.
set block [ord::get_db_block]
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]$" [$bterm getName] -> bit]
      && $bit >= $::env(SCAN_FIRST_BIT)} {
    incr chains
  }
}
set ::env(SCAN_CHAINS) $chains

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
