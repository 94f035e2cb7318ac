// Lane event toward the cross-trigger.
module lane_trig (
  input  logic       clk_core,
  input  logic       rst_n,

  input  logic [3:0] trig_mask,        // code, disparity, FEC corrected, FEC uncorrectable
  input  logic       flag_code,
  input  logic       flag_disp,
  input  logic       flag_fec_corr,
  input  logic       flag_fec_uncorr,

  output logic       evt
);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      evt <= 1'b0;
    end else begin
      evt <= |(trig_mask & {flag_fec_uncorr, flag_fec_corr, flag_disp, flag_code});
    end
  end

endmodule
