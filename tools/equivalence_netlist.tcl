read_db $::env(EQ_DB)
set block [ord::get_db_block]

# The functional copy takes every scan enable and scan data pin from scan_en,
# which the job holds at 0, and has no scan outputs, which the RTL ties low.
# At the top the scan flops take their enable from a retiming flop that
# powers up free, and before the chains are stitched their data pins are
# open, so the checker could pair neither with the RTL.
if {$::env(EQ_FUNCTION)} {
  set scan_enable [[$block findBTerm $::env(EQ_SCAN_ENABLE)] getNet]
  foreach inst [$block getInsts] {
    foreach name {SCD SCE} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL"} {
        $pin disconnect
        $pin connect $scan_enable
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $::env(EQ_SCAN_OUT) || [string match "$::env(EQ_SCAN_OUT)\\\[*" $name]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# spare cells taken out, to show that they alone are the unpaired registers
if {[info exists ::env(EQ_DROP)] && $::env(EQ_DROP) ne ""} {
  set dropped 0
  foreach inst [$block getInsts] {
    if {[string match $::env(EQ_DROP) [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $net setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "dropped $dropped instances named $::env(EQ_DROP)"
}

write_verilog $::env(EQ_NETLIST)
