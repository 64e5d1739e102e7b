// ============================================================================
// bpu_csr.sv
// AHB-Lite control and status registers
// ============================================================================

module bpu_csr (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // control mailbox to clk
  output logic         cfg_req,
  output logic [13:0]  cfg_data,
  input  logic         cfg_ack,

  // counter mailbox from clk
  input  logic         count_req,
  input  logic [191:0] count_data,
  output logic         count_ack,

  // status from clk
  input  logic         core_ready_status
);

  // Word offsets
  localparam logic [9:0] CTRL_WORD                = 10'h000;
  localparam logic [9:0] THRESHOLD_WORD           = 10'h001;
  localparam logic [9:0] STATUS_WORD              = 10'h002;
  localparam logic [9:0] PRED_COUNT_WORD          = 10'h004;
  localparam logic [9:0] LOWCONF_COUNT_WORD       = 10'h005;
  localparam logic [9:0] REDIRECT_COUNT_WORD      = 10'h006;
  localparam logic [9:0] REDIRECT_DROP_COUNT_WORD = 10'h007;
  localparam logic [9:0] TRAIN_COUNT_WORD         = 10'h008;
  localparam logic [9:0] TRAIN_DROP_COUNT_WORD    = 10'h009;

  localparam logic [1:0]  CTRL_DEFAULT      = 2'b11;
  localparam logic [11:0] THRESHOLD_DEFAULT = 12'h060;

  // Settling time of the counter mailbox after a fabric reset. It covers the
  // return path to clk and back with margin.
  localparam int SETTLE_CYCLES = 4;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       take;
  logic [9:0] word;
  logic [3:0] byte_lanes;
  logic [3:0] halfword_lanes;
  logic [3:0] lanes;

  assign take           = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word           = ahb_haddr[11:2];
  assign byte_lanes     = 4'b0001 << ahb_haddr[1:0];
  assign halfword_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;

  // Byte lanes, with a size above a word taken as a word
  always_comb begin
    case (ahb_hsize)
      3'd0:    lanes = byte_lanes;
      3'd1:    lanes = halfword_lanes;
      default: lanes = 4'b1111;
    endcase
  end

  logic write;
  logic ctrl_write_q;
  logic threshold_low_write_q;
  logic threshold_high_write_q;

  assign write = take & ahb_hwrite;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write_q           <= 1'b0;
      threshold_low_write_q  <= 1'b0;
      threshold_high_write_q <= 1'b0;
    end else begin
      ctrl_write_q           <= write & (word == CTRL_WORD) & lanes[0];
      threshold_low_write_q  <= write & (word == THRESHOLD_WORD) & lanes[0];
      threshold_high_write_q <= write & (word == THRESHOLD_WORD) & lanes[1];
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [1:0]  ctrl_q;
  logic [11:0] threshold_q;
  logic [1:0]  ctrl_next;
  logic [11:0] threshold_next;

  // Data phase merge
  assign ctrl_next            = ctrl_write_q ? ahb_hwdata[1:0] : ctrl_q;
  assign threshold_next[7:0]  = threshold_low_write_q ? ahb_hwdata[7:0] : threshold_q[7:0];
  assign threshold_next[11:8] = threshold_high_write_q ? ahb_hwdata[11:8] : threshold_q[11:8];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q      <= CTRL_DEFAULT;
      threshold_q <= THRESHOLD_DEFAULT;
    end else begin
      ctrl_q      <= ctrl_next;
      threshold_q <= threshold_next;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic core_ready_sync;

  bpu_sync #(
    .WIDTH (1)
  ) core_ready_sync_reg (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready_status),
    .q     (core_ready_sync)
  );

  // ==========================================================================
  // Control mailbox sender
  // ==========================================================================

  // The sending side of a mailbox ignores the fabric reset. A reset here must
  // not move the request or the data while clk may be loading them, and the
  // register defaults still reach the core while hresetn is held low.
  logic        cfg_ack_sync;
  logic        cfg_req_q;
  logic        cfg_send;
  logic        cfg_data_clk;
  logic [13:0] cfg_data_q;

  bpu_sync #(
    .WIDTH (1)
  ) cfg_ack_sync_reg (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign cfg_send = (cfg_req_q == cfg_ack_sync);

  // Equal to toggling when the acknowledge matches, and it also settles out
  // of an unknown power-up state once the core has been reset.
  always_ff @(posedge hclk) begin
    cfg_req_q <= ~cfg_ack_sync;
  end

  bpu_clock_gate cfg_data_gate (
    .clk         (hclk),
    .enable      (cfg_send),
    .test_enable (scan_en),
    .gated_clk   (cfg_data_clk)
  );

  always_ff @(posedge cfg_data_clk) begin
    cfg_data_q <= {threshold_q, ctrl_q};
  end

  assign cfg_req  = cfg_req_q;
  assign cfg_data = cfg_data_q;

  // ==========================================================================
  // Counter mailbox receiver
  // ==========================================================================

  logic         count_req_sync;
  logic [2:0]   count_settle_q;
  logic         count_adopt;
  logic         count_live;
  logic         count_ack_q;
  logic         count_load;
  logic         count_copy_clk;
  logic [191:0] count_copy_q;

  bpu_sync #(
    .WIDTH (1)
  ) count_req_sync_reg (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (count_req),
    .q     (count_req_sync)
  );

  // Settling after reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_settle_q <= 3'd0;
    end else if (!count_live) begin
      count_settle_q <= count_settle_q + 3'd1;
    end
  end

  assign count_adopt = (count_settle_q == 3'(SETTLE_CYCLES - 1));
  assign count_live  = (count_settle_q == 3'(SETTLE_CYCLES));

  // The acknowledge is held through reset and settling, so that every
  // request change still in flight is absorbed and one transfer is left.
  // That transfer is acknowledged without a load, because after power-up the
  // sender may not have loaded its data register yet.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_ack_q <= 1'b0;
    end else if (count_adopt || count_live) begin
      count_ack_q <= count_req_sync;
    end
  end

  assign count_load = count_live & (count_req_sync != count_ack_q);
  assign count_ack  = count_ack_q;

  // Fabric copy of the counters
  bpu_clock_gate count_copy_gate (
    .clk         (hclk),
    .enable      (count_load | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (count_copy_clk)
  );

  always_ff @(posedge count_copy_clk) begin
    if (!hresetn) begin
      count_copy_q <= 192'd0;
    end else begin
      count_copy_q <= count_data;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] pred_count;
  logic [31:0] lowconf_count;
  logic [31:0] redirect_count;
  logic [31:0] redirect_drop_count;
  logic [31:0] train_count;
  logic [31:0] train_drop_count;

  assign pred_count          = count_copy_q[31:0];
  assign lowconf_count       = count_copy_q[63:32];
  assign redirect_count      = count_copy_q[95:64];
  assign redirect_drop_count = count_copy_q[127:96];
  assign train_count         = count_copy_q[159:128];
  assign train_drop_count    = count_copy_q[191:160];

  // Reads take the merged control values, so a read right after a write to
  // the same register returns the new value.
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  always_comb begin
    case (word)
      CTRL_WORD:                read_value = {30'd0, ctrl_next};
      THRESHOLD_WORD:           read_value = {20'd0, threshold_next};
      STATUS_WORD:              read_value = {31'd0, core_ready_sync};
      PRED_COUNT_WORD:          read_value = pred_count;
      LOWCONF_COUNT_WORD:       read_value = lowconf_count;
      REDIRECT_COUNT_WORD:      read_value = redirect_count;
      REDIRECT_DROP_COUNT_WORD: read_value = redirect_drop_count;
      TRAIN_COUNT_WORD:         read_value = train_count;
      TRAIN_DROP_COUNT_WORD:    read_value = train_drop_count;
      default:                  read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_q <= 32'd0;
    end else if (take && !ahb_hwrite) begin
      hrdata_q <= read_value;
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

endmodule
