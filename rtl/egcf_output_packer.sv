// Output packer

module egcf_output_packer
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic [TILES-1:0] obj_valid,
  input  logic [TILES-1:0][OBJECT_BITS-1:0] obj_data,
  input  logic [TILES-1:0] obj_overflow,
  input  logic frame_info_valid,
  input  logic [CROSSING_NUMBER_BITS-1:0] frame_info_number,
  input  logic [STREAMS-1:0] frame_info_alignment,
  input  logic [STREAMS-1:0] frame_info_stale,
  output logic [63:0] tob_data,
  output logic tob_valid,
  output logic tob_frame,
  output logic frame_done
);

  localparam int INFO_BITS = CROSSING_NUMBER_BITS + 2 * STREAMS;
  localparam int LAST_SLOT = OBJECTS_PER_TILE - 1;
  localparam int BODY_WORDS = FRAME_WORDS - 1;
  localparam int LAST_BODY_WORD = BODY_WORDS - 1;
  localparam int TILE_FIELD_BITS = 4;

  logic [TILES-1:0] landed_valid;
  logic [TILES-1:0][OBJECT_BITS-1:0] landed_data;
  logic [TILES-1:0] landed_overflow;
  logic objects_landed;
  logic [1:0] slot;
  logic [OBJECTS_PER_TILE-1:0] slot_load;
  logic [OBJECTS_PER_TILE-1:0] slot_clock;
  logic [OBJECTS_PER_TILE-1:0][TILES-1:0][OBJECT_BITS-1:0] buffer;

  logic [1:0][INFO_BITS-1:0] info;
  logic info_write;
  logic info_read;
  logic [CROSSING_NUMBER_BITS-1:0] head_number;
  logic [STREAMS-1:0] head_alignment;
  logic [STREAMS-1:0] head_stale;

  logic header_now;
  logic sending;
  logic [BODY_WORDS-1:0] body_select;
  logic [BODY_WORDS-1:0][63:0] body_words;
  logic [TILES-1:0][TILE_FIELD_BITS-1:0] tile_field;
  logic [63:0] header;
  logic [63:0] body;

  // land the objects from the tiles
  always_ff @(posedge clock) begin
    landed_data <= obj_data;
    landed_overflow <= obj_overflow;
    if (reset) begin
      landed_valid <= '0;
    end else begin
      landed_valid <= obj_valid;
    end
  end

  // count the four object cycles
  // Every tile sends in the same cycles, so one count paces the whole frame buffer.
  assign objects_landed = |landed_valid;

  always_ff @(posedge clock) begin
    if (reset | ~objects_landed) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // frame buffer, one clock gate per slot
  for (genvar s = 0; s < OBJECTS_PER_TILE; s++) begin : buffer_slot
    assign slot_load[s] = objects_landed & (slot == 2'(s));

    egcf_clock_gate u_gate (
      .clock(clock),
      .enable(slot_load[s]),
      .scan_enable(scan_enable),
      .gated_clock(slot_clock[s])
    );

    logic [TILES-1:0][OBJECT_BITS-1:0] objects;

    always_ff @(posedge slot_clock[s]) begin
      objects <= landed_data;
    end

    assign buffer[s] = objects;
  end

  // crossing details waiting for their frame
  always_ff @(posedge clock) begin
    if (reset) begin
      info_write <= 1'b0;
      info_read <= 1'b0;
    end else begin
      info_write <= info_write ^ frame_info_valid;
      info_read <= info_read ^ header_now;
    end
  end

  always_ff @(posedge clock) begin
    if (frame_info_valid) begin
      info[info_write] <= {frame_info_number, frame_info_alignment, frame_info_stale};
    end
  end

  assign {head_number, head_alignment, head_stale} = info[info_read];

  // header once the last slot has landed
  assign header_now = slot_load[LAST_SLOT];

  for (genvar t = 0; t < TILES; t++) begin : tile
    assign tile_field[t][3] = landed_overflow[t];
    assign tile_field[t][2:0] = 3'(buffer[0][t][OBJECT_USED_BIT]) + 3'(buffer[1][t][OBJECT_USED_BIT]) + 3'(buffer[2][t][OBJECT_USED_BIT]) + 3'(landed_data[t][OBJECT_USED_BIT]);
  end

  assign header = {head_number, head_alignment, head_stale, tile_field};

  // two slots of one tile per body word
  // A one-hot word select keeps the load on each select line small.
  for (genvar k = 0; k < BODY_WORDS; k++) begin : body_slot
    assign body_words[k] = {buffer[2*(k%2)+1][k/2], buffer[2*(k%2)][k/2]} & {64{body_select[k]}};
  end

  always_comb begin
    body = '0;
    for (int k = 0; k < BODY_WORDS; k++) begin
      body = body | body_words[k];
    end
  end

  // walk through the body words
  always_ff @(posedge clock) begin
    if (reset) begin
      body_select <= '0;
      frame_done <= 1'b0;
    end else if (header_now) begin
      body_select <= BODY_WORDS'(1);
      frame_done <= 1'b0;
    end else begin
      body_select <= body_select << 1;
      frame_done <= body_select[LAST_BODY_WORD];
    end
  end

  assign sending = |body_select;

  // output registers at the east edge
  always_ff @(posedge clock) begin
    if (reset) begin
      tob_data <= '0;
      tob_valid <= 1'b0;
      tob_frame <= 1'b0;
    end else begin
      tob_data <= header_now ? header : (sending ? body : '0);
      tob_valid <= header_now | sending;
      tob_frame <= header_now;
    end
  end

endmodule
