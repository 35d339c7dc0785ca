module viterbi_acs (
  input  logic [7:0] metric_zero,
  input  logic [7:0] metric_one,
  input  logic [3:0] branch_zero,
  input  logic [3:0] branch_one,
  input  logic [4:0] branch_difference,
  output logic [7:0] metric,
  output logic       decision
);

  logic [7:0] candidate_zero;
  logic [7:0] candidate_one;
  logic [7:0] difference;

  always_comb begin
    candidate_zero = metric_zero + {4'd0, branch_zero};
    candidate_one  = metric_one + {4'd0, branch_one};

    // the compare does not wait for the sums, and with wrapping metrics its sign decides
    difference = metric_zero - metric_one + {{3{branch_difference[4]}}, branch_difference};
    decision   = !difference[7];
    metric     = decision ? candidate_one : candidate_zero;
  end

endmodule
