module soft_combine (
  input  logic [3:0] stored,
  input  logic [3:0] fresh,
  output logic [3:0] sum
);

  logic signed [6:0] stored_level;
  logic signed [6:0] fresh_level;
  logic signed [7:0] total;

  soft_level u_stored (
    .code (stored),
    .level(stored_level)
  );

  soft_level u_fresh (
    .code (fresh),
    .level(fresh_level)
  );

  assign total = 8'(stored_level) + 8'(fresh_level);

  soft_code u_code (
    .fine(total),
    .code(sum)
  );

endmodule
