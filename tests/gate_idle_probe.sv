// Clock gate activity in the workload's load and idle windows, bound into every clock_gate instance

module gate_idle_probe (
  input wire clk,
  input wire enable,
  input wire test_enable
);

  int idle_cycles = 0;
  int idle_open = 0;
  int load_cycles = 0;
  int load_open = 0;

  // Window markers of the bench. The load window runs from the time the bench
  // sets load_start_ns until it sets load_end_ns.
  wire idle_window = `BENCH_TOP.idle_window;
  wire load_window = `BENCH_TOP.load_start_ns > 0.0 && `BENCH_TOP.load_end_ns == 0.0;

  // The gate's latch takes the enable while clk is low, so the value before
  // each rising edge decides whether that edge passes.
  always @(posedge clk) begin
    if (idle_window) begin
      idle_cycles++;
      if (enable | test_enable)
        idle_open++;
    end
    if (load_window) begin
      load_cycles++;
      if (enable | test_enable)
        load_open++;
    end
  end

  final
    $display("GATE %m idle %0d of %0d load %0d of %0d", idle_open, idle_cycles, load_open, load_cycles);

endmodule

bind clock_gate gate_idle_probe gate_idle_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
