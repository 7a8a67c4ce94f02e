# Hand-written bad input: the top's constraints, then every register and
# SRAM clock pin of u_partition2 clocked at 4 ns, about 2 ns later than the
# rest of the block.
source [file join [file dirname [info script]] .. .. .. constraints rdo_top.sdc]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match u_partition2/* [get_full_name $pin]]} {
    set_clock_latency 4.0 $pin
  }
}
