// One register stage of the capture readout chain.
module cap_stage #(
  parameter int SOURCES = 3,
  parameter int WIDTH = 289   // {last, user, data}
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic [SOURCES-1:0]            in_valid,    // one at a time
  input  logic [SOURCES-1:0][WIDTH-1:0] in_beat,
  output logic                          out_valid,
  output logic [WIDTH-1:0]              out_beat
);

  logic [WIDTH-1:0] merged;
  logic             gclk;

  // Only the granted partition sends, so the sources are ORed, each masked by its valid.
  always_comb begin
    merged = '0;
    for (int i = 0; i < SOURCES; i++) begin
      merged = merged | (in_beat[i] & {WIDTH{in_valid[i]}});
    end
  end

  lea_clk_gate u_gate (
    .clk        (clk),
    .enable     (|in_valid),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    out_beat <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |in_valid;
    end
  end

endmodule
