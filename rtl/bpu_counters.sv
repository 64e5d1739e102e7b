// ============================================================================
// bpu_counters.sv
// Event counters and core copy of control
// ============================================================================

module bpu_counters (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ready_rst_n,
  input  logic         scan_en,

  // events
  input  logic         ev_prediction,
  input  logic         ev_low_conf,
  input  logic         ev_redirect,
  input  logic         ev_redirect_drop,
  input  logic         ev_train,
  input  logic [1:0]   ev_train_drop,
  input  logic         core_ready,

  // control registers, core copy
  output logic         cfg_predict_enable,
  output logic         cfg_train_enable,
  output logic [11:0]  cfg_threshold,

  // control mailbox from hclk
  input  logic         cfg_req,
  input  logic [13:0]  cfg_data,
  output logic         cfg_ack,

  // counter mailbox to hclk
  output logic         count_req,
  output logic [191:0] count_data,
  input  logic         count_ack,

  // status to hclk
  output logic         core_ready_status
);

  // Settling time of the control mailbox after a core reset. It covers the
  // return path to hclk and back (three hclk and three clk cycles) with margin.
  localparam int          SETTLE_CYCLES     = 24;
  localparam logic [11:0] THRESHOLD_DEFAULT = 12'h060;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  logic       prediction_q;
  logic       low_conf_q;
  logic       redirect_q;
  logic       redirect_drop_q;
  logic       train_q;
  logic [1:0] train_drop_q;
  logic       core_ready_q;

  // The ports take nothing once rst_n has fallen, and no event of the core's
  // last cycles before the state reset is counted either
  always_ff @(posedge clk) begin
    if (!core_rst_n || !ready_rst_n) begin
      prediction_q    <= 1'b0;
      low_conf_q      <= 1'b0;
      redirect_q      <= 1'b0;
      redirect_drop_q <= 1'b0;
      train_q         <= 1'b0;
      train_drop_q    <= 2'd0;
      core_ready_q    <= 1'b0;
    end else begin
      prediction_q    <= ev_prediction;
      low_conf_q      <= ev_low_conf;
      redirect_q      <= ev_redirect;
      redirect_drop_q <= ev_redirect_drop;
      train_q         <= ev_train;
      train_drop_q    <= ev_train_drop;
      core_ready_q    <= core_ready;
    end
  end

  assign core_ready_status = core_ready_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] prediction_count_q;
  logic [31:0] low_conf_count_q;
  logic [31:0] redirect_count_q;
  logic [31:0] redirect_drop_count_q;
  logic [31:0] train_count_q;
  logic [31:0] train_drop_count_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prediction_count_q    <= 32'd0;
      low_conf_count_q      <= 32'd0;
      redirect_count_q      <= 32'd0;
      redirect_drop_count_q <= 32'd0;
      train_count_q         <= 32'd0;
      train_drop_count_q    <= 32'd0;
    end else begin
      prediction_count_q    <= prediction_count_q + {31'd0, prediction_q};
      low_conf_count_q      <= low_conf_count_q + {31'd0, low_conf_q};
      redirect_count_q      <= redirect_count_q + {31'd0, redirect_q};
      redirect_drop_count_q <= redirect_drop_count_q + {31'd0, redirect_drop_q};
      train_count_q         <= train_count_q + {31'd0, train_q};
      train_drop_count_q    <= train_drop_count_q + {30'd0, train_drop_q};
    end
  end

  // ==========================================================================
  // Counter mailbox sender
  // ==========================================================================

  // The sending side of a mailbox ignores the core reset. A reset here must
  // not move the request or the data while hclk may be loading them, and the
  // cleared counters still reach hclk while the core is held in reset.
  logic         count_ack_sync;
  logic         count_req_q;
  logic         count_send;
  logic         count_data_clk;
  logic [191:0] count_data_q;

  bpu_sync #(
    .WIDTH (1)
  ) count_ack_sync_reg (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (count_ack),
    .q     (count_ack_sync)
  );

  assign count_send = (count_req_q == count_ack_sync);

  // Equal to toggling when the acknowledge matches, and it also settles out
  // of an unknown power-up state once hclk has been reset.
  always_ff @(posedge clk) begin
    count_req_q <= ~count_ack_sync;
  end

  bpu_clock_gate count_data_gate (
    .clk         (clk),
    .enable      (count_send),
    .test_enable (scan_en),
    .gated_clk   (count_data_clk)
  );

  always_ff @(posedge count_data_clk) begin
    count_data_q <= {train_drop_count_q,
                     train_count_q,
                     redirect_drop_count_q,
                     redirect_count_q,
                     low_conf_count_q,
                     prediction_count_q};
  end

  assign count_req  = count_req_q;
  assign count_data = count_data_q;

  // ==========================================================================
  // Control mailbox receiver
  // ==========================================================================

  logic       cfg_req_sync;
  logic [4:0] cfg_settle_q;
  logic       cfg_adopt;
  logic       cfg_live;
  logic       cfg_ack_q;
  logic       cfg_load;
  logic       cfg_copy_clk;

  bpu_sync #(
    .WIDTH (1)
  ) cfg_req_sync_reg (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  // Settling after reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_settle_q <= 5'd0;
    end else if (!cfg_live) begin
      cfg_settle_q <= cfg_settle_q + 5'd1;
    end
  end

  assign cfg_adopt = (cfg_settle_q == 5'(SETTLE_CYCLES - 1));
  assign cfg_live  = (cfg_settle_q == 5'(SETTLE_CYCLES));

  // The acknowledge is held through reset and settling, so that every
  // request change still in flight is absorbed and one transfer is left.
  // That transfer is acknowledged without a load, because after power-up the
  // sender may not have loaded its data register yet.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_ack_q <= 1'b0;
    end else if (cfg_adopt || cfg_live) begin
      cfg_ack_q <= cfg_req_sync;
    end
  end

  assign cfg_load = cfg_live & (cfg_req_sync != cfg_ack_q);
  assign cfg_ack  = cfg_ack_q;

  // Core copy
  bpu_clock_gate cfg_copy_gate (
    .clk         (clk),
    .enable      (cfg_load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_copy_clk)
  );

  always_ff @(posedge cfg_copy_clk) begin
    if (!core_rst_n) begin
      cfg_threshold      <= THRESHOLD_DEFAULT;
      cfg_train_enable   <= 1'b1;
      cfg_predict_enable <= 1'b1;
    end else begin
      cfg_threshold      <= cfg_data[13:2];
      cfg_train_enable   <= cfg_data[1];
      cfg_predict_enable <= cfg_data[0];
    end
  end

endmodule
