// Peterson solution of the key equation for two errors on one shared multiply-add.
module rs_key_equation
  import rs_pkg::*;
(
  input  logic             clk_core,
  input  logic [3:0][9:0]  syndrome,
  input  logic [7:1]       step,        // one-hot schedule, step 1 in the cycle after the syndrome is complete
  output gf_t              sigma0,      // locator and evaluator, valid in the cycle after step 7
  output gf_t              sigma1,
  output gf_t              sigma2,
  output gf_t              omega0,
  output gf_t              omega1,
  output logic [1:0]       degree,      // 0 no error or failure, 1 or 2 errors expected
  output logic             fail         // syndromes of more than two errors
);

  gf_t operand_a;
  gf_t operand_b;
  gf_t addend;
  gf_t result;
  gf_t determinant;   // S1^2 + S0 S2
  gf_t locator1;      // S1 S2 + S0 S3
  gf_t locator2;      // S2^2 + S1 S3
  gf_t evaluator0;    // S0 determinant
  gf_t evaluator1;    // S1 determinant + S0 locator1
  logic two_errors;
  logic one_error;
  logic determinant_zero;
  logic syndrome0_zero;
  logic syndrome23_zero;
  logic locator1_zero;

  // MULTIPLY-ADD SCHEDULE
  assign operand_a = (step[1] || step[3] || step[5] || step[7]) ? syndrome[0] : syndrome[1];

  assign operand_b = (step[1] || step[2]) ? syndrome[2]
                   : (step[3] || step[4]) ? syndrome[3]
                   : (step[5] || step[6]) ? determinant
                   : locator1;

  assign addend = step[1] ? gf_linear(syndrome[1], SQUARE)
                : step[3] ? locator1
                : step[4] ? gf_linear(syndrome[2], SQUARE)
                : step[7] ? evaluator1
                : 10'h000;

  assign result = gf_mul(operand_a, operand_b) ^ addend;

  always_ff @(posedge clk_core) begin
    if (step[1])
      determinant <= result;
    if (step[2] || step[3])
      locator1 <= result;
    if (step[4])
      locator2 <= result;
    if (step[5])
      evaluator0 <= result;
    if (step[6] || step[7])
      evaluator1 <= result;
  end

  // DEGREE DECISION
  // A zero determinant leaves one error at S1/S0, which needs S0 S3 = S1 S2, or no error at all.
  assign determinant_zero = determinant == 10'h000;
  assign syndrome0_zero = syndrome[0] == 10'h000;
  assign syndrome23_zero = syndrome[2] == 10'h000 && syndrome[3] == 10'h000;
  assign locator1_zero = locator1 == 10'h000;

  assign two_errors = !determinant_zero;
  assign one_error = determinant_zero && !syndrome0_zero;
  assign fail = determinant_zero && (syndrome0_zero ? !syndrome23_zero : !locator1_zero);
  assign degree = {two_errors, one_error};

  assign sigma0 = two_errors ? determinant : syndrome[0];
  assign sigma1 = two_errors ? locator1 : syndrome[1];
  assign sigma2 = two_errors ? locator2 : 10'h000;
  assign omega0 = two_errors ? evaluator0 : gf_linear(syndrome[0], SQUARE);
  assign omega1 = two_errors ? evaluator1 : 10'h000;

endmodule
