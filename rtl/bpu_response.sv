// ============================================================================
// bpu_response.sv : Response queue and fetch response port
// ============================================================================

module bpu_response (
  input  logic       clk,
  input  logic       core_rst_n,

  // Ports
  input  logic       redirect_handshake,
  input  logic       redirect_delivered,
  input  logic       fetch_resp_ready,
  output logic       resp_valid_q,
  output logic [1:0] resp_taken,
  output logic [1:0] resp_low_conf,
  output logic [5:0] resp_tag,

  // F3 block
  input  logic       push,
  input  logic [1:0] push_taken,
  input  logic [1:0] push_low_conf,
  input  logic [5:0] push_tag,
  input  logic       flush,

  // Delivery
  output logic       deliver,
  output logic       deliver_low_conf,
  output logic       deliver_q
);

  localparam int DEPTH = 7;

  // Entry record: taken, low confidence, tag
  logic [9:0] entry_q [DEPTH];
  logic [9:0] pushed;
  logic [2:0] count_q;
  logic [2:0] count_kept;
  logic [2:0] count_next;
  logic       busy_next;

  assign deliver = resp_valid_q & fetch_resp_ready;

  // ==========================================================================
  // Queue, head in entry 0
  // ==========================================================================

  // The new entry lands behind the last one kept. Both positions are decoded
  // from the registered count so the late ready input only selects.
  logic [DEPTH-1:0] load_new;

  assign count_kept = count_q - {2'd0, deliver};

  for (genvar i = 0; i < DEPTH; i++) begin : position
    assign load_new[i] = push & (deliver ? (count_q == 3'(i + 1)) : (count_q == 3'(i)));
  end

  assign pushed = {push_taken, push_low_conf, push_tag};

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic [9:0] behind;

    if (i < DEPTH - 1) begin : inner
      assign behind = entry_q[i+1];
    end
    else begin : last
      assign behind = '0;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        entry_q[i] <= '0;
      end
      else if (load_new[i]) begin
        entry_q[i] <= pushed;
      end
      else if (deliver) begin
        entry_q[i] <= behind;
      end
    end
  end

  // Every undelivered block is younger than an acted redirect
  always_comb begin
    if (flush) begin
      count_next = '0;
    end
    else begin
      count_next = count_kept + {2'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_q <= '0;
    end
    else begin
      count_q <= count_next;
    end
  end

  // ==========================================================================
  // Redirect pause
  // ==========================================================================

  // The port pauses for the cycle after a redirect handshake on a tag that
  // was delivered before that cycle, the only redirects that the check can
  // act on.
  logic pause;

  assign pause = redirect_handshake & redirect_delivered;

  // ==========================================================================
  // Port valid
  // ==========================================================================

  assign busy_next = (count_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resp_valid_q <= 1'b0;
    end
    else begin
      resp_valid_q <= busy_next & ~pause;
    end
  end

  assign resp_taken    = entry_q[0][9:8];
  assign resp_low_conf = entry_q[0][7:6];
  assign resp_tag      = entry_q[0][5:0];

  // ==========================================================================
  // Delivery record
  // ==========================================================================

  assign deliver_low_conf = deliver & (|resp_low_conf);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      deliver_q <= 1'b0;
    end
    else begin
      deliver_q <= deliver;
    end
  end

endmodule
