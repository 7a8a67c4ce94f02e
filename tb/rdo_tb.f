+define+FUNCTIONAL
+incdir+tb
rtl/rdo_pkg.sv
rtl/rdo_sync.sv
rtl/rdo_reset_sync.sv
rtl/rdo_clock_gate.sv
rtl/rdo_scan_clocks.sv
rtl/rdo_sram_256x64.sv
rtl/rdo_sram_256x48.sv
rtl/rdo_mbist.sv
rtl/rdo_column_lane.sv
rtl/rdo_latency_buffer.sv
rtl/rdo_partition_regs.sv
rtl/rdo_partition.sv
rtl/rdo_fast_command.sv
rtl/rdo_trigger.sv
rtl/rdo_event_buffer.sv
rtl/rdo_hit_scanner.sv
rtl/rdo_event_packer.sv
rtl/rdo_derandomizer.sv
rtl/rdo_apb_bridge.sv
rtl/rdo_revision_bit.sv
rtl/rdo_top_regs.sv
rtl/rdo_top.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
model/rdo_model_pkg.sv
tb/rdo_tb.sv
