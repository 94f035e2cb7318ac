// Syndromes of the RS(30,26) codeword, two symbols a word.
module rs_syndrome
  import rs_pkg::*;
(
  input  logic             clk_core,
  input  logic             scan_en,
  input  logic             accept,      // a word of the codeword
  input  logic             restart,     // the word is word 0
  input  logic             complete,    // the word is word 14
  input  logic [19:0]      word,
  output logic [3:0][9:0]  syndrome     // of the last complete codeword, from the cycle after complete
);

  logic [3:0][9:0] accumulator;
  logic [3:0][9:0] accumulator_next;
  logic accumulator_clk;
  logic syndrome_clk;

  // HORNER STEP
  // S_j is r(a^j). Each word multiplies it by a^2j and adds its first symbol times a^j and its second symbol.
  for (genvar j = 0; j < 4; j++) begin : g_root
    localparam gf_matrix_t WORD_SCALE = gf_scale_matrix(gf_alpha_power(2 * j));
    localparam gf_matrix_t SYMBOL_SCALE = gf_scale_matrix(gf_alpha_power(j));

    gf_t previous;

    assign previous = restart ? 10'h000 : accumulator[j];
    assign accumulator_next[j] = gf_linear(previous, WORD_SCALE) ^ gf_linear(word[9:0], SYMBOL_SCALE) ^ word[19:10];
  end

  // REGISTERS
  lea_clk_gate u_accumulator_gate (
    .clk        (clk_core),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (accumulator_clk)
  );

  lea_clk_gate u_syndrome_gate (
    .clk        (clk_core),
    .enable     (complete),
    .test_enable(scan_en),
    .gclk       (syndrome_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  always_ff @(posedge syndrome_clk) begin
    syndrome <= accumulator_next;
  end

endmodule
