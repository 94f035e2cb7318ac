// Single-port 256x32 SRAM behind the kit's fakeram7_256x32 macro.
module lea_sram_256x32 (
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rdata   // valid in the cycle after a read only
);

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
