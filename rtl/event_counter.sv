// Wrapping 32-bit event counter behind a clock gate.
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        increment,
  output logic [31:0] value
);

  logic gclk;

  lea_clk_gate u_gate (
    .clk        (clk),
    .enable     (increment | ~rst_n),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 32'd1;
    end
  end

endmodule
