# A copy of the top's database in which one clock gate takes its clock from
# an undriven net, so that the shift load cannot open it.
read_db $::env(BAD_DB_IN)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate in the database"
}
set clock_pin [$gate findITerm CLK]
$clock_pin disconnect
set net [odb::dbNet_create $block ir_bad_gate_clock]
$clock_pin connect $net
puts "cut the clock of [$gate getName]"
write_db $::env(BAD_DB_OUT)
