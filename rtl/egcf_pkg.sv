// Cluster finder constants

package egcf_pkg;

  // sizing
  localparam int WORKING_POINTS = 3;
  localparam int VARIABLES = 3;
  localparam int STREAMS = 10;
  localparam int TILES = 8;

  // supercells and words
  localparam int SUPERCELL_BITS = 12;
  localparam int WORD_SUPERCELLS = 5;
  localparam int WORD_BITS = 60;
  localparam int TAG_BITS = 4;
  localparam int SRAM_BITS = 64;
  localparam int SRAM_ADDRESS_BITS = 6;
  localparam int WORDS_PER_CROSSING = 16;
  localparam int SLOTS = 4;
  localparam int BEAT_BITS = 36;
  localparam int BEATS_PER_CROSSING = 27;
  localparam int CROSSING_CYCLES = 28;
  localparam int CROSSING_NUMBER_BITS = 12;

  // seeds and sums
  localparam int SEEDS_PER_CROSSING = 24;
  localparam int ETA_BITS = 5;
  localparam int SUM_BITS = 16;
  localparam int COEFFICIENT_BITS = 12;
  localparam int LEVEL_BITS = 3;
  localparam int OBJECT_BITS = 32;
  localparam int OBJECTS_PER_TILE = 4;

  // configuration
  localparam int COEFFICIENT_VECTOR_BITS = WORKING_POINTS * VARIABLES * COEFFICIENT_BITS;
  localparam int SEED_THRESHOLD_BITS = 12;
  localparam int OBJECT_THRESHOLD_BITS = 16;
  localparam int STATUS_BITS = 32;
  localparam int RING_BITS = COEFFICIENT_VECTOR_BITS + SEED_THRESHOLD_BITS + OBJECT_THRESHOLD_BITS + STATUS_BITS;

  // ring layout
  localparam int RING_OBJECT_THRESHOLD_LSB = STATUS_BITS;
  localparam int RING_SEED_THRESHOLD_LSB = RING_OBJECT_THRESHOLD_LSB + OBJECT_THRESHOLD_BITS;
  localparam int RING_COEFFICIENT_LSB = RING_SEED_THRESHOLD_LSB + SEED_THRESHOLD_BITS;

  // status field
  localparam int STATUS_OUTCOME_LSB = 0;
  localparam int STATUS_WORKING_POINTS_LSB = 2;
  localparam int STATUS_ALIGNMENT_LSB = 5;
  localparam int STATUS_STALE_LSB = 15;
  localparam int STATUS_ENABLE_BIT = 25;

  // request outcomes
  localparam logic [1:0] OUTCOME_NONE = 2'b00;
  localparam logic [1:0] OUTCOME_DONE = 2'b01;
  localparam logic [1:0] OUTCOME_UPDATE_REFUSED = 2'b10;
  localparam logic [1:0] OUTCOME_CAPTURE_REFUSED = 2'b11;

  // variables
  localparam int VARIABLE_RETA = 0;
  localparam int VARIABLE_RHAD = 1;
  localparam int VARIABLE_WIDTH = 2;

  // object fields
  localparam int OBJECT_USED_BIT = 31;
  localparam int OBJECT_ETA_LSB = 26;
  localparam int OBJECT_ET_LSB = 10;
  localparam int OBJECT_RETA_LSB = 7;
  localparam int OBJECT_RHAD_LSB = 4;
  localparam int OBJECT_WIDTH_LSB = 1;

  // frame
  localparam int FRAME_WORDS = 17;
  localparam int HEADER_NUMBER_LSB = 52;
  localparam int HEADER_ALIGNMENT_LSB = 42;
  localparam int HEADER_STALE_LSB = 32;

  // configuration update rule
  localparam int IDLE_CYCLES_FOR_UPDATE = 100;

  // scan
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = 20;

endpackage
