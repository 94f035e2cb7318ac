// Comma search, 128b/150b block lock and barrel shift of the symbol words.
module lane_align (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cfg_enable,
  input  logic        cfg_code,        // 0 8b/10b, 1 128b/150b

  input  logic [19:0] in_sym,
  input  logic        in_valid,
  input  logic        in_lock,

  // 8b/10b word to the decoder
  output logic        al_valid,
  output logic        al_first,        // first word at a new character phase
  output logic [19:0] al_word,         // first character in bits 9:0

  // 128b/150b words to rs_dec
  output logic        fec_valid,
  output logic [19:0] fec_word,
  output logic        fec_first,

  output logic        aligned,
  output logic [4:0]  align_offset,
  output logic [3:0]  align_phase
);

  localparam logic [6:0] COMMA_MINUS = 7'b1111100;   // 0011111 in line order
  localparam logic [6:0] COMMA_PLUS = 7'b0000011;    // 1100000 in line order

  logic        code_last;
  logic        restart;
  logic [6:0]  drain;
  logic [19:0] prev_sym;
  logic [39:0] window;

  // RESTART
  always_ff @(posedge clk_core) begin
    code_last <= cfg_code;
  end

  assign restart = !in_lock || !cfg_enable || (cfg_code != code_last);

  // After a change of line code the comma search waits 127 cycles. The last
  // codewords then leave rs_dec and the serializer before the first 8b/10b
  // dword arrives, so the two dword sources never meet.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (cfg_code != code_last) begin
      drain <= '1;
    end else if (drain != '0) begin
      drain <= drain - 7'd1;
    end
  end

  // WINDOW
  // The previous word is cleared on a restart, so a comma from before the lock
  // or the reset cannot set the phase.
  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      prev_sym <= '0;
    end else if (in_valid) begin
      prev_sym <= in_sym;
    end
  end

  assign window = {in_sym, prev_sym};

  // COMMA SEARCH
  logic [30:11] comma;
  logic [30:11] comma_first;
  logic [9:0]   comma_phase;
  logic         comma_found;

  for (genvar s = 11; s <= 30; s++) begin : g_comma
    assign comma[s] = (window[s +: 7] == COMMA_MINUS) || (window[s +: 7] == COMMA_PLUS);
    assign comma_first[s] = comma[s] && ((comma & ((20'd1 << (s - 11)) - 20'd1)) == '0);
  end

  for (genvar p = 1; p <= 9; p++) begin : g_phase
    assign comma_phase[p] = comma_first[10 + p] || comma_first[20 + p];
  end

  assign comma_phase[0] = comma_first[20] || comma_first[30];

  assign comma_found = |comma;

  // The phase takes a comma one cycle after its word, so the comma's own word
  // and the next one still go out at the old phase.
  logic [9:0] comma_next;              // one-hot
  logic       search;

  always_ff @(posedge clk_core) begin
    comma_next <= comma_phase;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      search <= 1'b0;
    end else begin
      search <= in_valid && comma_found && !cfg_code && (drain == '0);
    end
  end

  // CHARACTER PHASE
  logic       char_aligned;
  logic [9:0] char_phase;              // one-hot
  logic [9:0] candidate;               // one-hot, or zero for none
  logic       phase_new;
  logic       phase_same;
  logic       phase_take;
  logic       al_valid_next;

  assign phase_same = (comma_next & char_phase) != '0;
  assign phase_take = search && (!char_aligned || (!phase_same && ((comma_next & candidate) != '0)));

  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      char_aligned <= 1'b0;
      char_phase <= 10'd1;
      candidate <= '0;
      phase_new <= 1'b0;
    end else if (phase_take) begin
      char_aligned <= 1'b1;
      char_phase <= comma_next;
      candidate <= '0;
      phase_new <= 1'b1;
    end else begin
      if (search) begin
        candidate <= phase_same ? 10'd0 : comma_next;
      end
      if (al_valid_next) begin
        phase_new <= 1'b0;
      end
    end
  end

  // BLOCK HUNT POSITION
  logic [19:0] offset;                 // one-hot
  logic [3:0]  phase;
  logic [3:0]  phase_mid;              // phase + 6, modulo 15
  logic [3:0]  word_count;
  logic        slip;
  logic        slip_held;              // slip waiting for a valid word
  logic        slip_take;

  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      word_count <= 4'd14;               // the first valid word is word 0
    end else if (in_valid) begin
      word_count <= (word_count == 4'd14) ? 4'd0 : word_count + 4'd1;
    end
  end

  // A slip moves the position in a cycle with a valid word, as at full duty,
  // so the word after a gap is still aligned at the old position and counted
  // as the word after the one judged.
  assign slip_take = (slip || slip_held) && in_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      slip_held <= 1'b0;
    end else begin
      slip_held <= (slip || slip_held) && !in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      offset <= 20'd1;
      phase <= 4'd0;
      phase_mid <= 4'd6;
    end else if (slip_take) begin
      offset <= {offset[18:0], offset[19]};
      if (offset[19]) begin
        phase <= (phase == 4'd14) ? 4'd0 : phase + 4'd1;
        phase_mid <= (phase_mid == 4'd14) ? 4'd0 : phase_mid + 4'd1;
      end
    end
  end

  // BARREL SHIFT
  logic [20:0] shift_select;
  logic [19:0] shifted;

  // Hunt offset 0 takes the newest word whole, as character phase 0 does, so
  // every offset gives the word that ends in the newest symbol word.
  assign shift_select = cfg_code ? {offset[0], offset[19:1], 1'b0} : {char_phase[0], char_phase[9:1], 11'd0};

  always_comb begin
    shifted = '0;
    for (int s = 0; s <= 20; s++) begin
      shifted = shifted | (window[s +: 20] & {20{shift_select[s]}});
    end
  end

  assign al_valid_next = in_valid && char_aligned && !cfg_code && !restart;

  // ALIGNED WORD
  logic       fec_word_valid;
  logic       word_first;
  logic       word_mid;
  logic [3:0] word_index;              // codeword position of the aligned word

  assign word_index = (offset[0] && word_count == 4'd14) ? 4'd0 : word_count + 4'(offset[0]);

  always_ff @(posedge clk_core) begin
    al_word <= shifted;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
      al_first <= 1'b0;
      fec_word_valid <= 1'b0;
      word_first <= 1'b0;
      word_mid <= 1'b0;
    end else begin
      al_valid <= al_valid_next;
      al_first <= al_valid_next && phase_new;
      fec_word_valid <= in_valid && cfg_code && !restart;
      word_first <= word_index == phase;
      word_mid <= word_index == phase_mid;
    end
  end

  // BLOCK LOCK
  logic       block_locked;
  logic [2:0] good_count;
  logic [1:0] bad_count;
  logic       header_first;            // header of block 0 was good
  logic       header_mid;
  logic       codeword_good;
  logic       check;
  logic       sending;
  logic       sending_now;

  assign header_mid = al_word[10] ^ al_word[11];
  assign codeword_good = header_first && header_mid;
  assign check = fec_word_valid && word_mid;
  assign slip = check && !block_locked && !codeword_good;

  always_ff @(posedge clk_core) begin
    if (fec_word_valid && word_first) begin
      header_first <= al_word[0] ^ al_word[1];
    end
  end

  // A lost lock does not slip at once, so the codeword in flight to rs_dec
  // ends at the offset that it started with.
  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      block_locked <= 1'b0;
      good_count <= '0;
      bad_count <= '0;
    end else if (check) begin
      if (!block_locked) begin
        good_count <= codeword_good ? good_count + 3'd1 : 3'd0;
        block_locked <= codeword_good && (good_count == 3'd7);
        bad_count <= '0;
      end else begin
        good_count <= '0;
        bad_count <= codeword_good ? 2'd0 : bad_count + 2'd1;
        block_locked <= codeword_good || (bad_count != 2'd3);
      end
    end
  end

  // WORDS TO RS_DEC
  assign sending_now = word_first ? block_locked : sending;

  always_ff @(posedge clk_core) begin
    if (!rst_n || restart) begin
      sending <= 1'b0;
    end else if (fec_word_valid) begin
      sending <= sending_now;
    end
  end

  // A restart in this cycle does not stop the word already aligned, which may
  // be the last of a codeword.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fec_valid <= 1'b0;
      fec_first <= 1'b0;
    end else begin
      fec_valid <= fec_word_valid && sending_now;
      fec_first <= fec_word_valid && word_first && block_locked;
    end
  end

  always_ff @(posedge clk_core) begin
    fec_word <= al_word;
  end

  // STATUS
  logic [4:0] offset_number;
  logic [4:0] char_phase_number;

  always_comb begin
    offset_number = '0;
    for (int i = 0; i < 20; i++) begin
      offset_number = offset_number | (offset[i] ? 5'(i) : 5'd0);
    end
  end

  always_comb begin
    char_phase_number = '0;
    for (int i = 0; i < 10; i++) begin
      char_phase_number = char_phase_number | (char_phase[i] ? 5'(i) : 5'd0);
    end
  end

  assign aligned = cfg_code ? block_locked : char_aligned;
  assign align_offset = cfg_code ? offset_number : char_phase_number;
  assign align_phase = cfg_code ? phase : 4'd0;

endmodule
