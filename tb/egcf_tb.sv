// Cluster finder testbench

`timescale 1ns/1ps

module egcf_tb;

  import egcf_pkg::*;
  import egcf_model::*;

  localparam int LATENCY_LIMIT = 100;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  // Both reset synchronizers assert two edges after the pin and release four edges after it, so outputs are
  // judged from the sixth cycle of a reset, and no access is made in the eight cycles after a release but the first.
  localparam int CORE_RESET_GRACE = 6;
  localparam int RING_RESET_GRACE = 4;
  localparam int RELEASE_WINDOW = 8;
  localparam int REQUEST_CYCLES = 10;
  localparam int IDLE_SAFE = 110;
  localparam int IDLE_SHORT = 90;
  localparam int RELEASE_SETTLE = 150;
  localparam int MAX_ERRORS = 20;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.217;

  localparam int RING_IDLE = 0;
  localparam int RING_SHIFT_ZERO = 1;
  localparam int RING_SHIFT_ONE = 2;
  localparam int RING_UPDATE = 3;
  localparam int RING_CAPTURE = 4;
  localparam int RING_WATCH_UPDATE = 5;
  localparam int RING_WATCH_CAPTURE = 6;
  localparam int RING_MARK = 7;
  localparam int RING_EPISODE = 8;
  localparam int WATCH_SHIFTS = 12;
  localparam int WATCH_CANDIDATES = 4;
  localparam int REQUEST_LEAD_LOW = -16;
  localparam int REQUEST_LEAD_HIGH = 12;

  // Swept requests: reset kinds, how the core side may answer, and the candidates for what the ring did
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;
  localparam int CLASS_SERVED = 0;
  localparam int CLASS_ACROSS = 1;
  localparam int CLASS_IN_RESET = 2;
  localparam int CLASS_EITHER = 3;
  localparam int ANSWER_REFUSED = 0;
  localparam int ANSWER_DONE = 1;
  localparam int ANSWER_DONE_BEFORE = 2;
  localparam int CLOSINGS = (REQUEST_CYCLES * (REQUEST_CYCLES + 1)) / 2;
  localparam int CANDIDATES = 3 * CLOSINGS;
  localparam int ACK_EDGES = 3;
  localparam int SEEN_EDGES = 3;
  localparam int SWEEP_SHIFTS = 12;
  localparam int RING_LOG = 64;

  localparam int SILENT = -99;
  localparam int PRODUCT_BLOCKS = COEFFICIENT_BITS + WORKING_POINTS;
  localparam int STALE_LEADS = 7;

  // Relock runs: aligned crossings before the move, crossings in all, and the most cycles from a majority's
  // first start at its new phase to its phase point
  localparam int RELOCK_ALIGNED = 4;
  localparam int RELOCK_CROSSINGS = 64;
  localparam int RELOCK_LIMIT = 84;

  // Ring reset against a capture: the restarted and the lone stream, and the kinds of case
  localparam int RESTART_STREAM = 5;
  localparam int LONE_STREAM = 2;
  localparam int FIRST_RING_ACCESS = 4;
  localparam int CASE_CUT = 0;
  localparam int CASE_CONTROL = 1;
  localparam int CASE_CUT_READ = 2;
  localparam int CASE_COPY_TO_LOAD = 3;
  localparam int CASE_CUT_AFTER_COPY = 4;
  localparam int CASE_LOADED = 5;

  localparam int EXPECT_DONE = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_AUTO = 3;

  // Pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [STREAMS*BEAT_BITS-1:0] sc_data = '0;
  logic [STREAMS-1:0] sc_valid = '0;
  logic [STREAMS-1:0] sc_start = '0;
  logic [63:0] tob_data;
  logic tob_valid;
  logic tob_frame;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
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

  // One stream's scheduled crossing
  class stream_burst;
    int start;
    bit [SUPERCELL_BITS-1:0] cells [80];
    int last_beat;
    int gap_beat;
    int gap_cycles;
    bit tail_junk;

    function new();
      start = 0;
      last_beat = BEATS_PER_CROSSING - 1;
      gap_beat = -1;
      gap_cycles = 0;
      tail_junk = 1'b0;
      foreach (cells[i])
        cells[i] = '0;
    endfunction

    function int finish();
      return start + last_beat + 1 + (gap_beat >= 0 && gap_beat <= last_beat ? gap_cycles : 0);
    endfunction
  endclass

  // Bursts waiting to be sent on one stream
  class burst_queue;
    stream_burst items [$];

    // Reach the queue only through these methods: queue operations on an array element's member
    // lose entries in Verilator 5.046.
    function void add(stream_burst burst);
      items.push_back(burst);
    endfunction

    function stream_burst take();
      return items.pop_front();
    endfunction

    function int count();
      return items.size();
    endfunction

    function int first_start();
      if (items.size() == 0)
        return -1;
      return items[0].start;
    endfunction

    function int last_start();
      if (items.size() == 0)
        return -1;
      return items[items.size() - 1].start;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // Ratio cases of one variable: numerator, denominator, the front cells' share of the cluster ET, and
  // the level the case must give (twice the level when below the boundary, twice the level plus one when
  // at least that level)
  class ratio_cases;
    int numerators [$];
    int denominators [$];
    int inners [$];
    int codes [$];

    function void add(int numerator, int denominator, int inner, int code);
      numerators.push_back(numerator);
      denominators.push_back(denominator);
      inners.push_back(inner);
      codes.push_back(code);
    endfunction

    function void remove(int index);
      numerators.delete(index);
      denominators.delete(index);
      inners.delete(index);
      codes.delete(index);
    endfunction

    function int code(int index);
      return codes[index];
    endfunction

    function int count();
      return numerators.size();
    endfunction
  endclass

  // One stream's crossing as it arrived at the pins
  class stream_record;
    int start;
    int beats;
    bit [SUPERCELL_BITS-1:0] cells [80];
    bit [WORDS_PER_CROSSING-1:0] complete;
    int finished [WORDS_PER_CROSSING];

    function new(int cycle);
      start = cycle;
      beats = 0;
      complete = '0;
      foreach (cells[i])
        cells[i] = '0;
      foreach (finished[i])
        finished[i] = 0;
    endfunction
  endclass

  // A launched crossing waiting for its frame
  class expected_crossing;
    int number;
    int phase;
    bit [STREAMS-1:0] mask;
    bit [STREAMS-1:0] alignment;
    stream_record rows [STREAMS];
    config_t setting;
    bit judged;
  endclass

  // Explicit check on one frame, beside the model comparison
  class frame_probe;
    int phase;
    int tile_low;
    int tile_high;
    int eta_low;
    int eta_high;
    int count;
    int energy;
    string name;
  endclass

  // Test steps

  localparam int STEP_CORE_WAIT = 0;
  localparam int STEP_RING_WAIT = 1;
  localparam int STEP_DELAY = 2;
  localparam int STEP_CORE_PIN = 3;
  localparam int STEP_RING_PIN = 4;
  localparam int STEP_UNTIL_CYCLE = 5;
  localparam int STEP_UNTIL_QUIET = 6;
  localparam int STEP_UNTIL_RING_LOW = 7;
  localparam int STEP_UNTIL_RING_DRIVEN = 8;
  localparam int STEP_UNTIL_SAMPLED = 9;
  localparam int STEP_RING_LOAD = 10;
  localparam int STEP_RING_LOAD_ACTIVE = 11;
  localparam int STEP_RING_PEEK = 12;
  localparam int STEP_RING_PUSH = 13;
  localparam int STEP_RING_REQUEST = 14;
  localparam int STEP_RING_DRAIN = 15;
  localparam int STEP_EXPECT = 16;
  localparam int STEP_OVERRIDE = 17;
  localparam int STEP_RESOLVE = 18;
  localparam int STEP_CALL = 19;
  localparam int STEP_RING_PREPARE = 20;
  localparam int STEP_AT = 21;
  localparam int STEP_RING_EPISODE = 22;
  localparam int STEP_CHECK_STATUS = 23;

  localparam int CALL_JUNK = 0;
  localparam int CALL_CHECKING = 1;
  localparam int CALL_MEASURE = 2;
  localparam int CALL_STOP_TRAFFIC = 3;
  localparam int CALL_CLEAR_RING = 4;
  localparam int CALL_FIRST_CYCLE_TRAFFIC = 5;
  localparam int CALL_RELEASE_AT = 6;
  localparam int CALL_WORKLOAD_END = 7;
  localparam int CALL_RING_PERIOD = 8;
  localparam int CALL_WATCH_REPORT = 9;
  localparam int CALL_SWEEP_REPORT = 10;
  localparam int CALL_RELOCK_REPORT = 11;
  localparam int CALL_LONE_START = 12;
  localparam int CALL_DOUBT = 13;
  localparam int CALL_SETTLE_DOUBT = 14;
  localparam int CALL_CHECK_ONCE = 15;
  localparam int CALL_CHECK_CLEARED = 16;

  // One timed step of a test; the tests only fill the queue, so every wait has one call site
  class bench_step;
    int kind;
    int count;
    int argument;
    real delay;
    int ahead;
    bit hold;
    bit [RING_BITS-1:0] image;
    config_t first;
    config_t second;
    string name;
  endclass

  // One item of the swept request plan
  localparam int PLAN_PERIOD = 0;
  localparam int PLAN_REQUEST = 1;
  localparam int PLAN_REPORT = 2;

  class sweep_item;
    int action;
    real period;
    int reset;
    int offset;
    int kind;
  endclass

  // Bench state, stimulus, reference model use and checks
  class bench;

    // Run state
    string test_name;
    int seed;
    real core_period;
    int errors = 0;
    int error_limit = MAX_ERRORS;
    bit checking = 1'b1;
    int junk_level = 0;

    // Core side state
    int core_cycle = 0;
    int core_low_edges = 0;
    int core_assert_cycle = -1000;
    int core_release_cycle = -1000;
    int last_valid_cycle = 0;
    crossing_timer timer;
    cluster_finder finder;
    stream_record current [STREAMS];
    expected_crossing pending [$];
    config_t active;
    bit [STREAMS-1:0] sticky_alignment = '0;
    bit [STREAMS-1:0] sticky_stale = '0;

    // Stimulus state
    burst_queue schedule [STREAMS];
    stream_burst playing [STREAMS];
    int playing_beat [STREAMS];
    int playing_gap [STREAMS];
    bit tail_pending [STREAMS];
    crossing_t scratch;

    // Frame receiver state
    int frame_word = -1;
    bit frame_unexpected = 1'b0;
    frame_t frame_expected;
    bit [63:0] frame_seen [FRAME_WORDS];
    expected_crossing frame_crossing;
    int last_frame_start = -1;
    int frames_checked = 0;
    int frames_cut = 0;
    int latency_reference = -1;
    int latency_low = 1 << 30;
    int latency_high = -1;
    bit measure_interval = 1'b0;
    int interval_high = 0;
    int interval_low = 1 << 30;
    frame_probe probes [$];
    int objects_seen = 0;
    int overflows_seen = 0;
    int aligned_flags_seen = 0;
    int stale_flags_seen = 0;
    int levels_seen [VARIABLES][WORKING_POINTS + 1];
    bit [STREAMS-1:0] clean_streams = '0;

    // Ring side state
    int ring_cycle = 0;
    int ring_low_edges = 0;
    int ring_release_edge = -1000;
    int ring_driven = RING_IDLE;
    int ring_actions [$];
    bit [RING_BITS-1:0] shadow = '0;
    bit [RING_BITS-1:0] shadow_known = '1;
    int request_wait = 0;
    int request_kind = RING_IDLE;
    int request_expect = EXPECT_DONE;
    int request_override = EXPECT_AUTO;
    bit [RING_BITS-1:0] capture_image = '0;
    bit ring_collect = 1'b0;
    bit collected [$];
    int requests_done = 0;
    int requests_refused = 0;
    int ring_release_quiet = RELEASE_WINDOW;
    bit [STREAMS-1:0] doubtful_alignment = '0;
    bit delivered_first = 1'b0;
    int deliveries [2] = '{0, 0};

    // Frames as they leave, apart from the model's queue
    bit [63:0] raw_words [FRAME_WORDS];
    int raw_word = -1;

    // Relock watch of one run of crossings; cycles count from the old phase point of crossing 0
    bit relock_active = 1'b0;
    string relock_name = "";
    int relock_base = 0;
    int relock_shift = 0;
    int relock_sent = 0;
    int relock_moved = 0;
    bit relock_moves = 1'b0;
    int relock_first_moved = 0;
    int relock_deadline = 0;
    int relock_number = -1;
    int relock_frames = 0;
    int relock_first_new = -1;
    int relock_decision = 0;
    bit [STREAMS-1:0] relock_leftover = '0;
    int relock_faults = 0;
    crossing_t relock_data [RELOCK_CROSSINGS];
    int relock_starts [RELOCK_CROSSINGS][STREAMS];
    int relock_seen [2][RELOCK_CROSSINGS];

    // Watched request state
    real ring_period = RING_PERIOD;
    bit watch_active = 1'b0;
    bit watch_opened = 1'b0;
    bit watch_closed = 1'b0;
    int watch_kind = RING_IDLE;
    bit watch_before = 1'b0;
    bit watch_din = 1'b0;
    int watch_open_edge = 0;
    int watch_close_edge = 0;
    int watch_after = 0;
    bit [RING_BITS-1:0] watch_candidate [WATCH_CANDIDATES];
    bit watch_valid [WATCH_CANDIDATES];
    bit [RING_BITS-1:0] watch_done_image = '0;
    int watch_trials = 0;
    int watch_done = 0;
    int watch_refused = 0;
    int watch_unseen = 0;
    int watch_earliest = 1 << 30;
    int watch_latest = -1;
    bit swept = 1'b0;

    // Reset times for the swept requests
    real ring_times [RING_LOG];
    real core_clear_time = -1.0e9;
    real core_leave_time = -1.0e9;
    real core_release_time = -1.0e9;
    real earlier_release_time = -1.0e9;

    // Swept request state
    int release_stride = 4;
    bit episode_active = 1'b0;
    int episode_kind = RING_IDLE;
    int episode_reset = RESET_CORE;
    int episode_ahead = 0;
    bit episode_hold = 1'b0;
    int episode_start = 0;
    int episode_request = 0;
    real episode_request_time = 0.0;
    bit episode_shift = 1'b0;
    bit episode_din = 1'b0;
    bit episode_ignored = 1'b0;
    bit episode_cleared = 1'b0;
    int episode_traffic_idle = 0;
    bit episode_core_busy = 1'b0;
    string episode_seen = "";
    bit [RING_BITS-1:0] episode_opened_image = '0;
    bit [RING_BITS-1:0] episode_done_image [2];
    bit [RING_BITS-1:0] candidate_image [CANDIDATES];
    bit [RING_BITS-1:0] candidate_known [CANDIDATES];
    int candidate_answer [CANDIDATES];
    int candidate_close [CANDIDATES];
    int candidate_wait [CANDIDATES];
    bit candidate_dropped [CANDIDATES];
    bit candidate_fits [CANDIDATES];

    // Swept request figures by reset kind
    int swept_requests [3];
    int swept_across [3];
    int swept_in_reset [3];
    int swept_either [3];
    int swept_either_refused [3];
    int swept_served [3];
    int swept_refused [3];
    int swept_refused_early [3];
    int swept_done [3];
    int swept_ignored [3];
    int swept_cleared [3];
    int swept_earliest [3];
    int swept_latest [3];
    int swept_total = 0;

    // Pins as sampled at the last edge, and the values to drive next
    logic core_rst_n;
    logic ring_rst_n;
    logic [STREAMS*BEAT_BITS-1:0] sc_data;
    logic [STREAMS-1:0] sc_valid;
    logic [STREAMS-1:0] sc_start;
    logic [63:0] tob_data;
    logic tob_valid;
    logic tob_frame;
    logic ring_dout;
    logic [STREAMS*BEAT_BITS-1:0] next_data;
    logic [STREAMS-1:0] next_valid;
    logic [STREAMS-1:0] next_start;
    logic next_shift;
    logic next_din;
    logic next_update;
    logic next_capture;

    // Reporting

    function void fail(string message);
      errors++;
      $display("ERROR core cycle %0d ring cycle %0d: %s", core_cycle, ring_cycle, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    // A stimulus that the specification leaves open is a fault of the bench, never of the design.
    function void bench_fault(string message);
      if (!checking)
        return;
      $display("ERROR bench stimulus at core cycle %0d: %s", core_cycle, message);
      $display("BENCH FAIL: the test %s built an ambiguous case", test_name);
      $finish;
    endfunction

    function new();
      timer = new();
      finder = new();
      foreach (levels_seen[v, n])
        levels_seen[v][n] = 0;
      active = '0;
      foreach (current[r]) begin
        schedule[r] = new();
        current[r] = null;
        playing[r] = null;
        playing_beat[r] = 0;
        playing_gap[r] = 0;
        tail_pending[r] = 1'b0;
      end
      next_data = '0;
      next_valid = '0;
      next_start = '0;
      next_shift = 1'b0;
      next_din = 1'b0;
      next_update = 1'b0;
      next_capture = 1'b0;
      for (int kind = 0; kind < 3; kind++)
        clear_sweep_figures(kind);
    endfunction

    // Stimulus

    function void add_burst(int stream, int start, int last_beat = BEATS_PER_CROSSING - 1,
                            int gap_beat = -1, int gap_cycles = 0);
      stream_burst burst;
      int sent;
      int word;

      if (start <= core_cycle)
        bench_fault($sformatf("stream %0d burst at %0d is in the past", stream, start));
      if (schedule[stream].count() > 0)
        if (schedule[stream].last_start() >= start)
          bench_fault($sformatf("stream %0d bursts out of order at %0d", stream, start));
      if (schedule[stream].count() == 0 && playing[stream] != null)
        if (playing[stream].finish() > start)
          bench_fault($sformatf("stream %0d burst at %0d cuts one that has begun", stream, start));

      burst = new();
      burst.start = start;
      burst.last_beat = last_beat;
      burst.gap_beat = gap_beat;
      burst.gap_cycles = gap_cycles;
      burst.tail_junk = junk_level > 0 && ($urandom % 4 == 0);
      for (int i = 0; i < 80; i++)
        burst.cells[i] = scratch[stream][i];

      // clear a word that a short burst leaves half sent
      sent = 3 * (last_beat + 1);
      word = sent / WORD_SUPERCELLS;
      if (sent < 80 && sent % WORD_SUPERCELLS != 0)
        for (int i = WORD_SUPERCELLS * word; i < sent; i++)
          burst.cells[i] = '0;

      schedule[stream].add(burst);
    endfunction

    // Clear the word that the next start of the stream cuts in half
    function void trim_burst(int stream);
      stream_burst burst;
      int limit;
      int delivered;
      int elapsed;
      int sent;
      int word;

      burst = playing[stream];
      if (schedule[stream].count() == 0)
        return;
      limit = schedule[stream].first_start() - burst.start;
      delivered = 0;
      elapsed = 0;
      for (int beat = 0; beat <= burst.last_beat; beat++) begin
        if (beat == burst.gap_beat)
          elapsed += burst.gap_cycles;
        if (elapsed >= limit)
          break;
        delivered++;
        elapsed++;
      end
      sent = 3 * delivered;
      word = sent / WORD_SUPERCELLS;
      if (sent < 80 && sent % WORD_SUPERCELLS != 0)
        for (int i = WORD_SUPERCELLS * word; i < sent; i++)
          burst.cells[i] = '0;
    endfunction

    function void drive_inputs(int cycle);
      logic [STREAMS*BEAT_BITS-1:0] data;
      logic [STREAMS-1:0] valid;
      logic [STREAMS-1:0] start;
      int beat;
      bit tail;

      // fill idle lanes with junk when asked, starts there must be ignored
      data = '0;
      valid = '0;
      start = '0;
      if (junk_level > 0) begin
        for (int i = 0; i < STREAMS * BEAT_BITS; i += 32)
          data[i +: 32] = $urandom;
        start = STREAMS'($urandom);
      end
      if (junk_level > 1)
        valid = STREAMS'($urandom) & STREAMS'($urandom);

      for (int r = 0; r < STREAMS; r++) begin
        tail = tail_pending[r];
        tail_pending[r] = 1'b0;
        if (schedule[r].count() > 0) begin
          if (schedule[r].first_start() < cycle)
            bench_fault($sformatf("stream %0d burst at %0d was never started", r, schedule[r].first_start()));
          if (schedule[r].first_start() == cycle) begin
            playing[r] = schedule[r].take();
            playing_beat[r] = 0;
            playing_gap[r] = 0;
            trim_burst(r);
            tail = 1'b0;
          end
        end

        if (playing[r] != null) begin
          beat = playing_beat[r];
          valid[r] = 1'b0;
          start[r] = 1'b0;
          if (beat == playing[r].gap_beat && playing_gap[r] < playing[r].gap_cycles) begin
            playing_gap[r]++;
          end else begin
            valid[r] = 1'b1;
            start[r] = beat == 0;
            for (int j = 0; j < 3; j++)
              if (3 * beat + j < 80)
                data[BEAT_BITS * r + SUPERCELL_BITS * j +: SUPERCELL_BITS] = playing[r].cells[3 * beat + j];
            playing_beat[r]++;
            if (playing_beat[r] > playing[r].last_beat) begin
              tail_pending[r] = playing[r].tail_junk;
              playing[r] = null;
            end
          end
        end else if (tail) begin
          valid[r] = 1'b1;
          start[r] = 1'b0;
        end
      end

      next_data = data;
      next_valid = valid;
      next_start = start;
    endfunction

    function void stop_traffic();
      for (int r = 0; r < STREAMS; r++) begin
        schedule[r].clear();
        playing[r] = null;
        tail_pending[r] = 1'b0;
      end
    endfunction

    function bit traffic_done();
      for (int r = 0; r < STREAMS; r++)
        if (schedule[r].count() > 0 || playing[r] != null)
          return 1'b0;
      return 1'b1;
    endfunction

    // Crossing data

    function void set_middle(int row, int eta, int value);
      scratch[row][10 * (eta / 4) + 5 + eta % 4] = SUPERCELL_BITS'(value);
    endfunction

    function void set_front(int row, int eta, int value);
      scratch[row][10 * (eta / 4) + 1 + eta % 4] = SUPERCELL_BITS'(value);
    endfunction

    function void set_presampler(int row, int tower, int value);
      scratch[row][10 * tower] = SUPERCELL_BITS'(value);
    endfunction

    function void set_hadronic(int row, int tower, int value);
      scratch[row][10 * tower + 9] = SUPERCELL_BITS'(value);
    endfunction

    function void fill_range(int low, int high);
      for (int r = 0; r < STREAMS; r++)
        for (int i = 0; i < 80; i++)
          scratch[r][i] = SUPERCELL_BITS'($urandom_range(high, low));
    endfunction

    function int limit_cell(int value);
      return value > 4095 ? 4095 : value;
    endfunction

    // Place an electromagnetic shower around one middle cell
    function void put_cluster(int row, int eta, int peak);
      int share;
      for (int dr = -1; dr <= 1; dr++)
        for (int d = -2; d <= 2; d++) begin
          if (row + dr < 0 || row + dr >= STREAMS || eta + d < 0 || eta + d >= MIDDLE_CELLS)
            continue;
          share = (dr == 0 && d == 0) ? peak : peak / (2 + 2 * (dr * dr + d * d)) + $urandom_range(peak / 8, 0);
          if (share >= peak && !(dr == 0 && d == 0))
            share = peak - 1;
          set_middle(row + dr, eta + d, limit_cell(share));
          set_front(row + dr, eta + d, limit_cell(share / 3 + $urandom_range(peak / 16, 0)));
        end
      set_presampler(row, eta / 4, limit_cell(peak / 10 + $urandom_range(60, 0)));
      set_hadronic(row, eta / 4, limit_cell($urandom_range(peak / 6, 0)));
    endfunction

    // Fill scratch with one of the data mixes
    function void fill_mix(int kind);
      case (kind)
        0: begin
          fill_range(0, 40);
          for (int k = 0; k < 6 + $urandom_range(10, 0); k++)
            put_cluster($urandom_range(STREAMS - 1, 0), $urandom_range(MIDDLE_CELLS - 1, 0), $urandom_range(4095, 400));
        end
        1: fill_range(0, 4095);
        2: fill_range(0, 600);
        3: fill_range(3000, 4095);
        default: begin
          fill_range(0, 4095);
          for (int k = 0; k < 4; k++)
            put_cluster($urandom_range(STREAMS - 1, 0), $urandom_range(MIDDLE_CELLS - 1, 0), 4095);
        end
      endcase
    endfunction

    // Schedule one crossing of scratch, every stream at its offset
    function void add_crossing(int phase, int offsets [STREAMS]);
      for (int r = 0; r < STREAMS; r++)
        if (offsets[r] != SILENT)
          add_burst(r, phase + offsets[r]);
    endfunction

    function void on_time(output int offsets [STREAMS]);
      for (int r = 0; r < STREAMS; r++)
        offsets[r] = 0;
    endfunction

    // Configurations

    // Random coefficients, ascending over the working points unless unordered is asked for
    function config_t random_config(int object_low, int object_high, bit unordered = 1'b0);
      config_t setting;
      int limits [3][2];
      int values [WORKING_POINTS];
      int swap;

      limits = '{'{30, 210}, '{150, 700}, '{40, 160}};
      setting = '0;
      setting.enable = 1'b1;
      for (int v = 0; v < VARIABLES; v++) begin
        for (int w = 0; w < WORKING_POINTS; w++)
          values[w] = $urandom_range(limits[v][1], limits[v][0]);
        for (int i = 0; i < WORKING_POINTS && !unordered; i++)
          for (int j = 0; j + 1 < WORKING_POINTS - i; j++)
            if (values[j] > values[j + 1]) begin
              swap = values[j];
              values[j] = values[j + 1];
              values[j + 1] = swap;
            end
        for (int w = 0; w < WORKING_POINTS; w++)
          setting.coefficient[VARIABLES * COEFFICIENT_BITS * w + COEFFICIENT_BITS * v +: COEFFICIENT_BITS] = COEFFICIENT_BITS'(values[w]);
      end
      setting.seed_threshold = SEED_THRESHOLD_BITS'($urandom_range(1500, 200));
      setting.object_threshold = OBJECT_THRESHOLD_BITS'($urandom_range(object_high, object_low));
      return setting;
    endfunction

    function void set_coefficient(ref config_t setting, input int point, input int variable, input int value);
      setting.coefficient[VARIABLES * COEFFICIENT_BITS * point + COEFFICIENT_BITS * variable +: COEFFICIENT_BITS] = COEFFICIENT_BITS'(value);
    endfunction

    // Core side: inputs as the design sees them, the timer and the expected frames

    function void core_reset_seen();
      timer.clear();
      for (int r = 0; r < STREAMS; r++)
        current[r] = null;
      active = '0;
      sticky_alignment = '0;
      sticky_stale = '0;
    endfunction

    function void take_beat(int stream);
      stream_record record;
      int index;
      record = current[stream];
      for (int j = 0; j < 3; j++) begin
        index = 3 * record.beats + j;
        if (index < 80) begin
          record.cells[index] = sc_data[BEAT_BITS * stream + SUPERCELL_BITS * j +: SUPERCELL_BITS];
          if (index % WORD_SUPERCELLS == WORD_SUPERCELLS - 1) begin
            record.complete[index / WORD_SUPERCELLS] = 1'b1;
            record.finished[index / WORD_SUPERCELLS] = core_cycle;
          end
        end
      end
      record.beats++;
    endfunction

    function void observe_inputs();
      bit [STREAMS-1:0] starts;
      expected_crossing entry;

      starts = sc_start & sc_valid;
      if (sc_valid != '0)
        last_valid_cycle = core_cycle;
      if (core_low_edges > 0)
        return;
      if (core_cycle == core_release_cycle) begin
        if (starts != '0)
          $display("core cycle %0d: starts %03h in the first cycle after the core reset, to be ignored", core_cycle, starts);
        return;
      end
      if (core_cycle <= core_release_cycle + RELEASE_WINDOW) begin
        if (starts != '0)
          bench_fault("a stream starts while the core reset is being released");
        return;
      end

      // follow each stream's gearbox
      for (int r = 0; r < STREAMS; r++) begin
        if (starts[r])
          current[r] = new(core_cycle);
        if (sc_valid[r] && current[r] != null)
          if (current[r].beats < BEATS_PER_CROSSING)
            take_beat(r);
      end

      // run the timer and queue the launched crossing
      timer.step(core_cycle, starts);
      sticky_alignment |= timer.rejected_now;
      if (timer.launched) begin
        entry = new();
        entry.number = timer.launch_number;
        entry.phase = timer.launch_phase;
        entry.mask = timer.launch_mask;
        entry.alignment = timer.launch_alignment;
        entry.setting = active;
        entry.judged = checking;
        for (int r = 0; r < STREAMS; r++)
          entry.rows[r] = timer.launch_mask[r] ? current[r] : null;
        pending.push_back(entry);
      end
    endfunction

    function void expected_frame(expected_crossing entry, output frame_t frame);
      bit [WORDS_PER_CROSSING-1:0] complete [STREAMS];
      int late;

      finder.setting = entry.setting;
      for (int r = 0; r < STREAMS; r++) begin
        complete[r] = '0;
        for (int i = 0; i < 80; i++)
          finder.cells[r][i] = '0;
        if (entry.rows[r] == null)
          continue;
        for (int i = 0; i < 80; i++)
          finder.cells[r][i] = entry.rows[r].cells[i];
        complete[r] = entry.rows[r].complete;
        for (int w = 0; w < WORDS_PER_CROSSING; w++) begin
          late = entry.rows[r].finished[w] - (entry.phase + word_beat(w));
          if (entry.judged && complete[r][w] && late > PHASE_TOLERANCE)
            bench_fault($sformatf("stream %0d word %0d of crossing %0d arrives %0d cycles late", r, w, entry.number, late));
        end
      end
      finder.build_frame(CROSSING_NUMBER_BITS'(entry.number), entry.alignment, entry.mask, complete, frame);
    endfunction

    function string describe_header(bit [63:0] word);
      return $sformatf("number %0d alignment %03h stale %03h tiles %08h", word[HEADER_NUMBER_LSB +: 12],
                       word[HEADER_ALIGNMENT_LSB +: 10], word[HEADER_STALE_LSB +: 10], word[31:0]);
    endfunction

    function void check_probes(expected_crossing entry);
      bit [31:0] slot;
      int found;
      int wrong;
      for (int i = 0; i < probes.size(); i++) begin
        if (probes[i].phase != entry.phase)
          continue;
        found = 0;
        wrong = 0;
        for (int tile = probes[i].tile_low; tile <= probes[i].tile_high; tile++)
          for (int s = 0; s < OBJECTS_PER_TILE; s++) begin
            slot = frame_seen[1 + (4 * tile + s) / 2][32 * ((4 * tile + s) % 2) +: 32];
            if (slot[OBJECT_USED_BIT] && int'(slot[OBJECT_ETA_LSB +: ETA_BITS]) >= probes[i].eta_low
                && int'(slot[OBJECT_ETA_LSB +: ETA_BITS]) <= probes[i].eta_high) begin
              found++;
              if (probes[i].energy >= 0 && int'(slot[OBJECT_ET_LSB +: SUM_BITS]) != probes[i].energy)
                wrong = int'(slot[OBJECT_ET_LSB +: SUM_BITS]);
            end
          end
        if (found != probes[i].count)
          fail($sformatf("crossing %0d %s: expected %0d objects, observed %0d", entry.number, probes[i].name, probes[i].count, found));
        else if (wrong != 0)
          fail($sformatf("crossing %0d %s: expected energy %0d, observed %0d", entry.number, probes[i].name, probes[i].energy, wrong));
        probes.delete(i);
        i--;
      end

      // Streams at most three cycles off their phase lose nothing, so no read met a write on one address.
      assert ((frame_seen[0][HEADER_STALE_LSB +: STREAMS] & clean_streams & entry.mask) == '0)
      else fail($sformatf("crossing %0d: stale flags %03h on streams that were at most 3 cycles late",
                          entry.number, frame_seen[0][HEADER_STALE_LSB +: STREAMS] & clean_streams & entry.mask));
    endfunction

    function void frame_done();
      int latency;
      object_t found;
      if (!frame_crossing.judged)
        return;
      latency = core_cycle - frame_crossing.phase;
      frames_checked++;
      if (latency_reference < 0)
        latency_reference = latency;
      if (latency != latency_reference)
        fail($sformatf("crossing %0d latency %0d, earlier crossings %0d", frame_crossing.number, latency, latency_reference));
      if (latency > LATENCY_LIMIT)
        fail($sformatf("crossing %0d latency %0d is over the limit of %0d", frame_crossing.number, latency, LATENCY_LIMIT));
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
      timer.flight_cycles = latency_reference + 1;

      // count what the frame exercised
      for (int tile = 0; tile < TILES; tile++) begin
        objects_seen += int'(frame_expected[0][4 * tile +: 3]);
        overflows_seen += int'(frame_expected[0][4 * tile + 3]);
      end
      aligned_flags_seen += $countones(frame_expected[0][HEADER_ALIGNMENT_LSB +: STREAMS]);
      stale_flags_seen += $countones(frame_expected[0][HEADER_STALE_LSB +: STREAMS]);
      for (int g = 0; g < TILES * OBJECTS_PER_TILE; g++) begin
        found = frame_expected[1 + g / 2][32 * (g % 2) +: 32];
        if (found.used) begin
          levels_seen[VARIABLE_RETA][found.reta]++;
          levels_seen[VARIABLE_RHAD][found.rhad]++;
          levels_seen[VARIABLE_WIDTH][found.width]++;
        end
      end

      // The alignment flags were set as the timer rejected each start, and may have been captured since.
      if (core_low_edges == 0)
        sticky_stale |= frame_expected[0][HEADER_STALE_LSB +: STREAMS];
      check_probes(frame_crossing);
    endfunction

    function void compare_word(int word);
      frame_seen[word] = tob_data;
      if (!checking || !frame_crossing.judged || tob_data === frame_expected[word])
        return;
      if (word == 0)
        fail($sformatf("crossing %0d header: expected %s, observed %s", frame_crossing.number,
                       describe_header(frame_expected[0]), describe_header(tob_data)));
      else
        fail($sformatf("crossing %0d word %0d: expected %016h, observed %016h", frame_crossing.number, word,
                       frame_expected[word], tob_data));
    endfunction

    function void check_outputs();
      bit in_reset;
      bit grace;

      in_reset = core_low_edges > 0;
      grace = in_reset && core_cycle - core_assert_cycle < CORE_RESET_GRACE;

      // hold the output quiet through a core reset
      if (in_reset && !grace) begin
        if (tob_valid !== 1'b0 || tob_frame !== 1'b0)
          fail($sformatf("tob_valid %b tob_frame %b during core reset", tob_valid, tob_frame));
        if (frame_word >= 0)
          frames_cut++;
        frame_word = -1;
        pending.delete();
        return;
      end

      // until the reset acts, follow only a frame that is already running
      if (grace && !(tob_valid === 1'b1 && tob_frame === 1'b0 && frame_word >= 1 && !frame_unexpected)) begin
        if (frame_word >= 1)
          frames_cut++;
        frame_word = -1;
        return;
      end

      // a frame that stops early is only allowed around a core reset
      if (tob_valid !== 1'b1) begin
        if (tob_valid !== 1'b0 || tob_frame !== 1'b0 || tob_data !== '0)
          fail($sformatf("idle output not zero: valid %b frame %b data %016h", tob_valid, tob_frame, tob_data));
        if (frame_word >= 1) begin
          if (in_reset || core_cycle - core_release_cycle < CORE_RESET_GRACE)
            frames_cut++;
          else if (!frame_unexpected)
            fail($sformatf("frame of crossing %0d stops after %0d words", frame_crossing.number, frame_word));
        end
        frame_word = -1;
        if (!in_reset && pending.size() > 0) begin
          if (core_cycle > pending[0].phase + LATENCY_LIMIT - FRAME_WORDS + 1) begin
            if (checking)
              fail($sformatf("no frame for crossing %0d (phase point %0d) within the latency limit", pending[0].number, pending[0].phase));
            void'(pending.pop_front());
          end
        end
        return;
      end

      // start a frame
      if (tob_frame === 1'b1) begin
        if (frame_word >= 1 && !frame_unexpected && !in_reset)
          fail($sformatf("frame of crossing %0d stops after %0d words for a new frame", frame_crossing.number, frame_word));
        if (measure_interval && last_frame_start >= 0) begin
          if (core_cycle - last_frame_start > interval_high)
            interval_high = core_cycle - last_frame_start;
          if (core_cycle - last_frame_start < interval_low)
            interval_low = core_cycle - last_frame_start;
        end
        last_frame_start = core_cycle;
        if (pending.size() == 0) begin
          if (checking)
            fail($sformatf("unexpected frame: %s", describe_header(tob_data)));
          frame_unexpected = 1'b1;
          frame_word = 1;
          return;
        end
        frame_unexpected = 1'b0;
        frame_crossing = pending.pop_front();
        expected_frame(frame_crossing, frame_expected);
        compare_word(0);
        frame_word = 1;
        return;
      end

      // continue a frame
      if (tob_frame !== 1'b0)
        fail("tob_frame unknown");
      if (frame_word < 1) begin
        fail($sformatf("tob_valid without a frame: %016h", tob_data));
        return;
      end
      if (frame_word >= FRAME_WORDS) begin
        fail("frame longer than 17 words");
        return;
      end
      if (!frame_unexpected)
        compare_word(frame_word);
      frame_word++;
      if (frame_word == FRAME_WORDS) begin
        if (!frame_unexpected)
          frame_done();
        frame_word = -1;
      end
    endfunction

    // Frames at the pins, followed apart from the model's queue

    function void watch_frame();
      if (core_low_edges > 0 || tob_valid !== 1'b1) begin
        raw_word = -1;
        return;
      end
      if (tob_frame === 1'b1)
        raw_word = 0;
      if (raw_word < 0 || raw_word >= FRAME_WORDS)
        return;
      raw_words[raw_word] = tob_data;
      raw_word++;
      if (raw_word == FRAME_WORDS && relock_active)
        relock_frame();
    endfunction

    // Every fault counts; only the first few of a run are printed
    function void relock_fault(string message);
      relock_faults++;
      if (relock_faults <= 3)
        fail($sformatf("%s: %s", relock_name, message));
    endfunction

    // Streams with a start from low to high
    function bit [STREAMS-1:0] relock_window(int low, int high);
      bit [STREAMS-1:0] mask;
      mask = '0;
      for (int k = 0; k < relock_sent; k++)
        for (int r = 0; r < STREAMS; r++)
          if (relock_starts[k][r] != SILENT && relock_starts[k][r] >= low && relock_starts[k][r] <= high)
            mask[r] = 1'b1;
      return mask;
    endfunction

    // Judge one frame of a relock run: which phase carries it, which streams it accepts, and its words
    function void relock_frame();
      int point;
      int side;
      int crossing;
      int number;
      int low;
      int high;
      int start;
      bit [STREAMS-1:0] mask;
      bit [STREAMS-1:0] alignment;
      bit [WORDS_PER_CROSSING-1:0] complete [STREAMS];
      frame_t expected;

      number = int'(raw_words[0][HEADER_NUMBER_LSB +: CROSSING_NUMBER_BITS]);
      if (latency_reference < 0) begin
        relock_fault($sformatf("frame %0d before the latency is known", number));
        return;
      end

      // place the frame on the old phase or on the phase of the streams that moved
      point = core_cycle - latency_reference - relock_base;
      if (point >= 0 && point % CROSSING_CYCLES == 0) begin
        side = 0;
        crossing = point / CROSSING_CYCLES;
      end else if (point >= relock_shift && (point - relock_shift) % CROSSING_CYCLES == 0) begin
        side = 1;
        crossing = (point - relock_shift) / CROSSING_CYCLES;
      end else begin
        relock_fault($sformatf("frame %0d has its phase point at cycle %0d, on neither phase", number, point + relock_base));
        return;
      end
      if (crossing >= relock_sent || (side == 1 && crossing < relock_moved)) begin
        relock_fault($sformatf("frame %0d at phase point %0d belongs to no crossing sent", number, point + relock_base));
        return;
      end

      // one frame per crossing, numbered in turn
      if (relock_number >= 0 && number != (relock_number + 1) % (1 << CROSSING_NUMBER_BITS))
        relock_fault($sformatf("crossing %0d: frame number %0d after %0d", crossing, number, relock_number));
      relock_number = number;
      relock_seen[side][crossing]++;
      if (relock_seen[side][crossing] > 1)
        relock_fault($sformatf("crossing %0d: a second frame", crossing));

      // once the majority has moved the old phase launches nothing, and only the majority moves the phase
      if (side == 0 && relock_moves && crossing > relock_moved)
        relock_fault($sformatf("crossing %0d: frame at the old phase, %0d cycles after the majority moved", crossing,
                               CROSSING_CYCLES * (crossing - relock_moved)));
      if (side == 1 && !relock_moves)
        relock_fault($sformatf("crossing %0d: frame at the phase of the streams that moved", crossing));

      // A lock takes the starts from its phase point to three cycles after it, a locked phase point those within
      // three cycles either side. Every other start since the last decision is flagged, as are those rejected
      // after the last frame of the case before.
      low = point - PHASE_TOLERANCE;
      if (relock_frames == 0 || (side == 1 && relock_first_new < 0))
        low = point;
      high = point + PHASE_TOLERANCE;
      alignment = relock_frames == 0 ? relock_leftover : '0;
      mask = '0;
      for (int r = 0; r < STREAMS; r++) begin
        complete[r] = '0;
        for (int i = 0; i < 80; i++)
          finder.cells[r][i] = '0;
      end
      for (int k = 0; k < relock_sent; k++)
        for (int r = 0; r < STREAMS; r++) begin
          start = relock_starts[k][r];
          if (start == SILENT)
            continue;
          if (start >= low && start <= high) begin
            mask[r] = 1'b1;
            complete[r] = '1;
            for (int i = 0; i < 80; i++)
              finder.cells[r][i] = relock_data[k][r][i];
          end else if (start > relock_decision && start <= high)
            alignment[r] = 1'b1;
        end
      relock_decision = high;
      if (side == 1 && relock_first_new < 0)
        relock_first_new = crossing;
      relock_frames++;

      // the accepted streams are fresh, the others stale and zero
      finder.setting = active;
      finder.build_frame(CROSSING_NUMBER_BITS'(number), alignment, mask, complete, expected);
      if (raw_words[0] !== expected[0]) begin
        relock_fault($sformatf("crossing %0d header: expected %s, observed %s", crossing, describe_header(expected[0]),
                               describe_header(raw_words[0])));
        return;
      end
      for (int word = 1; word < FRAME_WORDS; word++)
        if (raw_words[word] !== expected[word]) begin
          relock_fault($sformatf("crossing %0d word %0d: expected %016h, observed %016h", crossing, word, expected[word],
                                 raw_words[word]));
          return;
        end
    endfunction

    // Sum up one relock run: every crossing at the right phase, no gap after the relock, and how soon the phase moved
    function void relock_report();
      int old_frames;
      int new_frames;
      int last_old;
      int first;
      int wait_cycles;

      old_frames = 0;
      new_frames = 0;
      last_old = -1;
      for (int k = 0; k < relock_sent; k++) begin
        old_frames += relock_seen[0][k];
        new_frames += relock_seen[1][k];
        if (relock_seen[0][k] > 0)
          last_old = k;
      end

      // the old phase launches every crossing with a start near it up to the move, the new phase every one from
      // the relock on, which comes at the bound at the latest
      first = relock_first_new >= 0 && relock_first_new < relock_deadline ? relock_first_new : relock_deadline;
      for (int k = 0; k < relock_sent; k++) begin
        if ((!relock_moves || k <= relock_moved) && relock_seen[0][k] == 0
            && relock_window(CROSSING_CYCLES * k - PHASE_TOLERANCE, CROSSING_CYCLES * k + PHASE_TOLERANCE) != '0)
          relock_fault($sformatf("crossing %0d gave no frame at the old phase", k));
        if (relock_moves && k >= first && relock_seen[1][k] == 0)
          relock_fault($sformatf("crossing %0d gave no frame at the new phase", k));
      end

      if (relock_moves && relock_first_new >= 0) begin
        wait_cycles = relock_shift + CROSSING_CYCLES * relock_first_new - relock_first_moved;
        $display("%s: %s: %0d frames at the old phase (last crossing %0d), %0d at the new phase from crossing %0d, %0d cycles after the first moved start",
                 test_name, relock_name, old_frames, last_old, new_frames, relock_first_new, wait_cycles);
        if (wait_cycles > RELOCK_LIMIT)
          relock_fault($sformatf("the new phase point came %0d cycles after the first start there, over %0d", wait_cycles,
                                 RELOCK_LIMIT));
      end else begin
        $display("%s: %s: %0d frames at the old phase (last crossing %0d), %0d at the new phase, %0d crossings sent",
                 test_name, relock_name, old_frames, last_old, new_frames, relock_sent);
        if (relock_moves)
          relock_fault("no frame at the new phase");
      end

      // starts after the last decision are flagged in the next case's first frame
      if (relock_frames > 0)
        relock_leftover = '0;
      relock_leftover |= relock_window(relock_decision + 1, 1 << 30);
      if (relock_faults > 0)
        fail($sformatf("%s: %0d faults, %0d frames seen", relock_name, relock_faults, old_frames + new_frames));
      relock_active = 1'b0;
    endfunction

    // Core clock edge: judge the outputs, follow the inputs, choose the next inputs
    function void core_edge();
      if (core_rst_n !== 1'b1) begin
        if (core_low_edges == 0) begin
          core_assert_cycle = core_cycle;
          core_reset_seen();
        end
        core_low_edges++;
        if (core_low_edges == 3)
          core_clear_time = $realtime;
      end else if (core_low_edges > 0) begin
        core_low_edges = 0;
        core_release_cycle = core_cycle;
        earlier_release_time = core_release_time;
        core_release_time = $realtime;
      end

      // note the last edge of the core logic in reset, edge 4 after the pin rises
      if (core_cycle == core_release_cycle + 3)
        core_leave_time = $realtime;
      check_outputs();
      watch_frame();
      observe_inputs();
      drive_inputs(core_cycle + 1);
      core_cycle++;
    endfunction

    // Ring side

    function int expected_outcome(int kind);
      int idle;
      int settled;
      if (request_override != EXPECT_AUTO)
        return request_override;
      if (core_low_edges > 0)
        return core_cycle - core_assert_cycle > 4 * CORE_RESET_CYCLES ? EXPECT_REFUSED : EXPECT_EITHER;
      settled = core_cycle - core_release_cycle;
      if (settled < RELEASE_SETTLE)
        return EXPECT_EITHER;
      if (kind == RING_CAPTURE)
        return EXPECT_DONE;
      idle = core_cycle - last_valid_cycle < settled ? core_cycle - last_valid_cycle : settled;
      if (idle >= IDLE_SAFE && pending.size() == 0 && frame_word < 0)
        return EXPECT_DONE;
      if (idle < IDLE_SHORT)
        return EXPECT_REFUSED;
      return EXPECT_EITHER;
    endfunction

    function void open_request(int kind);
      request_kind = kind;
      request_wait = REQUEST_CYCLES;
      request_expect = expected_outcome(kind);
      if (request_expect == EXPECT_DONE && kind == RING_UPDATE)
        active = ring_config(shadow, 1'b1);
      if (request_expect == EXPECT_DONE && kind == RING_CAPTURE)
        capture_image = ring_image(active, status_word(OUTCOME_DONE, sticky_alignment, sticky_stale, active.enable));
    endfunction

    function void close_request();
      case (request_expect)
        EXPECT_DONE: begin
          requests_done++;
          if (request_kind == RING_UPDATE) begin
            shadow[1:0] = OUTCOME_DONE;
          end else begin
            // A done capture clears the flags that it loaded into the ring, and keeps any set since its copy.
            sticky_alignment &= ~capture_image[STATUS_ALIGNMENT_LSB +: STREAMS];
            sticky_stale &= ~capture_image[STATUS_STALE_LSB +: STREAMS];
            shadow = capture_image;
            shadow_known = '1;
            shadow_known[STATUS_ALIGNMENT_LSB +: STREAMS] = ~doubtful_alignment;
          end
        end
        EXPECT_REFUSED: begin
          requests_refused++;
          shadow[1:0] = request_kind == RING_UPDATE ? OUTCOME_UPDATE_REFUSED : OUTCOME_CAPTURE_REFUSED;
        end
        default: begin
          if (request_kind == RING_UPDATE)
            shadow_known[1:0] = '0;
          else
            shadow_known = '0;
        end
      endcase
    endfunction

    // Ring clock edge: check ring_dout against the shadow, apply the sampled access, choose the next
    function void ring_edge();
      int next;

      ring_times[ring_cycle % RING_LOG] = $realtime;
      if (ring_rst_n !== 1'b1) begin
        if (ring_low_edges == 0 && !episode_active) begin
          // The ring side loads a capture at edge k + 3 and is cleared two edges after this one, so a reset first
          // seen after edge k + 1 comes after the load, and the capture has cleared the flags it loaded.
          if (request_wait > 0 && request_wait < REQUEST_CYCLES && request_kind == RING_CAPTURE
              && request_expect == EXPECT_DONE) begin
            sticky_alignment &= ~capture_image[STATUS_ALIGNMENT_LSB +: STREAMS];
            sticky_stale &= ~capture_image[STATUS_STALE_LSB +: STREAMS];
          end
          shadow = '0;
          shadow_known = '1;
          request_wait = 0;
          if (watch_active)
            bench_fault("a ring reset during a watched request");
        end
        ring_low_edges++;
        if (ring_low_edges >= RING_RESET_GRACE && ring_dout !== 1'b0)
          fail($sformatf("ring_dout %b during ring reset", ring_dout));
      end else if (ring_low_edges > 0) begin
        ring_low_edges = 0;
        ring_release_edge = ring_cycle;
      end

      // a swept request follows its own rules through both resets, and the edge that ends it drives the next access
      if (episode_active) begin
        episode_edge();
        if (episode_active) begin
          ring_cycle++;
          return;
        end
      end else if (ring_rst_n === 1'b1) begin

        // a watched request follows its own rules, and the edge that ends it drives the next access
        if (watch_active) begin
          watch_edge();
          if (watch_active) begin
            drive_watch();
            ring_cycle++;
            return;
          end
        end else begin
          // check ring_dout before this edge moves it
          if (request_wait == 0 && shadow_known[0] && ring_dout !== shadow[0])
            fail($sformatf("ring_dout %b, expected %b%s", ring_dout, shadow[0],
                           ring_collect ? $sformatf(" at ring bit %0d", collected.size()) : ""));
          if (ring_collect && (ring_driven == RING_SHIFT_ZERO || ring_driven == RING_SHIFT_ONE))
            collected.push_back(ring_dout);

          // apply the access that this edge samples
          if (ring_driven != RING_IDLE && ring_driven != RING_MARK) begin
            if (ring_cycle == ring_release_edge) begin
              $display("ring cycle %0d: access %0d in the first cycle after the ring reset, to be ignored", ring_cycle, ring_driven);
            end else if (ring_cycle <= ring_release_edge + ring_release_quiet) begin
              bench_fault("a ring access while the ring reset is being released");
            end else if (request_wait > 0) begin
              bench_fault("a ring access while a request is open");
            end else if (ring_driven == RING_SHIFT_ZERO || ring_driven == RING_SHIFT_ONE) begin
              shadow = {ring_driven == RING_SHIFT_ONE, shadow[RING_BITS-1:1]};
              shadow_known = {1'b1, shadow_known[RING_BITS-1:1]};
            end else begin
              open_request(ring_driven);
            end
          end else if (request_wait > 0) begin
            request_wait--;
            if (request_wait == 0)
              close_request();
          end
        end
      end

      // drive the next access
      next = RING_IDLE;
      if (request_wait == 0 && ring_actions.size() > 0)
        next = ring_actions.pop_front();
      ring_driven = next;
      if (next == RING_EPISODE) begin
        start_episode();
        ring_cycle++;
        return;
      end
      if (next == RING_WATCH_UPDATE || next == RING_WATCH_CAPTURE) begin
        start_watch(next);
        drive_watch();
        next_update = next == RING_WATCH_UPDATE;
        next_capture = next == RING_WATCH_CAPTURE;
        ring_cycle++;
        return;
      end
      next_shift = next == RING_SHIFT_ZERO || next == RING_SHIFT_ONE;
      next_din = next == RING_SHIFT_ONE || (next == RING_IDLE && $urandom % 2 == 1);
      next_update = next == RING_UPDATE;
      next_capture = next == RING_CAPTURE;
      ring_cycle++;
    endfunction

    // Watched requests
    // The bench shifts at every edge of a watched request. It takes the closing edge from ring_dout, which
    // shows the new outcome bit at once. After a refusal every later shift must act.

    function void start_watch(int kind);
      if (shadow_known != '1)
        bench_fault("a watched request on a ring that is not fully known");
      watch_active = 1'b1;
      watch_opened = 1'b0;
      watch_closed = 1'b0;
      watch_kind = kind;
      watch_before = shadow[0];
      watch_after = 0;
      watch_trials++;
    endfunction

    function void drive_watch();
      watch_din = $urandom % 2;
      next_shift = 1'b1;
      next_din = watch_din;
      next_update = 1'b0;
      next_capture = 1'b0;
    endfunction

    // Keep the ring bits on which every outcome that still fits agrees
    function void end_watch();
      bit first;
      watch_active = 1'b0;
      ring_driven = RING_IDLE;
      first = 1'b1;
      shadow_known = '1;
      for (int i = 0; i < WATCH_CANDIDATES; i++) begin
        if (!watch_valid[i])
          continue;
        if (first)
          shadow = watch_candidate[i];
        shadow_known &= ~(shadow ^ watch_candidate[i]);
        first = 1'b0;
      end
    endfunction

    function void watch_edge();
      int age;

      // the edge that opens the request drops its shift
      if (!watch_opened) begin
        watch_opened = 1'b1;
        watch_open_edge = ring_cycle;
        watch_done_image = ring_image(active, status_word(OUTCOME_DONE, sticky_alignment, sticky_stale, active.enable));
        return;
      end

      // find the closing edge
      age = ring_cycle - watch_open_edge;
      if (!watch_closed) begin
        if (ring_dout === watch_before) begin
          if (age < REQUEST_CYCLES)
            return;
          if (watch_kind == RING_WATCH_CAPTURE) begin
            fail($sformatf("capture opened at ring cycle %0d not closed by edge %0d", watch_open_edge,
                           watch_open_edge + REQUEST_CYCLES - 1));
            shadow_known = '0;
          end else begin
            // an update done keeps bit 0 at 1, so its closing edge is not seen
            watch_unseen++;
            shadow_known = '0;
          end
          watch_active = 1'b0;
          ring_driven = RING_IDLE;
          return;
        end
        if (ring_dout !== !watch_before) begin
          fail($sformatf("ring_dout %b while a request is open", ring_dout));
          watch_active = 1'b0;
          shadow_known = '0;
          return;
        end
        watch_closed = 1'b1;
        watch_close_edge = ring_cycle - 1;
        if (age - 1 < watch_earliest)
          watch_earliest = age - 1;
        if (age - 1 > watch_latest)
          watch_latest = age - 1;
        // A refusal closes the request at once. A done capture came with the acknowledge, whose fall
        // the ring side may still wait for over up to two more edges (candidates 1 to 3).
        watch_candidate[0] = {shadow[RING_BITS-1:2],
                              watch_kind == RING_WATCH_UPDATE ? OUTCOME_UPDATE_REFUSED : OUTCOME_CAPTURE_REFUSED};
        watch_valid[0] = 1'b1;
        for (int i = 1; i < WATCH_CANDIDATES; i++) begin
          watch_candidate[i] = watch_done_image;
          watch_valid[i] = watch_kind == RING_WATCH_CAPTURE;
        end
      end

      // every edge after the closing one shifts, but for the waits that a candidate allows
      for (int i = 0; i < WATCH_CANDIDATES; i++) begin
        if (watch_valid[i] && ring_dout !== watch_candidate[i][0])
          watch_valid[i] = 1'b0;
        if (i == 0 || watch_after >= i - 1)
          watch_candidate[i] = {watch_din, watch_candidate[i][RING_BITS-1:1]};
      end
      if (watch_valid.sum() with (int'(item)) == 0) begin
        fail($sformatf("ring_dout %b at shift %0d after the request closed at ring cycle %0d (opened at %0d) fits no outcome",
                       ring_dout, watch_after, watch_close_edge, watch_open_edge));
        watch_active = 1'b0;
        ring_driven = RING_IDLE;
        shadow_known = '0;
        return;
      end
      watch_after++;
      if (watch_after > WATCH_SHIFTS) begin
        if (watch_valid[0] && watch_valid.sum() with (int'(item)) == 1)
          watch_refused++;
        else if (!watch_valid[0])
          watch_done++;
        end_watch();
      end
    endfunction

    // Shift until ring[0] holds the bit that the request's outcome will flip, with a zero two places up,
    // once the ring has made the given number of further shifts
    function void prepare_watch(int kind, int ahead = 0);
      bit wanted;
      int shifts;
      bit [RING_BITS-1:0] image;

      wanted = kind == RING_WATCH_UPDATE || kind == RING_UPDATE;
      shifts = -1;
      if (shadow_known == '1)
        for (int j = 0; j + ahead + 2 < RING_BITS && shifts < 0; j++)
          if (shadow[j + ahead] == wanted && shadow[j + ahead + 2] == 1'b0)
            shifts = j;
      if (shifts < 0) begin
        image = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        image[ahead] = wanted;
        image[ahead + 2] = 1'b0;
        ring_push_bits(image, RING_BITS);
      end else begin
        for (int j = 0; j < shifts; j++)
          ring_actions.push_back($urandom % 2 ? RING_SHIFT_ONE : RING_SHIFT_ZERO);
      end
    endfunction

    // Swept requests
    // The bench shifts at every edge of a swept request but a held stretch, and follows every way the ring
    // may have answered: refused, done with the configuration active when the request opened, or done
    // with the one active before a core reset, closed at each edge up to k + 9 and followed by up to
    // k + 9 - close edges in which the ring waits for the acknowledge to fall. Ring resets act on all of
    // them alike. The ring_dout bits rule candidates out, and what remains must be allowed by the
    // interface for the request's place against the resets.

    function void clear_sweep_figures(int kind);
      swept_requests[kind] = 0;
      swept_across[kind] = 0;
      swept_in_reset[kind] = 0;
      swept_either[kind] = 0;
      swept_either_refused[kind] = 0;
      swept_served[kind] = 0;
      swept_refused[kind] = 0;
      swept_refused_early[kind] = 0;
      swept_done[kind] = 0;
      swept_ignored[kind] = 0;
      swept_cleared[kind] = 0;
      swept_earliest[kind] = 1 << 30;
      swept_latest[kind] = -1;
    endfunction

    function void start_episode();
      int index;
      episode_active = 1'b1;
      episode_start = ring_cycle;
      episode_request = ring_cycle + episode_ahead + 1;
      episode_request_time = $realtime + (episode_ahead + 1) * ring_period;
      episode_ignored = 1'b0;
      episode_cleared = 1'b0;
      episode_seen = "";
      episode_done_image[0] = ring_image(active, status_word(OUTCOME_DONE, sticky_alignment, sticky_stale, active.enable));
      episode_done_image[1] = episode_done_image[0];

      // list every closing edge and wait for each answer
      index = 0;
      for (int answer = 0; answer < 3; answer++)
        for (int close = 0; close < REQUEST_CYCLES; close++)
          for (int pause = 0; close + pause < REQUEST_CYCLES; pause++) begin
            candidate_image[index] = shadow;
            candidate_known[index] = shadow_known;
            candidate_answer[index] = answer;
            candidate_close[index] = close;
            candidate_wait[index] = pause;
            candidate_dropped[index] = 1'b0;
            candidate_fits[index] = answer != ANSWER_DONE_BEFORE || episode_kind == RING_CAPTURE;
            index++;
          end
      drive_episode(episode_start + 1 - episode_request);
    endfunction

    // Drive the edge at the given offset from the request edge
    function void drive_episode(int offset);
      episode_din = $urandom % 2;
      episode_shift = !(episode_hold && offset >= 1 && offset <= REQUEST_CYCLES);
      next_shift = episode_shift;
      next_din = episode_din;
      next_update = offset == 0 && episode_kind == RING_UPDATE;
      next_capture = offset == 0 && episode_kind == RING_CAPTURE;
    endfunction

    function void step_candidate(int index, int offset, bit in_reset);
      if (in_reset) begin
        candidate_image[index] = '0;
        candidate_known[index] = '1;
        if (offset >= 0 && offset <= candidate_close[index])
          candidate_dropped[index] = 1'b1;
        return;
      end

      // shift while no request holds the ring
      if (offset < 0 || candidate_dropped[index] || offset > candidate_close[index] + candidate_wait[index]) begin
        if (episode_shift) begin
          candidate_image[index] = {episode_din, candidate_image[index][RING_BITS-1:1]};
          candidate_known[index] = {1'b1, candidate_known[index][RING_BITS-1:1]};
        end
        return;
      end
      if (offset != candidate_close[index])
        return;

      // close the request
      case (candidate_answer[index])
        ANSWER_REFUSED: begin
          candidate_image[index][1:0] = episode_kind == RING_UPDATE ? OUTCOME_UPDATE_REFUSED : OUTCOME_CAPTURE_REFUSED;
          candidate_known[index][1:0] = '1;
        end
        default: begin
          if (episode_kind == RING_UPDATE) begin
            candidate_image[index][1:0] = OUTCOME_DONE;
            candidate_known[index][1:0] = '1;
          end else begin
            candidate_image[index] = episode_done_image[candidate_answer[index] == ANSWER_DONE];
            candidate_known[index] = '1;
          end
        end
      endcase
    endfunction

    function void episode_edge();
      int offset;
      bit in_reset;

      // rule out what ring_dout contradicts; it shows the state after the last edge
      episode_seen = {episode_seen, ring_dout === 1'b1 ? "1" : ring_dout === 1'b0 ? "0" : "x"};
      for (int i = 0; i < CANDIDATES; i++)
        if (candidate_fits[i] && candidate_known[i][0] && ring_dout !== candidate_image[i][0])
          candidate_fits[i] = 1'b0;

      // the ring side is in reset from edge 3 after the pin falls to edge 4 after it rises
      offset = ring_cycle - episode_request;
      in_reset = ring_rst_n !== 1'b1 ? ring_low_edges >= 3 : ring_cycle - ring_release_edge < 4;
      if (offset == 0) begin
        episode_request_time = $realtime;
        episode_ignored = in_reset;
        episode_opened_image = candidate_image[0];
        episode_done_image[1] = ring_image(active, status_word(OUTCOME_DONE, sticky_alignment, sticky_stale, active.enable));
        episode_traffic_idle = core_cycle - last_valid_cycle;
        episode_core_busy = !traffic_done() || pending.size() > 0 || frame_word >= 0;
      end
      if (offset >= 0 && in_reset)
        episode_cleared = 1'b1;
      for (int i = 0; i < CANDIDATES; i++)
        if (candidate_fits[i])
          step_candidate(i, offset, in_reset);

      if (offset < REQUEST_CYCLES + int'(episode_hold) + SWEEP_SHIFTS) begin
        drive_episode(offset + 1);
        return;
      end
      judge_episode();
      episode_active = 1'b0;
      ring_driven = RING_IDLE;
    endfunction

    // Place of the request against the core reset; edges counts the ring edges since the core logic left reset
    function int core_class(output int edges);
      real slack;
      int index;
      slack = 0.001;
      edges = 0;
      if (core_clear_time >= episode_request_time - slack)
        return CLASS_ACROSS;
      if (core_leave_time >= episode_request_time - slack)
        return CLASS_IN_RESET;
      index = episode_request;
      while (edges < RING_LOG - 2 * REQUEST_CYCLES - SWEEP_SHIFTS && index >= 0
             && ring_times[index % RING_LOG] > core_leave_time + slack) begin
        edges++;
        index--;
      end
      return edges <= SEEN_EDGES ? CLASS_EITHER : CLASS_SERVED;
    endfunction

    // Core cycles the input has been idle when the request opened, counted from the end of the last core reset
    function int episode_idle();
      real release_time;
      int idle;
      release_time = core_release_time <= episode_request_time ? core_release_time : earlier_release_time;
      idle = int'($floor((episode_request_time - release_time) / core_period));
      return idle < episode_traffic_idle ? idle : episode_traffic_idle;
    endfunction

    // Whether the interface allows what a candidate did, for a request of the given place
    // Only the core can answer with waits or done, and its acknowledge crosses a two-flop synchronizer,
    // so it closes a request at edge k + 3 at the earliest.
    function bit episode_allowed(int index, int place);
      bit update;
      bit refusable;
      bit committable;
      int close;

      if (candidate_dropped[index])
        return 1'b1;
      update = episode_kind == RING_UPDATE;
      refusable = update && (episode_idle() < IDLE_SAFE || episode_core_busy);
      committable = update && episode_idle() > IDLE_SHORT && !episode_core_busy;
      close = candidate_close[index];
      case (candidate_answer[index])
        ANSWER_REFUSED: begin
          if (place == CLASS_SERVED)
            return close >= ACK_EDGES && refusable;
          if (candidate_wait[index] == 0)
            return 1'b1;
          return close >= ACK_EDGES && refusable && place != CLASS_IN_RESET;
        end
        ANSWER_DONE: begin
          if (place == CLASS_IN_RESET || close < ACK_EDGES)
            return 1'b0;
          return update ? committable : place != CLASS_ACROSS;
        end
        default: return place == CLASS_ACROSS && close >= ACK_EDGES;
      endcase
    endfunction

    function string describe_candidate(int index);
      string text;
      if (candidate_dropped[index])
        return episode_ignored ? "ignored in the ring reset" : "cleared by the ring reset";
      case (candidate_answer[index])
        ANSWER_REFUSED: text = "refused";
        ANSWER_DONE: text = "done";
        default: text = "done with the configuration from before the core reset";
      endcase
      text = $sformatf("%s at edge k+%0d", text, candidate_close[index]);
      if (candidate_wait[index] > 0)
        text = $sformatf("%s, then %0d edges without a shift", text, candidate_wait[index]);
      return text;
    endfunction

    function string describe_place(int place, int edges);
      case (place)
        CLASS_ACROSS: return "opened before the core reset took effect";
        CLASS_IN_RESET: return "opened while the core logic was in reset";
        CLASS_EITHER: return $sformatf("opened %0d ring edges after the core logic left reset", edges);
        default: return "opened with no core reset near";
      endcase
    endfunction

    // Judge what ring_dout showed, follow the configuration, and keep the ring bits that every answer agrees on
    function void judge_episode();
      int place;
      int edges;
      int fitting;
      int allowed;
      int first;
      int earliest;
      bit refused;
      bit done;
      bit dropped;
      string name;

      place = core_class(edges);
      name = $sformatf("%s opened at ring cycle %0d", episode_kind == RING_UPDATE ? "update" : "capture", episode_request);
      fitting = 0;
      allowed = 0;
      first = -1;
      earliest = REQUEST_CYCLES;
      refused = 1'b0;
      done = 1'b0;
      dropped = 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (!candidate_fits[i])
          continue;
        if (fitting == 0)
          first = i;
        fitting++;
        if (!episode_allowed(i, place))
          continue;
        if (allowed == 0) begin
          shadow = candidate_image[i];
          shadow_known = candidate_known[i];
        end
        shadow_known &= candidate_known[i] & ~(shadow ^ candidate_image[i]);
        allowed++;
        if (candidate_dropped[i])
          dropped = 1'b1;
        else if (candidate_answer[i] == ANSWER_REFUSED)
          refused = 1'b1;
        else
          done = 1'b1;
        if (!candidate_dropped[i] && candidate_close[i] < earliest)
          earliest = candidate_close[i];
      end

      swept_total++;
      swept_requests[episode_reset]++;
      case (place)
        CLASS_ACROSS: swept_across[episode_reset]++;
        CLASS_IN_RESET: swept_in_reset[episode_reset]++;
        CLASS_EITHER: swept_either[episode_reset]++;
        default: swept_served[episode_reset]++;
      endcase
      if (fitting == 0) begin
        fail($sformatf("%s, %s: ring_dout %s fits no answer", name, describe_place(place, edges), episode_seen));
        shadow_known = '0;
        return;
      end
      if (allowed == 0) begin
        fail($sformatf("%s, %s: ring_dout %s shows it %s", name, describe_place(place, edges), episode_seen,
                       describe_candidate(first)));
        shadow_known = '0;
        return;
      end
      // An answer that a ring reset clears as soon as it shows counts as cleared.
      if (refused + done + dropped > 1) begin
        if (!episode_cleared || (done && episode_kind == RING_UPDATE && (place == CLASS_EITHER || place == CLASS_SERVED))) begin
          bench_fault($sformatf("%s: ring_dout %s leaves the answer open", name, episode_seen));
          return;
        end
        dropped = 1'b1;
      end

      // count the answer and follow the core
      if (!dropped && earliest < swept_earliest[episode_reset])
        swept_earliest[episode_reset] = earliest;
      if (!dropped && earliest > swept_latest[episode_reset])
        swept_latest[episode_reset] = earliest;
      if (dropped) begin
        if (episode_ignored) begin
          swept_ignored[episode_reset]++;
        end else begin
          swept_cleared[episode_reset]++;
          if (episode_kind == RING_UPDATE && place != CLASS_ACROSS && place != CLASS_IN_RESET && episode_idle() > IDLE_SHORT)
            bench_fault($sformatf("%s: a ring reset during an update leaves the configuration open", name));
        end
      end else if (refused) begin
        swept_refused[episode_reset]++;
        if (place == CLASS_EITHER)
          swept_either_refused[episode_reset]++;
        if (earliest < ACK_EDGES)
          swept_refused_early[episode_reset]++;
      end else begin
        swept_done[episode_reset]++;
        if (episode_kind == RING_CAPTURE) begin
          sticky_alignment = '0;
          sticky_stale = '0;
        end else if (place != CLASS_ACROSS) begin
          active = ring_config(episode_opened_image, 1'b1);
        end
      end
    endfunction

    bench_step steps [$];
    config_t saved_first;
    crossing_t stored [$];
    config_t saved_second;
    int test_crossings = 200;
    int handshake_sweep = REQUEST_CYCLES * 12;

    function bench_step step(int kind, int count = 0);
      bench_step item;
      item = new();
      item.kind = kind;
      item.count = count;
      item.argument = 0;
      item.delay = 0.0;
      item.ahead = 0;
      item.hold = 1'b0;
      item.image = '0;
      item.first = '0;
      item.second = '0;
      item.name = "";
      steps.push_back(item);
      return item;
    endfunction

    function void wait_delay(real delay);
      bench_step item;
      item = step(STEP_DELAY);
      item.delay = delay;
    endfunction

    function void call(int code, int argument = 0);
      bench_step item;
      item = step(STEP_CALL, code);
      item.argument = argument;
    endfunction

    function void expect_outcome(int outcome, string name);
      bench_step item;
      item = step(STEP_EXPECT, outcome);
      item.name = name;
    endfunction

    function void ring_load(bit [RING_BITS-1:0] image);
      bench_step item;
      item = step(STEP_RING_LOAD);
      item.image = image;
    endfunction

    function void resolve(config_t first, config_t second, string name);
      bench_step item;
      item = step(STEP_RESOLVE);
      item.first = first;
      item.second = second;
      item.name = name;
    endfunction

    // Load and commit a configuration; the status bits shifted in are junk and must never be committed
    function void configure(config_t setting);
      void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
      ring_load(ring_image(setting, $urandom));
      void'(step(STEP_RING_REQUEST, RING_UPDATE));
      expect_outcome(EXPECT_DONE, "configuration requested while the design cannot take it");
    endfunction

    // Commit the configuration that the ring already holds
    function void recommit();
      void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
      void'(step(STEP_RING_REQUEST, RING_UPDATE));
      expect_outcome(EXPECT_DONE, "update requested while the design cannot take it");
    endfunction

    // Capture the active configuration and read it back, leaving the same configuration in the ring
    function void capture_check();
      void'(step(STEP_RING_REQUEST, RING_CAPTURE));
      void'(step(STEP_RING_LOAD_ACTIVE));
    endfunction

    function void core_reset_pulse(int cycles);
      wait_delay(0.05 + 0.6 * core_period * ($urandom % 100) / 100.0);
      void'(step(STEP_CORE_PIN, 0));
      void'(step(STEP_CORE_WAIT, cycles));
      wait_delay(0.05 + 0.6 * core_period * ($urandom % 100) / 100.0);
      void'(step(STEP_CORE_PIN, 1));
    endfunction

    function void ring_reset_pulse(int cycles);
      wait_delay(0.2 + 8.0 * ($urandom % 100) / 100.0);
      void'(step(STEP_RING_PIN, 0));
      void'(step(STEP_RING_WAIT, cycles));
      wait_delay(0.2 + 8.0 * ($urandom % 100) / 100.0);
      void'(step(STEP_RING_PIN, 1));
    endfunction

    // Ring reset of minimum length with an access in the first ring cycle after it
    function void ring_reset_then(int access);
      void'(step(STEP_RING_PIN, 0));
      void'(step(STEP_UNTIL_RING_LOW, RING_RESET_CYCLES - 1));
      void'(step(STEP_RING_PUSH, access));
      void'(step(STEP_UNTIL_RING_LOW, RING_RESET_CYCLES));
      wait_delay(0.5);
      void'(step(STEP_RING_PIN, 1));
      void'(step(STEP_RING_WAIT, REQUEST_CYCLES));
    endfunction

    // Both resets from time zero, then the first configuration
    function void start_run(config_t setting);
      active = '0;
      void'(step(STEP_RING_WAIT, RING_RESET_CYCLES + 2));
      wait_delay(1.3);
      void'(step(STEP_RING_PIN, 1));
      void'(step(STEP_CORE_WAIT, 5));
      wait_delay(0.2);
      void'(step(STEP_CORE_PIN, 1));
      void'(step(STEP_RING_WAIT, 2 * RELEASE_WINDOW));
      void'(step(STEP_CORE_WAIT, 300));
      configure(setting);
    endfunction

    function bit ring_busy();
      return ring_actions.size() > 0 || request_wait > 0 || ring_driven != RING_IDLE || watch_active || episode_active;
    endfunction

    function bit quiet(int idle);
      return traffic_done() && pending.size() == 0 && frame_word < 0 && core_cycle - last_valid_cycle >= idle
             && core_cycle - core_release_cycle >= idle + RELEASE_SETTLE;
    endfunction

    function void ring_push_bits(bit [RING_BITS-1:0] image, int bits);
      collected.delete();
      ring_collect = 1'b1;
      for (int i = 0; i < bits; i++)
        ring_actions.push_back(image[i] ? RING_SHIFT_ONE : RING_SHIFT_ZERO);
    endfunction

    function bit [RING_BITS-1:0] collected_image();
      bit [RING_BITS-1:0] image;
      image = '0;
      for (int i = 0; i < RING_BITS && i < collected.size(); i++)
        image[i] = collected[i];
      return image;
    endfunction

    // Compare a captured image with the configurations that may be active
    function void resolve_capture(config_t first, config_t second, string name);
      bit [RING_BITS-1:0] image;
      config_t seen;
      image = collected_image();
      seen = ring_config(image, image[STATUS_ENABLE_BIT]);
      if (image[STATUS_BITS-1:0] != status_word(OUTCOME_DONE, '0, '0, seen.enable))
        fail($sformatf("%s: captured status %08h, expected %08h", name, image[STATUS_BITS-1:0],
                       status_word(OUTCOME_DONE, '0, '0, seen.enable)));
      if (seen == first)
        active = first;
      else if (seen == second)
        active = second;
      else begin
        fail($sformatf("%s: captured configuration %h matches neither %h nor %h", name, seen, first, second));
        active = seen;
      end
    endfunction

    function void call_action(int code, int argument);
      int offsets [STREAMS];
      int start;
      string which;
      case (code)
        CALL_JUNK: junk_level = argument;
        CALL_CHECKING: checking = argument[0];
        CALL_MEASURE: measure_interval = argument[0];
        CALL_STOP_TRAFFIC: stop_traffic();
        CALL_CLEAR_RING: ring_actions.delete();
        CALL_FIRST_CYCLE_TRAFFIC: begin
          on_time(offsets);
          fill_mix(0);
          add_crossing(core_cycle + 1, offsets);
          send_run(core_cycle + 1 + CROSSING_CYCLES, 3, offsets, 0);
        end
        CALL_RELEASE_AT: begin
          if (core_cycle != argument)
            bench_fault("core reset release missed the crossing start");
        end
        CALL_RING_PERIOD: ring_period = argument / 1000.0;
        CALL_SWEEP_REPORT: sweep_report(argument);
        CALL_RELOCK_REPORT: relock_report();
        CALL_LONE_START: begin
          // a start alone is rejected once it leaves the timer's four-cycle window
          start = core_cycle + int'($floor(ring_period / core_period)) + argument;
          add_burst(LONE_STREAM, start);
        end
        CALL_DOUBT: doubtful_alignment = STREAMS'(argument);
        CALL_SETTLE_DOUBT: begin
          delivered_first = collected_image()[STATUS_ALIGNMENT_LSB + LONE_STREAM];
          sticky_alignment[LONE_STREAM] = !delivered_first;
          doubtful_alignment = '0;
        end
        CALL_CHECK_ONCE: begin
          which = delivered_first ? "first" : "second";
          if (delivered_first == collected_image()[STATUS_ALIGNMENT_LSB + LONE_STREAM])
            fail($sformatf("the alignment flag of stream %0d set %0d core cycles after the capture edge shows in %s capture",
                           LONE_STREAM, argument, delivered_first ? "both the first and the second" : "neither"));
          else
            $display("%s: flag set %0d core cycles after the capture edge shows in the %s capture", test_name, argument,
                     which);
          deliveries[delivered_first ? 0 : 1]++;
        end
        CALL_CHECK_CLEARED: begin
          if (collected.size() < RING_BITS || collected_image() != '0)
            fail($sformatf("ring after the cut capture reads %h, expected zero with outcome 00", collected_image()));
        end
        CALL_WATCH_REPORT: begin
          $display("%s: ring period %.3f ns: %0d watched requests, %0d done, %0d refused, %0d updates closed unseen, closed at edges k+%0d to k+%0d",
                   test_name, ring_period, watch_trials, watch_done, watch_refused, watch_unseen, watch_earliest, watch_latest);
          watch_trials = 0;
          watch_done = 0;
          watch_refused = 0;
          watch_unseen = 0;
          watch_earliest = 1 << 30;
          watch_latest = -1;
        end
        CALL_WORKLOAD_END: begin
          $display("FIGURE frame_interval_cycles %0d", interval_high);
          if (interval_high != CROSSING_CYCLES || interval_low != CROSSING_CYCLES)
            fail($sformatf("frame starts %0d to %0d cycles apart with back-to-back input", interval_low, interval_high));
          if (frames_checked != argument)
            fail($sformatf("%0d frames for %0d crossings", frames_checked, argument));
        end
        default: bench_fault("unknown call");
      endcase
    endfunction

    // Perform a step that needs no wait
    function void untimed_step(bench_step item);
      case (item.kind)
        STEP_RING_LOAD: ring_push_bits(item.image, RING_BITS);
        STEP_RING_LOAD_ACTIVE: ring_push_bits(ring_image(active, $urandom), RING_BITS);
        STEP_RING_PEEK: ring_push_bits({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, item.count);
        STEP_RING_PUSH: ring_actions.push_back(item.count);
        STEP_RING_PREPARE: prepare_watch(item.count, item.argument);
        STEP_RING_EPISODE: begin
          episode_kind = item.count;
          episode_reset = item.argument;
          episode_ahead = item.ahead;
          episode_hold = item.hold;
          ring_actions.push_back(RING_EPISODE);
        end
        STEP_RING_REQUEST: ring_actions.push_back(item.count);
        STEP_RING_DRAIN: begin
        end
        STEP_EXPECT: begin
          if (request_expect != item.count)
            bench_fault(item.name);
        end
        STEP_OVERRIDE: request_override = item.count;
        STEP_RESOLVE: resolve_capture(item.first, item.second, item.name);
        STEP_CHECK_STATUS: check_status(STREAMS'(item.count), STREAMS'(item.argument), item.name);
        STEP_CALL: call_action(item.count, item.argument);
        default: bench_fault("unknown step");
      endcase
    endfunction

    function void add_probe(int phase, int tile_low, int tile_high, int eta_low, int eta_high,
                            int count, int energy, string name);
      frame_probe probe;
      probe = new();
      probe.phase = phase;
      probe.tile_low = tile_low;
      probe.tile_high = tile_high;
      probe.eta_low = eta_low - 4;
      probe.eta_high = eta_high - 4;
      probe.count = count;
      probe.energy = energy;
      probe.name = name;
      probes.push_back(probe);
    endfunction

    // First phase point that leaves room to schedule
    function int next_phase();
      return core_cycle + 8;
    endfunction

    // Back-to-back crossings of one data mix, every stream at its offset
    function void send_run(int phase, int count, int offsets [STREAMS], int kind);
      for (int k = 0; k < count; k++) begin
        fill_mix(kind < 0 ? $urandom_range(4, 0) : kind);
        add_crossing(phase + CROSSING_CYCLES * k, offsets);
      end
    endfunction

    function void finish_run();
      string line;
      if (frames_checked > 0) begin
        $display("FIGURE latency_cycles %0d", latency_high);
        $display("FIGURE latency_spread_cycles %0d", latency_high - latency_low);
      end
      if (probes.size() > 0)
        fail($sformatf("%0d explicit frame checks never ran", probes.size()));
      $display("test %s: %0d frames checked, %0d cut by reset, %0d requests done, %0d refused",
               test_name, frames_checked, frames_cut, requests_done, requests_refused);
      $display("test %s: %0d objects, %0d tile overflows, %0d alignment flags, %0d stale flags",
               test_name, objects_seen, overflows_seen, aligned_flags_seen, stale_flags_seen);
      for (int v = 0; v < VARIABLES; v++) begin
        line = "";
        for (int n = 0; n <= WORKING_POINTS; n++)
          line = {line, $sformatf(" %0d", levels_seen[v][n])};
        $display("test %s: variable %0d objects per level:%s", test_name, v, line);
      end
      if (errors == 0 && frames_checked > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors, %0d frames checked", errors, frames_checked);
      $finish;
    endfunction

    // Tests

    // Ratios, as coefficients, of one variable over the objects in the stored crossings
    function void collect_ratios(config_t setting, int variable, ref int ratios [$]);
      bit kept;
      object_t found;
      finder.setting = setting;
      foreach (stored[k]) begin
        finder.cells = stored[k];
        for (int tile = 0; tile < TILES; tile++)
          for (int eta = 4; eta < 4 + SEEDS_PER_CROSSING; eta++) begin
            finder.evaluate(tile, eta, kept, found);
            if (kept && finder.denominator[variable] != 0)
              ratios.push_back(int'(longint'(finder.numerator[variable]) * 256 / finder.denominator[variable]));
          end
      end
    endfunction

    // Coefficients taken from the ratios of objects in the stored crossings, so that many tests land near
    // their boundary and every bit of the products matters
    function config_t tuned_config(config_t setting);
      int ratios [$];
      int values [WORKING_POINTS];
      int swap;

      for (int v = 0; v < VARIABLES; v++) begin
        ratios.delete();
        collect_ratios(setting, v, ratios);
        if (ratios.size() == 0)
          continue;
        for (int w = 0; w < WORKING_POINTS; w++) begin
          values[w] = ratios[$urandom_range(ratios.size() - 1, 0)];
          if (values[w] > 4095)
            values[w] = 4095;
        end
        for (int i = 0; i < WORKING_POINTS; i++)
          for (int j = 0; j + 1 < WORKING_POINTS - i; j++)
            if (values[j] > values[j + 1]) begin
              swap = values[j];
              values[j] = values[j + 1];
              values[j + 1] = swap;
            end
        for (int w = 0; w < WORKING_POINTS; w++)
          set_coefficient(setting, w, v, values[w]);
      end
      return setting;
    endfunction

    // Sustained back-to-back crossings with random data on every stream
    function bit test_workload(int stage);
      int offsets [STREAMS];
      case (stage)
        0: begin
          saved_first = random_config(3000, 12000);
          start_run(saved_first);
          capture_check();
        end
        1: begin
          // draw the crossings first and set the coefficients from them
          for (int k = 0; k < test_crossings; k++) begin
            fill_mix($urandom_range(4, 0));
            stored.push_back(scratch);
          end
          configure(tuned_config(saved_first));
          capture_check();
        end
        2: begin
          $display("workload: %0d crossings", test_crossings);
          junk_level = 1;
          clean_streams = '1;
          for (int r = 0; r < STREAMS; r++)
            offsets[r] = $urandom % 2 ? 0 : $urandom_range(PHASE_TOLERANCE, 0);
          measure_interval = 1'b1;
          foreach (stored[k]) begin
            scratch = stored[k];
            add_crossing(next_phase() + CROSSING_CYCLES * k, offsets);
          end
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
          call(CALL_MEASURE, 0);
          call(CALL_JUNK, 0);
          capture_check();
          call(CALL_WORKLOAD_END, test_crossings);
        end
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // Tied local maxima and the tied neighbour row
    function bit test_ties(int stage);
      config_t setting;
      int offsets [STREAMS];
      int phase;
      int value;

      if (stage == 0) begin
        setting = random_config(0, 0);
        setting.seed_threshold = 100;
        setting.object_threshold = 0;
        start_run(setting);
        return 1'b1;
      end
      if (stage > 1)
        return 1'b0;

      clean_streams = '1;
      on_time(offsets);
      phase = next_phase() + 10;
      value = 3000;

      // pairs in every direction, a block, and a tower boundary
      $display("ties: pairs and blocks");
      fill_range(0, 15);
      set_middle(2, 6, value);
      set_middle(2, 7, value);
      add_probe(phase, 1, 1, 6, 7, 1, -1, "tied eta pair");
      set_middle(4, 10, value);
      set_middle(5, 10, value);
      add_probe(phase, 3, 4, 10, 10, 1, -1, "tied phi pair across tiles 3 and 4");
      set_middle(7, 5, value);
      set_middle(8, 6, value);
      add_probe(phase, 6, 7, 5, 6, 1, -1, "tied diagonal pair");
      set_middle(4, 14, 4095);
      set_middle(5, 13, 4095);
      add_probe(phase, 3, 4, 13, 14, 1, -1, "saturated anti-diagonal pair");
      set_middle(1, 20, value);
      set_middle(1, 21, value);
      set_middle(2, 20, value);
      set_middle(2, 21, value);
      add_probe(phase, 0, 1, 20, 21, 1, -1, "tied 2x2 block");
      set_middle(7, 23, value);
      set_middle(7, 24, value);
      add_probe(phase, 6, 6, 23, 24, 1, -1, "tied eta pair across a tower boundary");
      set_middle(4, 19, value);
      set_middle(5, 20, value);
      add_probe(phase, 3, 4, 19, 20, 1, -1, "tied diagonal across a tower boundary");
      add_crossing(phase, offsets);
      phase += CROSSING_CYCLES;

      // boundaries of the chip and longer runs of equal cells
      fill_range(0, 15);
      set_middle(6, 7, value);
      set_middle(5, 8, value);
      add_probe(phase, 4, 5, 7, 8, 1, -1, "tied anti-diagonal across a tower boundary");
      set_middle(7, 11, value);
      set_middle(7, 12, value);
      set_middle(8, 11, value);
      set_middle(8, 12, value);
      add_probe(phase, 6, 7, 11, 12, 1, -1, "tied 2x2 block across a tower boundary");
      set_middle(1, 25, value);
      set_middle(0, 25, value);
      add_probe(phase, 0, 0, 25, 25, 0, -1, "tie with the lower halo row");
      set_middle(8, 5, value);
      set_middle(9, 5, value);
      add_probe(phase, 7, 7, 5, 5, 1, -1, "tie with the upper halo row");
      set_middle(2, 4, value);
      set_middle(2, 3, value);
      add_probe(phase, 1, 1, 4, 4, 0, -1, "tie with the lower halo tower");
      set_middle(3, 27, value);
      set_middle(3, 28, value);
      add_probe(phase, 2, 2, 27, 27, 1, -1, "tie with the upper halo tower");
      set_middle(4, 15, value);
      set_middle(4, 16, value);
      set_middle(4, 17, value);
      add_probe(phase, 3, 3, 15, 17, 1, -1, "three equal cells in a row");
      set_middle(5, 20, value);
      set_middle(5, 21, value + 1);
      add_probe(phase, 4, 4, 21, 21, 1, -1, "near tie, higher cell");
      add_probe(phase, 4, 4, 20, 20, 0, -1, "near tie, lower cell");
      add_crossing(phase, offsets);
      phase += CROSSING_CYCLES;

      // a 3x3 block of equal cells
      fill_range(0, 15);
      for (int row = 2; row <= 4; row++)
        for (int eta = 9; eta <= 11; eta++)
          set_middle(row, eta, value);
      add_probe(phase, 1, 3, 9, 11, 1, -1, "tied 3x3 block");
      add_crossing(phase, offsets);
      phase += CROSSING_CYCLES;

      // equal neighbour rows take r-1
      $display("ties: neighbour rows");
      fill_range(0, 0);
      set_middle(4, 9, 2000);
      set_middle(3, 8, 300);
      set_middle(3, 9, 200);
      set_middle(3, 10, 100);
      set_middle(5, 8, 100);
      set_middle(5, 9, 200);
      set_middle(5, 10, 300);
      for (int eta = 8; eta <= 10; eta++) begin
        set_front(4, eta, 50);
        set_front(3, eta, 400);
        set_front(5, eta, 10);
      end
      set_presampler(4, 2, 30);
      set_presampler(3, 2, 70);
      set_presampler(5, 2, 5);
      add_probe(phase, 3, 3, 9, 9, 1, 2000 + 600 + 150 + 1200 + 30 + 70, "equal neighbour rows take r-1");
      set_middle(7, 22, 3000);
      set_middle(6, 21, 500);
      set_middle(6, 23, 500);
      set_middle(8, 22, 1000);
      for (int eta = 21; eta <= 23; eta++) begin
        set_front(7, eta, 100);
        set_front(6, eta, 7);
        set_front(8, eta, 300);
      end
      add_probe(phase, 6, 6, 22, 22, 1, 3000 + 1000 + 300 + 21, "equal neighbour rows take r-1, other shape");
      set_middle(2, 15, 2500);
      set_middle(1, 16, 400);
      set_middle(3, 14, 401);
      for (int eta = 14; eta <= 16; eta++)
        set_front(3, eta, 20);
      add_probe(phase, 1, 1, 15, 15, 1, 2500 + 401 + 60, "higher row one count larger takes r+1");
      add_crossing(phase, offsets);
      phase += CROSSING_CYCLES;

      // crossings rich in ties everywhere
      $display("ties: random equal cells");
      for (int k = 0; k < 16; k++) begin
        fill_range(0, 50);
        for (int row = 0; row < STREAMS; row++)
          for (int eta = 0; eta < MIDDLE_CELLS; eta++)
            set_middle(row, eta, 1000 * $urandom_range(3, 0) + (k % 2 ? 0 : 4095 - 3000));
        add_crossing(phase, offsets);
        phase += CROSSING_CYCLES;
      end
      void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
      capture_check();
      return 1'b1;
    endfunction

    // Every middle cell 4095 except those that carve six seeds into each owned row
    function void fill_carved(int hadronic, int front);
      int eta;
      for (int r = 0; r < STREAMS; r++)
        for (int i = 0; i < 80; i++)
          scratch[r][i] = 12'hfff;
      for (int r = 0; r < STREAMS; r++)
        for (int t = 0; t < 8; t++)
          set_hadronic(r, t, hadronic);
      for (int r = 0; r < STREAMS; r++)
        for (int e = 0; e < MIDDLE_CELLS; e++)
          set_front(r, e, front);
      for (int row = 1; row <= 8; row++)
        for (int k = 0; k < 6; k++) begin
          eta = (row % 2 == 0 ? 5 : 7) + 4 * k;
          set_middle(row - 1, eta - 1, 4094);
          set_middle(row, eta - 1, 4094);
          set_middle(row + 1, eta - 1, 4094);
          set_middle(row - 1, eta, 4094);
        end
    endfunction

    // One seed whose three ratios sit exactly on a coefficient of 256
    function void fill_ratio_edges();
      fill_range(0, 0);
      set_middle(4, 8, 100);
      set_middle(4, 9, 1000);
      set_middle(4, 10, 100);
      set_middle(3, 8, 50);
      set_middle(3, 9, 60);
      set_middle(3, 10, 50);
      set_front(4, 8, 7);
      set_front(4, 10, 7);
      set_hadronic(4, 2, 1374);
    endfunction

    // Front cells at d = 0, +1 and +2 of a seed that give 256 A - k B = delta for the width test
    function bit solve_width(int k, int delta, output int f0, output int f1, output int f2);
      int a;
      for (int b = 64 + $urandom_range(200, 0); b < 4000; b++) begin
        if ((k * b + delta) % 256 != 0)
          continue;
        a = (k * b + delta) / 256;
        f1 = b % 4;
        f2 = (b - f1) / 4;
        f0 = a - f1 - f2;
        if (f0 >= 0 && f0 <= 4095)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Core and environment sums that give 256 core - k environment = delta
    function bit solve_reta(int k, int delta, output int core, output int environment);
      for (int c = 1500 + $urandom_range(1500, 0); c < 5000; c++) begin
        if ((256 * c - delta) % k != 0)
          continue;
        environment = (256 * c - delta) / k;
        core = c;
        if (environment >= core && environment - core <= 3996)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Presampler and hadronic cells that give 256 ET - k hadronic = delta
    function bit solve_rhad(int k, int delta, int base, output int presampler, output int hadron);
      int energy;
      for (int h = 1 + $urandom_range(300, 0); h <= 4095; h++) begin
        if ((k * h + delta) % 256 != 0)
          continue;
        energy = (k * h + delta) / 256;
        presampler = energy - base;
        hadron = h;
        if (presampler >= 0 && presampler <= 4095)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // One seed in its own row whose three ratios sit on the given coefficients, off by delta
    function bit place_boundary_seed(int row, int eta, int reta, int rhad, int width, int delta);
      int f0;
      int f1;
      int f2;
      int core;
      int environment;
      int side;
      int extra;
      int presampler;
      int hadron;
      if (!solve_width(width, delta, f0, f1, f2) || !solve_reta(reta, delta, core, environment))
        return 1'b0;
      if (!solve_rhad(rhad, delta, core + f0 + f1, presampler, hadron))
        return 1'b0;
      side = core / 10;
      set_middle(row, eta, core - 2 * side);
      set_middle(row, eta - 1, side);
      set_middle(row, eta + 1, side);
      extra = environment - core;
      set_middle(row, eta - 3, extra / 4);
      set_middle(row, eta - 2, extra / 4);
      set_middle(row, eta + 2, extra / 4);
      set_middle(row, eta + 3, extra - 3 * (extra / 4));
      set_front(row, eta, f0);
      set_front(row, eta + 1, f1);
      set_front(row, eta + 2, f2);
      set_presampler(row, eta / 4, presampler);
      set_hadronic(row, eta / 4, hadron);
      return 1'b1;
    endfunction

    // Lowest coefficient of working point w in the boundary crossings, or one past the highest for w = WORKING_POINTS.
    // The edges are set for three points and spread evenly over the same span for any other count.
    function int boundary_edge(int variable, int point);
      int edges [VARIABLES][4];
      int position;
      int index;
      edges = '{'{131, 171, 211, 251}, '{601, 901, 1301, 2001}, '{101, 251, 501, 901}};
      position = 3 * point;
      index = position / WORKING_POINTS;
      if (index >= 3)
        return edges[variable][3];
      return edges[variable][index] + (edges[variable][index + 1] - edges[variable][index]) * (position % WORKING_POINTS) / WORKING_POINTS;
    endfunction

    // Coefficients for the boundary crossings: ascending and odd, so that every product bit can matter
    function config_t boundary_config();
      config_t setting;
      setting = '0;
      setting.enable = 1'b1;
      setting.seed_threshold = 1000;
      for (int v = 0; v < VARIABLES; v++)
        for (int w = 0; w < WORKING_POINTS; w++)
          set_coefficient(setting, w, v, $urandom_range(boundary_edge(v, w + 1) - 2, boundary_edge(v, w)) | 1);
      return setting;
    endfunction

    // Every tile gets, for each working point, a seed on the boundary of all three tests of that point
    // A row holds three such seeds, one per tower pair, so more than three working points take more crossings.
    function void boundary_set(int phase, config_t setting);
      int offsets [STREAMS];
      int etas [3];
      bit placed;
      bit kept;
      object_t found;
      etas = '{5, 13, 21};
      on_time(offsets);
      for (int delta = 0; delta >= -1; delta--)
        for (int parity = 0; parity < 2; parity++)
          for (int first = 0; first < WORKING_POINTS; first += 3) begin
            fill_range(0, 0);
            for (int row = 1 + parity; row <= 8; row += 2)
              for (int w = first; w < first + 3 && w < WORKING_POINTS; w++) begin
                placed = place_boundary_seed(row, etas[w - first], int'(finder_coefficient(setting, w, VARIABLE_RETA)),
                                             int'(finder_coefficient(setting, w, VARIABLE_RHAD)),
                                             int'(finder_coefficient(setting, w, VARIABLE_WIDTH)), delta);
                if (!placed)
                  bench_fault("no boundary seed for these coefficients");
              end

            // confirm that each seed sits where it was built to sit
            finder.setting = setting;
            finder.cells = scratch;
            for (int row = 1 + parity; row <= 8; row += 2)
              for (int w = first; w < first + 3 && w < WORKING_POINTS; w++) begin
                finder.evaluate(row - 1, etas[w - first], kept, found);
                if (!kept || found.reta != w + 1 + delta || found.rhad != w + 1 + delta || found.width != w + 1 + delta)
                  bench_fault($sformatf("boundary seed at row %0d eta %0d has levels %0d %0d %0d", row, etas[w - first],
                                        found.reta, found.rhad, found.width));
              end
            add_crossing(phase, offsets);
            phase += CROSSING_CYCLES;
          end
    endfunction

    function bit [COEFFICIENT_BITS-1:0] finder_coefficient(config_t setting, int point, int variable);
      return setting.coefficient[VARIABLES * COEFFICIENT_BITS * point + COEFFICIENT_BITS * variable +: COEFFICIENT_BITS];
    endfunction

    // Coefficient of product block b at a working point: one bit from 1 up to 2048, then 4095, rising
    // one step per working point so that the lower points pass whenever the point under test is near its boundary
    function int product_coefficient(int block, int point);
      int index;
      index = block + point - (WORKING_POINTS - 1);
      if (index < 0)
        return 0;
      if (index >= COEFFICIENT_BITS)
        return 4095;
      return 1 << index;
    endfunction

    function bit product_fresh(int block, int point);
      return block + point - (WORKING_POINTS - 1) >= 0 && block + point - (WORKING_POINTS - 1) <= COEFFICIENT_BITS;
    endfunction

    function config_t product_config(int block);
      config_t setting;
      setting = '0;
      setting.enable = 1'b1;
      setting.seed_threshold = 1;
      for (int v = 0; v < VARIABLES; v++)
        for (int w = 0; w < WORKING_POINTS; w++)
          set_coefficient(setting, w, v, product_coefficient(block, w));
      return setting;
    endfunction

    // Front cells of one seed, d = -3 to +3, for a width sum and moment; the cells at d = -1 to +1 also
    // count in the cluster ET, so the scan starts with the most weight at d = +-3 to keep them small
    function bit solve_front(int sum, int moment, output int cells [7], output int inner);
      int remainder;
      int middle;
      int near;
      int centre;
      inner = 0;
      foreach (cells[i])
        cells[i] = 0;
      if (sum < 0 || moment < 0 || 9 * sum + 72 < moment || sum > moment + 4095)
        return 1'b0;
      for (int outer = (moment / 9 > 8190 ? 8190 : moment / 9); outer >= 0; outer--) begin
        remainder = moment - 9 * outer;
        middle = remainder / 4 > 8190 ? 8190 : remainder / 4;
        if (outer + remainder - 3 * middle > sum)
          continue;
        if (outer + remainder - 3 * middle < sum - 4095) begin
          middle = (outer + remainder - sum + 4095) / 3;
          if (middle < 0)
            middle = 0;
        end
        near = remainder - 4 * middle;
        centre = sum - outer - middle - near;
        if (near < 0 || near > 8190 || centre < 0 || centre > 4095)
          continue;
        inner = centre + near;
        cells[0] = outer / 2;
        cells[6] = outer - outer / 2;
        cells[1] = middle / 2;
        cells[5] = middle - middle / 2;
        cells[2] = near / 2;
        cells[4] = near - near / 2;
        cells[3] = centre;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Whether a numerator and denominator can be built for a variable
    function bit product_feasible(int variable, longint numerator, longint denominator, output int inner);
      int cells [7];
      inner = 0;
      case (variable)
        VARIABLE_RETA: return numerator >= 1 && numerator <= 12284 && denominator >= numerator && denominator - numerator <= 32760;
        VARIABLE_RHAD: return numerator >= 1 && numerator <= 36854 && denominator <= 36855;
        default: return numerator <= 28665 && denominator <= 65535 && solve_front(int'(numerator), int'(denominator), cells, inner);
      endcase
    endfunction

    // Cases of one variable in a block: for every fresh working point and every denominator bit j, numerators
    // just below, on and just above the boundary. The denominator keeps bit j and adds only higher bits, and
    // below the boundary the gap is at most 2^(i+j) for the lowest coefficient bit i where it can be, so
    // dropping any one partial-product bit turns a fail into a pass.
    function void product_cases(int block, int variable, ratio_cases list);
      longint coefficient;
      longint denominator;
      longint product;
      longint numerator;
      longint gap;
      int lowest;
      int inner;
      int best_numerator;
      int best_denominator;
      int best_inner;
      longint best_gap;
      for (int w = 0; w < WORKING_POINTS; w++) begin
        if (!product_fresh(block, w))
          continue;
        coefficient = product_coefficient(block, w);
        lowest = 0;
        while (!coefficient[lowest])
          lowest++;
        for (int j = 0; j < SUM_BITS; j++)
          for (int kind = 0; kind < 3; kind++) begin
            best_numerator = -1;
            best_gap = 1 << 30;
            for (int m = 0; m < 400; m++) begin
              denominator = (longint'(1) << j) + longint'(m) * (longint'(2) << j);
              if (denominator > 65535)
                break;
              product = coefficient * denominator;
              if (kind == 0) begin
                numerator = (product - 1) / 256;
                gap = product - 256 * numerator;
              end else begin
                numerator = (product + 255) / 256;
                gap = 256 * numerator - product;
                numerator += kind - 1;
              end
              if (!product_feasible(variable, numerator, denominator, inner))
                continue;
              if (gap < best_gap) begin
                best_gap = gap;
                best_numerator = int'(numerator);
                best_denominator = int'(denominator);
                best_inner = inner;
              end
              if (kind == 0 ? gap <= (longint'(1) << (lowest + j)) : gap == 0)
                break;
            end
            if (best_numerator >= 0)
              list.add(best_numerator, best_denominator, best_inner, kind == 0 ? 2 * w : 2 * w + 3);
          end
      end
    endfunction

    // Build one seed in its own row: Reta from the middle row and the extra cells of the rows beside it,
    // width from the front cells of the row, and the cluster ET topped up from the presampler and the
    // front cells of row r-1, which is the neighbour row because rows r-1 and r+1 sum to zero there
    function void place_product_seed(int row, int eta, int core, int environment, int sum, int moment,
                                     int energy, int hadron);
      int cells [7];
      int inner;
      int seed;
      int low;
      int high;
      int extra;
      int topup;
      int tower;
      int k;
      tower = eta / 4;
      seed = core > 4095 ? 4095 : core;
      high = core - seed > seed ? seed : core - seed;
      low = core - seed - high;
      set_middle(row, eta, seed);
      set_middle(row, eta - 1, low);
      set_middle(row, eta + 1, high);

      // spread the rest of the environment over the rows beside the seed, clear of the core
      extra = environment - core;
      k = 0;
      for (int dr = -1; dr <= 1; dr += 2)
        for (int d = -3; d <= 3; d++)
          if (d < -1 || d > 1) begin
            set_middle(row + dr, eta + d, extra / 8 + (k < extra % 8));
            k++;
          end

      if (!solve_front(sum, moment, cells, inner))
        bench_fault($sformatf("no front cells for width %0d over %0d", sum, moment));
      for (int d = -3; d <= 3; d++)
        set_front(row, eta + d, cells[d + 3]);

      // top up the cluster ET
      topup = energy - core - inner;
      if (topup < 0 || topup > 5 * 4095)
        bench_fault($sformatf("cluster ET %0d cannot be built on core %0d", energy, core));
      set_presampler(row, tower, topup > 4095 ? 4095 : topup);
      topup -= topup > 4095 ? 4095 : topup;
      set_presampler(row - 1, tower, topup > 4095 ? 4095 : topup);
      topup -= topup > 4095 ? 4095 : topup;
      for (int d = -1; d <= 1; d++) begin
        set_front(row - 1, eta + d, topup > 4095 ? 4095 : topup);
        topup -= topup > 4095 ? 4095 : topup;
      end

      k = 0;
      for (int dr = -1; dr <= 1; dr++)
        for (int t = tower - 1; t <= tower + 1; t++) begin
          set_hadronic(row + dr, t, hadron / 9 + (k < hadron % 9));
          k++;
        end
    endfunction

    // Send the cases of one block, two seeds a row, in rows three apart so that no two seeds share a
    // window, and every pair in every tile
    function void product_set(int phase, int block);
      ratio_cases lists [VARIABLES];
      ratio_cases seeds;
      ratio_cases reta_list;
      ratio_cases rhad_list;
      ratio_cases width_list;
      int etas [2];
      int picks [VARIABLES];
      int codes [VARIABLES];
      int energy;
      int hadron;
      int inner;
      int core;
      int environment;
      int sum;
      int moment;
      int spare;
      int crossings;
      int placed [VARIABLES];
      int missed;
      int code;
      int index;
      bit kept;
      object_t object;
      int levels [VARIABLES];
      int offsets [STREAMS];

      seeds = new();
      for (int v = 0; v < VARIABLES; v++) begin
        lists[v] = new();
        product_cases(block, v, lists[v]);
        placed[v] = 0;
      end
      reta_list = lists[VARIABLE_RETA];
      rhad_list = lists[VARIABLE_RHAD];
      width_list = lists[VARIABLE_WIDTH];

      // give every Rhad case a width case and a Reta case that fit its cluster ET, or values that fit
      while (lists[VARIABLE_RHAD].count() > 0 || lists[VARIABLE_RETA].count() > 0 || lists[VARIABLE_WIDTH].count() > 0) begin
        foreach (picks[v])
          picks[v] = -1;
        energy = -1;
        hadron = 0;
        if (lists[VARIABLE_RHAD].count() > 0) begin
          picks[VARIABLE_RHAD] = 0;
          energy = rhad_list.numerators[0];
          hadron = rhad_list.denominators[0];
        end

        for (int i = 0; i < lists[VARIABLE_WIDTH].count(); i++)
          if (energy < 0 || width_list.inners[i] <= energy - 1) begin
            picks[VARIABLE_WIDTH] = i;
            break;
          end
        inner = picks[VARIABLE_WIDTH] >= 0 ? width_list.inners[picks[VARIABLE_WIDTH]] : 0;

        for (int i = 0; i < lists[VARIABLE_RETA].count(); i++)
          if (energy < 0 || (reta_list.numerators[i] <= energy - inner
                             && energy - inner - reta_list.numerators[i] <= 5 * 4095)) begin
            picks[VARIABLE_RETA] = i;
            break;
          end

        // fill in a variable that has no case left, within what the cluster ET allows
        if (picks[VARIABLE_RETA] < 0 && energy - inner - 5 * 4095 > 12284) begin
          picks[VARIABLE_WIDTH] = -1;
          inner = 0;
        end
        if (picks[VARIABLE_RETA] >= 0) begin
          core = reta_list.numerators[picks[VARIABLE_RETA]];
          environment = reta_list.denominators[picks[VARIABLE_RETA]];
        end else begin
          core = energy - inner - 5 * 4095;
          if (core > 12284)
            core = 12284;
          if (core < 1)
            core = 1;
          environment = core;
        end
        if (picks[VARIABLE_WIDTH] >= 0) begin
          sum = width_list.numerators[picks[VARIABLE_WIDTH]];
          moment = width_list.denominators[picks[VARIABLE_WIDTH]];
        end else begin
          spare = energy - core - 5 * 4095;
          sum = spare < 0 ? 0 : spare > 4095 ? 4095 : spare;
          moment = 0;
          inner = sum;
        end
        if (energy >= 0 && (core + inner > energy || energy - core - inner > 5 * 4095))
          bench_fault($sformatf("no seed for cluster ET %0d", energy));

        for (int v = 0; v < VARIABLES; v++) begin
          codes[v] = picks[v] >= 0 ? lists[v].code(picks[v]) : -1;
          if (picks[v] >= 0)
            lists[v].remove(picks[v]);
        end
        // keep each seed as three entries: the Reta and width sums, the cluster ET and hadronic sum with
        // the Reta code, and the Rhad and width codes
        seeds.add(core, environment, sum, moment);
        seeds.add(energy < 0 ? core + inner : energy, hadron, 0, codes[VARIABLE_RETA]);
        seeds.add(codes[VARIABLE_RHAD], codes[VARIABLE_WIDTH], 0, 0);
      end

      // place two seeds a crossing in every tile, three crossings for the eight tiles
      etas = '{5, 21};
      on_time(offsets);
      crossings = 0;
      missed = 0;
      for (int first = 0; first < seeds.count(); first += 6) begin
        for (int set = 0; set < 3; set++) begin
          fill_range(0, 0);
          for (int row = 1 + set; row <= TILES; row += 3)
            for (int s = 0; s < 2 && first + 3 * s < seeds.count(); s++) begin
              index = first + 3 * s;
              place_product_seed(row, etas[s], seeds.numerators[index], seeds.denominators[index], seeds.inners[index],
                                 seeds.codes[index], seeds.numerators[index + 1], seeds.denominators[index + 1]);
            end

          // confirm the sums, and that every case lands on its level
          finder.setting = product_config(block);
          finder.cells = scratch;
          for (int row = 1 + set; row <= TILES; row += 3)
            for (int s = 0; s < 2 && first + 3 * s < seeds.count(); s++) begin
              index = first + 3 * s;
              finder.evaluate(row - 1, etas[s], kept, object);
              if (!kept || finder.numerator[VARIABLE_RETA] != seeds.numerators[index]
                  || finder.denominator[VARIABLE_RETA] != seeds.denominators[index]
                  || finder.numerator[VARIABLE_WIDTH] != seeds.inners[index]
                  || finder.denominator[VARIABLE_WIDTH] != seeds.codes[index]
                  || finder.numerator[VARIABLE_RHAD] != seeds.numerators[index + 1]
                  || finder.denominator[VARIABLE_RHAD] != seeds.denominators[index + 1])
                bench_fault($sformatf("product seed at row %0d eta %0d is not built as planned", row, etas[s]));
              levels[VARIABLE_RETA] = object.reta;
              levels[VARIABLE_RHAD] = object.rhad;
              levels[VARIABLE_WIDTH] = object.width;
              codes[VARIABLE_RETA] = seeds.codes[index + 1];
              codes[VARIABLE_RHAD] = seeds.numerators[index + 2];
              codes[VARIABLE_WIDTH] = seeds.denominators[index + 2];
              for (int v = 0; v < VARIABLES; v++) begin
                code = codes[v];
                if (code < 0 || set > 0 || row > 1)
                  continue;
                placed[v]++;
                if (code % 2 == 0 ? levels[v] != code / 2 : levels[v] < code / 2)
                  missed++;
              end
            end
          add_crossing(phase, offsets);
          phase += CROSSING_CYCLES;
          crossings++;
        end
      end
      $display("saturation: product block %0d, %0d Reta, %0d Rhad and %0d width cases on %0d crossings, %0d off their level",
               block, placed[VARIABLE_RETA], placed[VARIABLE_RHAD], placed[VARIABLE_WIDTH], crossings, missed);
    endfunction

    function void saturation_set(int phase);
      int offsets [STREAMS];
      on_time(offsets);
      fill_range(4095, 4095);
      add_crossing(phase, offsets);
      add_probe(phase, 0, 7, 4, 27, 0, -1, "all cells 4095");
      fill_range(0, 0);
      add_crossing(phase + CROSSING_CYCLES, offsets);
      add_probe(phase + CROSSING_CYCLES, 0, 7, 4, 27, 0, -1, "all cells zero");
      fill_carved(4095, 4095);
      add_crossing(phase + 2 * CROSSING_CYCLES, offsets);
      fill_carved(0, 4095);
      add_crossing(phase + 3 * CROSSING_CYCLES, offsets);
      fill_mix(3);
      add_crossing(phase + 4 * CROSSING_CYCLES, offsets);
      fill_mix(4);
      add_crossing(phase + 5 * CROSSING_CYCLES, offsets);
      fill_mix(1);
      add_crossing(phase + 6 * CROSSING_CYCLES, offsets);
      fill_carved(0, 0);
      add_crossing(phase + 7 * CROSSING_CYCLES, offsets);
      fill_ratio_edges();
      add_crossing(phase + 8 * CROSSING_CYCLES, offsets);
    endfunction

    // Energy of the first object that a permissive configuration finds in a tile of scratch
    function int first_energy(int tile);
      config_t permissive;
      object_t slots [OBJECTS_PER_TILE];
      int count;
      bit overflow;
      permissive = '0;
      permissive.enable = 1'b1;
      finder.setting = permissive;
      finder.cells = scratch;
      finder.select(tile, slots, count, overflow);
      return int'(slots[count > 0 ? count - 1 : 0].energy);
    endfunction

    // Sums at saturation, crowded tiles, extreme coefficients and thresholds met exactly
    function bit test_saturation(int stage);
      config_t setting;
      clean_streams = '1;
      if (stage > 0 && stage < 9)
        saturation_set(next_phase());
      case (stage)
        0: begin
          $display("saturation: coefficients zero");
          setting = '0;
          setting.enable = 1'b1;
          start_run(setting);
        end
        1: begin
          $display("saturation: coefficients 0 and 4095");
          setting = '0;
          setting.enable = 1'b1;
          setting.seed_threshold = 2000;
          setting.object_threshold = 1000;
          set_coefficient(setting, 0, VARIABLE_RETA, 0);
          set_coefficient(setting, 1, VARIABLE_RETA, 95);
          set_coefficient(setting, 2, VARIABLE_RETA, 4095);
          set_coefficient(setting, 0, VARIABLE_RHAD, 0);
          set_coefficient(setting, 1, VARIABLE_RHAD, 4095);
          set_coefficient(setting, 2, VARIABLE_RHAD, 0);
          set_coefficient(setting, 0, VARIABLE_WIDTH, 4095);
          set_coefficient(setting, 1, VARIABLE_WIDTH, 0);
          set_coefficient(setting, 2, VARIABLE_WIDTH, 0);
          configure(setting);
        end
        2: begin
          $display("saturation: coefficients 4095");
          setting = '0;
          setting.enable = 1'b1;
          for (int w = 0; w < WORKING_POINTS; w++)
            for (int v = 0; v < VARIABLES; v++)
              set_coefficient(setting, w, v, 4095);
          configure(setting);
        end
        3: begin
          $display("saturation: seed threshold 4095");
          setting = random_config(0, 0, 1'b1);
          setting.seed_threshold = 4095;
          configure(setting);
        end
        4: begin
          $display("saturation: object threshold 65535");
          setting = random_config(0, 0);
          setting.seed_threshold = 0;
          setting.object_threshold = 16'hffff;
          configure(setting);
        end
        5: begin
          $display("saturation: object threshold equal to an object's energy");
          setting = random_config(0, 0, 1'b1);
          setting.seed_threshold = 0;
          fill_carved(0, 4095);
          setting.object_threshold = OBJECT_THRESHOLD_BITS'(first_energy(3));
          configure(setting);
        end
        6: begin
          $display("saturation: crowded tiles");
          setting = random_config(0, 2000, 1'b1);
          setting.seed_threshold = 0;
          configure(setting);
        end
        7: begin
          $display("saturation: ratios equal to the coefficient");
          setting = '0;
          setting.enable = 1'b1;
          setting.seed_threshold = 100;
          for (int v = 0; v < VARIABLES; v++) begin
            set_coefficient(setting, 1, v, 256);
            set_coefficient(setting, 2, v, 257);
          end
          configure(setting);
        end
        8, 9, 10: begin
          if (stage > 8)
            boundary_set(next_phase(), saved_first);
          $display("saturation: ratios one count either side of the coefficients, set %0d", stage - 7);
          saved_first = boundary_config();
          configure(saved_first);
        end
        11: begin
          boundary_set(next_phase(), saved_first);
          $display("saturation: ratios on the partial products of single coefficient bits");
          configure(product_config(0));
        end
        default: begin
          if (stage >= 12 + PRODUCT_BLOCKS)
            return 1'b0;
          product_set(next_phase(), stage - 12);
          if (stage < 11 + PRODUCT_BLOCKS) begin
            configure(product_config(stage - 11));
          end else begin
            void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
            capture_check();
          end
        end
      endcase
      return 1'b1;
    endfunction

    // Streams early, late and restarted against the crossing timer
    function bit test_alignment(int stage);
      int offsets [STREAMS];
      int phase;
      int last;
      int shift;
      int low;
      int high;
      bit clash;

      case (stage)
        0: start_run(random_config(2000, 9000, 1'b1));
        1: begin
          // a halo stream ten cycles early must not take the phase
          $display("alignment: halo stream ten cycles early");
          phase = next_phase() + 20;
          on_time(offsets);
          offsets[0] = -10;
          send_run(phase, 4, offsets, 0);
          phase += 4 * CROSSING_CYCLES;

          // one stream late and one early by one to five cycles
          $display("alignment: early and late by 1 to 5");
          for (int d = 1; d <= 5; d++) begin
            on_time(offsets);
            offsets[(2 * d + 1) % STREAMS] = SILENT;
            fill_mix(0);
            add_crossing(phase, offsets);
            phase += CROSSING_CYCLES;
            on_time(offsets);
            offsets[(2 * d) % STREAMS] = d;
            offsets[(2 * d + 1) % STREAMS] = -d;
            fill_mix(0);
            add_crossing(phase, offsets);
            phase += CROSSING_CYCLES;
            on_time(offsets);
            offsets[(2 * d) % STREAMS] = SILENT;
            fill_mix(0);
            add_crossing(phase, offsets);
            phase += CROSSING_CYCLES;
          end

          // a repeated start in mid-crossing
          $display("alignment: repeated start in mid-crossing");
          on_time(offsets);
          fill_mix(0);
          add_crossing(phase, offsets);
          fill_mix(2);
          add_burst(4, phase + 14);
          phase += CROSSING_CYCLES;
          send_run(phase, 3, offsets, 0);
          phase += 3 * CROSSING_CYCLES;

          // short gaps keep the phase
          $display("alignment: short input gaps");
          phase += CROSSING_CYCLES;
          send_run(phase, 2, offsets, 0);
          phase += 4 * CROSSING_CYCLES;
          send_run(phase, 2, offsets, 0);
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        end
        2: begin
          // five streams do not lock the timer, six do
          $display("alignment: lock needs six streams");
          phase = next_phase() + 10;
          for (int r = 0; r < STREAMS; r++)
            offsets[r] = r < 5 ? 0 : SILENT;
          fill_mix(0);
          add_crossing(phase, offsets);
          phase += CROSSING_CYCLES;
          offsets[5] = 2;
          send_run(phase, 2, offsets, 0);
          phase += 2 * CROSSING_CYCLES;
          for (int r = 0; r < STREAMS; r++)
            offsets[r] = r == 5 ? 2 : 0;
          send_run(phase, 2, offsets, 0);
          phase += 2 * CROSSING_CYCLES;

          // a new phase is refused while a crossing is in flight
          $display("alignment: new phase while locked");
          last = phase - CROSSING_CYCLES;
          on_time(offsets);
          offsets[5] = SILENT;
          shift = 5;
          do begin
            clash = 1'b0;
            low = last + timer.flight_cycles - 6;
            high = last + timer.flight_cycles + 6;
            for (int k = 0; k < 6; k++)
              if (phase + shift + CROSSING_CYCLES * k >= low - 3 && phase + shift + CROSSING_CYCLES * k <= high + 3)
                clash = 1'b1;
            if (clash)
              shift++;
          end while (clash && shift < 24);
          send_run(phase + shift, 6, offsets, 0);
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
          capture_check();
        end
        3: begin
          // end with plain crossings and read the sticky flags
          on_time(offsets);
          send_run(next_phase() + 10, 3, offsets, -1);
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
          capture_check();
        end
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // Streams late by up to three cycles keep their data, later ones are flagged and zeroed
    function bit test_late(int stage);
      int offsets [STREAMS];
      int phase;

      if (stage == 0) begin
        start_run(random_config(2000, 9000, 1'b1));
        return 1'b1;
      end
      if (stage > 1)
        return 1'b0;

      clean_streams = '1;
      phase = next_phase() + 10;
      on_time(offsets);
      send_run(phase, 2, offsets, -1);
      phase += 2 * CROSSING_CYCLES;

      // every stream late by zero to three
      $display("late: streams 0 to 3 cycles late");
      for (int j = 0; j < 4; j++) begin
        for (int r = 0; r < STREAMS; r++)
          offsets[r] = (r + j) % 4;
        send_run(phase, 2, offsets, -1);
        phase += 3 * CROSSING_CYCLES;
      end
      for (int r = 0; r < STREAMS; r++)
        offsets[r] = PHASE_TOLERANCE;
      send_run(phase, 2, offsets, -1);
      phase += 3 * CROSSING_CYCLES;

      // half the streams four to seven cycles late
      $display("late: streams 4 to 7 cycles late");
      for (int j = 0; j < 2; j++) begin
        for (int r = 0; r < STREAMS; r++)
          offsets[r] = (r + j) % 2 ? 4 + (r + j) % 4 : 0;
        send_run(phase, 2, offsets, -1);
        phase += 3 * CROSSING_CYCLES;
      end

      // a few streams 10 or 11 cycles late, far outside the window but short of the next one
      $display("late: streams 10 and 11 cycles late");
      for (int j = 0; j < 3; j++) begin
        for (int r = 0; r < STREAMS; r++)
          offsets[r] = r % 3 == j ? 10 + (r / 3) % 2 : 0;
        send_run(phase, 2, offsets, -1);
        phase += 3 * CROSSING_CYCLES;
      end

      // gaps in sc_valid within the tolerance
      $display("late: valid gaps");
      for (int k = 0; k < 2; k++) begin
        fill_mix(1);
        for (int r = 0; r < STREAMS; r++)
          if (r == 2)
            add_burst(r, phase, BEATS_PER_CROSSING - 1, 10, 3);
          else if (r == 7)
            add_burst(r, phase + 1, BEATS_PER_CROSSING - 1, 20, 2);
          else
            add_burst(r, phase);
        phase += 2 * CROSSING_CYCLES;
      end
      void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
      capture_check();
      return 1'b1;
    endfunction

    // Silent streams, and old words after a core reset
    function bit test_freshness(int stage);
      config_t setting;
      int offsets [STREAMS];
      int phase;

      case (stage)
        0: begin
          setting = random_config(1000, 1000);
          setting.seed_threshold = 500;
          start_run(setting);
        end
        1: begin
          // stream 3 silent for 20 crossings and halo stream 9 for 20 crossings
          $display("freshness: silent streams");
          phase = next_phase() + 10;
          for (int k = 0; k < 32; k++) begin
            on_time(offsets);
            if (k >= 2 && k <= 21)
              offsets[3] = SILENT;
            if (k >= 5 && k <= 24)
              offsets[9] = SILENT;
            fill_mix(-1);
            add_crossing(phase + CROSSING_CYCLES * k, offsets);
          end
          phase += 32 * CROSSING_CYCLES;

          // crossing 32 uses slot 0 and tag 0, like the first crossing after the reset
          on_time(offsets);
          fill_mix(0);
          for (int eta = 28; eta < 32; eta++)
            set_middle(2, eta, 4000);
          set_hadronic(2, 7, 4000);
          add_crossing(phase, offsets);

          // reset after its words are written and before the last ones are read
          void'(step(STEP_UNTIL_CYCLE, phase + 31));
          wait_delay(0.1);
          void'(step(STEP_CORE_PIN, 0));
          void'(step(STEP_CORE_WAIT, CORE_RESET_CYCLES));
          wait_delay(0.2);
          void'(step(STEP_CORE_PIN, 1));
          recommit();
        end
        2: begin
          // stream 2 stops before word 15, stream 6 resumes one crossing late
          $display("freshness: partial stream after the core reset");
          phase = next_phase() + 10;
          on_time(offsets);
          offsets[6] = SILENT;
          offsets[2] = SILENT;
          fill_range(0, 30);
          put_cluster(2, 27, 3000);
          for (int eta = 28; eta < 32; eta++)
            set_middle(2, eta, 0);
          add_crossing(phase, offsets);
          add_burst(2, phase, 24);
          add_probe(phase, 1, 1, 27, 27, 1, -1, "seed beside a word lost after a core reset");
          on_time(offsets);
          send_run(phase + CROSSING_CYCLES, 4, offsets, -1);
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
          capture_check();
        end
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // Requests refused and read back, captures in traffic and in reset, a ring reset at an update edge
    function bit test_ring(int stage);
      int offsets [STREAMS];
      real lead [5];
      bench_step item;

      lead = '{0.05, 0.3, 1.0, 3.0, 9.5};
      on_time(offsets);
      clean_streams = '1;
      if (stage == 0) begin
        saved_first = random_config(2000, 8000);
        saved_second = random_config(2000, 8000);
        start_run(saved_first);
        capture_check();
        ring_load(ring_image(saved_second, $urandom));
      end else if (stage == 1) begin
        // an update during traffic is refused and read back through the ring
        $display("ring: update refused during traffic");
        send_run(next_phase() + 10, 10, offsets, -1);
        void'(step(STEP_CORE_WAIT, 4 * CROSSING_CYCLES));
        void'(step(STEP_RING_REQUEST, RING_UPDATE));
        expect_outcome(EXPECT_REFUSED, "the refused update met no traffic");
        ring_load(ring_image(saved_second, $urandom));
      end else if (stage == 2) begin
        // a capture during traffic reads the active configuration
        $display("ring: capture during traffic");
        send_run(next_phase() + 10, 12, offsets, -1);
        void'(step(STEP_CORE_WAIT, 4 * CROSSING_CYCLES));
        capture_check();
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
      end else if (stage == 3) begin
        // requests while the core is in reset are refused at once and shifting goes on
        $display("ring: requests during a core reset");
        wait_delay(0.3);
        void'(step(STEP_CORE_PIN, 0));
        void'(step(STEP_RING_WAIT, 20));
        void'(step(STEP_RING_REQUEST, RING_CAPTURE));
        expect_outcome(EXPECT_REFUSED, "the capture did not meet the core reset");
        ring_load(ring_image(saved_second, $urandom));
        void'(step(STEP_RING_REQUEST, RING_UPDATE));
        expect_outcome(EXPECT_REFUSED, "the update did not meet the core reset");
        ring_load(ring_image(saved_second, $urandom));
        wait_delay(0.3);
        void'(step(STEP_CORE_PIN, 1));
        void'(step(STEP_CORE_WAIT, 300));
        capture_check();
      end else if (stage < 9) begin
        // a ring reset just before the edge that takes an update
        $display("ring: ring reset %.2f ns before an update edge", lead[stage - 4]);
        saved_first = active;
        saved_second = random_config(2000, 8000, 1'b1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        ring_load(ring_image(saved_second, $urandom));
        void'(step(STEP_RING_PUSH, RING_UPDATE));
        void'(step(STEP_UNTIL_RING_DRIVEN, RING_UPDATE));
        wait_delay(RING_PERIOD - lead[stage - 4]);
        void'(step(STEP_RING_PIN, 0));
        void'(step(STEP_RING_WAIT, RING_RESET_CYCLES));
        wait_delay(0.4);
        void'(step(STEP_RING_PIN, 1));
        void'(step(STEP_RING_WAIT, 3 * REQUEST_CYCLES));
        void'(step(STEP_OVERRIDE, EXPECT_EITHER));
        void'(step(STEP_RING_REQUEST, RING_CAPTURE));
        void'(step(STEP_OVERRIDE, EXPECT_AUTO));
        ring_load(ring_image(saved_second, $urandom));
        resolve(saved_first, saved_second, "ring reset at an update edge");
      end else if (stage == 9) begin
        configure(saved_second);
      end else if (stage == 10) begin
        // frames follow the configuration
        send_run(next_phase() + 10, 4, offsets, -1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        capture_check();
      end else if (stage < 11 + 2 * STALE_LEADS) begin
        // A core reset 4 to 10 core cycles before the request edge is in force when the core first sees the
        // request, and ends before the ring side has closed it, so the core leaves reset with the request
        // still high. It must be refused, leave the ring as it was, and never be served later.
        if (stage == 11)
          $display("ring: core reset in force when a request opens");
        void'(step(STEP_OVERRIDE, EXPECT_REFUSED));
        void'(step(STEP_RING_PUSH, stage % 2 ? RING_CAPTURE : RING_UPDATE));
        void'(step(STEP_UNTIL_RING_DRIVEN, stage % 2 ? RING_CAPTURE : RING_UPDATE));
        wait_delay(RING_PERIOD - (4.5 + (stage - 11) / 2) * core_period);
        void'(step(STEP_CORE_PIN, 0));
        void'(step(STEP_CORE_WAIT, CORE_RESET_CYCLES));
        wait_delay(0.2);
        void'(step(STEP_CORE_PIN, 1));
        void'(step(STEP_RING_DRAIN));
        void'(step(STEP_OVERRIDE, EXPECT_AUTO));
        void'(step(STEP_RING_WAIT, REQUEST_CYCLES));
        void'(step(STEP_RING_PEEK, RING_BITS));
        ring_load(ring_image(saved_second, $urandom));
      end else if (stage == 11 + 2 * STALE_LEADS) begin
        // a fresh update after those resets is committed, and frames follow it
        configure(saved_second);
        capture_check();
        send_run(next_phase() + 10, 2, offsets, -1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        capture_check();
      end else if (request_sweep(stage - 12 - 2 * STALE_LEADS, REQUEST_LEAD_LOW, REQUEST_LEAD_HIGH)) begin
        return 1'b1;
      end else if (!swept) begin
        // the configuration still commits after the sweep, and frames follow it
        swept = 1'b1;
        configure(saved_second);
        send_run(next_phase() + 10, 2, offsets, -1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        capture_check();
      end else begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Resets in every cycle of an update handshake
    function bit test_handshake(int stage);
      int offsets [STREAMS];
      int i;

      if (stage == 0) begin
        start_run(random_config(2000, 8000));
        $display("handshake: core reset in each of %0d core cycles after the update edge", handshake_sweep);
        return 1'b1;
      end

      // a core reset in each core cycle after an update edge, then after a capture edge, each followed by a capture
      i = stage - 1;
      if (i < 2 * handshake_sweep) begin
        if (i == handshake_sweep)
          $display("handshake: core reset in each of %0d core cycles after the capture edge", handshake_sweep);
        void'(step(STEP_OVERRIDE, EXPECT_EITHER));
        void'(step(STEP_RING_PUSH, i < handshake_sweep ? RING_UPDATE : RING_CAPTURE));
        void'(step(STEP_UNTIL_SAMPLED));
        void'(step(STEP_CORE_WAIT, i % handshake_sweep));
        core_reset_pulse(CORE_RESET_CYCLES);
        void'(step(STEP_RING_DRAIN));
        void'(step(STEP_RING_WAIT, 2 * REQUEST_CYCLES));
        void'(step(STEP_OVERRIDE, EXPECT_AUTO));
        void'(step(STEP_RING_REQUEST, RING_CAPTURE));
        expect_outcome(EXPECT_DONE, "capture after the core reset was not expected to complete");
        if (i % 16 == 15 || i == 2 * handshake_sweep - 1)
          ring_load(ring_image(random_config(2000, 8000), $urandom));
        else
          void'(step(STEP_RING_PEEK, STATUS_ENABLE_BIT + 1));
        return 1'b1;
      end

      // a ring reset in each ring cycle after the update edge, then a capture
      i -= 2 * handshake_sweep;
      if (i == 0) begin
        $display("handshake: ring reset in each ring cycle after the update edge");
        configure(random_config(2000, 8000));
        return 1'b1;
      end
      i--;
      if (i <= REQUEST_CYCLES + 1) begin
        saved_first = active;
        saved_second = random_config(2000, 8000);
        ring_load(ring_image(saved_second, $urandom));
        void'(step(STEP_OVERRIDE, EXPECT_EITHER));
        void'(step(STEP_RING_PUSH, RING_UPDATE));
        void'(step(STEP_UNTIL_SAMPLED));
        void'(step(STEP_RING_WAIT, i));
        ring_reset_pulse(RING_RESET_CYCLES);
        void'(step(STEP_RING_WAIT, 3 * REQUEST_CYCLES));
        void'(step(STEP_RING_REQUEST, RING_CAPTURE));
        void'(step(STEP_OVERRIDE, EXPECT_AUTO));
        ring_load(ring_image(saved_second, $urandom));
        resolve(saved_first, saved_second, $sformatf("ring reset %0d cycles into an update", i));
        return 1'b1;
      end

      // frames follow the configuration that stands
      if (i == REQUEST_CYCLES + 2) begin
        on_time(offsets);
        clean_streams = '1;
        send_run(next_phase() + 10, 4, offsets, -1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        capture_check();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // A core reset at each word of a frame, then the next frame whole
    function bit test_frame_reset(int stage);
      int offsets [STREAMS];
      int phase;
      int word;
      int target;

      on_time(offsets);
      clean_streams = '1;
      if (stage == 0) begin
        start_run(random_config(1000, 6000, 1'b1));
        return 1'b1;
      end

      // learn the latency from one crossing
      if (stage == 1) begin
        send_run(next_phase() + 10, 1, offsets, -1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        return 1'b1;
      end

      word = (stage - 2) / 2;
      if (word < FRAME_WORDS && stage % 2 == 0) begin
        $display("frame reset: core reset at frame word %0d", word);
        phase = next_phase() + 10;
        send_run(phase, 6, offsets, -1);
        target = phase + 2 * CROSSING_CYCLES + latency_reference - (FRAME_WORDS - 1) + word;
        void'(step(STEP_UNTIL_CYCLE, target));
        wait_delay(0.1);
        void'(step(STEP_CORE_PIN, 0));
        call(CALL_STOP_TRAFFIC);
        void'(step(STEP_CORE_WAIT, CORE_RESET_CYCLES));
        wait_delay(0.2);
        void'(step(STEP_CORE_PIN, 1));
        recommit();
        return 1'b1;
      end
      if (word < FRAME_WORDS) begin
        send_run(next_phase() + 10, 2, offsets, -1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        return 1'b1;
      end
      if (word == FRAME_WORDS && stage % 2 == 0) begin
        capture_check();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Watched requests that meet a core reset of 16 cycles, the reset falling from lead_low to
    // lead_high core cycles after the request edge, at ring periods from 10 ns up to 15.9 ns. Above
    // 14.2 ns the specified minimum is one ring period, so the longer periods try a single reset below
    // it. Returns 0 once the sweep is done.
    function bit request_sweep(int index, int lead_low, int lead_high);
      int trials;
      int trial;
      int period_index;
      int lead;
      int kind;
      real periods [3];

      periods = '{10.0, 12.3, 14.9};
      trials = 2 * (lead_high - lead_low + 1);
      trial = index % (trials + 1);
      period_index = index / (trials + 1);
      if (period_index >= 3)
        return 1'b0;

      if (trial == 0) begin
        $display("%s: ring period %.1f ns, core reset %0d to %0d core cycles after the request edge",
                 test_name, periods[period_index], lead_low, lead_high);
        call(CALL_RING_PERIOD, int'(periods[period_index] * 1000.0));
        void'(step(STEP_RING_WAIT, 4));
        return 1'b1;
      end

      // updates only where the core reset is in force before the commit, so that ring_dout shows the outcome
      lead = lead_low + (trial - 1) / 2;
      kind = trial % 2 == 1 && lead <= 4 ? RING_WATCH_UPDATE : RING_WATCH_CAPTURE;
      void'(step(STEP_RING_PREPARE, kind));
      void'(step(STEP_RING_PUSH, RING_MARK));
      void'(step(STEP_RING_PUSH, kind));
      void'(step(STEP_UNTIL_RING_DRIVEN, RING_MARK));
      wait_delay(2.0 * periods[period_index] + (lead + ($urandom % 100) / 100.0) * core_period);
      void'(step(STEP_CORE_PIN, 0));
      void'(step(STEP_CORE_WAIT, CORE_RESET_CYCLES));
      wait_delay(0.2);
      void'(step(STEP_CORE_PIN, 1));
      void'(step(STEP_RING_DRAIN));

      // read the configuration back at the end of each period, then return to 10 ns
      if (trial == trials) begin
        call(CALL_WATCH_REPORT);
        void'(step(STEP_CORE_WAIT, RELEASE_SETTLE));
        capture_check();
        if (period_index == 2) begin
          call(CALL_RING_PERIOD, int'(RING_PERIOD * 1000.0));
          void'(step(STEP_RING_WAIT, 4));
        end
      end
      return 1'b1;
    endfunction


    sweep_item sweep_plan [$];
    int sweep_planned = 0;

    function void add_plan(int action, real period, int reset, int offset = 0, int kind = RING_IDLE);
      sweep_item item;
      item = new();
      item.action = action;
      item.period = period;
      item.reset = reset;
      item.offset = offset;
      item.kind = kind;
      sweep_plan.push_back(item);
      if (action == PLAN_REQUEST)
        sweep_planned++;
    endfunction

    // Requests against the end of a core reset, a ring reset and both, at ring periods up to 15.9 ns,
    // with 16-cycle core resets also where one ring period is longer. A stride above 1 takes every
    // stride-th place, another set at each period, so the periods together cover every place.
    function void plan_sweep();
      real periods [4];
      int low;
      int stride;

      periods = '{10.0, 12.3, 14.9, 15.9};
      stride = release_stride < 3 ? release_stride : 3;
      for (int p = 0; p < 4; p++) begin
        add_plan(PLAN_PERIOD, periods[p], RESET_CORE);

        // the core reset falls from 4 core cycles after the request edge to its own length and five ring periods before it
        // An update more than 80 core cycles after the reset may meet the end of the 100-cycle idle wait, so only
        // captures go there. The updates come first: they need ones in the ring, and every capture done after a
        // core reset loads a zero configuration.
        low = -(CORE_RESET_CYCLES + 4 + int'($ceil(5.0 * periods[p] / core_period)));
        for (int lead = 4 - p % release_stride; lead >= -CORE_RESET_CYCLES - 80; lead -= release_stride)
          add_plan(PLAN_REQUEST, periods[p], RESET_CORE, lead, RING_UPDATE);
        for (int lead = 4 - p % release_stride; lead >= low; lead -= release_stride)
          add_plan(PLAN_REQUEST, periods[p], RESET_CORE, lead, RING_CAPTURE);
        add_plan(PLAN_REPORT, periods[p], RESET_CORE);

        // the request from 9 ring edges before the ring reset rises to edge 8 after it
        // An update open across a ring reset alone may or may not commit, so only captures go there.
        for (int reset = RESET_RING; reset <= RESET_BOTH; reset++) begin
          for (int place = -9 + p % stride; place <= 8; place += stride) begin
            add_plan(PLAN_REQUEST, periods[p], reset, place, RING_CAPTURE);
            if (reset == RESET_BOTH || place >= -1)
              add_plan(PLAN_REQUEST, periods[p], reset, place, RING_UPDATE);
          end
          add_plan(PLAN_REPORT, periods[p], reset);
        end
      end
    endfunction

    function void wait_until(real delay, bit clear_of_core = 1'b0);
      bench_step item;
      item = step(STEP_AT, clear_of_core);
      item.delay = delay;
    endfunction

    // One swept request with its reset pulses, timed from the request edge
    function void sweep_request(sweep_item item);
      bench_step entry;
      real fall;
      real rise;
      int ahead;
      bit hold;

      if (item.reset == RESET_CORE) begin
        fall = (item.offset + ($urandom % 100) / 100.0) * core_period;
        rise = 0.0;
        hold = 1'b0;
      end else begin
        fall = (-item.offset - RING_RESET_CYCLES + 0.15 + 0.7 * ($urandom % 100) / 100.0) * item.period;
        rise = (-item.offset + 0.15 + 0.7 * ($urandom % 100) / 100.0) * item.period;
        hold = item.offset >= -1;
      end
      ahead = int'($ceil((0.5 - fall) / item.period)) - 1;
      if (ahead < 0)
        ahead = 0;

      // A request after a ring reset meets a cleared ring, so the bench stops shifting until the request must
      // have closed, and done and refused then show apart. An update with both resets meets a ring that the
      // last ring reset cleared, and is taken as it stands.
      if (!hold && !(item.reset == RESET_BOTH && item.kind == RING_UPDATE)) begin
        entry = step(STEP_RING_PREPARE, item.kind);
        entry.argument = ahead;
      end
      entry = step(STEP_RING_EPISODE, item.kind);
      entry.argument = item.reset;
      entry.ahead = ahead;
      entry.hold = hold;
      void'(step(STEP_UNTIL_RING_DRIVEN, RING_EPISODE));

      // pulse the resets at their minimum lengths
      wait_until(fall, item.reset != RESET_RING);
      if (item.reset != RESET_RING)
        void'(step(STEP_CORE_PIN, 0));
      if (item.reset != RESET_CORE)
        void'(step(STEP_RING_PIN, 0));
      if (item.reset != RESET_RING) begin
        void'(step(STEP_CORE_WAIT, CORE_RESET_CYCLES));
        wait_delay(0.2);
        void'(step(STEP_CORE_PIN, 1));
      end
      if (item.reset != RESET_CORE) begin
        wait_until(rise);
        void'(step(STEP_RING_PIN, 1));
      end
      void'(step(STEP_RING_DRAIN));
    endfunction

    function void run_plan(sweep_item item);
      case (item.action)
        PLAN_PERIOD: begin
          $display("%s: ring period %.1f ns", test_name, item.period);
          call(CALL_RING_PERIOD, int'(item.period * 1000.0));
          void'(step(STEP_RING_WAIT, 4));
        end
        PLAN_REQUEST: sweep_request(item);
        default: begin
          // read the active configuration back after each reset kind, and leave random bits in the ring
          call(CALL_SWEEP_REPORT, item.reset);
          void'(step(STEP_CORE_WAIT, RELEASE_SETTLE));
          void'(step(STEP_RING_REQUEST, RING_CAPTURE));
          void'(step(STEP_RING_PEEK, RING_BITS));
        end
      endcase
    endfunction

    function void sweep_report(int kind);
      string names [3];
      names = '{"core reset alone", "ring reset alone", "both resets"};
      $display("%s: ring period %.1f ns, %s: %0d requests (%0d open across the core reset, %0d opened in it, %0d in the %0d ring edges after it of which %0d refused, %0d later)",
               test_name, ring_period, names[kind], swept_requests[kind], swept_across[kind], swept_in_reset[kind],
               swept_either[kind], SEEN_EDGES, swept_either_refused[kind], swept_served[kind]);
      $display("%s: ring period %.1f ns, %s: %0d refused (%0d before edge k+%0d), %0d done, %0d ignored in the ring reset, %0d cleared by it, closed at edges k+%0d to k+%0d",
               test_name, ring_period, names[kind], swept_refused[kind], swept_refused_early[kind], ACK_EDGES,
               swept_done[kind], swept_ignored[kind], swept_cleared[kind], swept_earliest[kind], swept_latest[kind]);
      clear_sweep_figures(kind);
    endfunction

    // Requests swept against the end of each reset, among them those that open after a core reset has ended
    // but before the ring side has seen it
    function bit test_release_requests(int stage);
      int offsets [STREAMS];

      if (stage == 0) begin
        saved_first = random_config(2000, 8000);
        start_run(saved_first);
        capture_check();
        plan_sweep();
        $display("%s: %0d requests, stride %0d", test_name, sweep_planned, release_stride);
        return 1'b1;
      end
      if (stage - 1 < sweep_plan.size()) begin
        run_plan(sweep_plan[stage - 1]);
        return 1'b1;
      end

      // a configuration and frames after the sweep
      if (!swept) begin
        swept = 1'b1;
        if (swept_total != sweep_planned)
          fail($sformatf("%0d of %0d swept requests were judged", swept_total, sweep_planned));
        call(CALL_RING_PERIOD, int'(RING_PERIOD * 1000.0));
        void'(step(STEP_RING_WAIT, 4));
        configure(saved_first);
        on_time(offsets);
        clean_streams = '1;
        send_run(next_phase() + 10, 2, offsets, -1);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        capture_check();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Each reset alone in traffic, both at their minimum from a random state, and an access right after each
    function bit test_resets(int stage);
      int offsets [STREAMS];
      int phase;
      int release_cycle;

      on_time(offsets);
      case (stage)
        0: begin
          saved_first = random_config(2000, 8000, 1'b1);
          start_run(saved_first);
          capture_check();
        end
        1: begin
          // reach a random state with junk on every pin
          $display("resets: random state");
          call(CALL_CHECKING, 0);
          call(CALL_JUNK, 2);
          void'(step(STEP_OVERRIDE, EXPECT_EITHER));
          for (int k = 0; k < 40; k++) begin
            if ($urandom % 8 == 0)
              void'(step(STEP_RING_PUSH, $urandom % 2 ? RING_CAPTURE : RING_UPDATE));
            else
              void'(step(STEP_RING_PUSH, $urandom % 2 ? RING_SHIFT_ONE : RING_SHIFT_ZERO));
            void'(step(STEP_RING_WAIT, $urandom % 8 == 0 ? REQUEST_CYCLES + 2 : 1));
          end

          // both resets together at their minimum lengths, each with an access right after it
          wait_delay(0.25);
          void'(step(STEP_CORE_PIN, 0));
          void'(step(STEP_RING_PIN, 0));
          call(CALL_CHECKING, 1);
          call(CALL_JUNK, 0);
          call(CALL_STOP_TRAFFIC);
          call(CALL_CLEAR_RING);
          void'(step(STEP_OVERRIDE, EXPECT_AUTO));
          void'(step(STEP_CORE_WAIT, CORE_RESET_CYCLES - 1));
          call(CALL_FIRST_CYCLE_TRAFFIC);
          void'(step(STEP_CORE_WAIT, 1));
          wait_delay(0.2);
          void'(step(STEP_CORE_PIN, 1));
          void'(step(STEP_UNTIL_RING_LOW, RING_RESET_CYCLES - 1));
          void'(step(STEP_RING_PUSH, RING_UPDATE));
          void'(step(STEP_UNTIL_RING_LOW, RING_RESET_CYCLES));
          wait_delay(0.5);
          void'(step(STEP_RING_PIN, 1));
          void'(step(STEP_RING_WAIT, REQUEST_CYCLES));
          ring_load(ring_image(saved_first, $urandom));
          recommit();
        end
        2: begin
          send_run(next_phase() + 10, 3, offsets, -1);
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
          capture_check();
        end
        3: begin
          // a core reset alone in traffic, released as a crossing starts
          $display("resets: core reset alone in traffic");
          phase = next_phase() + 10;
          send_run(phase, 12, offsets, -1);
          release_cycle = phase + 4 * CROSSING_CYCLES;
          void'(step(STEP_UNTIL_CYCLE, release_cycle - CORE_RESET_CYCLES));
          wait_delay(0.3);
          void'(step(STEP_CORE_PIN, 0));
          void'(step(STEP_CORE_WAIT, CORE_RESET_CYCLES));
          wait_delay(0.3);
          void'(step(STEP_CORE_PIN, 1));
          call(CALL_RELEASE_AT, release_cycle);
          recommit();
        end
        4: begin
          send_run(next_phase() + 10, 3, offsets, -1);
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
          capture_check();
        end
        5: begin
          // a ring reset alone in traffic, with a capture in the first ring cycle after it
          $display("resets: ring reset alone in traffic");
          clean_streams = '1;
          send_run(next_phase() + 10, 24, offsets, -1);
          void'(step(STEP_CORE_WAIT, 3 * CROSSING_CYCLES));
          wait_delay(0.7);
          ring_reset_then(RING_CAPTURE);
          ring_load(ring_image(saved_first, $urandom));
          capture_check();
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        end
        6: begin
          // a ring reset alone while idle, with an update in the first ring cycle after it
          $display("resets: ring reset alone while idle");
          wait_delay(2.1);
          ring_reset_then(RING_UPDATE);
          capture_check();
        end
        7: begin
          send_run(next_phase() + 10, 3, offsets, -1);
          void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        end
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // Send one relock case: every stream on time up to crossing moved and at its offset from there on, then judge
    // it and read the sticky flags. A crossing that the move would cut short is left out, so every burst is whole.
    function void send_relock(string name, int count, int moved, int offsets [STREAMS], int shift, bit moves);
      int late [STREAMS];
      int phase;
      int start;
      bit cut;

      $display("%s: %s", test_name, name);
      cut = 1'b0;
      for (int r = 0; r < STREAMS; r++)
        cut |= moved > 0 && offsets[r] != SILENT && offsets[r] < 0;
      phase = next_phase() + 10;
      relock_active = 1'b1;
      relock_name = name;
      relock_base = phase;
      relock_shift = shift;
      relock_sent = count;
      relock_moved = moved;
      relock_moves = moves;
      relock_frames = 0;
      relock_first_new = -1;
      relock_decision = -(1 << 30);
      relock_faults = 0;
      foreach (relock_seen[side, k])
        relock_seen[side][k] = 0;

      // schedule the crossings and note each start
      for (int k = 0; k < count; k++) begin
        for (int r = 0; r < STREAMS; r++)
          late[r] = k < moved ? 0 : offsets[r];
        fill_mix(0);
        relock_data[k] = scratch;
        for (int r = 0; r < STREAMS; r++)
          relock_starts[k][r] = (cut && k == moved - 1) || late[r] == SILENT ? SILENT : CROSSING_CYCLES * k + late[r];
        if (!(cut && k == moved - 1))
          add_crossing(phase + CROSSING_CYCLES * k, late);
      end

      // find the first start at the new phase, which the bound counts from
      relock_first_moved = 1 << 30;
      for (int k = moved; k < count; k++)
        for (int r = 0; r < STREAMS; r++) begin
          start = relock_starts[k][r];
          if (start != SILENT && start < relock_first_moved && start >= shift + CROSSING_CYCLES * k - PHASE_TOLERANCE
              && start <= shift + CROSSING_CYCLES * k + PHASE_TOLERANCE)
            relock_first_moved = start;
        end
      relock_deadline = (relock_first_moved + RELOCK_LIMIT - shift) / CROSSING_CYCLES;

      void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
      call(CALL_RELOCK_REPORT);
      capture_check();
    endfunction

    // Streams that leave the locked phase together, the majority or not, crossing after crossing
    function bit test_relock_majority(int stage);
      bit [STREAMS-1:0] movers [9];
      int shifts [9];
      int spreads [9];
      string names [9];
      int offsets [STREAMS];
      int index;
      int spread;

      movers = '{10'h3fe, 10'h1ff, 10'h3bb, 10'h36d, 10'h1d6, 10'h3f7, 10'h2ef, 10'h2aa, 10'h3e0};
      shifts = '{14, 7, 21, 10, 14, 4, 24, 14, 5};
      spreads = '{0, 0, 0, 3, 0, 0, 0, 0, 3};
      names = '{"stream 0 stays, nine streams move 14 cycles later",
                "halo stream 9 stays, nine streams move 7 cycles later",
                "streams 2 and 6 stay, eight streams move 21 cycles later",
                "streams 1, 4 and 7 stay, seven streams move 10 to 13 cycles later",
                "streams 0, 3, 5 and 9 stay, six streams move 14 cycles later",
                "stream 3 stays, nine streams move 4 cycles later",
                "streams 4 and 8 stay, eight streams move 24 cycles later",
                "odd streams move 14 cycles later, five against five",
                "streams 5 to 9 move 5 to 8 cycles later, five against five"};
      if (stage == 0) begin
        start_run(random_config(2000, 9000, 1'b1));
        relock_number = -1;
        relock_leftover = '0;
        return 1'b1;
      end
      index = stage - 1;
      if (index >= $size(movers))
        return 1'b0;

      // four aligned crossings lock the timer, then the movers start later in every crossing
      clean_streams = '1;
      spread = 0;
      for (int r = 0; r < STREAMS; r++) begin
        offsets[r] = 0;
        if (movers[index][r]) begin
          offsets[r] = shifts[index] + spread;
          spread = spread < spreads[index] ? spread + 1 : 0;
        end
      end
      send_relock(names[index], RELOCK_CROSSINGS, RELOCK_ALIGNED, offsets, shifts[index],
                  $countones(movers[index]) >= LOCK_STREAMS);
      return 1'b1;
    endfunction

    // A majority that moves by three and four cycles, partly within the old tolerance, and input that must hold
    // its lock
    function bit test_relock_split(int stage);
      int plans [20][STREAMS];
      int counts [20];
      int moved [20];
      int shifts [20];
      bit holds [20];
      string names [20];
      int index;

      plans = '{'{4, 3, 3, 4, 4, 3, 4, 3, 4, 3},
                '{3, 3, 3, 3, 3, 4, 4, 4, 4, 4},
                '{3, 4, 3, 4, 3, 4, 3, 4, 3, 4},
                '{4, 4, 4, 4, 4, 3, 3, 3, 3, 3},
                '{-4, -3, -3, -4, -4, -3, -4, -3, -4, -3},
                '{-4, -3, -4, -3, -4, -3, -4, -3, -4, -3},
                '{3, 3, 3, 3, 3, 3, 4, 3, 3, 3},
                '{4, 3, 3, 3, 3, 3, 3, 3, 3, 4},
                '{3, 3, 4, 3, 3, 4, 3, 3, 4, 3},
                '{3, 4, 3, 4, 3, 3, 4, 3, 4, 3},
                '{-3, -3, -3, -3, -4, -3, -3, -3, -3, -3},
                '{3, 4, 4, 3, 4, 3, 4, 4, 3, 4},
                '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4},
                '{2, 4, 2, 2, 4, 4, 2, 4, 2, 4},
                '{4, 1, 4, 1, 1, 4, 1, 4, 1, 4},
                '{-3, -6, -3, -6, -3, -6, -3, -6, -3, -6},
                '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3},
                '{1, 1, 1, 1, 1, 3, 3, 3, 3, 3},
                '{3, 3, 0, 3, 3, 3, 3, 4, 3, 3},
                '{-3, 0, 0, 0, 0, 1, 1, 1, 1, 1}};
      counts = '{34, 14, 14, 14, 15, 15, 14, 14, 14, 14, 15, 14, 14, 14, 14, 15, 14, 14, 36, 20};
      moved = '{4, 4, 4, 4, 5, 5, 4, 4, 4, 4, 5, 4, 4, 4, 4, 5, 4, 4, 0, 0};
      shifts = '{3, 3, 3, 3, -4, -4, 3, 3, 3, 3, -4, 3, 4, 2, 1, -6, 3, 1, 3, 1};
      holds = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
      names = '{"streams 1, 2, 5, 7 and 9 start 3 cycles late, the other five 4 cycles late",
                "streams 0 to 4 start 3 cycles late, streams 5 to 9 4 cycles late",
                "even streams start 3 cycles late, odd streams 4 cycles late",
                "streams 5 to 9 start 3 cycles late, streams 0 to 4 4 cycles late",
                "streams 1, 2, 5, 7 and 9 start 3 cycles early, the other five 4 cycles early",
                "odd streams start 3 cycles early, even streams 4 cycles early",
                "stream 6 starts 4 cycles late, nine streams 3 cycles late",
                "streams 0 and 9 start 4 cycles late, eight streams 3 cycles late",
                "streams 2, 5 and 8 start 4 cycles late, seven streams 3 cycles late",
                "streams 1, 3, 6 and 8 start 4 cycles late, six streams 3 cycles late",
                "stream 4 starts 4 cycles early, nine streams 3 cycles early",
                "six streams start 4 cycles late, four streams 3 cycles late",
                "all ten streams start 4 cycles late",
                "streams 0, 2, 3, 6 and 8 start 2 cycles late, the other five 4 cycles late",
                "streams 1, 3, 4, 6 and 8 start 1 cycle late, the other five 4 cycles late",
                "odd streams start 6 cycles early, even streams 3 cycles early, accepted as the timer leaves",
                "all ten streams move 3 cycles later, within the tolerance",
                "streams 0 to 4 move 1 cycle later, streams 5 to 9 3 cycles later, within the tolerance",
                "steady input: stream 2 at t, stream 7 at t + 4, eight streams at t + 3",
                "steady input: stream 0 at t - 3, streams 1 to 4 at t, streams 5 to 9 at t + 1"};
      if (stage == 0) begin
        start_run(random_config(2000, 9000, 1'b1));
        relock_number = -1;
        relock_leftover = '0;
        return 1'b1;
      end
      index = stage - 1;
      if (index >= $size(counts))
        return 1'b0;

      // the timer must leave and relock on every case but those within the tolerance and the steady ones
      clean_streams = '1;
      send_relock(names[index], counts[index], moved[index], plans[index], shifts[index], !holds[index]);
      return 1'b1;
    endfunction

    function void check_status(bit [STREAMS-1:0] alignment, bit [STREAMS-1:0] stale, string name);
      bit [RING_BITS-1:0] image;
      image = collected_image();
      if (collected.size() < STATUS_BITS) begin
        fail($sformatf("%s: %0d status bits read", name, collected.size()));
        return;
      end
      if (image[STATUS_OUTCOME_LSB +: 2] != OUTCOME_DONE)
        fail($sformatf("%s: outcome %b, expected 01", name, image[STATUS_OUTCOME_LSB +: 2]));
      if (image[STATUS_ALIGNMENT_LSB +: STREAMS] != alignment || image[STATUS_STALE_LSB +: STREAMS] != stale)
        fail($sformatf("%s: sticky alignment flags %03h and stale flags %03h, expected %03h and %03h", name,
                       image[STATUS_ALIGNMENT_LSB +: STREAMS], image[STATUS_STALE_LSB +: STREAMS], alignment, stale));
      else
        $display("%s: %s: sticky alignment flags %03h, stale flags %03h", test_name, name, alignment, stale);
    endfunction

    // One ring reset against a capture, falling the given time after edge k - 1, or a flag set near a capture
    function void reset_capture_case(int kind, real fall, int lone);
      int offsets [STREAMS];
      int phase;
      int marker;
      bit [STREAMS-1:0] alignment;
      bit [STREAMS-1:0] stale;
      bench_step item;
      string name;

      case (kind)
        CASE_CUT: name = $sformatf("ring reset %.1f ns after edge k-1 cuts the capture", fall);
        CASE_CONTROL: name = $sformatf("ring reset %.1f ns after edge k-1 without a capture", fall);
        CASE_CUT_READ: name = $sformatf("ring reset %.1f ns after edge k-1 cuts the capture, ring read before the next", fall);
        CASE_COPY_TO_LOAD: name = $sformatf("stream %0d starts alone %0d core cycles after the capture edge", LONE_STREAM, lone);
        CASE_LOADED: name = $sformatf("ring reset %.1f ns after edge k-1 clears the ring after the capture's load", fall);
        default: name = $sformatf("stream %0d starts alone %0d core cycles after the capture edge, ring reset %.1f ns after edge k-1",
                                  LONE_STREAM, lone, fall);
      endcase
      $display("ring_reset_capture: %s", name);

      // a crossing in which one stream starts again 12 cycles in, which sets its sticky alignment and stale flags
      // The restart sends one beat and no word. A whole burst would write the next crossing's slot with its tag,
      // and the next case would read those words as fresh, a limit of the specification.
      alignment = '0;
      stale = '0;
      if (kind != CASE_COPY_TO_LOAD) begin
        on_time(offsets);
        phase = next_phase() + 10;
        fill_mix(0);
        add_crossing(phase, offsets);
        add_burst(RESTART_STREAM, phase + 12, 0);
        alignment[RESTART_STREAM] = 1'b1;
        stale[RESTART_STREAM] = 1'b1;
      end
      void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));

      // capture at edge k, or only mark it
      marker = kind == CASE_CONTROL ? RING_MARK : RING_CAPTURE;
      void'(step(STEP_RING_PUSH, marker));
      void'(step(STEP_UNTIL_RING_DRIVEN, marker));
      if (kind == CASE_COPY_TO_LOAD || kind == CASE_CUT_AFTER_COPY) begin
        call(CALL_LONE_START, lone);
        alignment[LONE_STREAM] = 1'b1;
      end

      // a flag set near a capture that is done shows in exactly one of two captures
      if (kind == CASE_COPY_TO_LOAD) begin
        call(CALL_DOUBT, 1 << LONE_STREAM);
        void'(step(STEP_RING_DRAIN));
        void'(step(STEP_RING_PEEK, STATUS_BITS));
        call(CALL_SETTLE_DOUBT);
        void'(step(STEP_UNTIL_QUIET, IDLE_SAFE));
        void'(step(STEP_RING_REQUEST, RING_CAPTURE));
        expect_outcome(EXPECT_DONE, "second capture not expected to complete");
        void'(step(STEP_RING_PEEK, STATUS_BITS));
        call(CALL_CHECK_ONCE, lone);
        return;
      end

      // the ring reset at its minimum length, released clear of a ring edge
      wait_delay(fall);
      void'(step(STEP_RING_PIN, 0));
      wait_delay(RING_RESET_CYCLES * RING_PERIOD + 1.5);
      void'(step(STEP_RING_PIN, 1));
      void'(step(STEP_RING_WAIT, FIRST_RING_ACCESS - 1));
      if (kind == CASE_CUT_READ) begin
        void'(step(STEP_RING_PEEK, RING_BITS));
        call(CALL_CHECK_CLEARED);
      end

      // the next capture at edge 5 after the release must deliver every flag that no loaded capture took
      if (kind == CASE_LOADED) begin
        alignment = '0;
        stale = '0;
      end
      void'(step(STEP_RING_REQUEST, RING_CAPTURE));
      expect_outcome(EXPECT_DONE, "capture after the ring reset not expected to complete");
      void'(step(STEP_RING_PEEK, STATUS_BITS));
      item = step(STEP_CHECK_STATUS, alignment);
      item.argument = stale;
      item.name = name;
    endfunction

    // Ring resets that cut a capture before its load or clear the ring after it, the same resets alone, and flags
    // set near a capture
    function bit test_ring_reset_capture(int stage);
      real falls [10];
      int lones [13];
      int index;

      falls = '{0.6, 2.9, 5.3, 7.6, 9.4, 10.6, 12.9, 15.3, 17.6, 19.4};
      lones = '{-8, -4, 0, 2, 4, 6, 8, 12, 16, 20, 26, 32, 40};
      if (stage == 0) begin
        start_run(random_config(2000, 9000, 1'b1));
        capture_check();
        ring_release_quiet = FIRST_RING_ACCESS - 1;
        return 1'b1;
      end

      // each placement cut and alone, every other one also read before the next capture
      index = stage - 1;
      if (index < 3 * $size(falls)) begin
        if (index % 3 == 2 && (index / 3) % 2 == 1)
          return 1'b1;
        reset_capture_case(index % 3, falls[index / 3], 0);
        return 1'b1;
      end
      index -= 3 * $size(falls);
      if (index < $size(lones)) begin
        reset_capture_case(CASE_COPY_TO_LOAD, 0.0, lones[index]);
        return 1'b1;
      end
      index -= $size(lones);
      if (index < 2) begin
        reset_capture_case(CASE_CUT_AFTER_COPY, index == 0 ? 12.9 : 2.9, index == 0 ? 6 : 4);
        return 1'b1;
      end

      // a reset first seen at edge k + 2 clears the ring side at edge k + 4, after the load at k + 3
      if (index < 4) begin
        reset_capture_case(CASE_LOADED, index == 2 ? 21.4 : 26.3, 0);
        return 1'b1;
      end
      if (index == 4) begin
        $display("ring_reset_capture: a flag set near a capture showed in the first capture %0d times, in the second %0d times",
                 deliveries[0], deliveries[1]);
        capture_check();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Hold both resets and clear what a test leaves set, so that the next one starts as from power-up
    function void next_test(string name);
      $display("test %s done: %0d frames checked and %0d errors so far, both resets, then test %s", test_name,
               frames_checked, errors, name);
      test_name = name;
      clean_streams = '0;
      junk_level = 0;
      checking = 1'b1;
      measure_interval = 1'b0;
      request_override = EXPECT_AUTO;
      ring_release_quiet = RELEASE_WINDOW;
      swept = 1'b0;
      wait_delay(0.25);
      void'(step(STEP_CORE_PIN, 0));
      void'(step(STEP_RING_PIN, 0));
    endfunction

    function bit run_stage(int stage);
      case (test_name)
        "workload": return test_workload(stage);
        "ties": return test_ties(stage);
        "saturation": return test_saturation(stage);
        "alignment": return test_alignment(stage);
        "late": return test_late(stage);
        "freshness": return test_freshness(stage);
        "ring": return test_ring(stage);
        "handshake": return test_handshake(stage);
        "frame_reset": return test_frame_reset(stage);
        "resets": return test_resets(stage);
        "release_requests": return test_release_requests(stage);
        "relock_majority": return test_relock_majority(stage);
        "relock_split": return test_relock_split(stage);
        "ring_reset_capture": return test_ring_reset_capture(stage);
        default: begin
          $display("BENCH FAIL: unknown test %s", test_name);
          $finish;
        end
      endcase
      return 1'b0;
    endfunction

  endclass

  bench tb;
  real core_period;
  real core_high;
  event core_tick;
  event ring_tick;

  // Clocks

  initial begin
    core_period = 0.891;
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    #(core_period - core_high);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  // The ring period may change between cycles; a test sets it through the bench.
  initial begin
    real period;
    #(RING_OFFSET);
    forever begin
      period = tb != null ? tb.ring_period : RING_PERIOD;
      ring_clk = 1'b1;
      #(period / 2.0);
      ring_clk = 1'b0;
      #(period / 2.0);
    end
  end

  always @(posedge core_clk) begin
    if (tb != null) begin
      tb.core_rst_n = core_rst_n;
      tb.sc_data = sc_data;
      tb.sc_valid = sc_valid;
      tb.sc_start = sc_start;
      tb.tob_data = tob_data;
      tb.tob_valid = tob_valid;
      tb.tob_frame = tob_frame;
      tb.core_edge();
      sc_data <= tb.next_data;
      sc_valid <= tb.next_valid;
      sc_start <= tb.next_start;
      -> core_tick;
    end
  end

  always @(posedge ring_clk) begin
    if (tb != null) begin
      tb.ring_rst_n = ring_rst_n;
      tb.ring_dout = ring_dout;
      tb.ring_edge();
      ring_shift <= tb.next_shift;
      ring_din <= tb.next_din;
      ring_update <= tb.next_update;
      ring_capture <= tb.next_capture;
      -> ring_tick;
    end
  end

  // Perform one step; this is the only place that waits
  task automatic execute(bench_step item);
    int start;
    real target;
    real phase;
    start = tb.core_cycle;
    case (item.kind)
      STEP_CORE_WAIT: repeat (item.count) @(core_tick);
      STEP_RING_WAIT: repeat (item.count) @(ring_tick);
      STEP_DELAY: #(item.delay);
      STEP_AT: begin
        target = tb.episode_request_time + item.delay;

        // keep a core pin change clear of the core clock edges
        if (item.count == 1) begin
          phase = target - (core_period - core_high);
          phase -= $floor(phase / core_period) * core_period;
          if (phase < 0.03 || phase > core_period - 0.03)
            target += 0.06;
        end
        if (target < $realtime)
          tb.bench_fault("a reset pin change of a swept request falls before its step");
        else
          #(target - $realtime);
      end
      STEP_CORE_PIN: core_rst_n = item.count[0];
      STEP_RING_PIN: ring_rst_n = item.count[0];
      STEP_UNTIL_CYCLE: while (tb.core_cycle < item.count) @(core_tick);
      STEP_UNTIL_QUIET: begin
        while (!tb.quiet(item.count) && tb.core_cycle - start < 20000)
          @(core_tick);
        if (!tb.quiet(item.count))
          tb.fail($sformatf("no quiet input after 20000 cycles, %0d frames still expected", tb.pending.size()));
      end
      STEP_UNTIL_RING_LOW: while (tb.ring_low_edges < item.count) @(ring_tick);
      STEP_UNTIL_RING_DRIVEN: while (tb.ring_driven != item.count) @(ring_tick);
      STEP_UNTIL_SAMPLED: while (tb.request_wait != REQUEST_CYCLES) @(ring_tick);
      default: tb.untimed_step(item);
    endcase

    // let the ring finish what the step gave it
    if (item.kind == STEP_RING_LOAD || item.kind == STEP_RING_LOAD_ACTIVE || item.kind == STEP_RING_PEEK
        || item.kind == STEP_RING_REQUEST || item.kind == STEP_RING_DRAIN || item.kind == STEP_RING_PREPARE) begin
      while (tb.ring_busy())
        @(ring_tick);
      tb.ring_collect = 1'b0;
    end
  endtask

  initial begin
    int limit_us;
    int stage;
    int comma;
    string tests;

    // read the run's options
    tb = new();
    tb.seed = 1;
    void'($value$plusargs("seed=%d", tb.seed));
    void'($urandom(tb.seed));
    if (!$value$plusargs("test=%s", tb.test_name))
      tb.test_name = "workload";
    void'($value$plusargs("crossings=%d", tb.test_crossings));
    void'($value$plusargs("sweep=%d", tb.handshake_sweep));
    void'($value$plusargs("stride=%d", tb.release_stride));
    void'($value$plusargs("errors=%d", tb.error_limit));
    tb.core_period = 0.891;
    void'($value$plusargs("period_ns=%f", tb.core_period));
    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));

    // stop a run that hangs
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog, test %s still running after %0d us at core cycle %0d", tb.test_name, limit_us, tb.core_cycle);
        $finish;
      end
    join_none
    $display("test %s seed %0d core period %.3f ns", tb.test_name, tb.seed, tb.core_period);
    stage = -1;

    // run each listed test stage by stage, with both resets between two tests
    tests = tb.test_name;
    while (tests.len() > 0) begin
      comma = 0;
      while (comma < tests.len() && tests[comma] != ",")
        comma++;
      if (stage >= 0)
        tb.next_test(tests.substr(0, comma - 1));
      else
        tb.test_name = tests.substr(0, comma - 1);
      tests = comma < tests.len() ? tests.substr(comma + 1, tests.len() - 1) : "";
      stage = 0;
      while (tb.run_stage(stage)) begin
        while (tb.steps.size() > 0)
          execute(tb.steps.pop_front());
        stage++;
      end
    end
    tb.finish_run();
  end

endmodule
