// Models of the kit's clock gates and latches for the gate simulations in Verilator
//
// Yosys's read_liberty gives no function for the clock gates (a statetable in the Liberty) and writes the latches
// as plain always @* blocks; these take their place (scripts/cell_models.tcl leaves them out of its file).
// Pin names and directions are the Liberty's. Ports are traced; the state inside a cell is not.
//
// Latches that open while their gate is low (the lockup latches, the clock gates' enable latch) close on the
// rising edge at which flip-flops capture, so a level model is exact there. Latches that open on a rising edge
// must give a flip-flop on that same edge their old value, as in silicon; Verilator would hand it the new one
// from a level model, so their opening is taken through a nonblocking flag.

// Clock gate with scan enable: the enable is latched while CLK is low
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;
  /*verilator tracing_off*/
  reg enable_q;
  always_latch
    if (!CLK) enable_q = GATE | SCE;
  assign GCLK = CLK & enable_q;
  /*verilator tracing_on*/
endmodule

// Clock gate
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK;
  input GATE;
  /*verilator tracing_off*/
  reg enable_q;
  always_latch
    if (!CLK) enable_q = GATE;
  assign GCLK = CLK & enable_q;
  /*verilator tracing_on*/
endmodule

// Latch, open while GATE_N is low, with reset
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D;
  input GATE_N;
  input RESET_B;
  /*verilator tracing_off*/
  reg state;
  always_latch
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;
  assign Q = state;
  /*verilator tracing_on*/
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q;
  output Q_N;
  input D;
  input GATE_N;
  input RESET_B;
  /*verilator tracing_off*/
  reg state;
  always_latch
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;
  assign Q = state;
  assign Q_N = ~state;
  /*verilator tracing_on*/
endmodule

// Latches open while GATE is high. A level latch whose enable is GATE and a flag that turns on only after the
// rising edge's flip-flops have sampled Q (a nonblocking update), and off with GATE. Until the gate's first rising
// edge the flag is the simulator's start value, so the latch may stay closed through a first high phase.
module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input D;
  input GATE;
  input RESET_B;
  /*verilator tracing_off*/
  reg opened;
  reg state;
  always @(posedge GATE or negedge GATE)
    opened <= GATE;
  always_latch
    if (!RESET_B) state = 1'b0;
    else if (GATE && opened) state = D;
  assign Q = state;
  /*verilator tracing_on*/
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q;
  output Q_N;
  input D;
  input GATE;
  input RESET_B;
  /*verilator tracing_off*/
  reg opened;
  reg state;
  always @(posedge GATE or negedge GATE)
    opened <= GATE;
  always_latch
    if (!RESET_B) state = 1'b0;
    else if (GATE && opened) state = D;
  assign Q = state;
  assign Q_N = ~state;
  /*verilator tracing_on*/
endmodule

module sg13g2_dlhq_1 (Q, D, GATE);
  output Q;
  input D;
  input GATE;
  /*verilator tracing_off*/
  reg opened;
  reg state;
  always @(posedge GATE or negedge GATE)
    opened <= GATE;
  always_latch
    if (GATE && opened) state = D;
  assign Q = state;
  /*verilator tracing_on*/
endmodule
