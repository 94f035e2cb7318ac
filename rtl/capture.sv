// Capture window in the two 256x128 banks and its readout.
module capture
  import lea_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_capture,
  input  logic [15:0]  cap_cfg,        // rows after the trigger row, window length minus 1
  input  logic         trig,

  // elastic buffer
  input  logic         eb_valid,
  input  logic [127:0] eb_data,
  input  logic [3:0]   eb_prim,
  input  logic [19:0]  eb_time,
  input  logic         eb_gap,
  input  logic         eb_half,
  output logic         eb_pop,

  // readout
  output logic         cap_pend,
  input  logic         cap_grant,
  input  logic         cap_credit,
  output logic         cap_valid,
  output logic [255:0] cap_data,
  output logic [31:0]  cap_user,
  output logic         cap_last,

  output logic         cap_filling,
  output logic         cap_waiting,
  output logic [2:0]   inc_refused
);

  logic [7:0] write_row;
  logic       write_bank;
  logic [7:0] read_row;
  logic       filling;
  logic       waiting;
  logic       trig_take;

  // PORT ARBITRATION
  logic burst;
  logic credit_ready;
  logic protect;
  logic take;
  logic refuse;
  logic read;
  logic write;

  assign protect = waiting && (write_row == read_row);
  assign take = eb_valid && cfg_capture && !protect;
  assign refuse = eb_valid && cfg_capture && protect;
  assign read = burst && credit_ready && !(eb_half && take);
  assign write = take && !read;

  // Entries are popped while capture is off too, and dropped without a count.
  assign eb_pop = write || refuse || (eb_valid && !cfg_capture);

  // SRAMS
  logic [7:0]   ram_addr;
  logic [31:0]  side_wdata;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;
  logic [31:0]  side_rdata;
  logic [3:0]   row_prim;
  logic [19:0]  row_time;
  logic         row_lost;
  logic         row_trig;

  // Sideband bits 31:30 are written as zero and replaced at readout.
  logic side_unused;

  assign ram_addr = read ? read_row : write_row;
  assign side_unused = ^side_rdata[31:30];
  assign side_wdata = {2'b00, row_trig, row_lost || eb_gap, eb_prim, row_prim, row_time};

  lea_sram_256x128 u_bank0 (
    .clk  (clk_core),
    .ce   (read || (write && !write_bank)),
    .we   (write),
    .addr (ram_addr),
    .wdata(eb_data),
    .rdata(bank0_rdata)
  );

  lea_sram_256x128 u_bank1 (
    .clk  (clk_core),
    .ce   (read || (write && write_bank)),
    .we   (write),
    .addr (ram_addr),
    .wdata(eb_data),
    .rdata(bank1_rdata)
  );

  lea_sram_256x32 u_side (
    .clk  (clk_core),
    .ce   (read || (write && write_bank)),
    .we   (write),
    .addr (ram_addr),
    .wdata(side_wdata),
    .rdata(side_rdata)
  );

  // WRITE POSITION
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_row <= '0;
      write_bank <= 1'b0;
    end else if (write) begin
      write_bank <= !write_bank;
      if (write_bank) begin
        write_row <= write_row + 8'd1;
      end
    end
  end

  // The row's time and bank 0 flags wait here for the sideband write with bank 1.
  always_ff @(posedge clk_core) begin
    if (write && !write_bank) begin
      row_prim <= eb_prim;
      row_time <= eb_time;
    end
  end

  // ROW FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      row_lost <= 1'b0;
      row_trig <= 1'b0;
    end else begin
      if (refuse) begin
        row_lost <= 1'b1;
      end else if (write) begin
        row_lost <= write_bank ? 1'b0 : (row_lost || eb_gap);
      end
      if (trig_take) begin
        row_trig <= 1'b1;
      end else if (write && write_bank) begin
        row_trig <= 1'b0;
      end
    end
  end

  assign inc_refused = refuse ? 3'd4 : 3'd0;

  // WINDOW
  // The trigger row is the row of the next entry written. The fill counts the
  // rows still to complete from it, so no row number is added at the trigger.
  logic [8:0] fill_left;
  logic [7:0] length_minus_1;
  logic [8:0] rows_left;
  logic       window_first;
  logic       fill_done;
  logic       read_end;

  assign trig_take = trig && cfg_capture && !filling && !waiting;
  assign fill_done = filling && write && write_bank && (fill_left == 9'd1);
  assign read_end = read && (rows_left == 9'd1);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      filling <= 1'b0;
      waiting <= 1'b0;
    end else if (trig_take) begin
      filling <= 1'b1;
    end else if (fill_done) begin
      filling <= 1'b0;
      waiting <= 1'b1;
    end else if (read_end) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (trig_take) begin
      fill_left <= {1'b0, cap_cfg[7:0]} + 9'd1;
      length_minus_1 <= cap_cfg[15:8];
    end else if (filling && write && write_bank) begin
      fill_left <= fill_left - 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fill_done) begin
      read_row <= write_row - length_minus_1;
    end else if (read) begin
      read_row <= read_row + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (trig_take) begin
      rows_left <= {1'b0, cap_cfg[15:8]} + 9'd1;
      window_first <= 1'b1;
    end else if (read) begin
      rows_left <= rows_left - 9'd1;
      window_first <= 1'b0;
    end
  end

  assign cap_pend = waiting;
  assign cap_filling = filling;
  assign cap_waiting = waiting;

  // BURST
  // Credits outside a burst, or after its last beat was read, are ignored.
  logic [4:0] beat;
  logic [5:0] credits;
  logic       grant_take;
  logic       burst_end;

  assign grant_take = cap_grant && waiting && !burst;
  assign credit_ready = (credits != '0) || cap_credit;
  assign burst_end = read && ((beat == 5'(CAP_BURST - 1)) || (rows_left == 9'd1));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      burst <= 1'b0;
      credits <= '0;
    end else if (burst_end) begin
      burst <= 1'b0;
      credits <= '0;
    end else begin
      if (grant_take) begin
        burst <= 1'b1;
      end
      if (burst || grant_take) begin
        credits <= credits + 6'(cap_credit) - 6'(read);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_take) begin
      beat <= '0;
    end else if (read) begin
      beat <= beat + 5'd1;
    end
  end

  // READ DATA
  logic read_q;
  logic read_first_q;
  logic read_end_q;
  logic burst_end_q;
  logic bank0_clk;
  logic bank1_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_first_q <= 1'b0;
      read_end_q <= 1'b0;
      burst_end_q <= 1'b0;
    end else begin
      read_q <= read;
      read_first_q <= read && window_first;
      read_end_q <= read_end;
      burst_end_q <= burst_end;
    end
  end

  lea_clk_gate u_bank0_gate (
    .clk        (clk_core),
    .enable     (read_q),
    .test_enable(scan_en),
    .gclk       (bank0_clk)
  );

  lea_clk_gate u_bank1_gate (
    .clk        (clk_core),
    .enable     (read_q),
    .test_enable(scan_en),
    .gclk       (bank1_clk)
  );

  logic [127:0] bank0_q;
  logic [127:0] bank1_q;
  logic [29:0]  side_q;
  logic [1:0]   ends_q;

  always_ff @(posedge bank0_clk) begin
    bank0_q <= bank0_rdata;
  end

  always_ff @(posedge bank1_clk) begin
    bank1_q <= bank1_rdata;
    side_q <= side_rdata[29:0];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_last <= 1'b0;
      ends_q <= 2'b00;
    end else begin
      cap_valid <= read_q;
      cap_last <= burst_end_q;
      ends_q <= {read_first_q, read_end_q};
    end
  end

  assign cap_data = {bank1_q, bank0_q};
  assign cap_user = {ends_q, side_q};

endmodule
