package lea_tb_pkg;

  // RESET FIGURES
  // From the interface note, section Resets. The release side is held for
  // the three stages of the reset synchronizer only, which the later edge of
  // the reset tree also meets.
  localparam int OUTPUTS_LOW_EDGE = 6;        // core edge after rst_core_n falls from which the valids and xtrig_out are low
  localparam int OUTPUTS_RELEASE_EDGES = 3;   // edges after rst_core_n rises that they are still low
  localparam int TOP_RELEASE_EDGE = 6;        // core edge after rst_core_n rises at which the top's registers take their first value
  localparam int CORE_RESET_CORE_CYCLES = 32; // minimum rst_core_n length
  localparam int CORE_RESET_REG_CYCLES = 6;
  localparam int REG_RESET_CORE_CYCLES = 27;  // minimum rst_reg_n length
  localparam int REG_RESET_REG_CYCLES = 5;

  // 8B/10B TABLES
  // Codes are written a first, as in the standard tables, and stored with a at bit 0.
  localparam logic [5:0] CODE6_NEG [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [5:0] CODE6_K28_NEG = 6'b001111;
  localparam logic [3:0] CODE4_DATA_NEG [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] CODE4_DATA_POS [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
  localparam logic [3:0] CODE4_K_NEG [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [3:0] CODE4_K_POS [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    logic [5:0] result;
    for (int i = 0; i < 6; i++)
      result[i] = value[5 - i];
    return result;
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    logic [3:0] result;
    for (int i = 0; i < 4; i++)
      result[i] = value[3 - i];
    return result;
  endfunction

  function automatic bit is_k_code(input logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  // ENCODER
  // Returns the running disparity after the character (1 for negative) above the code.
  function automatic logic [10:0] encode(input logic [7:0] value, input bit k, input bit negative_before);
    bit negative;
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    bit use_alternate;
    negative = negative_before;
    x = value[4:0];
    y = value[7:5];

    if (k && x == 5'd28)
      six = negative ? CODE6_K28_NEG : ~CODE6_K28_NEG;
    else if (negative)
      six = CODE6_NEG[x];
    else if (ones({4'b0, CODE6_NEG[x]}) != 3 || x == 5'd7)
      six = ~CODE6_NEG[x];
    else
      six = CODE6_NEG[x];
    if (ones({4'b0, six}) != 3)
      negative = !negative;

    if (k) begin
      four = negative ? CODE4_K_NEG[y] : CODE4_K_POS[y];
    end else begin
      use_alternate = y == 3'd7 && ((negative && (x == 17 || x == 18 || x == 20)) || (!negative && (x == 11 || x == 13 || x == 14)));
      if (use_alternate)
        four = negative ? 4'b0111 : 4'b1000;
      else
        four = negative ? CODE4_DATA_NEG[y] : CODE4_DATA_POS[y];
    end
    if (ones({6'b0, four}) != 2)
      negative = !negative;

    return {negative, reverse4(four), reverse6(six)};
  endfunction

  // CODE TABLE
  // valid_code[c][n]: character c is valid with running disparity negative (n = 1) or positive.
  bit valid_code [1024][2];

  function automatic void build_tables();
    logic [9:0] code;
    for (int c = 0; c < 1024; c++) begin
      valid_code[c][0] = 0;
      valid_code[c][1] = 0;
    end
    for (int start = 0; start < 2; start++) begin
      for (int v = 0; v < 256; v++) begin
        code = encode(v[7:0], 0, start == 1) & 11'h3FF;
        valid_code[code][start] = 1;
        if (is_k_code(v[7:0])) begin
          code = encode(v[7:0], 1, start == 1) & 11'h3FF;
          valid_code[code][start] = 1;
        end
      end
    end
    build_invalid();
  endfunction

  // Code errors are characters in neither column with no run of four equal bits,
  // a single bit at each end and no K-like 6-bit or 4-bit part, so that with
  // any neighbours they never form a comma or a K code. There are eight.
  logic [9:0] invalid_codes [8];
  int invalid_count = 0;

  function automatic void build_invalid();
    bit long_run;
    invalid_count = 0;
    for (int c = 0; c < 1024 && invalid_count < 8; c++) begin
      if (valid_code[c][0] || valid_code[c][1])
        continue;
      long_run = 0;
      for (int i = 0; i + 3 < 10; i++)
        if (c[i +: 4] == 4'b0000 || c[i +: 4] == 4'b1111)
          long_run = 1;
      if (long_run || c[5:0] == 6'b111100 || c[5:0] == 6'b000011 || c[9:6] == 4'b1110 || c[9:6] == 4'b0001)
        continue;
      if (c[0] == c[1] || c[8] == c[9])
        continue;
      invalid_codes[invalid_count] = c[9:0];
      invalid_count++;
    end
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats exactly for a seed on any simulator.
  function automatic logic [31:0] random_step(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ (stream * 32'hC2B2_AE35);
    if (state == 0)
      state = 32'h1234_5678;
    for (int i = 0; i < 8; i++)
      state = random_step(state);
    return state;
  endfunction

endpackage
