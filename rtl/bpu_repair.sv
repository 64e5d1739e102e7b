// ============================================================================
// bpu_repair.sv : Redirect check, flush and repair sequence
// ============================================================================

module bpu_repair (
  input  logic       clk,
  input  logic       core_rst_n,

  // Redirect port
  input  logic       redirect_valid,
  input  logic [5:0] redirect_tag,
  input  logic [1:0] redirect_slot_mask,
  input  logic [1:0] redirect_taken,

  // In-flight window
  input  logic [5:0] oldest_tag,
  input  logic [6:0] delivered_count,

  // Flush
  output logic       flush,
  output logic [5:0] flush_tag,

  // Repair read, cycle 1
  output logic       rd_repair,
  output logic [5:0] rd_repair_tag,

  // Repair update, cycle 3
  output logic       f3_repair,
  output logic [1:0] f3_repair_mask,
  output logic [1:0] f3_repair_taken,

  // Events
  output logic       ev_redirect,
  output logic       ev_redirect_drop
);

  // ==========================================================================
  // Redirect register
  // ==========================================================================

  // The port arrives late in the cycle, so it is registered with no logic
  // ahead of the flops.
  logic       redirect_valid_q;
  logic [5:0] redirect_tag_q;
  logic [1:0] redirect_mask_q;
  logic [1:0] redirect_taken_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      redirect_valid_q <= 1'b0;
    end
    else begin
      redirect_valid_q <= redirect_valid;
    end
  end

  always_ff @(posedge clk) begin
    redirect_tag_q   <= redirect_tag;
    redirect_mask_q  <= redirect_slot_mask;
    redirect_taken_q <= redirect_taken;
  end

  // ==========================================================================
  // Check, cycle 1
  // ==========================================================================

  // Acted on when the tag lies within the delivered part of the in-flight
  // window. The check reads the window before this cycle's retire, so a
  // redirect and a retire of one block in the same handshake cycle both take
  // effect. The block's row and checkpoint stay intact until its tag is
  // issued again.
  logic [5:0] window_offset;
  logic       delivered;
  logic       acted;

  assign window_offset = redirect_tag_q - oldest_tag;
  assign delivered     = ({1'b0, window_offset} < delivered_count);
  assign acted         = redirect_valid_q & delivered;

  assign flush         = acted;
  assign flush_tag     = redirect_tag_q;
  assign rd_repair     = acted;
  assign rd_repair_tag = redirect_tag_q;

  // ==========================================================================
  // Repair pipeline, cycles 2 and 3
  // ==========================================================================

  logic       repair2_q;
  logic [1:0] repair2_mask_q;
  logic [1:0] repair2_taken_q;
  logic       repair3_q;
  logic [1:0] repair3_mask_q;
  logic [1:0] repair3_taken_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      repair2_q       <= 1'b0;
      repair2_mask_q  <= '0;
      repair2_taken_q <= '0;
      repair3_q       <= 1'b0;
      repair3_mask_q  <= '0;
      repair3_taken_q <= '0;
    end
    else begin
      repair2_q       <= acted;
      repair2_mask_q  <= redirect_mask_q;
      repair2_taken_q <= redirect_taken_q;
      repair3_q       <= repair2_q;
      repair3_mask_q  <= repair2_mask_q;
      repair3_taken_q <= repair2_taken_q;
    end
  end

  assign f3_repair       = repair3_q;
  assign f3_repair_mask  = repair3_mask_q;
  assign f3_repair_taken = repair3_taken_q;

  // ==========================================================================
  // Events
  // ==========================================================================

  assign ev_redirect      = acted;
  assign ev_redirect_drop = redirect_valid_q & ~acted;

endmodule
