// 8b/10b decoder for two characters a word with running disparity.
module dec_8b10b (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        al_valid,
  input  logic        al_first,
  input  logic [19:0] al_word,

  output logic        dec_valid,
  output logic        dec_first,
  output logic [15:0] dec_data,        // first character in bits 7:0
  output logic [1:0]  dec_k,
  output logic [1:0]  dec_code,
  output logic [1:0]  dec_disp,

  output logic        flag_code,
  output logic        flag_disp,
  output logic [1:0]  inc_code,
  output logic [1:0]  inc_disp
);

  // CHARACTER TABLES
  // Both characters are looked up for both columns at once. Only the column
  // choice waits for the running disparity, which the first character hands
  // to the second.
  logic [7:0] byte_value [2];
  logic       k_code [2];
  logic       valid_minus [2];         // a code of the negative column
  logic       valid_plus [2];          // a code of the positive column
  logic       more_ones [2];
  logic       more_zeros [2];

  for (genvar c = 0; c < 2; c++) begin : g_char
    logic [9:0] code;
    logic [5:0] six;                   // abcdei, a first
    logic [7:0] six_entry;
    logic [9:0] four_entry;
    logic [3:0] four;                  // fghj, f first
    logic [4:0] x;
    logic [2:0] y;
    logic [2:0] y_k28_minus;           // K28 after 110000
    logic       six_minus;             // six bits are a code of the negative column
    logic       six_plus;
    logic       six_k28;
    logic [2:0] six_ones;
    logic [2:0] four_ones;
    logic [3:0] ones;
    logic       middle_minus;          // positive after the six bits, from a negative start
    logic       middle_plus;           // positive after the six bits, from a positive start
    logic       four_at_minus;         // four bits valid after negative disparity
    logic       four_at_plus;
    logic       four_primary7;
    logic       four_alternate7;
    logic       alternate_minus;       // D.x.A7 after negative disparity
    logic       alternate_plus;
    logic       k_x7;                  // K23.7, K27.7, K29.7, K30.7
    logic       fit_minus;
    logic       fit_plus;

    assign code = al_word[10 * c +: 10];
    assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
    assign four = {code[6], code[7], code[8], code[9]};

    // 5B/6B
    // value, negative column, positive column, K28
    always_comb begin
      case (six)
        6'b100111: six_entry = {5'd0, 3'b100};
        6'b011000: six_entry = {5'd0, 3'b010};
        6'b011101: six_entry = {5'd1, 3'b100};
        6'b100010: six_entry = {5'd1, 3'b010};
        6'b101101: six_entry = {5'd2, 3'b100};
        6'b010010: six_entry = {5'd2, 3'b010};
        6'b110001: six_entry = {5'd3, 3'b110};
        6'b110101: six_entry = {5'd4, 3'b100};
        6'b001010: six_entry = {5'd4, 3'b010};
        6'b101001: six_entry = {5'd5, 3'b110};
        6'b011001: six_entry = {5'd6, 3'b110};
        6'b111000: six_entry = {5'd7, 3'b100};
        6'b000111: six_entry = {5'd7, 3'b010};
        6'b111001: six_entry = {5'd8, 3'b100};
        6'b000110: six_entry = {5'd8, 3'b010};
        6'b100101: six_entry = {5'd9, 3'b110};
        6'b010101: six_entry = {5'd10, 3'b110};
        6'b110100: six_entry = {5'd11, 3'b110};
        6'b001101: six_entry = {5'd12, 3'b110};
        6'b101100: six_entry = {5'd13, 3'b110};
        6'b011100: six_entry = {5'd14, 3'b110};
        6'b010111: six_entry = {5'd15, 3'b100};
        6'b101000: six_entry = {5'd15, 3'b010};
        6'b011011: six_entry = {5'd16, 3'b100};
        6'b100100: six_entry = {5'd16, 3'b010};
        6'b100011: six_entry = {5'd17, 3'b110};
        6'b010011: six_entry = {5'd18, 3'b110};
        6'b110010: six_entry = {5'd19, 3'b110};
        6'b001011: six_entry = {5'd20, 3'b110};
        6'b101010: six_entry = {5'd21, 3'b110};
        6'b011010: six_entry = {5'd22, 3'b110};
        6'b111010: six_entry = {5'd23, 3'b100};
        6'b000101: six_entry = {5'd23, 3'b010};
        6'b110011: six_entry = {5'd24, 3'b100};
        6'b001100: six_entry = {5'd24, 3'b010};
        6'b100110: six_entry = {5'd25, 3'b110};
        6'b010110: six_entry = {5'd26, 3'b110};
        6'b110110: six_entry = {5'd27, 3'b100};
        6'b001001: six_entry = {5'd27, 3'b010};
        6'b001110: six_entry = {5'd28, 3'b110};
        6'b001111: six_entry = {5'd28, 3'b101};
        6'b110000: six_entry = {5'd28, 3'b011};
        6'b101110: six_entry = {5'd29, 3'b100};
        6'b010001: six_entry = {5'd29, 3'b010};
        6'b011110: six_entry = {5'd30, 3'b100};
        6'b100001: six_entry = {5'd30, 3'b010};
        6'b101011: six_entry = {5'd31, 3'b100};
        6'b010100: six_entry = {5'd31, 3'b010};
        default:   six_entry = '0;
      endcase
    end

    assign x = six_entry[7:3];
    assign six_minus = six_entry[2];
    assign six_plus = six_entry[1];
    assign six_k28 = six_entry[0];

    // 3B/4B
    // value, value after 110000, after negative, after positive, P7, A7
    always_comb begin
      case (four)
        4'b1011: four_entry = {3'd0, 3'd0, 4'b1000};
        4'b0100: four_entry = {3'd0, 3'd0, 4'b0100};
        4'b1001: four_entry = {3'd1, 3'd6, 4'b1100};
        4'b0101: four_entry = {3'd2, 3'd5, 4'b1100};
        4'b1100: four_entry = {3'd3, 3'd3, 4'b1000};
        4'b0011: four_entry = {3'd3, 3'd3, 4'b0100};
        4'b1101: four_entry = {3'd4, 3'd4, 4'b1000};
        4'b0010: four_entry = {3'd4, 3'd4, 4'b0100};
        4'b1010: four_entry = {3'd5, 3'd2, 4'b1100};
        4'b0110: four_entry = {3'd6, 3'd1, 4'b1100};
        4'b1110: four_entry = {3'd7, 3'd7, 4'b1010};
        4'b0001: four_entry = {3'd7, 3'd7, 4'b0110};
        4'b0111: four_entry = {3'd7, 3'd7, 4'b1001};
        4'b1000: four_entry = {3'd7, 3'd7, 4'b0101};
        default: four_entry = '0;
      endcase
    end

    assign y = four_entry[9:7];
    assign y_k28_minus = four_entry[6:4];
    assign four_at_minus = four_entry[3];
    assign four_at_plus = four_entry[2];
    assign four_primary7 = four_entry[1];
    assign four_alternate7 = four_entry[0];

    // COLUMN FIT
    assign six_ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
    assign four_ones = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);

    assign middle_minus = six_ones == 3'd4;
    assign middle_plus = six_ones != 3'd2;

    assign alternate_minus = (x == 5'd17) || (x == 5'd18) || (x == 5'd20);
    assign alternate_plus = (x == 5'd11) || (x == 5'd13) || (x == 5'd14);
    assign k_x7 = (x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30);

    always_comb begin
      fit_minus = middle_minus ? four_at_plus : four_at_minus;
      fit_plus = middle_plus ? four_at_plus : four_at_minus;
      if (four_primary7) begin
        fit_minus = fit_minus && !six_k28 && !(alternate_minus && !middle_minus) && !(alternate_plus && middle_minus);
        fit_plus = fit_plus && !six_k28 && !(alternate_minus && !middle_plus) && !(alternate_plus && middle_plus);
      end
      if (four_alternate7) begin
        fit_minus = fit_minus && (six_k28 || k_x7 || (alternate_minus && !middle_minus) || (alternate_plus && middle_minus));
        fit_plus = fit_plus && (six_k28 || k_x7 || (alternate_minus && !middle_plus) || (alternate_plus && middle_plus));
      end
    end

    assign valid_minus[c] = six_minus && fit_minus;
    assign valid_plus[c] = six_plus && fit_plus;
    assign k_code[c] = (six_k28 || (k_x7 && four_alternate7)) && (valid_minus[c] || valid_plus[c]);
    assign byte_value[c] = {(six_k28 && (six == 6'b110000)) ? y_k28_minus : y, x};
    assign ones = 4'(six_ones) + 4'(four_ones);
    assign more_ones[c] = ones > 4'd5;
    assign more_zeros[c] = ones < 4'd5;
  end

  // RUNNING DISPARITY
  logic       disparity;               // 1 positive
  logic       disparity_start;
  logic [2:0] disparity_at;            // before each character, and after the word
  logic [1:0] code_error;
  logic [1:0] disparity_error;

  assign disparity_start = al_first ? 1'b0 : disparity;

  assign disparity_at[0] = disparity_start;
  assign disparity_at[1] = more_ones[0] || (disparity_at[0] && !more_zeros[0]);
  assign disparity_at[2] = more_ones[1] || (disparity_at[1] && !more_zeros[1]);

  for (genvar c = 0; c < 2; c++) begin : g_error
    assign code_error[c] = !valid_minus[c] && !valid_plus[c];
    assign disparity_error[c] = !code_error[c] && (disparity_at[c] ? !valid_plus[c] : !valid_minus[c]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      disparity <= 1'b0;
    end else if (al_valid) begin
      disparity <= disparity_at[2];
    end
  end

  // DECODED WORD
  always_ff @(posedge clk_core) begin
    dec_data <= {byte_value[1], byte_value[0]};
    dec_k <= {k_code[1], k_code[0]};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_code <= '0;
      dec_disp <= '0;
    end else begin
      dec_valid <= al_valid;
      dec_first <= al_valid && al_first;
      dec_code <= al_valid ? code_error : 2'b00;
      dec_disp <= al_valid ? disparity_error : 2'b00;
    end
  end

  // FLAGS AND COUNTS
  assign flag_code = dec_code != 2'b00;
  assign flag_disp = dec_disp != 2'b00;
  assign inc_code = {dec_code[1] && dec_code[0], dec_code[1] ^ dec_code[0]};
  assign inc_disp = {dec_disp[1] && dec_disp[0], dec_disp[1] ^ dec_disp[0]};

endmodule
