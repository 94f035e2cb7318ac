// Three-stage synchronizer for one level signal.
module lea_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,   // synchronous, from the destination domain; tie high where there is none
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      stage3 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign q = stage3;

endmodule
