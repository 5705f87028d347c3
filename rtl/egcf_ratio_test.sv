// Ratio test

module egcf_ratio_test
  import egcf_pkg::*;
(
  input  logic product_clock,
  input  logic compare_clock,
  input  logic [SUM_BITS-1:0] numerator,
  input  logic [SUM_BITS-1:0] denominator,
  input  logic [COEFFICIENT_BITS-1:0] coefficient,
  output logic pass
);

  // The test numerator * 256 >= coefficient * denominator passes exactly when
  // coefficient * denominator - numerator * 256 - 1 is negative. That difference lies between
  // -2^24 and 2^28, so its sign is bit 28 of a 29-bit sum taken modulo 2^29.
  localparam int WIDTH = SUM_BITS + COEFFICIENT_BITS + 1;
  localparam int ROWS = COEFFICIENT_BITS + 1;
  localparam int NUMERATOR_SHIFT = 8;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int count = 0;
    int remaining = rows;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] partial [ROWS];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  // form one row per coefficient bit
  for (genvar bit_index = 0; bit_index < COEFFICIENT_BITS; bit_index++) begin : gen_partial
    assign partial[bit_index] = {WIDTH{coefficient[bit_index]}} & (WIDTH'(denominator) << bit_index);
  end

  // add the inverted numerator as the last row
  assign partial[COEFFICIENT_BITS] = ~(WIDTH'(numerator) << NUMERATOR_SHIFT);

  // reduce three rows to two at every level
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    logic [WIDTH-1:0] source [INPUTS];
    logic [WIDTH-1:0] row [rows_after(INPUTS)];

    for (genvar index = 0; index < INPUTS; index++) begin : gen_source
      if (level == 0) begin : gen_partial_source
        assign source[index] = partial[index];
      end else begin : gen_level_source
        assign source[index] = gen_level[level-1].row[index];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      assign row[2*group] = source[3*group] ^ source[3*group+1] ^ source[3*group+2];
      assign row[2*group+1] = ((source[3*group] & source[3*group+1]) | (source[3*group] & source[3*group+2]) | (source[3*group+1] & source[3*group+2])) << 1;
    end

    for (genvar index = 3 * GROUPS; index < INPUTS; index++) begin : gen_pass
      assign row[index-GROUPS] = source[index];
    end
  end

  // hold the product in carry-save form
  always_ff @(posedge product_clock) begin
    sum_row <= gen_level[LEVELS-1].row[0];
    carry_row <= gen_level[LEVELS-1].row[1];
  end

  // take the sign of the difference
  always_ff @(posedge compare_clock) begin
    pass <= 1'((sum_row + carry_row) >> (WIDTH - 1));
  end

endmodule
