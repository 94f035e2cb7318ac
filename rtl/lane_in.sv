// Input register of the lane's symbol word at the south edge.
module lane_in (
  input  logic        clk_core,

  input  logic [19:0] ser_sym,
  input  logic        ser_valid,
  input  logic        ser_lock,

  output logic [19:0] in_sym,
  output logic        in_valid,
  output logic        in_lock
);

  // No reset here, so nothing stands between the pins and the registers. The
  // aligner behind them is held in reset and ignores what they carry.
  always_ff @(posedge clk_core) begin
    in_sym <= ser_sym;
    in_valid <= ser_valid;
    in_lock <= ser_lock;
  end

endmodule
