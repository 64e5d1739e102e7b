// ============================================================================
// bpu_direction.sv
// Bias adds, directions and vector update selects
// ============================================================================

module bpu_direction (
  input  logic               core_rst_n,

  input  logic signed [11:0] vector0_first,
  input  logic signed [11:0] vector1_first,
  input  logic signed [11:0] vector1_second,
  input  logic signed [7:0]  bias0,
  input  logic signed [7:0]  bias1,
  input  logic signed [7:0]  weight1_first,

  input  logic [1:0]         f3_fetch_mask,
  input  logic               f3_repair,
  input  logic [1:0]         f3_repair_mask,
  input  logic [1:0]         f3_repair_taken,
  input  logic               cfg_predict_enable,
  input  logic [11:0]        cfg_threshold,

  output logic [1:0]         f3_taken,
  output logic [1:0]         f3_low_conf,

  output logic               sel_hold,
  output logic               sel_one_add,
  output logic               sel_one_sub,
  output logic               sel_two_add,
  output logic               sel_two_sub
);

  // --------------------------------------------------------------------------
  // Bias adds
  // --------------------------------------------------------------------------

  logic signed [13:0] sum0;
  logic signed [13:0] sum1_single;
  logic signed [13:0] sum1_pair;
  logic [13:0]        pair_vector;
  logic [13:0]        pair_bias;
  logic [13:0]        pair_weight;
  logic [13:0]        pair_partial;
  logic [13:0]        pair_carry;

  assign sum0        = vector0_first + bias0;
  assign sum1_single = vector1_first + bias1;

  // The slot 1 sum behind a not-taken slot 0 has three terms. A carry-save
  // stage keeps it one carry chain deep, level with the other two sums.
  assign pair_vector  = 14'(vector1_second);
  assign pair_bias    = 14'(bias1);
  assign pair_weight  = ~14'(weight1_first);
  assign pair_partial = pair_vector ^ pair_bias ^ pair_weight;
  assign pair_carry   = (pair_vector & pair_bias) | (pair_vector & pair_weight) | (pair_bias & pair_weight);
  assign sum1_pair    = pair_partial + {pair_carry[12:0], 1'b1};

  // --------------------------------------------------------------------------
  // Signs and low confidence
  // --------------------------------------------------------------------------

  logic signed [13:0] threshold_upper;
  logic signed [13:0] threshold_lower;
  logic               positive0;
  logic               positive1;
  logic               near0;
  logic               near1_single;
  logic               near1_pair;
  logic               near1;

  assign threshold_upper = $signed({2'b00, cfg_threshold});
  assign threshold_lower = -threshold_upper;

  assign positive0 = ~sum0[13];
  assign positive1 = f3_fetch_mask[0] ? ~sum1_pair[13] : ~sum1_single[13];

  assign near0        = (sum0 <= threshold_upper) & (sum0 >= threshold_lower);
  assign near1_single = (sum1_single <= threshold_upper) & (sum1_single >= threshold_lower);
  assign near1_pair   = (sum1_pair <= threshold_upper) & (sum1_pair >= threshold_lower);
  assign near1        = f3_fetch_mask[0] ? near1_pair : near1_single;

  // --------------------------------------------------------------------------
  // Reported directions
  // --------------------------------------------------------------------------

  logic taken0;
  logic on_path1;

  assign taken0   = f3_fetch_mask[0] & cfg_predict_enable & positive0;
  assign on_path1 = f3_fetch_mask[1] & ~taken0;

  assign f3_taken[0]    = taken0;
  assign f3_taken[1]    = on_path1 & cfg_predict_enable & positive1;
  assign f3_low_conf[0] = f3_fetch_mask[0] & cfg_predict_enable & near0;
  assign f3_low_conf[1] = on_path1 & cfg_predict_enable & near1;

  // --------------------------------------------------------------------------
  // Update selects
  // --------------------------------------------------------------------------

  logic [1:0] mask;
  logic       direction0;
  logic       direction1;
  logic       only_slot0;
  logic       only_slot1;
  logic       both_slots;

  // A repair takes the corrected mask and directions in place of the signs
  assign mask       = f3_repair ? f3_repair_mask : f3_fetch_mask;
  assign direction0 = f3_repair ? f3_repair_taken[0] : (cfg_predict_enable & positive0);
  assign direction1 = f3_repair ? f3_repair_taken[1] : (cfg_predict_enable & positive1);

  assign only_slot0 = mask[0] & ~mask[1];
  assign only_slot1 = ~mask[0] & mask[1];
  assign both_slots = mask[0] & mask[1];

  // Reset drops every select, so the vector registers load zero without a
  // reset gate in the loop. The slice clock gates hold the vectors in cycles
  // with nothing in F3, so the selects need not decode f3_fetch.
  assign sel_hold    = core_rst_n & ~mask[0] & ~mask[1];
  assign sel_one_add = core_rst_n & ((mask[0] & direction0) | (only_slot1 & direction1));
  assign sel_one_sub = core_rst_n & ((only_slot0 & ~direction0) | (only_slot1 & ~direction1));
  assign sel_two_add = core_rst_n & both_slots & ~direction0 & direction1;
  assign sel_two_sub = core_rst_n & both_slots & ~direction0 & ~direction1;

endmodule
