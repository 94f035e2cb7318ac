// Timestamp counter, its boundaries and the taps to the partitions.
module ts_gen
  import lea_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   ts_sync,        // asynchronous pin

  // REGISTER ACCESS
  input  logic                   load,           // TS_LOW write
  input  logic [31:0]            load_value,
  input  logic                   read,           // TS_LOW read
  output logic [31:0]            count_low,
  output logic [31:0]            high_copy,      // TS_HIGH

  // PARTITION TAPS
  output logic [LANES-1:0][31:0] lane_ts_low,
  output logic [LANES-1:0]       lane_ts_mark,
  output logic [LANES-1:0]       lane_ts_clear
);

  logic        sync_level;
  logic        sync_last;
  logic        rise;
  logic        wrap;
  logic [31:0] count_high;
  logic        mark;
  logic        clear;
  logic [33:0] quarter_west;   // {clear, mark, low}
  logic [33:0] quarter_east;
  logic        copy_gclk;

  // TS_SYNC EDGE
  lea_sync u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (ts_sync),
    .q    (sync_level)
  );

  // The last level is sampled during reset too, so a level that rose in reset
  // is not taken as an edge afterwards.
  always_ff @(posedge clk) begin
    sync_last <= sync_level;
  end

  assign rise = sync_level & ~sync_last;

  // COUNT
  assign wrap = &count_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      mark <= 1'b0;
      clear <= 1'b0;
    end else if (load) begin
      count_low <= load_value;
      count_high <= '0;
      mark <= 1'b1;
      clear <= 1'b1;
    end else if (rise) begin
      count_low <= '0;
      count_high <= '0;
      mark <= 1'b1;
      clear <= 1'b1;
    end else begin
      count_low <= count_low + 32'd1;
      if (wrap) begin
        count_high <= count_high + 32'd1;
      end
      mark <= wrap;
      clear <= 1'b0;
    end
  end

  // TS_HIGH COPY
  lea_clk_gate u_copy_gate (
    .clk        (clk),
    .enable     (read | ~rst_n),
    .test_enable(test_enable),
    .gclk       (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    if (!rst_n) begin
      high_copy <= '0;
    end else begin
      high_copy <= count_high;
    end
  end

  // DELIVERY
  // Two stages for every partition, the first at the quarter points. The copies
  // are kept apart in synthesis, because each drives its own part of the strip.
  (* keep *) always_ff @(posedge clk) begin
    quarter_west <= {clear, mark, count_low};
  end

  (* keep *) always_ff @(posedge clk) begin
    quarter_east <= {clear, mark, count_low};
  end

  for (genvar k = 0; k < LANES; k++) begin : g_tap
    (* keep *) always_ff @(posedge clk) begin
      {lane_ts_clear[k], lane_ts_mark[k], lane_ts_low[k]} <= k < LANES / 2 ? quarter_west : quarter_east;
    end
  end

endmodule
