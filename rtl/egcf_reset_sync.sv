// Reset synchronizer

module egcf_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_enable,
  output logic reset
);

  logic clear_n;
  logic first_released;
  logic second_in_reset;
  logic aligned_first;
  logic aligned_second;

  // hold out of reset in scan shift
  assign clear_n = reset_n | scan_enable;

  // assert asynchronously, release on the clock
  // The kit's flop has only an inverted output: the first stage is set in reset, the second cleared.
  DFFASRHQNx1_ASAP7_75t_R first_flop (
    .CLK(clock),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(clear_n),
    .QN(first_released)
  );

  DFFASRHQNx1_ASAP7_75t_R second_flop (
    .CLK(clock),
    .D(first_released),
    .RESETN(clear_n),
    .SETN(1'b1),
    .QN(second_in_reset)
  );

  // align assertion to the clock
  // Two plain flops follow, so every synchronous user sees assertion on the same edge.
  always_ff @(posedge clock) begin
    aligned_first <= second_in_reset;
    aligned_second <= aligned_first;
  end

  assign reset = aligned_second;

endmodule
