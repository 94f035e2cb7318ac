// Elastic buffer of four-dword entries between the stripper and capture.
module elastic_buf
  import lea_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         st_valid,
  input  logic [31:0]  st_data,
  input  logic         st_prim,
  input  logic [19:0]  ts_low,

  output logic         eb_valid,
  output logic [127:0] eb_data,        // dword 0 in bits 31:0
  output logic [3:0]   eb_prim,
  output logic [19:0]  eb_time,
  output logic         eb_gap,
  output logic         eb_half,
  input  logic         eb_pop,

  output logic         inc_eb_overflow
);

  localparam int INDEX_BITS = $clog2(EB_ENTRIES);
  localparam int COUNT_BITS = $clog2(EB_ENTRIES + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(EB_ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] ALL_FULL = COUNT_BITS'(EB_ENTRIES);
  localparam logic [COUNT_BITS-1:0] HALF_FULL = COUNT_BITS'(EB_ENTRIES / 2);

  // POINTERS
  logic [INDEX_BITS-1:0] write_index;
  logic [1:0]            write_position;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] full_count;
  logic                  accept;
  logic                  entry_done;
  logic                  lost;         // dwords lost since the last entry began

  // The entry being filled is free whenever fewer than all entries are full.
  // A dword meeting a full buffer is lost even if capture pops in the same
  // cycle, to keep the pop out of the write path.
  assign accept = st_valid && (full_count != ALL_FULL);
  assign entry_done = accept && (write_position == 2'd3);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_index <= '0;
      write_position <= '0;
      read_index <= '0;
      full_count <= '0;
      lost <= 1'b0;
      inc_eb_overflow <= 1'b0;
    end else begin
      if (accept) begin
        write_position <= write_position + 2'd1;
      end
      if (entry_done) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (eb_pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (entry_done && !eb_pop) begin
        full_count <= full_count + 1'b1;
      end else if (eb_pop && !entry_done) begin
        full_count <= full_count - 1'b1;
      end
      if (st_valid && !accept) begin
        lost <= 1'b1;
      end else if (accept && (write_position == 2'd0)) begin
        lost <= 1'b0;
      end
      inc_eb_overflow <= st_valid && !accept;
    end
  end

  // ENTRIES
  logic [127:0] entry_data [EB_ENTRIES];
  logic [3:0]   entry_prim [EB_ENTRIES];
  logic [19:0]  entry_time [EB_ENTRIES];
  logic         entry_gap [EB_ENTRIES];

  for (genvar e = 0; e < EB_ENTRIES; e++) begin : g_entry
    for (genvar i = 0; i < 4; i++) begin : g_dword
      logic        write;
      logic        gclk;
      logic [31:0] data;
      logic        prim;

      assign write = accept && (write_index == INDEX_BITS'(e)) && (write_position == 2'(i));

      lea_clk_gate u_gate (
        .clk        (clk_core),
        .enable     (write),
        .test_enable(scan_en),
        .gclk       (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= st_data;
        prim <= st_prim;
      end

      assign entry_data[e][32 * i +: 32] = data;
      assign entry_prim[e][i] = prim;

      if (i == 0) begin : g_first
        logic [19:0] time_low;
        logic        gap;

        always_ff @(posedge gclk) begin
          time_low <= ts_low;
          gap <= lost;
        end

        assign entry_time[e] = time_low;
        assign entry_gap[e] = gap;
      end
    end
  end

  // OLDEST FULL ENTRY
  assign eb_valid = full_count != '0;
  assign eb_half = full_count >= HALF_FULL;
  assign eb_data = entry_data[read_index];
  assign eb_prim = entry_prim[read_index];
  assign eb_time = entry_time[read_index];
  assign eb_gap = entry_gap[read_index];

endmodule
