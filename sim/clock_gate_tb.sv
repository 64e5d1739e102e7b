// ============================================================================
// clock_gate_tb.sv
// Checkpoint read-data clock gate, edge by edge
// ============================================================================

`timescale 1ns/1ps

module clock_gate_tb;

  localparam real CLK_HALF     = 0.5555;
  localparam real HCLK_HALF    = 2.0;
  localparam real HCLK_PHASE   = 0.37;
  localparam real DRIVE        = 0.1;
  localparam real RESET_FALL   = 0.3;
  localparam real RESET_RISE   = 0.2;
  localparam int  CLEAR_WAIT   = 400;
  localparam int  NEVER        = 32'h7fff_ffff;
  localparam int  REPORT_LIMIT = 10;

  logic        clk                 = 1'b0;
  logic        rst_n               = 1'b1;
  logic        hclk                = 1'b0;
  logic        hresetn             = 1'b0;

  logic        fetch_valid         = 1'b0;
  logic [47:0] fetch_addr          = '0;
  logic [1:0]  fetch_slot_mask     = '0;
  logic        fetch_resp_ready    = 1'b1;
  logic        redirect_valid      = 1'b0;
  logic [5:0]  redirect_tag        = '0;
  logic [1:0]  redirect_slot_mask  = '0;
  logic [1:0]  redirect_taken      = '0;
  logic        retire_valid        = 1'b0;
  logic [5:0]  retire_tag          = '0;
  logic [1:0]  retire_slot_mask    = '0;
  logic [1:0]  retire_taken        = '0;
  logic        scan_en             = 1'b0;
  logic        test_mode           = 1'b0;

  wire         fetch_ready;
  wire         fetch_resp_valid;
  wire  [1:0]  fetch_resp_taken;
  wire  [1:0]  fetch_resp_low_conf;
  wire  [5:0]  fetch_resp_tag;
  wire         redirect_ready;
  wire         retire_ready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [15:0] scan_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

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
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'h000),
    .ahb_htrans          (2'b00),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'b010),
    .ahb_hwdata          (32'h0),
    .ahb_hready          (1'b1),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (16'h0),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Gated clock of the checkpoint read-data register
  // ==========================================================================

  wire data_clk = dut.datapath.checkpoint.data_clk;

  int window_edges   = 0;
  int window_unknown = 0;

  always @(data_clk) begin
    if (data_clk === 1'b1) begin
      window_edges++;
    end
    else if (data_clk !== 1'b0) begin
      window_unknown++;
    end
  end

  // ==========================================================================
  // Core reset as the gate sees it
  // ==========================================================================

  // The core state's reset is rst_n sampled at two clk edges: it is asserted
  // at the second edge after rst_n falls and released at the second edge
  // after rst_n rises. Until it is first known, the gates are not judged.
  logic reset_sample1 = 1'bx;
  logic reset_sample2 = 1'bx;

  always @(posedge clk) begin
    reset_sample1 <= rst_n;
    reset_sample2 <= reset_sample1;
  end

  // ==========================================================================
  // Blocks in flight, from the ports
  // ==========================================================================

  // The tags in flight are the run of count tags from oldest, and
  // delivery_cycle holds the cycle in which each tag was delivered
  int oldest = 0;
  int count  = 0;
  int delivery_cycle [64];

  int redirect_pending   = 0;
  int redirect_pending_tag;
  int redirect_cycle;
  int retire_pending     = 0;
  int retire_pending_tag;
  int retire_cycle;

  function automatic int offset(int tag);
    return (tag - oldest + 64) % 64;
  endfunction

  function automatic bit in_flight(int tag);
    return offset(tag) < count;
  endfunction

  function automatic int delivered_blocks();
    int total = 0;
    for (int i = 0; i < count; i++) begin
      total += delivery_cycle[(oldest + i) % 64] != NEVER;
    end
    return total;
  endfunction

  task automatic clear_flight();
    oldest           = 0;
    count            = 0;
    redirect_pending = 0;
    retire_pending   = 0;
    foreach (delivery_cycle[i]) begin
      delivery_cycle[i] = NEVER;
    end
  endtask

  initial begin
    clear_flight();
  end

  // ==========================================================================
  // Cycle check, in the middle of every clk cycle
  // ==========================================================================

  // An acted redirect reads the checkpoint in its check cycle, and the read
  // data register loads at the end of the next cycle. Every edge in a cycle
  // of core reset or of scan_en is expected as well. expected[] holds the
  // expectation of the coming edges by edge number.
  bit expected [8];
  int cycle        = 0;
  int checked      = 0;
  int gated        = 0;
  int required     = 0;
  int extra        = 0;
  int missing      = 0;
  int unknown      = 0;
  int reported     = 0;
  int errors       = 0;

  int accepted     = 0;
  int deliveries   = 0;
  int retired      = 0;
  int repairs      = 0;
  int back_to_back = 0;
  int dropped      = 0;
  int reset_cycles = 0;
  int shift_cycles = 0;
  bit checking     = 1'b0;
  bit last_acted   = 1'b0;

  task automatic error(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("clock_gate_tb: ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(negedge clk) begin
    bit in_reset;
    bit acted;
    bit retire_hit;
    int tag;

    cycle++;

    // Edge that opened this cycle
    if (checking) begin
      checked++;
      gated    += window_edges;
      required += expected[cycle % 8];
      unknown  += window_unknown;
      if (window_edges != int'(expected[cycle % 8]) || window_unknown != 0) begin
        extra   += window_edges > int'(expected[cycle % 8]);
        missing += window_edges < int'(expected[cycle % 8]);
        reported++;
        if (reported <= REPORT_LIMIT) begin
          $display("clock_gate_tb: MISMATCH edge %0d gated %0d unknown %0d expected %0d",
                   cycle, window_edges, window_unknown, expected[cycle % 8]);
        end
      end
    end
    checking            = !$isunknown(reset_sample2);
    expected[cycle % 8] = 1'b0;
    window_edges        = 0;
    window_unknown      = 0;

    // Reset and shift open the gate for the edge closing this cycle
    in_reset = reset_sample2 !== 1'b1;
    reset_cycles += in_reset;
    shift_cycles += scan_en === 1'b1;
    if (in_reset || scan_en === 1'b1) begin
      expected[(cycle + 1) % 8] = 1'b1;
    end

    if (in_reset) begin
      clear_flight();
      last_acted = 1'b0;
    end
    else begin
      // Redirect check and retire, both on the state at the start of the cycle
      acted      = redirect_pending && in_flight(redirect_pending_tag)
                   && delivery_cycle[redirect_pending_tag] < redirect_cycle;
      retire_hit = retire_pending && count > 0 && retire_pending_tag == oldest
                   && delivery_cycle[retire_pending_tag] < retire_cycle;
      repairs      += acted;
      back_to_back += acted && last_acted;
      dropped      += redirect_pending && !acted;
      retired      += retire_hit;
      last_acted    = acted;
      if (acted) begin
        expected[(cycle + 2) % 8] = 1'b1;
        count = offset(redirect_pending_tag) + 1;
      end
      if (retire_hit) begin
        oldest = (oldest + 1) % 64;
        count--;
      end

      // Handshakes at the edge closing this cycle
      if (fetch_valid && fetch_ready === 1'b1) begin
        if (count >= 64) begin
          error("fetch accepted with 64 blocks in flight");
        end
        else begin
          delivery_cycle[(oldest + count) % 64] = NEVER;
          count++;
        end
        accepted++;
      end

      if (fetch_resp_valid === 1'b1 && fetch_resp_ready) begin
        tag = oldest + delivered_blocks();
        if (delivered_blocks() >= count || int'(fetch_resp_tag) != tag % 64) begin
          error($sformatf("response tag %0d, %0d blocks in flight from tag %0d, %0d delivered",
                          fetch_resp_tag, count, oldest, delivered_blocks()));
        end
        else begin
          delivery_cycle[tag % 64] = cycle;
        end
        deliveries++;
      end

      redirect_pending     = redirect_valid && redirect_ready === 1'b1;
      redirect_pending_tag = redirect_tag;
      redirect_cycle       = cycle;
      retire_pending       = retire_valid && retire_ready === 1'b1;
      retire_pending_tag   = retire_tag;
      retire_cycle         = cycle;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int seed = 20_431;

  function automatic int chance(int percent);
    return $unsigned($random(seed)) % 100 < percent;
  endfunction

  function automatic int pick(int range);
    return $unsigned($random(seed)) % range;
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(DRIVE);
  endtask

  task automatic idle_ports();
    fetch_valid    = 1'b0;
    redirect_valid = 1'b0;
    retire_valid   = 1'b0;
  endtask

  // rst_n falls in the high phase of a cycle and rises in the high phase of
  // a later one, so the sample in the middle of the cycle sees both
  task automatic core_reset(int cycles);
    #(RESET_FALL - DRIVE);
    rst_n = 1'b0;
    core_wait(cycles);
    #(RESET_RISE - DRIVE);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (fetch_ready !== 1'b1 && waited < CLEAR_WAIT) begin
      core_wait(1);
      waited++;
    end
    if (fetch_ready !== 1'b1) begin
      error($sformatf("fetch_ready still low %0d cycles after the reset", CLEAR_WAIT));
    end
  endtask

  // Redirects name a delivered block most of the time, otherwise the oldest
  // or newest block or any tag, and sometimes follow one another
  task automatic traffic(int cycles);
    bit last_redirect = 1'b0;
    int settled;

    for (int i = 0; i < cycles; i++) begin
      fetch_valid      = chance(75);
      fetch_addr       = {$random(seed), $random(seed)};
      fetch_slot_mask  = pick(4);
      fetch_resp_ready = chance(85);

      redirect_valid     = chance(last_redirect ? 40 : 8);
      redirect_slot_mask = pick(4);
      redirect_taken     = pick(4);
      settled            = delivered_blocks();
      case (pick(8))
        0:       redirect_tag = oldest;
        1:       redirect_tag = oldest + count - 1;
        2:       redirect_tag = pick(64);
        default: redirect_tag = oldest + (settled > 0 ? pick(settled) : 0);
      endcase
      last_redirect = redirect_valid;

      retire_valid     = chance(45);
      retire_tag       = chance(90) ? oldest : pick(64);
      retire_slot_mask = pick(4);
      retire_taken     = pick(4);
      core_wait(1);
    end
    idle_ports();
    fetch_resp_ready = 1'b1;
  endtask

  // Requests are offered from before the reset and held until taken, so
  // each port is used in the first cycle its ready is high
  task automatic first_accesses();
    while (redirect_ready !== 1'b1) begin
      core_wait(1);
    end
    core_wait(1);
    redirect_valid = 1'b0;
    retire_valid   = 1'b0;
    wait_ready();
    core_wait(1);
    fetch_valid = 1'b0;
  endtask

  task automatic offer_all();
    fetch_valid    = 1'b1;
    redirect_valid = 1'b1;
    redirect_tag   = oldest;
    retire_valid   = 1'b1;
    retire_tag     = oldest;
  endtask

  // hresetn is released just after an hclk edge
  initial begin
    repeat (4) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
  end

  initial begin
    // Power-up reset
    #(DRIVE);
    offer_all();
    core_reset(6);
    first_accesses();

    traffic(700);

    // Core reset in mid-traffic
    offer_all();
    core_reset(5);
    first_accesses();

    traffic(400);
    core_wait(10);

    // Shift mode holds every gate open
    scan_en   = 1'b1;
    test_mode = 1'b1;
    core_wait(8);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    core_wait(10);

    $display("clock_gate_tb: TRAFFIC accepted %0d delivered %0d retired %0d repairs %0d back_to_back %0d dropped %0d reset_cycles %0d shift_cycles %0d",
             accepted, deliveries, retired, repairs, back_to_back, dropped, reset_cycles, shift_cycles);
    $display("clock_gate_tb: SUMMARY cycles %0d gated %0d expected %0d extra %0d missing %0d unknown %0d errors %0d",
             checked, gated, required, extra, missing, unknown, errors);
    $display("clock_gate_tb: DONE");
    $finish;
  end

endmodule
