// Clock gate model for the reset check, in which an unknown enable passes no clock.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  // A plain AND would give X on an unknown enable, and Icarus takes the rise
  // from 0 to X as a clock edge, so every register behind the gate would take
  // its reset whether the gate opens or not.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
