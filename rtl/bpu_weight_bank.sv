// ============================================================================
// bpu_weight_bank.sv
// Weight macro with read select and training write
// ============================================================================

module bpu_weight_bank (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        rd_fetch,
  input  logic [6:0]  rd_fetch_row,
  input  logic        rd_repair,
  input  logic [6:0]  rd_repair_row,
  input  logic        rd_train,
  input  logic [6:0]  rd_train_row,
  input  logic [2:0]  rd_train_byte,
  input  logic        rd_train_up,
  input  logic        rd_train_wen,

  input  logic        clr_en,
  input  logic [6:0]  clr_row,

  output logic [63:0] weight
);

  // --------------------------------------------------------------------------
  // Read slot grant
  // --------------------------------------------------------------------------

  logic       grant_repair;
  logic       grant_fetch;
  logic       grant_train;
  logic       read_enable;
  logic [6:0] read_row;

  // Repair first, then fetch, then training
  assign grant_repair = rd_repair;
  assign grant_fetch  = rd_fetch & ~rd_repair;
  assign grant_train  = rd_train & ~rd_repair & ~rd_fetch;

  assign read_enable = grant_repair | grant_fetch | grant_train;
  assign read_row    = ({7{grant_repair}} & rd_repair_row)
                     | ({7{grant_fetch}}  & rd_fetch_row)
                     | ({7{grant_train}}  & rd_train_row);

  // --------------------------------------------------------------------------
  // Training write pipeline
  // --------------------------------------------------------------------------

  logic       write_stage1;
  logic       write_stage2;
  logic [6:0] row_stage1;
  logic [6:0] row_stage2;
  logic [2:0] byte_stage1;
  logic [2:0] byte_stage2;
  logic       up_stage1;
  logic       up_stage2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_stage1 <= 1'b0;
      write_stage2 <= 1'b0;
    end
    else begin
      write_stage1 <= grant_train & rd_train_wen;
      write_stage2 <= write_stage1;
    end
  end

  always_ff @(posedge clk) begin
    row_stage1  <= rd_train_row;
    row_stage2  <= row_stage1;
    byte_stage1 <= rd_train_byte;
    byte_stage2 <= byte_stage1;
    up_stage1   <= rd_train_up;
    up_stage2   <= up_stage1;
  end

  // --------------------------------------------------------------------------
  // Saturating step
  // --------------------------------------------------------------------------

  logic signed [7:0] old_weight;
  logic signed [7:0] new_weight;
  logic              at_limit;

  assign old_weight = weight[8 * byte_stage2 +: 8];
  assign at_limit   = up_stage2 ? (old_weight == 8'sd127) : (old_weight == -8'sd128);
  assign new_weight = at_limit ? old_weight : (up_stage2 ? old_weight + 8'sd1 : old_weight - 8'sd1);

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  logic        write_enable;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // The clear writes whole zero rows and overrides any training write
  assign write_enable = clr_en | write_stage2;
  assign write_row    = clr_en ? clr_row : row_stage2;
  assign write_data   = clr_en ? 64'd0 : {8{new_weight}};
  assign write_mask   = clr_en ? {64{1'b1}} : (64'hFF << (8 * byte_stage2));

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic [63:0] read_data;

  bpu_weight_ram ram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // --------------------------------------------------------------------------
  // F2 data register
  // --------------------------------------------------------------------------

  logic read_done;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end
    else begin
      read_done <= read_enable;
    end
  end

  bpu_clock_gate data_gate (
    .clk         (clk),
    .enable      (read_done | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    weight <= read_data;
  end

endmodule
