// ============================================================================
// bpu_reset_sync.sv
// Core reset synchronizer
// ============================================================================

module bpu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic ready_rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic state1_q;
  logic state2_q;

  // Gate of the ports: asserted asynchronously, released on the second clock
  // edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The state reset passes a two-flop synchronizer of its own, so that it is
  // asserted, as well as released, on a clock edge. A flop whose synchronous
  // reset fell inside its capture window could hold a mix of its reset and
  // next values for a cycle, and a mailbox could send that mix to hclk.
  always_ff @(posedge clk) begin
    state1_q <= rst_n_in;
    state2_q <= state1_q;
  end

  // Test mode hands the reset pin straight to the core flops
  assign rst_n_out = test_mode ? rst_n_in : state2_q;

  // The ports' ready and valid outputs fall as soon as rst_n falls and rise
  // with the state reset's release
  assign ready_rst_n = test_mode ? rst_n_in : (stage2_q & state2_q);

endmodule
