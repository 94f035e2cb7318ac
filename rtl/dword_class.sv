// Class of each dword, registered one cycle ahead of the stripper.
module dword_class
  import lea_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ds_valid,
  input  logic [31:0] ds_data,
  input  logic        ds_prim,
  input  logic        ds_sof,
  input  logic        ds_eof,
  input  logic [2:0]  ds_code,
  input  logic [2:0]  ds_disp,
  input  logic        ds_fec_first,
  input  logic [1:0]  ds_fec_corr,
  input  logic        ds_fec_uncorr,

  // dword stream to err_tag
  output logic        dw_valid,
  output logic        dw_sof,
  output logic [2:0]  dw_code,
  output logic [2:0]  dw_disp,
  output logic        dw_fec_first,
  output logic [1:0]  dw_fec_corr,
  output logic        dw_fec_uncorr,

  // dword and class to strip
  output logic [31:0] dw_data,
  output logic        dw_prim,
  output logic        dw_remove,       // junk, ALIGN, NOTIFY or CONT
  output logic        dw_triple,       // triple with repeat
  output logic        dw_redundant,    // redundant with repeat
  output logic        dw_repeated      // repeated with repeat
);

  // PRIMITIVE CLASS
  logic is_align;
  logic is_notify;
  logic is_cont;
  logic is_triple;
  logic is_redundant;
  logic is_repeated;
  logic is_framing;
  logic sequence_prim;                 // a primitive other than ALIGN, NOTIFY and CONT

  assign is_align = ds_data == PRIM_ALIGN;
  assign is_notify = ds_data == PRIM_NOTIFY;
  assign is_cont = ds_data == PRIM_CONT;
  assign is_triple = (ds_data == PRIM_BROADCAST) || (ds_data == PRIM_CLOSE);
  assign is_redundant = ds_data == PRIM_HARD_RESET;
  assign is_framing = ds_sof || ds_eof;
  assign is_repeated = (ds_data[7:0] == K28_3) && !is_framing && !is_cont;
  assign sequence_prim = ds_prim && !is_align && !is_notify && !is_cont;

  // JUNK AND REPEAT
  logic        junk;                   // data after CONT are junk
  logic        last_gate;
  logic        last_load;
  logic        last_valid;
  logic [31:0] last_prim;
  logic        repeat_prim;

  assign last_load = ds_valid && sequence_prim;
  assign repeat_prim = last_valid && (ds_data == last_prim);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      junk <= 1'b0;
      last_valid <= 1'b0;
    end else if (ds_valid) begin
      if (ds_prim) begin
        junk <= is_cont || (junk && !sequence_prim);
        last_valid <= last_valid || sequence_prim;
      end else begin
        last_valid <= last_valid && junk;
      end
    end
  end

  lea_clk_gate u_last_gate (
    .clk        (clk_core),
    .enable     (last_load),
    .test_enable(scan_en),
    .gclk       (last_gate)
  );

  always_ff @(posedge last_gate) begin
    last_prim <= ds_data;
  end

  // REGISTERED CLASS
  always_ff @(posedge clk_core) begin
    dw_data <= ds_data;
    dw_prim <= ds_prim;
    dw_fec_corr <= ds_fec_corr;
    dw_fec_uncorr <= ds_fec_uncorr;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dw_valid <= 1'b0;
      dw_sof <= 1'b0;
      dw_code <= '0;
      dw_disp <= '0;
      dw_fec_first <= 1'b0;
      dw_remove <= 1'b0;
      dw_triple <= 1'b0;
      dw_redundant <= 1'b0;
      dw_repeated <= 1'b0;
    end else begin
      dw_valid <= ds_valid;
      dw_sof <= ds_sof;
      dw_code <= ds_code;
      dw_disp <= ds_disp;
      dw_fec_first <= ds_fec_first;
      dw_remove <= ds_prim ? !sequence_prim : junk;
      dw_triple <= sequence_prim && is_triple && repeat_prim;
      dw_redundant <= sequence_prim && is_redundant && repeat_prim;
      dw_repeated <= sequence_prim && is_repeated && repeat_prim;
    end
  end

endmodule
