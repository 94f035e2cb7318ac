// Error runs, boundary markers and the lane's error stream.
module err_tag
  import lea_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_id,

  input  logic        cfg_log,
  input  logic [31:0] ts_low,
  input  logic        ts_mark,
  input  logic        ts_clear,

  // dword stream
  input  logic        dw_valid,
  input  logic        dw_sof,
  input  logic [2:0]  dw_code,
  input  logic [2:0]  dw_disp,
  input  logic        dw_fec_first,
  input  logic [1:0]  dw_fec_corr,
  input  logic        dw_fec_uncorr,

  // error stream
  output logic        err_valid,
  output logic [63:0] err_data,
  output logic [31:0] err_wm,
  input  logic        err_credit,

  output logic        log_not_empty,
  output logic        inc_log_drop
);

  // DWORD CLASS
  logic       code_hit;
  logic       disp_hit;
  logic       uncorr_hit;
  logic       corr_hit;
  logic       error_hit;
  logic [1:0] error_class;
  logic [2:0] error_count;

  assign code_hit = dw_code != 3'd0;
  assign disp_hit = dw_disp != 3'd0;
  assign uncorr_hit = dw_fec_first && dw_fec_uncorr;
  assign corr_hit = dw_fec_first && (dw_fec_corr != 2'd0);
  assign error_hit = dw_valid && cfg_log && (code_hit || disp_hit || uncorr_hit || corr_hit);

  always_comb begin
    if (code_hit) begin
      error_class = CLASS_CODE;
      error_count = dw_code;
    end else if (disp_hit) begin
      error_class = CLASS_DISP;
      error_count = dw_disp;
    end else if (uncorr_hit) begin
      error_class = CLASS_FEC_UNCORR;
      error_count = 3'd1;
    end else begin
      error_class = CLASS_FEC_CORR;
      error_count = {1'b0, dw_fec_corr};
    end
  end

  // TAG STAGE
  logic        tag_error;
  logic [1:0]  tag_class;
  logic [2:0]  tag_count;
  logic        tag_mark;
  logic        tag_clear;
  logic [31:0] tag_time;
  logic        tag_time_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
      tag_mark <= 1'b0;
    end else begin
      tag_error <= error_hit;
      tag_mark <= ts_mark;
    end
  end

  always_ff @(posedge clk_core) begin
    tag_class <= error_class;
    tag_count <= error_count;
    tag_clear <= ts_clear;
  end

  lea_clk_gate u_tag_time_gate (
    .clk        (clk_core),
    .enable     (error_hit),
    .test_enable(scan_en),
    .gclk       (tag_time_clk)
  );

  always_ff @(posedge tag_time_clk) begin
    tag_time <= ts_low;
  end

  // FRAME AND OFFSET
  // Both change with the dword entering the tag stage, so they describe it.
  logic [8:0] frame;
  logic [9:0] offset;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame <= '0;
      offset <= '0;
    end else if (dw_valid) begin
      if (dw_sof) begin
        frame <= frame + 9'd1;
        offset <= '0;
      end else if (offset != 10'd1023) begin
        offset <= offset + 10'd1;
      end
    end
  end

  // BOUNDARIES
  // Counted as the boundary enters the tag stage, so its marker reads the new values.
  logic [15:0] sequence_number;
  logic [31:0] high_time;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sequence_number <= '0;
      high_time <= '0;
    end else if (ts_mark) begin
      sequence_number <= sequence_number + 16'd1;
      high_time <= ts_clear ? 32'd0 : high_time + 32'd1;
    end
  end

  // RUN
  logic        run_open;
  logic [1:0]  run_class;
  logic [5:0]  run_count;
  logic [3:0]  run_quiet;
  logic [31:0] run_time;
  logic [8:0]  run_frame;
  logic [9:0]  run_offset;
  logic        run_clk;

  logic        join_run;
  logic [6:0]  run_sum;
  logic        run_full;
  logic        run_close;
  logic        run_start;
  logic [5:0]  close_count;
  logic [5:0]  start_count;

  assign join_run = tag_error && run_open && !tag_mark && (tag_class == run_class);
  assign run_sum = {1'b0, run_count} + {4'd0, tag_count};
  assign run_full = run_sum >= 7'(RUN_COUNT_MAX);

  // A run closes in its 16th cycle without an error, so an error 16 cycles
  // after the last one still joins it.
  assign run_close = run_open && (tag_mark
                                  || (tag_error && !join_run)
                                  || (join_run && run_full)
                                  || (!tag_error && (run_quiet == 4'(RUN_GAP_CYCLES - 1))));

  assign run_start = tag_error && (!join_run || (run_full && (run_sum != 7'(RUN_COUNT_MAX))));
  assign close_count = (join_run && run_full) ? 6'(RUN_COUNT_MAX) : run_count;
  assign start_count = join_run ? 6'(run_sum - 7'(RUN_COUNT_MAX)) : {3'd0, tag_count};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run_open <= 1'b0;
    end else if (run_start) begin
      run_open <= 1'b1;
    end else if (run_close) begin
      run_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (run_start) begin
      run_class <= tag_class;
      run_count <= start_count;
      run_quiet <= '0;
    end else if (join_run) begin
      run_count <= run_sum[5:0];
      run_quiet <= '0;
    end else if (run_open) begin
      run_quiet <= run_quiet + 4'd1;
    end
  end

  lea_clk_gate u_run_gate (
    .clk        (clk_core),
    .enable     (run_start),
    .test_enable(scan_en),
    .gclk       (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_time <= tag_time;
    run_frame <= frame;
    run_offset <= offset;
  end

  // CLOSED RECORD AND MARKER
  logic [63:0] record;
  logic [31:0] tail_wm;

  assign record = {1'b0, lane_id, run_class, 1'b0, close_count, run_frame, run_offset, run_time};

  // The open run and the tag stage come after everything in the log.
  always_comb begin
    if (run_open) begin
      tail_wm = run_time;
    end else if (tag_mark) begin
      tail_wm = '1;
    end else if (tag_error) begin
      tail_wm = tag_time;
    end else begin
      tail_wm = ts_low;
    end
  end

  err_log u_log (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lane_id      (lane_id),
    .record_valid (run_close),
    .record       (record),
    .marker_valid (tag_mark),
    .marker_clear (tag_clear),
    .marker_number(sequence_number),
    .marker_high  (high_time),
    .tail_wm      (tail_wm),
    .err_valid    (err_valid),
    .err_data     (err_data),
    .err_wm       (err_wm),
    .err_credit   (err_credit),
    .log_not_empty(log_not_empty),
    .inc_log_drop (inc_log_drop)
  );

endmodule
