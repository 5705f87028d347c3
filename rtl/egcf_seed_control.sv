// Seed sweep control

module egcf_seed_control
  import egcf_pkg::*;
#(
  localparam int STAGES = 6
) (
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic row_valid,
  input  logic [3:0] row_word,
  output logic [3:0] seed_position,
  output logic [STAGES-1:0] stage_clock,
  output logic [STAGES-1:0] stage_valid,
  output logic [ETA_BITS-1:0] select_eta
);

  // Word 0 reaches the pin register one cycle after the pins. Counting down from 7 then starts the
  // sweep 9 cycles after word 0 was at the pins, the first cycle with towers 0 to 2 in the window.
  localparam logic [2:0] START_WAIT = 3'd7;
  localparam logic [ETA_BITS-1:0] LAST_SEED = ETA_BITS'(SEEDS_PER_CROSSING - 1);

  logic crossing_start;
  logic [ETA_BITS-1:0] seed_index;
  logic [2:0] start_count;
  logic sweep_active;
  logic [STAGES-1:0] stage_enable;

  // detect word 0 of a crossing
  assign crossing_start = row_valid & (row_word == 4'd0);

  // wait for the first towers, then sweep one seed per cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      start_count <= '0;
      sweep_active <= 1'b0;
      seed_index <= '0;
    end else begin
      if (crossing_start) begin
        start_count <= START_WAIT;
      end else if (start_count != '0) begin
        start_count <= start_count - 3'd1;
      end

      if (start_count == 3'd1) begin
        sweep_active <= 1'b1;
        seed_index <= '0;
      end else if (sweep_active) begin
        if (seed_index == LAST_SEED) begin
          sweep_active <= 1'b0;
        end else begin
          seed_index <= seed_index + 1'b1;
        end
      end
    end
  end

  // mark the stages that a seed enters
  assign stage_enable = {stage_valid[STAGES-2:0], sweep_active};

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_enable;
    end
  end

  // clock each stage only when a seed enters it

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic [ETA_BITS-1:0] eta;

    egcf_clock_gate stage_gate (
      .clock(clock),
      .enable(stage_enable[stage]),
      .scan_enable(scan_enable),
      .gated_clock(stage_clock[stage])
    );

    // carry the eta index with the seed
    if (stage == 0) begin : gen_first
      always_ff @(posedge stage_clock[stage]) begin
        eta <= seed_index;
      end
    end else begin : gen_next
      always_ff @(posedge stage_clock[stage]) begin
        eta <= gen_stage[stage-1].eta;
      end
    end
  end

  assign select_eta = gen_stage[STAGES-1].eta;

  // Seeds i and i + 16 share a window position.
  assign seed_position = seed_index[3:0];

endmodule
