// Register port: 4-phase bridge into clk_core, register chain and top registers.
module reg_port
  import lea_pkg::*;
(
  // HOST SIDE
  input  logic                   clk_reg,
  input  logic                   rst_host_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:2]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_ack,

  // CORE SIDE
  input  logic                   clk,
  input  logic                   rst_margin_n,   // west margin
  input  logic [LANES-1:0]       rst_region_n,   // above each partition
  input  logic                   rst_centre_n,   // top register access
  input  logic                   test_enable,

  // PARTITIONS
  output logic [LANES-1:0]       lane_req,
  output logic [LANES-1:0]       lane_we,
  output logic [LANES-1:0][11:0] lane_addr,
  output logic [LANES-1:0][31:0] lane_wdata,
  input  logic [LANES-1:0]       lane_ack,
  input  logic [LANES-1:0][31:0] lane_rdata,

  // TOP REGISTERS
  output logic [7:0]             map_write,
  output logic                   mask_write,
  output logic                   fire,
  output logic                   ts_load,
  output logic                   ts_read,
  output logic [31:0]            write_data,
  input  logic [7:0][15:0]       map,
  input  logic [15:0]            mask,
  input  logic [31:0]            ts_count_low,
  input  logic [31:0]            ts_high_copy,
  input  logic [31:0]            err_records,
  input  logic [31:0]            err_markers,
  input  logic [31:0]            cap_beats
);

  localparam int REQUEST_BITS = 47;   // {we, addr[15:2], wdata}
  localparam int PAIRS = LANES / 2;

  logic                                 req_q;
  logic                                 in_reset;
  logic                                 waiting_low;
  logic                                 requesting;
  logic                                 acking;
  logic                                 ack_seen;
  logic [REQUEST_BITS-1:0]              hold;
  logic                                 hold_gclk;
  logic                                 rdata_gclk;
  logic                                 req_seen;
  logic                                 busy;
  logic                                 done;
  logic                                 issue;
  logic                                 issue_valid;
  logic [REQUEST_BITS-1:0]              issue_request;
  logic                                 issue_gclk;
  logic [31:0]                          rdata_hold;
  logic                                 rdata_hold_gclk;
  logic [PAIRS-2:0]                     fwd_valid;
  logic [PAIRS-1:0][REQUEST_BITS-1:0]   fwd_request;
  logic [PAIRS-1:0]                     ret_valid;
  logic [PAIRS:1]                       chain_valid;   // ret_valid, and 0 past the east end
  logic [PAIRS:0][31:0]                 ret_data;
  logic                                 top_req;
  logic                                 tap_we;
  logic [15:2]                          tap_addr;
  logic [31:0]                          tap_wdata;
  logic                                 tap_write;
  logic [31:0]                          read_value;
  logic                                 top_ack;
  logic [31:0]                          top_rdata;
  logic                                 top_gclk;

  // HOST SIDE IN CLK_REG
  // reg_req is sampled in reset too, so that a request still held when the
  // reset ends is not taken for a low level.
  always_ff @(posedge clk_reg) begin
    req_q <= reg_req;
  end

  // Address and data are taken while the port is idle and held for the core.
  lea_clk_gate u_hold_gate (
    .clk        (clk_reg),
    .enable     (~requesting & ~acking),
    .test_enable(test_enable),
    .gclk       (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold <= {reg_we, reg_addr, reg_wdata};
  end

  lea_sync u_ack_sync (
    .clk  (clk_reg),
    .rst_n(rst_host_n),
    .d    (done),
    .q    (ack_seen)
  );

  // A request still held from before the reset is not taken. A low reg_req
  // seen in the reset counts, because the synchronized reset ends three cycles
  // after the pin and the host may start its first access in that time.
  always_ff @(posedge clk_reg) begin
    if (!rst_host_n) begin
      in_reset <= 1'b1;
      waiting_low <= req_q & (waiting_low | ~in_reset);
      requesting <= 1'b0;
      acking <= 1'b0;
    end else begin
      in_reset <= 1'b0;
      if (waiting_low && !req_q) begin
        waiting_low <= 1'b0;
      end
      if (!waiting_low && !requesting && !acking && req_q && !ack_seen) begin
        requesting <= 1'b1;
      end
      if (requesting && ack_seen) begin
        requesting <= 1'b0;
        acking <= 1'b1;
      end
      if (acking && !req_q) begin
        acking <= 1'b0;
      end
    end
  end

  assign reg_ack = acking;

  // The core holds its read data while its acknowledge is high.
  lea_clk_gate u_rdata_gate (
    .clk        (clk_reg),
    .enable     ((requesting & ack_seen) | ~rst_host_n),
    .test_enable(test_enable),
    .gclk       (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!rst_host_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

  // CORE SIDE IN CLK_CORE
  // The request synchronizer restarts with the core reset, so a request held
  // through the reset reaches a partition only after the partition has left
  // reset.
  lea_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_margin_n),
    .d    (requesting),
    .q    (req_seen)
  );

  assign issue = req_seen & ~busy & ~done;

  always_ff @(posedge clk) begin
    if (!rst_margin_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      if (issue) begin
        busy <= 1'b1;
      end
      if (busy && ret_valid[0]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (done && !req_seen) begin
        done <= 1'b0;
      end
    end
  end

  lea_clk_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(test_enable),
    .gclk       (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_request <= hold;
  end

  lea_clk_gate u_rdata_hold_gate (
    .clk        (clk),
    .enable     (busy & ret_valid[0]),
    .test_enable(test_enable),
    .gclk       (rdata_hold_gclk)
  );

  always_ff @(posedge rdata_hold_gclk) begin
    rdata_hold <= ret_data[0];
  end

  // FORWARD CHAIN, ONE STAGE ABOVE EACH PARTITION PAIR
  // A request goes on only as far as its target, the top registers being
  // served from the third stage at the centre. A stage takes the reset of its
  // pair's partition nearer the centre, and each request register that of
  // its own partition.
  for (genvar j = 0; j < PAIRS; j++) begin : g_forward
    logic                    prev_valid;
    logic [REQUEST_BITS-1:0] prev_request;
    logic                    prev_lane_space;
    logic [2:0]              prev_lane;
    logic                    needed;
    logic                    stage_gclk;
    logic [REQUEST_BITS-1:0] request_q;

    assign prev_lane_space = prev_request[REQUEST_BITS-2];
    assign prev_lane = prev_request[REQUEST_BITS-3:REQUEST_BITS-5];

    if (j == 0) begin : g_first
      assign prev_valid = issue_valid;
      assign prev_request = issue_request;
      assign needed = 1'b1;
    end else begin : g_next
      assign prev_valid = fwd_valid[j-1];
      assign prev_request = fwd_request[j-1];
      assign needed = prev_lane_space ? prev_lane[2:1] >= 2'(j) : j <= 2;
    end

    lea_clk_gate u_gate (
      .clk        (clk),
      .enable     (prev_valid & needed),
      .test_enable(test_enable),
      .gclk       (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
      request_q <= prev_request;
    end

    assign fwd_request[j] = request_q;

    if (j < PAIRS - 1) begin : g_valid
      always_ff @(posedge clk) begin
        if (!rst_region_n[j < PAIRS / 2 ? 2*j+1 : 2*j]) begin
          fwd_valid[j] <= 1'b0;
        end else begin
          fwd_valid[j] <= prev_valid & needed;
        end
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_region_n[2*j+i]) begin
          lane_req[2*j+i] <= 1'b0;
        end else begin
          lane_req[2*j+i] <= prev_valid & prev_lane_space & (prev_lane == 3'(2*j+i));
        end
      end

      assign lane_we[2*j+i] = fwd_request[j][REQUEST_BITS-1];
      assign lane_addr[2*j+i] = {fwd_request[j][41:32], 2'b00};
      assign lane_wdata[2*j+i] = fwd_request[j][31:0];
    end
  end

  // RETURN CHAIN
  // Only the addressed partition answers, so the stages OR the masked answers.
  // Each stage resets with the forward stage of its pair.
  assign chain_valid = {1'b0, ret_valid[PAIRS-1:1]};
  assign ret_data[PAIRS] = '0;

  for (genvar j = 0; j < PAIRS; j++) begin : g_return
    logic [3:0]       source_valid;
    logic [3:0][31:0] source_data;
    logic [31:0]      merged;
    logic             stage_gclk;
    logic [31:0]      data_q;

    assign source_valid = {lane_ack[2*j+1], lane_ack[2*j], chain_valid[j+1], j == 1 ? top_ack : 1'b0};
    assign source_data = {lane_rdata[2*j+1], lane_rdata[2*j], ret_data[j+1], top_rdata};

    always_comb begin
      merged = '0;
      for (int i = 0; i < 4; i++) begin
        merged = merged | (source_data[i] & {32{source_valid[i]}});
      end
    end

    lea_clk_gate u_gate (
      .clk        (clk),
      .enable     (|source_valid),
      .test_enable(test_enable),
      .gclk       (stage_gclk)
    );

    always_ff @(posedge stage_gclk) begin
      data_q <= merged;
    end

    assign ret_data[j] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_region_n[j < PAIRS / 2 ? 2*j+1 : 2*j]) begin
        ret_valid[j] <= 1'b0;
      end else begin
        ret_valid[j] <= |source_valid;
      end
    end
  end

  // TOP REGISTER ACCESS AT THE CENTRE
  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      top_req <= 1'b0;
      top_ack <= 1'b0;
    end else begin
      top_req <= fwd_valid[1] & ~fwd_request[1][REQUEST_BITS-2];
      top_ack <= top_req;
    end
  end

  assign tap_we = fwd_request[2][REQUEST_BITS-1];
  assign tap_addr = fwd_request[2][REQUEST_BITS-2:32];
  assign tap_wdata = fwd_request[2][31:0];
  assign tap_write = top_req & tap_we;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      map_write[j] = tap_write & (tap_addr == 14'((ADDR_XTRIG_MAP + 16'(4 * j)) >> 2));
    end
  end

  assign mask_write = tap_write & (tap_addr == ADDR_CAP_TRIG_MASK[15:2]);
  assign fire = tap_write & (tap_addr == ADDR_TOP_CTRL[15:2]) & tap_wdata[0];
  assign ts_load = tap_write & (tap_addr == ADDR_TS_LOW[15:2]);
  assign ts_read = top_req & ~tap_we & (tap_addr == ADDR_TS_LOW[15:2]);
  assign write_data = tap_wdata;

  always_comb begin
    read_value = '0;
    if (tap_addr == ADDR_TOP_ID[15:2]) begin
      read_value = TOP_ID_VALUE;
    end
    if (tap_addr == ADDR_CAP_TRIG_MASK[15:2]) begin
      read_value = {16'd0, mask};
    end
    for (int j = 0; j < 8; j++) begin
      if (tap_addr == 14'((ADDR_XTRIG_MAP + 16'(4 * j)) >> 2)) begin
        read_value = {16'd0, map[j]};
      end
    end
    if (tap_addr == ADDR_TS_LOW[15:2]) begin
      read_value = ts_count_low;
    end
    if (tap_addr == ADDR_TS_HIGH[15:2]) begin
      read_value = ts_high_copy;
    end
    if (tap_addr == ADDR_ERR_RECORDS[15:2]) begin
      read_value = err_records;
    end
    if (tap_addr == ADDR_ERR_MARKERS[15:2]) begin
      read_value = err_markers;
    end
    if (tap_addr == ADDR_CAP_BEATS[15:2]) begin
      read_value = cap_beats;
    end
  end

  lea_clk_gate u_top_gate (
    .clk        (clk),
    .enable     (top_req),
    .test_enable(test_enable),
    .gclk       (top_gclk)
  );

  always_ff @(posedge top_gclk) begin
    top_rdata <= read_value;
  end

endmodule
