// Input gearbox

module egcf_input_gearbox
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic [BEAT_BITS-1:0] sc_data,
  input  logic sc_valid,
  input  logic sc_start,
  input  logic [TAG_BITS-1:0] next_tag,
  output logic beat_valid,
  output logic beat_start,
  output logic write_enable,
  output logic [SRAM_ADDRESS_BITS-1:0] write_address,
  output logic [SRAM_BITS-1:0] write_data
);

  localparam int BEAT_SUPERCELLS = 3;
  localparam int HELD_SUPERCELLS = 4;
  localparam int PHASES = 5;
  localparam int LAST_PHASE = PHASES - 1;
  localparam int LAST_WORD = WORDS_PER_CROSSING - 1;
  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [BEAT_BITS-1:0] beat_data;
  logic start_flag;
  logic in_crossing;
  logic [2:0] phase;
  logic [3:0] word_count;
  logic [TAG_BITS-1:0] label;
  logic [HELD_SUPERCELLS-1:0][SUPERCELL_BITS-1:0] held;

  logic counted;
  logic [2:0] beat_phase;
  logic [3:0] beat_word;
  logic word_done;
  logic last_beat;
  logic [BEAT_SUPERCELLS-1:0][SUPERCELL_BITS-1:0] incoming;
  logic [WORD_SUPERCELLS-1:0][SUPERCELL_BITS-1:0] packed_word;

  // register the stream at the pins
  always_ff @(posedge clock) begin
    beat_data <= sc_data;
    if (reset) begin
      beat_valid <= 1'b0;
      start_flag <= 1'b0;
    end else begin
      beat_valid <= sc_valid;
      start_flag <= sc_start;
    end
  end

  assign beat_start = beat_valid & start_flag;
  assign incoming = beat_data;

  // position of this beat in its crossing
  // Five beats carry three words: phases 1, 3 and 4 complete one each.
  assign counted = beat_valid & (start_flag | in_crossing);
  assign beat_phase = start_flag ? 3'd0 : phase;
  assign beat_word = start_flag ? 4'd0 : word_count;
  assign word_done = (beat_phase == 3'd1) | (beat_phase == 3'd3) | (beat_phase == 3'd4);
  assign last_beat = (beat_phase == 3'd1) & (beat_word == 4'(LAST_WORD));

  // track the crossing
  always_ff @(posedge clock) begin
    if (reset) begin
      in_crossing <= 1'b0;
      phase <= 3'd0;
      word_count <= 4'd0;
    end else if (counted) begin
      in_crossing <= ~last_beat;
      phase <= (beat_phase == 3'(LAST_PHASE)) ? 3'd0 : beat_phase + 3'd1;
      word_count <= word_done ? beat_word + 4'd1 : beat_word;
    end
  end

  // label the crossing at its start
  always_ff @(posedge clock) begin
    if (beat_start) begin
      label <= next_tag;
    end
  end

  // keep the supercells that wait for the next beat
  always_ff @(posedge clock) begin
    if (counted) begin
      case (beat_phase)
        3'd0: begin
          held[0] <= incoming[0];
          held[1] <= incoming[1];
          held[2] <= incoming[2];
        end
        3'd1: begin
          held[0] <= incoming[2];
        end
        3'd2: begin
          held[1] <= incoming[0];
          held[2] <= incoming[1];
          held[3] <= incoming[2];
        end
        3'd3: begin
          held[0] <= incoming[1];
          held[1] <= incoming[2];
        end
        default: begin
        end
      endcase
    end
  end

  // assemble the completed word
  assign packed_word[0] = held[0];
  assign packed_word[1] = held[1];
  assign packed_word[2] = (beat_phase == 3'd4) ? incoming[0] : held[2];
  assign packed_word[3] = (beat_phase == 3'd1) ? incoming[0] : ((beat_phase == 3'd3) ? held[3] : incoming[1]);
  assign packed_word[4] = (beat_phase == 3'd1) ? incoming[1] : ((beat_phase == 3'd3) ? incoming[0] : incoming[2]);

  // write register beside the SRAM
  always_ff @(posedge clock) begin
    write_address <= {label[SLOT_BITS-1:0], beat_word};
    write_data <= {label, packed_word};
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= counted & word_done;
    end
  end

endmodule
