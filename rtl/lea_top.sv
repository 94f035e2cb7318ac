// Top level of the link error analyzer: eight lane partitions under the strip logic.
module lea_top
  import lea_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_reg,
  input  logic                  rst_core_n,
  input  logic                  rst_reg_n,

  // SERDES LANES
  input  logic [159:0]          ser_sym,
  input  logic [7:0]            ser_valid,
  input  logic [7:0]            ser_lock,

  // CAPTURE UPLOAD
  output logic [255:0]          cap_tdata,
  output logic [31:0]           cap_tuser,
  output logic [2:0]            cap_tid,
  output logic                  cap_tlast,
  output logic                  cap_tvalid,
  input  logic                  cap_tready,

  // ERROR RECORDS
  output logic [63:0]           err_tdata,
  output logic                  err_tvalid,
  input  logic                  err_tready,

  // CROSS-TRIGGER
  input  logic [7:0]            xtrig_in,
  output logic [7:0]            xtrig_out,

  // REGISTER PORT
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  reg_ack,

  // TIMESTAMP SYNC
  input  logic                  ts_sync,

  // SCAN
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int CENTRE_COPIES = 10;

  logic                     rst_west_margin_n;
  logic [LANES-1:0]         rst_region_n;
  logic [LANES-1:0]         rst_lane_n;
  logic [CENTRE_COPIES-1:0] rst_centre_n;
  logic                     rst_east_margin_n;
  logic                     rst_host_n;

  logic [LANES-1:0][31:0]  lane_ts_low;
  logic [LANES-1:0]        lane_ts_mark;
  logic [LANES-1:0]        lane_ts_clear;
  logic [LANES-1:0]        lane_rbus_req;
  logic [LANES-1:0]        lane_rbus_we;
  logic [LANES-1:0][11:0]  lane_rbus_addr;
  logic [LANES-1:0][31:0]  lane_rbus_wdata;
  logic [LANES-1:0]        lane_rbus_ack;
  logic [LANES-1:0][31:0]  lane_rbus_rdata;
  logic [LANES-1:0]        lane_evt;
  logic [LANES-1:0]        lane_trig;
  logic [LANES-1:0]        lane_err_valid;
  logic [LANES-1:0][63:0]  lane_err_data;
  logic [LANES-1:0][31:0]  lane_err_wm;
  logic [LANES-1:0]        lane_err_credit;
  logic [LANES-1:0]        lane_cap_pend;
  logic [LANES-1:0]        lane_cap_grant;
  logic [LANES-1:0]        lane_cap_credit;
  logic [LANES-1:0]        lane_cap_valid;
  logic [LANES-1:0][255:0] lane_cap_data;
  logic [LANES-1:0][31:0]  lane_cap_user;
  logic [LANES-1:0]        lane_cap_last;
  logic [7:0]              map_write;
  logic                    mask_write;
  logic                    fire;
  logic                    ts_load;
  logic                    ts_read;
  logic [31:0]             write_data;
  logic [7:0][15:0]        map;
  logic [15:0]             mask;
  logic [31:0]             ts_count_low;
  logic [31:0]             ts_high_copy;
  logic [31:0]             err_records;
  logic [31:0]             err_markers;
  logic [31:0]             cap_beats;
  logic [17:0]             unused_inputs;

  // The top's own chains are stitched after placement, and the two low address
  // bits select nothing.
  assign scan_out[SCAN_PORTS-1:LANES*LANE_CHAINS] = '0;
  assign unused_inputs = {scan_in[SCAN_PORTS-1:LANES*LANE_CHAINS], reg_addr[1:0]};

  // RESETS
  // Centre copies: 0 timestamp, 1 to 3 cross-trigger map, 4 matrix and top
  // register access, 5 merge root, 6 and 7 merge counters, 8 readout buffer
  // and grants, 9 beat counter.
  rst_sync #(
    .CENTRE_COPIES(CENTRE_COPIES)
  ) u_rst_sync (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .rst_west_margin_n(rst_west_margin_n),
    .rst_region_n     (rst_region_n),
    .rst_lane_n       (rst_lane_n),
    .rst_centre_n     (rst_centre_n),
    .rst_east_margin_n(rst_east_margin_n),
    .rst_host_n       (rst_host_n)
  );

  // TIMESTAMP
  ts_gen u_ts_gen (
    .clk          (clk_core),
    .rst_n        (rst_centre_n[0]),
    .test_enable  (scan_en),
    .ts_sync      (ts_sync),
    .load         (ts_load),
    .load_value   (write_data),
    .read         (ts_read),
    .count_low    (ts_count_low),
    .high_copy    (ts_high_copy),
    .lane_ts_low  (lane_ts_low),
    .lane_ts_mark (lane_ts_mark),
    .lane_ts_clear(lane_ts_clear)
  );

  // CROSS-TRIGGER
  xtrig u_xtrig (
    .clk         (clk_core),
    .rst_region_n(rst_region_n),
    .rst_map_n   (rst_centre_n[3:1]),
    .rst_matrix_n(rst_centre_n[4]),
    .rst_out_n   (rst_east_margin_n),
    .lane_evt    (lane_evt),
    .lane_trig   (lane_trig),
    .xtrig_in    (xtrig_in),
    .xtrig_out   (xtrig_out),
    .map_write   (map_write),
    .mask_write  (mask_write),
    .fire        (fire),
    .write_data  (write_data[15:0]),
    .map         (map),
    .mask        (mask)
  );

  // ERROR RECORD MERGE
  err_merge u_err_merge (
    .clk         (clk_core),
    .rst_region_n(rst_region_n),
    .rst_root_n  (rst_centre_n[5]),
    .rst_counts_n(rst_centre_n[7:6]),
    .test_enable (scan_en),
    .lane_valid  (lane_err_valid),
    .lane_data   (lane_err_data),
    .lane_wm     (lane_err_wm),
    .lane_credit (lane_err_credit),
    .err_tdata   (err_tdata),
    .err_tvalid  (err_tvalid),
    .err_tready  (err_tready),
    .records     (err_records),
    .markers     (err_markers)
  );

  // CAPTURE READOUT
  cap_read u_cap_read (
    .clk         (clk_core),
    .rst_region_n(rst_region_n),
    .rst_centre_n(rst_centre_n[8]),
    .rst_beats_n (rst_centre_n[9]),
    .test_enable (scan_en),
    .lane_pend   (lane_cap_pend),
    .lane_grant  (lane_cap_grant),
    .lane_credit (lane_cap_credit),
    .lane_valid  (lane_cap_valid),
    .lane_data   (lane_cap_data),
    .lane_user   (lane_cap_user),
    .lane_last   (lane_cap_last),
    .cap_tdata   (cap_tdata),
    .cap_tuser   (cap_tuser),
    .cap_tid     (cap_tid),
    .cap_tlast   (cap_tlast),
    .cap_tvalid  (cap_tvalid),
    .cap_tready  (cap_tready),
    .beats       (cap_beats)
  );

  // REGISTER PORT
  reg_port u_reg_port (
    .clk_reg     (clk_reg),
    .rst_host_n  (rst_host_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr[15:2]),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .clk         (clk_core),
    .rst_margin_n(rst_west_margin_n),
    .rst_region_n(rst_region_n),
    .rst_centre_n(rst_centre_n[4]),
    .test_enable (scan_en),
    .lane_req    (lane_rbus_req),
    .lane_we     (lane_rbus_we),
    .lane_addr   (lane_rbus_addr),
    .lane_wdata  (lane_rbus_wdata),
    .lane_ack    (lane_rbus_ack),
    .lane_rdata  (lane_rbus_rdata),
    .map_write   (map_write),
    .mask_write  (mask_write),
    .fire        (fire),
    .ts_load     (ts_load),
    .ts_read     (ts_read),
    .write_data  (write_data),
    .map         (map),
    .mask        (mask),
    .ts_count_low(ts_count_low),
    .ts_high_copy(ts_high_copy),
    .err_records (err_records),
    .err_markers (err_markers),
    .cap_beats   (cap_beats)
  );

  // PARTITIONS
  lea_lane u_lane0 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[0]),
    .lane_id   (3'd0),
    .ser_sym   (ser_sym[19:0]),
    .ser_valid (ser_valid[0]),
    .ser_lock  (ser_lock[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0]),
    .ts_low    (lane_ts_low[0]),
    .ts_mark   (lane_ts_mark[0]),
    .ts_clear  (lane_ts_clear[0]),
    .rbus_req  (lane_rbus_req[0]),
    .rbus_we   (lane_rbus_we[0]),
    .rbus_addr (lane_rbus_addr[0]),
    .rbus_wdata(lane_rbus_wdata[0]),
    .rbus_ack  (lane_rbus_ack[0]),
    .rbus_rdata(lane_rbus_rdata[0]),
    .evt       (lane_evt[0]),
    .trig      (lane_trig[0]),
    .err_valid (lane_err_valid[0]),
    .err_data  (lane_err_data[0]),
    .err_wm    (lane_err_wm[0]),
    .err_credit(lane_err_credit[0]),
    .cap_pend  (lane_cap_pend[0]),
    .cap_grant (lane_cap_grant[0]),
    .cap_credit(lane_cap_credit[0]),
    .cap_valid (lane_cap_valid[0]),
    .cap_data  (lane_cap_data[0]),
    .cap_user  (lane_cap_user[0]),
    .cap_last  (lane_cap_last[0])
  );

  lea_lane u_lane1 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[1]),
    .lane_id   (3'd1),
    .ser_sym   (ser_sym[39:20]),
    .ser_valid (ser_valid[1]),
    .ser_lock  (ser_lock[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16]),
    .ts_low    (lane_ts_low[1]),
    .ts_mark   (lane_ts_mark[1]),
    .ts_clear  (lane_ts_clear[1]),
    .rbus_req  (lane_rbus_req[1]),
    .rbus_we   (lane_rbus_we[1]),
    .rbus_addr (lane_rbus_addr[1]),
    .rbus_wdata(lane_rbus_wdata[1]),
    .rbus_ack  (lane_rbus_ack[1]),
    .rbus_rdata(lane_rbus_rdata[1]),
    .evt       (lane_evt[1]),
    .trig      (lane_trig[1]),
    .err_valid (lane_err_valid[1]),
    .err_data  (lane_err_data[1]),
    .err_wm    (lane_err_wm[1]),
    .err_credit(lane_err_credit[1]),
    .cap_pend  (lane_cap_pend[1]),
    .cap_grant (lane_cap_grant[1]),
    .cap_credit(lane_cap_credit[1]),
    .cap_valid (lane_cap_valid[1]),
    .cap_data  (lane_cap_data[1]),
    .cap_user  (lane_cap_user[1]),
    .cap_last  (lane_cap_last[1])
  );

  lea_lane u_lane2 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[2]),
    .lane_id   (3'd2),
    .ser_sym   (ser_sym[59:40]),
    .ser_valid (ser_valid[2]),
    .ser_lock  (ser_lock[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32]),
    .ts_low    (lane_ts_low[2]),
    .ts_mark   (lane_ts_mark[2]),
    .ts_clear  (lane_ts_clear[2]),
    .rbus_req  (lane_rbus_req[2]),
    .rbus_we   (lane_rbus_we[2]),
    .rbus_addr (lane_rbus_addr[2]),
    .rbus_wdata(lane_rbus_wdata[2]),
    .rbus_ack  (lane_rbus_ack[2]),
    .rbus_rdata(lane_rbus_rdata[2]),
    .evt       (lane_evt[2]),
    .trig      (lane_trig[2]),
    .err_valid (lane_err_valid[2]),
    .err_data  (lane_err_data[2]),
    .err_wm    (lane_err_wm[2]),
    .err_credit(lane_err_credit[2]),
    .cap_pend  (lane_cap_pend[2]),
    .cap_grant (lane_cap_grant[2]),
    .cap_credit(lane_cap_credit[2]),
    .cap_valid (lane_cap_valid[2]),
    .cap_data  (lane_cap_data[2]),
    .cap_user  (lane_cap_user[2]),
    .cap_last  (lane_cap_last[2])
  );

  lea_lane u_lane3 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[3]),
    .lane_id   (3'd3),
    .ser_sym   (ser_sym[79:60]),
    .ser_valid (ser_valid[3]),
    .ser_lock  (ser_lock[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48]),
    .ts_low    (lane_ts_low[3]),
    .ts_mark   (lane_ts_mark[3]),
    .ts_clear  (lane_ts_clear[3]),
    .rbus_req  (lane_rbus_req[3]),
    .rbus_we   (lane_rbus_we[3]),
    .rbus_addr (lane_rbus_addr[3]),
    .rbus_wdata(lane_rbus_wdata[3]),
    .rbus_ack  (lane_rbus_ack[3]),
    .rbus_rdata(lane_rbus_rdata[3]),
    .evt       (lane_evt[3]),
    .trig      (lane_trig[3]),
    .err_valid (lane_err_valid[3]),
    .err_data  (lane_err_data[3]),
    .err_wm    (lane_err_wm[3]),
    .err_credit(lane_err_credit[3]),
    .cap_pend  (lane_cap_pend[3]),
    .cap_grant (lane_cap_grant[3]),
    .cap_credit(lane_cap_credit[3]),
    .cap_valid (lane_cap_valid[3]),
    .cap_data  (lane_cap_data[3]),
    .cap_user  (lane_cap_user[3]),
    .cap_last  (lane_cap_last[3])
  );

  lea_lane u_lane4 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[4]),
    .lane_id   (3'd4),
    .ser_sym   (ser_sym[99:80]),
    .ser_valid (ser_valid[4]),
    .ser_lock  (ser_lock[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[79:64]),
    .scan_out  (scan_out[79:64]),
    .ts_low    (lane_ts_low[4]),
    .ts_mark   (lane_ts_mark[4]),
    .ts_clear  (lane_ts_clear[4]),
    .rbus_req  (lane_rbus_req[4]),
    .rbus_we   (lane_rbus_we[4]),
    .rbus_addr (lane_rbus_addr[4]),
    .rbus_wdata(lane_rbus_wdata[4]),
    .rbus_ack  (lane_rbus_ack[4]),
    .rbus_rdata(lane_rbus_rdata[4]),
    .evt       (lane_evt[4]),
    .trig      (lane_trig[4]),
    .err_valid (lane_err_valid[4]),
    .err_data  (lane_err_data[4]),
    .err_wm    (lane_err_wm[4]),
    .err_credit(lane_err_credit[4]),
    .cap_pend  (lane_cap_pend[4]),
    .cap_grant (lane_cap_grant[4]),
    .cap_credit(lane_cap_credit[4]),
    .cap_valid (lane_cap_valid[4]),
    .cap_data  (lane_cap_data[4]),
    .cap_user  (lane_cap_user[4]),
    .cap_last  (lane_cap_last[4])
  );

  lea_lane u_lane5 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[5]),
    .lane_id   (3'd5),
    .ser_sym   (ser_sym[119:100]),
    .ser_valid (ser_valid[5]),
    .ser_lock  (ser_lock[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[95:80]),
    .scan_out  (scan_out[95:80]),
    .ts_low    (lane_ts_low[5]),
    .ts_mark   (lane_ts_mark[5]),
    .ts_clear  (lane_ts_clear[5]),
    .rbus_req  (lane_rbus_req[5]),
    .rbus_we   (lane_rbus_we[5]),
    .rbus_addr (lane_rbus_addr[5]),
    .rbus_wdata(lane_rbus_wdata[5]),
    .rbus_ack  (lane_rbus_ack[5]),
    .rbus_rdata(lane_rbus_rdata[5]),
    .evt       (lane_evt[5]),
    .trig      (lane_trig[5]),
    .err_valid (lane_err_valid[5]),
    .err_data  (lane_err_data[5]),
    .err_wm    (lane_err_wm[5]),
    .err_credit(lane_err_credit[5]),
    .cap_pend  (lane_cap_pend[5]),
    .cap_grant (lane_cap_grant[5]),
    .cap_credit(lane_cap_credit[5]),
    .cap_valid (lane_cap_valid[5]),
    .cap_data  (lane_cap_data[5]),
    .cap_user  (lane_cap_user[5]),
    .cap_last  (lane_cap_last[5])
  );

  lea_lane u_lane6 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[6]),
    .lane_id   (3'd6),
    .ser_sym   (ser_sym[139:120]),
    .ser_valid (ser_valid[6]),
    .ser_lock  (ser_lock[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[111:96]),
    .scan_out  (scan_out[111:96]),
    .ts_low    (lane_ts_low[6]),
    .ts_mark   (lane_ts_mark[6]),
    .ts_clear  (lane_ts_clear[6]),
    .rbus_req  (lane_rbus_req[6]),
    .rbus_we   (lane_rbus_we[6]),
    .rbus_addr (lane_rbus_addr[6]),
    .rbus_wdata(lane_rbus_wdata[6]),
    .rbus_ack  (lane_rbus_ack[6]),
    .rbus_rdata(lane_rbus_rdata[6]),
    .evt       (lane_evt[6]),
    .trig      (lane_trig[6]),
    .err_valid (lane_err_valid[6]),
    .err_data  (lane_err_data[6]),
    .err_wm    (lane_err_wm[6]),
    .err_credit(lane_err_credit[6]),
    .cap_pend  (lane_cap_pend[6]),
    .cap_grant (lane_cap_grant[6]),
    .cap_credit(lane_cap_credit[6]),
    .cap_valid (lane_cap_valid[6]),
    .cap_data  (lane_cap_data[6]),
    .cap_user  (lane_cap_user[6]),
    .cap_last  (lane_cap_last[6])
  );

  lea_lane u_lane7 (
    .clk_core  (clk_core),
    .rst_n     (rst_lane_n[7]),
    .lane_id   (3'd7),
    .ser_sym   (ser_sym[159:140]),
    .ser_valid (ser_valid[7]),
    .ser_lock  (ser_lock[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[127:112]),
    .scan_out  (scan_out[127:112]),
    .ts_low    (lane_ts_low[7]),
    .ts_mark   (lane_ts_mark[7]),
    .ts_clear  (lane_ts_clear[7]),
    .rbus_req  (lane_rbus_req[7]),
    .rbus_we   (lane_rbus_we[7]),
    .rbus_addr (lane_rbus_addr[7]),
    .rbus_wdata(lane_rbus_wdata[7]),
    .rbus_ack  (lane_rbus_ack[7]),
    .rbus_rdata(lane_rbus_rdata[7]),
    .evt       (lane_evt[7]),
    .trig      (lane_trig[7]),
    .err_valid (lane_err_valid[7]),
    .err_data  (lane_err_data[7]),
    .err_wm    (lane_err_wm[7]),
    .err_credit(lane_err_credit[7]),
    .cap_pend  (lane_cap_pend[7]),
    .cap_grant (lane_cap_grant[7]),
    .cap_credit(lane_cap_credit[7]),
    .cap_valid (lane_cap_valid[7]),
    .cap_data  (lane_cap_data[7]),
    .cap_user  (lane_cap_user[7]),
    .cap_last  (lane_cap_last[7])
  );

endmodule
