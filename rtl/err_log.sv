// Error log in the 256x64 SRAM with its write register, credits and watermark.
module err_log
  import lea_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_id,

  input  logic        record_valid,
  input  logic [63:0] record,
  input  logic        marker_valid,    // follows the record of its cycle
  input  logic        marker_clear,
  input  logic [15:0] marker_number,
  input  logic [31:0] marker_high,
  input  logic [31:0] tail_wm,         // watermark of the items not yet at the log

  output logic        err_valid,
  output logic [63:0] err_data,
  output logic [31:0] err_wm,
  input  logic        err_credit,

  output logic        log_not_empty,
  output logic        inc_log_drop
);

  localparam int CREDIT_BITS = $clog2(ERR_CREDITS + 1);

  logic        write_valid;
  logic [63:0] write_item;
  logic        pending_valid;
  logic        pending_clear;
  logic [15:0] pending_number;
  logic [31:0] pending_high;
  logic        head_valid;
  logic [63:0] head_item;
  logic        read_q;
  logic [8:0]  count;                  // items in the SRAM
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [CREDIT_BITS-1:0] credits;

  // SEND AND READ AHEAD
  // The head register keeps the oldest item read from the SRAM. A read is
  // issued one cycle before the head leaves, so that the head is known in
  // every cycle except after an item was written to an empty SRAM.
  logic send;
  logic head_valid_next;
  logic credit_next;
  logic read;
  logic drain;

  assign send = head_valid && (credits != '0);
  assign head_valid_next = (head_valid && !send) || read_q;
  assign credit_next = err_credit
                       || (credits > CREDIT_BITS'(1))
                       || ((credits == CREDIT_BITS'(1)) && !send);
  assign read = (count != 9'd0) && (!head_valid_next || credit_next);
  assign drain = write_valid && !read && !count[8];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(ERR_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(err_credit);
    end
  end

  // WRITE REGISTER AND PENDING MARKER
  // A waiting marker goes to the write register ahead of anything newer, and
  // a new marker that finds no room folds into the pending one.
  logic        write_free;
  logic        take_pending;
  logic        take_record;
  logic        take_marker;
  logic        drop;
  logic        drop_flag;
  logic        write_clk;
  logic        pending_clk;
  logic [63:0] pending_item;
  logic [63:0] marker_item;

  assign write_free = !write_valid || drain;
  assign take_pending = pending_valid && write_free;
  assign take_record = record_valid && write_free && !pending_valid;
  assign take_marker = marker_valid && write_free && !pending_valid && !record_valid;
  assign drop = record_valid && !take_record;

  assign pending_item = {1'b1, lane_id, pending_clear, 11'd0, pending_number, pending_high};
  assign marker_item = {1'b1, lane_id, marker_clear, 11'd0, marker_number, marker_high};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      pending_valid <= 1'b0;
      drop_flag <= 1'b0;
      inc_log_drop <= 1'b0;
    end else begin
      write_valid <= take_pending || take_record || take_marker || (write_valid && !drain);
      if (marker_valid && !take_marker) begin
        pending_valid <= 1'b1;
      end else if (take_pending) begin
        pending_valid <= 1'b0;
      end
      if (drop) begin
        drop_flag <= 1'b1;
      end else if (take_record) begin
        drop_flag <= 1'b0;
      end
      inc_log_drop <= drop;
    end
  end

  lea_clk_gate u_write_gate (
    .clk        (clk_core),
    .enable     (take_pending || take_record || take_marker),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (take_pending) begin
      write_item <= pending_item;
    end else if (take_record) begin
      write_item <= {record[63:58], record[REC_DROP] || drop_flag, record[56:0]};
    end else begin
      write_item <= marker_item;
    end
  end

  lea_clk_gate u_pending_gate (
    .clk        (clk_core),
    .enable     (marker_valid && !take_marker),
    .test_enable(scan_en),
    .gclk       (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_clear <= marker_clear;
    pending_number <= marker_number;
    pending_high <= marker_high;
  end

  // LOG SRAM
  logic [63:0] ram_rdata;

  lea_sram_256x64 u_log (
    .clk  (clk_core),
    .ce   (read || drain),
    .we   (drain),
    .addr (read ? read_pointer : write_pointer),
    .wdata(write_item),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_q <= 1'b0;
    end else begin
      count <= count + 9'(drain) - 9'(read);
      if (drain) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      read_q <= read;
    end
  end

  // HEAD AND OUTPUT
  logic head_clk;
  logic output_clk;

  lea_clk_gate u_head_gate (
    .clk        (clk_core),
    .enable     (read_q),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_item <= ram_rdata;
  end

  lea_clk_gate u_output_gate (
    .clk        (clk_core),
    .enable     (send),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  always_ff @(posedge output_clk) begin
    err_data <= head_item;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      err_valid <= send;
    end
  end

  // WATERMARK
  // While the head is on its way from the SRAM, the shadow describes it: it
  // is always the last item written to an empty SRAM.
  logic        shadow_marker;
  logic [31:0] shadow_time;
  logic        shadow_clk;
  logic [31:0] wm_next;

  lea_clk_gate u_shadow_gate (
    .clk        (clk_core),
    .enable     (drain && (count == 9'd0)),
    .test_enable(scan_en),
    .gclk       (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_marker <= write_item[REC_MARKER];
    shadow_time <= write_item[31:0];
  end

  always_comb begin
    if (head_valid) begin
      wm_next = head_item[REC_MARKER] ? '1 : head_item[31:0];
    end else if (read_q || (count != 9'd0)) begin
      wm_next = shadow_marker ? '1 : shadow_time;
    end else if (write_valid) begin
      wm_next = write_item[REC_MARKER] ? '1 : write_item[31:0];
    end else if (pending_valid) begin
      wm_next = '1;
    end else begin
      wm_next = tail_wm;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      err_wm <= '0;
    end else begin
      err_wm <= wm_next;
    end
  end

  assign log_not_empty = head_valid || read_q || (count != 9'd0) || write_valid || pending_valid;

endmodule
