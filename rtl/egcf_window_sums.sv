// Window sums

module egcf_window_sums
  import egcf_pkg::*;
(
  input  logic [2:0] stage_clock,
  input  logic [2:0][6:0][SUPERCELL_BITS-1:0] middle,
  input  logic [6:0][SUPERCELL_BITS-1:0] front,
  input  logic [1:0][2:0][SUPERCELL_BITS-1:0] front_side,
  input  logic [2:0][SUPERCELL_BITS-1:0] presampler,
  input  logic [2:0][2:0][SUPERCELL_BITS-1:0] hadronic,
  output logic [SUM_BITS-1:0] core,
  output logic [SUM_BITS-1:0] environment,
  output logic [SUM_BITS-1:0] cluster,
  output logic [SUM_BITS-1:0] hadronic_sum,
  output logic [SUM_BITS-1:0] width_a,
  output logic [SUM_BITS-1:0] width_b
);

  // Middle cells are indexed [phi row][eta offset + 3], row 0 below the seed. Front cells of the
  // seed row use the same offsets, the side rows' front cells offsets -1 to +1.
  localparam int CELL = SUPERCELL_BITS;
  localparam int TRIPLE = CELL + 2;
  localparam int PAIR = CELL + 1;
  localparam int SATURATED = (1 << SUM_BITS) - 1;

  // first stage
  logic [TRIPLE-1:0] low_core;
  logic [TRIPLE-1:0] centre_core;
  logic [TRIPLE-1:0] high_core;
  logic [3:0][TRIPLE-1:0] outer_column;
  logic [TRIPLE-1:0] front_centre;
  logic [TRIPLE-1:0] front_low;
  logic [TRIPLE-1:0] front_high;
  logic [3:1][PAIR-1:0] front_pair;
  logic [2:0][TRIPLE-1:0] hadronic_row;
  logic [PAIR-1:0] presampler_low;
  logic [PAIR-1:0] presampler_high;

  // second stage
  logic choose_high;
  logic [TRIPLE:0] core_low;
  logic [TRIPLE:0] core_high;
  logic [TRIPLE:0] cluster_rest_low;
  logic [TRIPLE:0] cluster_rest_high;
  logic [SUM_BITS-1:0] environment_inner;
  logic [SUM_BITS-1:0] environment_outer;
  logic [SUM_BITS:0] width_b_outer;
  logic [SUM_BITS-1:0] width_b_inner;
  logic [SUM_BITS-1:0] width_a_early;
  logic [SUM_BITS-1:0] hadronic_early;

  // third stage
  logic [SUM_BITS-1:0] cluster_low;
  logic [SUM_BITS-1:0] cluster_high;
  logic [SUM_BITS:0] environment_total;
  logic [SUM_BITS:0] width_b_total;

  // add rows of three and pairs of front cells
  always_ff @(posedge stage_clock[0]) begin
    low_core <= TRIPLE'(middle[0][2]) + TRIPLE'(middle[0][3]) + TRIPLE'(middle[0][4]);
    centre_core <= TRIPLE'(middle[1][2]) + TRIPLE'(middle[1][3]) + TRIPLE'(middle[1][4]);
    high_core <= TRIPLE'(middle[2][2]) + TRIPLE'(middle[2][3]) + TRIPLE'(middle[2][4]);
    outer_column[0] <= TRIPLE'(middle[0][0]) + TRIPLE'(middle[1][0]) + TRIPLE'(middle[2][0]);
    outer_column[1] <= TRIPLE'(middle[0][1]) + TRIPLE'(middle[1][1]) + TRIPLE'(middle[2][1]);
    outer_column[2] <= TRIPLE'(middle[0][5]) + TRIPLE'(middle[1][5]) + TRIPLE'(middle[2][5]);
    outer_column[3] <= TRIPLE'(middle[0][6]) + TRIPLE'(middle[1][6]) + TRIPLE'(middle[2][6]);
    front_centre <= TRIPLE'(front[2]) + TRIPLE'(front[3]) + TRIPLE'(front[4]);
    front_low <= TRIPLE'(front_side[0][0]) + TRIPLE'(front_side[0][1]) + TRIPLE'(front_side[0][2]);
    front_high <= TRIPLE'(front_side[1][0]) + TRIPLE'(front_side[1][1]) + TRIPLE'(front_side[1][2]);
    front_pair[1] <= PAIR'(front[2]) + PAIR'(front[4]);
    front_pair[2] <= PAIR'(front[1]) + PAIR'(front[5]);
    front_pair[3] <= PAIR'(front[0]) + PAIR'(front[6]);
    hadronic_row[0] <= TRIPLE'(hadronic[0][0]) + TRIPLE'(hadronic[0][1]) + TRIPLE'(hadronic[0][2]);
    hadronic_row[1] <= TRIPLE'(hadronic[1][0]) + TRIPLE'(hadronic[1][1]) + TRIPLE'(hadronic[1][2]);
    hadronic_row[2] <= TRIPLE'(hadronic[2][0]) + TRIPLE'(hadronic[2][1]) + TRIPLE'(hadronic[2][2]);
    presampler_low <= PAIR'(presampler[1]) + PAIR'(presampler[0]);
    presampler_high <= PAIR'(presampler[1]) + PAIR'(presampler[2]);
  end

  // choose the neighbour row and form both candidates for the core and cluster
  // The row below wins a tie.
  always_ff @(posedge stage_clock[1]) begin
    choose_high <= high_core > low_core;
    core_low <= (TRIPLE + 1)'(centre_core) + (TRIPLE + 1)'(low_core);
    core_high <= (TRIPLE + 1)'(centre_core) + (TRIPLE + 1)'(high_core);
    cluster_rest_low <= (TRIPLE + 1)'(front_centre) + (TRIPLE + 1)'(front_low) + (TRIPLE + 1)'(presampler_low);
    cluster_rest_high <= (TRIPLE + 1)'(front_centre) + (TRIPLE + 1)'(front_high) + (TRIPLE + 1)'(presampler_high);
    environment_inner <= SUM_BITS'(low_core) + SUM_BITS'(centre_core) + SUM_BITS'(high_core);
    environment_outer <= SUM_BITS'(outer_column[0]) + SUM_BITS'(outer_column[1]) + SUM_BITS'(outer_column[2]) + SUM_BITS'(outer_column[3]);
    width_a_early <= SUM_BITS'(front_pair[3]) + SUM_BITS'(front_pair[2]) + SUM_BITS'(front_centre);
    width_b_outer <= ((SUM_BITS + 1)'(front_pair[3]) << 3) + (SUM_BITS + 1)'(front_pair[3]);
    width_b_inner <= (SUM_BITS'(front_pair[2]) << 2) + SUM_BITS'(front_pair[1]);
    hadronic_early <= SUM_BITS'(hadronic_row[0]) + SUM_BITS'(hadronic_row[1]) + SUM_BITS'(hadronic_row[2]);
  end

  // finish the sums and clamp the two that can pass 16 bits
  // Both cluster candidates are added before the choice, to keep the row select off the adder inputs.
  assign cluster_low = SUM_BITS'(core_low) + SUM_BITS'(cluster_rest_low);
  assign cluster_high = SUM_BITS'(core_high) + SUM_BITS'(cluster_rest_high);
  assign environment_total = (SUM_BITS + 1)'(environment_inner) + (SUM_BITS + 1)'(environment_outer);
  assign width_b_total = width_b_outer + (SUM_BITS + 1)'(width_b_inner);

  always_ff @(posedge stage_clock[2]) begin
    core <= SUM_BITS'(choose_high ? core_high : core_low);
    cluster <= choose_high ? cluster_high : cluster_low;
    environment <= environment_total[SUM_BITS] ? SUM_BITS'(SATURATED) : environment_total[SUM_BITS-1:0];
    width_a <= width_a_early;
    width_b <= width_b_total[SUM_BITS] ? SUM_BITS'(SATURATED) : width_b_total[SUM_BITS-1:0];
    hadronic_sum <= hadronic_early;
  end

endmodule
