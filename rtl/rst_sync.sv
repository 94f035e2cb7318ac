// Reset synchronizers and the pipelined resets of the strip and the partitions.
module rst_sync
  import lea_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_reg,
  input  logic             rst_core_n,     // asynchronous pin
  input  logic             rst_reg_n,      // asynchronous pin
  output logic             rst_centre_n,   // strip centre and the port registers
  output logic             rst_west_n,     // west half of the strip
  output logic             rst_east_n,     // east half of the strip
  output logic [LANES-1:0] rst_lane_n,     // partition rst_n
  output logic             rst_host_n      // clk_reg side of the register port
);

  // SYNCHRONIZERS
  // The raw pin is only the data input of the three flops, which shift its level in.
  lea_sync u_core_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (rst_core_n),
    .q    (rst_centre_n)
  );

  lea_sync u_reg_sync (
    .clk  (clk_reg),
    .rst_n(1'b1),
    .d    (rst_reg_n),
    .q    (rst_host_n)
  );

  // PIPELINE
  // Quarter points, then a tap above each partition. The copies are kept apart
  // in synthesis, because each drives its own part of the strip.
  (* keep *) always_ff @(posedge clk_core) begin
    rst_west_n <= rst_centre_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_east_n <= rst_centre_n;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    (* keep *) always_ff @(posedge clk_core) begin
      rst_lane_n[k] <= k < LANES / 2 ? rst_west_n : rst_east_n;
    end
  end

endmodule
