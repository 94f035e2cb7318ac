// Inverse of the locator's first coefficient and the Forney error values, on one multiplier.
module rs_forney
  import rs_pkg::*;
(
  input  logic        clk_core,
  input  gf_t         sigma1,          // held from the search start
  input  logic [3:0]  invert,          // one-hot inverse steps in four cycles in a row
  input  logic        value1,          // first error value, the cycle after the search results
  input  logic        value2,          // second error value, the next cycle
  input  logic [1:0]  found_count,
  input  logic [1:0]  found_degree,
  input  logic        found_fail,
  input  gf_t         numerator1,
  input  gf_t         numerator2,
  output gf_t         error1,          // from the cycle after value1
  output gf_t         error2,          // from the cycle after value2
  output logic        correctable      // from the cycle after value1
);

  gf_t operand_a;
  gf_t operand_b;
  gf_t product;
  gf_t power;          // sigma1^3, ^15, ^255, then the inverse sigma1^1022
  gf_t sigma1_square;

  // MULTIPLIER SCHEDULE
  // The inverse of a = sigma1 is a^1022, built as a^3, a^15 = (a^3)^4 a^3, a^255 = (a^15)^16 a^15 and (a^255)^4 a^2.
  assign sigma1_square = gf_linear(sigma1, SQUARE);

  assign operand_a = invert[0] ? sigma1_square
                   : invert[2] ? gf_linear(power, SIXTEENTH_POWER)
                   : (invert[1] || invert[3]) ? gf_linear(power, FOURTH_POWER)
                   : value1 ? numerator1
                   : numerator2;

  assign operand_b = invert[0] ? sigma1
                   : invert[3] ? sigma1_square
                   : power;

  assign product = gf_mul(operand_a, operand_b);

  always_ff @(posedge clk_core) begin
    if (invert != 4'h0)
      power <= product;
    if (value1)
      error1 <= product;
    if (value2)
      error2 <= product;
  end

  // DECODER FAILURE
  // A located error value cannot be zero here: with two roots it would make the determinant zero.
  always_ff @(posedge clk_core) begin
    if (value1)
      correctable <= !found_fail && found_count == found_degree;
  end

endmodule
