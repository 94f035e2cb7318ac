// Simulation model of the kit's fakeram_256x64 with its pin names: one read or write a cycle.
module fakeram_256x64 (
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [63:0]  wd_in,
  input  wire          clk,
  input  wire          ce_in,
  output reg  [63:0]  rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
