create_clock -name core_clk -period 6.25 [get_ports clk]
create_clock -name apb_clk -period 50.0 [get_ports apb_pclk]
set_clock_uncertainty 0.1 [all_clocks]

# the block synchronizes between its two clocks, so the wrapper's ports and
# registers see no crossing
set_clock_groups -asynchronous -group core_clk -group apb_clk

set_input_delay 1.0 -clock core_clk [get_ports {d fe_first fe_middle fe_last}]
set_false_path -from [get_ports rst_n]
set_output_delay 1.0 -clock core_clk [get_ports q_core*]
set_output_delay 1.0 -clock apb_clk [get_ports q_apb*]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {d rst_n}]
set_load 0.02 [all_outputs]
