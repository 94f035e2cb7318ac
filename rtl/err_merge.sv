// Merge tree of the eight error streams onto err_tdata.
module err_merge
  import lea_pkg::*;
(
  input  logic                  clk,
  input  logic [LANES-1:0]       rst_region_n,   // above each partition
  input  logic                  rst_root_n,     // root and output buffer
  input  logic [1:0]            rst_counts_n,   // records, markers
  input  logic                  test_enable,

  // PARTITIONS
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][63:0] lane_data,
  input  logic [LANES-1:0][31:0] lane_wm,
  output logic [LANES-1:0]       lane_credit,

  // STREAM
  output logic [63:0]            err_tdata,
  output logic                   err_tvalid,
  input  logic                   err_tready,

  // COUNTERS
  output logic [31:0]            records,
  output logic [31:0]            markers
);

  localparam int ROOT_PLACES = 4;   // covers the four-cycle credit loop of the root

  logic [3:0]        leaf_valid;
  logic [3:0][63:0]  leaf_data;
  logic [3:0][31:0]  leaf_wm;
  logic [3:0]        leaf_credit;
  logic [1:0]        branch_valid;
  logic [1:0][63:0]  branch_data;
  logic [1:0][31:0]  branch_wm;
  logic [1:0]        branch_credit;
  logic              root_valid;
  logic [63:0]       root_data;
  logic [31:0]       root_wm_unused;
  logic              root_credit;
  logic              out_fill_valid_unused;
  logic [63:0]       out_fill_unused;
  logic [2:0]        out_level_unused;
  logic              sent;
  logic              record_sent;
  logic              marker_sent;

  // LEAF NODES ABOVE PARTITION PAIRS
  // A leaf takes the reset of its pair's partition nearer the centre.
  for (genvar j = 0; j < 4; j++) begin : g_leaf
    logic node_rst_n;

    assign node_rst_n = rst_region_n[j < 2 ? 2*j+1 : 2*j];

    err_node u_node (
      .clk        (clk),
      .rst_n      (node_rst_n),
      .test_enable(test_enable),
      .low_valid  (lane_valid[2*j]),
      .low_data   (lane_data[2*j]),
      .low_wm     (lane_wm[2*j]),
      .low_credit (lane_credit[2*j]),
      .high_valid (lane_valid[2*j+1]),
      .high_data  (lane_data[2*j+1]),
      .high_wm    (lane_wm[2*j+1]),
      .high_credit(lane_credit[2*j+1]),
      .out_valid  (leaf_valid[j]),
      .out_data   (leaf_data[j]),
      .out_wm     (leaf_wm[j]),
      .out_credit (leaf_credit[j])
    );
  end

  // BRANCH NODES AT THE QUARTER POINTS
  // A branch takes the reset of the partition on the centre side of its quarter point.
  for (genvar j = 0; j < 2; j++) begin : g_branch
    logic node_rst_n;

    assign node_rst_n = rst_region_n[j == 0 ? 2 : 5];

    err_node u_node (
      .clk        (clk),
      .rst_n      (node_rst_n),
      .test_enable(test_enable),
      .low_valid  (leaf_valid[2*j]),
      .low_data   (leaf_data[2*j]),
      .low_wm     (leaf_wm[2*j]),
      .low_credit (leaf_credit[2*j]),
      .high_valid (leaf_valid[2*j+1]),
      .high_data  (leaf_data[2*j+1]),
      .high_wm    (leaf_wm[2*j+1]),
      .high_credit(leaf_credit[2*j+1]),
      .out_valid  (branch_valid[j]),
      .out_data   (branch_data[j]),
      .out_wm     (branch_wm[j]),
      .out_credit (branch_credit[j])
    );
  end

  // ROOT AT THE CENTRE
  err_node #(
    .OUT_CREDITS(ROOT_PLACES)
  ) u_root (
    .clk        (clk),
    .rst_n      (rst_root_n),
    .test_enable(test_enable),
    .low_valid  (branch_valid[0]),
    .low_data   (branch_data[0]),
    .low_wm     (branch_wm[0]),
    .low_credit (branch_credit[0]),
    .high_valid (branch_valid[1]),
    .high_data  (branch_data[1]),
    .high_wm    (branch_wm[1]),
    .high_credit(branch_credit[1]),
    .out_valid  (root_valid),
    .out_data   (root_data),
    .out_wm     (root_wm_unused),
    .out_credit (root_credit)
  );

  // OUTPUT BUFFER
  item_queue #(
    .WIDTH(64),
    .DEPTH(ROOT_PLACES),
    .LATE_POP(1)
  ) u_out_queue (
    .clk        (clk),
    .rst_n      (rst_root_n),
    .test_enable(test_enable),
    .in_valid   (root_valid),
    .in_data    (root_data),
    .pop        (sent),
    .head_valid (err_tvalid),
    .head_data  (err_tdata),
    .fill_valid (out_fill_valid_unused),
    .fill_data  (out_fill_unused),
    .level      (out_level_unused)
  );

  assign sent = err_tvalid & err_tready;

  // The counters follow one cycle late, so err_tready reaches only the
  // output buffer within its cycle.
  always_ff @(posedge clk) begin
    if (!rst_root_n) begin
      root_credit <= 1'b0;
      record_sent <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      root_credit <= sent;
      record_sent <= sent & ~err_tdata[REC_MARKER];
      marker_sent <= sent & err_tdata[REC_MARKER];
    end
  end

  // COUNTERS
  event_counter u_records (
    .clk        (clk),
    .rst_n      (rst_counts_n[0]),
    .test_enable(test_enable),
    .increment  (record_sent),
    .value      (records)
  );

  event_counter u_markers (
    .clk        (clk),
    .rst_n      (rst_counts_n[1]),
    .test_enable(test_enable),
    .increment  (marker_sent),
    .value      (markers)
  );

endmodule
