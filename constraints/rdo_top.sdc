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

# clocks
set core_period 6.25
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 50.0 [get_ports apb_pclk]

# phase clocks
# in the test modes each phase gate passes the high half of one core period
# in four, phase p from the core edge 6.25p ns after phase 0, and the clocks
# are only read by sign-off, one corner a session, so that their latency
# through the gate never mixes corners
set phase_clocks {}
if {$mode ne "func"} {
  set phase_gates {
    0 {u_gate_top u_gate_partition0}
    1 {u_gate_partition1}
    2 {u_gate_partition2}
    3 {u_gate_partition3}
  }
  dict for {phase gates} $phase_gates {
    set outputs [get_pins [lmap gate $gates { string cat u_scan_clocks. $gate .u_cell/GCLK }]]
    set first [expr {2 * $phase + 1}]
    create_generated_clock -name scan_clk_p$phase -source [get_ports clk] \
      -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $outputs
    lappend phase_clocks scan_clk_p$phase
  }
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# each mode holds test_mode and scan_en at the values that it runs with,
# except that capture leaves scan_en free, since it falls before the capture
# pulses and rises after them, so that the port, the four retiming hops and
# the enable trees are timed
if {$free_test_pins} {
  # test_mode is static in every mode and only selects the phase gates'
  # enables and the reset bypass, so the flow bounds it like an
  # asynchronous input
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

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
foreach clock [concat core_clk apb_clk $phase_clocks] {
  set outside($clock) [at_mean_arrival $clock]
}
if {$mode eq "func"} {
  set core_side core_clk
} else {
  set core_side scan_clk_p0
}

# front end
# columns 4p to 4p+3 feed partition p, whose registers are on phase p in the
# test modes
set partition_bits [expr {[llength [get_ports fe_data*]] / 4}]
for {set partition 0} {$partition < 4} {incr partition} {
  set names {}
  for {set bit 0} {$bit < $partition_bits} {incr bit} {
    lappend names "fe_data\[[expr {$partition * $partition_bits + $bit}]\]"
  }
  if {$mode eq "func"} {
    set clock core_clk
  } else {
    set clock scan_clk_p$partition
  }
  set_input_delay {*}$outside($clock) -max 3.4 [get_ports $names]
  set_input_delay {*}$outside($clock) -min 0.0 [get_ports $names]
}

# fast commands
# in the test modes fcmd_sync also sets the phase counter, which runs on
# core_clk ahead of the gates
set fast_commands [get_ports {fcmd_sync fcmd_code*}]
set_input_delay {*}$outside(core_clk) -max 2.8 $fast_commands
set_input_delay {*}$outside(core_clk) -min 0.0 $fast_commands
if {$free_test_pins} {
  # Flat timing takes the ports' mean arrival over both levels, before the
  # top's own, and the phase counter sits on a late branch, so the flow
  # repairs these inputs' hold against a reference 0.3 ns earlier.
  set_input_delay {*}$outside(core_clk) -min -0.3 $fast_commands
}
if {$mode ne "func"} {
  set_input_delay {*}$outside(scan_clk_p0) -max 2.8 -add_delay $fast_commands
  set_input_delay {*}$outside(scan_clk_p0) -min 0.0 -add_delay $fast_commands
}

# serializer
set_input_delay {*}$outside($core_side) -max 2.5 [get_ports ser_ready]
set_input_delay {*}$outside($core_side) -min 0.0 [get_ports ser_ready]
if {$free_test_pins} {
  set_input_delay {*}$outside(core_clk) -min -0.3 [get_ports ser_ready]
}
set_output_delay {*}$outside($core_side) -max 2.5 [get_ports {ser_data* ser_valid}]
set_output_delay {*}$outside($core_side) -min 0.0 [get_ports {ser_data* ser_valid}]

# apb
# apb_presetn is released on the APB clock like the bus signals, because an
# access may follow in the first cycle after it
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside(apb_clk) -max 22.0 $apb_inputs
set_input_delay {*}$outside(apb_clk) -min 0.0 $apb_inputs
set_output_delay {*}$outside(apb_clk) -max 22.0 $apb_outputs
set_output_delay {*}$outside(apb_clk) -min 0.0 $apb_outputs

# apb crossing
# the bridge's request and acknowledge pass two-flop synchronizers and the
# access and answer are held still while they are sampled, so every path
# between the unrelated clocks is bounded to one core period, for the held
# bits to settle before the synchronized strobe, and has no hold check
set core_clocks [get_clocks [concat core_clk $phase_clocks]]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $core_clocks
set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks apb_clk]

# core reset
# the asynchronous rst_n is released through the reset synchronizers of each
# level and of the bridge's APB side and reaches every flop raw in test
# mode, so its paths are bounded to one core period and have no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan
# chain i of partition p (bit 4p+i) shifts on phase p and the top's chains
# (bits 16 and up) on phase 0, while scan_en is timed against phase 0 alone
# and handed on from phase to phase by its retiming flops
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {$mode eq "func"} {
  set_input_delay {*}$outside(core_clk) -max 10.0 $scan_inputs
  set_input_delay {*}$outside(core_clk) -min 0.0 $scan_inputs
  set_output_delay {*}$outside(core_clk) -max 10.0 $scan_outputs
  set_output_delay {*}$outside(core_clk) -min 0.0 $scan_outputs
  if {$free_test_pins} {
    set_input_delay {*}$outside(core_clk) -max 10.0 [get_ports scan_en]
    set_input_delay {*}$outside(core_clk) -min 0.0 [get_ports scan_en]

    # Flat timing takes the ports' mean arrival over both levels, up to
    # 0.3 ns before the top's own, and a chain's first flop can sit on a
    # late gated branch, so the flow repairs the scan inputs' hold against
    # that earlier reference.
    set_input_delay {*}$outside(core_clk) -min -0.3 [get_ports scan_in*]
    set scan_inputs [get_ports {scan_in* scan_en}]
  }

  # the chains hold still in operation and shift only at the 25 ns phase
  # rate, so the scan ports keep their 10 ns budget over four core periods
  set_multicycle_path -setup 4 -from $scan_inputs
  set_multicycle_path -hold 3 -from $scan_inputs
  set_multicycle_path -setup 4 -to $scan_outputs
  set_multicycle_path -hold 3 -to $scan_outputs
} else {
  set chains [llength $scan_inputs]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set clock scan_clk_p[expr {$chain < 16 ? $chain / 4 : 0}]
    set_input_delay {*}$outside($clock) -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside($clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($clock) -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
  if {$mode eq "capture"} {
    set_input_delay {*}$outside(scan_clk_p0) -max 10.0 [get_ports scan_en]
    set_input_delay {*}$outside(scan_clk_p0) -min 0.0 [get_ports scan_en]
  }
}

# derandomizer reads
# the banks act on the falling edge and the wrapper takes A_DOUT at the
# second rising edge after the request, 9.375 ns after the bank's edge, and
# the access-rule assertion of rdo_sram_256x48 checks in every simulation
# that no bank is read in the cycle after one of its reads, so A_DOUT holds
# through that edge
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"]
set_multicycle_path -setup 2 -from $banks
set_multicycle_path -hold 1 -from $banks

# partition boundary
# the partitions' pins are timed through their own views, which leave the
# top 3.75 ns (60% of a core period) from the mean clock arrival at a
# partition's port registers to its input pins, and from its output pins to
# the top's capture, for the top's registers, repeaters and setup, and the
# same 3.75 ns between phase 0 and the neighbouring phase in the test modes,
# where the scan ports leave the top 5 ns beyond the 10 ns outside the block
