// ============================================================================
// bpu_reference_pkg.sv : Cycle-level reference model of the predictor
// ============================================================================

package bpu_reference_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int HISTORY       = 32;
  localparam int DISTANCES     = HISTORY + 1;
  localparam int VECTOR_SPAN   = HISTORY + 3;
  localparam int ROWS          = 128;
  localparam int TAGS          = 64;
  localparam int QUEUE_ENTRIES = 7;
  localparam int TRAIN_PLACES  = 2;
  localparam int CLEAR_CYCLES  = 128;
  localparam int BANKS         = (HISTORY + 1 + 3) / 4;

  // Counter indices, in register order
  localparam int PRED_COUNT          = 0;
  localparam int LOWCONF_COUNT       = 1;
  localparam int REDIRECT_COUNT      = 2;
  localparam int REDIRECT_DROP_COUNT = 3;
  localparam int TRAIN_COUNT         = 4;
  localparam int TRAIN_DROP_COUNT    = 5;
  localparam int COUNTERS            = 6;

  // ==========================================================================
  // Failure log
  // ==========================================================================
  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) begin
      $display("CHECK FAILED at %0.3f ns: %s", $realtime, message);
    end
    else if (failures == 61) begin
      $display("CHECK FAILED further failures are counted but not printed");
    end
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================
  function automatic int row_of(logic [47:0] a);
    logic [6:0] row;
    row = a[10:4] ^ a[17:11] ^ a[24:18] ^ a[31:25] ^ a[38:32] ^ a[45:39] ^ {5'b0, a[47:46]};
    return int'(row);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // A string-typed select, so that message words are not padded to one width
  function automatic string choose(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  // ==========================================================================
  // Port activity of one core cycle
  // ==========================================================================
  typedef struct {
    bit          reset;
    bit          fetch_valid;
    bit          fetch_ready;
    logic [47:0] fetch_addr;
    logic [1:0]  fetch_slot_mask;
    bit          resp_valid;
    bit          resp_ready;
    logic [1:0]  resp_taken;
    logic [1:0]  resp_low_conf;
    logic [5:0]  resp_tag;
    bit          redirect_valid;
    bit          redirect_ready;
    logic [5:0]  redirect_tag;
    logic [1:0]  redirect_slot_mask;
    logic [1:0]  redirect_taken;
    bit          retire_valid;
    bit          retire_ready;
    logic [5:0]  retire_tag;
    logic [1:0]  retire_slot_mask;
    logic [1:0]  retire_taken;
  } port_sample;

  // ==========================================================================
  // Fetch block
  // ==========================================================================
  class block_record;
    int          tag;
    logic [47:0] address;
    int          row;
    logic [1:0]  mask;
    longint      accept_cycle;
    int          weight [2][DISTANCES];
    bit          weight_read;
    bit          predicted;
    logic [1:0]  taken;
    logic [1:0]  low_conf;
    logic [1:0]  conf_open;
    bit          delivered;
    longint      deliver_cycle;
    bit          flushed;
    bit          retired;
    bit          seen;
    longint      deadline;

    // Stimulus side: the path the program really takes
    logic [1:0]  truth_mask;
    logic [1:0]  truth_taken;
    int          program_index;
    bit          considered;

    function new();
      deliver_cycle = -1;
      deadline      = -1;
    endfunction
  endclass

  // ==========================================================================
  // Training request
  // ==========================================================================
  class train_request;
    int slot;
    bit outcome;
    int row;
    int history_row     [DISTANCES];
    bit history_outcome [DISTANCES];
    int read_slot;
  endclass

  // Delayed weight write of one training read slot
  class weight_write;
    longint cycle;
    int     row;
    int     slot;
    int     distance;
    int     value;
  endclass

  // Repair in flight from its read to its F3 cycle
  class repair_record;
    longint     f3_cycle;
    int         vector [2][VECTOR_SPAN];
    int         weight [2][DISTANCES];
    logic [1:0] mask;
    logic [1:0] taken;
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class bpu_model;

    // ------------------------------------------------------------------------
    // Configuration held by the core
    // ------------------------------------------------------------------------
    bit predict_enable = 1'b1;
    bit train_enable   = 1'b1;
    int threshold      = 'h060;
    int threshold_candidates [$];
    bit eco_revision   = 1'b0;
    bit reset_bypassed = 1'b0;

    // ------------------------------------------------------------------------
    // Predictor state
    // ------------------------------------------------------------------------
    int           weight     [ROWS][2][DISTANCES];
    int           vector     [2][VECTOR_SPAN];
    int           checkpoint [TAGS][2][VECTOR_SPAN];
    int           history_row     [DISTANCES];
    bit           history_outcome [DISTANCES];
    block_record  inflight [$];
    block_record  pipe     [$];
    block_record  response [$];
    train_request training [$];
    weight_write  writes   [$];
    repair_record repairs  [$];
    int           next_tag;
    int           dead_tags [$];

    // Handshakes registered at the end of the previous cycle
    bit         redirect_held;
    int         redirect_held_tag;
    logic [1:0] redirect_held_mask;
    logic [1:0] redirect_held_taken;
    longint     redirect_held_cycle;
    bit         redirect_held_paused;
    bit         redirect_held_reserved;
    bit         redirect_held_on_reserve;
    bit         redirect_held_on_fast_path;
    bit         redirect_held_back_to_back;
    bit         redirect_held_newest_full;
    bit         retire_held;
    int         retire_held_tag;
    logic [1:0] retire_held_mask;
    logic [1:0] retire_held_taken;
    longint     retire_held_cycle;

    // Reset and weight clear tracking
    bit     started;
    bit     core_up;
    bit     clear_done;
    longint since_release;
    bit     late_ready_reported;

    // Expected outputs of the coming cycle
    bit          expect_fetch_ready;
    bit          expect_resp_valid;
    block_record expect_head;
    bit          redirect_last_cycle;
    bit          pause_last_cycle;
    bit          fast_path_last_cycle;

    // Resume watch of the last acted redirect
    longint resume_deadline;
    longint resume_from;
    int     resume_tag;
    bit     resume_on_reserve;
    bit     resume_on_fast_path;

    // Counters, cycle number and statistics
    longint counter [COUNTERS];
    longint now;
    int     starve;
    int     starve_max;
    int     repair_since_starve;
    longint blocks_accepted;
    longint training_grants;
    longint repairs_done;
    longint retires_applied;
    longint saturated_vector_hits;
    longint saturated_weight_hits;
    longint latency_checks;
    longint resume_checks;
    longint resume_reserve_checks;
    longint resume_fast_checks;
    longint resume_back_to_back;
    longint resume_newest_full;
    longint pauses;
    longint pause_drops;
    longint silent_drops;
    int     peak_inflight;
    int     peak_occupancy;

    // Events of the last processed cycle, for the stimulus side
    bit          last_fetch_accepted;
    block_record last_fetch_block;
    bit          last_redirect_paused;
    bit          last_redirect_acted;
    bit          last_redirect_dropped;
    block_record last_redirect_block;
    bit          last_retire_applied;
    bit          last_retire_ignored;
    block_record last_retire_block;

    function new();
      now = 0;
      reset_state();
      started = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void reset_state();
      foreach (weight[r, t, d]) weight[r][t][d] = 0;
      foreach (vector[t, k]) vector[t][k] = 0;
      for (int d = 0; d < DISTANCES; d++) begin
        history_row[d]     = 0;
        history_outcome[d] = 1'b0;
      end
      inflight.delete();
      pipe.delete();
      response.delete();
      training.delete();
      writes.delete();
      repairs.delete();
      dead_tags.delete();
      next_tag              = 0;
      redirect_held         = 1'b0;
      retire_held           = 1'b0;
      core_up               = 1'b0;
      clear_done            = 1'b0;
      since_release         = 0;
      late_ready_reported   = 1'b0;
      expect_fetch_ready    = 1'b0;
      expect_resp_valid     = 1'b0;
      expect_head           = null;
      redirect_last_cycle   = 1'b0;
      pause_last_cycle      = 1'b0;
      fast_path_last_cycle  = 1'b0;
      resume_deadline       = -1;
      starve                = 0;
      repair_since_starve   = 0;
      last_fetch_accepted   = 1'b0;
      last_fetch_block      = null;
      last_redirect_paused  = 1'b0;
      last_redirect_acted   = 1'b0;
      last_redirect_dropped = 1'b0;
      last_retire_applied   = 1'b0;
      last_retire_ignored   = 1'b0;
      last_retire_block     = null;
      for (int i = 0; i < COUNTERS; i++) counter[i] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the stimulus side
    // ------------------------------------------------------------------------
    function int occupancy();
      int count = 0;
      foreach (inflight[i]) if (!inflight[i].delivered) count++;
      return count;
    endfunction

    function block_record find_live(int tag);
      foreach (inflight[i]) if (inflight[i].tag == tag) return inflight[i];
      return null;
    endfunction

    // A redirect pauses the response port when its tag is in flight and was delivered before this cycle
    function bit pauses_port(int tag);
      foreach (inflight[i]) if (inflight[i].tag == tag) return inflight[i].delivered && inflight[i].deliver_cycle < now;
      return 1'b0;
    endfunction

    function bit settled();
      return (pipe.size() == 0) && (repairs.size() == 0) && (training.size() == 0) &&
             (writes.size() == 0) && !redirect_held && !retire_held;
    endfunction

    function bit vectors_zero();
      foreach (vector[t, k]) if (vector[t][k] != 0) return 1'b0;
      return 1'b1;
    endfunction

    // Direction of a block with this address and mask if it reached F3 now
    function logic [1:0] peek_taken(logic [47:0] address, logic [1:0] mask);
      block_record probe = new();
      probe.address = address;
      probe.mask    = mask;
      probe.row     = row_of(address);
      for (int t = 0; t < 2; t++)
        for (int d = 0; d < DISTANCES; d++)
          probe.weight[t][d] = weight[probe.row][t][d];
      decide(probe);
      return probe.taken;
    endfunction

    // ------------------------------------------------------------------------
    // Threshold changes that the core takes at an unknown cycle
    // ------------------------------------------------------------------------
    function void threshold_in_transit(int value);
      bit known = 1'b0;
      if (threshold_candidates.size() == 0) threshold_candidates.push_back(threshold);
      foreach (threshold_candidates[i]) if (threshold_candidates[i] == value) known = 1'b1;
      if (!known) threshold_candidates.push_back(value);
      threshold = value;
    endfunction

    function void threshold_settled();
      threshold_candidates.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Directions and confidence at F3
    // ------------------------------------------------------------------------
    function bit confident(int y, int limit);
      return magnitude(y) <= limit;
    endfunction

    function void decide(block_record b);
      int y0;
      int y1;
      bit d0;
      bit d1;
      bit on_path1;
      bit low0;
      bit low1;
      bit open0;
      bit open1;

      y0 = vector[0][1] + b.weight[0][0];
      if (b.mask[0]) y1 = vector[1][2] + b.weight[1][0] - b.weight[1][1];
      else           y1 = vector[1][1] + b.weight[1][0];

      d0       = b.mask[0] && (y0 >= 0);
      on_path1 = b.mask[1] && !(b.mask[0] && d0);
      d1       = on_path1 && (y1 >= 0);
      low0     = b.mask[0] && confident(y0, threshold);
      low1     = on_path1 && confident(y1, threshold);

      open0 = 1'b0;
      open1 = 1'b0;
      foreach (threshold_candidates[i]) begin
        if (b.mask[0] && (confident(y0, threshold_candidates[i]) != low0)) open0 = 1'b1;
        if (on_path1 && (confident(y1, threshold_candidates[i]) != low1)) open1 = 1'b1;
      end

      if (!predict_enable) begin
        d0    = 1'b0;
        d1    = 1'b0;
        low0  = 1'b0;
        low1  = 1'b0;
        open0 = 1'b0;
        open1 = 1'b0;
      end
      b.taken     = {d1, d0};
      b.low_conf  = {low1, low0};
      b.conf_open = {open1, open0};
    endfunction

    // ------------------------------------------------------------------------
    // Vector update by one block or one repair
    // ------------------------------------------------------------------------
    function int weight_at(int w [2][DISTANCES], int t, int k);
      if (k > HISTORY) return 0;
      return w[t][k];
    endfunction

    function void advance(int base [2][VECTOR_SPAN], int w [2][DISTANCES], logic [1:0] mask,
                          logic [1:0] direction);
      int  count;
      bit  sign;
      int  sum;
      int  result [2][VECTOR_SPAN];

      if (mask == 2'b00) begin
        vector = base;
        return;
      end
      if (mask == 2'b01) begin
        count = 1;
        sign  = direction[0];
      end
      else if (mask == 2'b10) begin
        count = 1;
        sign  = direction[1];
      end
      else if (direction[0]) begin
        count = 1;
        sign  = 1'b1;
      end
      else begin
        count = 2;
        sign  = direction[1];
      end

      foreach (result[t, k]) result[t][k] = 0;
      for (int t = 0; t < 2; t++) begin
        for (int k = 1; k <= HISTORY; k++) begin
          if (count == 1) sum = base[t][k + 1] + (sign ? weight_at(w, t, k) : -weight_at(w, t, k));
          else            sum = base[t][k + 2] - weight_at(w, t, k + 1) +
                                (sign ? weight_at(w, t, k) : -weight_at(w, t, k));
          if (sum > 2047 || sum < -2048) saturated_vector_hits++;
          result[t][k] = clamp(sum, -2048, 2047);
        end
      end
      vector = result;
    endfunction

    // ------------------------------------------------------------------------
    // Retire: history, training requests
    // ------------------------------------------------------------------------
    function void apply_retire(ref train_request arrivals [$]);
      block_record oldest;

      last_retire_applied = 1'b0;
      last_retire_ignored = 1'b0;
      if (inflight.size() == 0) begin
        last_retire_ignored = 1'b1;
        return;
      end
      oldest = inflight[0];
      if (oldest.tag != retire_held_tag || !oldest.delivered || oldest.deliver_cycle >= retire_held_cycle) begin
        last_retire_ignored = 1'b1;
        return;
      end

      void'(inflight.pop_front());
      remember_dead(oldest.tag);
      oldest.retired      = 1'b1;
      last_retire_applied = 1'b1;
      last_retire_block   = oldest;
      retires_applied++;

      for (int t = 0; t < 2; t++) begin
        bit outcome;
        if (!retire_held_mask[t]) continue;
        if (t == 1 && retire_held_mask[0] && retire_held_taken[0]) continue;
        outcome = retire_held_taken[t];
        if (train_enable && ((outcome != oldest.taken[t]) || oldest.low_conf[t])) begin
          train_request request = new();
          request.slot      = t;
          request.outcome   = outcome;
          request.row       = oldest.row;
          request.read_slot = 0;
          for (int d = 0; d < DISTANCES; d++) begin
            request.history_row[d]     = history_row[d];
            request.history_outcome[d] = history_outcome[d];
          end
          arrivals.push_back(request);
        end
        for (int d = HISTORY; d > 1; d--) begin
          history_row[d]     = history_row[d - 1];
          history_outcome[d] = history_outcome[d - 1];
        end
        history_row[1]     = oldest.row;
        history_outcome[1] = outcome;
      end
    endfunction

    function void remember_dead(int tag);
      dead_tags.push_back(tag);
      if (dead_tags.size() > 16) void'(dead_tags.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Redirect: act or drop
    // ------------------------------------------------------------------------
    function bit check_redirect();
      int target = -1;

      last_redirect_acted   = 1'b0;
      last_redirect_dropped = 1'b0;
      foreach (inflight[i]) if (inflight[i].tag == redirect_held_tag) target = i;
      if (target < 0 || !inflight[target].delivered || inflight[target].deliver_cycle >= redirect_held_cycle) begin
        counter[REDIRECT_DROP_COUNT]++;
        last_redirect_dropped = 1'b1;
        if (redirect_held_paused) pause_drops++;
        else silent_drops++;
        return 1'b0;
      end
      if (!redirect_held_paused) fail($sformatf("model: redirect on tag %0d acted on without a pause", redirect_held_tag));

      begin
        block_record  kept = inflight[target];
        repair_record repair = new();

        // Younger blocks are flushed, delivered or not
        while (inflight.size() > target + 1) begin
          block_record young = inflight.pop_back();
          young.flushed = 1'b1;
          remember_dead(young.tag);
        end
        response.delete();
        next_tag = (kept.tag + 1) % TAGS;

        repair.f3_cycle = now + 2;
        repair.mask     = redirect_held_mask;
        repair.taken    = redirect_held_taken;
        repair.vector   = checkpoint[kept.tag];
        for (int t = 0; t < 2; t++)
          for (int d = 0; d < DISTANCES; d++)
            repair.weight[t][d] = weight[kept.row][t][d];
        repairs.push_back(repair);
        counter[REDIRECT_COUNT]++;
        last_redirect_acted = 1'b1;
        last_redirect_block = kept;
        repairs_done++;
        repair_since_starve++;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // One training read slot
    // ------------------------------------------------------------------------
    function void grant_training();
      train_request request = training[0];
      int q = request.read_slot;

      for (int m = 0; m < BANKS; m++) begin
        int          d = 4 * m + q;
        int          row;
        int          step;
        weight_write write;
        if (d > HISTORY) continue;
        if (d == 0) begin
          row  = request.row;
          step = request.outcome ? 1 : -1;
        end
        else begin
          row  = request.history_row[d];
          step = (request.history_outcome[d] == request.outcome) ? 1 : -1;
        end
        write          = new();
        write.cycle    = now + 2;
        write.row      = row;
        write.slot     = request.slot;
        write.distance = d;
        write.value    = clamp(weight[row][request.slot][d] + step, -128, 127);
        if (weight[row][request.slot][d] + step != write.value) saturated_weight_hits++;
        writes.push_back(write);
      end
      training_grants++;
      request.read_slot++;
      if (request.read_slot == 4) begin
        void'(training.pop_front());
        counter[TRAIN_COUNT]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Checks of the outputs seen in the cycle
    // ------------------------------------------------------------------------
    function void check_outputs(port_sample s);
      string note;

      if (!core_up) begin
        if (s.redirect_ready || s.retire_ready) begin
          if (s.redirect_ready != s.retire_ready)
            fail($sformatf("redirect_ready %0b and retire_ready %0b rose apart after reset", s.redirect_ready,
                           s.retire_ready));
          if (since_release > 4)
            fail($sformatf("redirect_ready rose %0d cycles after rst_n release, expected at most 4", since_release));
          core_up = 1'b1;
        end
        else if (since_release == 5) begin
          fail("redirect_ready and retire_ready still low 5 cycles after rst_n release");
        end
      end
      else begin
        if (!s.redirect_ready) fail("redirect_ready low while the core is out of reset");
        if (!s.retire_ready) fail("retire_ready low while the core is out of reset");
      end

      // test_mode takes the two synchronizer cycles out of the release
      if (!clear_done) begin
        if (s.fetch_ready) begin
          if (since_release < CLEAR_CYCLES + 1 - 2 * reset_bypassed || since_release > CLEAR_CYCLES + 12)
            fail($sformatf("fetch_ready rose %0d cycles after rst_n release, expected %0d to %0d (weight clear)",
                           since_release, CLEAR_CYCLES + 1 - 2 * reset_bypassed, CLEAR_CYCLES + 12));
          clear_done = 1'b1;
        end
        else if (since_release == CLEAR_CYCLES + 13 && !late_ready_reported) begin
          fail("fetch_ready still low 141 cycles after rst_n release");
          late_ready_reported = 1'b1;
        end
      end
      else if (s.fetch_ready != expect_fetch_ready) begin
        if (!(eco_revision && !s.fetch_ready && starve >= 15)) begin
          note = choose(redirect_last_cycle, "reserve open", "no reserve");
          if (fast_path_last_cycle) note = "fast path open";
          fail($sformatf("fetch_ready %0b, expected %0b (in flight %0d, not delivered %0d, %s)", s.fetch_ready,
                         expect_fetch_ready, inflight.size(), occupancy(), note));
        end
      end

      if (pause_last_cycle && s.resp_valid)
        fail("fetch_resp_valid high in the cycle after a redirect to a delivered tag");
      if (s.resp_valid != expect_resp_valid) begin
        note = "";
        if (expect_resp_valid) note = $sformatf(" (tag %0d)", expect_head.tag);
        if (redirect_last_cycle && !pause_last_cycle)
          note = {note, $sformatf(" after a redirect on tag %0d that needs no pause", redirect_held_tag)};
        fail($sformatf("fetch_resp_valid %0b, expected %0b%s", s.resp_valid, expect_resp_valid, note));
      end
      else if (s.resp_valid) begin
        block_record head = expect_head;
        logic [1:0]  fixed = ~head.conf_open;
        if (s.resp_tag != 6'(head.tag))
          fail($sformatf("fetch_resp_tag %0d, expected %0d", s.resp_tag, head.tag));
        if (s.resp_taken != head.taken)
          fail($sformatf("tag %0d row %0d mask %b: fetch_resp_taken %b, expected %b", head.tag, head.row, head.mask,
                         s.resp_taken, head.taken));
        if ((s.resp_low_conf & fixed) != (head.low_conf & fixed))
          fail($sformatf("tag %0d row %0d mask %b: fetch_resp_low_conf %b, expected %b", head.tag, head.row,
                         head.mask, s.resp_low_conf, head.low_conf));
      end

      // Direction within 4 cycles
      if (s.resp_valid) begin
        foreach (inflight[i])
          if (!inflight[i].delivered && inflight[i].tag == s.resp_tag) inflight[i].seen = 1'b1;
      end
      foreach (inflight[i]) begin
        if (inflight[i].deadline != now) continue;
        if (!inflight[i].seen)
          fail($sformatf("direction latency: tag %0d accepted in cycle %0d not visible by cycle %0d", inflight[i].tag,
                         inflight[i].accept_cycle, now));
        latency_checks++;
      end

      // A held response delays every block behind it
      if (expect_resp_valid && !s.resp_ready)
        foreach (inflight[i]) if (!inflight[i].seen) inflight[i].deadline = -1;

      // First response within 5 cycles of an acted redirect
      if (resume_deadline >= 0) begin
        if (s.resp_valid && now > resume_from) begin
          resume_checks++;
          if (resume_on_reserve) resume_reserve_checks++;
          if (resume_on_fast_path) resume_fast_checks++;
          resume_deadline = -1;
        end
        else if (now >= resume_deadline) begin
          note = "";
          if (resume_on_reserve) note = ", with the reserve in use";
          if (resume_on_fast_path) note = ", on the fast path";
          fail($sformatf("resume: no response %0d cycles after the redirect on tag %0d (handshake in cycle %0d)%s",
                         now - resume_from + 1, resume_tag, resume_from - 1, note));
          resume_deadline = -1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // One core cycle
    // ------------------------------------------------------------------------
    function void cycle_end(port_sample s);
      bit           fetch_handshake;
      bit           redirect_handshake;
      bit           pause;
      bit           retire_handshake;
      bit           response_handshake;
      bit           repair_read;
      bit           acted;
      bit           granted;
      bit           pending_training;
      bit           within_normal;
      bit           within_reserve;
      bit           fast_path;
      int           newest_tag;
      block_record  f1;
      block_record  f3;
      train_request arrivals [$];

      // Reset holds everything
      if (s.reset) begin
        if (started) begin
          if (s.fetch_ready)    fail("fetch_ready high while rst_n is low");
          if (s.resp_valid)     fail("fetch_resp_valid high while rst_n is low");
          if (s.redirect_ready) fail("redirect_ready high while rst_n is low");
          if (s.retire_ready)   fail("retire_ready high while rst_n is low");
        end
        reset_state();
        started = 1'b1;
        now++;
        return;
      end
      if (!started) begin
        now++;
        return;
      end
      since_release++;

      check_outputs(s);

      fetch_handshake    = s.fetch_valid && s.fetch_ready;
      redirect_handshake = s.redirect_valid && s.redirect_ready;
      retire_handshake   = s.retire_valid && s.retire_ready;
      response_handshake = expect_resp_valid && s.resp_ready;

      // Pause test on the state before this cycle's own events, which also ends every latency watch
      newest_tag           = (inflight.size() > 0) ? inflight[inflight.size() - 1].tag : -1;
      pause                = redirect_handshake && pauses_port(int'(s.redirect_tag));
      last_redirect_paused = pause;
      if (pause) begin
        pauses++;
        foreach (inflight[i]) inflight[i].deadline = -1;
        resume_deadline = -1;
      end

      // The redirect is checked on the tags as they stand before the retire of its own handshake cycle
      acted = 1'b0;
      last_redirect_acted   = 1'b0;
      last_redirect_dropped = 1'b0;
      if (redirect_held) acted = check_redirect();
      repair_read = acted;

      last_retire_applied = 1'b0;
      last_retire_ignored = 1'b0;
      if (retire_held) apply_retire(arrivals);

      // A fetch offered now must respond by cycle 5 of the redirect; only two cases may leave no fetch slot
      if (acted) begin
        if (!redirect_held_reserved) begin
          if (redirect_held_back_to_back) resume_back_to_back++;
          else if (redirect_held_newest_full) resume_newest_full++;
          else fail($sformatf("model: acted redirect on tag %0d left no fetch slot outside the known cases",
                              redirect_held_tag));
        end
        else if (s.fetch_valid && !pause) begin
          resume_deadline     = redirect_held_cycle + 5;
          resume_from         = now;
          resume_tag          = redirect_held_tag;
          resume_on_reserve   = redirect_held_on_reserve;
          resume_on_fast_path = redirect_held_on_fast_path;
        end
      end

      // Read slot: repair, then fetch in F1, then training
      f1 = null;
      f3 = null;
      foreach (pipe[i]) begin
        if (pipe[i].accept_cycle == now - 1) f1 = pipe[i];
        if (pipe[i].accept_cycle == now - 3) f3 = pipe[i];
      end
      pending_training = training.size() > 0;
      granted = 1'b0;
      if (repair_read) begin
        if (f1 != null && !f1.flushed) fail($sformatf("model: repair read meets live block %0d in F1", f1.tag));
      end
      else if (f1 != null && !f1.flushed) begin
        for (int t = 0; t < 2; t++)
          for (int d = 0; d < DISTANCES; d++)
            f1.weight[t][d] = weight[f1.row][t][d];
        f1.weight_read = 1'b1;
      end
      else if (pending_training) begin
        grant_training();
        granted = 1'b1;
      end
      if (pending_training && !granted) begin
        starve++;
        if (starve > starve_max) starve_max = starve;
      end
      else begin
        starve = 0;
        repair_since_starve = 0;
      end
      if (eco_revision && starve == 23 && repair_since_starve == 0)
        fail($sformatf("training denied %0d cycles in a row with no repair", starve));

      // F3: repair or fetch block
      if (repairs.size() > 0 && repairs[0].f3_cycle == now) begin
        repair_record repair = repairs.pop_front();
        if (f3 != null && !f3.flushed) fail($sformatf("model: repair meets live block %0d in F3", f3.tag));
        advance(repair.vector, repair.weight, repair.mask, repair.taken);
      end
      else if (f3 != null && !f3.flushed) begin
        if (!f3.weight_read) fail($sformatf("model: block %0d reached F3 without a weight read", f3.tag));
        decide(f3);
        checkpoint[f3.tag] = vector;
        advance(vector, f3.weight, f3.mask, f3.taken);
        f3.predicted = 1'b1;
        response.push_back(f3);
      end
      while (pipe.size() > 0 && pipe[0].accept_cycle <= now - 3) void'(pipe.pop_front());

      // Response port
      if (response_handshake) begin
        block_record head = response.pop_front();
        if (head != expect_head) fail("model: response queue head moved");
        if (s.resp_valid) begin
          for (int t = 0; t < 2; t++)
            if (head.conf_open[t]) head.low_conf[t] = s.resp_low_conf[t];
        end
        head.delivered     = 1'b1;
        head.deliver_cycle = now;
        counter[PRED_COUNT]++;
        if (head.low_conf != 2'b00) counter[LOWCONF_COUNT]++;
      end

      // Fetch port
      last_fetch_accepted = 1'b0;
      if (fetch_handshake) begin
        block_record b = new();
        bit          backlog = 1'b0;
        b.tag          = next_tag;
        b.address      = s.fetch_addr;
        b.row          = row_of(s.fetch_addr);
        b.mask         = s.fetch_slot_mask;
        b.accept_cycle = now;
        next_tag       = (next_tag + 1) % TAGS;
        foreach (inflight[i]) if (!inflight[i].delivered && inflight[i].accept_cycle < now - 3) backlog = 1'b1;
        if (!backlog && !pause) b.deadline = now + 4;
        foreach (inflight[i])
          if (inflight[i].tag == b.tag) fail($sformatf("tag %0d handed out while still in flight", b.tag));
        inflight.push_back(b);
        pipe.push_back(b);
        if (inflight.size() > TAGS) fail($sformatf("%0d blocks in flight", inflight.size()));
        if (occupancy() > QUEUE_ENTRIES) fail($sformatf("%0d blocks not delivered", occupancy()));
        last_fetch_accepted = 1'b1;
        last_fetch_block    = b;
        blocks_accepted++;
      end

      // Training writes land, new requests take free places
      while (writes.size() > 0 && writes[0].cycle == now) begin
        weight_write write = writes.pop_front();
        weight[write.row][write.slot][write.distance] = write.value;
      end
      foreach (arrivals[i]) begin
        if (training.size() < TRAIN_PLACES) training.push_back(arrivals[i]);
        else counter[TRAIN_DROP_COUNT]++;
      end

      // Limits on the counts after this cycle: normal, with the reserve, and the fast path of a
      // redirect that is certain to act and to flush at least one block in the next cycle
      within_normal  = (inflight.size() <= TAGS - 2) && (occupancy() <= QUEUE_ENTRIES - 2);
      within_reserve = (inflight.size() <= TAGS - 1) && (occupancy() <= QUEUE_ENTRIES - 1);
      fast_path      = pause && !acted &&
                       !(last_retire_applied && last_retire_block.tag == int'(s.redirect_tag)) &&
                       (fetch_handshake || int'(s.redirect_tag) != newest_tag);

      // Register this cycle's redirect and retire
      redirect_held = redirect_handshake;
      if (redirect_handshake) begin
        redirect_held_tag          = s.redirect_tag;
        redirect_held_mask         = s.redirect_slot_mask;
        redirect_held_taken        = s.redirect_taken;
        redirect_held_cycle        = now;
        redirect_held_paused       = pause;
        redirect_held_reserved     = within_reserve || fast_path;
        redirect_held_on_reserve   = !within_normal && within_reserve;
        redirect_held_on_fast_path = !within_reserve && fast_path;
        redirect_held_back_to_back = acted && !within_reserve;
        redirect_held_newest_full  = (int'(s.redirect_tag) == newest_tag) && !fetch_handshake &&
                                     (inflight.size() == TAGS);
      end
      retire_held = retire_handshake;
      if (retire_handshake) begin
        retire_held_tag   = s.retire_tag;
        retire_held_mask  = s.retire_slot_mask;
        retire_held_taken = s.retire_taken;
        retire_held_cycle = now;
      end

      if (inflight.size() > peak_inflight) peak_inflight = inflight.size();
      if (occupancy() > peak_occupancy) peak_occupancy = occupancy();

      // Outputs of the next cycle: one tag and one queue entry are kept for the cycle after a redirect
      if (redirect_handshake) expect_fetch_ready = clear_done && (within_reserve || fast_path);
      else                    expect_fetch_ready = clear_done && within_normal;
      expect_resp_valid    = (response.size() > 0) && !pause;
      expect_head          = (response.size() > 0) ? response[0] : null;
      redirect_last_cycle  = redirect_handshake;
      pause_last_cycle     = pause;
      fast_path_last_cycle = redirect_handshake && fast_path && !within_reserve;
      now++;
    endfunction

  endclass

endpackage
