// Object selection

module egcf_object_select
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic product_clock,
  input  logic compare_clock,
  input  logic cfg_enable,
  input  logic [OBJECT_THRESHOLD_BITS-1:0] object_threshold,
  input  logic is_maximum,
  input  logic [SUM_BITS-1:0] cluster,
  input  logic select_valid,
  input  logic [ETA_BITS-1:0] select_eta,
  input  logic [VARIABLES-1:0][WORKING_POINTS-1:0] pass,
  output logic [OBJECTS_PER_TILE-1:0][OBJECT_BITS-1:0] objects,
  output logic overflow,
  output logic crossing_done
);

  localparam int OBJECT_SLOTS = OBJECTS_PER_TILE;
  localparam int RECORD_BITS = SUM_BITS + ETA_BITS + VARIABLES * LEVEL_BITS;
  localparam logic [ETA_BITS-1:0] LAST_SEED = ETA_BITS'(SEEDS_PER_CROSSING - 1);

  logic product_kept;
  logic [SUM_BITS-1:0] product_energy;
  logic compare_kept;
  logic [SUM_BITS-1:0] compare_energy;

  logic [VARIABLES-1:0][LEVEL_BITS-1:0] level;
  logic [RECORD_BITS-1:0] candidate;
  logic first_seed;
  logic insert;
  logic slot_clock;
  logic [OBJECT_SLOTS-1:0] held;
  logic [OBJECT_SLOTS-1:0] ahead;
  logic [OBJECT_SLOTS-1:0] opens;
  logic [OBJECT_SLOTS-1:0] incoming_used;
  logic [OBJECT_SLOTS-1:0][RECORD_BITS-1:0] incoming;

  logic [OBJECT_SLOTS-1:0] slot_used;
  logic [OBJECT_SLOTS-1:0][RECORD_BITS-1:0] slot_record;

  // qualify the candidate while its ratio tests run
  always_ff @(posedge product_clock) begin
    product_kept <= cfg_enable & is_maximum & (cluster >= object_threshold);
    product_energy <= cluster;
  end

  always_ff @(posedge compare_clock) begin
    compare_kept <= product_kept;
    compare_energy <= product_energy;
  end

  // encode the levels
  for (genvar variable = 0; variable < VARIABLES; variable++) begin : gen_level
    egcf_level_encoder encoder (
      .pass(pass[variable]),
      .level(level[variable])
    );
  end

  assign candidate = {compare_energy, select_eta, level};

  // empty the slots at the first seed of a crossing
  assign first_seed = select_valid & (select_eta == '0);
  assign insert = select_valid & compare_kept;

  // find the insertion point
  // A slot stays ahead when it holds at least the candidate's energy, so an equal energy keeps
  // the earlier, lower-eta object in front.
  for (genvar slot = 0; slot < OBJECT_SLOTS; slot++) begin : gen_slot
    assign held[slot] = slot_used[slot] & ~first_seed;
    assign ahead[slot] = held[slot] & (slot_record[slot][RECORD_BITS-1 -: SUM_BITS] >= compare_energy);
    assign opens[slot] = insert & ~ahead[slot];

    if (slot == 0) begin : gen_head
      assign incoming[slot] = candidate;
      assign incoming_used[slot] = 1'b1;
    end else begin : gen_tail
      assign incoming[slot] = ahead[slot-1] ? candidate : slot_record[slot-1];
      assign incoming_used[slot] = held[slot-1];
    end
  end

  // clock the slots only for an insertion
  egcf_clock_gate slot_gate (
    .clock(clock),
    .enable(insert),
    .scan_enable(scan_enable),
    .gated_clock(slot_clock)
  );

  // move the slots below the insertion point down by one
  always_ff @(posedge slot_clock) begin
    for (int slot = 0; slot < OBJECT_SLOTS; slot++) begin
      if (opens[slot]) begin
        slot_record[slot] <= incoming[slot];
      end
    end
  end

  // track used slots, overflow and the end of the sweep
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_used <= '0;
      overflow <= 1'b0;
      crossing_done <= 1'b0;
    end else begin
      for (int slot = 0; slot < OBJECT_SLOTS; slot++) begin
        slot_used[slot] <= opens[slot] ? incoming_used[slot] : held[slot];
      end
      overflow <= (overflow & ~first_seed) | (insert & held[OBJECT_SLOTS-1]);
      crossing_done <= select_valid & (select_eta == LAST_SEED);
    end
  end

  // format the objects
  for (genvar slot = 0; slot < OBJECT_SLOTS; slot++) begin : gen_object
    logic [SUM_BITS-1:0] energy;
    logic [ETA_BITS-1:0] eta;
    logic [VARIABLES-1:0][LEVEL_BITS-1:0] slot_levels;

    assign {energy, eta, slot_levels} = slot_record[slot];
    assign objects[slot] = slot_used[slot] ? {1'b1, eta, energy, slot_levels[VARIABLE_RETA], slot_levels[VARIABLE_RHAD], slot_levels[VARIABLE_WIDTH], 1'b0} : '0;
  end

endmodule
