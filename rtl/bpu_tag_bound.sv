// ============================================================================
// bpu_tag_bound.sv : Tag compare against a registered bound
// ============================================================================

module bpu_tag_bound (
  input  logic [5:0] bound,
  input  logic [5:0] tag,
  output logic       at_or_above
);

  // Kept as nets so that synthesis cannot fold the select back into a
  // ripple compare on the late tag, as it did without them
  (* keep *) logic [7:0] upper_above;
  (* keep *) logic [7:0] upper_equal;
  (* keep *) logic [7:0] lower_at_or_above;

  for (genvar i = 0; i < 8; i++) begin : code
    assign upper_above[i]       = (3'(i) > bound[5:3]);
    assign upper_equal[i]       = (3'(i) == bound[5:3]);
    assign lower_at_or_above[i] = (3'(i) >= bound[2:0]);
  end

  assign at_or_above = upper_above[tag[5:3]]
                     | (upper_equal[tag[5:3]] & lower_at_or_above[tag[2:0]]);

endmodule
