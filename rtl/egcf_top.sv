// Cluster finder top level

module egcf_top
  import egcf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [STREAMS*BEAT_BITS-1:0] sc_data,
  input  logic [STREAMS-1:0] sc_valid,
  input  logic [STREAMS-1:0] sc_start,
  output logic [63:0] tob_data,
  output logic tob_valid,
  output logic tob_frame,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_din,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_dout,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_CHAINS = TILES * TILE_SCAN_CHAINS;

  logic core_reset;
  logic ring_reset;
  logic tile_reset;

  logic [STREAMS-1:0] beat_valid;
  logic [STREAMS-1:0] beat_start;
  logic [STREAMS-1:0] write_enable;
  logic [STREAMS-1:0][SRAM_ADDRESS_BITS-1:0] write_address;
  logic [STREAMS-1:0][SRAM_BITS-1:0] write_data;
  logic [STREAMS-1:0][SRAM_BITS-1:0] read_data;
  logic read_enable;
  logic [SRAM_ADDRESS_BITS-1:0] read_address;

  logic [TAG_BITS-1:0] next_tag;
  logic launch;
  logic [CROSSING_NUMBER_BITS-1:0] launch_number;
  logic [STREAMS-1:0] launch_mask;
  logic [STREAMS-1:0] launch_alignment;
  logic [STREAMS-1:0] rejected;
  logic quiet;

  logic [STREAMS-1:0][WORD_BITS-1:0] row_data;
  logic row_valid;
  logic [3:0] row_word;
  logic frame_info_valid;
  logic [CROSSING_NUMBER_BITS-1:0] frame_info_number;
  logic [STREAMS-1:0] frame_info_alignment;
  logic [STREAMS-1:0] frame_info_stale;
  logic [STREAMS-1:0] stale_event;
  logic frame_done;

  logic cfg_enable;
  logic [SEED_THRESHOLD_BITS-1:0] cfg_seed_threshold;
  logic [OBJECT_THRESHOLD_BITS-1:0] cfg_object_threshold;
  logic [COEFFICIENT_VECTOR_BITS-1:0] cfg_coefficient;

  logic [TILES-1:0] obj_valid;
  logic [TILES-1:0][OBJECT_BITS-1:0] obj_data;
  logic [TILES-1:0] obj_overflow;

  // reset synchronizers
  egcf_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .scan_enable(scan_en),
    .reset(core_reset)
  );

  egcf_reset_sync u_ring_reset_sync (
    .clock(ring_clk),
    .reset_n(ring_rst_n),
    .scan_enable(scan_en),
    .reset(ring_reset)
  );

  // register the tile reset once at the top
  always_ff @(posedge core_clk) begin
    tile_reset <= core_reset;
  end

  // gearboxes and SRAMs, one per stream
  for (genvar r = 0; r < STREAMS; r++) begin : stream
    egcf_input_gearbox u_gearbox (
      .clock(core_clk),
      .reset(core_reset),
      .sc_data(sc_data[BEAT_BITS*r +: BEAT_BITS]),
      .sc_valid(sc_valid[r]),
      .sc_start(sc_start[r]),
      .next_tag(next_tag),
      .beat_valid(beat_valid[r]),
      .beat_start(beat_start[r]),
      .write_enable(write_enable[r]),
      .write_address(write_address[r]),
      .write_data(write_data[r])
    );

    egcf_sram_64x64 u_sram (
      .clock(core_clk),
      .write_enable(write_enable[r]),
      .write_address(write_address[r]),
      .write_data(write_data[r]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[r])
    );
  end

  // crossing timer
  egcf_crossing_timer u_timer (
    .clock(core_clk),
    .reset(core_reset),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .frame_done(frame_done),
    .next_tag(next_tag),
    .launch(launch),
    .launch_number(launch_number),
    .launch_mask(launch_mask),
    .launch_alignment(launch_alignment),
    .rejected(rejected),
    .quiet(quiet)
  );

  // read sequencer and row buses
  egcf_read_sequencer u_sequencer (
    .clock(core_clk),
    .reset(core_reset),
    .launch(launch),
    .launch_number(launch_number),
    .launch_mask(launch_mask),
    .launch_alignment(launch_alignment),
    .write_enable(write_enable),
    .write_address(write_address),
    .read_data(read_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .row_data(row_data),
    .row_valid(row_valid),
    .row_word(row_word),
    .frame_info_valid(frame_info_valid),
    .frame_info_number(frame_info_number),
    .frame_info_alignment(frame_info_alignment),
    .frame_info_stale(frame_info_stale),
    .stale_event(stale_event)
  );

  // tiles: tile t owns row t+1 and takes buses t, t+1 and t+2
  for (genvar t = 0; t < TILES; t++) begin : tile
    egcf_tile u_tile (
      .core_clk(core_clk),
      .core_rst(tile_reset),
      .row_lo_data(row_data[t]),
      .row_mid_data(row_data[t+1]),
      .row_hi_data(row_data[t+2]),
      .row_valid(row_valid),
      .row_word(row_word),
      .cfg_enable(cfg_enable),
      .cfg_seed_threshold(cfg_seed_threshold),
      .cfg_object_threshold(cfg_object_threshold),
      .cfg_coefficient(cfg_coefficient),
      .obj_valid(obj_valid[t]),
      .obj_data(obj_data[t]),
      .obj_overflow(obj_overflow[t]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out(scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );
  end

  // top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

  // output packer
  egcf_output_packer u_packer (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .obj_valid(obj_valid),
    .obj_data(obj_data),
    .obj_overflow(obj_overflow),
    .frame_info_valid(frame_info_valid),
    .frame_info_number(frame_info_number),
    .frame_info_alignment(frame_info_alignment),
    .frame_info_stale(frame_info_stale),
    .tob_data(tob_data),
    .tob_valid(tob_valid),
    .tob_frame(tob_frame),
    .frame_done(frame_done)
  );

  // configuration ring
  egcf_config_ring u_config (
    .core_clock(core_clk),
    .core_reset(core_reset),
    .ring_clock(ring_clk),
    .ring_reset(ring_reset),
    .scan_enable(scan_en),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .quiet(quiet),
    .alignment_event(rejected),
    .stale_event(stale_event),
    .cfg_enable(cfg_enable),
    .cfg_seed_threshold(cfg_seed_threshold),
    .cfg_object_threshold(cfg_object_threshold),
    .cfg_coefficient(cfg_coefficient)
  );

endmodule
