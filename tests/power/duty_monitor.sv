`timescale 1ns/1ps

// Counts the core cycles in which each bit of load is true, over the whole
// run and over the window given by +power_from_ns and +power_to_ns, and
// appends one line a bit to the file +power_duty at the end of the run.
module power_duty #(
  parameter string KEY = "",
  parameter int COUNT = 1
) (
  input logic             clk,
  input logic [COUNT-1:0] load
);

  real from_ns = 0.0;
  real to_ns = 1.0e30;
  longint run_cycles = 0;
  longint window_cycles = 0;
  longint run_loads [COUNT];
  longint window_loads [COUNT];

  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    for (int i = 0; i < COUNT; i++) begin
      run_loads[i] = 0;
      window_loads[i] = 0;
    end
  end

  // an unknown load condition counts as no load
  always @(posedge clk) begin
    automatic bit inside_window = $realtime > from_ns && $realtime <= to_ns;
    run_cycles++;
    window_cycles += inside_window;
    for (int i = 0; i < COUNT; i++) begin
      if (load[i] === 1'b1) begin
        run_loads[i]++;
        window_loads[i] += inside_window;
      end
    end
  end

  final begin
    string path;
    int file;
    if ($value$plusargs("power_duty=%s", path)) begin
      file = $fopen(path, "a");
      for (int i = 0; i < COUNT; i++) begin
        $fdisplay(file, "%m %s %0d %0d %0d %0d %0d", KEY, i, run_loads[i], run_cycles,
                  window_loads[i], window_cycles);
      end
      $fclose(file);
    end
  end

endmodule

// partition: pixel counters, a write of the counter or a counted hit
bind rdo_column_lane power_duty #(.KEY("counter"), .COUNT(16)) u_power_counter (
  .clk,
  .load(counter_load | {g_counter[15].increment, g_counter[14].increment, g_counter[13].increment,
                        g_counter[12].increment, g_counter[11].increment, g_counter[10].increment,
                        g_counter[9].increment, g_counter[8].increment, g_counter[7].increment,
                        g_counter[6].increment, g_counter[5].increment, g_counter[4].increment,
                        g_counter[3].increment, g_counter[2].increment, g_counter[1].increment,
                        g_counter[0].increment})
);

// partition: row record, taken in beat 0 and until the first hit
bind rdo_column_lane power_duty #(.KEY("record")) u_power_record (
  .clk,
  .load(stage_beat == 2'd0 || hits == 4'd0)
);

// partition: column configuration, mask and window writes
bind rdo_partition_regs power_duty #(.KEY("config")) u_power_config (
  .clk,
  .load(write_strobe && addr_q < 8'h0C)
);

// partition: read pick, used only when the next cycle finishes a read
bind rdo_partition_regs power_duty #(.KEY("read_pick")) u_power_read_pick (
  .clk,
  .load(sel_q && !write_q)
);

// partition: read word towards the top
bind rdo_partition_regs power_duty #(.KEY("read_out")) u_power_read_out (
  .clk,
  .load(read_pending)
);

// partition: address and write data, used only after a select
bind rdo_partition_regs power_duty #(.KEY("hold")) u_power_hold (
  .clk,
  .load(cfg_sel)
);

// both levels: macro wrappers' read data, write data and test registers
bind rdo_sram_256x64 power_duty #(.KEY("read_data")) u_power_read_data (
  .clk,
  .load(read_pending)
);

bind rdo_sram_256x64 power_duty #(.KEY("write_data")) u_power_write_data (
  .clk,
  .load(men && wen)
);

bind rdo_sram_256x64 power_duty #(.KEY("bist")) u_power_bist (
  .clk,
  .load(bist_en)
);

bind rdo_sram_256x48 power_duty #(.KEY("read_data")) u_power_read_data (
  .clk,
  .load(read_pending)
);

bind rdo_sram_256x48 power_duty #(.KEY("write_data")) u_power_write_data (
  .clk,
  .load(men && wen)
);

bind rdo_sram_256x48 power_duty #(.KEY("bist")) u_power_bist (
  .clk,
  .load(bist_en)
);

// top: event slots (the hit matrix), already behind their own gates
bind rdo_event_buffer power_duty #(.KEY("slot"), .COUNT(SLOTS)) u_power_slot (
  .clk,
  .load({SLOTS{capture}} & (SLOTS'(1) << capture_slot))
);

// top: capture summary, column fetch
bind rdo_event_buffer power_duty #(.KEY("summary")) u_power_summary (
  .clk,
  .load(capture)
);

bind rdo_event_buffer power_duty #(.KEY("summary_late")) u_power_summary_late (
  .clk,
  .load(summary_valid[0] || summary_valid[1])
);

bind rdo_hit_scanner power_duty #(.KEY("fetch")) u_power_fetch (
  .clk,
  .load(issue || pending_valid[0])
);

// top: read row and event-order queue
bind rdo_trigger power_duty #(.KEY("read_row")) u_power_read_row (
  .clk,
  .load(accept_read)
);

bind rdo_trigger power_duty #(.KEY("queue"), .COUNT(QUEUE_DEPTH)) u_power_queue (
  .clk,
  .load({QUEUE_DEPTH{push_valid}} & (QUEUE_DEPTH'(1) << write_pointer))
);

bind rdo_trigger power_duty #(.KEY("push")) u_power_push (
  .clk,
  .load(l1a)
);

// top: packer's event fields, output word and scanner columns
bind rdo_event_packer power_duty #(.KEY("event")) u_power_event (
  .clk,
  .load(go)
);

bind rdo_event_packer power_duty #(.KEY("sizes")) u_power_sizes (
  .clk,
  .load(state == SIZE || state == RESERVE)
);

bind rdo_event_packer power_duty #(.KEY("word")) u_power_word (
  .clk,
  .load((state == HEADER || state == TRAILER) && room || state == HITS && hit_take)
);

bind rdo_hit_scanner power_duty #(.KEY("columns"), .COUNT(3)) u_power_columns (
  .clk,
  .load({!start && queue_push,
         !start && (queue_pop || !queue_valid[0]),
         !start && (current_open || emit)})
);

bind rdo_hit_scanner power_duty #(.KEY("hit")) u_power_hit (
  .clk,
  .load(!start && output_free)
);

// top: derandomizer's word registers
bind rdo_derandomizer power_duty #(.KEY("words"), .COUNT(6)) u_power_words (
  .clk,
  .load({clear || transfer || output_pop,
         !clear && check_valid,
         !clear && (output_pop || !output_valid[0]),
         !clear && raw_valid,
         !clear && read_valid[READ_LATENCY-1],
         !clear && wr_valid})
);

// top: configuration, error injection, partition bus, bus answer, counters
bind rdo_top_regs power_duty #(.KEY("config")) u_power_config (
  .clk,
  .load(top_write && !refuse && (word == ADDR_CONTROL || word == ADDR_LATENCY || word == ADDR_MAX_HITS))
);

bind rdo_top_regs power_duty #(.KEY("inject")) u_power_inject (
  .clk,
  .load(top_write && word == ADDR_ECC_INJECT || ecc_inject_taken)
);

bind rdo_top_regs power_duty #(.KEY("partition_bus")) u_power_partition_bus (
  .clk,
  .load(partition_access)
);

bind rdo_top_regs power_duty #(.KEY("answer")) u_power_answer (
  .clk,
  .load(top_access || partition_access && bus_write || partition_reading && partition_wait == 2'd3)
);

bind rdo_top_regs power_duty #(.KEY("counters"), .COUNT(6)) u_power_counters (
  .clk,
  .load({top_write && word == 9'h10 || counter_add[5] != '0,
         top_write && word == 9'h0F || counter_add[4] != '0,
         top_write && word == 9'h0A || counter_add[3] != '0,
         top_write && word == 9'h09 || counter_add[2] != '0,
         top_write && word == 9'h08 || counter_add[1] != '0,
         top_write && word == 9'h07 || counter_add[0] != '0})
);
