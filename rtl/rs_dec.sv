// RS(30,26) decoder for the 128b/150b line code, correcting up to two symbols.
module rs_dec
  import rs_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [19:0]   in_word,
  input  logic          in_first,
  output logic          out_valid,
  output logic [129:0]  out_block,
  output logic          out_first,
  output logic [1:0]    out_corr,
  output logic          out_uncorr
);

  logic receiving;
  logic [3:0] word_index;   // of the next word
  logic [3:0] this_index;
  logic accept;
  logic complete;
  logic [27:1] step;        // step k is high k cycles after a codeword's last word
  logic [259:0] assembly;
  logic [259:0] held_inverted;
  logic [259:0] delayed;
  logic held_clk;
  logic delayed_clk;
  logic output_clk;
  logic [3:0][9:0] syndrome;
  gf_t sigma0;
  gf_t sigma1;
  gf_t sigma2;
  gf_t omega0;
  gf_t omega1;
  logic [1:0] degree;
  logic fail;
  gf_t sigma1_held;
  logic [1:0] found_count;
  logic [1:0] found_degree;
  logic found_fail;
  logic [4:0] position1;
  gf_t numerator1;
  logic [4:0] position2;
  gf_t numerator2;
  gf_t error1;
  gf_t error2;
  logic correctable;
  logic correct1;
  logic correct2;
  logic [129:0] block;
  logic [129:0] correction;

  // WORD COUNT
  // Words before the first in_first or after word 14 belong to no codeword and are dropped.
  assign this_index = in_first ? 4'd0 : word_index;
  assign accept = in_valid && (in_first || receiving);
  assign complete = accept && this_index == 4'd14;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      receiving <= 1'b0;
    else if (accept)
      receiving <= !complete;
  end

  always_ff @(posedge clk_core) begin
    if (accept)
      word_index <= this_index + 4'd1;
  end

  // SCHEDULE
  // Codewords complete at least 15 cycles apart. Every unit is scheduled so that its registers are
  // free again by then, which leaves no handshake in the pipeline and a fixed latency of 27 cycles.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      step <= '0;
    else
      step <= {step[26:1], complete};
  end

  // DATA DELAY LINE
  // The data wait in three codeword stages, for assembly, until the search has started, and until the output.
  for (genvar w = 0; w < 13; w++) begin : g_word
    logic word_clk;
    logic [19:0] word_data;

    lea_clk_gate u_word_gate (
      .clk        (clk_core),
      .enable     (accept && this_index == 4'(w)),
      .test_enable(scan_en),
      .gclk       (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= in_word;
    end

    assign assembly[20*w +: 20] = word_data;
  end

  lea_clk_gate u_held_gate (
    .clk        (clk_core),
    .enable     (complete),
    .test_enable(scan_en),
    .gclk       (held_clk)
  );

  lea_clk_gate u_delayed_gate (
    .clk        (clk_core),
    .enable     (step[15]),
    .test_enable(scan_en),
    .gclk       (delayed_clk)
  );

  // The held stage keeps the complement. The kit's flops have only an inverted output, so each
  // stage then takes the previous one's output without 260 inverters.
  always_ff @(posedge held_clk) begin
    held_inverted <= ~assembly;
  end

  always_ff @(posedge delayed_clk) begin
    delayed <= ~held_inverted;
  end

  // DECODER
  rs_syndrome u_syndrome (
    .clk_core(clk_core),
    .scan_en (scan_en),
    .accept  (accept),
    .restart (in_first),
    .complete(complete),
    .word    (in_word),
    .syndrome(syndrome)
  );

  rs_key_equation u_key_equation (
    .clk_core(clk_core),
    .syndrome(syndrome),
    .step    (step[7:1]),
    .sigma0  (sigma0),
    .sigma1  (sigma1),
    .sigma2  (sigma2),
    .omega0  (omega0),
    .omega1  (omega1),
    .degree  (degree),
    .fail    (fail)
  );

  rs_chien u_chien (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (step[8]),
    .finish      (step[23]),
    .sigma0      (sigma0),
    .sigma1      (sigma1),
    .sigma2      (sigma2),
    .omega0      (omega0),
    .omega1      (omega1),
    .degree      (degree),
    .fail        (fail),
    .sigma1_held (sigma1_held),
    .found_count (found_count),
    .found_degree(found_degree),
    .found_fail  (found_fail),
    .position1   (position1),
    .numerator1  (numerator1),
    .position2   (position2),
    .numerator2  (numerator2)
  );

  rs_forney u_forney (
    .clk_core    (clk_core),
    .sigma1      (sigma1_held),
    .invert      (step[14:11]),
    .value1      (step[24]),
    .value2      (step[25]),
    .found_count (found_count),
    .found_degree(found_degree),
    .found_fail  (found_fail),
    .numerator1  (numerator1),
    .numerator2  (numerator2),
    .error1      (error1),
    .error2      (error2),
    .correctable (correctable)
  );

  // CORRECTION
  // Block 0 leaves in step 26 and block 1 in step 27. Positions count symbols from the first on the line.
  assign correct1 = correctable && found_count != 2'd0;
  assign correct2 = correctable && found_count == 2'd2;
  assign block = step[27] ? delayed[259:130] : delayed[129:0];

  for (genvar k = 0; k < 13; k++) begin : g_symbol
    logic [4:0] index;
    logic hit1;
    logic hit2;

    assign index = step[27] ? 5'(13 + k) : 5'(k);
    assign hit1 = correct1 && position1 == index;
    assign hit2 = correct2 && position2 == index;
    assign correction[10*k +: 10] = (hit1 ? error1 : 10'h000) ^ (hit2 ? error2 : 10'h000);
  end

  // OUTPUT
  lea_clk_gate u_output_gate (
    .clk        (clk_core),
    .enable     (step[26] || step[27]),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_block <= block ^ correction;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_corr <= 2'd0;
      out_uncorr <= 1'b0;
    end else begin
      out_valid <= step[26] || step[27];
      out_first <= step[26];
      out_corr <= step[26] && correctable ? found_count : 2'd0;
      out_uncorr <= step[26] && !correctable;
    end
  end

endmodule
