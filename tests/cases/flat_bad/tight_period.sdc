# Hand-written bad input: the top's constraints with 1.5 ns more setup
# uncertainty on core_clk, which takes that much off every core period.
source [file join [file dirname [info script]] .. .. .. constraints rdo_top.sdc]
set_clock_uncertainty -setup 1.7 [get_clocks core_clk]
