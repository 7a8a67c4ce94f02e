set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "SIGNOFF_MODE is $mode, not one of func, shift or capture"
}

# the flow leaves scan_en and test_mode free in its one functional session,
# so that the shift paths get hold repair too
set free_test_pins [expr {$mode eq "func" && [info exists ::env(FREE_TEST_PINS)] && $::env(FREE_TEST_PINS) eq "1"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock
set core_period 6.25
if {$mode eq "func"} {
  set clock core_clk
  create_clock -name core_clk -period $core_period [get_ports clk]
} else {
  # the top's phase gate passes the high half of one core period in four
  set clock scan_clk
  create_clock -name scan_clk -period [expr {4 * $core_period}] \
    -waveform [list 0.0 [expr {$core_period / 2}]] [get_ports clk]
}
set_clock_uncertainty -setup 0.2 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
if {$tree_built} {
  set_propagated_clock [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# each mode holds test_mode and scan_en at the values that it runs with,
# except that capture leaves scan_en free, since it falls before the capture
# pulse and rises after it, so that its paths to the scan flops are timed
if {$free_test_pins} {
  # test_mode is static in every mode and only selects the reset bypass, so
  # the flow bounds it like an asynchronous input
  set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
# timing views are written with TIMING_VIEW set, since a driver on clk would
# be counted into every arc of the view
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) eq "1")} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

# boundary budgets
# the top gets 60% of a core period on each side (3.75 ns), since its
# registers drive the inputs and take the outputs over up to 2.3 mm
set boundary [expr {0.6 * $core_period}]

# in the test modes the top's registers are on phase 0, one core period from
# phase 1 on the way in and from phase 3 on the way out, while fe_data and
# scan_en arrive on the partition's own phase
set neighbour_offset 0.0
if {$mode ne "func"} {
  set neighbour_offset [expr {3 * $core_period}]
}

# the scan ports leave 60% of the 25 ns phase period to the top, 10 ns
# outside the block and 5 ns across the top
set scan_boundary $boundary
if {$mode ne "func"} {
  set scan_boundary [expr {0.6 * 4 * $core_period}]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# front end
set front_end [get_ports fe_data*]
set_input_delay {*}$outside -max $boundary $front_end
set_input_delay {*}$outside -min 0.0 $front_end

# latency buffer, register bus and memory test
set from_top [get_ports {lb_beat* lb_wrow* lb_bcid* lb_rd lb_rrow* cfg_sel cfg_write cfg_addr* cfg_wdata* mbist_start}]
set_input_delay {*}$outside -max [expr {$neighbour_offset + $boundary}] $from_top
set_input_delay {*}$outside -min 0.0 $from_top

set to_top [get_ports {lb_rdata* cfg_rdata* mbist_done mbist_fail*}]
set_output_delay {*}$outside -max [expr {$neighbour_offset + $boundary}] $to_top
set_output_delay {*}$outside -min 0.0 $to_top

# scan
set_input_delay {*}$outside -max $scan_boundary [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_boundary [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$free_test_pins || $mode eq "capture"} {
  set_input_delay {*}$outside -max $boundary [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# reset
# The asynchronous rst_n is released through the partition's own reset
# synchronizer and reaches every flop raw in test mode, so its paths are
# bounded and have no hold check. The top's rst_n paths are bounded to one
# core period from its port, of which the top keeps reset_entry to the
# partition's pin and the partition the rest.
set reset_entry 1.75
set_max_delay [expr {$core_period - $reset_entry}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# latency buffer reads
# the macros act on the falling edge and the wrapper takes A_DOUT at the
# second rising edge after the request, 9.375 ns after the macro's edge, and
# the access-rule assertion of rdo_sram_256x64 checks in every simulation
# that no macro is read in the cycle after one of its reads, so A_DOUT holds
# through that edge
set latency_buffers [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set_multicycle_path -setup 2 -from $latency_buffers
set_multicycle_path -hold 1 -from $latency_buffers
