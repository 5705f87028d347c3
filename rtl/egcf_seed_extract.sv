// Seed neighbourhood extraction

module egcf_seed_extract
  import egcf_pkg::*;
(
  input  logic extract_clock,
  input  logic [2:0][3:0][WORD_BITS-1:0] front_words,
  input  logic [2:0][3:0][WORD_BITS-1:0] middle_words,
  input  logic [3:0] seed_position,
  output logic [2:0][6:0][SUPERCELL_BITS-1:0] middle,
  output logic [6:0][SUPERCELL_BITS-1:0] front,
  output logic [1:0][2:0][SUPERCELL_BITS-1:0] front_side,
  output logic [2:0][SUPERCELL_BITS-1:0] presampler,
  output logic [2:0][2:0][SUPERCELL_BITS-1:0] hadronic
);

  localparam int CELL = SUPERCELL_BITS;
  localparam int COLUMNS = 16;
  localparam int HADRONIC_LSB = 4 * CELL;

  logic [COLUMNS-1:0][4*CELL-1:0] wide_ring;
  logic [COLUMNS-1:0][2*CELL-1:0] side_ring;
  logic [3:0][3*CELL-1:0] presampler_ring;
  logic [3:0][3*CELL-1:0] hadronic_ring;
  logic [6:0][4*CELL-1:0] wide_selected;
  logic [2:0][2*CELL-1:0] side_selected;
  logic [0:0][3*CELL-1:0] presampler_selected;
  logic [2:0][3*CELL-1:0] hadronic_selected;
  logic [2:0][6:0][CELL-1:0] middle_next;
  logic [6:0][CELL-1:0] front_next;
  logic [1:0][2:0][CELL-1:0] front_side_next;
  logic [2:0][2:0][CELL-1:0] hadronic_next;

  // Column j of a layer holds cell j mod 4 of slot j / 4, and seed i sits in column c = (i + 4) mod 16.
  // Each ring starts one or three columns on, so a rotation by the seed position (i mod 16) puts
  // column c - 3 (7-wide view) or c - 1 (side rows) at output 0.
  for (genvar element = 0; element < COLUMNS; element++) begin : gen_column
    localparam int WIDE_COLUMN = (element + 1) % COLUMNS;
    localparam int SIDE_COLUMN = (element + 3) % COLUMNS;

    assign wide_ring[element] = {
      front_words[1][WIDE_COLUMN/4][CELL*(WIDE_COLUMN%4+1) +: CELL],
      middle_words[2][WIDE_COLUMN/4][CELL*(WIDE_COLUMN%4) +: CELL],
      middle_words[1][WIDE_COLUMN/4][CELL*(WIDE_COLUMN%4) +: CELL],
      middle_words[0][WIDE_COLUMN/4][CELL*(WIDE_COLUMN%4) +: CELL]
    };

    assign side_ring[element] = {
      front_words[2][SIDE_COLUMN/4][CELL*(SIDE_COLUMN%4+1) +: CELL],
      front_words[0][SIDE_COLUMN/4][CELL*(SIDE_COLUMN%4+1) +: CELL]
    };
  end

  // Seed i sits in tower i / 4 + 1. The hadronic ring puts its lower neighbour at output 0, the
  // presampler ring the tower itself.
  for (genvar slot = 0; slot < 4; slot++) begin : gen_tower
    assign presampler_ring[slot] = {
      front_words[2][(slot+1)%4][CELL-1:0],
      front_words[1][(slot+1)%4][CELL-1:0],
      front_words[0][(slot+1)%4][CELL-1:0]
    };

    assign hadronic_ring[slot] = {
      middle_words[2][slot][HADRONIC_LSB +: CELL],
      middle_words[1][slot][HADRONIC_LSB +: CELL],
      middle_words[0][slot][HADRONIC_LSB +: CELL]
    };
  end

  // select the seed's neighbourhood
  egcf_rotator #(
    .ELEMENTS(COLUMNS),
    .WIDTH(4 * CELL),
    .OUTPUTS(7)
  ) wide_rotator (
    .ring(wide_ring),
    .shift(seed_position),
    .selected(wide_selected)
  );

  egcf_rotator #(
    .ELEMENTS(COLUMNS),
    .WIDTH(2 * CELL),
    .OUTPUTS(3)
  ) side_rotator (
    .ring(side_ring),
    .shift(seed_position),
    .selected(side_selected)
  );

  egcf_rotator #(
    .ELEMENTS(4),
    .WIDTH(3 * CELL),
    .OUTPUTS(1)
  ) presampler_rotator (
    .ring(presampler_ring),
    .shift(seed_position[3:2]),
    .selected(presampler_selected)
  );

  egcf_rotator #(
    .ELEMENTS(4),
    .WIDTH(3 * CELL),
    .OUTPUTS(3)
  ) hadronic_rotator (
    .ring(hadronic_ring),
    .shift(seed_position[3:2]),
    .selected(hadronic_selected)
  );

  // unpack the selected cells
  for (genvar offset = 0; offset < 7; offset++) begin : gen_wide
    for (genvar row = 0; row < 3; row++) begin : gen_row
      assign middle_next[row][offset] = wide_selected[offset][CELL*row +: CELL];
    end
    assign front_next[offset] = wide_selected[offset][3*CELL +: CELL];
  end

  for (genvar offset = 0; offset < 3; offset++) begin : gen_narrow
    for (genvar side = 0; side < 2; side++) begin : gen_side
      assign front_side_next[side][offset] = side_selected[offset][CELL*side +: CELL];
    end
    for (genvar row = 0; row < 3; row++) begin : gen_row
      assign hadronic_next[row][offset] = hadronic_selected[offset][CELL*row +: CELL];
    end
  end

  // register the neighbourhood
  always_ff @(posedge extract_clock) begin
    middle <= middle_next;
    front <= front_next;
    front_side <= front_side_next;
    presampler <= presampler_selected[0];
    hadronic <= hadronic_next;
  end

endmodule
