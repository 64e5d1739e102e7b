// ============================================================================
// bpu_retire.sv : Retire check, path history and training requests
// ============================================================================

module bpu_retire #(
  parameter int HISTORY = 35
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  // Retire port
  input  logic       retire_valid,
  input  logic [5:0] retire_tag,
  input  logic [1:0] retire_slot_mask,
  input  logic [1:0] retire_taken,

  // In-flight window and the oldest block's record
  input  logic [5:0] oldest_tag,
  input  logic [6:0] delivered_count,
  input  logic [6:0] oldest_row,
  input  logic [1:0] oldest_taken,
  input  logic [1:0] oldest_low_conf,

  input  logic       cfg_train_enable,

  output logic       retire_hit,

  // Training requests in slot order, second only with first
  output logic [1:0]                                  request_valid,
  output logic [1:0]                                  request_slot,
  output logic [1:0][4*((HISTORY+4)/4)*7-1:0]         request_row,
  output logic [1:0][4*((HISTORY+4)/4)-1:0]           request_up
);

  localparam int BANKS     = (HISTORY + 4) / 4;
  localparam int POSITIONS = 4 * BANKS;

  // ==========================================================================
  // Retire register
  // ==========================================================================

  // The port arrives late in the cycle, so it is registered with no logic
  // ahead of the flops.
  logic       retire_valid_q;
  logic [5:0] retire_tag_q;
  logic [1:0] retire_mask_q;
  logic [1:0] retire_taken_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      retire_valid_q <= 1'b0;
    end
    else begin
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag_q   <= retire_tag;
    retire_mask_q  <= retire_slot_mask;
    retire_taken_q <= retire_taken;
  end

  // ==========================================================================
  // Check, cycle 1
  // ==========================================================================

  assign retire_hit = retire_valid_q
                    & (retire_tag_q == oldest_tag)
                    & (delivered_count != 7'd0);

  // Slot 1 is off the path when slot 0 retired taken
  logic executed0;
  logic executed1;
  logic train0;
  logic train1;

  assign executed0 = retire_mask_q[0];
  assign executed1 = retire_mask_q[1] & ~(retire_mask_q[0] & retire_taken_q[0]);

  assign train0 = retire_hit
                & cfg_train_enable
                & executed0
                & ((retire_taken_q[0] != oldest_taken[0]) | oldest_low_conf[0]);
  assign train1 = retire_hit
                & cfg_train_enable
                & executed1
                & ((retire_taken_q[1] != oldest_taken[1]) | oldest_low_conf[1]);

  // ==========================================================================
  // Path history, newest at distance 1
  // ==========================================================================

  logic [6:0] history_row_q   [1:HISTORY];
  logic       history_taken_q [1:HISTORY];
  logic [6:0] before1_row     [1:HISTORY];
  logic       before1_taken   [1:HISTORY];
  logic       history_enable;
  logic       history_clk;

  // History seen by the slot 1 branch
  always_comb begin
    for (int d = 1; d <= HISTORY; d++) begin
      if (!executed0) begin
        before1_row[d]   = history_row_q[d];
        before1_taken[d] = history_taken_q[d];
      end
      else if (d == 1) begin
        before1_row[d]   = oldest_row;
        before1_taken[d] = retire_taken_q[0];
      end
      else begin
        before1_row[d]   = history_row_q[d-1];
        before1_taken[d] = history_taken_q[d-1];
      end
    end
  end

  assign history_enable = retire_hit | ~core_rst_n;

  bpu_clock_gate history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int d = 1; d <= HISTORY; d++) begin
      if (!core_rst_n) begin
        history_row_q[d]   <= '0;
        history_taken_q[d] <= 1'b0;
      end
      else if (!executed1) begin
        if (executed0) begin
          history_row_q[d]   <= before1_row[d];
          history_taken_q[d] <= before1_taken[d];
        end
      end
      else if (d == 1) begin
        history_row_q[d]   <= oldest_row;
        history_taken_q[d] <= retire_taken_q[1];
      end
      else begin
        history_row_q[d]   <= before1_row[d-1];
        history_taken_q[d] <= before1_taken[d-1];
      end
    end
  end

  // ==========================================================================
  // Training requests
  // ==========================================================================

  // Position d holds the row that bank d/4 reads in slot d%4 and the step
  // direction for it. Positions past HISTORY are never written.
  logic [POSITIONS*7-1:0] slot0_row;
  logic [POSITIONS-1:0]   slot0_up;
  logic [POSITIONS*7-1:0] slot1_row;
  logic [POSITIONS-1:0]   slot1_up;

  always_comb begin
    slot0_row = '0;
    slot0_up  = '0;
    slot1_row = '0;
    slot1_up  = '0;

    slot0_row[6:0] = oldest_row;
    slot0_up[0]    = retire_taken_q[0];
    slot1_row[6:0] = oldest_row;
    slot1_up[0]    = retire_taken_q[1];

    for (int d = 1; d <= HISTORY; d++) begin
      slot0_row[7*d +: 7] = history_row_q[d];
      slot0_up[d]         = (history_taken_q[d] == retire_taken_q[0]);
      slot1_row[7*d +: 7] = before1_row[d];
      slot1_up[d]         = (before1_taken[d] == retire_taken_q[1]);
    end
  end

  always_comb begin
    request_valid = {train0 & train1, train0 | train1};
    request_slot  = {1'b1, ~train0};
    request_row   = {slot1_row, train0 ? slot0_row : slot1_row};
    request_up    = {slot1_up, train0 ? slot0_up : slot1_up};
  end

endmodule
