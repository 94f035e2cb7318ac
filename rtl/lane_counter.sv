// Saturating 32-bit event counter of a lane register.
module lane_counter #(
  parameter int INC_WIDTH = 1          // 1 to 3
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 clear,
  input  logic [INC_WIDTH-1:0] inc,
  output logic [31:0]          count
);

  logic        count_clk;
  logic [3:0]  low_sum;
  logic [29:0] high_sum;

  lea_clk_gate u_gate (
    .clk        (clk_core),
    .enable     (!rst_n || clear || (inc != '0)),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  // The high bits are incremented straight from the register, in parallel
  // with the low add, to keep the carry chain out of series with it.
  assign low_sum = {1'b0, count[2:0]} + 4'(inc);
  assign high_sum = {1'b0, count[31:3]} + 30'd1;

  // A clear wins over the increment of its cycle.
  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (low_sum[3] && high_sum[29]) begin
      count <= '1;
    end else if (low_sum[3]) begin
      count <= {high_sum[28:0], low_sum[2:0]};
    end else begin
      count <= {count[31:3], low_sum[2:0]};
    end
  end

endmodule
