// Clock gate for a register group with a common enable.
module lea_clk_gate (
  input  logic clk,
  input  logic enable,       // include the group's reset, so the reset reaches it
  input  logic test_enable,  // scan_en
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
