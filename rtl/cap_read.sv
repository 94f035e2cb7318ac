// Capture readout: burst grants, credits, readout chain and output buffer.
module cap_read
  import lea_pkg::*;
(
  input  logic                    clk,
  input  logic [LANES-1:0]        rst_region_n,   // above each partition
  input  logic                    rst_centre_n,   // output buffer, grants and credits
  input  logic                    rst_beats_n,
  input  logic                    test_enable,

  // PARTITIONS
  input  logic [LANES-1:0]        lane_pend,
  output logic [LANES-1:0]        lane_grant,
  output logic [LANES-1:0]        lane_credit,
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][255:0] lane_data,
  input  logic [LANES-1:0][31:0]  lane_user,
  input  logic [LANES-1:0]        lane_last,

  // STREAM
  output logic [255:0]            cap_tdata,
  output logic [31:0]             cap_tuser,
  output logic [2:0]              cap_tid,
  output logic                    cap_tlast,
  output logic                    cap_tvalid,
  input  logic                    cap_tready,

  // COUNTER
  output logic [31:0]             beats
);

  localparam int BEAT_BITS = 289;                      // {last, user, data}
  localparam int PLACES = 8;                           // output buffer beats
  localparam int PLACE_BITS = $clog2(PLACES + 1);

  logic [LANES-1:0][BEAT_BITS-1:0] lane_beat;
  logic [LANES-1:0]                stage_valid;
  logic [LANES-1:0][BEAT_BITS-1:0] stage_beat;
  logic                            west_valid;
  logic [BEAT_BITS-1:0]            west_beat;
  logic                            east_valid;
  logic [BEAT_BITS-1:0]            east_beat;
  logic [LANES-1:0]                pend_first;
  logic                            arrive_valid;
  logic [BEAT_BITS-1:0]            arrive_beat;
  logic                            arrive_last;
  logic                            sent;
  logic                            sent_q;
  logic [PLACE_BITS-1:0]           level;
  logic                            out_fill_valid_unused;
  logic [3+BEAT_BITS-1:0]          out_fill_unused;
  logic [LANES-1:0]                eligible;
  logic [2:0]                      pick;
  logic                            start;
  logic                            room;
  logic                            credit_now;
  logic                            burst_open;
  logic [2:0]                      burst_lane;
  logic [5:0]                      credits_sent;
  logic [PLACE_BITS-1:0]           claimed;
  logic                            grant_q;
  logic                            credit_q;
  logic [LANES-1:0]                lane_select;
  logic [1:0]                      mid_west_grant;
  logic [1:0]                      mid_west_credit;
  logic [1:0]                      mid_east_grant;
  logic [1:0]                      mid_east_credit;
  logic [LANES-1:0]                lane_grant_next;
  logic [LANES-1:0]                lane_credit_next;

  for (genvar k = 0; k < LANES; k++) begin : g_beat
    assign lane_beat[k] = {lane_last[k], lane_user[k], lane_data[k]};
  end

  // READOUT CHAIN
  // A stage stands above every partition, so that a partition's beats rise
  // straight into the strip and only the chain runs along it. The west chain
  // runs from lane 0 to lane 3, the east chain from lane 7 to lane 4.
  cap_stage #(
    .SOURCES(1),
    .WIDTH  (BEAT_BITS)
  ) u_stage0 (
    .clk        (clk),
    .rst_n      (rst_region_n[0]),
    .test_enable(test_enable),
    .in_valid   (lane_valid[0]),
    .in_beat    (lane_beat[0]),
    .out_valid  (stage_valid[0]),
    .out_beat   (stage_beat[0])
  );

  for (genvar k = 1; k < LANES / 2; k++) begin : g_west
    cap_stage #(
      .SOURCES(2),
      .WIDTH  (BEAT_BITS)
    ) u_stage (
      .clk        (clk),
      .rst_n      (rst_region_n[k]),
      .test_enable(test_enable),
      .in_valid   ({lane_valid[k], stage_valid[k-1]}),
      .in_beat    ({lane_beat[k], stage_beat[k-1]}),
      .out_valid  (stage_valid[k]),
      .out_beat   (stage_beat[k])
    );
  end

  cap_stage #(
    .SOURCES(1),
    .WIDTH  (BEAT_BITS)
  ) u_stage7 (
    .clk        (clk),
    .rst_n      (rst_region_n[LANES-1]),
    .test_enable(test_enable),
    .in_valid   (lane_valid[LANES-1]),
    .in_beat    (lane_beat[LANES-1]),
    .out_valid  (stage_valid[LANES-1]),
    .out_beat   (stage_beat[LANES-1])
  );

  for (genvar k = LANES / 2; k < LANES - 1; k++) begin : g_east
    cap_stage #(
      .SOURCES(2),
      .WIDTH  (BEAT_BITS)
    ) u_stage (
      .clk        (clk),
      .rst_n      (rst_region_n[k]),
      .test_enable(test_enable),
      .in_valid   ({lane_valid[k], stage_valid[k+1]}),
      .in_beat    ({lane_beat[k], stage_beat[k+1]}),
      .out_valid  (stage_valid[k]),
      .out_beat   (stage_beat[k])
    );
  end

  assign west_valid = stage_valid[LANES/2-1];
  assign west_beat = stage_beat[LANES/2-1];
  assign east_valid = stage_valid[LANES/2];
  assign east_beat = stage_beat[LANES/2];

  // PENDING WINDOWS
  // Every lane's cap_pend takes two stages, so windows that become pending in
  // one cycle are granted from the lowest lane. A partition lowers cap_pend by
  // the beat of its window's last row, which is then no later than that beat
  // here, so a finished window is never granted again.
  for (genvar k = 0; k < LANES; k++) begin : g_pend
    always_ff @(posedge clk) begin
      if (!rst_region_n[k]) begin
        pend_first[k] <= 1'b0;
      end else begin
        pend_first[k] <= lane_pend[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      eligible <= '0;
    end else begin
      eligible <= pend_first;
    end
  end

  // ARRIVAL AT THE CENTRE
  assign arrive_valid = west_valid | east_valid;
  assign arrive_beat = (west_beat & {BEAT_BITS{west_valid}}) | (east_beat & {BEAT_BITS{east_valid}});
  assign arrive_last = arrive_valid & arrive_beat[BEAT_BITS-1];

  // OUTPUT BUFFER
  item_queue #(
    .WIDTH(3 + BEAT_BITS),
    .DEPTH(PLACES),
    .RESET_HIGH_BITS(4),  // cap_tid and cap_tlast
    .LATE_POP(1)
  ) u_out_queue (
    .clk        (clk),
    .rst_n      (rst_centre_n),
    .test_enable(test_enable),
    .in_valid   (arrive_valid),
    .in_data    ({burst_lane, arrive_beat}),
    .pop        (sent),
    .head_valid (cap_tvalid),
    .head_data  ({cap_tid, cap_tlast, cap_tuser, cap_tdata}),
    .fill_valid (out_fill_valid_unused),
    .fill_data  (out_fill_unused),
    .level      (level)
  );

  assign sent = cap_tvalid & cap_tready;

  // The beat count follows one cycle late, so cap_tready reaches only the
  // output buffer within its cycle.
  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= sent;
    end
  end

  event_counter u_beats (
    .clk        (clk),
    .rst_n      (rst_beats_n),
    .test_enable(test_enable),
    .increment  (sent_q),
    .value      (beats)
  );

  // BURST GRANT
  always_comb begin
    logic       found;
    logic [2:0] candidate;

    pick = burst_lane;
    found = 1'b0;
    for (int step = 1; step <= LANES; step++) begin
      candidate = burst_lane + 3'(step);
      if (!found && eligible[candidate]) begin
        pick = candidate;
        found = 1'b1;
      end
    end
  end

  assign start = ~burst_open & (|eligible);

  // CREDITS
  // A credit claims one buffer place until its beat has been sent on cap_t*.
  // Claims left when the last beat arrives belong to beats that never come.
  assign room = level + claimed < PLACE_BITS'(PLACES);
  assign credit_now = burst_open & ~arrive_last & (credits_sent != 6'(CAP_BURST)) & room;

  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      burst_open <= 1'b0;
      burst_lane <= 3'd7;
      credits_sent <= '0;
      claimed <= '0;
      grant_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      grant_q <= start;
      credit_q <= credit_now;

      if (start) begin
        burst_open <= 1'b1;
        burst_lane <= pick;
        credits_sent <= '0;
      end else if (arrive_last) begin
        burst_open <= 1'b0;
      end else begin
        credits_sent <= credits_sent + 6'(credit_now);
      end

      if (arrive_last) begin
        claimed <= '0;
      end else begin
        claimed <= claimed + PLACE_BITS'(credit_now) - PLACE_BITS'(arrive_valid);
      end
    end
  end

  // GRANT AND CREDIT DELIVERY
  // Lanes 2 to 5 are driven from the centre, lanes 0, 1, 6 and 7 through one
  // more stage on the way, which stands above lane 2 or lane 5.
  assign lane_select = LANES'(1) << burst_lane;
  assign lane_grant_next = {mid_east_grant, lane_select[5:2] & {4{grant_q}}, mid_west_grant};
  assign lane_credit_next = {mid_east_credit, lane_select[5:2] & {4{credit_q}}, mid_west_credit};

  always_ff @(posedge clk) begin
    if (!rst_region_n[2]) begin
      mid_west_grant <= '0;
      mid_west_credit <= '0;
    end else begin
      mid_west_grant <= lane_select[1:0] & {2{grant_q}};
      mid_west_credit <= lane_select[1:0] & {2{credit_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_region_n[5]) begin
      mid_east_grant <= '0;
      mid_east_credit <= '0;
    end else begin
      mid_east_grant <= lane_select[7:6] & {2{grant_q}};
      mid_east_credit <= lane_select[7:6] & {2{credit_q}};
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_deliver
    always_ff @(posedge clk) begin
      if (!rst_region_n[k]) begin
        lane_grant[k] <= 1'b0;
        lane_credit[k] <= 1'b0;
      end else begin
        lane_grant[k] <= lane_grant_next[k];
        lane_credit[k] <= lane_credit_next[k];
      end
    end
  end

endmodule
