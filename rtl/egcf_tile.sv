// Cluster finder tile

module egcf_tile
  import egcf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic [WORD_BITS-1:0] row_lo_data,
  input  logic [WORD_BITS-1:0] row_mid_data,
  input  logic [WORD_BITS-1:0] row_hi_data,
  input  logic row_valid,
  input  logic [3:0] row_word,
  input  logic cfg_enable,
  input  logic [SEED_THRESHOLD_BITS-1:0] cfg_seed_threshold,
  input  logic [OBJECT_THRESHOLD_BITS-1:0] cfg_object_threshold,
  input  logic [COEFFICIENT_VECTOR_BITS-1:0] cfg_coefficient,
  output logic obj_valid,
  output logic [OBJECT_BITS-1:0] obj_data,
  output logic obj_overflow,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // seed pipeline stages
  localparam int STAGES = 6;
  localparam int EXTRACT_STAGE = 0;
  localparam int SUM_STAGE = 1;
  localparam int PRODUCT_STAGE = 4;
  localparam int COMPARE_STAGE = 5;

  logic reset;
  logic [2:0][WORD_BITS-1:0] row_data;
  logic row_valid_pin;
  logic [3:0] row_word_pin;
  logic enable;
  logic [SEED_THRESHOLD_BITS-1:0] seed_threshold;
  logic [OBJECT_THRESHOLD_BITS-1:0] object_threshold;
  logic [COEFFICIENT_VECTOR_BITS-1:0] coefficient;

  logic [2:0][3:0][WORD_BITS-1:0] front_words;
  logic [2:0][3:0][WORD_BITS-1:0] middle_words;

  logic [3:0] seed_position;
  logic [STAGES-1:0] stage_clock;
  logic [STAGES-1:0] stage_valid;
  logic [ETA_BITS-1:0] select_eta;

  logic [2:0][6:0][SUPERCELL_BITS-1:0] middle;
  logic [6:0][SUPERCELL_BITS-1:0] front;
  logic [1:0][2:0][SUPERCELL_BITS-1:0] front_side;
  logic [2:0][SUPERCELL_BITS-1:0] presampler;
  logic [2:0][2:0][SUPERCELL_BITS-1:0] hadronic;
  logic [2:0][2:0][SUPERCELL_BITS-1:0] centre;

  logic is_maximum;
  logic [VARIABLES-1:0][SUM_BITS-1:0] numerator;
  logic [VARIABLES-1:0][SUM_BITS-1:0] denominator;
  logic [VARIABLES-1:0][WORKING_POINTS-1:0] pass;

  logic [OBJECTS_PER_TILE-1:0][OBJECT_BITS-1:0] objects;
  logic overflow;
  logic crossing_done;

  // register the inputs at the pins
  always_ff @(posedge core_clk) begin
    reset <= core_rst;
    row_data <= {row_hi_data, row_mid_data, row_lo_data};
    row_valid_pin <= row_valid;
    row_word_pin <= row_word;
    enable <= cfg_enable;
    seed_threshold <= cfg_seed_threshold;
    object_threshold <= cfg_object_threshold;
    coefficient <= cfg_coefficient;
  end

  // load the window
  egcf_window window (
    .clock(core_clk),
    .scan_enable(scan_en),
    .row_valid(row_valid_pin),
    .word_bank(row_word_pin[2:0]),
    .row_data(row_data),
    .front_words(front_words),
    .middle_words(middle_words)
  );

  // sweep the seeds
  egcf_seed_control seed_control (
    .clock(core_clk),
    .reset(reset),
    .scan_enable(scan_en),
    .row_valid(row_valid_pin),
    .row_word(row_word_pin),
    .seed_position(seed_position),
    .stage_clock(stage_clock),
    .stage_valid(stage_valid),
    .select_eta(select_eta)
  );

  egcf_seed_extract seed_extract (
    .extract_clock(stage_clock[EXTRACT_STAGE]),
    .front_words(front_words),
    .middle_words(middle_words),
    .seed_position(seed_position),
    .middle(middle),
    .front(front),
    .front_side(front_side),
    .presampler(presampler),
    .hadronic(hadronic)
  );

  // test the local maximum on the 3 x 3 middle cells
  for (genvar row = 0; row < 3; row++) begin : gen_centre
    assign centre[row] = middle[row][4:2];
  end

  egcf_local_maximum local_maximum (
    .stage_clock(stage_clock[SUM_STAGE +: 3]),
    .cells(centre),
    .seed_threshold(seed_threshold),
    .is_maximum(is_maximum)
  );

  // form the window sums
  egcf_window_sums window_sums (
    .stage_clock(stage_clock[SUM_STAGE +: 3]),
    .middle(middle),
    .front(front),
    .front_side(front_side),
    .presampler(presampler),
    .hadronic(hadronic),
    .core(numerator[VARIABLE_RETA]),
    .environment(denominator[VARIABLE_RETA]),
    .cluster(numerator[VARIABLE_RHAD]),
    .hadronic_sum(denominator[VARIABLE_RHAD]),
    .width_a(numerator[VARIABLE_WIDTH]),
    .width_b(denominator[VARIABLE_WIDTH])
  );

  // test every variable at every working point
  for (genvar point = 0; point < WORKING_POINTS; point++) begin : gen_point
    for (genvar variable = 0; variable < VARIABLES; variable++) begin : gen_variable
      egcf_ratio_test ratio_test (
        .product_clock(stage_clock[PRODUCT_STAGE]),
        .compare_clock(stage_clock[COMPARE_STAGE]),
        .numerator(numerator[variable]),
        .denominator(denominator[variable]),
        .coefficient(coefficient[(VARIABLES * point + variable) * COEFFICIENT_BITS +: COEFFICIENT_BITS]),
        .pass(pass[variable][point])
      );
    end
  end

  // keep the four most energetic objects
  egcf_object_select object_select (
    .clock(core_clk),
    .reset(reset),
    .scan_enable(scan_en),
    .product_clock(stage_clock[PRODUCT_STAGE]),
    .compare_clock(stage_clock[COMPARE_STAGE]),
    .cfg_enable(enable),
    .object_threshold(object_threshold),
    .is_maximum(is_maximum),
    .cluster(numerator[VARIABLE_RHAD]),
    .select_valid(stage_valid[COMPARE_STAGE]),
    .select_eta(select_eta),
    .pass(pass),
    .objects(objects),
    .overflow(overflow),
    .crossing_done(crossing_done)
  );

  // send the slots
  egcf_object_sequencer object_sequencer (
    .clock(core_clk),
    .reset(reset),
    .crossing_done(crossing_done),
    .objects(objects),
    .overflow(overflow),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .obj_overflow(obj_overflow)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
