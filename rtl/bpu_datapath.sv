// ============================================================================
// bpu_datapath.sv
// Weight banks, sum vectors, directions and checkpoints
// ============================================================================

module bpu_datapath #(
  parameter  int HISTORY = 35,
  localparam int BANKS   = (HISTORY + 1 + 3) / 4
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 rd_fetch,
  input  logic [6:0]           rd_fetch_row,
  input  logic                 rd_repair,
  input  logic [6:0]           rd_repair_row,
  input  logic [5:0]           rd_repair_tag,
  input  logic                 rd_train,
  input  logic [BANKS*7-1:0]   rd_train_row,
  input  logic [2:0]           rd_train_byte,
  input  logic [BANKS-1:0]     rd_train_up,
  input  logic [BANKS-1:0]     rd_train_wen,

  input  logic                 clr_en,
  input  logic [6:0]           clr_row,

  input  logic                 f3_fetch,
  input  logic [1:0]           f3_fetch_mask,
  input  logic [5:0]           f3_fetch_tag,
  input  logic                 f3_repair,
  input  logic [1:0]           f3_repair_mask,
  input  logic [1:0]           f3_repair_taken,

  input  logic                 cfg_predict_enable,
  input  logic [11:0]          cfg_threshold,

  output logic [1:0]           f3_taken,
  output logic [1:0]           f3_low_conf
);

  // --------------------------------------------------------------------------
  // Weight banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][63:0] weight;

  for (genvar m = 0; m < BANKS; m++) begin : bank
    bpu_weight_bank weight_bank (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .rd_fetch      (rd_fetch),
      .rd_fetch_row  (rd_fetch_row),
      .rd_repair     (rd_repair),
      .rd_repair_row (rd_repair_row),
      .rd_train      (rd_train),
      .rd_train_row  (rd_train_row[7 * m +: 7]),
      .rd_train_byte (rd_train_byte),
      .rd_train_up   (rd_train_up[m]),
      .rd_train_wen  (rd_train_wen[m]),
      .clr_en        (clr_en),
      .clr_row       (clr_row),
      .weight        (weight[m])
    );
  end

  // --------------------------------------------------------------------------
  // Direction and update selects
  // --------------------------------------------------------------------------

  logic [4*BANKS+1:0][1:0][11:0] vector;
  logic [4*BANKS+1:0][1:0][11:0] source;
  logic                          sel_hold;
  logic                          sel_one_add;
  logic                          sel_one_sub;
  logic                          sel_two_add;
  logic                          sel_two_sub;

  // Bank 0 holds the biases in bytes 0 and 1 and W[1][1] in byte 3
  bpu_direction direction (
    .core_rst_n         (core_rst_n),
    .vector0_first      (vector[1][0]),
    .vector1_first      (vector[1][1]),
    .vector1_second     (vector[2][1]),
    .bias0              (weight[0][7:0]),
    .bias1              (weight[0][15:8]),
    .weight1_first      (weight[0][31:24]),
    .f3_fetch_mask      (f3_fetch_mask),
    .f3_repair          (f3_repair),
    .f3_repair_mask     (f3_repair_mask),
    .f3_repair_taken    (f3_repair_taken),
    .cfg_predict_enable (cfg_predict_enable),
    .cfg_threshold      (cfg_threshold),
    .f3_taken           (f3_taken),
    .f3_low_conf        (f3_low_conf),
    .sel_hold           (sel_hold),
    .sel_one_add        (sel_one_add),
    .sel_one_sub        (sel_one_sub),
    .sel_two_add        (sel_two_add),
    .sel_two_sub        (sel_two_sub)
  );

  // --------------------------------------------------------------------------
  // Checkpoint
  // --------------------------------------------------------------------------

  logic [HISTORY:1][1:0][11:0]   checkpoint_write;
  logic [HISTORY:1][1:0][11:0]   checkpoint_read;
  logic [4*BANKS-1:0][1:0][11:0] restored;

  for (genvar k = 0; k < 4 * BANKS; k++) begin : distance
    if (k >= 1 && k <= HISTORY) begin : used
      assign checkpoint_write[k] = vector[k];
      assign restored[k]         = checkpoint_read[k];
    end
    else begin : unused
      assign restored[k] = '0;
    end
  end

  bpu_checkpoint #(
    .HISTORY (HISTORY)
  ) checkpoint (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write      (f3_fetch),
    .write_tag  (f3_fetch_tag),
    .vector     (checkpoint_write),
    .read       (rd_repair),
    .read_tag   (rd_repair_tag),
    .restored   (checkpoint_read)
  );

  // --------------------------------------------------------------------------
  // Sum slices
  // --------------------------------------------------------------------------

  logic update;

  assign update = f3_fetch | f3_repair;

  assign vector[4*BANKS+1:4*BANKS] = '0;
  assign source[4*BANKS+1:4*BANKS] = '0;

  for (genvar m = 0; m < BANKS; m++) begin : slice
    logic [15:0] next_weight;

    if (m + 1 < BANKS) begin : inner
      assign next_weight = weight[m + 1][15:0];
    end
    else begin : last
      assign next_weight = '0;
    end

    bpu_sum_slice #(
      .HISTORY (HISTORY),
      .INDEX   (m)
    ) sum_slice (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .update       (update),
      .rd_repair    (rd_repair),
      .sel_hold     (sel_hold),
      .sel_one_add  (sel_one_add),
      .sel_one_sub  (sel_one_sub),
      .sel_two_add  (sel_two_add),
      .sel_two_sub  (sel_two_sub),
      .weight       (weight[m]),
      .next_weight  (next_weight),
      .checkpoint   (restored[4 * m +: 4]),
      .upper_source (source[4 * m + 4 +: 2]),
      .vector       (vector[4 * m +: 4]),
      .source       (source[4 * m +: 4])
    );
  end

endmodule
