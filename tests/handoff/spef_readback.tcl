set label "$::env(READBACK_DESIGN) ([file tail $::env(READBACK_SPEF)] on [file tail $::env(READBACK_NETLIST)])"

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_DESIGN)

# every net and pin that the file names and the netlist lacks is a warning
# with the file's name and line
read_spef $::env(READBACK_SPEF)
report_parasitic_annotation
puts "spef readback $label: done"
