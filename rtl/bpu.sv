// ============================================================================
// bpu.sv : Zambezi-BPU branch predictor top level
// ============================================================================

module bpu #(
  parameter int HISTORY = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        fetch_valid,
  output logic        fetch_ready,
  input  logic [47:0] fetch_addr,
  input  logic [1:0]  fetch_slot_mask,

  output logic        fetch_resp_valid,
  input  logic        fetch_resp_ready,
  output logic [1:0]  fetch_resp_taken,
  output logic [1:0]  fetch_resp_low_conf,
  output logic [5:0]  fetch_resp_tag,

  input  logic        redirect_valid,
  output logic        redirect_ready,
  input  logic [5:0]  redirect_tag,
  input  logic [1:0]  redirect_slot_mask,
  input  logic [1:0]  redirect_taken,

  input  logic        retire_valid,
  output logic        retire_ready,
  input  logic [5:0]  retire_tag,
  input  logic [1:0]  retire_slot_mask,
  input  logic [1:0]  retire_taken,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int BANKS     = (HISTORY + 1 + 3) / 4;
  localparam int POSITIONS = 4 * BANKS;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;
  logic ready_rst_n;

  bpu_reset_sync reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n),
    .ready_rst_n (ready_rst_n)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Fetch pipeline
  logic                   fetch_ready_q;
  logic                   rd_fetch;
  logic [6:0]             rd_fetch_row;
  logic                   f3_fetch;
  logic [1:0]             f3_fetch_mask;
  logic [5:0]             f3_fetch_tag;
  logic [6:0]             f3_fetch_row;
  logic [1:0]             f3_taken;
  logic [1:0]             f3_low_conf;
  logic                   clr_en;
  logic [6:0]             clr_row;
  logic                   clear_done;

  // Response port
  logic                   redirect_handshake;
  logic                   resp_valid_q;
  logic                   deliver;
  logic                   deliver_low_conf;
  logic                   deliver_q;

  // Tag table
  logic [5:0]             oldest_tag;
  logic [6:0]             delivered_count;
  logic                   redirect_delivered;
  logic [6:0]             rd_repair_row;
  logic [6:0]             oldest_row;
  logic [1:0]             oldest_taken;
  logic [1:0]             oldest_low_conf;

  // Redirect and repair
  logic                   flush;
  logic [5:0]             flush_tag;
  logic                   rd_repair;
  logic [5:0]             rd_repair_tag;
  logic                   f3_repair;
  logic [1:0]             f3_repair_mask;
  logic [1:0]             f3_repair_taken;

  // Retire and training
  logic                   retire_hit;
  logic [1:0]             request_valid;
  logic [1:0]             request_slot;
  logic [1:0][POSITIONS*7-1:0] request_row;
  logic [1:0][POSITIONS-1:0]   request_up;
  logic                   rd_train;
  logic [BANKS*7-1:0]     rd_train_row;
  logic [2:0]             rd_train_byte;
  logic [BANKS-1:0]       rd_train_up;
  logic [BANKS-1:0]       rd_train_wen;

  // Events and control
  logic                   ev_redirect;
  logic                   ev_redirect_drop;
  logic                   ev_train;
  logic [1:0]             ev_train_drop;
  logic                   cfg_predict_enable;
  logic                   cfg_train_enable;
  logic [11:0]            cfg_threshold;

  // Clock crossing
  logic                   cfg_req;
  logic [13:0]            cfg_data;
  logic                   cfg_ack;
  logic                   count_req;
  logic [191:0]           count_data;
  logic                   count_ack;
  logic                   core_ready_status;

  // ==========================================================================
  // Fetch
  // ==========================================================================

  bpu_fetch fetch (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .fetch_valid        (fetch_valid),
    .fetch_addr         (fetch_addr),
    .fetch_slot_mask    (fetch_slot_mask),
    .fetch_ready_q      (fetch_ready_q),
    .redirect_handshake (redirect_handshake),
    .redirect_tag       (redirect_tag),
    .deliver            (deliver),
    .retire_hit         (retire_hit),
    .flush              (flush),
    .flush_tag          (flush_tag),
    .oldest_tag         (oldest_tag),
    .redirect_delivered (redirect_delivered),
    .rd_fetch           (rd_fetch),
    .rd_fetch_row       (rd_fetch_row),
    .f3_fetch           (f3_fetch),
    .f3_fetch_mask      (f3_fetch_mask),
    .f3_fetch_tag       (f3_fetch_tag),
    .f3_fetch_row       (f3_fetch_row),
    .clr_en             (clr_en),
    .clr_row            (clr_row),
    .clear_done         (clear_done)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  bpu_datapath #(
    .HISTORY (HISTORY)
  ) datapath (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .rd_fetch           (rd_fetch),
    .rd_fetch_row       (rd_fetch_row),
    .rd_repair          (rd_repair),
    .rd_repair_row      (rd_repair_row),
    .rd_repair_tag      (rd_repair_tag),
    .rd_train           (rd_train),
    .rd_train_row       (rd_train_row),
    .rd_train_byte      (rd_train_byte),
    .rd_train_up        (rd_train_up),
    .rd_train_wen       (rd_train_wen),
    .clr_en             (clr_en),
    .clr_row            (clr_row),
    .f3_fetch           (f3_fetch),
    .f3_fetch_mask      (f3_fetch_mask),
    .f3_fetch_tag       (f3_fetch_tag),
    .f3_repair          (f3_repair),
    .f3_repair_mask     (f3_repair_mask),
    .f3_repair_taken    (f3_repair_taken),
    .cfg_predict_enable (cfg_predict_enable),
    .cfg_threshold      (cfg_threshold),
    .f3_taken           (f3_taken),
    .f3_low_conf        (f3_low_conf)
  );

  // ==========================================================================
  // Response
  // ==========================================================================

  bpu_response response (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .redirect_handshake (redirect_handshake),
    .redirect_delivered (redirect_delivered),
    .fetch_resp_ready   (fetch_resp_ready),
    .resp_valid_q       (resp_valid_q),
    .resp_taken         (fetch_resp_taken),
    .resp_low_conf      (fetch_resp_low_conf),
    .resp_tag           (fetch_resp_tag),
    .push               (f3_fetch),
    .push_taken         (f3_taken),
    .push_low_conf      (f3_low_conf),
    .push_tag           (f3_fetch_tag),
    .flush              (flush),
    .deliver            (deliver),
    .deliver_low_conf   (deliver_low_conf),
    .deliver_q          (deliver_q)
  );

  // ==========================================================================
  // Tag table
  // ==========================================================================

  bpu_tag_table tag_table (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .f3_valid         (f3_fetch),
    .f3_tag           (f3_fetch_tag),
    .f3_row           (f3_fetch_row),
    .f3_taken         (f3_taken),
    .f3_low_conf      (f3_low_conf),
    .deliver          (deliver),
    .deliver_q        (deliver_q),
    .retire_hit       (retire_hit),
    .flush            (flush),
    .flush_tag        (flush_tag),
    .oldest_tag       (oldest_tag),
    .delivered_count  (delivered_count),
    .redirect_tag     (redirect_tag),
    .redirect_hit     (redirect_delivered),
    .repair_tag       (rd_repair_tag),
    .repair_row       (rd_repair_row),
    .oldest_row       (oldest_row),
    .oldest_taken     (oldest_taken),
    .oldest_low_conf  (oldest_low_conf)
  );

  // ==========================================================================
  // Redirect
  // ==========================================================================

  bpu_repair repair (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .redirect_valid     (redirect_valid),
    .redirect_tag       (redirect_tag),
    .redirect_slot_mask (redirect_slot_mask),
    .redirect_taken     (redirect_taken),
    .oldest_tag         (oldest_tag),
    .delivered_count    (delivered_count),
    .flush              (flush),
    .flush_tag          (flush_tag),
    .rd_repair          (rd_repair),
    .rd_repair_tag      (rd_repair_tag),
    .f3_repair          (f3_repair),
    .f3_repair_mask     (f3_repair_mask),
    .f3_repair_taken    (f3_repair_taken),
    .ev_redirect        (ev_redirect),
    .ev_redirect_drop   (ev_redirect_drop)
  );

  // ==========================================================================
  // Retire and training
  // ==========================================================================

  bpu_retire #(
    .HISTORY (HISTORY)
  ) retire (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .retire_slot_mask (retire_slot_mask),
    .retire_taken     (retire_taken),
    .oldest_tag       (oldest_tag),
    .delivered_count  (delivered_count),
    .oldest_row       (oldest_row),
    .oldest_taken     (oldest_taken),
    .oldest_low_conf  (oldest_low_conf),
    .cfg_train_enable (cfg_train_enable),
    .retire_hit       (retire_hit),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_row      (request_row),
    .request_up       (request_up)
  );

  bpu_train #(
    .HISTORY (HISTORY)
  ) train (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_slot  (request_slot),
    .request_row   (request_row),
    .request_up    (request_up),
    .rd_fetch      (rd_fetch),
    .rd_repair     (rd_repair),
    .rd_train      (rd_train),
    .rd_train_row  (rd_train_row),
    .rd_train_byte (rd_train_byte),
    .rd_train_up   (rd_train_up),
    .rd_train_wen  (rd_train_wen),
    .ev_train      (ev_train),
    .ev_train_drop (ev_train_drop)
  );

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  bpu_counters counters (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .ready_rst_n        (ready_rst_n),
    .scan_en            (scan_en),
    .ev_prediction      (deliver),
    .ev_low_conf        (deliver_low_conf),
    .ev_redirect        (ev_redirect),
    .ev_redirect_drop   (ev_redirect_drop),
    .ev_train           (ev_train),
    .ev_train_drop      (ev_train_drop),
    .core_ready         (core_rst_n & clear_done),
    .cfg_predict_enable (cfg_predict_enable),
    .cfg_train_enable   (cfg_train_enable),
    .cfg_threshold      (cfg_threshold),
    .cfg_req            (cfg_req),
    .cfg_data           (cfg_data),
    .cfg_ack            (cfg_ack),
    .count_req          (count_req),
    .count_data         (count_data),
    .count_ack          (count_ack),
    .core_ready_status  (core_ready_status)
  );

  bpu_csr csr (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .cfg_req           (cfg_req),
    .cfg_data          (cfg_data),
    .cfg_ack           (cfg_ack),
    .count_req         (count_req),
    .count_data        (count_data),
    .count_ack         (count_ack),
    .core_ready_status (core_ready_status)
  );

  // ==========================================================================
  // Core port handshakes
  // ==========================================================================

  // Redirect and retire are taken whenever the core is out of reset, so their
  // ready outputs are the synchronizer's ready gate itself.
  assign fetch_ready        = fetch_ready_q & ready_rst_n;
  assign fetch_resp_valid   = resp_valid_q & ready_rst_n;
  assign redirect_ready     = ready_rst_n;
  assign retire_ready       = ready_rst_n;
  assign redirect_handshake = redirect_valid & redirect_ready;

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
