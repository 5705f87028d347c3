// Configuration ring

module egcf_config_ring
  import egcf_pkg::*;
(
  input  logic core_clock,
  input  logic core_reset,
  input  logic ring_clock,
  input  logic ring_reset,
  input  logic scan_enable,
  input  logic ring_din,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_dout,
  input  logic quiet,
  input  logic [STREAMS-1:0] alignment_event,
  input  logic [STREAMS-1:0] stale_event,
  output logic cfg_enable,
  output logic [SEED_THRESHOLD_BITS-1:0] cfg_seed_threshold,
  output logic [OBJECT_THRESHOLD_BITS-1:0] cfg_object_threshold,
  output logic [COEFFICIENT_VECTOR_BITS-1:0] cfg_coefficient
);

  localparam int CONFIG_BITS = RING_BITS - STATUS_BITS;
  localparam int KEPT_STATUS_BITS = 2 * STREAMS + 1;
  localparam int CONFIRM_CYCLES = 3;

  // ring side
  logic [RING_BITS-1:0] ring;
  logic [1:0] outcome;
  logic [RING_BITS-1:2] ring_upper;
  logic request;
  logic request_capture;
  logic capture_loaded;
  logic acknowledge_seen;
  logic core_reset_seen;
  logic busy;
  logic open_update;
  logic open_capture;
  logic shift_now;
  logic complete;
  logic abandon;
  logic load_now;
  logic upper_enable;
  logic upper_clock;
  logic [1:0] refused_outcome;
  logic [STATUS_BITS-1:2] captured_status;

  // core side
  logic request_seen;
  logic acknowledge;
  logic result_done;
  logic request_stale;
  logic reset_echo;
  logic reset_unseen;
  logic confirming;
  logic [1:0] confirm_count;
  logic take;
  logic take_capture;
  logic take_update;
  logic refuse;
  logic commit;
  logic capture_closed;
  logic capture_lost;
  logic holding_enable;
  logic holding_clock;
  logic active_enable;
  logic active_clock;
  logic [CONFIG_BITS-1:0] holding_config;
  logic [KEPT_STATUS_BITS-1:0] holding_status;
  logic [CONFIG_BITS-1:0] active_config;
  logic active_enable_bit;
  logic [STREAMS-1:0] sticky_alignment;
  logic [STREAMS-1:0] sticky_stale;

  // synchronizers between the clocks
  egcf_sync_bit u_request_sync (
    .clock(core_clock),
    .data_in(request),
    .data_out(request_seen)
  );

  egcf_sync_bit u_acknowledge_sync (
    .clock(ring_clock),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  egcf_sync_bit u_core_reset_sync (
    .clock(ring_clock),
    .data_in(core_reset),
    .data_out(core_reset_seen)
  );

  egcf_sync_bit u_reset_echo_sync (
    .clock(core_clock),
    .data_in(core_reset_seen),
    .data_out(reset_echo)
  );

  // ring side: open, close and shift
  // A request stays open until the acknowledge has risen and fallen again.
  assign busy = request | acknowledge_seen;
  assign open_update = ~busy & ring_update;
  assign open_capture = ~busy & ~ring_update & ring_capture;
  assign shift_now = ~busy & ~ring_update & ~ring_capture & ring_shift;
  assign complete = request & acknowledge_seen;
  assign abandon = request & ~acknowledge_seen & core_reset_seen;
  assign load_now = complete & request_capture & result_done;
  assign refused_outcome = request_capture ? OUTCOME_CAPTURE_REFUSED : OUTCOME_UPDATE_REFUSED;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if ((open_update | open_capture) & ~core_reset_seen) begin
      request <= 1'b1;
    end else if (complete | abandon) begin
      request <= 1'b0;
    end
  end

  // The request kind has no reset, so a ring reset never changes it under a request that the core still sees.
  always_ff @(posedge ring_clock) begin
    if (open_update | open_capture) begin
      request_capture <= open_capture;
    end
  end

  // mark a capture that the ring loaded
  // The flag has no reset and holds until the next request opens, so a ring reset cannot change
  // it while the core reads it after the request has fallen.
  always_ff @(posedge ring_clock) begin
    if (open_update | open_capture) begin
      capture_loaded <= 1'b0;
    end else if (load_now & ~ring_reset) begin
      capture_loaded <= 1'b1;
    end
  end

  // outcome bits at the output end
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      outcome <= OUTCOME_NONE;
    end else if (open_update & core_reset_seen) begin
      outcome <= OUTCOME_UPDATE_REFUSED;
    end else if (open_capture & core_reset_seen) begin
      outcome <= OUTCOME_CAPTURE_REFUSED;
    end else if (complete) begin
      outcome <= result_done ? OUTCOME_DONE : refused_outcome;
    end else if (abandon) begin
      outcome <= refused_outcome;
    end else if (shift_now) begin
      outcome <= ring[2:1];
    end
  end

  // rest of the ring behind a clock gate
  assign upper_enable = ring_reset | shift_now | load_now;

  egcf_clock_gate u_ring_gate (
    .clock(ring_clock),
    .enable(upper_enable),
    .scan_enable(scan_enable),
    .gated_clock(upper_clock)
  );

  // status word of a capture, outcome bits aside
  assign captured_status[STATUS_WORKING_POINTS_LSB +: 3] = 3'(WORKING_POINTS);
  assign captured_status[STATUS_ALIGNMENT_LSB +: STREAMS] = holding_status[STREAMS-1:0];
  assign captured_status[STATUS_STALE_LSB +: STREAMS] = holding_status[2*STREAMS-1:STREAMS];
  assign captured_status[STATUS_ENABLE_BIT] = holding_status[2*STREAMS];
  assign captured_status[STATUS_BITS-1:STATUS_ENABLE_BIT+1] = '0;

  always_ff @(posedge upper_clock) begin
    if (ring_reset) begin
      ring_upper <= '0;
    end else if (load_now) begin
      ring_upper <= {holding_config, captured_status};
    end else begin
      ring_upper <= {ring_din, ring[RING_BITS-1:3]};
    end
  end

  assign ring = {ring_upper, outcome};

  assign ring_dout = ring[0];

  // core side: take a request
  assign take = request_seen & ~request_stale & ~acknowledge & ~confirming;
  assign take_capture = take & request_capture;
  assign take_update = take & ~request_capture & quiet;
  assign refuse = take & ~request_capture & ~quiet;
  assign commit = confirming & request_seen & (confirm_count == 2'(CONFIRM_CYCLES - 1));

  // wait for the ring side to see the core reset
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      reset_unseen <= 1'b1;
    end else if (reset_echo) begin
      reset_unseen <= 1'b0;
    end
  end

  // ignore a request left open across a core reset
  // The ring side closes as refused every request that is open when it sees the core reset,
  // so the core serves nothing until the ring side has seen the reset and the request has fallen.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      request_stale <= 1'b1;
    end else if (~request_seen & ~reset_unseen) begin
      request_stale <= 1'b0;
    end
  end

  // confirm an update before it is committed
  // The copy is kept only when the request is still high three cycles later, so a ring reset
  // that cleared the ring during the copy is never committed.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      confirming <= 1'b0;
      confirm_count <= '0;
    end else if (take_update) begin
      confirming <= 1'b1;
      confirm_count <= '0;
    end else if (confirming) begin
      confirming <= request_seen & ~commit;
      confirm_count <= confirm_count + 1'b1;
    end
  end

  // acknowledge and its result
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (take_capture | refuse | commit) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The result has no reset: the ring side may still be reading it while a reset drops the acknowledge.
  always_ff @(posedge core_clock) begin
    if (take_capture | commit) begin
      result_done <= 1'b1;
    end else if (refuse) begin
      result_done <= 1'b0;
    end
  end

  // holding register
  assign holding_enable = take_capture | take_update;

  egcf_clock_gate u_holding_gate (
    .clock(core_clock),
    .enable(holding_enable),
    .scan_enable(scan_enable),
    .gated_clock(holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    if (request_capture) begin
      holding_config <= active_config;
      holding_status <= {active_enable_bit, sticky_stale, sticky_alignment};
    end else begin
      holding_config <= ring[RING_BITS-1:STATUS_BITS];
    end
  end

  // find a capture that closed without its load
  assign capture_closed = acknowledge & ~request_seen & request_capture;
  assign capture_lost = capture_closed & ~capture_loaded;

  // sticky flags, cleared by a capture
  // The copy clears them, and a capture that the ring side did not load sets the copied flags
  // again from the holding register, so only a loaded capture clears a flag.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      sticky_alignment <= '0;
      sticky_stale <= '0;
    end else if (take_capture) begin
      sticky_alignment <= alignment_event;
      sticky_stale <= stale_event;
    end else if (capture_lost) begin
      sticky_alignment <= sticky_alignment | alignment_event | holding_status[STREAMS-1:0];
      sticky_stale <= sticky_stale | stale_event | holding_status[2*STREAMS-1:STREAMS];
    end else begin
      sticky_alignment <= sticky_alignment | alignment_event;
      sticky_stale <= sticky_stale | stale_event;
    end
  end

  // active configuration
  assign active_enable = core_reset | commit;

  egcf_clock_gate u_active_gate (
    .clock(core_clock),
    .enable(active_enable),
    .scan_enable(scan_enable),
    .gated_clock(active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (core_reset) begin
      active_config <= '0;
      active_enable_bit <= 1'b0;
    end else begin
      active_config <= holding_config;
      active_enable_bit <= 1'b1;
    end
  end

  // broadcast to the tiles
  assign cfg_enable = active_enable_bit;
  assign cfg_object_threshold = active_config[OBJECT_THRESHOLD_BITS-1:0];
  assign cfg_seed_threshold = active_config[RING_SEED_THRESHOLD_LSB-STATUS_BITS +: SEED_THRESHOLD_BITS];
  assign cfg_coefficient = active_config[RING_COEFFICIENT_LSB-STATUS_BITS +: COEFFICIENT_VECTOR_BITS];

endmodule
