// Local maximum test

module egcf_local_maximum
  import egcf_pkg::*;
(
  input  logic [2:0] stage_clock,
  input  logic [2:0][2:0][SUPERCELL_BITS-1:0] cells,
  input  logic [SEED_THRESHOLD_BITS-1:0] seed_threshold,
  output logic is_maximum
);

  logic [SUPERCELL_BITS-1:0] seed;
  logic beats_lower;
  logic holds_upper;
  logic first_maximum;
  logic second_maximum;

  // Cells are indexed [phi row][eta offset], row 0 below the seed, offset 0 at eta c - 1. The seed
  // must beat the lower-eta column and the cell below it, and at least equal the other four, so a
  // tied pair or block gives exactly one seed.
  assign seed = cells[1][1];
  assign beats_lower = (seed > cells[0][0]) & (seed > cells[1][0]) & (seed > cells[2][0]) & (seed > cells[0][1]);
  assign holds_upper = (seed >= cells[2][2]) & (seed >= cells[1][2]) & (seed >= cells[0][2]) & (seed >= cells[2][1]);

  // register the result and align it with the window sums
  always_ff @(posedge stage_clock[0]) begin
    first_maximum <= beats_lower & holds_upper & (seed >= seed_threshold);
  end

  always_ff @(posedge stage_clock[1]) begin
    second_maximum <= first_maximum;
  end

  always_ff @(posedge stage_clock[2]) begin
    is_maximum <= second_maximum;
  end

endmodule
