// ============================================================================
// reset_tear_tb.sv
// Counter reads across a core reset asserted mid-cycle, with torn captures
// ============================================================================
//
// Zero-delay simulation takes a synchronous reset that changes between two
// edges cleanly at the next edge. In silicon a flop whose synchronous reset
// changes inside its capture window takes its reset value, its next value or
// neither. This bench models that at the counters of bpu_counters: whenever
// their reset input has changed since just after the previous clk edge, the
// six counters hold a marker word for the cycle after the edge, in place of
// the mix of bits that they could hold there.
//
// Each trial runs fetch traffic so that the counters count, asserts rst_n
// 40% into a cycle, a different number of cycles after the traffic starts,
// and reads PRED_COUNT in every hclk cycle from before the assertion until
// after the release. A read that returns a marker fails the bench. A trial
// counts as a hit when the second clk edge after the assertion is one in
// which the counter mailbox loads its data register, the case in which a torn
// capture can reach the fabric copy. Fewer than MIN_HITS hits fail the bench,
// since the case was then not exercised.

`timescale 1ns/1ps

module reset_tear_tb;

  localparam real CLK_HALF      = 0.5555;
  localparam real HCLK_HALF     = 2.0;
  localparam real HCLK_PHASE    = 0.37;
  localparam real DRIVE         = 0.1;
  localparam int  TRIALS        = 32;
  localparam int  MIN_HITS      = 2;
  localparam int  CLEAR_WAIT    = 400;
  localparam int  RESET_CYCLES  = 8;
  localparam int  READ_AFTER    = 40;
  localparam logic [11:0] PRED_COUNT_ADDRESS = 12'h010;
  // Marker of counter i: MARKER_BASE + i * MARKER_STEP
  localparam logic [31:0] MARKER_BASE = 32'hA5C3_0F69;
  localparam logic [31:0] MARKER_STEP = 32'h0000_1000;

  logic        clk                 = 1'b0;
  logic        rst_n               = 1'b0;
  logic        hclk                = 1'b0;
  logic        hresetn             = 1'b0;

  logic        fetch_valid         = 1'b0;
  logic [47:0] fetch_addr          = '0;
  logic [1:0]  fetch_slot_mask     = 2'b01;
  logic        fetch_resp_ready    = 1'b1;
  logic        redirect_valid      = 1'b0;
  logic [5:0]  redirect_tag        = '0;
  logic [1:0]  redirect_slot_mask  = '0;
  logic [1:0]  redirect_taken      = '0;
  logic        retire_valid        = 1'b0;
  logic [5:0]  retire_tag          = '0;
  logic [1:0]  retire_slot_mask    = '0;
  logic [1:0]  retire_taken        = '0;

  logic        ahb_hsel            = 1'b0;
  logic [11:0] ahb_haddr           = '0;
  logic [1:0]  ahb_htrans          = 2'b00;
  logic        ahb_hwrite          = 1'b0;
  logic [2:0]  ahb_hsize           = 3'd2;
  logic [31:0] ahb_hwdata          = '0;
  logic        ahb_hready          = 1'b1;

  logic [15:0] scan_in             = '0;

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
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  int errors = 0;

  task automatic error(string message);
    errors++;
    $display("reset_tear_tb: ERROR %s", message);
  endtask

  // ==========================================================================
  // Torn capture at the counters
  // ==========================================================================

  bit   armed           = 1'b0;
  logic reset_after_edge;
  int   torn_edges      = 0;

  always @(posedge clk) begin
    // dut.counters.core_rst_n here is its value before this edge's updates
    if (armed && dut.counters.core_rst_n !== reset_after_edge) begin
      torn_edges++;
      #0.001;
      force dut.counters.prediction_count_q    = MARKER_BASE + 0 * MARKER_STEP;
      force dut.counters.low_conf_count_q      = MARKER_BASE + 1 * MARKER_STEP;
      force dut.counters.redirect_count_q      = MARKER_BASE + 2 * MARKER_STEP;
      force dut.counters.redirect_drop_count_q = MARKER_BASE + 3 * MARKER_STEP;
      force dut.counters.train_count_q         = MARKER_BASE + 4 * MARKER_STEP;
      force dut.counters.train_drop_count_q    = MARKER_BASE + 5 * MARKER_STEP;
      #0.001;
      release dut.counters.prediction_count_q;
      release dut.counters.low_conf_count_q;
      release dut.counters.redirect_count_q;
      release dut.counters.redirect_drop_count_q;
      release dut.counters.train_count_q;
      release dut.counters.train_drop_count_q;
    end
    #0.05;
    reset_after_edge = dut.counters.core_rst_n;
  end

  // ==========================================================================
  // PRED_COUNT read in every hclk cycle while reading is on
  // ==========================================================================

  bit reading    = 1'b0;
  bit data_phase = 1'b0;
  int reads      = 0;
  int marker_reads = 0;

  always @(posedge hclk) begin
    if (data_phase && ahb_hreadyout === 1'b1) begin
      reads++;
      for (int i = 0; i < 6; i++) begin
        if (ahb_hrdata === MARKER_BASE + 32'(i) * MARKER_STEP) begin
          marker_reads++;
          error($sformatf("PRED_COUNT read returned the marker %h at %0.3f ns", ahb_hrdata, $realtime));
        end
      end
      if ($isunknown(ahb_hrdata)) error($sformatf("PRED_COUNT read returned %h at %0.3f ns", ahb_hrdata, $realtime));
    end
    data_phase = reading;
    #(DRIVE);
    ahb_hsel   = reading;
    ahb_htrans = reading ? 2'b10 : 2'b00;
    ahb_haddr  = PRED_COUNT_ADDRESS;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  task automatic core_wait(int count);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CLEAR_WAIT && fetch_ready !== 1'b1; cycle++) core_wait(1);
    if (fetch_ready !== 1'b1) error("fetch_ready still low after the weight clear");
  endtask

  int hits = 0;

  initial begin
    repeat (4) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;

    core_wait(RESET_CYCLES);
    release_core();
    armed = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      bit send_at_second_edge;

      // Traffic: one block a cycle, answered at once
      fetch_valid = 1'b1;
      for (int i = 0; i < 24 + trial; i++) begin
        fetch_addr = 48'(64 * (trial * 64 + i));
        core_wait(1);
      end
      reading = 1'b1;
      repeat (3) @(posedge hclk);

      // rst_n falls 40% into a cycle with traffic still running
      @(posedge clk);
      #(2 * CLK_HALF * 0.4);
      rst_n = 1'b0;
      @(posedge clk);
      #(DRIVE);
      fetch_valid = 1'b0;
      // count_send just before the second edge
      #(2 * CLK_HALF - 2 * DRIVE);
      send_at_second_edge = dut.counters.count_send;
      if (send_at_second_edge === 1'b1) hits++;
      core_wait(RESET_CYCLES);
      release_core();
      repeat (READ_AFTER) @(posedge hclk);
      reading = 1'b0;
      repeat (2) @(posedge hclk);
      $display("reset_tear_tb: TRIAL %0d send_at_second_edge %0d", trial, send_at_second_edge);
    end

    $display("reset_tear_tb: SUMMARY trials %0d hits %0d torn_edges %0d reads %0d marker_reads %0d errors %0d",
             TRIALS, hits, torn_edges, reads, marker_reads, errors);
    if (hits < MIN_HITS) error($sformatf("only %0d trials reached a mailbox load at the second edge", hits));
    $display("reset_tear_tb: DONE");
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000);
    error("watchdog");
    $display("reset_tear_tb: DONE");
    $finish;
  end

endmodule
