// ============================================================================
// bpu_tag_table.sv : Per-tag block record and in-flight window
// ============================================================================

module bpu_tag_table (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  // F3 block
  input  logic       f3_valid,
  input  logic [5:0] f3_tag,
  input  logic [6:0] f3_row,
  input  logic [1:0] f3_taken,
  input  logic [1:0] f3_low_conf,

  // Window events
  input  logic       deliver,
  input  logic       deliver_q,
  input  logic       retire_hit,
  input  logic       flush,
  input  logic [5:0] flush_tag,
  output logic [5:0] oldest_tag,
  output logic [6:0] delivered_count,

  // Redirect port lookup
  input  logic [5:0] redirect_tag,
  output logic       redirect_hit,

  // Repair lookup
  input  logic [5:0] repair_tag,
  output logic [6:0] repair_row,

  // Retire lookup
  output logic [6:0] oldest_row,
  output logic [1:0] oldest_taken,
  output logic [1:0] oldest_low_conf
);

  localparam int ENTRIES = 64;
  localparam int GROUPS  = 8;
  localparam int GROUP_SIZE = ENTRIES / GROUPS;

  // ==========================================================================
  // Write register
  // ==========================================================================

  // An entry is first read two cycles after its response is delivered, so
  // the write can wait one cycle behind F3.
  logic       write_valid_q;
  logic [5:0] write_tag_q;
  logic [6:0] write_row_q;
  logic [1:0] write_taken_q;
  logic [1:0] write_low_conf_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_valid_q <= 1'b0;
    end
    else begin
      write_valid_q <= f3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f3_valid) begin
      write_tag_q      <= f3_tag;
      write_row_q      <= f3_row;
      write_taken_q    <= f3_taken;
      write_low_conf_q <= f3_low_conf;
    end
  end

  // ==========================================================================
  // Entries, clock gated per group of eight
  // ==========================================================================

  logic [6:0] row      [ENTRIES];
  logic [1:0] taken    [ENTRIES];
  logic [1:0] low_conf [ENTRIES];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic group_enable;
    logic group_clk;

    assign group_enable = (write_valid_q & (write_tag_q[5:3] == 3'(g))) | ~core_rst_n;

    bpu_clock_gate gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar e = 0; e < GROUP_SIZE; e++) begin : entry
      logic [6:0] row_q;
      logic [1:0] taken_q;
      logic [1:0] low_conf_q;

      always_ff @(posedge group_clk) begin
        if (write_valid_q && write_tag_q[2:0] == 3'(e)) begin
          row_q      <= write_row_q;
          taken_q    <= write_taken_q;
          low_conf_q <= write_low_conf_q;
        end
      end

      assign row[GROUP_SIZE*g+e]      = row_q;
      assign taken[GROUP_SIZE*g+e]    = taken_q;
      assign low_conf[GROUP_SIZE*g+e] = low_conf_q;
    end
  end

  // ==========================================================================
  // In-flight window
  // ==========================================================================

  // Tags are allocated in order and retired in order, and responses are
  // delivered in order, so the blocks in flight are a run of tags from the
  // oldest, and the delivered ones are its first delivered_count tags.
  // delivered_count counts deliveries made before the previous cycle, which
  // is what the redirect and retire checks compare against. latest_q
  // also counts the previous cycle's delivery, for the redirect lookup.
  logic [5:0] oldest_q;
  logic [6:0] delivered_q;
  logic [6:0] latest_q;
  logic [5:0] flush_distance;
  logic [6:0] flush_kept;

  assign flush_distance = flush_tag - oldest_q;
  assign flush_kept     = {1'b0, flush_distance} + 7'd1 - {6'd0, retire_hit};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      oldest_q <= '0;
    end
    else if (retire_hit) begin
      oldest_q <= oldest_q + 6'd1;
    end
  end

  // A delivery recorded during an acted check belongs to a flushed block
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      delivered_q <= '0;
    end
    else if (flush) begin
      delivered_q <= flush_kept;
    end
    else begin
      delivered_q <= delivered_q + {6'd0, deliver_q} - {6'd0, retire_hit};
    end
  end

  // An acted check pauses the port in its own cycle, so no delivery is lost
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      latest_q <= '0;
    end
    else if (flush) begin
      latest_q <= flush_kept;
    end
    else begin
      latest_q <= latest_q + {6'd0, deliver} - {6'd0, retire_hit};
    end
  end

  assign oldest_tag       = oldest_q;
  assign delivered_count  = delivered_q;

  // ==========================================================================
  // Redirect port lookup
  // ==========================================================================

  // True when redirect_tag names a block in flight whose response was
  // delivered before this cycle, that is, lies in the ring interval from the
  // oldest tag up to oldest + latest_q. redirect_tag arrives at 610 ps,
  // so both bounds are decoded from registers into thermometer codes early in
  // the cycle, and the port only selects from them through 8:1 muxes. A
  // subtract-and-compare on the port mapped to a ripple chain 50 ps too long.
  logic [6:0] window_end;
  logic       window_wraps;
  logic       at_or_after_oldest;
  logic       at_or_after_end;
  logic       before_end;

  assign window_end   = {1'b0, oldest_q} + latest_q;
  assign window_wraps = window_end[6];

  bpu_tag_bound oldest_bound (
    .bound       (oldest_q),
    .tag         (redirect_tag),
    .at_or_above (at_or_after_oldest)
  );

  bpu_tag_bound end_bound (
    .bound       (window_end[5:0]),
    .tag         (redirect_tag),
    .at_or_above (at_or_after_end)
  );

  assign before_end = ~at_or_after_end;

  assign redirect_hit = window_wraps ? (at_or_after_oldest | before_end)
                                     : (at_or_after_oldest & before_end);

  // ==========================================================================
  // Lookups
  // ==========================================================================

  assign repair_row      = row[repair_tag];
  assign oldest_row      = row[oldest_q];
  assign oldest_taken    = taken[oldest_q];
  assign oldest_low_conf = low_conf[oldest_q];

endmodule
