// Crossing timer

module egcf_crossing_timer
  import egcf_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic [STREAMS-1:0] beat_valid,
  input  logic [STREAMS-1:0] beat_start,
  input  logic frame_done,
  output logic [TAG_BITS-1:0] next_tag,
  output logic launch,
  output logic [CROSSING_NUMBER_BITS-1:0] launch_number,
  output logic [STREAMS-1:0] launch_mask,
  output logic [STREAMS-1:0] launch_alignment,
  output logic [STREAMS-1:0] rejected,
  output logic quiet
);

  localparam int LOCK_STREAMS = 6;
  localparam int TOLERANCE = 3;
  localparam int DECISION_PHASE = TOLERANCE + 1;
  localparam int LAST_PHASE = CROSSING_CYCLES - 1;
  localparam int EARLIEST_PHASE = CROSSING_CYCLES - TOLERANCE;
  localparam int PHASE_BITS = 5;
  localparam int COUNT_BITS = 4;
  localparam int FLIGHT_BITS = 3;
  localparam int IDLE_BITS = 7;

  logic [CROSSING_NUMBER_BITS-1:0] next_number;
  logic locked;
  logic leaving;
  logic [PHASE_BITS-1:0] phase;
  logic [STREAMS-1:0] history_1;
  logic [STREAMS-1:0] history_2;
  logic [STREAMS-1:0] history_3;
  logic outside_1;
  logic outside_2;
  logic outside_3;
  logic [STREAMS-1:0] oldest_rejected;
  logic [STREAMS-1:0] accepted;
  logic [STREAMS-1:0] alignment_pending;
  logic [FLIGHT_BITS-1:0] in_flight;
  logic [IDLE_BITS-1:0] idle_count;

  logic [STREAMS-1:0] window;
  logic [COUNT_BITS-1:0] window_streams;
  logic majority;
  logic group;
  logic lock_now;
  logic start_outside;
  logic group_outside;
  logic leave_now;
  logic in_tolerance;
  logic accepting;
  logic [STREAMS-1:0] accept_now;
  logic [STREAMS-1:0] reject_now;
  logic decision;
  logic launch_now;
  logic nothing_pending;
  logic unlock_now;
  logic input_idle;

  // Every step handles the starts of one pin cycle, one cycle after the pins.
  // The phase counts those pin cycles from the phase point, and a crossing is
  // decided at phase 4, once its tolerance window has closed.

  // count the streams that started in the last four cycles
  // A group is at least 6 streams whose starts fall in four cycles, found when the oldest of
  // them leaves the window, as the lock rule finds it. The group takes its four cycles: the
  // history is then emptied, so that the next group starts after them.
  assign window = beat_start | history_1 | history_2 | history_3;

  always_comb begin
    window_streams = '0;
    for (int r = 0; r < STREAMS; r++) begin
      window_streams = window_streams + COUNT_BITS'(window[r]);
    end
  end

  assign majority = (window_streams >= COUNT_BITS'(LOCK_STREAMS));
  assign group = (|history_3) & majority;

  // lock on a group
  assign lock_now = ~locked & group;

  // leave the phase when a group of a locked timer holds a start outside the tolerance
  // Such a group would lock at another phase point, and its streams outside the tolerance would
  // be rejected for as long as the phase stays. A group inside the tolerance loses no start.
  assign in_tolerance = (phase >= PHASE_BITS'(EARLIEST_PHASE)) | (phase <= PHASE_BITS'(TOLERANCE));
  assign start_outside = locked & ~in_tolerance & (|beat_start);
  assign group_outside = start_outside | outside_1 | outside_2 | outside_3;
  assign leave_now = locked & group & group_outside;

  // sort the starts of a locked timer
  assign accepting = locked & in_tolerance & ~leaving;
  assign accept_now = accepting ? beat_start : '0;
  assign reject_now = ((locked & ~accepting) ? beat_start : '0) | oldest_rejected;

  // launch after the window
  assign decision = locked & (phase == PHASE_BITS'(DECISION_PHASE));
  assign launch_now = decision & (|accepted);

  // unlock when nothing is in flight or pending
  assign nothing_pending = locked & (in_flight == '0) & ~(|accepted);
  assign unlock_now = nothing_pending & ~(|accept_now);

  // lock state and phase
  always_ff @(posedge clock) begin
    if (reset) begin
      locked <= 1'b0;
      phase <= '0;
    end else if (lock_now) begin
      locked <= 1'b1;
      phase <= PHASE_BITS'(DECISION_PHASE);
    end else if (unlock_now) begin
      locked <= 1'b0;
      phase <= '0;
    end else if (locked) begin
      phase <= (phase == PHASE_BITS'(LAST_PHASE)) ? '0 : phase + 1'b1;
    end
  end

  // stop accepting until the crossings in flight have left
  always_ff @(posedge clock) begin
    if (reset | unlock_now) begin
      leaving <= 1'b0;
    end else if (leave_now) begin
      leaving <= 1'b1;
    end
  end

  // keep the starts of the last three cycles that no group has taken, and whether they lay
  // outside the tolerance
  // An unlocking timer starts its count afresh.
  always_ff @(posedge clock) begin
    if (reset | group | unlock_now) begin
      history_1 <= '0;
      history_2 <= '0;
      history_3 <= '0;
      outside_1 <= 1'b0;
      outside_2 <= 1'b0;
      outside_3 <= 1'b0;
    end else begin
      history_1 <= beat_start;
      history_2 <= history_1;
      history_3 <= history_2;
      outside_1 <= start_outside;
      outside_2 <= outside_1;
      outside_3 <= outside_2;
    end
  end

  // reject a start that leaves the window without a lock
  always_ff @(posedge clock) begin
    if (reset | locked) begin
      oldest_rejected <= '0;
    end else begin
      oldest_rejected <= lock_now ? '0 : history_3;
    end
  end

  // accepted starts of the coming crossing
  always_ff @(posedge clock) begin
    if (reset) begin
      accepted <= '0;
    end else if (lock_now) begin
      accepted <= window;
    end else if (decision) begin
      accepted <= '0;
    end else begin
      accepted <= accepted | accept_now;
    end
  end

  // rejected starts, flagged in the next launch
  always_ff @(posedge clock) begin
    if (reset) begin
      alignment_pending <= '0;
      rejected <= '0;
    end else begin
      alignment_pending <= (launch_now ? '0 : alignment_pending) | reject_now;
      rejected <= reject_now;
    end
  end

  // number and launch the crossing
  always_ff @(posedge clock) begin
    if (reset) begin
      next_number <= '0;
      launch <= 1'b0;
    end else begin
      next_number <= next_number + CROSSING_NUMBER_BITS'(launch_now);
      launch <= launch_now;
    end
  end

  always_ff @(posedge clock) begin
    if (launch_now) begin
      launch_number <= next_number;
      launch_mask <= accepted;
      launch_alignment <= alignment_pending;
    end
  end

  // label for a start in this step
  assign next_tag = next_number[TAG_BITS-1:0] + TAG_BITS'(launch_now);

  // crossings between launch and the end of their frame
  always_ff @(posedge clock) begin
    if (reset) begin
      in_flight <= '0;
    end else if (launch_now & ~frame_done) begin
      in_flight <= in_flight + 1'b1;
    end else if (frame_done & ~launch_now & (in_flight != '0)) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  // cycles since the last valid beat
  assign input_idle = (idle_count == IDLE_BITS'(IDLE_CYCLES_FOR_UPDATE));

  always_ff @(posedge clock) begin
    if (reset | (|beat_valid)) begin
      idle_count <= '0;
    end else if (~input_idle) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      quiet <= 1'b0;
    end else begin
      quiet <= input_idle & (in_flight == '0);
    end
  end

endmodule
