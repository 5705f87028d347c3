// Four-state reset bench

`timescale 1ps/1ps

module four_state_tb;

  import egcf_pkg::*;

  localparam int CORE_HIGH = 445;
  localparam int CORE_LOW = 446;
  localparam int RING_HALF = 5000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CROSSINGS = 10;
  localparam int DRAIN_CYCLES = 150;
  localparam int REQUEST_RING_CYCLES = 12;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [STREAMS*BEAT_BITS-1:0] sc_data = '0;
  logic [STREAMS-1:0] sc_valid = '0;
  logic [STREAMS-1:0] sc_start = '0;
  logic [63:0] tob_data;
  logic tob_valid;
  logic tob_frame;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_din = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_dout;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  egcf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sc_data(sc_data),
    .sc_valid(sc_valid),
    .sc_start(sc_start),
    .tob_data(tob_data),
    .tob_valid(tob_valid),
    .tob_frame(tob_frame),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  always begin
    #RING_HALF ring_clk = ~ring_clk;
  end

  // watch the control outputs after every core edge
  string phase = "reset";
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int unknown_data = 0;
  int frames = 0;
  int objects = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ((^{tob_valid, tob_frame, ring_dout, scan_out}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown at %0t ps (%s): tob_valid %b tob_frame %b ring_dout %b scan_out %b",
                   $time, phase, tob_valid, tob_frame, ring_dout, scan_out);
        end
      end
      if ((^tob_data) === 1'bx) begin
        unknown_data++;
      end
      if (tob_frame === 1'b1) begin
        frames++;
        for (int tile = 0; tile < TILES; tile++) begin
          objects += tob_data[4 * tile +: 3];
        end
      end
    end
  end

  // drive one crossing on every stream
  task automatic send_crossing();
    logic [63:0] random;
    for (int beat = 0; beat < CROSSING_CYCLES; beat++) begin
      @(negedge core_clk);
      if (beat < BEATS_PER_CROSSING) begin
        sc_valid = '1;
        sc_start = (beat == 0) ? '1 : '0;
        for (int stream = 0; stream < STREAMS; stream++) begin
          random = {$urandom, $urandom};
          sc_data[BEAT_BITS * stream +: BEAT_BITS] = random[BEAT_BITS-1:0];
        end
      end else begin
        sc_valid = '0;
        sc_start = '0;
        sc_data = '0;
      end
    end
  endtask

  // raise one ring request and wait for it to close
  task automatic ring_request(input bit update);
    @(negedge ring_clk);
    ring_update = update;
    ring_capture = !update;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_capture = 1'b0;
    repeat (REQUEST_RING_CYCLES) @(negedge ring_clk);
  endtask

  // shift random bits into the ring while the core runs
  bit ring_shifting = 1'b0;
  always @(negedge ring_clk) begin
    ring_shift <= ring_shifting;
    ring_din <= ring_shifting ? 1'($urandom) : 1'b0;
  end

  initial begin
    // assert both resets for their minimum length
    if ($test$plusargs("skip_reset")) begin
      $display("phase reset: skipped");
    end else begin
      $display("phase reset: core_rst_n for %0d core cycles, ring_rst_n for %0d ring cycles",
               CORE_RESET_CYCLES, RING_RESET_CYCLES);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
    end
    checking = 1'b1;

    // idle inputs
    phase = "idle";
    $display("phase idle: %0d core cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // traffic with the ring shifting
    phase = "traffic";
    $display("phase traffic: %0d crossings on every stream, ring shifting", TRAFFIC_CROSSINGS);
    ring_shifting = 1'b1;
    repeat (TRAFFIC_CROSSINGS) send_crossing();
    ring_shifting = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    // commit the shifted configuration, then traffic again
    phase = "update";
    $display("phase update: ring update and capture requests, then %0d crossings", TRAFFIC_CROSSINGS);
    ring_request(1'b1);
    ring_request(1'b0);
    $display("configuration enabled: %b, ring status outcome: %b", dut.cfg_enable, dut.u_config.ring[1:0]);
    phase = "configured traffic";
    repeat (TRAFFIC_CROSSINGS) send_crossing();
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    // verdict
    $display("checked %0d core cycles, %0d frames with %0d objects seen, %0d with an unknown control output",
             checked, frames, objects, unknown);
    if (unknown_data > 0) begin
      $display("note: tob_data unknown in %0d cycles (not a control output)", unknown_data);
    end
    if (unknown > 0) begin
      $display("FOUR-STATE FAIL: %0d cycles with X or Z on tob_valid, tob_frame, ring_dout or scan_out", unknown);
    end else if (frames == 0) begin
      $display("FOUR-STATE FAIL: no frame left the design, so traffic did not reach the outputs");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
