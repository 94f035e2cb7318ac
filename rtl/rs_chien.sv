// Chien search over the 30 positions, two a cycle, with the Forney numerators of the roots.
module rs_chien
  import rs_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,           // load the locator and evaluator
  input  logic        finish,          // last of 15 search cycles, the cycle start + 15
  input  gf_t         sigma0,
  input  gf_t         sigma1,
  input  gf_t         sigma2,
  input  gf_t         omega0,
  input  gf_t         omega1,
  input  logic [1:0]  degree,
  input  logic        fail,
  output gf_t         sigma1_held,     // from the cycle after start to the next start
  output logic [1:0]  found_count,     // results, from the cycle after finish
  output logic [1:0]  found_degree,
  output logic        found_fail,
  output logic [4:0]  position1,
  output gf_t         numerator1,
  output logic [4:0]  position2,
  output gf_t         numerator2
);

  // Positions run from 29 down, so the first locator point is 1 and no start scaling is needed.
  localparam gf_matrix_t TIMES_ALPHA = gf_scale_matrix(gf_alpha_power(1));
  localparam gf_matrix_t TIMES_ALPHA2 = gf_scale_matrix(gf_alpha_power(2));
  localparam gf_matrix_t DIVIDE_ALPHA = gf_scale_matrix(gf_alpha_power(FIELD_ORDER - 1));
  localparam gf_matrix_t DIVIDE_ALPHA2 = gf_scale_matrix(gf_alpha_power(FIELD_ORDER - 2));
  localparam gf_matrix_t DIVIDE_ALPHA4 = gf_scale_matrix(gf_alpha_power(FIELD_ORDER - 4));

  gf_t sigma0_held;
  gf_t omega1_held;
  logic [1:0] degree_held;
  logic fail_held;
  logic active;
  gf_t term1;           // sigma1 x
  gf_t term2;           // sigma2 x^2
  gf_t evaluator;       // omega0 / x
  logic [3:0] pair;     // upper position, bits 4 to 1
  logic [4:0] position;
  logic [1:0] count;
  logic [4:0] slot1_position;
  gf_t slot1_numerator;
  logic [4:0] slot2_position;
  gf_t slot2_numerator;
  logic [1:0] count_next;
  logic [4:0] slot1_position_next;
  gf_t slot1_numerator_next;
  logic [4:0] slot2_position_next;
  gf_t slot2_numerator_next;
  logic search;
  logic root_upper;
  logic root_lower;
  logic [4:0] position_lower;
  gf_t numerator_upper;
  gf_t numerator_lower;
  logic hold_clk;
  logic search_clk;
  logic result_clk;

  // HELD LOCATOR
  lea_clk_gate u_hold_gate (
    .clk        (clk_core),
    .enable     (start),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    sigma0_held <= sigma0;
    sigma1_held <= sigma1;
    omega1_held <= omega1;
    degree_held <= degree;
    fail_held <= fail;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      active <= 1'b0;
    else
      active <= start || (active && !finish);
  end

  // TWO POSITIONS A CYCLE
  // The upper position is odd and the lower one is the position below it, so
  // only the upper position's bits 4 to 1 are held.
  assign position = {pair, 1'b1};
  assign search = degree_held != 2'd0;
  assign root_upper = search && (sigma0_held ^ term1 ^ term2) == 10'h000;
  assign root_lower = search && (sigma0_held ^ gf_linear(term1, DIVIDE_ALPHA) ^ gf_linear(term2, DIVIDE_ALPHA2)) == 10'h000;
  assign position_lower = {pair, 1'b0};
  assign numerator_upper = evaluator ^ omega1_held;
  assign numerator_lower = gf_linear(evaluator, TIMES_ALPHA) ^ omega1_held;

  // ROOT CAPTURE
  // A locator of degree one or two that is not zero has at most two roots, so the count stops at 2.
  always_comb begin
    slot1_position_next = slot1_position;
    slot1_numerator_next = slot1_numerator;
    slot2_position_next = slot2_position;
    slot2_numerator_next = slot2_numerator;

    if (count == 2'd0) begin
      slot1_position_next = root_upper ? position : position_lower;
      slot1_numerator_next = root_upper ? numerator_upper : numerator_lower;
      slot2_position_next = position_lower;
      slot2_numerator_next = numerator_lower;
    end else if (count == 2'd1) begin
      slot2_position_next = root_upper ? position : position_lower;
      slot2_numerator_next = root_upper ? numerator_upper : numerator_lower;
    end

    count_next = count + 2'(root_upper) + 2'(root_lower);
  end

  // SEARCH REGISTERS
  lea_clk_gate u_search_gate (
    .clk        (clk_core),
    .enable     (start || active),
    .test_enable(scan_en),
    .gclk       (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (start) begin
      term1 <= sigma1;
      term2 <= sigma2;
      evaluator <= omega0;
      pair <= 4'd14;
      count <= 2'd0;
    end else begin
      term1 <= gf_linear(term1, DIVIDE_ALPHA2);
      term2 <= gf_linear(term2, DIVIDE_ALPHA4);
      evaluator <= gf_linear(evaluator, TIMES_ALPHA2);
      pair <= pair - 4'd1;
      count <= count_next;
    end
    slot1_position <= slot1_position_next;
    slot1_numerator <= slot1_numerator_next;
    slot2_position <= slot2_position_next;
    slot2_numerator <= slot2_numerator_next;
  end

  // RESULTS
  // The next codeword may start in the finish cycle, so the results take the next values.
  lea_clk_gate u_result_gate (
    .clk        (clk_core),
    .enable     (finish),
    .test_enable(scan_en),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    found_count <= count_next;
    found_degree <= degree_held;
    found_fail <= fail_held;
    position1 <= slot1_position_next;
    numerator1 <= slot1_numerator_next;
    position2 <= slot2_position_next;
    numerator2 <= slot2_numerator_next;
  end

endmodule
