// Two-input node of the time-ordered error record merge.
module err_node
  import lea_pkg::*;
#(
  parameter int OUT_CREDITS = ERR_CREDITS   // queue places at the receiver of the output
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // LOWER-LANE INPUT
  input  logic        low_valid,
  input  logic [63:0] low_data,
  input  logic [31:0] low_wm,
  output logic        low_credit,

  // HIGHER-LANE INPUT
  input  logic        high_valid,
  input  logic [63:0] high_data,
  input  logic [31:0] high_wm,
  output logic        high_credit,

  // OUTPUT
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [31:0] out_wm,
  input  logic        out_credit
);

  localparam int QUEUE_LEVEL_BITS = $clog2(ERR_CREDITS + 1);

  logic                        low_head_valid;
  logic [63:0]                 low_head;
  logic                        low_fill_valid;
  logic [63:0]                 low_fill;
  logic [31:0]                 low_fill_time;
  logic [31:0]                 low_time;
  logic                        low_time_gclk;
  logic [QUEUE_LEVEL_BITS-1:0] low_level_unused;
  logic                        high_head_valid;
  logic [63:0]                 high_head;
  logic                        high_fill_valid;
  logic [63:0]                 high_fill;
  logic [31:0]                 high_fill_time;
  logic [31:0]                 high_time;
  logic                        high_time_gclk;
  logic [QUEUE_LEVEL_BITS-1:0] high_level_unused;
  logic                        low_record;
  logic                        low_marker;
  logic                        high_record;
  logic                        high_marker;
  logic                        both_markers;
  logic                        markers_ready;
  logic                        markers_go;
  logic                        low_first;
  logic                        low_load;
  logic                        high_load;
  logic                        first_fill_fill;
  logic                        first_fill_time;
  logic                        first_time_fill;
  logic                        first_time_time;
  logic [15:0]                 seq_diff;
  logic                        seq_equal;
  logic                        low_seq_first;
  logic                        send_low;
  logic                        send_high;
  logic                        has_credit;
  logic                        send;
  logic                        low_pop;
  logic                        high_pop;
  logic [OUT_CREDITS-1:0]      credits;       // thermometer, bit i set while more than i credits are held
  logic                        out_gclk;

  // INPUT QUEUES
  item_queue #(
    .WIDTH(64),
    .DEPTH(ERR_CREDITS)
  ) u_low_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_valid   (low_valid),
    .in_data    (low_data),
    .pop        (low_pop),
    .head_valid (low_head_valid),
    .head_data  (low_head),
    .fill_valid (low_fill_valid),
    .fill_data  (low_fill),
    .level      (low_level_unused)
  );

  item_queue #(
    .WIDTH(64),
    .DEPTH(ERR_CREDITS)
  ) u_high_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_valid   (high_valid),
    .in_data    (high_data),
    .pop        (high_pop),
    .head_valid (high_head_valid),
    .head_data  (high_head),
    .fill_valid (high_fill_valid),
    .fill_data  (high_fill),
    .level      (high_level_unused)
  );

  // EFFECTIVE TIMES
  // Each input stands for the time of its head record, all ones for a marker, or
  // its watermark when empty, so one compare serves the order and the watermark.
  // The value is registered and reloaded whenever the head leaves or is empty.
  // The watermark thus takes one register, as an item takes one to enter its
  // queue, and always covers the items that are not in the queue yet.
  always_comb begin
    low_fill_time = low_fill[31:0];
    if (!low_fill_valid) begin
      low_fill_time = low_wm;
    end else if (low_fill[REC_MARKER]) begin
      low_fill_time = '1;
    end
  end

  always_comb begin
    high_fill_time = high_fill[31:0];
    if (!high_fill_valid) begin
      high_fill_time = high_wm;
    end else if (high_fill[REC_MARKER]) begin
      high_fill_time = '1;
    end
  end

  assign low_load = low_pop | ~low_head_valid;
  assign high_load = high_pop | ~high_head_valid;

  lea_clk_gate u_low_time_gate (
    .clk        (clk),
    .enable     (low_load),
    .test_enable(test_enable),
    .gclk       (low_time_gclk)
  );

  lea_clk_gate u_high_time_gate (
    .clk        (clk),
    .enable     (high_load),
    .test_enable(test_enable),
    .gclk       (high_time_gclk)
  );

  always_ff @(posedge low_time_gclk) begin
    low_time <= low_fill_time;
  end

  always_ff @(posedge high_time_gclk) begin
    high_time <= high_fill_time;
  end

  // HEADS
  assign low_record = low_head_valid & ~low_head[REC_MARKER];
  assign low_marker = low_head_valid & low_head[REC_MARKER];
  assign high_record = high_head_valid & ~high_head[REC_MARKER];
  assign high_marker = high_head_valid & high_head[REC_MARKER];
  assign both_markers = low_marker & high_marker;

  // TIME ORDER
  // The order of the two times is registered with them. All four pairs of the
  // old and the refilled times are compared ahead of the pops, which then only
  // select one, so the 32-bit compare stays out of the pop path.
  assign first_fill_fill = low_fill_time <= high_fill_time;
  assign first_fill_time = low_fill_time <= high_time;
  assign first_time_fill = low_time <= high_fill_time;
  assign first_time_time = low_time <= high_time;

  always_ff @(posedge clk) begin
    case ({low_load, high_load})
      2'b11: low_first <= first_fill_fill;
      2'b10: low_first <= first_fill_time;
      2'b01: low_first <= first_time_fill;
      default: low_first <= first_time_time;
    endcase
  end

  // SEQUENCE ORDER
  // Two markers at the heads are ordered from a compare registered in the cycle
  // before, which keeps the 16-bit serial compare out of the selection. A pair
  // of markers waits one cycle, and markers are rare.
  assign seq_diff = low_head[MARK_SEQ_HI:MARK_SEQ_LO] - high_head[MARK_SEQ_HI:MARK_SEQ_LO];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_ready <= 1'b0;
    end else begin
      markers_ready <= both_markers & ~low_pop & ~high_pop;
    end
  end

  always_ff @(posedge clk) begin
    seq_equal <= seq_diff == 16'd0;
    low_seq_first <= seq_diff[15] | (seq_diff == 16'd0);
  end

  // SELECTION
  assign markers_go = both_markers & markers_ready;
  assign send_low = (low_record & (high_marker | low_first)) | (markers_go & low_seq_first);
  assign send_high = (high_record & (low_marker | ~low_first)) | (markers_go & ~low_seq_first);
  assign has_credit = credits[0];
  assign send = has_credit & (send_low | send_high);
  assign low_pop = has_credit & send_low;
  assign high_pop = has_credit & (send_high | (markers_go & seq_equal));

  // OUTPUT AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '1;
      out_valid <= 1'b0;
      low_credit <= 1'b0;
      high_credit <= 1'b0;
    end else begin
      if (send && !out_credit) begin
        credits <= {1'b0, credits[OUT_CREDITS-1:1]};
      end else if (out_credit && !send) begin
        credits <= {credits[OUT_CREDITS-2:0], 1'b1};
      end
      out_valid <= send;
      low_credit <= low_pop;
      high_credit <= high_pop;
    end
  end

  lea_clk_gate u_out_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(test_enable),
    .gclk       (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= send_low ? low_head : high_head;
  end

  always_ff @(posedge clk) begin
    out_wm <= low_first ? low_time : high_time;
  end

endmodule
