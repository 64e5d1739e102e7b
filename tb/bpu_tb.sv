// ============================================================================
// bpu_tb.sv : Self-checking testbench of the branch predictor
// ============================================================================

module bpu_tb;

  import bpu_reference_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk                 = 1'b0;
  logic        rst_n               = 1'b0;
  logic        hclk                = 1'b0;
  logic        hresetn             = 1'b0;
  logic        fetch_valid         = 1'b0;
  logic        fetch_ready;
  logic [47:0] fetch_addr          = '0;
  logic [1:0]  fetch_slot_mask     = '0;
  logic        fetch_resp_valid;
  logic        fetch_resp_ready    = 1'b0;
  logic [1:0]  fetch_resp_taken;
  logic [1:0]  fetch_resp_low_conf;
  logic [5:0]  fetch_resp_tag;
  logic        redirect_valid      = 1'b0;
  logic        redirect_ready;
  logic [5:0]  redirect_tag        = '0;
  logic [1:0]  redirect_slot_mask  = '0;
  logic [1:0]  redirect_taken      = '0;
  logic        retire_valid        = 1'b0;
  logic        retire_ready;
  logic [5:0]  retire_tag          = '0;
  logic [1:0]  retire_slot_mask    = '0;
  logic [1:0]  retire_taken        = '0;
  logic        ahb_hsel            = 1'b0;
  logic [11:0] ahb_haddr           = '0;
  logic [1:0]  ahb_htrans          = '0;
  logic        ahb_hwrite          = 1'b0;
  logic [2:0]  ahb_hsize           = '0;
  logic [31:0] ahb_hwdata          = '0;
  logic        ahb_hready          = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en             = 1'b0;
  logic        test_mode           = 1'b0;
  logic [15:0] scan_in             = '0;
  logic [15:0] scan_out;

  bpu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_addr          (fetch_addr),
    .fetch_slot_mask     (fetch_slot_mask),
    .fetch_resp_valid    (fetch_resp_valid),
    .fetch_resp_ready    (fetch_resp_ready),
    .fetch_resp_taken    (fetch_resp_taken),
    .fetch_resp_low_conf (fetch_resp_low_conf),
    .fetch_resp_tag      (fetch_resp_tag),
    .redirect_valid      (redirect_valid),
    .redirect_ready      (redirect_ready),
    .redirect_tag        (redirect_tag),
    .redirect_slot_mask  (redirect_slot_mask),
    .redirect_taken      (redirect_taken),
    .retire_valid        (retire_valid),
    .retire_ready        (retire_ready),
    .retire_tag          (retire_tag),
    .retire_slot_mask    (retire_slot_mask),
    .retire_taken        (retire_taken),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================
  localparam real HCLK_PERIOD = 4.0;

  string    test_name   = "workload";
  string    revision    = "base";
  int       seed        = 1;
  real      clk_period  = 1.111;
  real      watchdog_ns = 60000.0;
  bpu_model model;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit chance_per_mille(int rate);
    return $urandom_range(999) < rate;
  endfunction

  function automatic logic [47:0] random_address();
    logic [47:0] address;
    address       = {16'($urandom()), $urandom()};
    address[3:0]  = 4'h0;
    return address;
  endfunction

  // The hash is linear, so folding the difference into bits 10:4 lands on the row
  function automatic logic [47:0] address_for_row(int row);
    logic [47:0] address = random_address();
    address[10:4] = address[10:4] ^ 7'(row_of(address) ^ row);
    return address;
  endfunction

  // ==========================================================================
  // Clocks and the end of a run
  // ==========================================================================
  // The high phase is rounded down to whole picoseconds so that the period stays exact
  task automatic run_clocks();
    real high = $floor(clk_period * 500.0) / 1000.0;
    real low  = clk_period - high;
    fork
      forever begin
        #(low) clk = 1'b1;
        #(high) clk = 1'b0;
      end
      begin
        #0.37;
        forever begin
          #(HCLK_PERIOD / 2.0) hclk = 1'b1;
          #(HCLK_PERIOD / 2.0) hclk = 1'b0;
        end
      end
    join_none
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", model.now);
    $display("SUMMARY test=%s blocks=%0d retires=%0d repairs=%0d training_slots=%0d starve_max=%0d",
             test_name, model.blocks_accepted, model.retires_applied, model.repairs_done, model.training_grants,
             model.starve_max);
    $display("SUMMARY saturated vector results=%0d weight results=%0d", model.saturated_vector_hits,
             model.saturated_weight_hits);
    $display("SUMMARY direction latency checks=%0d resume checks=%0d (%0d on the reserve, %0d on the fast path)",
             model.latency_checks, model.resume_checks, model.resume_reserve_checks, model.resume_fast_checks);
    $display("SUMMARY resumes without a fetch slot: %0d back-to-back past a spent reserve, %0d on the newest of 64",
             model.resume_back_to_back, model.resume_newest_full);
    $display("SUMMARY redirect pauses=%0d dropped after a pause=%0d dropped without=%0d peak in flight=%0d peak waiting=%0d",
             model.pauses, model.pause_drops, model.silent_drops, model.peak_inflight, model.peak_occupancy);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Monitor and reference model, one step per core cycle
  // ==========================================================================
  bit         reset_fell           = 1'b0;
  int         cycles_since_accept  = 0;
  int         program_pc           = 0;
  int         program_size         = 0;
  int         drive_program_index  = -1;
  logic [1:0] drive_truth_mask     = 2'b00;
  logic [1:0] drive_truth_taken    = 2'b00;
  real        history_time  [256];
  longint     history_value [256][COUNTERS];
  int         history_head         = 0;
  real        ready_time           = 0.0;
  real        release_time         = 0.0;
  longint     counter_before_reset [COUNTERS];
  int         program_visits [256];

  always @(negedge rst_n) begin
    reset_fell = 1'b1;
    if (model != null)
      for (int i = 0; i < COUNTERS; i++) counter_before_reset[i] = model.counter[i];
    #0.01;
    if (fetch_ready)      fail("fetch_ready still high just after rst_n fell");
    if (redirect_ready)   fail("redirect_ready still high just after rst_n fell");
    if (retire_ready)     fail("retire_ready still high just after rst_n fell");
    if (fetch_resp_valid) fail("fetch_resp_valid still high just after rst_n fell");
  end

  always @(posedge rst_n) release_time = $realtime;

  always @(posedge clk) begin
    port_sample s;
    bit         was_ready;

    s.reset              = !rst_n || reset_fell;
    reset_fell           = 1'b0;
    s.fetch_valid        = fetch_valid;
    s.fetch_ready        = fetch_ready;
    s.fetch_addr         = fetch_addr;
    s.fetch_slot_mask    = fetch_slot_mask;
    s.resp_valid         = fetch_resp_valid;
    s.resp_ready         = fetch_resp_ready;
    s.resp_taken         = fetch_resp_taken;
    s.resp_low_conf      = fetch_resp_low_conf;
    s.resp_tag           = fetch_resp_tag;
    s.redirect_valid     = redirect_valid;
    s.redirect_ready     = redirect_ready;
    s.redirect_tag       = redirect_tag;
    s.redirect_slot_mask = redirect_slot_mask;
    s.redirect_taken     = redirect_taken;
    s.retire_valid       = retire_valid;
    s.retire_ready       = retire_ready;
    s.retire_tag         = retire_tag;
    s.retire_slot_mask   = retire_slot_mask;
    s.retire_taken       = retire_taken;

    was_ready = model.clear_done;
    model.cycle_end(s);
    if (!was_ready && model.clear_done) ready_time = $realtime;

    // Program bookkeeping
    if (model.last_fetch_accepted) begin
      model.last_fetch_block.truth_mask    = drive_truth_mask;
      model.last_fetch_block.truth_taken   = drive_truth_taken;
      model.last_fetch_block.program_index = drive_program_index;
      if (drive_program_index >= 0 && program_size > 0) begin
        program_visits[drive_program_index]++;
        program_pc = (drive_program_index + 1) % program_size;
      end
      cycles_since_accept = 0;
    end
    else begin
      cycles_since_accept++;
    end
    if (model.last_redirect_acted && program_size > 0 && model.last_redirect_block.program_index >= 0)
      program_pc = (model.last_redirect_block.program_index + 1) % program_size;

    // Counter history for reads on the fabric side
    history_head                = (history_head + 1) % 256;
    history_time[history_head]  = $realtime;
    for (int i = 0; i < COUNTERS; i++) history_value[history_head][i] = model.counter[i];
  end

  // ==========================================================================
  // Fetch driver
  // ==========================================================================
  typedef enum int {FETCH_OFF, FETCH_MANUAL, FETCH_POOL, FETCH_PROGRAM} fetch_mode_t;

  fetch_mode_t fetch_mode     = FETCH_OFF;
  int          fetch_rate     = 100;
  int          fetch_interval = 0;

  logic [47:0] program_address [256];
  logic [1:0]  program_mask    [256];
  int          program_kind    [256][2];
  int          program_period  [256];

  logic [47:0] pool_address [$];
  int          pool_bias    [$];

  function automatic logic [1:0] program_truth(int index);
    logic [1:0] taken;
    for (int t = 0; t < 2; t++) begin
      case (program_kind[index][t])
        0:       taken[t] = 1'b1;
        1:       taken[t] = 1'b0;
        2:       taken[t] = ((program_visits[index] / program_period[index]) % 2) == 0;
        3:       taken[t] = chance(85);
        4:       taken[t] = chance(50);
        default: taken[t] = chance(15);
      endcase
    end
    return taken;
  endfunction

  task automatic drive_fetch();
    if (cycles_since_accept < fetch_interval || !chance(fetch_rate)) begin
      fetch_valid = 1'b0;
      return;
    end
    fetch_valid = 1'b1;
    if (fetch_mode == FETCH_PROGRAM) begin
      drive_program_index = program_pc;
      fetch_addr          = program_address[program_pc];
      fetch_slot_mask     = program_mask[program_pc];
      drive_truth_mask    = program_mask[program_pc];
      drive_truth_taken   = program_truth(program_pc);
    end
    else begin
      int pick = $urandom_range(pool_address.size() - 1);
      int draw = $urandom_range(99);
      drive_program_index = -1;
      fetch_addr          = pool_address[pick];
      fetch_slot_mask     = (draw < 10) ? 2'b00 : (draw < 45) ? 2'b01 : (draw < 65) ? 2'b10 : 2'b11;
      drive_truth_mask    = fetch_slot_mask;
      drive_truth_taken   = {chance(pool_bias[pick]), chance(pool_bias[pick])};
    end
  endtask

  // ==========================================================================
  // Response ready driver
  // ==========================================================================
  typedef enum int {RESP_MANUAL, RESP_ALWAYS, RESP_RANDOM, RESP_BURST} resp_mode_t;

  resp_mode_t resp_mode     = RESP_ALWAYS;
  int         resp_rate     = 100;
  int         resp_low_max  = 12;
  int         resp_run_left = 0;

  task automatic drive_resp_ready();
    case (resp_mode)
      RESP_ALWAYS: fetch_resp_ready = 1'b1;
      RESP_RANDOM: fetch_resp_ready = chance(resp_rate);
      RESP_BURST: begin
        if (resp_run_left == 0) begin
          fetch_resp_ready = !fetch_resp_ready;
          resp_run_left    = fetch_resp_ready ? $urandom_range(1, 24) : $urandom_range(1, resp_low_max);
        end
        resp_run_left--;
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Retire driver
  // ==========================================================================
  typedef enum int {RETIRE_OFF, RETIRE_MANUAL, RETIRE_AUTO} retire_mode_t;

  retire_mode_t retire_mode        = RETIRE_OFF;
  int           retire_rate        = 100;
  int           retire_lag         = 2;
  int           retire_bad         = 0;
  int           retire_hold        = 0;
  int           retire_random_mask = 0;

  function automatic block_record retire_candidate();
    int index = 0;
    if (model.inflight.size() == 0) return null;
    if (model.retire_held && model.inflight[0].tag == model.retire_held_tag && model.inflight[0].delivered &&
        model.inflight[0].deliver_cycle < model.retire_held_cycle)
      index = 1;
    if (index >= model.inflight.size()) return null;
    return model.inflight[index];
  endfunction

  task automatic drive_retire();
    block_record candidate;
    retire_valid = 1'b0;
    if (retire_hold > 0) begin
      retire_hold--;
      return;
    end
    if (chance_per_mille(retire_bad)) begin
      block_record young = (model.inflight.size() > 0) ? model.inflight[model.inflight.size() - 1] : null;
      int          kind  = $urandom_range(2);
      retire_valid     = 1'b1;
      if (kind == 0 && young != null) retire_tag = 6'(young.tag);
      else if (kind == 1 && model.expect_head != null) retire_tag = 6'(model.expect_head.tag);
      else retire_tag = 6'($urandom());
      retire_slot_mask = 2'($urandom());
      retire_taken     = 2'($urandom());
      return;
    end
    if (!chance(retire_rate)) return;
    candidate = retire_candidate();
    if (candidate == null || !candidate.delivered) return;
    if (model.now - candidate.deliver_cycle <= retire_lag) return;
    retire_valid     = 1'b1;
    retire_tag       = 6'(candidate.tag);
    retire_slot_mask = chance(retire_random_mask) ? 2'($urandom()) : candidate.truth_mask;
    retire_taken     = candidate.truth_taken;
  endtask

  // ==========================================================================
  // Redirect driver
  // ==========================================================================
  typedef enum int {REDIRECT_OFF, REDIRECT_MANUAL, REDIRECT_AUTO} redirect_mode_t;

  redirect_mode_t redirect_mode  = REDIRECT_OFF;
  int             redirect_fix   = 0;
  int             redirect_noise = 0;

  // Corrected mask and directions up to the first wrong branch
  function automatic bit mispredicted(block_record b, output logic [1:0] mask, output logic [1:0] taken);
    logic [1:0] path;
    path[0] = b.truth_mask[0];
    path[1] = b.truth_mask[1] && !(b.truth_mask[0] && b.truth_taken[0]);
    mask    = 2'b00;
    taken   = 2'b00;
    if (path[0] && b.taken[0] != b.truth_taken[0]) begin
      mask  = 2'b01;
      taken = {1'b0, b.truth_taken[0]};
      return 1'b1;
    end
    if (path[1] && b.taken[1] != b.truth_taken[1]) begin
      mask  = b.truth_mask;
      taken = {b.truth_taken[1], 1'b0};
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_redirect();
    redirect_valid = 1'b0;
    if (redirect_fix > 0) begin
      foreach (model.inflight[i]) begin
        block_record b = model.inflight[i];
        logic [1:0]  mask;
        logic [1:0]  taken;
        if (!b.delivered || b.considered || b.deliver_cycle >= model.now) continue;
        b.considered = 1'b1;
        if (mispredicted(b, mask, taken) && chance(redirect_fix)) begin
          redirect_valid     = 1'b1;
          redirect_tag       = 6'(b.tag);
          redirect_slot_mask = mask;
          redirect_taken     = taken;
          return;
        end
      end
    end
    if (chance_per_mille(redirect_noise)) begin
      int          size = model.inflight.size();
      int          kind = $urandom_range(7);
      block_record pick = null;
      redirect_slot_mask = 2'($urandom());
      redirect_taken     = 2'($urandom());
      case (kind)
        0, 1: if (size > 0) pick = model.inflight[$urandom_range(size - 1)];
        2:    if (size > 0) pick = model.inflight[0];
        3: begin
          for (int i = size - 1; i >= 0; i--)
            if (model.inflight[i].delivered) begin
              pick = model.inflight[i];
              break;
            end
        end
        4:    if (model.expect_head != null) pick = model.expect_head;
        5:    if (size > 0) pick = model.inflight[size - 1];
        default: ;
      endcase
      redirect_valid = 1'b1;
      if (pick != null) redirect_tag = 6'(pick.tag);
      else if (kind == 6 && model.dead_tags.size() > 0)
        redirect_tag = 6'(model.dead_tags[$urandom_range(model.dead_tags.size() - 1)]);
      else redirect_tag = 6'($urandom());
    end
  endtask

  // All channel drivers act on the falling edge
  initial begin
    forever begin
      @(negedge clk);
      if (fetch_mode == FETCH_OFF) fetch_valid = 1'b0;
      else if (fetch_mode != FETCH_MANUAL) drive_fetch();
      drive_resp_ready();
      if (retire_mode == RETIRE_OFF) retire_valid = 1'b0;
      else if (retire_mode == RETIRE_AUTO) drive_retire();
      if (redirect_mode == REDIRECT_OFF) redirect_valid = 1'b0;
      else if (redirect_mode == REDIRECT_AUTO) drive_redirect();
    end
  end

  // ==========================================================================
  // AHB-Lite master and register checks
  // ==========================================================================
  localparam logic [11:0] CTRL_ADDRESS      = 12'h000;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h008;
  localparam logic [11:0] COUNTER_ADDRESS   = 12'h010;

  class ahb_op;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size   = 3'd2;
    logic [31:0] data;
    logic [1:0]  trans  = 2'b10;
    bit          select = 1'b1;
    bit          ready  = 1'b1;
    bit          taken;
    bit          done;
    bit          after_release;
    logic [31:0] read_data;
  endclass

  ahb_op       ahb_queue [$];
  ahb_op       ahb_address_phase;
  ahb_op       ahb_data_phase;
  logic [31:0] ctrl_register      = 32'h3;
  logic [31:0] threshold_register = 32'h60;
  real         threshold_settle   = -1.0;
  real         ctrl_settle        = -1.0;
  bit          fabric_seen_reset     = 1'b0;
  int          fabric_reset_cycles   = 0;
  bit          fabric_reset_previous = 1'b0;
  real         fabric_release_time   = -1.0e9;
  int          ahb_reads_checked     = 0;
  bit          ahb_background        = 1'b0;

  function automatic logic [31:0] lane_mask(logic [11:0] address, logic [2:0] size);
    logic [3:0]  lanes;
    logic [31:0] mask;
    case (size)
      3'd0:    lanes = 4'b0001 << address[1:0];
      3'd1:    lanes = 4'b0011 << {address[1], 1'b0};
      default: lanes = 4'b1111;
    endcase
    for (int b = 0; b < 4; b++) mask[8 * b +: 8] = {8{lanes[b]}};
    return mask;
  endfunction

  function automatic void apply_write(ahb_op op);
    logic [31:0] mask = lane_mask(op.address, op.size);
    case ({op.address[11:2], 2'b00})
      CTRL_ADDRESS: begin
        logic [31:0] next = ((ctrl_register & ~mask) | (op.data & mask)) & 32'h3;
        if (next != ctrl_register) ctrl_settle = $realtime + 20 * HCLK_PERIOD;
        ctrl_register = next;
      end
      THRESHOLD_ADDRESS: begin
        threshold_register = ((threshold_register & ~mask) | (op.data & mask)) & 32'hFFF;
        model.threshold_in_transit(int'(threshold_register));
        threshold_settle = $realtime + 20 * HCLK_PERIOD;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read(ahb_op op, logic [31:0] data);
    logic [31:0] mask  = lane_mask(op.address, op.size);
    logic [11:0] word  = {op.address[11:2], 2'b00};
    bit          exact = 1'b1;
    logic [31:0] expect_word = '0;

    if (word == CTRL_ADDRESS) expect_word = ctrl_register;
    else if (word == THRESHOLD_ADDRESS) expect_word = threshold_register;
    else if (word == STATUS_ADDRESS) begin
      if (model.clear_done && rst_n && $realtime - ready_time > 21 * HCLK_PERIOD) expect_word = 32'h1;
      else if (!model.clear_done && rst_n && $realtime - release_time > 21 * HCLK_PERIOD) expect_word = 32'h0;
      else begin
        exact = 1'b0;
        if ((data & 32'hFFFF_FFFE & mask) != 0) fail($sformatf("STATUS reads %h, bits above 0 must be 0", data));
      end
    end
    else if (word >= COUNTER_ADDRESS && word <= COUNTER_ADDRESS + 12'h14) begin
      int     index = (word - COUNTER_ADDRESS) / 4;
      longint low   = model.counter[index];
      longint high  = model.counter[index];
      for (int i = 0; i < 256; i++) begin
        if (history_time[i] >= $realtime - 21 * HCLK_PERIOD) begin
          if (history_value[i][index] < low) low = history_value[i][index];
          if (history_value[i][index] > high) high = history_value[i][index];
        end
      end
      exact = 1'b0;

      // A core reset may leave the count from before it, a fabric reset a zero
      if ((!rst_n || $realtime - release_time < 21 * HCLK_PERIOD) && data == 32'(counter_before_reset[index]))
        ;
      else if ($realtime - fabric_release_time < 21 * HCLK_PERIOD && data == 0)
        ;
      else if (op.size == 3'd2 && (longint'(data) < low || longint'(data) > high))
        fail($sformatf("counter at %h reads %0d, expected %0d to %0d", word, data, low, high));
      else if (op.size != 3'd2 && low == high && (data & mask) != (32'(low) & mask))
        fail($sformatf("counter at %h (size %0d) reads %h, expected %h", op.address, op.size, data & mask,
                       32'(low) & mask));
    end
    if (exact && ((data & mask) != (expect_word & mask)))
      fail($sformatf("AHB read of %h (size %0d) returned %h, expected %h", op.address, op.size, data & mask,
                     expect_word & mask));
    ahb_reads_checked++;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) fabric_seen_reset = 1'b1;
    if (fabric_seen_reset) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp not OKAY");
    end

    // Data phase ends
    if (ahb_data_phase != null) begin
      if (ahb_data_phase.write) apply_write(ahb_data_phase);
      else begin
        ahb_data_phase.read_data = ahb_hrdata;
        check_read(ahb_data_phase, ahb_hrdata);
      end
      ahb_data_phase.done = 1'b1;
      ahb_data_phase      = null;
    end

    // Fabric reset restores the defaults, which the core takes a few cycles later
    if (!hresetn) begin
      if (ctrl_register != 32'h3 || ctrl_settle > 0.0) ctrl_settle = $realtime + 20 * HCLK_PERIOD;
      if (threshold_register != 32'h60 || threshold_settle > 0.0) begin
        model.threshold_in_transit('h60);
        threshold_settle = $realtime + 20 * HCLK_PERIOD;
      end
      ctrl_register      = 32'h3;
      threshold_register = 32'h60;
    end

    // Address phase ends
    if (ahb_address_phase != null) begin
      ahb_address_phase.taken = hresetn && ahb_hsel && ahb_htrans[1] && ahb_hready;
      if (ahb_address_phase.taken) ahb_data_phase = ahb_address_phase;
      else ahb_address_phase.done = 1'b1;
      ahb_address_phase = null;
    end

    if (threshold_settle > 0.0 && $realtime >= threshold_settle) begin
      model.threshold_settled();
      threshold_settle = -1.0;
    end
    if (ctrl_settle > 0.0 && $realtime >= ctrl_settle) begin
      model.predict_enable = ctrl_register[0];
      model.train_enable   = ctrl_register[1];
      ctrl_settle          = -1.0;
    end
  end

  // The master also drives hresetn, so that a queued transfer follows its release in the next cycle
  initial begin
    forever begin
      @(negedge hclk);
      ahb_hwdata = (ahb_data_phase != null && ahb_data_phase.write) ? ahb_data_phase.data : $urandom();
      hresetn    = (fabric_reset_cycles == 0);
      if (fabric_reset_cycles > 0) fabric_reset_cycles--;

      if (!hresetn) begin
        // Register writes offered during the reset must not be taken
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = {9'b0, 1'($urandom()), 2'b00};
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'd2;
        ahb_hready = 1'b1;
      end
      else if (ahb_queue.size() > 0) begin
        ahb_address_phase               = ahb_queue.pop_front();
        ahb_address_phase.after_release = !fabric_reset_previous;
        ahb_hsel                        = ahb_address_phase.select;
        ahb_htrans                      = ahb_address_phase.trans;
        ahb_haddr                       = ahb_address_phase.address;
        ahb_hwrite                      = ahb_address_phase.write;
        ahb_hsize                       = ahb_address_phase.size;
        ahb_hready                      = ahb_address_phase.ready;
      end
      else begin
        // Idle cycles carry noise that must never be taken
        ahb_hsel   = 1'($urandom());
        ahb_htrans = 2'b00;
        ahb_haddr  = 12'($urandom());
        ahb_hwrite = 1'($urandom());
        ahb_hsize  = 3'd2;
        ahb_hready = 1'b1;
      end
      if (hresetn && !fabric_reset_previous) fabric_release_time = $realtime;
      fabric_reset_previous = hresetn;
    end
  end

  function automatic ahb_op ahb_make(bit write, logic [11:0] address, logic [31:0] data = '0,
                                     logic [2:0] size = 3'd2);
    ahb_op op = new();
    op.write   = write;
    op.address = address;
    op.data    = data;
    op.size    = size;
    return op;
  endfunction

  task automatic ahb_wait(ahb_op op);
    while (!op.done) @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_op op = ahb_make(1'b1, address, data, size);
    ahb_queue.push_back(op);
    ahb_wait(op);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_op op = ahb_make(1'b0, address, '0, size);
    ahb_queue.push_back(op);
    ahb_wait(op);
    data = op.read_data;
  endtask

  task automatic ahb_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data != expected) fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  // Reads and threshold writes beside the core traffic
  initial begin
    forever begin
      @(negedge hclk);
      if (ahb_background && ahb_queue.size() == 0 && chance(30)) begin
        int draw;
        draw = $urandom_range(99);
        if (draw < 8) ahb_queue.push_back(ahb_make(1'b1, THRESHOLD_ADDRESS, 32'($urandom_range(0, 'h200))));
        else if (draw < 14) ahb_queue.push_back(ahb_make(1'b0, 12'h00C + 12'(4 * $urandom_range(0, 200))));
        else ahb_queue.push_back(ahb_make(1'b0, 12'(4 * $urandom_range(0, 9))));
      end
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic all_off();
    fetch_mode    = FETCH_OFF;
    retire_mode   = RETIRE_OFF;
    redirect_mode = REDIRECT_OFF;
    resp_mode     = RESP_ALWAYS;
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (!model.clear_done) begin
      cycles(1);
      waited++;
      if (waited > 400) begin
        fail("core not ready 400 cycles after reset release");
        finish_run();
      end
    end
  endtask

  task automatic power_on();
    rst_n               = 1'b0;
    fabric_reset_cycles = 4;
    hcycles(6);
    cycles(3);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_core_ready();
    cycles(2);
  endtask

  // Stops fetch and retire and lets every F3 and retire in progress finish
  task automatic pause_traffic();
    int waited = 0;
    fetch_mode    = FETCH_OFF;
    retire_mode   = RETIRE_OFF;
    redirect_mode = REDIRECT_OFF;
    cycles(1);
    while (model.pipe.size() > 0 || model.retire_held || model.redirect_held || model.repairs.size() > 0) begin
      cycles(1);
      if (++waited > 50) begin
        fail("pipeline did not settle");
        break;
      end
    end
  endtask

  // Delivers and retires every block and lets training finish
  task automatic drain();
    int waited = 0;
    fetch_mode    = FETCH_OFF;
    redirect_mode = REDIRECT_OFF;
    resp_mode     = RESP_ALWAYS;
    retire_mode   = RETIRE_AUTO;
    retire_rate   = 100;
    retire_lag    = 0;
    retire_bad    = 0;
    retire_hold   = 0;
    while (model.inflight.size() > 0 || !model.settled()) begin
      cycles(1);
      if (++waited > 3000) begin
        fail($sformatf("drain stuck with %0d blocks in flight", model.inflight.size()));
        break;
      end
    end
    retire_mode = RETIRE_OFF;
    cycles(2);
  endtask

  task automatic set_control(bit predict, bit train);
    pause_traffic();
    ahb_write(CTRL_ADDRESS, {30'b0, train, predict});
    hcycles(22);
  endtask

  task automatic set_threshold(int value);
    pause_traffic();
    ahb_write(THRESHOLD_ADDRESS, 32'(value));
    hcycles(22);
  endtask

  task automatic check_counters(string when);
    drain();
    hcycles(24);
    for (int i = 0; i < COUNTERS; i++)
      ahb_check(COUNTER_ADDRESS + 12'(4 * i), 32'(model.counter[i]), $sformatf("%s counter %0d", when, i));
    $display("INFO %s counters: predictions %0d low-confidence %0d redirects %0d dropped %0d trained %0d dropped %0d",
             when, model.counter[PRED_COUNT], model.counter[LOWCONF_COUNT], model.counter[REDIRECT_COUNT],
             model.counter[REDIRECT_DROP_COUNT], model.counter[TRAIN_COUNT], model.counter[TRAIN_DROP_COUNT]);
  endtask

  // Manual transfers: each returns on the falling edge after its handshake
  task automatic fetch_one(logic [47:0] address, logic [1:0] mask, output block_record block,
                           input logic [1:0] truth = 2'b00);
    int waited = 0;
    fetch_mode          = FETCH_MANUAL;
    fetch_valid         = 1'b1;
    fetch_addr          = address;
    fetch_slot_mask     = mask;
    drive_truth_mask    = mask;
    drive_truth_taken   = truth;
    drive_program_index = -1;
    do begin
      cycles(1);
      if (++waited > 300) begin
        fail($sformatf("fetch not accepted within 300 cycles (fetch_ready %0b, in flight %0d, waiting %0d)", fetch_ready,
                       model.inflight.size(), model.occupancy()));
        finish_run();
      end
    end while (!model.last_fetch_accepted);
    block       = model.last_fetch_block;
    fetch_valid = 1'b0;
  endtask

  task automatic redirect_one(int tag, logic [1:0] mask, logic [1:0] taken);
    redirect_mode      = REDIRECT_MANUAL;
    redirect_valid     = 1'b1;
    redirect_tag       = 6'(tag);
    redirect_slot_mask = mask;
    redirect_taken     = taken;
    do cycles(1); while (!model.redirect_held);
    redirect_valid = 1'b0;
  endtask

  task automatic retire_one(int tag, logic [1:0] mask, logic [1:0] taken);
    retire_mode      = RETIRE_MANUAL;
    retire_valid     = 1'b1;
    retire_tag       = 6'(tag);
    retire_slot_mask = mask;
    retire_taken     = taken;
    do cycles(1); while (!model.retire_held);
    retire_valid = 1'b0;
  endtask

  // The model's verdict on the redirect handshaked last must match the case
  task automatic expect_redirect(bit acted, string what);
    cycles(1);
    if (model.last_redirect_acted != acted)
      fail($sformatf("case %s: redirect %s, the case needs it %s", what,
                     choose(model.last_redirect_acted, "acted on", "dropped"), choose(acted, "acted on", "dropped")));
  endtask

  // Called in the check cycle of a redirect, when its pause is on the port
  task automatic expect_pause(bit paused, string what, bit shown = 1'b1);
    if (model.last_redirect_paused != paused)
      fail($sformatf("case %s: the redirect %s the response port, the case needs it to %s", what,
                     choose(model.last_redirect_paused, "pauses", "does not pause"), choose(paused, "pause", "run on")));
    if (model.expect_head == null) begin
      if (shown) fail($sformatf("case %s: no response waiting to show the pause", what));
    end
    else if (fetch_resp_valid !== !paused) begin
      fail($sformatf("case %s: fetch_resp_valid %b in the cycle after the redirect", what, fetch_resp_valid));
    end
  endtask

  task automatic wait_waiting(int count);
    int waited = 0;
    while (model.response.size() < count) begin
      cycles(1);
      if (++waited > 50) begin
        fail($sformatf("%0d responses not queued within 50 cycles", count));
        break;
      end
    end
  endtask

  task automatic wait_delivered(block_record block);
    int waited = 0;
    resp_mode = RESP_ALWAYS;
    while (!block.delivered && !block.flushed) begin
      cycles(1);
      if (++waited > 300) begin
        fail($sformatf("tag %0d not delivered within 300 cycles", block.tag));
        break;
      end
    end
  endtask

  task automatic make_pool(int addresses, int rows);
    int row_set [$];
    pool_address.delete();
    pool_bias.delete();
    for (int i = 0; i < rows; i++) row_set.push_back($urandom_range(ROWS - 1));
    for (int i = 0; i < addresses; i++) begin
      pool_address.push_back(address_for_row(row_set[$urandom_range(rows - 1)]));
      case ($urandom_range(3))
        0:       pool_bias.push_back(95);
        1:       pool_bias.push_back(5);
        2:       pool_bias.push_back(70);
        default: pool_bias.push_back(50);
      endcase
    end
  endtask

  task automatic make_program(int size, int distinct_rows);
    int row_set [$];
    program_size = size;
    program_pc   = 0;
    for (int i = 0; i < distinct_rows; i++) row_set.push_back($urandom_range(ROWS - 1));
    for (int i = 0; i < size; i++) begin
      int draw = $urandom_range(99);
      program_address[i] = address_for_row(row_set[i % distinct_rows]);
      program_mask[i]    = (draw < 10) ? 2'b00 : (draw < 45) ? 2'b01 : (draw < 65) ? 2'b10 : 2'b11;
      program_kind[i][0] = $urandom_range(5);
      program_kind[i][1] = $urandom_range(5);
      program_period[i]  = $urandom_range(1, 4);
      program_visits[i]  = 0;
    end
  endtask

  // Traffic with every channel active, drawn from the current seed
  task automatic random_traffic(int length, int fetch_percent, int resp_percent, int noise_per_mille);
    fetch_mode         = FETCH_POOL;
    fetch_rate         = fetch_percent;
    fetch_interval     = 0;
    resp_mode          = (resp_percent >= 100) ? RESP_ALWAYS : RESP_RANDOM;
    resp_rate          = resp_percent;
    retire_mode        = RETIRE_AUTO;
    retire_rate        = 80;
    retire_lag         = $urandom_range(0, 6);
    retire_bad         = 20;
    retire_random_mask = 10;
    redirect_mode      = REDIRECT_AUTO;
    redirect_fix       = 40;
    redirect_noise     = noise_per_mille;
    cycles(length);
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic test_workload();
    longint first_block;
    longint first_cycle;
    longint blocks;
    longint span;
    real    rate;
    int     waited = 0;

    make_program(64, 40);
    make_pool(24, 12);
    ahb_background = 1'b1;

    // Paced fetch lets training keep up, then mixed traffic with redirects and backpressure
    fetch_mode     = FETCH_PROGRAM;
    fetch_rate     = 30;
    resp_mode      = RESP_ALWAYS;
    retire_mode    = RETIRE_AUTO;
    retire_lag     = 1;
    cycles(600);
    fetch_rate     = 85;
    resp_mode      = RESP_RANDOM;
    resp_rate      = 90;
    retire_mode    = RETIRE_AUTO;
    retire_rate    = 90;
    retire_lag     = 3;
    redirect_mode  = REDIRECT_AUTO;
    redirect_fix   = 30;
    redirect_noise = 2;
    cycles(700);

    // Window: no redirect and no training pending at its start
    redirect_mode = REDIRECT_OFF;
    fetch_mode    = FETCH_OFF;
    resp_mode     = RESP_ALWAYS;
    while (!model.settled() || model.occupancy() > 0 || !fetch_ready) begin
      cycles(1);
      if (++waited > 500) begin
        fail("workload: training did not drain before the window");
        break;
      end
    end
    retire_rate   = 100;
    retire_lag    = 4;
    fetch_mode    = FETCH_PROGRAM;
    fetch_rate    = 100;
    cycles(1);
    first_block   = model.blocks_accepted;
    first_cycle   = model.now;
    cycles(2400);
    blocks = model.blocks_accepted - first_block;
    span   = model.now - first_cycle;
    rate   = real'(blocks) / real'(span);
    $display("INFO workload window: %0d blocks in %0d cycles, %0d redirects so far", blocks, span,
             model.counter[REDIRECT_COUNT]);
    $display("FIGURE fetch_blocks_per_cycle %0.3f", $floor(rate * 1000.0) / 1000.0);
    if (blocks < span) fail($sformatf("sustained fetch rate %0d/%0d is below one block per cycle", blocks, span));

    // Mixed traffic again, then a quiet check of every counter
    fetch_mode     = FETCH_PROGRAM;
    fetch_rate     = 90;
    resp_mode      = RESP_BURST;
    resp_low_max   = 6;
    redirect_mode  = REDIRECT_AUTO;
    redirect_fix   = 50;
    redirect_noise = 5;
    retire_lag     = 2;
    cycles(900);
    ahb_background = 1'b0;
    check_counters("workload");
  endtask

  // ==========================================================================
  // Test: redirect cases
  // ==========================================================================
  task automatic test_redirect();
    block_record blocks [$];
    block_record waiting [$];
    block_record b;
    block_record extra;
    int          tag;
    int          head_tag;
    longint      pauses;
    longint      drops;
    longint      latency;
    longint      first_block;
    longint      first_cycle;
    longint      span;
    int          ready_low;

    make_pool(16, 10);
    resp_mode = RESP_ALWAYS;

    // Eight delivered blocks
    for (int i = 0; i < 8; i++) begin
      fetch_one(pool_address[i], 2'b01, b);
      blocks.push_back(b);
    end
    wait_delivered(blocks[7]);
    cycles(1);

    // Redirect to the fourth, then at once to a block it flushed
    redirect_one(blocks[3].tag, 2'b01, 2'b01);
    redirect_valid     = 1'b1;
    redirect_tag       = 6'(blocks[5].tag);
    redirect_slot_mask = 2'b01;
    redirect_taken     = 2'b00;
    cycles(1);
    redirect_valid = 1'b0;
    if (!model.last_redirect_acted) fail("case live delivered tag: redirect not acted on");
    expect_pause(1'b1, "tag flushed in the cycle after its handshake", 1'b0);
    expect_redirect(1'b0, "tag flushed in the cycle after its handshake");
    fetch_one(pool_address[9], 2'b11, b);
    if (b.tag != (blocks[3].tag + 1) % TAGS) fail("case flushed tag: next tag is not T+1");
    wait_delivered(b);

    // Retired tag
    retire_one(blocks[0].tag, 2'b01, 2'b01);
    cycles(2);
    redirect_one(blocks[0].tag, 2'b01, 2'b00);
    expect_pause(1'b0, "retired tag", 1'b0);
    expect_redirect(1'b0, "retired tag");

    // Undelivered tag
    resp_mode        = RESP_MANUAL;
    fetch_resp_ready = 1'b0;
    fetch_one(pool_address[10], 2'b10, b);
    cycles(6);
    redirect_one(b.tag, 2'b10, 2'b10);
    expect_pause(1'b0, "undelivered tag");
    expect_redirect(1'b0, "undelivered tag");
    resp_mode = RESP_ALWAYS;
    wait_delivered(b);
    cycles(1);

    // Oldest live tag, then the youngest
    fetch_one(pool_address[11], 2'b01, b);
    fetch_one(pool_address[12], 2'b11, extra);
    wait_delivered(extra);
    cycles(1);
    redirect_one(model.inflight[0].tag, 2'b11, 2'b10);
    expect_redirect(1'b1, "oldest live tag");
    for (int i = 0; i < 4; i++) fetch_one(pool_address[i], 2'($urandom()), b);
    wait_delivered(b);
    cycles(1);
    redirect_one(model.inflight[model.inflight.size() - 1].tag, 2'b01, 2'b00);
    expect_redirect(1'b1, "youngest live tag");

    // Fetch in the same cycle as an acted redirect is flushed and T+1 follows
    tag = model.inflight[model.inflight.size() - 1].tag;
    fetch_mode         = FETCH_MANUAL;
    fetch_valid        = 1'b1;
    fetch_addr         = pool_address[13];
    fetch_slot_mask    = 2'b01;
    redirect_mode      = REDIRECT_MANUAL;
    redirect_valid     = 1'b1;
    redirect_tag       = 6'(tag);
    redirect_slot_mask = 2'b01;
    redirect_taken     = 2'b01;
    cycles(1);
    fetch_valid    = 1'b0;
    redirect_valid = 1'b0;
    if (!model.last_fetch_accepted) fail("case fetch with redirect: fetch not accepted");
    extra = model.last_fetch_block;
    expect_redirect(1'b1, "fetch with redirect");
    if (!extra.flushed) fail("case fetch with redirect: the block in the redirect cycle was not flushed");
    fetch_one(pool_address[14], 2'b01, b);
    if (b.tag != (tag + 1) % TAGS) fail($sformatf("case fetch with redirect: next tag %0d, expected %0d", b.tag,
                                                  (tag + 1) % TAGS));
    wait_delivered(b);
    cycles(1);

    // Retire and redirect of the oldest tag in one cycle: both take effect
    tag = model.inflight[0].tag;
    retire_mode        = RETIRE_MANUAL;
    retire_valid       = 1'b1;
    retire_tag         = 6'(tag);
    retire_slot_mask   = 2'b01;
    retire_taken       = 2'b00;
    redirect_valid     = 1'b1;
    redirect_tag       = 6'(tag);
    redirect_slot_mask = 2'b01;
    redirect_taken     = 2'b01;
    cycles(1);
    retire_valid   = 1'b0;
    redirect_valid = 1'b0;
    expect_pause(1'b1, "retire and redirect together", 1'b0);
    expect_redirect(1'b1, "retire and redirect together");
    if (!model.last_retire_applied) fail("case retire and redirect together: the retire was not applied");

    // Redirect to the response delivered in the same cycle
    fetch_one(pool_address[15], 2'b01, b);
    while (!fetch_resp_valid) cycles(1);
    redirect_valid     = 1'b1;
    redirect_tag       = fetch_resp_tag;
    redirect_slot_mask = 2'b01;
    redirect_taken     = 2'b00;
    cycles(1);
    redirect_valid = 1'b0;
    expect_pause(1'b0, "tag delivered in the redirect cycle", 1'b0);
    expect_redirect(1'b0, "tag delivered in the redirect cycle");

    // Pause cases on the port: four delivered blocks and three responses waiting
    drain();
    blocks.delete();
    for (int i = 0; i < 8; i++) begin
      fetch_one(pool_address[i], 2'b01, b);
      blocks.push_back(b);
    end
    wait_delivered(blocks[7]);
    cycles(1);
    redirect_one(blocks[3].tag, 2'b01, 2'b00);
    expect_redirect(1'b1, "flush of the four youngest");
    resp_mode        = RESP_MANUAL;
    fetch_resp_ready = 1'b0;
    for (int i = 0; i < 3; i++) begin
      fetch_one(pool_address[8 + i], 2'b10, b);
      waiting.push_back(b);
    end
    wait_waiting(3);
    head_tag = waiting[0].tag;

    redirect_one(blocks[7].tag, 2'b01, 2'b01);
    expect_pause(1'b0, "tag flushed earlier");
    expect_redirect(1'b0, "tag flushed earlier");
    redirect_one(waiting[1].tag, 2'b10, 2'b00);
    expect_pause(1'b0, "undelivered tag behind the head");
    expect_redirect(1'b0, "undelivered tag behind the head");
    redirect_one((blocks[0].tag + 40) % TAGS, 2'b01, 2'b00);
    expect_pause(1'b0, "tag not in flight");
    expect_redirect(1'b0, "tag not in flight");
    if (!fetch_resp_valid || fetch_resp_tag != 6'(head_tag)) fail("case dropped redirects: the head did not stay");

    // Head taken in the redirect cycle
    fetch_resp_ready   = 1'b1;
    redirect_valid     = 1'b1;
    redirect_tag       = fetch_resp_tag;
    redirect_slot_mask = 2'b10;
    redirect_taken     = 2'b10;
    cycles(1);
    fetch_resp_ready = 1'b0;
    redirect_valid   = 1'b0;
    expect_pause(1'b0, "head taken in the redirect cycle");
    expect_redirect(1'b0, "head taken in the redirect cycle");
    head_tag = waiting[1].tag;

    // Retire one cycle ahead of the redirect: pause, dropped, same head
    retire_one(blocks[0].tag, blocks[0].truth_mask, blocks[0].truth_taken);
    redirect_one(blocks[0].tag, 2'b01, 2'b00);
    expect_pause(1'b1, "tag retired in the cycle before");
    expect_redirect(1'b0, "tag retired in the cycle before");
    if (!fetch_resp_valid || fetch_resp_tag != 6'(head_tag))
      fail("case pause then drop after an earlier retire: the same response did not come back");

    // Delivered live tag: pause, acted, waiting responses flushed
    redirect_one(blocks[2].tag, 2'b01, 2'b01);
    expect_pause(1'b1, "delivered live tag with responses waiting");
    expect_redirect(1'b1, "delivered live tag with responses waiting");
    foreach (waiting[i])
      if (!waiting[i].delivered && !waiting[i].flushed) fail($sformatf("case acted redirect: tag %0d still waiting",
                                                                       waiting[i].tag));
    cycles(2);
    if (fetch_resp_valid) fail("case acted redirect: a flushed response is still presented");

    // Retire and redirect of the oldest in one cycle with responses waiting: retired, acted, queue flushed
    waiting.delete();
    for (int i = 0; i < 3; i++) begin
      fetch_one(pool_address[11 + i], 2'b01, b);
      waiting.push_back(b);
    end
    wait_waiting(3);
    retire_mode        = RETIRE_MANUAL;
    retire_valid       = 1'b1;
    retire_tag         = 6'(blocks[1].tag);
    retire_slot_mask   = blocks[1].truth_mask;
    retire_taken       = blocks[1].truth_taken;
    redirect_valid     = 1'b1;
    redirect_tag       = 6'(blocks[1].tag);
    redirect_slot_mask = 2'b01;
    redirect_taken     = 2'b01;
    cycles(1);
    retire_valid   = 1'b0;
    redirect_valid = 1'b0;
    expect_pause(1'b1, "retire and redirect of the oldest in one cycle");
    expect_redirect(1'b1, "retire and redirect of the oldest in one cycle");
    if (!blocks[1].retired) fail("case retire and redirect of the oldest: the block was not retired");
    if (!blocks[2].flushed) fail("case retire and redirect of the oldest: a younger block was not flushed");
    foreach (waiting[i])
      if (!waiting[i].flushed) fail($sformatf("case retire and redirect of the oldest: tag %0d still waiting",
                                              waiting[i].tag));
    cycles(2);
    if (fetch_resp_valid) fail("case retire and redirect of the oldest: a flushed response is still presented");
    resp_mode = RESP_ALWAYS;

    // Retire of the oldest tag in the cycle of its delivery is ignored
    drain();
    fetch_one(pool_address[3], 2'b10, b);
    resp_mode        = RESP_MANUAL;
    fetch_resp_ready = 1'b0;
    while (!fetch_resp_valid) cycles(1);
    fetch_resp_ready = 1'b1;
    retire_mode      = RETIRE_MANUAL;
    retire_valid     = 1'b1;
    retire_tag       = fetch_resp_tag;
    retire_slot_mask = 2'b10;
    retire_taken     = 2'b10;
    cycles(1);
    retire_valid = 1'b0;
    cycles(1);
    if (!model.last_retire_ignored) fail("case retire in the delivery cycle: the model applied the retire");
    resp_mode = RESP_ALWAYS;
    cycles(4);
    redirect_one(b.tag, 2'b10, 2'b00);
    expect_redirect(1'b1, "tag whose early retire was ignored");
    retire_one(b.tag, 2'b10, 2'b00);
    cycles(1);
    if (!model.last_retire_applied) fail("case retire after delivery: the model ignored the retire");

    // Back-to-back acted redirects, the second one older
    for (int i = 0; i < 6; i++) fetch_one(pool_address[i], 2'b11, b);
    wait_delivered(b);
    cycles(1);
    redirect_one(model.inflight[model.inflight.size() - 2].tag, 2'b11, 2'b00);
    redirect_valid     = 1'b1;
    redirect_tag       = 6'(model.inflight[model.inflight.size() - 4].tag);
    redirect_slot_mask = 2'b10;
    redirect_taken     = 2'b10;
    cycles(1);
    redirect_valid = 1'b0;
    expect_redirect(1'b1, "second of two back-to-back redirects");

    // Full rate across redirects: resume within five cycles
    drain();
    fetch_mode = FETCH_POOL;
    fetch_rate = 100;
    retire_mode = RETIRE_AUTO;
    retire_lag  = 3;
    for (int i = 0; i < 12; i++) begin
      block_record target = null;
      cycles(8 + $urandom_range(6));
      for (int j = model.inflight.size() - 1; j > 0 && target == null; j--)
        if (model.inflight[j].delivered && model.inflight[j].deliver_cycle < model.now) target = model.inflight[j];
      if (target != null) redirect_one(target.tag, 2'($urandom()), 2'($urandom()));
    end
    if (model.resume_checks < 5) fail($sformatf("resume case: only %0d resumes at full rate", model.resume_checks));

    // Dropped redirects in a full-rate stream: no pause and no lost cycle
    redirect_mode = REDIRECT_MANUAL;
    cycles(10);
    pauses      = model.pauses;
    drops       = model.silent_drops;
    latency     = model.latency_checks;
    first_block = model.blocks_accepted;
    first_cycle = model.now;
    ready_low   = 0;
    for (int i = 0; i < 240; i++) begin
      redirect_valid = 1'b0;
      tag            = -1;
      if (i % 3 == 0) begin
        case ((i / 3) % 4)
          0: if (fetch_resp_valid) tag = fetch_resp_tag;
          1: if (model.inflight.size() > 0) tag = model.inflight[model.inflight.size() - 1].tag;
          2: begin
            for (int j = 0; j < TAGS && tag < 0; j++)
              if (model.find_live((model.next_tag + 20 + j) % TAGS) == null) tag = (model.next_tag + 20 + j) % TAGS;
          end
          default: begin
            for (int j = model.dead_tags.size() - 1; j >= 0 && tag < 0; j--)
              if (model.find_live(model.dead_tags[j]) == null) tag = model.dead_tags[j];
          end
        endcase
      end
      if (tag >= 0) begin
        redirect_valid     = 1'b1;
        redirect_tag       = 6'(tag);
        redirect_slot_mask = 2'($urandom());
        redirect_taken     = 2'($urandom());
      end
      if (!fetch_ready) ready_low++;
      cycles(1);
    end
    redirect_valid = 1'b0;
    span = model.now - first_cycle;
    if (ready_low > 0) fail($sformatf("dropped redirects: fetch_ready low in %0d cycles at full rate", ready_low));
    if (model.blocks_accepted - first_block < span)
      fail($sformatf("dropped redirects: %0d blocks in %0d cycles", model.blocks_accepted - first_block, span));
    if (model.pauses != pauses) fail($sformatf("dropped redirects: %0d pauses in the stream", model.pauses - pauses));
    if (model.silent_drops - drops < 70)
      fail($sformatf("dropped redirects: only %0d in the stream", model.silent_drops - drops));
    if (model.latency_checks - latency < span - 8)
      fail($sformatf("dropped redirects: only %0d of %0d blocks seen at 4 cycles", model.latency_checks - latency, span));

    // Redirect-heavy mix
    random_traffic(2500, 90, 85, 40);
    check_counters("redirect");
  endtask

  // ==========================================================================
  // Test: response backpressure meeting redirects
  // ==========================================================================
  // Full-rate fetch against a held response port, until fetch_ready falls
  task automatic fill_queue(string what);
    resp_mode        = RESP_MANUAL;
    fetch_resp_ready = 1'b0;
    fetch_mode       = FETCH_POOL;
    fetch_rate       = 100;
    cycles(20);
    if (model.occupancy() != QUEUE_ENTRIES - 1)
      fail($sformatf("%s: %0d waiting, expected %0d", what, model.occupancy(), QUEUE_ENTRIES - 1));
    if (fetch_ready) fail($sformatf("%s: fetch_ready high with the queue full", what));
  endtask

  function automatic int youngest_delivered();
    for (int i = model.inflight.size() - 1; i >= 0; i--)
      if (model.inflight[i].delivered && model.inflight[i].deliver_cycle < model.now) return model.inflight[i].tag;
    fail("no delivered block in flight to redirect to");
    return 0;
  endfunction

  task automatic test_backpressure();
    block_record b;
    block_record held [$];
    int          head_tag;
    longint      resumes;
    longint      reserved;
    longint      fast;

    make_pool(16, 8);
    resp_mode = RESP_ALWAYS;
    for (int i = 0; i < 4; i++) fetch_one(pool_address[i], 2'b01, b);
    wait_delivered(b);

    // Queue fills, fetch_ready falls at six waiting
    fill_queue("backpressure");

    // Dropped redirect on a waiting block: no pause, and the reserve lets a seventh block in
    head_tag = fetch_resp_tag;
    redirect_one(model.inflight[model.inflight.size() - 1].tag, 2'b01, 2'b01);
    expect_pause(1'b0, "undelivered tag with six waiting");
    expect_redirect(1'b0, "undelivered tag with six waiting");
    cycles(6);
    if (model.occupancy() != QUEUE_ENTRIES)
      fail($sformatf("backpressure: %0d waiting after the reserve, expected %0d", model.occupancy(), QUEUE_ENTRIES));
    if (fetch_ready) fail("backpressure: fetch_ready high with seven waiting");
    if (!fetch_resp_valid || fetch_resp_tag != 6'(head_tag))
      fail("backpressure: response head changed after a dropped redirect");

    // A second dropped redirect finds the reserve entry taken
    redirect_one(model.inflight[model.inflight.size() - 1].tag, 2'b10, 2'b10);
    expect_pause(1'b0, "undelivered tag with seven waiting");
    expect_redirect(1'b0, "undelivered tag with seven waiting");
    cycles(4);
    if (model.occupancy() != QUEUE_ENTRIES) fail("backpressure: a block entered a full queue");

    // All seven leave in order, one per cycle
    foreach (model.inflight[i]) if (!model.inflight[i].delivered) held.push_back(model.inflight[i]);
    fetch_mode       = FETCH_OFF;
    fetch_valid      = 1'b0;
    fetch_resp_ready = 1'b1;
    cycles(12);
    foreach (held[i]) begin
      if (!held[i].delivered) fail($sformatf("backpressure: queued tag %0d never delivered", held[i].tag));
      else if (i > 0 && held[i].deliver_cycle != held[i - 1].deliver_cycle + 1)
        fail($sformatf("backpressure: queued tag %0d delivered in cycle %0d, after %0d", held[i].tag,
                       held[i].deliver_cycle, held[i - 1].deliver_cycle));
    end

    // Acted redirect with six waiting and fetch held: the response port held in cycle 0, then from cycle 0 on
    for (int variant = 0; variant < 2; variant++) begin
      fill_queue("backpressure before a resume");
      resumes  = model.resume_checks;
      reserved = model.resume_reserve_checks;
      redirect_mode      = REDIRECT_MANUAL;
      redirect_valid     = 1'b1;
      redirect_tag       = 6'(youngest_delivered());
      redirect_slot_mask = 2'b01;
      redirect_taken     = 2'b00;
      fetch_resp_ready   = (variant == 1);
      cycles(1);
      redirect_valid   = 1'b0;
      fetch_resp_ready = 1'b1;
      expect_pause(1'b1, "delivered tag with six waiting");
      expect_redirect(1'b1, "delivered tag with six waiting");
      cycles(6);
      if (model.resume_checks != resumes + 1) fail($sformatf("backpressure: resume %0d not checked", variant));
      if (variant == 0 && model.resume_reserve_checks != reserved + 1)
        fail("backpressure: the resume with six waiting did not use the reserve");
    end

    // Seven waiting and the port held in cycle 0: the reserve is spent, and the fast path gives the resume
    fill_queue("backpressure before a spent reserve");
    redirect_one(model.inflight[model.inflight.size() - 1].tag, 2'b01, 2'b01);
    cycles(3);
    fast = model.resume_fast_checks;
    redirect_one(youngest_delivered(), 2'b01, 2'b00);
    fetch_resp_ready = 1'b1;
    expect_pause(1'b1, "delivered tag with seven waiting");
    expect_redirect(1'b1, "delivered tag with seven waiting");
    cycles(8);
    if (model.resume_fast_checks != fast + 1)
      fail("backpressure: the resume with seven waiting was not on the fast path");
    if (model.peak_occupancy != QUEUE_ENTRIES)
      fail($sformatf("backpressure: at most %0d waiting", model.peak_occupancy));
    cycles(10);

    // Ready toggling every cycle while redirects arrive
    fetch_resp_ready = 1'b0;
    for (int i = 0; i < 40; i++) begin
      fetch_resp_ready = !fetch_resp_ready;
      if (i % 7 == 3 && model.inflight.size() > 0) begin
        redirect_valid     = 1'b1;
        redirect_mode      = REDIRECT_MANUAL;
        redirect_tag       = 6'(model.inflight[$urandom_range(model.inflight.size() - 1)].tag);
        redirect_slot_mask = 2'($urandom());
        redirect_taken     = 2'($urandom());
      end
      else begin
        redirect_valid = 1'b0;
      end
      cycles(1);
    end
    redirect_valid = 1'b0;

    // Redirect in the cycle a response is taken, then on the next tag, both dropped
    fetch_resp_ready = 1'b1;
    cycles(12);
    for (int i = 0; i < 3; i++) begin
      while (!fetch_resp_valid) cycles(1);
      redirect_valid     = 1'b1;
      redirect_tag       = fetch_resp_tag;
      redirect_slot_mask = 2'b11;
      redirect_taken     = 2'b00;
      cycles(1);
      redirect_tag = 6'(redirect_tag + 1);
      cycles(1);
      redirect_valid = 1'b0;
      cycles(3);
    end

    // Random backpressure with redirects and retires
    retire_mode    = RETIRE_AUTO;
    retire_lag     = 1;
    redirect_mode  = REDIRECT_AUTO;
    redirect_fix   = 60;
    redirect_noise = 30;
    resp_mode      = RESP_BURST;
    resp_low_max   = 20;
    cycles(1500);
    resp_mode = RESP_RANDOM;
    resp_rate = 35;
    cycles(800);
    check_counters("backpressure");
  endtask

  // ==========================================================================
  // Test: 63 and 64 blocks in flight with retire held off
  // ==========================================================================
  task automatic check_unique_tags(string what);
    bit used [TAGS];
    foreach (used[t]) used[t] = 1'b0;
    foreach (model.inflight[i]) begin
      if (used[model.inflight[i].tag]) fail($sformatf("%s: tag %0d twice in flight", what, model.inflight[i].tag));
      used[model.inflight[i].tag] = 1'b1;
    end
  endtask

  task automatic test_tag_wrap();
    block_record first;
    block_record second;
    block_record b;
    int          waited;
    int          free_tag;
    longint      baseline;

    make_pool(20, 12);
    resp_mode   = RESP_ALWAYS;
    retire_mode = RETIRE_OFF;

    for (int round = 0; round < 3; round++) begin
      // Fetch until fetch_ready falls at 63
      fetch_mode = FETCH_POOL;
      fetch_rate = 100;
      waited = 0;
      while (model.inflight.size() < TAGS - 1 && waited < 200) begin
        cycles(1);
        waited++;
      end
      cycles(30);
      if (model.inflight.size() != TAGS - 1)
        fail($sformatf("tag wrap: %0d in flight, expected %0d", model.inflight.size(), TAGS - 1));
      if (fetch_ready) fail("tag wrap: fetch_ready high with 63 blocks in flight");
      if (model.inflight.size() < TAGS - 1) break;
      free_tag = model.next_tag;

      if (round == 2) begin
        // Dropped redirect, then an acted one at once: the 64th block spends the reserve, the fast path resumes
        baseline           = model.resume_fast_checks;
        redirect_mode      = REDIRECT_MANUAL;
        redirect_valid     = 1'b1;
        redirect_tag       = 6'(free_tag);
        redirect_slot_mask = 2'b01;
        redirect_taken     = 2'b01;
        cycles(1);
        redirect_tag = 6'(model.inflight[30].tag);
        cycles(1);
        redirect_valid = 1'b0;
        if (!model.last_fetch_accepted || model.inflight.size() != TAGS)
          fail("tag wrap: no 64th block in the cycle after a dropped redirect");
        check_unique_tags("tag wrap with 64 in flight");
        expect_pause(1'b1, "delivered tag with 64 in flight", 1'b0);
        expect_redirect(1'b1, "delivered tag with 64 in flight");
        cycles(8);
        if (model.resume_fast_checks != baseline + 1)
          fail("tag wrap: the resume with 64 in flight was not on the fast path");
      end
      else begin
        // A dropped redirect opens the reserve, and the 64th block takes the last free tag
        redirect_one(free_tag, 2'b01, 2'b00);
        expect_pause(1'b0, "free tag with 63 in flight", 1'b0);
        expect_redirect(1'b0, "free tag with 63 in flight");
        if (!model.last_fetch_accepted || model.last_fetch_block.tag != free_tag)
          fail($sformatf("tag wrap: the reserve did not give tag %0d to a 64th block", free_tag));
        check_unique_tags("tag wrap with 64 in flight");

        // A second dropped redirect finds no tag
        redirect_one(model.inflight[model.inflight.size() - 1].tag, 2'b01, 2'b00);
        expect_pause(1'b0, "undelivered tag with 64 in flight", 1'b0);
        expect_redirect(1'b0, "undelivered tag with 64 in flight");
        cycles(10);
        if (model.inflight.size() != TAGS)
          fail($sformatf("tag wrap: %0d in flight, expected 64", model.inflight.size()));
        if (fetch_ready) fail("tag wrap: fetch_ready high with 64 blocks in flight");

        // The first retire leaves 63, the second lets one block take the oldest freed tag
        first  = model.inflight[0];
        second = model.inflight[1];
        retire_one(first.tag, first.truth_mask, first.truth_taken);
        cycles(4);
        if (fetch_ready) fail("tag wrap: fetch_ready high with 63 in flight after a retire");
        retire_one(second.tag, second.truth_mask, second.truth_taken);
        waited = 0;
        while (!model.last_fetch_accepted && waited < 10) begin
          cycles(1);
          waited++;
        end
        if (!model.last_fetch_accepted) fail("tag wrap: no fetch after two retires freed two tags");
        else if (model.last_fetch_block.tag != first.tag)
          fail($sformatf("tag wrap: freed tag %0d, new block got %0d", first.tag, model.last_fetch_block.tag));
        cycles(10);
        if (model.inflight.size() != TAGS - 1)
          fail($sformatf("tag wrap: %0d in flight after the retires, expected 63", model.inflight.size()));
        check_unique_tags("tag wrap after the retires");
        if (model.inflight.size() != TAGS - 1) break;

        // Acted redirect with 63 in flight and fetch held: the reserve gives the resume
        baseline = model.resume_reserve_checks;
        redirect_one(model.inflight[20 + 10 * round].tag, 2'b01, 2'b00);
        expect_pause(1'b1, "delivered tag with 63 in flight", 1'b0);
        expect_redirect(1'b1, "delivered tag with 63 in flight");
        cycles(6);
        if (model.resume_reserve_checks != baseline + 1) fail("tag wrap: resume with 63 in flight not checked");
      end

      // Retire a few while fetch runs at full rate
      cycles(60);
      for (int i = 0; i < 5; i++) begin
        b = model.inflight[0];
        retire_one(b.tag, b.truth_mask, b.truth_taken);
      end
      cycles(20);
    end
    if (model.peak_inflight != TAGS) fail($sformatf("tag wrap: at most %0d in flight", model.peak_inflight));

    // Long retire hold-offs with full-rate fetch and random redirects
    retire_mode    = RETIRE_AUTO;
    retire_lag     = 0;
    resp_mode      = RESP_RANDOM;
    resp_rate      = 80;
    redirect_mode  = REDIRECT_AUTO;
    redirect_noise = 8;
    for (int i = 0; i < 12; i++) begin
      retire_hold = $urandom_range(70, 160);
      cycles(retire_hold + $urandom_range(20, 120));
    end
    check_counters("tag wrap");
  endtask

  // ==========================================================================
  // Test: saturation of sums and weights
  // ==========================================================================
  // Rows reached through training: plus (taken, all weights to +127), minus
  // (not taken, bias to -128, history weights to +127), and a pair that
  // alternates so that half of its history weights go to -128.
  task automatic train_rows(int row_a, bit outcome_a, int row_b, bit outcome_b, int slots, int rounds);
    block_record b;
    drain();
    retire_mode = RETIRE_AUTO;
    retire_lag  = 0;
    resp_mode   = RESP_ALWAYS;
    for (int i = 0; i < rounds; i++) begin
      for (int half = 0; half < 2; half++) begin
        int         row  = (half == 1) ? row_b : row_a;
        bit         o    = (half == 1) ? outcome_b : outcome_a;
        logic [1:0] mask = (slots == 1 || i % 2 == 0) ? 2'b01 : 2'b10;
        fetch_one(address_for_row(row), mask, b, {o, o});
        fetch_mode = FETCH_OFF;
        cycles(4);
      end
    end
    drain();
  endtask

  task automatic flush_vectors(int zero_row);
    block_record b;
    drain();
    retire_mode = RETIRE_AUTO;
    fetch_mode  = FETCH_MANUAL;
    for (int i = 0; i < HISTORY + 2; i++) fetch_one(address_for_row(zero_row), 2'b01, b);
    wait_delivered(b);
    if (!model.vectors_zero()) fail("saturation: vectors not cleared by the zero row");
  endtask

  task automatic probe_sum(int row, logic [1:0] mask, int limit, logic [1:0] low_conf);
    block_record b;
    drain();
    set_threshold(limit);
    retire_mode = RETIRE_AUTO;
    fetch_one(address_for_row(row), mask, b);
    wait_delivered(b);
    if (b.low_conf != low_conf)
      fail($sformatf("saturation probe at threshold %0d: low-confidence %b, the case needs %b", limit, b.low_conf,
                     low_conf));
    drain();
  endtask

  task automatic test_saturation();
    int  plus_row  = 17;
    int  minus_row = 42;
    int  pair_a    = 77;
    int  pair_b    = 101;
    int  zero_row  = 5;
    bit  reached_high;
    bit  reached_low;
    bit  sum_high;
    bit  sum_low;
    block_record b;

    // Every prediction low-confidence, so every retired branch trains
    set_threshold(4095);
    reached_high = 1'b1;
    reached_low  = 1'b1;
    train_rows(plus_row, 1'b1, plus_row, 1'b1, 2, 160);
    for (int t = 0; t < 2; t++)
      for (int d = 0; d <= HISTORY; d++) if (model.weight[plus_row][t][d] != 127) reached_high = 1'b0;
    train_rows(minus_row, 1'b0, minus_row, 1'b0, 2, 160);
    for (int t = 0; t < 2; t++) begin
      if (model.weight[minus_row][t][0] != -128) reached_low = 1'b0;
      for (int d = 1; d <= HISTORY; d++) if (model.weight[minus_row][t][d] != 127) reached_high = 1'b0;
    end
    train_rows(pair_a, 1'b1, pair_b, 1'b0, 1, 150);
    for (int d = 1; d <= HISTORY; d += 2) if (model.weight[pair_a][0][d] != -128) reached_low = 1'b0;
    if (!reached_high) fail("saturation case did not bring the weights to +127");
    if (!reached_low) fail("saturation case did not bring the weights to -128");

    // Weights stay as trained from here on
    set_control(1'b1, 1'b0);

    // Sums to +2047, probed at the exact |y| of 2047 + 127
    flush_vectors(zero_row);
    for (int i = 0; i < 24; i++) fetch_one(address_for_row(plus_row), i % 2 ? 2'b10 : 2'b01, b);
    wait_delivered(b);
    sum_high = (model.vector[0][1] == 2047) && (model.vector[1][1] == 2047);
    probe_sum(plus_row, 2'b01, 2174, 2'b01);
    probe_sum(plus_row, 2'b01, 2173, 2'b00);
    probe_sum(plus_row, 2'b10, 2174, 2'b10);
    probe_sum(plus_row, 2'b10, 2173, 2'b00);
    set_threshold(4095);

    // Sums to -2048 through single and double advances
    flush_vectors(zero_row);
    for (int i = 0; i < 24; i++) fetch_one(address_for_row(minus_row), i % 3 == 2 ? 2'b11 : 2'b01, b);
    wait_delivered(b);
    sum_low = (model.vector[0][1] == -2048);
    probe_sum(minus_row, 2'b01, 2176, 2'b01);
    probe_sum(minus_row, 2'b01, 2175, 2'b00);
    probe_sum(minus_row, 2'b11, 2176, 2'b01);
    probe_sum(minus_row, 2'b11, 2175, 2'b00);
    if (!sum_high) fail("saturation case did not bring the sums to +2047");
    if (!sum_low) fail("saturation case did not bring the sums to -2048");

    // Alternating pair through both advance widths
    set_threshold(200);
    flush_vectors(zero_row);
    for (int i = 0; i < 60; i++) fetch_one(address_for_row(i % 2 ? pair_b : pair_a), 2'($urandom_range(1, 3)), b);
    wait_delivered(b);
    set_control(1'b1, 1'b1);
    set_threshold('h60);
    check_counters("saturation");
  endtask

  // ==========================================================================
  // Test: training and the path history
  // ==========================================================================
  // Two retires of two trained branches each, the second applied a number of
  // cycles after the first; the first's requests read in the four cycles after
  // it and then the four after those.
  task automatic queue_boundary(int gap, int expected_drops);
    block_record first;
    block_record second;
    longint      drops;
    drain();
    fetch_one(pool_address[0], 2'b11, first);
    fetch_one(pool_address[1], 2'b11, second);
    wait_delivered(second);
    cycles(2);
    drops = model.counter[TRAIN_DROP_COUNT];
    retire_one(first.tag, 2'b11, 2'b10);
    cycles(gap - 1);
    retire_one(second.tag, 2'b11, 2'b10);
    cycles(12);
    if (model.counter[TRAIN_DROP_COUNT] - drops != expected_drops)
      fail($sformatf("case training queue %0d cycles apart: %0d requests dropped, the case needs %0d", gap,
                     model.counter[TRAIN_DROP_COUNT] - drops, expected_drops));
  endtask

  task automatic test_training();
    block_record b;
    block_record probe;
    int          row_a = 23;
    logic [47:0] address_a;
    int          rounds;

    // Varied weights first
    make_program(40, 14);
    fetch_mode     = FETCH_PROGRAM;
    fetch_interval = 5;
    resp_mode      = RESP_ALWAYS;
    retire_mode    = RETIRE_AUTO;
    retire_lag     = 1;
    retire_random_mask = 0;
    cycles(1500);
    fetch_interval = 0;
    drain();

    // Mask 11 with slot 0 predicted taken: slot 1 off the path
    address_a = address_for_row(row_a);
    rounds = 0;
    while (model.peek_taken(address_a, 2'b11) != 2'b01 && rounds < 60) begin
      fetch_one(address_a, 2'b01, b, 2'b01);
      wait_delivered(b);
      cycles(2);
      retire_one(b.tag, 2'b01, 2'b01);
      cycles(6);
      rounds++;
    end
    drain();
    if (model.peek_taken(address_a, 2'b11) != 2'b01) fail("case mask 11: slot 0 not brought to taken");
    fetch_one(address_a, 2'b11, probe, 2'b11);
    for (int i = 0; i < 12; i++) fetch_one(program_address[i], program_mask[i], b, 2'($urandom()));
    wait_delivered(b);
    if (probe.taken != 2'b01 || probe.low_conf[1]) fail("case mask 11: slot 1 reported on the path");
    retire_one(probe.tag, 2'b11, 2'b11);
    drain();

    // Mask 11 with slot 0 predicted not taken: both slots on the path
    rounds = 0;
    while (model.peek_taken(address_a, 2'b11)[0] != 1'b0 && rounds < 80) begin
      fetch_one(address_a, 2'b01, b, 2'b00);
      wait_delivered(b);
      cycles(2);
      retire_one(b.tag, 2'b01, 2'b00);
      cycles(6);
      rounds++;
    end
    drain();
    if (model.peek_taken(address_a, 2'b11)[0] != 1'b0) fail("case mask 11: slot 0 not brought to not taken");
    fetch_one(address_a, 2'b11, probe, 2'b10);
    for (int i = 0; i < 12; i++) fetch_one(program_address[i], program_mask[i], b, 2'($urandom()));
    wait_delivered(b);
    retire_one(probe.tag, 2'b11, 2'b10);
    drain();

    // Places freed by the last read slot of a request
    set_threshold(4095);
    queue_boundary(3, 2);
    queue_boundary(4, 1);
    queue_boundary(5, 1);
    queue_boundary(7, 1);
    queue_boundary(8, 0);
    set_threshold('h60);

    // Training with paced fetch, mixed retire masks and shared rows
    make_pool(8, 4);
    fetch_mode         = FETCH_POOL;
    fetch_rate         = 45;
    retire_mode        = RETIRE_AUTO;
    retire_lag         = 0;
    retire_random_mask = 25;
    redirect_mode      = REDIRECT_AUTO;
    redirect_fix       = 30;
    cycles(2000);

    // Full-rate fetch fills the queue, so requests are dropped
    fetch_rate = 100;
    cycles(300);
    check_counters("training queue");

    // Training disabled, then prediction disabled
    set_control(1'b1, 1'b0);
    random_traffic(500, 50, 100, 4);
    set_control(1'b0, 1'b1);
    random_traffic(500, 50, 100, 4);
    set_control(1'b0, 1'b0);
    random_traffic(300, 70, 90, 4);
    set_control(1'b1, 1'b1);
    set_threshold(0);
    random_traffic(400, 50, 100, 4);
    set_threshold('h60);
    check_counters("training");
  endtask

  // ==========================================================================
  // Test: AHB-Lite registers
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] data;
    ahb_op       write;
    ahb_op       read;

    // Defaults, reserved offsets
    ahb_check(CTRL_ADDRESS, 32'h3, "CTRL default");
    ahb_check(THRESHOLD_ADDRESS, 32'h60, "THRESHOLD default");
    hcycles(30);
    ahb_check(STATUS_ADDRESS, 32'h1, "STATUS after the weight clear");
    for (int i = 0; i < COUNTERS; i++) ahb_check(COUNTER_ADDRESS + 12'(4 * i), 32'h0, "counter after reset");
    ahb_check(12'h00C, 32'h0, "reserved 0x00C");
    ahb_check(12'h028, 32'h0, "reserved 0x028");
    ahb_check(12'h800, 32'h0, "reserved 0x800");
    ahb_check(12'hFFC, 32'h0, "reserved 0xFFC");

    // Byte lanes
    ahb_write(THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
    ahb_check(THRESHOLD_ADDRESS, 32'hFFF, "THRESHOLD unused bits");
    ahb_write(THRESHOLD_ADDRESS + 12'h1, 32'h0000_0300, 3'd0);
    ahb_check(THRESHOLD_ADDRESS, 32'h3FF, "THRESHOLD byte 1");
    ahb_write(THRESHOLD_ADDRESS, 32'hAAAA_AA12, 3'd0);
    ahb_check(THRESHOLD_ADDRESS, 32'h312, "THRESHOLD byte 0");
    ahb_write(THRESHOLD_ADDRESS + 12'h2, 32'hFFFF_0000, 3'd1);
    ahb_check(THRESHOLD_ADDRESS, 32'h312, "THRESHOLD upper half");
    ahb_write(THRESHOLD_ADDRESS + 12'h3, 32'hFF00_0000, 3'd0);
    ahb_check(THRESHOLD_ADDRESS, 32'h312, "THRESHOLD byte 3");
    ahb_write(THRESHOLD_ADDRESS, 32'h0000_0A5C, 3'd1);
    ahb_check(THRESHOLD_ADDRESS, 32'hA5C, "THRESHOLD lower half");
    ahb_read(THRESHOLD_ADDRESS + 12'h1, data, 3'd0);
    ahb_read(THRESHOLD_ADDRESS + 12'h2, data, 3'd1);
    ahb_write(CTRL_ADDRESS + 12'h1, 32'h0000_FF00, 3'd0);
    ahb_check(CTRL_ADDRESS, 32'h3, "CTRL byte 1");
    ahb_write(CTRL_ADDRESS, 32'hFFFF_FF01, 3'd0);
    ahb_check(CTRL_ADDRESS, 32'h1, "CTRL byte 0");
    ahb_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
    ahb_check(CTRL_ADDRESS, 32'h3, "CTRL unused bits");

    // Read in the data phase right after a write to the same register
    for (int i = 0; i < 4; i++) begin
      write = ahb_make(1'b1, THRESHOLD_ADDRESS, 32'($urandom()));
      read  = ahb_make(1'b0, THRESHOLD_ADDRESS);
      ahb_queue.push_back(write);
      ahb_queue.push_back(read);
      ahb_wait(read);
      if (read.read_data != (write.data & 32'hFFF)) fail("THRESHOLD read after write returned the old value");
    end
    write = ahb_make(1'b1, CTRL_ADDRESS, 32'h2);
    read  = ahb_make(1'b0, CTRL_ADDRESS);
    ahb_queue.push_back(write);
    ahb_queue.push_back(read);
    ahb_wait(read);
    if (read.read_data != 32'h2) fail("CTRL read after write returned the old value");

    // Transfers that must not be taken
    write = ahb_make(1'b1, CTRL_ADDRESS, 32'h1);
    write.select = 1'b0;
    ahb_queue.push_back(write);
    write = ahb_make(1'b1, CTRL_ADDRESS, 32'h1);
    write.trans = 2'b00;
    ahb_queue.push_back(write);
    write = ahb_make(1'b1, CTRL_ADDRESS, 32'h1);
    write.trans = 2'b01;
    ahb_queue.push_back(write);
    write = ahb_make(1'b1, CTRL_ADDRESS, 32'h1);
    write.ready = 1'b0;
    ahb_queue.push_back(write);
    ahb_wait(write);
    ahb_check(CTRL_ADDRESS, 32'h2, "CTRL after transfers that must not be taken");

    // Sequential transfers, read-only registers
    write = ahb_make(1'b1, CTRL_ADDRESS, 32'h3);
    ahb_queue.push_back(write);
    write = ahb_make(1'b1, THRESHOLD_ADDRESS, 32'h60);
    write.trans = 2'b11;
    ahb_queue.push_back(write);
    read = ahb_make(1'b0, CTRL_ADDRESS);
    read.trans = 2'b11;
    ahb_queue.push_back(read);
    ahb_wait(read);
    ahb_write(STATUS_ADDRESS, 32'h0);
    ahb_write(COUNTER_ADDRESS, 32'h1234_5678);
    ahb_write(COUNTER_ADDRESS + 12'h14, 32'hFFFF_FFFF);
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    hcycles(25);
    ahb_check(STATUS_ADDRESS, 32'h1, "STATUS after a write");
    ahb_check(COUNTER_ADDRESS, 32'h0, "PRED_COUNT after a write");
    ahb_check(12'h00C, 32'h0, "reserved 0x00C after a write");

    // Counters under traffic, then exact when quiet
    make_pool(16, 10);
    ahb_background = 1'b1;
    random_traffic(1500, 80, 80, 10);
    ahb_background = 1'b0;
    check_counters("registers");
    for (int i = 0; i < COUNTERS; i++) ahb_read(COUNTER_ADDRESS + 12'(4 * i) + 12'(i % 4), data, 3'd0);

    // Configuration reaches the core
    set_threshold(0);
    random_traffic(400, 60, 100, 4);
    set_threshold(2047);
    random_traffic(400, 60, 100, 4);
    set_threshold('h60);
    set_control(1'b0, 1'b1);
    random_traffic(300, 60, 100, 4);
    set_control(1'b1, 1'b1);
    random_traffic(300, 60, 100, 4);
    check_counters("registers end");
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================
  task automatic core_reset_mid_cycle(int low_cycles, real fall_fraction);
    @(posedge clk);
    #(clk_period * fall_fraction);
    rst_n = 1'b0;
    cycles(low_cycles);
    #(clk_period * 0.1);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    block_record b;
    logic [31:0] data;
    bit          stale;
    int          waited;

    make_pool(16, 8);
    set_threshold('h50);

    for (int pass = 0; pass < 2; pass++) begin
      // Traffic with training, so that sums and weights are far from zero
      if (pass == 1) set_control(1'b0, 1'b1);
      ahb_background = 1'b1;
      random_traffic(1200, 80, 85, 10);
      stale = 1'b0;
      foreach (model.vector[t, k])
        if (k >= 1 && k <= HISTORY && (model.vector[t][k] < 0 || model.vector[t][k] > model.threshold)) stale = 1'b1;
      if (!stale) fail("core reset case: sums too small to show stale values");

      // Every channel offers a transfer during the reset
      ahb_background = 1'b0;
      fetch_mode     = FETCH_MANUAL;
      retire_mode    = RETIRE_MANUAL;
      redirect_mode  = REDIRECT_MANUAL;
      resp_mode      = RESP_ALWAYS;
      fork
        begin
          hcycles(3);
          ahb_read(COUNTER_ADDRESS, data);
          ahb_read(COUNTER_ADDRESS + 12'h0C, data);
          ahb_read(STATUS_ADDRESS, data);
          if (pass == 0) ahb_write(THRESHOLD_ADDRESS, 32'h48);
        end
      join_none
      @(posedge clk);
      #(clk_period * 0.4);
      rst_n = 1'b0;
      #(clk_period * 0.2);
      fetch_valid     = 1'b1;
      fetch_addr      = pool_address[0];
      fetch_slot_mask = 2'b01;
      retire_valid    = 1'b1;
      retire_tag      = 6'd0;
      redirect_valid  = 1'b1;
      redirect_tag    = 6'd0;
      cycles(pass == 0 ? 14 : 120);
      #(clk_period * 0.1);
      rst_n = 1'b1;
      fork
        begin
          hcycles(24);
          ahb_read(STATUS_ADDRESS, data);
          if (!model.clear_done && data != 0) fail("STATUS.CORE_READY set during the weight clear");
        end
      join_none
      if (model.vectors_zero() != 1'b1) fail("model: vectors not cleared by the core reset");

      // Retire and redirect are taken in the first cycle their ready is high
      waited = 0;
      while (!model.retire_held && waited < 8) begin
        cycles(1);
        waited++;
      end
      retire_valid   = 1'b0;
      redirect_valid = 1'b0;
      if (!model.core_up || !model.redirect_held) fail("core reset: retire and redirect not taken after release");
      cycles(1);
      if (model.counter[REDIRECT_DROP_COUNT] != 1) fail("core reset: the redirect after release was not dropped");

      // First fetch as soon as fetch_ready rises, with zero sums
      fetch_valid = 1'b1;
      while (!model.clear_done && waited < 300) begin
        cycles(1);
        waited++;
      end
      fetch_valid = 1'b0;
      if (!model.last_fetch_accepted) fail("core reset: fetch not taken in the first cycle of fetch_ready");
      else if (model.last_fetch_block.tag != 0) fail("core reset: first block after the reset is not tag 0");
      for (int i = 0; i < HISTORY + 4; i++) fetch_one(pool_address[i % 16], i % 2 ? 2'b10 : 2'b01, b);
      wait_delivered(b);
      if (pass == 1) set_control(1'b1, 1'b1);
      check_counters("after core reset");
    end

    // Reset again during the weight clear
    random_traffic(300, 80, 85, 10);
    fetch_mode    = FETCH_OFF;
    retire_mode   = RETIRE_OFF;
    redirect_mode = REDIRECT_OFF;
    core_reset_mid_cycle(6, 0.7);
    cycles(60);
    core_reset_mid_cycle(5, 0.2);
    wait_core_ready();
    random_traffic(600, 80, 85, 10);
    check_counters("after reset in the weight clear");

    // Reset in mid-traffic with the synchronizer bypassed, as in scan capture
    random_traffic(200, 80, 85, 10);
    test_mode            = 1'b1;
    model.reset_bypassed = 1'b1;
    core_reset_mid_cycle(5, 0.6);
    fetch_mode    = FETCH_OFF;
    retire_mode   = RETIRE_OFF;
    redirect_mode = REDIRECT_OFF;
    wait_core_ready();
    random_traffic(300, 80, 85, 10);
    pause_traffic();
    test_mode            = 1'b0;
    model.reset_bypassed = 1'b0;
    check_counters("after a reset with test_mode");
  endtask

  // ==========================================================================
  // Test: fabric reset alone in mid-traffic
  // ==========================================================================
  task automatic test_fabric_reset();
    ahb_op       write;
    ahb_op       read;
    logic [31:0] data;

    make_pool(16, 8);
    set_threshold('h0C0);
    ahb_background = 1'b1;
    random_traffic(800, 85, 85, 10);

    // Fabric reset with core traffic running, then a write in the first cycle after it
    ahb_background = 1'b0;
    while (ahb_queue.size() > 0 || ahb_data_phase != null) hcycles(1);
    fabric_reset_cycles = 6;
    hcycles(2);
    write = ahb_make(1'b1, THRESHOLD_ADDRESS, 32'h0A5);
    read  = ahb_make(1'b0, THRESHOLD_ADDRESS);
    ahb_queue.push_back(write);
    ahb_queue.push_back(read);
    ahb_wait(read);
    if (!write.after_release) fail("fabric reset case: the write did not follow the release at once");
    if (!write.taken) fail("fabric reset: write in the first cycle after release not taken");
    if (read.read_data != 32'h0A5) fail($sformatf("fabric reset: THRESHOLD reads %h after the first write", read.read_data));
    ahb_check(CTRL_ADDRESS, 32'h3, "CTRL after fabric reset");
    for (int i = 0; i < COUNTERS; i++) ahb_read(COUNTER_ADDRESS + 12'(4 * i), data);
    cycles(300);
    check_counters("after fabric reset");

    // Second fabric reset brings CTRL back to its default
    set_control(1'b1, 1'b0);
    ahb_check(CTRL_ADDRESS, 32'h1, "CTRL before the second fabric reset");
    fabric_reset_cycles = 3;
    hcycles(1);
    write = ahb_make(1'b1, CTRL_ADDRESS, 32'h3);
    ahb_queue.push_back(write);
    ahb_wait(write);
    if (!write.after_release) fail("fabric reset case: the CTRL write did not follow the release at once");
    if (!write.taken) fail("fabric reset: CTRL write in the first cycle after release not taken");
    ahb_read(CTRL_ADDRESS, data);
    if (data != 32'h3) fail($sformatf("fabric reset: CTRL reads %h", data));
    hcycles(22);
    ahb_background = 1'b1;
    random_traffic(800, 85, 85, 10);
    ahb_background = 1'b0;
    check_counters("end of fabric reset");

    // Fabric reset with the core idle: counters come back once the release is 16 cycles old
    fabric_reset_cycles = 4;
    hcycles(5);
    hcycles(18);
    for (int i = 0; i < COUNTERS; i++)
      ahb_check(COUNTER_ADDRESS + 12'(4 * i), 32'(model.counter[i]), $sformatf("counter %0d after an idle fabric reset", i));

    // Long fabric reset under full-rate fetch, then PRED_COUNT read in every cycle from the release
    begin
      ahb_op  last;
      longint held;
      random_traffic(300, 100, 100, 0);
      held = model.counter[PRED_COUNT];
      fabric_reset_cycles = 40;
      hcycles(2);
      for (int i = 0; i < 20; i++) begin
        last = ahb_make(1'b0, COUNTER_ADDRESS + 12'(4 * PRED_COUNT));
        ahb_queue.push_back(last);
      end
      ahb_wait(last);
      if (model.counter[PRED_COUNT] - held < 100)
        fail($sformatf("long fabric reset case: only %0d predictions during the reset",
                       model.counter[PRED_COUNT] - held));
      check_counters("after a long fabric reset");
    end

    // Both resets, the fabric one inside the core one and then the other way round
    for (int order = 0; order < 2; order++) begin
      set_threshold('h0A0);
      random_traffic(400, 85, 85, 10);
      pause_traffic();
      if (order == 0) begin
        @(posedge clk);
        #(clk_period * 0.4);
        rst_n = 1'b0;
        hcycles(2);
        fabric_reset_cycles = 3;
        hcycles(6);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      else begin
        fabric_reset_cycles = 6;
        hcycles(2);
        core_reset_mid_cycle(6, 0.4);
        hcycles(6);
      end
      wait_core_ready();
      ahb_check(CTRL_ADDRESS, 32'h3, "CTRL after both resets");
      ahb_check(THRESHOLD_ADDRESS, 32'h60, "THRESHOLD after both resets");
      check_counters($sformatf("after both resets, order %0d", order));
      random_traffic(300, 85, 85, 10);
      check_counters($sformatf("traffic after both resets, order %0d", order));
    end
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================
  task automatic test_random();
    make_pool(8 + $urandom_range(24), 4 + $urandom_range(12));
    make_program(48, 32);
    ahb_background = 1'b1;
    for (int phase = 0; phase < 10; phase++) begin
      int draw = $urandom_range(9);
      random_traffic(300 + $urandom_range(300), 40 + $urandom_range(60), 30 + $urandom_range(70),
                     $urandom_range(40));
      if (draw == 0) fetch_mode = FETCH_PROGRAM;
      if (draw == 1) retire_hold = $urandom_range(60, 150);
      if (draw == 2) resp_mode = RESP_BURST;
      cycles(200);
      if (draw == 3) set_control(1'($urandom()), 1'($urandom()));
      if (draw == 4) set_threshold($urandom_range(0, 'h180));
      if (draw == 5) set_control(1'b1, 1'b1);
    end
    ahb_background = 1'b0;
    set_control(1'b1, 1'b1);
    check_counters("random");
  endtask

  // ==========================================================================
  // Test: training starved by full-rate fetch
  // ==========================================================================
  task automatic test_starvation();
    int low_ready;
    int resumes;

    // The starvation limit belongs to the later revision, so its checks run only with +revision=eco
    model.eco_revision = (revision == "eco");
    make_program(32, 32);
    for (int i = 0; i < 32; i++) begin
      program_kind[i][0] = 4;
      program_kind[i][1] = 4;
    end

    // Full rate with a training backlog: fetch_ready never falls
    fetch_mode  = FETCH_PROGRAM;
    fetch_rate  = 100;
    resp_mode   = RESP_ALWAYS;
    retire_mode = RETIRE_AUTO;
    retire_lag  = 3;
    low_ready   = 0;
    for (int i = 0; i < 600; i++) begin
      cycles(1);
      if (!fetch_ready && model.clear_done) low_ready++;
    end
    if (model.starve_max < 16) fail($sformatf("starvation case: training denied at most %0d cycles", model.starve_max));
    if (!model.eco_revision && low_ready > 0)
      fail($sformatf("starvation case: fetch_ready low in %0d cycles of full-rate fetch", low_ready));

    // Redirects while training waits: resume within five cycles
    resumes = 0;
    for (int i = 0; i < 20; i++) begin
      block_record target = null;
      cycles(6 + $urandom_range(10));
      if (model.training.size() == 0) continue;
      for (int j = model.inflight.size() - 1; j > 0; j--)
        if (model.inflight[j].delivered && model.inflight[j].deliver_cycle < model.now) begin
          target = model.inflight[j];
          break;
        end
      if (target == null) continue;
      redirect_one(target.tag, 2'($urandom()), 2'($urandom()));
      cycles(1);
      if (model.last_redirect_acted && model.training.size() > 0) resumes++;
    end
    if (resumes < 10) fail($sformatf("starvation case: only %0d redirects met pending training", resumes));
    if (model.resume_checks < 10) fail($sformatf("starvation case: only %0d resumes checked", model.resume_checks));

    // Fetch pauses let the backlog drain
    fetch_rate = 80;
    cycles(400);
    check_counters("starvation");
    $display("INFO starvation: longest denial %0d cycles, %0d redirects with training pending", model.starve_max,
             resumes);
  endtask

  // ==========================================================================
  // Helpers for the redirect corner cases
  // ==========================================================================
  function automatic bit delivered_before(block_record b);
    return b.delivered && b.deliver_cycle < model.now;
  endfunction

  // A delivered block in flight: 0 the youngest, 1 the oldest, 2 any
  function automatic block_record pick_delivered(int kind);
    block_record found [$];
    foreach (model.inflight[i]) if (delivered_before(model.inflight[i])) found.push_back(model.inflight[i]);
    if (found.size() == 0) return null;
    case (kind)
      0:       return found[found.size() - 1];
      1:       return found[0];
      default: return found[$urandom_range(found.size() - 1)];
    endcase
  endfunction

  function automatic block_record accepted_in(longint cycle);
    foreach (model.inflight[i]) if (model.inflight[i].accept_cycle == cycle) return model.inflight[i];
    return null;
  endfunction

  // Corrected mask and directions for a redirect on b, taken from its real path where it has one
  task automatic correction(block_record b, output logic [1:0] mask, output logic [1:0] taken);
    if (!mispredicted(b, mask, taken)) begin
      mask  = 2'($urandom_range(1, 3));
      taken = 2'($urandom());
    end
  endtask

  task automatic offer_redirect(int tag, logic [1:0] mask, logic [1:0] taken);
    redirect_mode      = REDIRECT_MANUAL;
    redirect_valid     = 1'b1;
    redirect_tag       = 6'(tag);
    redirect_slot_mask = mask;
    redirect_taken     = taken;
  endtask

  task automatic offer_retire(int tag, logic [1:0] mask, logic [1:0] taken);
    retire_mode      = RETIRE_MANUAL;
    retire_valid     = 1'b1;
    retire_tag       = 6'(tag);
    retire_slot_mask = mask;
    retire_taken     = taken;
  endtask

  // Called at the falling edge in cycle 1 of an acted redirect on tag: the port stays empty until the
  // first block on the corrected path, tag + 1, shows in cycle visible
  task automatic watch_resume(int tag, int visible, string what);
    for (int c = 1; c <= visible; c++) begin
      if (c > 1) cycles(1);
      if (c < visible && fetch_resp_valid)
        fail($sformatf("%s: response of tag %0d in cycle %0d of the redirect on tag %0d, before the corrected path",
                       what, fetch_resp_tag, c, tag));
      if (c == visible && (!fetch_resp_valid || fetch_resp_tag != 6'((tag + 1) % TAGS)))
        fail($sformatf("%s: no response of tag %0d in cycle %0d of the redirect (valid %b, tag %0d)", what,
                       (tag + 1) % TAGS, c, fetch_resp_valid, fetch_resp_tag));
    end
  endtask

  task automatic expect_fetch_ready(bit level, string what);
    if (fetch_ready !== level)
      fail($sformatf("%s: fetch_ready %b in cycle 1 of the redirect, expected %b (in flight %0d, not delivered %0d)",
                     what, fetch_ready, level, model.inflight.size(), model.occupancy()));
  endtask

  // Trained weights, so that a wrong vector repair shows in later directions
  task automatic warm_weights(int length);
    fetch_mode     = FETCH_POOL;
    fetch_rate     = 50;
    resp_mode      = RESP_ALWAYS;
    retire_mode    = RETIRE_AUTO;
    retire_rate    = 100;
    retire_lag     = 1;
    redirect_mode  = REDIRECT_OFF;
    cycles(length);
  endtask

  // ==========================================================================
  // Test: responses flushed by a redirect at full rate
  // ==========================================================================
  // Port ready in cycles -1 to 5 of the redirect, bit 0 for cycle -1
  function automatic logic [6:0] ready_pattern(int variant);
    case (variant)
      0:       return 7'b1111111;
      1:       return 7'b1111101;
      2:       return 7'b1111100;
      3:       return 7'b0000001;
      4:       return 7'b1000011;
      default: return 7'($urandom());
    endcase
  endfunction

  task automatic flush_case(int variant, int kind);
    logic [6:0]  ready = ready_pattern(variant);
    block_record target;
    block_record in_f3;
    block_record shown;
    logic [1:0]  mask;
    logic [1:0]  taken;
    string       what;

    // Cycle -2: retire and the port under the case's control
    retire_mode      = RETIRE_OFF;
    resp_mode        = RESP_MANUAL;
    fetch_resp_ready = 1'b1;
    cycles(1);
    fetch_resp_ready = ready[0];
    cycles(1);

    // Cycle 0: redirect on a delivered block while block Z is in F3
    target = pick_delivered(kind);
    in_f3  = accepted_in(model.now - 3);
    shown  = fetch_resp_valid ? model.expect_head : null;
    what   = $sformatf("flush case %0d (ready %b)", variant, ready);
    if (target == null || in_f3 == null || shown == null) begin
      fail($sformatf("%s: full-rate stream not reached before the redirect", what));
      return;
    end
    correction(target, mask, taken);
    offer_redirect(target.tag, mask, taken);
    fetch_resp_ready = ready[1];
    cycles(1);

    // Cycle 1: paused, checked, fetch continues with T+1
    redirect_valid = 1'b0;
    if (!model.last_redirect_paused) fail($sformatf("%s: the model did not pause the port", what));
    expect_fetch_ready(1'b1, what);
    fetch_resp_ready = ready[2];
    for (int c = 2; c <= 5; c++) begin
      cycles(1);
      if (c == 2) begin
        if (!model.last_redirect_acted) fail($sformatf("%s: redirect on tag %0d not acted on", what, target.tag));
        if (!model.last_fetch_accepted || model.last_fetch_block.tag != (target.tag + 1) % TAGS)
          fail($sformatf("%s: no block with tag %0d in cycle 1", what, (target.tag + 1) % TAGS));
      end
      if (c < 5 && fetch_resp_valid)
        fail($sformatf("%s: response of tag %0d in cycle %0d, before the corrected path", what, fetch_resp_tag, c));
      if (c == 5 && (!fetch_resp_valid || fetch_resp_tag != 6'((target.tag + 1) % TAGS)))
        fail($sformatf("%s: no response of tag %0d in cycle 5", what, (target.tag + 1) % TAGS));
      fetch_resp_ready = ready[c + 1];
    end

    // Z, and a head refused in cycle 0, are flushed for good
    resp_mode   = RESP_ALWAYS;
    retire_mode = RETIRE_AUTO;
    cycles(8);
    if (!in_f3.flushed || in_f3.delivered)
      fail($sformatf("%s: tag %0d in F3 at the redirect was %s", what, in_f3.tag,
                     choose(in_f3.delivered, "delivered", "not flushed")));
    if (!ready[1] && shown != target && (!shown.flushed || shown.delivered))
      fail($sformatf("%s: tag %0d refused in cycle 0 was %s", what, shown.tag,
                     choose(shown.delivered, "delivered", "not flushed")));
  endtask

  task automatic test_flush_response();
    make_pool(16, 6);
    warm_weights(500);
    retire_lag = 2;
    for (int round = 0; round < 60; round++) begin
      fetch_rate = 60;
      cycles($urandom_range(2, 10));
      fetch_rate = 100;
      cycles(6);
      flush_case(round % 6, (round / 6) % 3);
    end
    check_counters("flush response");
  endtask

  // ==========================================================================
  // Test: redirect and retire of the oldest block in one cycle
  // ==========================================================================
  task automatic retire_redirect_case(int round, bit retire_first, int variant);
    block_record target;
    block_record younger [$];
    longint      acted;
    longint      dropped;
    logic [1:0]  mask;
    logic [1:0]  taken;
    int          waited = 0;
    string       what;

    what = $sformatf("%s round %0d", choose(retire_first, "retire before redirect", "redirect with retire"), round);

    // Oldest block delivered with twenty younger ones on the wrong path
    fetch_mode    = FETCH_POOL;
    fetch_rate    = 100;
    resp_mode     = RESP_ALWAYS;
    retire_mode   = RETIRE_OFF;
    redirect_mode = REDIRECT_MANUAL;
    while (model.inflight.size() < 21 || !delivered_before(model.inflight[0])) begin
      cycles(1);
      if (++waited > 200) begin
        fail($sformatf("%s: %0d blocks in flight, fetch_ready %b", what, model.inflight.size(), fetch_ready));
        finish_run();
      end
    end
    if (variant == 1) begin
      fetch_mode = FETCH_OFF;
      cycles(2);
    end
    if (variant == 2) begin
      resp_mode        = RESP_MANUAL;
      fetch_resp_ready = 1'b0;
    end
    target = model.inflight[0];
    for (int i = 1; i < model.inflight.size(); i++) younger.push_back(model.inflight[i]);
    correction(target, mask, taken);
    acted   = model.counter[REDIRECT_COUNT];
    dropped = model.counter[REDIRECT_DROP_COUNT];

    if (retire_first) begin
      retire_one(target.tag, target.truth_mask, target.truth_taken);
      younger.delete();
      for (int i = 1; i < model.inflight.size(); i++) younger.push_back(model.inflight[i]);
      offer_redirect(target.tag, mask, taken);
    end
    else begin
      offer_retire(target.tag, target.truth_mask, target.truth_taken);
      offer_redirect(target.tag, mask, taken);
    end
    cycles(1);
    retire_valid   = 1'b0;
    redirect_valid = 1'b0;
    cycles(1);
    resp_mode = RESP_ALWAYS;

    if (!target.retired) fail($sformatf("%s: tag %0d not retired", what, target.tag));
    if (retire_first) begin
      if (!model.last_redirect_dropped) fail($sformatf("%s: redirect on a retired tag not dropped", what));
      if (model.counter[REDIRECT_DROP_COUNT] != dropped + 1 || model.counter[REDIRECT_COUNT] != acted)
        fail($sformatf("%s: redirect counts moved by %0d acted and %0d dropped", what,
                       model.counter[REDIRECT_COUNT] - acted, model.counter[REDIRECT_DROP_COUNT] - dropped));
      foreach (younger[i])
        if (younger[i].flushed) fail($sformatf("%s: tag %0d flushed by a dropped redirect", what, younger[i].tag));
      return;
    end
    if (!model.last_redirect_acted) fail($sformatf("%s: redirect on tag %0d not acted on", what, target.tag));
    if (model.counter[REDIRECT_COUNT] != acted + 1 || model.counter[REDIRECT_DROP_COUNT] != dropped)
      fail($sformatf("%s: redirect counts moved by %0d acted and %0d dropped", what,
                     model.counter[REDIRECT_COUNT] - acted, model.counter[REDIRECT_DROP_COUNT] - dropped));
    foreach (younger[i])
      if (!younger[i].flushed) fail($sformatf("%s: younger tag %0d not flushed", what, younger[i].tag));

    // The first block after the redirect takes T+1
    fetch_mode = FETCH_POOL;
    waited     = 0;
    while (model.inflight.size() == 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (model.inflight.size() == 0) fail($sformatf("%s: no block accepted after the redirect", what));
    else if (model.inflight[0].tag != (target.tag + 1) % TAGS)
      fail($sformatf("%s: first block after the redirect has tag %0d, expected %0d", what, model.inflight[0].tag,
                     (target.tag + 1) % TAGS));

    // A short fetch gap lets the retire's training requests read
    if (variant == 3) begin
      fetch_mode = FETCH_OFF;
      cycles($urandom_range(4, 10));
    end
  endtask

  task automatic test_redirect_retire();
    longint acted;

    make_pool(12, 5);
    warm_weights(600);
    drain();

    // Eighty rounds with no other retire: a tag not freed by the flush would stop fetch
    acted = model.counter[REDIRECT_COUNT];
    for (int round = 0; round < 80; round++) retire_redirect_case(round, 1'b0, round % 4);
    if (model.counter[REDIRECT_COUNT] != acted + 80)
      fail($sformatf("redirect with retire: %0d of 80 redirects acted on", model.counter[REDIRECT_COUNT] - acted));

    // Retire one cycle ahead of the redirect drops it; the next round flushes what it left
    for (int round = 80; round < 100; round++) retire_redirect_case(round, round % 2 == 0, round % 4);
    check_counters("redirect with retire");
  endtask

  // ==========================================================================
  // Test: trap at a block boundary
  // ==========================================================================
  task automatic boundary_trap_case(int round);
    int          variant = round % 3;
    int          gap     = (round / 3) % 3;
    block_record older;
    block_record target;
    block_record younger [$];
    longint      acted;
    longint      dropped;
    longint      redirect_cycle;
    int          waited = 0;
    int          size   = 2 + $urandom_range(8);
    string       what;

    what = $sformatf("trap round %0d (%s, gap %0d)", round,
                     choose(variant == 1, "redirect first", choose(variant == 2, "port held", "one cycle")), gap);

    // T delivered and oldest, T+1 delivered, younger blocks behind
    fetch_mode    = FETCH_POOL;
    fetch_rate    = (round % 4 == 3) ? 70 : 100;
    resp_mode     = RESP_ALWAYS;
    retire_mode   = RETIRE_OFF;
    redirect_mode = REDIRECT_MANUAL;
    while (model.inflight.size() < size || !delivered_before(model.inflight[1])) begin
      cycles(1);
      if (++waited > 200) begin
        fail($sformatf("%s: %0d blocks in flight, fetch_ready %b", what, model.inflight.size(), fetch_ready));
        finish_run();
      end
    end
    if (round % 8 == 5) fetch_mode = FETCH_OFF;
    older   = model.inflight[0];
    target  = model.inflight[1];
    acted   = model.counter[REDIRECT_COUNT];
    dropped = model.counter[REDIRECT_DROP_COUNT];

    // T retires normally, and the core then discards T+1 and every block after it
    retire_one(older.tag, older.truth_mask, older.truth_taken);
    if (gap > 0) cycles(gap == 1 ? 1 : 4);
    if (variant == 2) begin
      resp_mode        = RESP_MANUAL;
      fetch_resp_ready = 1'b0;
    end
    for (int i = 2; i < model.inflight.size(); i++) younger.push_back(model.inflight[i]);
    redirect_cycle = model.now;
    offer_redirect(target.tag, 2'b00, 2'b00);
    if (variant == 1) begin
      cycles(1);
      redirect_valid = 1'b0;
    end
    offer_retire(target.tag, 2'b00, 2'b00);
    cycles(1);
    redirect_valid = 1'b0;
    retire_valid   = 1'b0;
    cycles(1);
    resp_mode = RESP_ALWAYS;

    if (!older.retired) fail($sformatf("%s: tag %0d before the boundary not retired", what, older.tag));
    if (!target.retired) fail($sformatf("%s: tag %0d at the boundary not retired", what, target.tag));
    if (model.counter[REDIRECT_COUNT] != acted + 1 || model.counter[REDIRECT_DROP_COUNT] != dropped)
      fail($sformatf("%s: redirect counts moved by %0d acted and %0d dropped", what,
                     model.counter[REDIRECT_COUNT] - acted, model.counter[REDIRECT_DROP_COUNT] - dropped));
    foreach (younger[i])
      if (!younger[i].flushed) fail($sformatf("%s: younger tag %0d not flushed", what, younger[i].tag));
    foreach (model.inflight[i])
      if (model.inflight[i].accept_cycle <= redirect_cycle)
        fail($sformatf("%s: tag %0d from before the trap still in flight", what, model.inflight[i].tag));

    // The first block after the trap takes the tag after T+1
    fetch_mode = FETCH_POOL;
    fetch_rate = 100;
    waited     = 0;
    while (model.inflight.size() == 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    if (model.inflight.size() == 0) fail($sformatf("%s: no block accepted after the trap", what));
    else if (model.inflight[0].tag != (target.tag + 1) % TAGS)
      fail($sformatf("%s: first block after the trap has tag %0d, expected %0d", what, model.inflight[0].tag,
                     (target.tag + 1) % TAGS));

    // A short fetch gap lets training read
    if (round % 2 == 1) begin
      fetch_mode = FETCH_OFF;
      cycles($urandom_range(3, 9));
    end
  endtask

  task automatic test_boundary_trap();
    longint acted;

    make_pool(12, 5);
    warm_weights(600);
    drain();
    acted = model.counter[REDIRECT_COUNT];
    for (int round = 0; round < 72; round++) boundary_trap_case(round);
    if (model.counter[REDIRECT_COUNT] != acted + 72)
      fail($sformatf("boundary trap: %0d of 72 redirects acted on", model.counter[REDIRECT_COUNT] - acted));
    check_counters("boundary trap");
  endtask

  // ==========================================================================
  // Test: resume with every tag or every queue entry in use
  // ==========================================================================
  // Full-rate fetch with retire held off, until 63 blocks are in flight and delivered
  task automatic fill_tags(string what);
    int waited = 0;
    fetch_mode    = FETCH_POOL;
    fetch_rate    = 100;
    resp_mode     = RESP_ALWAYS;
    retire_mode   = RETIRE_OFF;
    redirect_mode = REDIRECT_MANUAL;
    while ((model.inflight.size() < TAGS - 1 || model.occupancy() > 0) && waited < 200) begin
      cycles(1);
      waited++;
    end

    // A fast-path resume may have left 64 in flight, and one retire brings them back to 63
    if (model.inflight.size() == TAGS) retire_one(model.inflight[0].tag, model.inflight[0].truth_mask,
                                                   model.inflight[0].truth_taken);
    cycles(2);
    if (model.inflight.size() != TAGS - 1 || fetch_ready) begin
      fail($sformatf("%s: %0d in flight and fetch_ready %b, expected 63 and 0", what, model.inflight.size(),
                     fetch_ready));
      finish_run();
    end
  endtask

  // A redirect that will be dropped spends the reserve on a 64th block
  task automatic spend_tag_reserve(int kind, string what);
    int tag = model.next_tag;
    if (kind == 1 && model.dead_tags.size() > 0) begin
      tag = -1;
      for (int i = model.dead_tags.size() - 1; i >= 0 && tag < 0; i--)
        if (model.find_live(model.dead_tags[i]) == null) tag = model.dead_tags[i];
      if (tag < 0) tag = model.next_tag;
    end
    offer_redirect(tag, 2'b01, 2'b01);
    cycles(1);
    redirect_valid = 1'b0;
    if (!fetch_ready) fail($sformatf("%s: fetch_ready low after a redirect with 63 in flight", what));
  endtask

  // Acted redirect at the current falling edge (cycle 0) on target, then the resume
  task automatic resume_case(block_record target, bit ready_in_1, int visible, string what,
                             bit with_retire = 1'b0, int acts = 1);
    logic [1:0] mask;
    logic [1:0] taken;
    longint     acted = model.counter[REDIRECT_COUNT];
    longint     start = model.now;
    correction(target, mask, taken);
    offer_redirect(target.tag, mask, taken);
    if (with_retire) offer_retire(target.tag, target.truth_mask, target.truth_taken);
    cycles(1);
    redirect_valid = 1'b0;
    retire_valid   = 1'b0;
    expect_fetch_ready(ready_in_1, what);
    watch_resume(target.tag, visible, what);
    if (model.counter[REDIRECT_COUNT] != acted + acts)
      fail($sformatf("%s: redirect on tag %0d not acted on", what, target.tag));
    if (with_retire && !target.retired) fail($sformatf("%s: tag %0d not retired", what, target.tag));
    foreach (model.inflight[i])
      if (model.inflight[i].accept_cycle <= start && model.inflight[i].tag != target.tag &&
          model.inflight[i].accept_cycle > target.accept_cycle)
        fail($sformatf("%s: tag %0d younger than the redirect still in flight", what, model.inflight[i].tag));
  endtask

  task automatic test_full_resume();
    block_record target;
    block_record first;
    block_record second;
    longint      acted;
    longint      fast;
    int          waited;

    make_pool(16, 6);
    warm_weights(300);
    drain();
    fast = model.resume_fast_checks;

    // 63 in flight, reserve spent on a 64th block, then an acted redirect at once or a few cycles later
    for (int round = 0; round < 8; round++) begin
      string what = $sformatf("64 in flight, round %0d", round);
      fill_tags(what);
      spend_tag_reserve(round % 2, what);
      if (round >= 4) begin
        cycles($urandom_range(1, 6));
        if (model.inflight.size() != TAGS || fetch_ready)
          fail($sformatf("%s: %0d in flight and fetch_ready %b after the reserve", what, model.inflight.size(),
                         fetch_ready));
      end
      if (round == 3) target = model.inflight[TAGS - 2];
      else target = model.inflight[$urandom_range(20, TAGS - 3)];
      if (!delivered_before(target)) fail($sformatf("%s: tag %0d not delivered", what, target.tag));
      resume_case(target, 1'b1, 5, what);
    end

    // The same with the oldest block retired in the redirect's own handshake cycle
    for (int round = 0; round < 2; round++) begin
      string what = $sformatf("64 in flight with retire of the oldest, round %0d", round);
      fill_tags(what);
      spend_tag_reserve(0, what);
      cycles(2);
      resume_case(model.inflight[0], 1'b1, 5, what, 1'b1);
    end

    // Response queue held full with the reserve spent, redirect at once or later
    for (int round = 0; round < 6; round++) begin
      string what = $sformatf("seven waiting, round %0d", round);
      drain();
      fetch_mode    = FETCH_POOL;
      fetch_rate    = 100;
      redirect_mode = REDIRECT_MANUAL;
      cycles($urandom_range(6, 16));
      fill_queue(what);
      offer_redirect(model.inflight[model.inflight.size() - 1].tag, 2'b10, 2'b10);
      cycles(1);
      redirect_valid = 1'b0;
      if (!fetch_ready) fail($sformatf("%s: fetch_ready low after a redirect with six waiting", what));
      if (round % 3 > 0) begin
        cycles(round % 3 == 1 ? 1 : 4);
        if (model.occupancy() != QUEUE_ENTRIES || fetch_ready)
          fail($sformatf("%s: %0d waiting and fetch_ready %b after the reserve", what, model.occupancy(),
                         fetch_ready));
      end
      target = pick_delivered(round % 2 == 0 ? 0 : 2);
      if (target == null) fail($sformatf("%s: no delivered block", what));
      else resume_case(target, 1'b1, 5, what);
      fetch_resp_ready = 1'b1;
    end

    // Seven waiting and the oldest retired in the cycle before: the redirect is dropped, no fast path
    begin
      string what = "seven waiting, redirect after a retire";
      drain();
      fetch_mode = FETCH_POOL;
      cycles(8);
      fill_queue(what);
      offer_redirect(model.inflight[model.inflight.size() - 1].tag, 2'b10, 2'b10);
      cycles(1);
      redirect_valid = 1'b0;
      cycles(2);
      target = model.inflight[0];
      acted  = model.counter[REDIRECT_COUNT];
      retire_one(target.tag, target.truth_mask, target.truth_taken);
      offer_redirect(target.tag, 2'b01, 2'b01);
      cycles(1);
      redirect_valid = 1'b0;
      expect_fetch_ready(1'b0, what);
      cycles(1);
      if (model.counter[REDIRECT_COUNT] != acted) fail($sformatf("%s: redirect acted on", what));
      fetch_resp_ready = 1'b1;
      resp_mode        = RESP_ALWAYS;
    end
    if (model.resume_fast_checks - fast < 16)
      fail($sformatf("full resume: only %0d resumes on the fast path", model.resume_fast_checks - fast));

    // Exception: back-to-back acted redirects with the reserve spent, resume in cycle 6
    drain();
    for (int round = 0; round < 2; round++) begin
      string  what = $sformatf("back-to-back with 64 in flight, round %0d", round);
      longint earlier = model.resume_back_to_back;
      fill_tags(what);
      offer_redirect(model.inflight[TAGS - 2].tag, 2'b01, 2'b00);
      cycles(1);
      target = model.inflight[$urandom_range(10, TAGS - 4)];
      resume_case(target, 1'b0, 6, what, 1'b0, 2);
      if (model.resume_back_to_back != earlier + 1) fail($sformatf("%s: case not reached", what));
    end

    // Exception: redirect on the newest block with 64 in flight frees nothing
    drain();
    begin
      string  what = "newest block with 64 in flight";
      longint earlier = model.resume_newest_full;
      fill_tags(what);
      spend_tag_reserve(0, what);
      cycles(6);
      target = model.inflight[TAGS - 1];
      acted  = model.counter[REDIRECT_COUNT];
      offer_redirect(target.tag, 2'b01, 2'b01);
      cycles(1);
      redirect_valid = 1'b0;
      expect_fetch_ready(1'b0, what);
      for (int i = 0; i < 12; i++) begin
        cycles(1);
        if (fetch_ready) fail($sformatf("%s: fetch_ready high %0d cycles after the redirect", what, i + 2));
      end
      if (model.counter[REDIRECT_COUNT] != acted + 1) fail($sformatf("%s: redirect not acted on", what));
      if (model.resume_newest_full != earlier + 1) fail($sformatf("%s: case not reached", what));
      if (model.inflight.size() != TAGS) fail($sformatf("%s: %0d in flight", what, model.inflight.size()));

      // Two retires free a tag past the normal limit, and the next block takes the oldest freed tag
      first  = model.inflight[0];
      second = model.inflight[1];
      retire_one(first.tag, first.truth_mask, first.truth_taken);
      retire_one(second.tag, second.truth_mask, second.truth_taken);
      waited = 0;
      while (!model.last_fetch_accepted && waited < 10) begin
        cycles(1);
        waited++;
      end
      if (!model.last_fetch_accepted) fail($sformatf("%s: no fetch after two retires", what));
      else if (model.last_fetch_block.tag != (target.tag + 1) % TAGS)
        fail($sformatf("%s: new block has tag %0d, expected %0d", what, model.last_fetch_block.tag,
                       (target.tag + 1) % TAGS));
    end
    check_counters("full resume");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  // A run may name several tests, which follow each other with both resets in between
  function automatic void split_tests(string text, ref string names [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic restart();
    all_off();
    ahb_background = 1'b0;
    while (ahb_queue.size() > 0 || ahb_address_phase != null || ahb_data_phase != null) hcycles(1);
    fetch_valid          = 1'b0;
    retire_valid         = 1'b0;
    redirect_valid       = 1'b0;
    fetch_interval       = 0;
    retire_hold          = 0;
    retire_bad           = 0;
    retire_random_mask   = 0;
    redirect_fix         = 0;
    redirect_noise       = 0;
    program_size         = 0;
    test_mode            = 1'b0;
    model.reset_bypassed = 1'b0;
    model.eco_revision   = 1'b0;
    cycles(4);
    power_on();
    hcycles(22);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "redirect":        test_redirect();
      "backpressure":    test_backpressure();
      "tagwrap":         test_tag_wrap();
      "saturation":      test_saturation();
      "training":        test_training();
      "registers":       test_registers();
      "core_reset":      test_core_reset();
      "fabric_reset":    test_fabric_reset();
      "random":          test_random();
      "starvation":      test_starvation();
      "flush_response":  test_flush_response();
      "redirect_retire": test_redirect_retire();
      "boundary_trap":   test_boundary_trap();
      "full_resume":     test_full_resume();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("revision=%s", revision));
    void'($urandom(seed));
    split_tests(test_name, names);
    watchdog_ns = watchdog_ns * names.size();
    model       = new();
    for (int i = 0; i < 256; i++) begin
      history_time[i]   = -1.0e9;
      program_visits[i] = 0;
      for (int j = 0; j < COUNTERS; j++) history_value[i][j] = 0;
    end
    for (int j = 0; j < COUNTERS; j++) counter_before_reset[j] = 0;
    $display("INFO test %s seed %0d clk period %0.3f ns revision %s", test_name, seed, clk_period, revision);

    run_clocks();
    power_on();
    foreach (names[i]) begin
      if (i > 0) restart();
      $display("INFO test %s starts in cycle %0d", names[i], model.now);
      run_test(names[i]);
    end
    cycles(10);
    finish_run();
  end

endmodule
