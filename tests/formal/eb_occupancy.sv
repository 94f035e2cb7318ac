// Formal harness for the elastic buffer's occupancy in front of capture's port arbitration.
module eb_occupancy
  import lea_pkg::*;
#(
  parameter int HALF_ENTRIES = EB_ENTRIES / 2   // full entries from which capture writes first
) (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         st_valid,
  input  logic [31:0]  st_data,
  input  logic         st_prim,
  input  logic [19:0]  ts_low,

  input  logic         cfg_capture,
  input  logic [15:0]  cap_cfg,
  input  logic         trig,
  input  logic         cap_grant,
  input  logic         cap_credit
);

  localparam int RATE_CYCLES = 15;
  localparam int RATE_DWORDS = 8;
  localparam int HELD_BITS = $clog2(4 * EB_ENTRIES + 1) + 2;

  // UNITS AS IN LEA_LANE
  // Grants and credits are free inputs, so readout may stall for any time and
  // in any pattern that cap_tready can cause.
  logic         eb_valid;
  logic [127:0] eb_data;
  logic [3:0]   eb_prim;
  logic [19:0]  eb_time;
  logic         eb_gap;
  logic         eb_half;
  logic         eb_pop;
  logic         inc_eb_overflow;
  logic         cap_half;
  logic         cap_pend;
  logic         cap_valid;
  logic [255:0] cap_data;
  logic [31:0]  cap_user;
  logic         cap_last;
  logic         cap_filling;
  logic         cap_waiting;
  logic [2:0]   inc_refused;

  elastic_buf u_elastic_buf (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .st_valid       (st_valid),
    .st_data        (st_data),
    .st_prim        (st_prim),
    .ts_low         (ts_low),
    .eb_valid       (eb_valid),
    .eb_data        (eb_data),
    .eb_prim        (eb_prim),
    .eb_time        (eb_time),
    .eb_gap         (eb_gap),
    .eb_half        (eb_half),
    .eb_pop         (eb_pop),
    .inc_eb_overflow(inc_eb_overflow)
  );

  capture u_capture (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cfg_capture(cfg_capture),
    .cap_cfg    (cap_cfg),
    .trig       (trig),
    .eb_valid   (eb_valid),
    .eb_data    (eb_data),
    .eb_prim    (eb_prim),
    .eb_time    (eb_time),
    .eb_gap     (eb_gap),
    .eb_half    (cap_half),
    .eb_pop     (eb_pop),
    .cap_pend   (cap_pend),
    .cap_grant  (cap_grant),
    .cap_credit (cap_credit),
    .cap_valid  (cap_valid),
    .cap_data   (cap_data),
    .cap_user   (cap_user),
    .cap_last   (cap_last),
    .cap_filling(cap_filling),
    .cap_waiting(cap_waiting),
    .inc_refused(inc_refused)
  );

  // BUFFER STATE
  logic [$clog2(EB_ENTRIES + 1)-1:0] full_count;
  logic [1:0]                        write_position;
  logic [HELD_BITS-1:0]              entries_used;     // full entries and the one being filled

  assign full_count = u_elastic_buf.full_count;
  assign write_position = u_elastic_buf.write_position;
  assign entries_used = HELD_BITS'(full_count) + HELD_BITS'(write_position != 2'd0);

  // HALF-FULL THRESHOLD
  // Any other value replaces the buffer's eb_half at capture, to show that a
  // threshold set too high is caught.
  if (HALF_ENTRIES == EB_ENTRIES / 2) begin : g_lane_half
    assign cap_half = eb_half;
  end else begin : g_moved_half
    assign cap_half = full_count >= HALF_ENTRIES;
  end

  // RESET
  // Checks start after the first clock edge with the reset asserted, and the
  // reset is assumed on the first edge.
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      a_first_reset: assume (!rst_n);
    end
  end

  // INPUT RATE
  // At most 8 kept dwords in any 15 consecutive cycles, the 128b/150b payload
  // at full duty, with bursts of any shape inside the window.
  logic [RATE_CYCLES-2:0] recent;   // st_valid of the last 14 cycles

  always_ff @(posedge clk_core) begin
    recent <= {recent[RATE_CYCLES-3:0], st_valid};
  end

  always_comb begin
    a_rate: assume ($countones(recent) + int'(st_valid) <= RATE_DWORDS);
  end

  // DWORD ACCOUNT
  // Dwords offered to the buffer less four for every entry capture takes.
  logic [HELD_BITS-1:0] held;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + HELD_BITS'(st_valid) - (eb_pop ? HELD_BITS'(4) : '0);
    end
  end

  // PROPERTIES
  always_comb begin
    if (reset_seen) begin
      p_occupancy: assert (entries_used <= HELD_BITS'(EB_ENTRIES));
      p_threshold: assert (entries_used <= HELD_BITS'(HALF_ENTRIES));
      p_no_overflow: assert (!inc_eb_overflow);
      p_account: assert (held == 4 * HELD_BITS'(full_count) + HELD_BITS'(write_position));
      p_offer: assert (eb_valid == (held >= HELD_BITS'(4)));
      p_pop: assert (!eb_pop || eb_valid);
    end
  end

  // REACH
  always_comb begin
    if (reset_seen) begin
      c_half: cover (full_count == EB_ENTRIES / 2);
      c_readout_holds: cover (eb_valid && cfg_capture && !eb_pop);
    end
  end

endmodule
