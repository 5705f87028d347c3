// Configuration ring against its mutant

module config_ring_miter
  import egcf_pkg::*;
#(
  parameter int RING_HALF_MIN = 11,
  parameter int RING_HALF_MAX = 16,
  parameter int CORE_RESET_MIN = 16,
  parameter int RING_RESET_MIN = 4,
  parameter int QUIET_LOW_CYCLES = 4,
  parameter int QUIET_AFTER_RESET = IDLE_CYCLES_FOR_UPDATE
) (
  input logic core_clock,
  input logic ring_clock,
  input logic core_reset,
  input logic ring_reset,
  input logic ring_din,
  input logic ring_shift,
  input logic ring_capture,
  input logic ring_update,
  input logic quiet,
  input logic [STREAMS-1:0] alignment_event,
  input logic [STREAMS-1:0] stale_event
);

  // One solver step is half a core_clk period, and the flops below advance at every step.
  (* gclk *) logic step;

  logic started = 1'b0;
  logic previous_core_clock = 1'b0;
  logic previous_ring_clock = 1'b0;
  logic previous_core_reset = 1'b0;
  logic previous_ring_reset = 1'b0;
  logic previous_quiet = 1'b0;
  logic [STREAMS-1:0] previous_alignment = '0;
  logic [STREAMS-1:0] previous_stale = '0;
  logic [5:0] ring_level_steps = '0;
  logic [5:0] core_reset_edges = '0;
  logic [5:0] ring_reset_edges = '0;
  logic [5:0] quiet_low_edges = '0;
  // The start state of zeros stands for a quiet design long after its last reset.
  logic [7:0] edges_since_reset = '1;

  logic core_rise;
  logic ring_rise;
  logic ring_toggle;

  assign core_rise = core_clock & ~previous_core_clock;
  assign ring_rise = ring_clock & ~previous_ring_clock;
  assign ring_toggle = ring_clock != previous_ring_clock;

  // track the clocks and the resets
  always_ff @(posedge step) begin
    started <= 1'b1;
    previous_core_clock <= core_clock;
    previous_ring_clock <= ring_clock;
    previous_core_reset <= core_reset;
    previous_ring_reset <= ring_reset;
    previous_quiet <= quiet;
    previous_alignment <= alignment_event;
    previous_stale <= stale_event;

    if (!started || ring_toggle)
      ring_level_steps <= 6'd1;
    else if (ring_level_steps != '1)
      ring_level_steps <= ring_level_steps + 1'b1;

    if (core_rise)
      core_reset_edges <= !previous_core_reset ? '0 : core_reset_edges == '1 ? '1 : core_reset_edges + 1'b1;

    if (core_rise)
      edges_since_reset <= core_reset ? '0 : edges_since_reset == '1 ? '1 : edges_since_reset + 1'b1;

    if (core_rise)
      quiet_low_edges <= quiet ? '0 : quiet_low_edges == '1 ? '1 : quiet_low_edges + 1'b1;

    if (ring_rise)
      ring_reset_edges <= !previous_ring_reset ? '0 : ring_reset_edges == '1 ? '1 : ring_reset_edges + 1'b1;
  end

  // environment
  // core_clk toggles at every step. ring_clk holds each level for RING_HALF_MIN to RING_HALF_MAX
  // steps, and at 11 to 16 steps that is a period of 9.8 to 14.3 ns against 891 ps. The
  // synchronized resets are flops of their own domain and stay high for their minimum number of edges.
  // quiet stays low in a core reset and for the idle count after it, as the crossing timer drives it.
  always_comb begin
    if (started) begin
      assume (core_clock != previous_core_clock);

      if (ring_toggle)
        assume (ring_level_steps >= RING_HALF_MIN);
      if (ring_level_steps >= RING_HALF_MAX)
        assume (ring_toggle);

      if (!core_rise) begin
        assume (core_reset == previous_core_reset);
        assume (quiet == previous_quiet);
        assume (alignment_event == previous_alignment);
        assume (stale_event == previous_stale);
      end
      if (core_rise && previous_core_reset && !core_reset)
        assume (core_reset_edges + 1 >= CORE_RESET_MIN);
      if (core_reset || edges_since_reset < QUIET_AFTER_RESET)
        assume (!quiet);

      if (!ring_rise)
        assume (ring_reset == previous_ring_reset);
      if (ring_rise && previous_ring_reset && !ring_reset)
        assume (ring_reset_edges + 1 >= RING_RESET_MIN);
    end
  end

  // the two copies
  logic original_dout;
  logic original_enable;
  logic [SEED_THRESHOLD_BITS-1:0] original_seed_threshold;
  logic [OBJECT_THRESHOLD_BITS-1:0] original_object_threshold;
  logic [COEFFICIENT_VECTOR_BITS-1:0] original_coefficient;
  logic mutant_dout;
  logic mutant_enable;
  logic [SEED_THRESHOLD_BITS-1:0] mutant_seed_threshold;
  logic [OBJECT_THRESHOLD_BITS-1:0] mutant_object_threshold;
  logic [COEFFICIENT_VECTOR_BITS-1:0] mutant_coefficient;

  egcf_config_ring original (
    .core_clock(core_clock),
    .core_reset(core_reset),
    .ring_clock(ring_clock),
    .ring_reset(ring_reset),
    .scan_enable(1'b0),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_dout(original_dout),
    .quiet(quiet),
    .alignment_event(alignment_event),
    .stale_event(stale_event),
    .cfg_enable(original_enable),
    .cfg_seed_threshold(original_seed_threshold),
    .cfg_object_threshold(original_object_threshold),
    .cfg_coefficient(original_coefficient)
  );

  egcf_config_ring_mutant mutant (
    .core_clock(core_clock),
    .core_reset(core_reset),
    .ring_clock(ring_clock),
    .ring_reset(ring_reset),
    .scan_enable(1'b0),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_dout(mutant_dout),
    .quiet(quiet),
    .alignment_event(alignment_event),
    .stale_event(stale_event),
    .cfg_enable(mutant_enable),
    .cfg_seed_threshold(mutant_seed_threshold),
    .cfg_object_threshold(mutant_object_threshold),
    .cfg_coefficient(mutant_coefficient)
  );

  // compare the outputs
  // The active configuration is compared only once quiet has been low for QUIET_LOW_CYCLES core
  // cycles (every cycle at zero). A tile first uses it about 20 cycles after quiet falls, at the
  // first seed of a crossing.
  always_comb begin
    if (started) begin
      assert (original_dout == mutant_dout);
      if (QUIET_LOW_CYCLES == 0 || quiet_low_edges >= QUIET_LOW_CYCLES) begin
        assert (original_enable == mutant_enable);
        assert (original_seed_threshold == mutant_seed_threshold);
        assert (original_object_threshold == mutant_object_threshold);
        assert (original_coefficient == mutant_coefficient);
      end
    end
  end

endmodule
