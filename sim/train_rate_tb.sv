// ============================================================================
// train_rate_tb.sv
// Fetch rate with a training request always waiting
// ============================================================================
//
// fetch_valid and fetch_resp_ready are held high. Every delivered block has
// branches in both slots and is retired in a later cycle with both outcomes
// opposite to the prediction, so that each retire makes two training
// requests and the training queue is never empty. TRAIN_EN keeps its reset
// value of 1. After a warm-up the bench counts, over WINDOW cycles, the
// blocks accepted, the cycles in which a training request waits for or holds
// the read slot (dut.rd_train) and the cycles in which it is granted.
// +no_retire leaves the blocks unretired, so that no request is ever made.

`timescale 1ns/1ps

module train_rate_tb;

  localparam real CLK_HALF   = 0.5555;
  localparam real HCLK_HALF  = 2.0;
  localparam real HCLK_PHASE = 0.37;
  localparam real DRIVE      = 0.1;
  localparam int  CLEAR_WAIT = 400;
  localparam int  WARM_UP    = 500;
  localparam int  WINDOW     = 60000;

  logic        clk                 = 1'b0;
  logic        rst_n               = 1'b0;
  logic        hclk                = 1'b0;
  logic        hresetn             = 1'b0;

  logic        fetch_valid         = 1'b0;
  logic [47:0] fetch_addr          = '0;
  logic [1:0]  fetch_slot_mask     = 2'b11;
  logic        fetch_resp_ready    = 1'b1;
  logic        retire_valid        = 1'b0;
  logic [5:0]  retire_tag          = '0;
  logic [1:0]  retire_slot_mask    = 2'b11;
  logic [1:0]  retire_taken        = '0;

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
    .redirect_valid      (1'b0),
    .redirect_ready      (redirect_ready),
    .redirect_tag        (6'd0),
    .redirect_slot_mask  (2'b00),
    .redirect_taken      (2'b00),
    .retire_valid        (retire_valid),
    .retire_ready        (retire_ready),
    .retire_tag          (retire_tag),
    .retire_slot_mask    (retire_slot_mask),
    .retire_taken        (retire_taken),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'b00),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd2),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  bit retiring = 1'b1;
  int errors   = 0;

  task automatic error(string message);
    errors++;
    $display("train_rate_tb: ERROR %s", message);
  endtask

  // ==========================================================================
  // Delivered blocks, retired in order, one a cycle, with both outcomes wrong
  // ==========================================================================

  logic [5:0] delivered_tag   [$];
  logic [1:0] delivered_taken [$];

  always @(posedge clk) begin
    // Values before the edge: handshakes at this edge
    if (retire_valid && retire_ready === 1'b1) begin
      void'(delivered_tag.pop_front());
      void'(delivered_taken.pop_front());
    end
    if (fetch_resp_valid === 1'b1 && fetch_resp_ready) begin
      delivered_tag.push_back(fetch_resp_tag);
      delivered_taken.push_back(fetch_resp_taken);
    end
    #(DRIVE);
    // A block delivered at an earlier edge is offered for retire
    retire_valid = retiring && delivered_tag.size() > 0;
    if (retire_valid) begin
      retire_tag   = delivered_tag[0];
      retire_taken = ~delivered_taken[0];
    end
  end

  // ==========================================================================
  // Window counts
  // ==========================================================================

  bit counting = 1'b0;
  int cycles   = 0;
  int accepted = 0;
  int waiting  = 0;
  int granted  = 0;

  always @(posedge clk) begin
    if (counting) begin
      cycles++;
      accepted += fetch_valid && fetch_ready === 1'b1;
      waiting  += dut.rd_train === 1'b1;
      granted  += dut.rd_train === 1'b1 && dut.rd_fetch !== 1'b1 && dut.rd_repair !== 1'b1;
    end
  end

  initial begin
    if ($test$plusargs("no_retire")) retiring = 1'b0;
    repeat (4) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    repeat (8) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CLEAR_WAIT && fetch_ready !== 1'b1; cycle++) @(posedge clk);
    if (fetch_ready !== 1'b1) error("fetch_ready still low after the weight clear");
    #(DRIVE);

    fork
      forever begin
        fetch_valid = 1'b1;
        @(posedge clk);
        if (fetch_ready === 1'b1) fetch_addr = fetch_addr + 48'd16;
        #(DRIVE);
      end
    join_none

    repeat (WARM_UP) @(posedge clk);
    #(DRIVE);
    counting = 1'b1;
    repeat (WINDOW) @(posedge clk);
    #(DRIVE);
    counting = 1'b0;

    $display("train_rate_tb: RATE cycles %0d accepted %0d waiting %0d granted %0d train_count %0d train_drop_count %0d errors %0d",
             cycles, accepted, waiting, granted, dut.counters.train_count_q, dut.counters.train_drop_count_q, errors);
    $display("train_rate_tb: DONE");
    $finish;
  end

  initial begin
    #(1_000_000);
    error("watchdog");
    $display("train_rate_tb: DONE");
    $finish;
  end

endmodule
