module viterbi_acs #(
  parameter int METRIC_WIDTH = 10
) (
  input  logic [METRIC_WIDTH-1:0] metric_zero,
  input  logic [METRIC_WIDTH-1:0] metric_one,
  input  logic [6:0]              branch_zero,
  input  logic [6:0]              branch_one,
  input  logic [7:0]              branch_difference,
  output logic [METRIC_WIDTH-1:0] metric,
  output logic                    decision
);

  logic [METRIC_WIDTH-1:0] candidate_zero;
  logic [METRIC_WIDTH-1:0] candidate_one;
  logic [METRIC_WIDTH-1:0] difference;

  always_comb begin
    candidate_zero = metric_zero + METRIC_WIDTH'(branch_zero);
    candidate_one  = metric_one + METRIC_WIDTH'(branch_one);

    // the compare does not wait for the sums, and with wrapping metrics its sign decides
    difference = metric_zero - metric_one + {{(METRIC_WIDTH - 8){branch_difference[7]}}, branch_difference};
    decision   = !difference[METRIC_WIDTH-1];
    metric     = decision ? candidate_one : candidate_zero;
  end

endmodule
