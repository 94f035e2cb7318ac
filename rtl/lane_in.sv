// Input register of the lane's symbol word at the south edge.
module lane_in (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [19:0] ser_sym,
  input  logic        ser_valid,
  input  logic        ser_lock,

  output logic [19:0] in_sym,
  output logic        in_valid,
  output logic        in_lock
);

  always_ff @(posedge clk_core) begin
    in_sym <= ser_sym;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_lock <= 1'b0;
    end else begin
      in_valid <= ser_valid;
      in_lock <= ser_lock;
    end
  end

endmodule
