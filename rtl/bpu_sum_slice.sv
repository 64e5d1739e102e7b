// ============================================================================
// bpu_sum_slice.sv
// Sum vector elements beside one weight bank
// ============================================================================

module bpu_sum_slice #(
  parameter int HISTORY = 35,
  parameter int INDEX   = 0
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  input  logic                  update,
  input  logic                  rd_repair,
  input  logic                  sel_hold,
  input  logic                  sel_one_add,
  input  logic                  sel_one_sub,
  input  logic                  sel_two_add,
  input  logic                  sel_two_sub,

  input  logic [63:0]           weight,
  input  logic [15:0]           next_weight,
  input  logic [3:0][1:0][11:0] checkpoint,
  input  logic [1:0][1:0][11:0] upper_source,

  output logic [3:0][1:0][11:0] vector,
  output logic [3:0][1:0][11:0] source
);

  localparam int BASE = 4 * INDEX;

  function automatic logic [11:0] saturate(input logic [12:0] value);
    if (value[12] != value[11]) begin
      return value[12] ? 12'h800 : 12'h7FF;
    end
    return value[11:0];
  endfunction

  // --------------------------------------------------------------------------
  // Vector clock gate
  // --------------------------------------------------------------------------

  logic vector_clk;

  bpu_clock_gate vector_gate (
    .clk         (clk),
    .enable      (update | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // --------------------------------------------------------------------------
  // Restore select
  // --------------------------------------------------------------------------

  // The restore mux is driven from this local copy of the repair pipeline, to
  // keep a strip-long 840-load net out of the candidate paths. The read slot
  // of a repair leaves no fetch to reach F3 two cycles later, so the copy is
  // high exactly in the repair F3 cycle. The keep attribute stops synthesis
  // from merging the copies of all slices back into one.
  logic repair_f2;
  logic restore;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      repair_f2 <= 1'b0;
      restore   <= 1'b0;
    end
    else begin
      repair_f2 <= rd_repair;
      restore   <= repair_f2;
    end
  end

  // --------------------------------------------------------------------------
  // Operand windows
  // --------------------------------------------------------------------------

  // Distances past HISTORY are tied to zero here, whatever the macro holds
  logic [5:0][1:0][11:0] window_source;
  logic [4:0][1:0][7:0]  window_weight;

  for (genvar q = 0; q < 5; q++) begin : weight_distance
    for (genvar t = 0; t < 2; t++) begin : weight_slot
      if (BASE + q > HISTORY) begin : beyond
        assign window_weight[q][t] = '0;
      end
      else if (q == 4) begin : next_bank
        assign window_weight[q][t] = next_weight[8 * t +: 8];
      end
      else begin : own_bank
        assign window_weight[q][t] = weight[8 * (2 * q + t) +: 8];
      end
    end
  end

  assign window_source[3:0] = source;
  assign window_source[5:4] = upper_source;

  // --------------------------------------------------------------------------
  // Elements
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : element
    for (genvar t = 0; t < 2; t++) begin : slot
      if (BASE + i >= 1 && BASE + i <= HISTORY) begin : used
        logic signed [11:0] shift_one;
        logic signed [11:0] shift_two;
        logic signed [7:0]  weight_this;
        logic signed [7:0]  weight_next;
        logic [12:0]        far_term;
        logic [12:0]        this_term;
        logic [12:0]        next_term;
        logic [12:0]        partial_add;
        logic [12:0]        carry_add;
        logic [12:0]        partial_sub;
        logic [12:0]        carry_sub;
        logic signed [12:0] one_add;
        logic signed [12:0] one_sub;
        logic signed [12:0] two_add;
        logic signed [12:0] two_sub;
        logic [11:0]        next_value;
        logic [11:0]        value_q;

        // Restore mux
        assign source[i][t] = restore ? checkpoint[i][t] : vector[i][t];

        // Candidates, formed while the directions settle
        assign shift_one       = window_source[i + 1][t];
        assign shift_two       = window_source[i + 2][t];
        assign weight_this     = window_weight[i][t];
        assign weight_next     = window_weight[i + 1][t];
        assign one_add         = shift_one + weight_this;
        assign one_sub         = shift_one - weight_this;

        // Weight pair terms in carry-save form, so the F2 weights pass one
        // carry chain on the way to a candidate, not two. The +1 and +2 of
        // the inverted weights go into the free carry bit and the final add.
        assign far_term    = 13'(shift_two);
        assign this_term   = 13'(weight_this);
        assign next_term   = ~13'(weight_next);
        assign partial_add = far_term ^ this_term ^ next_term;
        assign carry_add   = (far_term & this_term) | (far_term & next_term) | (this_term & next_term);
        assign partial_sub = far_term ^ ~this_term ^ next_term;
        assign carry_sub   = (far_term & ~this_term) | (far_term & next_term) | (~this_term & next_term);
        assign two_add     = partial_add + {carry_add[11:0], 1'b1};
        assign two_sub     = partial_sub - ~{carry_sub[11:0], 1'b1};

        // Late select
        assign next_value = ({12{sel_hold}}    & source[i][t])
                          | ({12{sel_one_add}} & saturate(one_add))
                          | ({12{sel_one_sub}} & saturate(one_sub))
                          | ({12{sel_two_add}} & saturate(two_add))
                          | ({12{sel_two_sub}} & saturate(two_sub));

        always_ff @(posedge vector_clk) begin
          value_q <= next_value;
        end

        assign vector[i][t] = value_q;
      end
      else begin : unused
        assign vector[i][t] = '0;
        assign source[i][t] = '0;
      end
    end
  end

endmodule
