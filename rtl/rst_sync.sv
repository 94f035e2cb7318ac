// Reset synchronizers and the pipelined core reset tree along the strip.
module rst_sync
  import lea_pkg::*;
#(
  parameter int CENTRE_COPIES = 10
) (
  input  logic                     clk_core,
  input  logic                     clk_reg,
  input  logic                     rst_core_n,          // asynchronous pin
  input  logic                     rst_reg_n,           // asynchronous pin
  output logic                     rst_west_margin_n,   // core side of the register port
  output logic [LANES-1:0]         rst_region_n,        // strip logic above each partition
  output logic [LANES-1:0]         rst_lane_n,          // partition rst_n
  output logic [CENTRE_COPIES-1:0] rst_centre_n,        // strip centre, the lower half from the west
  output logic                     rst_east_margin_n,   // xtrig_out registers
  output logic                     rst_host_n           // clk_reg side of the register port
);

  logic core_n;
  logic west_half_n;
  logic east_half_n;

  // SYNCHRONIZERS
  // The raw pin is only the data input of the three flops, which shift its level in.
  lea_sync u_core_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (rst_core_n),
    .q    (core_n)
  );

  lea_sync u_reg_sync (
    .clk  (clk_reg),
    .rst_n(1'b1),
    .d    (rst_reg_n),
    .q    (rst_host_n)
  );

  // HALVES
  // Every copy of the tree is kept apart in synthesis, because each drives its
  // own part of the strip. All outputs are two stages behind the synchronizer,
  // so the whole strip enters and leaves reset on the same edge.
  (* keep *) always_ff @(posedge clk_core) begin
    west_half_n <= core_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    east_half_n <= core_n;
  end

  // REGIONS
  (* keep *) always_ff @(posedge clk_core) begin
    rst_west_margin_n <= west_half_n;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_region
    (* keep *) always_ff @(posedge clk_core) begin
      rst_region_n[k] <= k < LANES / 2 ? west_half_n : east_half_n;
    end

    (* keep *) always_ff @(posedge clk_core) begin
      rst_lane_n[k] <= k < LANES / 2 ? west_half_n : east_half_n;
    end
  end

  for (genvar i = 0; i < CENTRE_COPIES; i++) begin : g_centre
    (* keep *) always_ff @(posedge clk_core) begin
      rst_centre_n[i] <= i < CENTRE_COPIES / 2 ? west_half_n : east_half_n;
    end
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_east_margin_n <= east_half_n;
  end

endmodule
