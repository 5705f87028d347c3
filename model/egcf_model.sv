// Cluster finder reference model

package egcf_model;

  import egcf_pkg::*;

  localparam int ROW_SUPERCELLS = 80;
  localparam int MIDDLE_CELLS = 32;
  localparam int PHASE_TOLERANCE = 3;
  localparam int LOCK_STREAMS = 6;

  typedef bit [SUPERCELL_BITS-1:0] crossing_t [STREAMS][ROW_SUPERCELLS];
  typedef bit [63:0] frame_t [FRAME_WORDS];

  typedef struct packed {
    bit enable;
    bit [COEFFICIENT_VECTOR_BITS-1:0] coefficient;
    bit [SEED_THRESHOLD_BITS-1:0] seed_threshold;
    bit [OBJECT_THRESHOLD_BITS-1:0] object_threshold;
  } config_t;

  typedef struct packed {
    bit used;
    bit [ETA_BITS-1:0] eta;
    bit [SUM_BITS-1:0] energy;
    bit [LEVEL_BITS-1:0] reta;
    bit [LEVEL_BITS-1:0] rhad;
    bit [LEVEL_BITS-1:0] width;
    bit spare;
  } object_t;

  // Ring image of a configuration and a status word
  function automatic bit [RING_BITS-1:0] ring_image(config_t setting, bit [STATUS_BITS-1:0] status);
    return {setting.coefficient, setting.seed_threshold, setting.object_threshold, status};
  endfunction

  // Configuration held in a ring image
  function automatic config_t ring_config(bit [RING_BITS-1:0] image, bit enable);
    config_t setting;
    setting.enable = enable;
    setting.coefficient = image[RING_COEFFICIENT_LSB +: COEFFICIENT_VECTOR_BITS];
    setting.seed_threshold = image[RING_SEED_THRESHOLD_LSB +: SEED_THRESHOLD_BITS];
    setting.object_threshold = image[RING_OBJECT_THRESHOLD_LSB +: OBJECT_THRESHOLD_BITS];
    return setting;
  endfunction

  function automatic bit [STATUS_BITS-1:0] status_word(bit [1:0] outcome, bit [STREAMS-1:0] alignment,
                                                       bit [STREAMS-1:0] stale, bit enable);
    bit [STATUS_BITS-1:0] status;
    status = '0;
    status[STATUS_OUTCOME_LSB +: 2] = outcome;
    status[STATUS_WORKING_POINTS_LSB +: 3] = 3'(WORKING_POINTS);
    status[STATUS_ALIGNMENT_LSB +: STREAMS] = alignment;
    status[STATUS_STALE_LSB +: STREAMS] = stale;
    status[STATUS_ENABLE_BIT] = enable;
    return status;
  endfunction

  // Beat that completes word w
  function automatic int word_beat(int word);
    return (5 * word + 4) / 3;
  endfunction

  class cluster_finder;

    crossing_t cells;
    config_t setting;

    // ratio operands of the last seed evaluated, per variable
    bit [SUM_BITS-1:0] numerator [VARIABLES];
    bit [SUM_BITS-1:0] denominator [VARIABLES];

    function int middle(int row, int eta);
      return int'(cells[row][10 * (eta / 4) + 5 + eta % 4]);
    endfunction

    function int front(int row, int eta);
      return int'(cells[row][10 * (eta / 4) + 1 + eta % 4]);
    endfunction

    function int presampler(int row, int tower);
      return int'(cells[row][10 * tower]);
    endfunction

    function int hadronic(int row, int tower);
      return int'(cells[row][10 * tower + 9]);
    endfunction

    function bit [SUM_BITS-1:0] clamp(int value);
      return value > 65535 ? 16'hffff : 16'(value);
    endfunction

    function bit [COEFFICIENT_BITS-1:0] coefficient(int point, int variable);
      return setting.coefficient[VARIABLES * COEFFICIENT_BITS * point + COEFFICIENT_BITS * variable +: COEFFICIENT_BITS];
    endfunction

    // Count the working points passed from the loosest up to the first failure
    function bit [LEVEL_BITS-1:0] level(int variable, bit [SUM_BITS-1:0] numerator, bit [SUM_BITS-1:0] denominator);
      int count;
      count = 0;
      for (int point = 0; point < WORKING_POINTS; point++) begin
        if (longint'(numerator) * 256 < longint'(coefficient(point, variable)) * longint'(denominator))
          break;
        count++;
      end
      return LEVEL_BITS'(count);
    endfunction

    function void evaluate(int tile, int eta, output bit kept, output object_t found);
      int low;
      int mid;
      int high;
      int tower;
      int seed;
      int below;
      int above;
      int partner;
      int core;
      int environment;
      int energy;
      int width_sum;
      int width_moment;
      int hadron;
      bit maximum;
      bit [SUM_BITS-1:0] core_clamped;
      bit [SUM_BITS-1:0] environment_clamped;
      bit [SUM_BITS-1:0] energy_clamped;
      bit [SUM_BITS-1:0] width_sum_clamped;
      bit [SUM_BITS-1:0] width_moment_clamped;
      bit [SUM_BITS-1:0] hadron_clamped;

      low = tile;
      mid = tile + 1;
      high = tile + 2;
      tower = eta / 4;
      seed = middle(mid, eta);

      // compare with the 3x3 neighbours, strict toward lower eta and phi
      maximum = seed > middle(low, eta - 1) && seed > middle(mid, eta - 1) && seed > middle(high, eta - 1)
             && seed > middle(low, eta)
             && seed >= middle(high, eta + 1) && seed >= middle(mid, eta + 1) && seed >= middle(low, eta + 1)
             && seed >= middle(high, eta)
             && seed >= int'(setting.seed_threshold);

      // pick the neighbour row, ties to the lower row
      below = middle(low, eta - 1) + middle(low, eta) + middle(low, eta + 1);
      above = middle(high, eta - 1) + middle(high, eta) + middle(high, eta + 1);
      partner = below >= above ? low : high;

      // sum the windows
      core = 0;
      energy = 0;
      for (int d = -1; d <= 1; d++) begin
        core += middle(mid, eta + d) + middle(partner, eta + d);
        energy += front(mid, eta + d) + front(partner, eta + d);
      end
      energy += core + presampler(mid, tower) + presampler(partner, tower);

      environment = 0;
      for (int row = low; row <= high; row++)
        for (int d = -3; d <= 3; d++)
          environment += middle(row, eta + d);

      width_sum = 0;
      width_moment = 0;
      for (int d = -3; d <= 3; d++) begin
        width_sum += front(mid, eta + d);
        width_moment += d * d * front(mid, eta + d);
      end

      hadron = 0;
      for (int row = low; row <= high; row++)
        for (int t = tower - 1; t <= tower + 1; t++)
          hadron += hadronic(row, t);

      core_clamped = clamp(core);
      environment_clamped = clamp(environment);
      energy_clamped = clamp(energy);
      width_sum_clamped = clamp(width_sum);
      width_moment_clamped = clamp(width_moment);
      hadron_clamped = clamp(hadron);

      numerator[VARIABLE_RETA] = core_clamped;
      denominator[VARIABLE_RETA] = environment_clamped;
      numerator[VARIABLE_RHAD] = energy_clamped;
      denominator[VARIABLE_RHAD] = hadron_clamped;
      numerator[VARIABLE_WIDTH] = width_sum_clamped;
      denominator[VARIABLE_WIDTH] = width_moment_clamped;

      // build the object
      found.used = 1'b1;
      found.eta = ETA_BITS'(eta - 4);
      found.energy = energy_clamped;
      found.reta = level(VARIABLE_RETA, core_clamped, environment_clamped);
      found.rhad = level(VARIABLE_RHAD, energy_clamped, hadron_clamped);
      found.width = level(VARIABLE_WIDTH, width_sum_clamped, width_moment_clamped);
      found.spare = 1'b0;
      kept = setting.enable && maximum && energy_clamped >= setting.object_threshold;
    endfunction

    // Keep the four highest objects of a tile, equal energy to the lower eta
    function void select(int tile, output object_t slots [OBJECTS_PER_TILE], output int count, output bit overflow);
      object_t candidates [$];
      bit taken [$];
      bit kept;
      object_t found;
      int best;

      for (int eta = 4; eta < 4 + SEEDS_PER_CROSSING; eta++) begin
        evaluate(tile, eta, kept, found);
        if (kept) begin
          candidates.push_back(found);
          taken.push_back(1'b0);
        end
      end

      overflow = candidates.size() > OBJECTS_PER_TILE;
      count = candidates.size() > OBJECTS_PER_TILE ? OBJECTS_PER_TILE : candidates.size();
      for (int slot = 0; slot < OBJECTS_PER_TILE; slot++)
        slots[slot] = '0;
      for (int slot = 0; slot < count; slot++) begin
        best = -1;
        for (int i = 0; i < candidates.size(); i++)
          if (!taken[i] && (best < 0 || candidates[i].energy > candidates[best].energy))
            best = i;
        slots[slot] = candidates[best];
        taken[best] = 1'b1;
      end
    endfunction

    // Expected frame of one crossing; cells holds the supercells as they arrived
    function void build_frame(bit [CROSSING_NUMBER_BITS-1:0] number, bit [STREAMS-1:0] alignment,
                              bit [STREAMS-1:0] accepted, bit [WORDS_PER_CROSSING-1:0] complete [STREAMS],
                              output frame_t frame);
      bit [STREAMS-1:0] stale;
      object_t slots [OBJECTS_PER_TILE];
      int count;
      bit overflow;

      // zero every stale word
      stale = '0;
      for (int row = 0; row < STREAMS; row++)
        for (int word = 0; word < WORDS_PER_CROSSING; word++)
          if (!(accepted[row] && complete[row][word])) begin
            stale[row] = 1'b1;
            for (int j = 0; j < WORD_SUPERCELLS; j++)
              cells[row][WORD_SUPERCELLS * word + j] = '0;
          end

      // fill the header and the object words
      for (int word = 0; word < FRAME_WORDS; word++)
        frame[word] = '0;
      frame[0][HEADER_NUMBER_LSB +: CROSSING_NUMBER_BITS] = number;
      frame[0][HEADER_ALIGNMENT_LSB +: STREAMS] = alignment;
      frame[0][HEADER_STALE_LSB +: STREAMS] = stale;
      for (int tile = 0; tile < TILES; tile++) begin
        select(tile, slots, count, overflow);
        frame[0][4 * tile +: 4] = {overflow, 3'(count)};
        for (int slot = 0; slot < OBJECTS_PER_TILE; slot++)
          frame[1 + (4 * tile + slot) / 2][32 * ((4 * tile + slot) % 2) +: 32] = slots[slot];
      end
    endfunction

  endclass

  // Crossing timer: phase lock, acceptance windows and launches, one call per core cycle
  class crossing_timer;

    bit locked;
    int phase;
    int launches;
    bit [STREAMS-1:0] recent [4];
    bit outside [4];
    bit leaving;
    bit [STREAMS-1:0] window;
    bit [STREAMS-1:0] rejected;
    int flight_end;
    int flight_cycles;

    // outcome of the last step
    int label;
    bit launched;
    bit [STREAMS-1:0] rejected_now;
    int launch_phase;
    int launch_number;
    bit [STREAMS-1:0] launch_mask;
    bit [STREAMS-1:0] launch_alignment;

    function new();
      flight_cycles = 100;
      clear();
    endfunction

    function void clear();
      locked = 1'b0;
      phase = 0;
      launches = 0;
      forget();
      leaving = 1'b0;
      window = '0;
      rejected = '0;
      flight_end = 0;
      label = 0;
      launched = 1'b0;
      rejected_now = '0;
      launch_phase = 0;
      launch_number = 0;
      launch_mask = '0;
      launch_alignment = '0;
    endfunction

    // Drop the starts of the last four cycles
    function void forget();
      for (int i = 0; i < 4; i++) begin
        recent[i] = '0;
        outside[i] = 1'b0;
      end
    endfunction

    function void launch(int point, bit [STREAMS-1:0] mask);
      launched = 1'b1;
      launch_phase = point;
      launch_number = launches % (1 << CROSSING_NUMBER_BITS);
      launch_mask = mask;
      launch_alignment = rejected;
      launches++;
      rejected = '0;
      flight_end = point + flight_cycles;
    endfunction

    function void step(int cycle, bit [STREAMS-1:0] starts);
      bit [STREAMS-1:0] seen;
      int offset;
      bit tolerated;
      bit stray;

      launched = 1'b0;
      rejected_now = '0;
      label = launches;

      // unlock once no crossing is in flight and no accepted start waits for its decision
      if (locked && cycle >= flight_end && window == '0) begin
        locked = 1'b0;
        leaving = 1'b0;
        forget();
      end

      // keep the starts of the last four cycles in either state
      for (int i = 0; i < 3; i++) begin
        recent[i] = recent[i + 1];
        outside[i] = outside[i + 1];
      end
      recent[3] = starts;
      outside[3] = 1'b0;
      seen = recent[0] | recent[1] | recent[2] | recent[3];

      // lock on six streams starting within four cycles, the oldest of them four cycles back
      if (!locked) begin
        if (recent[0] != '0 && $countones(seen) >= LOCK_STREAMS) begin
          locked = 1'b1;
          phase = cycle - PHASE_TOLERANCE;
          window = '0;
          launch(cycle - PHASE_TOLERANCE, seen);
          forget();
        end else begin
          rejected |= recent[0];
          rejected_now = recent[0];
        end
        return;
      end

      // accept starts within three cycles of a phase point, until the timer leaves its phase
      offset = (cycle - phase) % CROSSING_CYCLES;
      tolerated = offset <= PHASE_TOLERANCE || offset >= CROSSING_CYCLES - PHASE_TOLERANCE;
      if (tolerated && !leaving)
        window |= starts;
      else begin
        rejected |= starts;
        rejected_now = starts;
      end
      outside[3] = starts != '0 && !tolerated;

      // find groups as the lock does; a group with a start outside the tolerance makes the timer leave
      if (!leaving && recent[0] != '0 && $countones(seen) >= LOCK_STREAMS) begin
        stray = 1'b0;
        for (int i = 0; i < 4; i++)
          stray |= outside[i];
        leaving = stray;
        forget();
      end

      // a crossing that holds a start accepted before the leave is still launched
      if (offset == PHASE_TOLERANCE) begin
        if (window != '0)
          launch(cycle - PHASE_TOLERANCE, window);
        window = '0;
      end
    endfunction

  endclass

endpackage
