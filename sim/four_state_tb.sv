// ============================================================================
// four_state_tb.sv
// Control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF   = 0.5555;
  localparam real HCLK_HALF  = 2.0;
  localparam real HCLK_PHASE = 0.37;
  localparam real DRIVE      = 0.1;
  localparam int  CLEAR_WAIT = 400;
  localparam int  BLOCKS     = 8;

  logic        clk                 = 1'b0;
  logic        rst_n               = 1'b0;
  logic        hclk                = 1'b0;
  logic        hresetn             = 1'b0;

  logic        fetch_valid         = 1'b0;
  logic [47:0] fetch_addr          = 'x;
  logic [1:0]  fetch_slot_mask     = 'x;
  logic        fetch_resp_ready    = 1'b1;
  logic        redirect_valid      = 1'b0;
  logic [5:0]  redirect_tag        = 'x;
  logic [1:0]  redirect_slot_mask  = 'x;
  logic [1:0]  redirect_taken      = 'x;
  logic        retire_valid        = 1'b0;
  logic [5:0]  retire_tag          = 'x;
  logic [1:0]  retire_slot_mask    = 'x;
  logic [1:0]  retire_taken        = 'x;

  logic        ahb_hsel            = 1'b0;
  logic [11:0] ahb_haddr           = 'x;
  logic [1:0]  ahb_htrans          = 'x;
  logic        ahb_hwrite          = 1'bx;
  logic [2:0]  ahb_hsize           = 'x;
  logic [31:0] ahb_hwdata          = 'x;
  logic        ahb_hready          = 1'b1;

  logic [15:0] scan_in             = 'x;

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

  // Clocks run asynchronously to each other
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

  // ==========================================================================
  // Checks, one sample per cycle just before the edge
  // ==========================================================================

  bit core_released   = 1'b0;
  bit fabric_released = 1'b0;
  bit core_done       = 1'b0;
  bit fabric_done     = 1'b0;

  int checked   [6];
  int unknown   [6];
  int first_bad [6];
  string names  [6] = '{"fetch_ready", "fetch_resp_valid", "redirect_ready", "retire_ready",
                        "ahb_hreadyout", "ahb_hresp"};
  int core_cycle   = 0;
  int fabric_cycle = 0;

  initial begin
    foreach (first_bad[i]) begin
      first_bad[i] = -1;
    end
  end

  task automatic sample(int index, logic value, int cycle);
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_bad[index] < 0) begin
        first_bad[index] = cycle;
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_released) begin
      core_cycle++;
      sample(0, fetch_ready, core_cycle);
      sample(1, fetch_resp_valid, core_cycle);
      sample(2, redirect_ready, core_cycle);
      sample(3, retire_ready, core_cycle);
    end
  end

  always @(posedge hclk) begin
    if (fabric_released) begin
      fabric_cycle++;
      sample(4, ahb_hreadyout, fabric_cycle);
      sample(5, ahb_hresp, fabric_cycle);
    end
  end

  // ==========================================================================
  // Core side: reset, weight clear, a few blocks, a redirect and retires
  // ==========================================================================

  int accepted  = 0;
  int delivered = 0;
  int redirects = 0;
  int retires   = 0;
  bit fetch_taken;

  always @(posedge clk) begin
    fetch_taken = fetch_valid === 1'b1 && fetch_ready === 1'b1;
    accepted  += fetch_taken;
    delivered += fetch_resp_valid === 1'b1 && fetch_resp_ready === 1'b1;
    redirects += redirect_valid === 1'b1 && redirect_ready === 1'b1;
    retires   += retire_valid === 1'b1 && retire_ready === 1'b1;
  end

  task automatic core_wait(int count);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  task automatic retire(logic [5:0] tag);
    retire_valid     = 1'b1;
    retire_tag       = tag;
    retire_slot_mask = 2'b01;
    retire_taken     = 2'b01;
    core_wait(1);
    retire_valid     = 1'b0;
    retire_tag       = 'x;
    retire_slot_mask = 'x;
    retire_taken     = 'x;
  endtask

  initial begin
    // rst_n low for four cycles, released between edges
    core_wait(4);
    #(0.2);
    rst_n = 1'b1;
    core_released = 1'b1;
    core_wait(1);

    // Weight clear
    for (int cycle = 0; cycle < CLEAR_WAIT && fetch_ready !== 1'b1; cycle++) begin
      core_wait(1);
    end
    if (fetch_ready !== 1'b1) begin
      $display("four_state_tb: ERROR fetch_ready is %b after %0d cycles", fetch_ready, CLEAR_WAIT);
    end

    // Blocks back to back, both slots
    else begin
      for (int block = 0; block < BLOCKS; block++) begin
        fetch_valid     = 1'b1;
        fetch_addr      = 48'h0000_1234_5670 + 48'(block) * 48'h10;
        fetch_slot_mask = 2'(block % 4);
        do begin
          core_wait(1);
        end while (!fetch_taken);
      end
      fetch_valid     = 1'b0;
      fetch_addr      = 'x;
      fetch_slot_mask = 'x;
      core_wait(12);

      // Redirect on a delivered block, then retire the oldest blocks
      redirect_valid     = 1'b1;
      redirect_tag       = 6'd3;
      redirect_slot_mask = 2'b01;
      redirect_taken     = 2'b01;
      core_wait(1);
      redirect_valid     = 1'b0;
      redirect_tag       = 'x;
      redirect_slot_mask = 'x;
      redirect_taken     = 'x;
      core_wait(2);
      for (int tag = 0; tag < 4; tag++) begin
        retire(6'(tag));
      end
      core_wait(40);
    end
    core_done = 1'b1;
  end

  // ==========================================================================
  // Fabric side: reset, one write and one read
  // ==========================================================================

  int transfers = 0;

  task automatic fabric_wait(int count);
    repeat (count) @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    fabric_wait(1);
    ahb_hsel   = 1'b0;
    ahb_htrans = 'x;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hwdata = write ? data : 'x;
    fabric_wait(1);
    ahb_hwdata = 'x;
    transfers++;
  endtask

  // hresetn is released synchronously, just after an hclk edge
  initial begin
    fabric_wait(4);
    hresetn = 1'b1;
    fabric_released = 1'b1;
    fabric_wait(2);
    ahb_transfer(1'b1, 12'h004, 32'h0000_0040);
    fabric_wait(20);
    ahb_transfer(1'b0, 12'h008, 'x);
    fabric_wait(4);
    fabric_done = 1'b1;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  initial begin
    wait (core_done && fabric_done);
    $display("four_state_tb: TRAFFIC accepted %0d delivered %0d redirects %0d retires %0d ahb %0d",
             accepted, delivered, redirects, retires, transfers);
    foreach (names[i]) begin
      $display("four_state_tb: OUTPUT %s checked %0d unknown %0d first %0d",
               names[i], checked[i], unknown[i], first_bad[i]);
    end
    $display("four_state_tb: DONE");
    $finish;
  end

endmodule
