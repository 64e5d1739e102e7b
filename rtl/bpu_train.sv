// ============================================================================
// bpu_train.sv : Training queue and read-slot sequencing
// ============================================================================

module bpu_train #(
  parameter int HISTORY = 35
) (
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,

  // Requests from retire
  input  logic [1:0]                            request_valid,
  input  logic [1:0]                            request_slot,
  input  logic [1:0][4*((HISTORY+4)/4)*7-1:0]   request_row,
  input  logic [1:0][4*((HISTORY+4)/4)-1:0]     request_up,

  // Higher-priority reads
  input  logic                                  rd_fetch,
  input  logic                                  rd_repair,

  // Training read and write
  output logic                                  rd_train,
  output logic [((HISTORY+4)/4)*7-1:0]          rd_train_row,
  output logic [2:0]                            rd_train_byte,
  output logic [((HISTORY+4)/4)-1:0]            rd_train_up,
  output logic [((HISTORY+4)/4)-1:0]            rd_train_wen,

  // Events
  output logic                                  ev_train,
  output logic [1:0]                            ev_train_drop
);

  localparam int BANKS     = (HISTORY + 4) / 4;
  localparam int POSITIONS = 4 * BANKS;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  // The head request shifts its positions down by one after every granted
  // slot, so bank m always reads position 4m and the outputs come straight
  // from flops.
  logic                   head_valid_q;
  logic [1:0]             head_step_q;
  logic                   head_slot_q;
  logic [POSITIONS*7-1:0] head_row_q;
  logic [POSITIONS-1:0]   head_up_q;
  logic                   tail_valid_q;
  logic                   tail_slot_q;
  logic [POSITIONS*7-1:0] tail_row_q;
  logic [POSITIONS-1:0]   tail_up_q;

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic grant;
  logic finish;

  assign grant  = head_valid_q & ~rd_repair & ~rd_fetch;
  assign finish = grant & (head_step_q == 2'd3);

  // ==========================================================================
  // Enqueue
  // ==========================================================================

  // Places are counted after a request that finishes this cycle has left
  logic head_from_tail;
  logic head_from_first;
  logic tail_from_first;
  logic tail_from_second;
  logic head_load;
  logic tail_load;
  logic [1:0] drop;

  always_comb begin
    head_from_tail   = 1'b0;
    head_from_first  = 1'b0;
    tail_from_first  = 1'b0;
    tail_from_second = 1'b0;
    drop             = '0;

    if (!head_valid_q || (finish && !tail_valid_q)) begin
      head_from_first  = request_valid[0];
      tail_from_second = request_valid[1];
    end
    else if (finish) begin
      head_from_tail  = 1'b1;
      tail_from_first = request_valid[0];
      drop            = {1'b0, request_valid[1]};
    end
    else if (!tail_valid_q) begin
      tail_from_first = request_valid[0];
      drop            = {1'b0, request_valid[1]};
    end
    else begin
      drop = {1'b0, request_valid[0]} + {1'b0, request_valid[1]};
    end
  end

  assign head_load = head_from_tail | head_from_first;
  assign tail_load = tail_from_first | tail_from_second;

  // ==========================================================================
  // Head and tail control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid_q <= 1'b0;
      head_step_q  <= '0;
      tail_valid_q <= 1'b0;
    end
    else begin
      if (head_load) begin
        head_valid_q <= 1'b1;
        head_step_q  <= '0;
      end
      else if (finish) begin
        head_valid_q <= 1'b0;
        head_step_q  <= '0;
      end
      else if (grant) begin
        head_step_q <= head_step_q + 2'd1;
      end

      if (tail_load) begin
        tail_valid_q <= 1'b1;
      end
      else if (head_from_tail) begin
        tail_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Head and tail data, clock gated
  // ==========================================================================

  logic head_enable;
  logic tail_enable;
  logic head_clk;
  logic tail_clk;

  assign head_enable = head_load | grant | ~core_rst_n;
  assign tail_enable = tail_load | ~core_rst_n;

  bpu_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  bpu_clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_tail) begin
      head_slot_q <= tail_slot_q;
      head_row_q  <= tail_row_q;
      head_up_q   <= tail_up_q;
    end
    else if (head_from_first) begin
      head_slot_q <= request_slot[0];
      head_row_q  <= request_row[0];
      head_up_q   <= request_up[0];
    end
    else if (grant) begin
      head_row_q <= {7'd0, head_row_q[POSITIONS*7-1:7]};
      head_up_q  <= {1'b0, head_up_q[POSITIONS-1:1]};
    end
  end

  always_ff @(posedge tail_clk) begin
    if (tail_from_first) begin
      tail_slot_q <= request_slot[0];
      tail_row_q  <= request_row[0];
      tail_up_q   <= request_up[0];
    end
    else if (tail_from_second) begin
      tail_slot_q <= request_slot[1];
      tail_row_q  <= request_row[1];
      tail_up_q   <= request_up[1];
    end
  end

  // ==========================================================================
  // Read slot outputs
  // ==========================================================================

  // Slot q of bank m covers distance 4m+q
  assign rd_train      = head_valid_q;
  assign rd_train_byte = {head_step_q, head_slot_q};

  for (genvar m = 0; m < BANKS; m++) begin : bank
    assign rd_train_row[7*m +: 7] = head_row_q[28*m +: 7];
    assign rd_train_up[m]         = head_up_q[4*m];
    assign rd_train_wen[m]        = (4*m + int'(head_step_q)) <= HISTORY;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  assign ev_train      = finish;
  assign ev_train_drop = drop;

endmodule
