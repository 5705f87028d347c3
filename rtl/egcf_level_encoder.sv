// Level encoder

module egcf_level_encoder
  import egcf_pkg::*;
(
  input  logic [WORKING_POINTS-1:0] pass,
  output logic [LEVEL_BITS-1:0] level
);

  logic passing;

  // count the passes from the loosest point up to the first failure
  always_comb begin
    passing = 1'b1;
    level = '0;
    for (int point = 0; point < WORKING_POINTS; point++) begin
      passing = passing & pass[point];
      if (passing) begin
        level = LEVEL_BITS'(point + 1);
      end
    end
  end

endmodule
