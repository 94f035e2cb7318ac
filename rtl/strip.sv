// Primitive stripper with its hold count.
module strip (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        cfg_strip,

  input  logic        dw_valid,
  input  logic [31:0] dw_data,
  input  logic        dw_prim,
  input  logic        dw_remove,
  input  logic        dw_triple,
  input  logic        dw_redundant,
  input  logic        dw_repeated,

  output logic        st_valid,
  output logic [31:0] st_data,
  output logic        st_prim,

  output logic        inc_dwords,
  output logic        inc_kept
);

  // HOLD COUNT
  logic [2:0] hold;
  logic [2:0] hold_next;
  logic       keep;

  always_comb begin
    keep = 1'b1;
    hold_next = 3'd0;
    if (dw_remove) begin
      keep = 1'b0;
      hold_next = hold;
    end else if (dw_triple) begin
      keep = hold == 3'd2;
      hold_next = keep ? 3'd0 : hold + 3'd1;
    end else if (dw_redundant) begin
      keep = hold == 3'd5;
      hold_next = keep ? 3'd0 : hold + 3'd1;
    end else if (dw_repeated) begin
      keep = 1'b0;
      hold_next = (hold == 3'd7) ? 3'd7 : hold + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (dw_valid) begin
      hold <= hold_next;
    end
  end

  // KEPT DWORD
  always_ff @(posedge clk_core) begin
    st_data <= dw_data;
    st_prim <= dw_prim;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      inc_dwords <= 1'b0;
    end else begin
      st_valid <= dw_valid && (keep || !cfg_strip);
      inc_dwords <= dw_valid;
    end
  end

  assign inc_kept = st_valid;

endmodule
