// Dword assembly, block serializer and both descramblers.
module descramble
  import lea_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_descramble,
  input  logic         aligned,

  // 8b/10b characters
  input  logic         dec_valid,
  input  logic         dec_first,
  input  logic [15:0]  dec_data,
  input  logic [1:0]   dec_k,
  input  logic [1:0]   dec_code,
  input  logic [1:0]   dec_disp,

  // 128b/150b blocks from rs_dec
  input  logic         rs_valid,
  input  logic [129:0] rs_block,
  input  logic         rs_first,
  input  logic [1:0]   rs_corr,
  input  logic         rs_uncorr,

  output logic         ds_valid,
  output logic [31:0]  ds_data,
  output logic         ds_prim,
  output logic         ds_sof,
  output logic         ds_eof,
  output logic [2:0]   ds_code,
  output logic [2:0]   ds_disp,
  output logic         ds_fec_first,
  output logic [1:0]   ds_fec_corr,
  output logic         ds_fec_uncorr,

  output logic         flag_fec_corr,
  output logic         flag_fec_uncorr,
  output logic         inc_header,
  output logic [1:0]   inc_fec_corr,
  output logic         inc_fec_uncorr
);

  // LFSR MATRICES
  // Bit k of a dword's mask and each bit of the state 32 steps on are XORs
  // of the present state. The masks are worked out here by stepping the LFSR
  // over the sixteen unit states.
  localparam logic [15:0] LFSR_TAPS = 16'hA011;

  // Returns the 32 output masks in bits 511:0 and the 16 state masks in
  // bits 767:512, sixteen bits a mask.
  function automatic logic [767:0] lfsr_masks();
    logic [15:0]  state [16];
    logic [15:0]  out;
    logic [767:0] masks;
    masks = '0;
    for (int i = 0; i < 16; i++) begin
      state[i] = 16'(1) << i;
    end
    for (int k = 0; k < 32; k++) begin
      out = state[15];
      masks[16 * k +: 16] = out;
      for (int i = 15; i > 0; i--) begin
        state[i] = state[i - 1];
      end
      state[0] = '0;
      for (int i = 0; i < 16; i++) begin
        if (LFSR_TAPS[i]) begin
          state[i] = state[i] ^ out;
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      masks[512 + 16 * i +: 16] = state[i];
    end
    return masks;
  endfunction

  localparam logic [767:0] LFSR_MASKS = lfsr_masks();

  // DWORD ASSEMBLY
  // A K character always starts a dword at byte 0. Characters before the
  // first K after alignment, and a dword cut short by a K, are dropped.
  logic        assembly_synced;
  logic [1:0]  assembly_position;      // next byte of the dword
  logic [7:0]  assembly_byte [3];
  logic [2:0]  assembly_code;
  logic [2:0]  assembly_disp;
  logic        assembly_prim;
  logic        synced;
  logic        assembly_emit;
  logic [31:0] assembly_dword;
  logic [2:0]  assembly_dword_code;
  logic [2:0]  assembly_dword_disp;
  logic        ends_at_first;
  logic [3:0]  dword_code;             // code error of each character of the dword
  logic [3:0]  dword_disp;

  logic [7:0]  char_byte [2];
  assign char_byte[0] = dec_data[7:0];
  assign char_byte[1] = dec_data[15:8];

  assign synced = assembly_synced && !dec_first;

  // At byte 3 the first character ends the dword, at byte 2 the second.
  assign ends_at_first = assembly_position == 2'd3;
  assign assembly_emit = dec_valid && synced && !dec_k[0] && (ends_at_first || ((assembly_position == 2'd2) && !dec_k[1]));

  assign assembly_dword[15:0] = {assembly_byte[1], assembly_byte[0]};
  assign assembly_dword[23:16] = ends_at_first ? assembly_byte[2] : char_byte[0];
  assign assembly_dword[31:24] = ends_at_first ? char_byte[0] : char_byte[1];

  assign dword_code = {ends_at_first ? dec_code[0] : dec_code[1], ends_at_first ? assembly_code[2] : dec_code[0], assembly_code[1:0]};
  assign dword_disp = {ends_at_first ? dec_disp[0] : dec_disp[1], ends_at_first ? assembly_disp[2] : dec_disp[0], assembly_disp[1:0]};
  assign assembly_dword_code = 3'(dword_code[0]) + 3'(dword_code[1]) + 3'(dword_code[2]) + 3'(dword_code[3]);
  assign assembly_dword_disp = 3'(dword_disp[0]) + 3'(dword_disp[1]) + 3'(dword_disp[2]) + 3'(dword_disp[3]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      assembly_synced <= 1'b0;
      assembly_position <= '0;
    end else if (dec_valid) begin
      if (dec_k[1]) begin
        assembly_synced <= 1'b1;
        assembly_position <= 2'd1;
      end else if (dec_k[0]) begin
        assembly_synced <= 1'b1;
        assembly_position <= 2'd2;
      end else begin
        assembly_synced <= synced;
        assembly_position <= assembly_position + 2'd2;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (dec_valid) begin
      if (dec_k[1]) begin
        assembly_byte[0] <= char_byte[1];
        assembly_code[0] <= dec_code[1];
        assembly_disp[0] <= dec_disp[1];
        assembly_prim <= 1'b1;
      end else if (dec_k[0] || (assembly_position == 2'd0)) begin
        assembly_byte[0] <= char_byte[0];
        assembly_byte[1] <= char_byte[1];
        assembly_code[1:0] <= dec_code;
        assembly_disp[1:0] <= dec_disp;
        assembly_prim <= dec_k[0];
      end else if (assembly_position == 2'd1) begin
        assembly_byte[1] <= char_byte[0];
        assembly_byte[2] <= char_byte[1];
        assembly_code[2:1] <= dec_code;
        assembly_disp[2:1] <= dec_disp;
      end else if (assembly_position == 2'd3) begin
        assembly_byte[0] <= char_byte[1];
        assembly_code[0] <= dec_code[1];
        assembly_disp[0] <= dec_disp[1];
        assembly_prim <= 1'b0;
      end
    end
  end

  // BLOCK SERIALIZER
  // A block is sent as four dwords on four cycles. A second block that comes
  // before the first has gone waits in the pending register, and no third can
  // come before both are gone.
  logic         current_gate;
  logic         current_load;
  logic [127:0] current_payload;
  logic [2:0]   current_left;          // dwords still to send
  logic         current_prim;
  logic         current_bad;           // header of the block is bad, first dword only
  logic         current_first;         // first dword of a codeword
  logic [1:0]   current_corr;
  logic         current_uncorr;
  logic         pending_gate;
  logic         pending_load;
  logic         pending_valid;
  logic [129:0] pending_block;
  logic         pending_first;
  logic [1:0]   pending_corr;
  logic         pending_uncorr;
  logic         serial_emit;
  logic         current_done;
  logic [129:0] load_block;
  logic         load_first;
  logic [1:0]   load_corr;
  logic         load_uncorr;

  assign serial_emit = current_left != 3'd0;
  assign current_done = current_left <= 3'd1;
  assign current_load = current_done && (pending_valid || rs_valid);
  assign pending_load = rs_valid && (pending_valid || !current_done);

  assign load_block = pending_valid ? pending_block : rs_block;
  assign load_first = pending_valid ? pending_first : rs_first;
  assign load_corr = pending_valid ? pending_corr : rs_corr;
  assign load_uncorr = pending_valid ? pending_uncorr : rs_uncorr;

  lea_clk_gate u_current_gate (
    .clk        (clk_core),
    .enable     (current_load || serial_emit),
    .test_enable(scan_en),
    .gclk       (current_gate)
  );

  always_ff @(posedge current_gate) begin
    if (current_load) begin
      current_payload <= load_block[129:2];
    end else begin
      current_payload <= {32'd0, current_payload[127:32]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      current_left <= '0;
      current_bad <= 1'b0;
      current_first <= 1'b0;
    end else if (current_load) begin
      current_left <= 3'd4;
      current_bad <= load_block[1] == load_block[0];
      current_first <= load_first;
    end else if (serial_emit) begin
      current_left <= current_left - 3'd1;
      current_bad <= 1'b0;
      current_first <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (current_load) begin
      current_prim <= load_block[1:0] == 2'b10;
      current_corr <= load_corr;
      current_uncorr <= load_uncorr;
    end
  end

  lea_clk_gate u_pending_gate (
    .clk        (clk_core),
    .enable     (pending_load),
    .test_enable(scan_en),
    .gclk       (pending_gate)
  );

  always_ff @(posedge pending_gate) begin
    pending_block <= rs_block;
    pending_first <= rs_first;
    pending_corr <= rs_corr;
    pending_uncorr <= rs_uncorr;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load || (pending_valid && !current_done);
    end
  end

  // CODEWORD RESULTS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inc_header <= 1'b0;
      inc_fec_corr <= '0;
      inc_fec_uncorr <= 1'b0;
    end else begin
      inc_header <= rs_valid && (rs_block[1] == rs_block[0]);
      inc_fec_corr <= (rs_valid && rs_first) ? rs_corr : 2'd0;
      inc_fec_uncorr <= rs_valid && rs_first && rs_uncorr;
    end
  end

  assign flag_fec_corr = inc_fec_corr != 2'd0;
  assign flag_fec_uncorr = inc_fec_uncorr;

  // MERGED DWORD
  // The two sources take turns with the line code, and lane_align holds the
  // 8b/10b side back until the blocks have drained. The serializer would win
  // a meeting.
  logic        merged_valid;
  logic [31:0] merged_data;
  logic        merged_block;           // 128b/150b payload
  logic        merged_prim;
  logic [2:0]  merged_code;
  logic [2:0]  merged_disp;
  logic        merged_first;
  logic [1:0]  merged_corr;
  logic        merged_uncorr;

  always_ff @(posedge clk_core) begin
    merged_data <= serial_emit ? current_payload[31:0] : assembly_dword;
    merged_block <= serial_emit;
    merged_prim <= serial_emit ? current_prim : assembly_prim;
    merged_corr <= current_corr;
    merged_uncorr <= current_uncorr;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_code <= '0;
      merged_disp <= '0;
      merged_first <= 1'b0;
    end else begin
      merged_valid <= serial_emit || assembly_emit;
      merged_code <= serial_emit ? 3'(current_bad) : assembly_dword_code;
      merged_disp <= serial_emit ? 3'd0 : assembly_dword_disp;
      merged_first <= serial_emit && current_first;
    end
  end

  // BLOCK DESCRAMBLER
  logic        history_gate;
  logic        history_clear;
  logic        history_shift;
  logic        aligned_last;
  logic [57:0] history;                // received payload bits, newest in bit 57
  logic [31:0] payload;

  // The history is cleared when the lane aligns, not while it is unaligned,
  // because codewords that rs_dec still holds after a fall of the lock must
  // leave descrambled with the history they were sent with.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      aligned_last <= 1'b0;
    end else begin
      aligned_last <= aligned;
    end
  end

  assign history_clear = !rst_n || (aligned && !aligned_last);
  assign history_shift = merged_valid && merged_block;

  lea_clk_gate u_history_gate (
    .clk        (clk_core),
    .enable     (history_clear || history_shift),
    .test_enable(scan_en),
    .gclk       (history_gate)
  );

  always_ff @(posedge history_gate) begin
    if (history_clear) begin
      history <= '0;
    end else begin
      history <= {merged_data, history[57:32]};
    end
  end

  assign payload = (merged_block && cfg_descramble) ? merged_data ^ history[50:19] ^ history[31:0] : merged_data;

  // DWORD DESCRAMBLER
  logic        sof;
  logic        eof;
  logic        in_frame;
  logic        cont;
  logic        after_cont;
  logic        keeps_junk;
  logic        step;
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic [31:0] lfsr_bits;

  assign sof = merged_prim && ((payload == PRIM_SOF_SATA) || (payload == PRIM_SOF_SAS));
  assign eof = merged_prim && ((payload == PRIM_EOF_SATA) || (payload == PRIM_EOF_SAS));
  assign cont = merged_prim && (payload == PRIM_CONT);
  assign keeps_junk = (payload == PRIM_ALIGN) || (payload == PRIM_NOTIFY);

  // Junk after a CONT is not scrambled with the frame, so it does not step the LFSR
  assign step = merged_valid && !merged_prim && in_frame && !after_cont;

  // JUNK STATE
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      after_cont <= 1'b0;
    end else if (merged_valid && cont) begin
      after_cont <= 1'b1;
    end else if (merged_valid && merged_prim && !keeps_junk) begin
      after_cont <= 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lfsr_bits[k] = ^(lfsr & LFSR_MASKS[16 * k +: 16]);
    end
    for (int j = 0; j < 16; j++) begin
      lfsr_next[j] = ^(lfsr & LFSR_MASKS[512 + 16 * j +: 16]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      lfsr <= '1;
    end else if (merged_valid && sof) begin
      in_frame <= 1'b1;
      lfsr <= '1;
    end else if (merged_valid && eof) begin
      in_frame <= 1'b0;
    end else if (step) begin
      lfsr <= lfsr_next;
    end
  end

  // DESCRAMBLED DWORD
  always_ff @(posedge clk_core) begin
    ds_data <= (step && cfg_descramble) ? payload ^ lfsr_bits : payload;
    ds_prim <= merged_prim;
    ds_fec_corr <= merged_corr;
    ds_fec_uncorr <= merged_uncorr;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
      ds_sof <= 1'b0;
      ds_eof <= 1'b0;
      ds_code <= '0;
      ds_disp <= '0;
      ds_fec_first <= 1'b0;
    end else begin
      ds_valid <= merged_valid;
      ds_sof <= merged_valid && sof;
      ds_eof <= merged_valid && eof;
      ds_code <= merged_valid ? merged_code : 3'd0;
      ds_disp <= merged_valid ? merged_disp : 3'd0;
      ds_fec_first <= merged_valid && merged_first;
    end
  end

endmodule
