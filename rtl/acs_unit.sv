// Add-compare-select unit

module acs_unit #(
  parameter bit NEGATE = 1'b0
) (
  input  logic [19:0] upper_metric,
  input  logic [19:0] upper_branch,
  input  logic        upper_valid,
  input  logic [19:0] lower_metric,
  input  logic [19:0] lower_branch,
  input  logic        lower_valid,
  input  logic        force_upper,
  output logic [19:0] upper_candidate,
  output logic [19:0] survivor,
  output logic        survivor_valid,
  output logic        take_upper
);

  logic [19:0] lower_candidate;
  logic        upper_behind;

  // add both candidates
  if (NEGATE) begin : g_subtract
    assign upper_candidate = upper_metric - upper_branch;
    assign lower_candidate = lower_metric - lower_branch;
  end else begin : g_add
    assign upper_candidate = upper_metric + upper_branch;
    assign lower_candidate = lower_metric + lower_branch;
  end

  // compare by the sign of the wrapped difference
  assign upper_behind = $signed(upper_candidate - lower_candidate) < 0;
  assign take_upper = force_upper | (upper_valid & (~lower_valid | ~upper_behind));

  // select
  assign survivor = take_upper ? upper_candidate : lower_candidate;
  assign survivor_valid = take_upper ? upper_valid : lower_valid;

endmodule
