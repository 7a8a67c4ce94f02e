read_db $::env(CONNECTIONS_DB)

set block [ord::get_db_block]

proc net_name {object} {
  set net [$object getNet]
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

set stream [open $::env(CONNECTIONS_FILE) w]
puts $stream "design [$block getName]"
foreach bterm [$block getBTerms] {
  puts $stream "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [net_name $bterm]"
}

# every pin of every instance, open ones as -
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $stream "inst [$inst getName] [$master getName] [$master getType]"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    puts $stream "pin [$inst getName] [$mterm getName] [$mterm getSigType] [$mterm getIoType] [net_name $iterm]"
  }
}
close $stream
puts "connections: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
