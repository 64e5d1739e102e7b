// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS      = 16;
  localparam int    MAX_CYCLES  = 4096;
  localparam real   HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  int                observed;
  string             pattern_file;
  string             observed_file;

  // Both clocks come from the one scan clock in shift
  always #(HALF_PERIOD) clk = ~clk;

  // Functional inputs are left open, so they float to X in the cells
  bpu dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (clk),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes after the falling edge and scan_out is read just before
  // the rising edge, so observation k follows k shifts
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: ERROR: +patterns, +observed and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");

    #(0.5);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD - 0.7);
      $fdisplay(observed, "%0d %b", cycle, scan_out);
      #(HALF_PERIOD + 0.7);
    end

    $fclose(observed);
    $display("scan_shift_tb: DONE %0d cycles", cycles);
    $finish;
  end

endmodule
