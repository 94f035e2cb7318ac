// Shared sizes, codes and record fields of the link error analyzer.
package lea_pkg;

  // SIZING
`ifndef LEA_EB_ENTRIES
`define LEA_EB_ENTRIES 16
`endif
  localparam int EB_ENTRIES = `LEA_EB_ENTRIES;   // elastic buffer entries of four dwords, 4 to 16
  localparam int ERR_CREDITS = 4;     // error stream credits, one queue place each
  localparam int CAP_BURST = 32;      // beats in a readout burst
  localparam int LANES = 8;
  localparam int LANE_CHAINS = 16;    // scan chains of one partition
  localparam int TOP_CHAINS = 17;     // scan chains of the top's own registers
  localparam int SCAN_PORTS = LANES * LANE_CHAINS + TOP_CHAINS;

  // ERROR CLASSES
  localparam logic [1:0] CLASS_CODE = 2'd0;
  localparam logic [1:0] CLASS_DISP = 2'd1;
  localparam logic [1:0] CLASS_FEC_CORR = 2'd2;
  localparam logic [1:0] CLASS_FEC_UNCORR = 2'd3;

  // RECORD AND MARKER FIELDS
  localparam int REC_MARKER = 63;
  localparam int REC_LANE_HI = 62;
  localparam int REC_LANE_LO = 60;
  localparam int REC_CLASS_HI = 59;
  localparam int REC_CLASS_LO = 58;
  localparam int REC_DROP = 57;
  localparam int REC_COUNT_HI = 56;
  localparam int REC_COUNT_LO = 51;
  localparam int REC_FRAME_HI = 50;
  localparam int REC_FRAME_LO = 42;
  localparam int REC_OFFSET_HI = 41;
  localparam int REC_OFFSET_LO = 32;
  localparam int MARK_CLEAR = 59;
  localparam int MARK_SEQ_HI = 47;
  localparam int MARK_SEQ_LO = 32;

  localparam int RUN_COUNT_MAX = 63;
  localparam int RUN_GAP_CYCLES = 16;

  // PRIMITIVES
  localparam logic [31:0] PRIM_ALIGN = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIM_NOTIFY = 32'h7F7F_7FBC;
  localparam logic [31:0] PRIM_CONT = 32'h9999_AA7C;
  localparam logic [31:0] PRIM_SOF_SATA = 32'h3737_B57C;
  localparam logic [31:0] PRIM_SOF_SAS = 32'hF0F0_18BC;
  localparam logic [31:0] PRIM_EOF_SATA = 32'hD5D5_B57C;
  localparam logic [31:0] PRIM_EOF_SAS = 32'h9AF0_18BC;
  localparam logic [31:0] PRIM_BROADCAST = 32'hEFEF_EFBC;
  localparam logic [31:0] PRIM_CLOSE = 32'h4A4A_EFBC;
  localparam logic [31:0] PRIM_HARD_RESET = 32'h7676_76BC;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;

  // REGISTER MAP
  localparam logic [31:0] TOP_ID_VALUE = 32'h4C45_4101;
  localparam logic [15:0] ADDR_TOP_ID = 16'h0000;
  localparam logic [15:0] ADDR_TOP_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CAP_TRIG_MASK = 16'h0008;
  localparam logic [15:0] ADDR_XTRIG_MAP = 16'h0010;
  localparam logic [15:0] ADDR_TS_LOW = 16'h0040;
  localparam logic [15:0] ADDR_TS_HIGH = 16'h0044;
  localparam logic [15:0] ADDR_ERR_RECORDS = 16'h0050;
  localparam logic [15:0] ADDR_ERR_MARKERS = 16'h0054;
  localparam logic [15:0] ADDR_CAP_BEATS = 16'h0058;

  localparam logic [11:0] LREG_CTRL = 12'h000;
  localparam logic [11:0] LREG_STATUS = 12'h004;
  localparam logic [11:0] LREG_TRIG_MASK = 12'h008;
  localparam logic [11:0] LREG_CAP_CFG = 12'h00C;
  localparam logic [11:0] LREG_CNT_CODE = 12'h010;
  localparam logic [11:0] LREG_CNT_DISP = 12'h014;
  localparam logic [11:0] LREG_CNT_FEC_CORR = 12'h018;
  localparam logic [11:0] LREG_CNT_FEC_UNCORR = 12'h01C;
  localparam logic [11:0] LREG_CNT_EB_OVERFLOW = 12'h020;
  localparam logic [11:0] LREG_CNT_CAP_REFUSED = 12'h024;
  localparam logic [11:0] LREG_CNT_LOG_DROP = 12'h028;
  localparam logic [11:0] LREG_CNT_DWORDS = 12'h02C;
  localparam logic [11:0] LREG_CNT_KEPT = 12'h030;
  localparam logic [11:0] LREG_CNT_CLEAR = 12'h034;
  localparam logic [11:0] LREG_ALIGN = 12'h038;

  localparam logic [31:0] LANE_CTRL_RESET = 32'h0000_003D;
  localparam logic [31:0] TRIG_MASK_RESET = 32'h0000_0003;
  localparam logic [31:0] CAP_CFG_RESET = 32'h0000_FF80;

endpackage
