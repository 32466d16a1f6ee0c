// simulation models of the kit cells that the wrappers instantiate, for the project's own
// simulation scripts; signoff supplies its own models and does not read this file

module sg13g2_dfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

`ifdef FLOP_INPUT_DELAY
  timeunit 1ns;
  timeprecision 1ps;

  // D reaches the flop this much later, with every pulse kept, as through a crossing's wire; the delay must stay
  // below the shortest clock period, because it applies to every flop of this type
  logic late_d;

  initial
    #0.001 late_d = D;

  always @(D)
    late_d <= #(`FLOP_INPUT_DELAY) D;

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= late_d;
  end
`else
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
  end
`endif

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
