// ============================================================================
// bpu_fetch.sv : Fetch stages, tags, fetch ready and weight clear
// ============================================================================

module bpu_fetch (
  input  logic        clk,
  input  logic        core_rst_n,

  // Fetch port
  input  logic        fetch_valid,
  input  logic [47:0] fetch_addr,
  input  logic [1:0]  fetch_slot_mask,
  output logic        fetch_ready_q,

  // Pipeline events
  input  logic        redirect_handshake,
  input  logic [5:0]  redirect_tag,
  input  logic        deliver,
  input  logic        retire_hit,
  input  logic        flush,
  input  logic [5:0]  flush_tag,
  input  logic [5:0]  oldest_tag,
  input  logic        redirect_delivered,

  // F1 weight read
  output logic        rd_fetch,
  output logic [6:0]  rd_fetch_row,

  // F3 block
  output logic        f3_fetch,
  output logic [1:0]  f3_fetch_mask,
  output logic [5:0]  f3_fetch_tag,
  output logic [6:0]  f3_fetch_row,

  // Weight clear
  output logic        clr_en,
  output logic [6:0]  clr_row,
  output logic        clear_done
);

  // ==========================================================================
  // F0 input register
  // ==========================================================================

  logic        accept;
  logic        f1_valid_q;
  logic [47:4] f1_addr_q;
  logic [1:0]  f1_mask_q;

  assign accept = fetch_valid & fetch_ready_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      f1_valid_q <= 1'b0;
    end
    else begin
      f1_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      f1_addr_q <= fetch_addr[47:4];
      f1_mask_q <= fetch_slot_mask;
    end
  end

  // ==========================================================================
  // F1 hash and tag
  // ==========================================================================

  logic [6:0] f1_row;
  logic [5:0] next_tag_q;

  assign f1_row = f1_addr_q[10:4]
                ^ f1_addr_q[17:11]
                ^ f1_addr_q[24:18]
                ^ f1_addr_q[31:25]
                ^ f1_addr_q[38:32]
                ^ f1_addr_q[45:39]
                ^ {5'b0, f1_addr_q[47:46]};

  assign rd_fetch     = f1_valid_q;
  assign rd_fetch_row = f1_row;

  // The block in F1 during an acted redirect check is flushed, and the next
  // block accepted follows the redirected tag.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_tag_q <= '0;
    end
    else if (flush) begin
      next_tag_q <= flush_tag + 6'd1;
    end
    else if (f1_valid_q) begin
      next_tag_q <= next_tag_q + 6'd1;
    end
  end

  // ==========================================================================
  // F2 and F3 control
  // ==========================================================================

  logic       f2_valid_q;
  logic [1:0] f2_mask_q;
  logic [5:0] f2_tag_q;
  logic [6:0] f2_row_q;
  logic       f3_valid_q;
  logic [1:0] f3_mask_q;
  logic [5:0] f3_tag_q;
  logic [6:0] f3_row_q;

  // A flush in F3 itself cannot reach the vector update in time. The block is
  // flushed through the response queue and the repair in cycle 3 rewrites the
  // vectors it changed.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      f2_valid_q <= 1'b0;
      f3_valid_q <= 1'b0;
    end
    else begin
      f2_valid_q <= f1_valid_q & ~flush;
      f3_valid_q <= f2_valid_q & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      f2_mask_q <= '0;
      f2_tag_q  <= '0;
      f2_row_q  <= '0;
    end
    else if (f1_valid_q) begin
      f2_mask_q <= f1_mask_q;
      f2_tag_q  <= next_tag_q;
      f2_row_q  <= f1_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      f3_mask_q <= '0;
      f3_tag_q  <= '0;
      f3_row_q  <= '0;
    end
    else if (f2_valid_q) begin
      f3_mask_q <= f2_mask_q;
      f3_tag_q  <= f2_tag_q;
      f3_row_q  <= f2_row_q;
    end
  end

  assign f3_fetch      = f3_valid_q;
  assign f3_fetch_mask = f3_mask_q;
  assign f3_fetch_tag  = f3_tag_q;
  assign f3_fetch_row  = f3_row_q;

  // ==========================================================================
  // Weight clear
  // ==========================================================================

  logic       clear_busy_q;
  logic [6:0] clear_row_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_busy_q <= 1'b1;
      clear_row_q  <= '0;
    end
    else if (clear_busy_q) begin
      clear_busy_q <= (clear_row_q != 7'd127);
      clear_row_q  <= clear_row_q + 7'd1;
    end
  end

  // The busy flop rests at one during reset, so the clear starts in the
  // first cycle after release without writing while the core is held.
  assign clr_en     = clear_busy_q & core_rst_n;
  assign clr_row    = clear_row_q;
  assign clear_done = ~clear_busy_q;

  // ==========================================================================
  // In-flight and occupancy counts
  // ==========================================================================

  // In flight: accepted and neither retired nor flushed. Occupancy: accepted
  // and neither delivered nor flushed. An acted redirect keeps the blocks from
  // the oldest up to its own tag, all of them delivered.
  logic [5:0] flush_distance;
  logic [6:0] inflight_q;
  logic [6:0] inflight_kept;
  logic [2:0] occupancy_q;
  logic [2:0] occupancy_kept;

  assign flush_distance = flush_tag - oldest_tag;

  always_comb begin
    if (flush) begin
      inflight_kept = {1'b0, flush_distance} + 7'd1 - {6'd0, retire_hit};
    end
    else begin
      inflight_kept = inflight_q - {6'd0, retire_hit};
    end
  end

  always_comb begin
    if (flush) begin
      occupancy_kept = '0;
    end
    else begin
      occupancy_kept = occupancy_q - {2'd0, deliver};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inflight_q  <= '0;
      occupancy_q <= '0;
    end
    else begin
      inflight_q  <= inflight_kept + {6'd0, accept};
      occupancy_q <= occupancy_kept + {2'd0, accept};
    end
  end

  // ==========================================================================
  // Fetch ready
  // ==========================================================================

  // One tag and one queue entry are kept in reserve for the cycle after a
  // redirect handshake, so that the first fetch after an acted redirect
  // always finds room. Limits are compared on the registered counts for every
  // combination of the mid-cycle events. The handshake arrives at 610 ps and
  // only selects between the two results in front of the flop.
  logic kept_le_61;
  logic kept_le_62;
  logic kept_le_63;
  logic inflight_normal_ok;
  logic inflight_reserve_ok;
  logic occupancy_normal_ok;
  logic occupancy_reserve_ok;
  logic ready_normal;
  logic ready_reserve;

  always_comb begin
    if (flush) begin
      kept_le_61 = retire_hit ? (flush_distance <= 6'd61) : (flush_distance <= 6'd60);
      kept_le_62 = retire_hit ? (flush_distance <= 6'd62) : (flush_distance <= 6'd61);
      kept_le_63 = retire_hit | (flush_distance <= 6'd62);
    end
    else begin
      kept_le_61 = retire_hit ? (inflight_q <= 7'd62) : (inflight_q <= 7'd61);
      kept_le_62 = retire_hit ? (inflight_q <= 7'd63) : (inflight_q <= 7'd62);
      kept_le_63 = retire_hit | (inflight_q <= 7'd63);
    end
  end

  assign inflight_normal_ok  = accept ? kept_le_61 : kept_le_62;
  assign inflight_reserve_ok = accept ? kept_le_62 : kept_le_63;

  // Occupancy limits
  always_comb begin
    if (flush) begin
      occupancy_normal_ok  = 1'b1;
      occupancy_reserve_ok = 1'b1;
    end
    else if (accept && !deliver) begin
      occupancy_normal_ok  = (occupancy_q <= 3'd4);
      occupancy_reserve_ok = (occupancy_q <= 3'd5);
    end
    else if (!accept && deliver) begin
      occupancy_normal_ok  = (occupancy_q <= 3'd6);
      occupancy_reserve_ok = 1'b1;
    end
    else begin
      occupancy_normal_ok  = (occupancy_q <= 3'd5);
      occupancy_reserve_ok = (occupancy_q <= 3'd6);
    end
  end

  assign ready_normal  = clear_done & inflight_normal_ok & occupancy_normal_ok;
  assign ready_reserve = clear_done & inflight_reserve_ok & occupancy_reserve_ok;

  // ==========================================================================
  // Redirect that is certain to free room
  // ==========================================================================

  // A redirect on a delivered block in flight that is neither retired nor
  // flushed in this cycle will be acted on next cycle. If a younger block
  // exists it is flushed with every undelivered one, so the next fetch finds
  // a tag and a queue entry even when the reserve is spent. Only compares
  // against registered state follow the late redirect_tag.
  logic [5:0] newest_tag;
  logic       redirect_retiring;
  logic       redirect_newest;
  logic       redirect_frees;

  assign newest_tag         = oldest_tag + inflight_q[5:0] - 6'd1;
  assign redirect_retiring  = retire_hit & (redirect_tag == oldest_tag);
  assign redirect_newest    = ~accept & (redirect_tag == newest_tag);
  assign redirect_frees     = clear_done & ~flush & redirect_delivered & ~redirect_retiring & ~redirect_newest;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fetch_ready_q <= 1'b0;
    end
    else begin
      fetch_ready_q <= redirect_handshake ? (ready_reserve | redirect_frees) : ready_normal;
    end
  end

endmodule
