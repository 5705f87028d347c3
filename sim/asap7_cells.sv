// Kit cell models for simulation and proofs

// asynchronous set and reset flop with an inverted output, set first
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  end

  assign QN = ~state;

endmodule

// integrated clock gate: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
