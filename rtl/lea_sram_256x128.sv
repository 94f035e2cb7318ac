// Single-port 256x128 SRAM behind the kit's fakeram_256x128 macro.
module lea_sram_256x128 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata   // valid in the cycle after a read only
);

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
