`timescale 1ps/100fs

module reset_x_tb;
  import lea_pkg::*;

  // CLOCKS AND LIMITS
  localparam realtime CORE_PERIOD = 888.8;
  localparam realtime REG_PERIOD = 5000.0;
  localparam realtime RESET_ASSERT = 9100.0;
  localparam realtime RELEASE_DELAY = 20.0;   // after the edge that completes the length
  localparam int REG_TIMEOUT = 200;           // clk_reg cycles an access may take
  localparam int TAIL_CYCLES = 400;           // core cycles watched after the last read
  localparam realtime SIM_LIMIT = 200_000_000.0;

  // MINIMUM RESET LENGTHS
  // Both figures hold, so the release waits for whichever count ends later.
  localparam int CORE_RESET_CORE_CYCLES = 32;
  localparam int CORE_RESET_REG_CYCLES = 6;
  localparam int REG_RESET_CORE_CYCLES = 27;
  localparam int REG_RESET_REG_CYCLES = 5;

  // Edges from a reset pin to the logic behind its synchronizer.
  localparam int SYNC_EDGES = 3;
  localparam int TREE_EDGES = 5;      // synchronizer and two stages of the core reset tree

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [159:0] ser_sym;
  logic [7:0] ser_valid;
  logic [7:0] ser_lock;
  logic [255:0] cap_tdata;
  logic [31:0] cap_tuser;
  logic [2:0] cap_tid;
  logic cap_tlast;
  logic cap_tvalid;
  logic cap_tready;
  logic [63:0] err_tdata;
  logic err_tvalid;
  logic err_tready;
  logic [7:0] xtrig_in;
  logic [7:0] xtrig_out;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic ts_sync;
  logic scan_en = 1'b0;
  logic [lea_pkg::SCAN_PORTS-1:0] scan_in;
  logic [lea_pkg::SCAN_PORTS-1:0] scan_out;

  lea_top dut (
    .clk_core  (clk_core),
    .clk_reg   (clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .ser_sym   (ser_sym),
    .ser_valid (ser_valid),
    .ser_lock  (ser_lock),
    .cap_tdata (cap_tdata),
    .cap_tuser (cap_tuser),
    .cap_tid   (cap_tid),
    .cap_tlast (cap_tlast),
    .cap_tvalid(cap_tvalid),
    .cap_tready(cap_tready),
    .err_tdata (err_tdata),
    .err_tvalid(err_tvalid),
    .err_tready(err_tready),
    .xtrig_in  (xtrig_in),
    .xtrig_out (xtrig_out),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .ts_sync   (ts_sync),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // OPTIONS
  bit random_inputs = 1'b0;   // +inputs=random, else unknown
  int shorten = 0;            // +shorten=N, N cycles under every minimum figure
  int seed = 1;
  int rng;
  realtime reg_phase = 1730.0;

  initial begin
    string inputs;
    if ($value$plusargs("inputs=%s", inputs))
      random_inputs = inputs == "random";
    void'($value$plusargs("shorten=%d", shorten));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_phase=%f", reg_phase));
    rng = seed;
  end

  // The low bits of $random repeat with a short period, so a word is made of
  // the upper halves of two draws.
  function automatic logic [31:0] random_word();
    logic [31:0] first;
    logic [31:0] second;
    first = $random(rng);
    second = $random(rng);
    return {first[31:16], second[31:16]};
  endfunction

  // FAILURES
  // Each kind is shown at its first occurrence and counted after that.
  int failures = 0;
  string kind_name[$];
  int kind_count[$];
  realtime kind_first[$];

  function automatic void fail(input string kind, input string message);
    int index;
    failures++;
    index = -1;
    foreach (kind_name[i])
      if (kind_name[i] == kind)
        index = i;
    if (index < 0) begin
      kind_name.push_back(kind);
      kind_count.push_back(0);
      kind_first.push_back($realtime);
      index = kind_name.size() - 1;
      $display("FAIL at %0.1f ns: %s", $realtime / 1000.0, message);
    end
    kind_count[index]++;
  endfunction

  // CLOCKS
  initial begin
    #(CORE_PERIOD / 2.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(reg_phase);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // RESET EDGE COUNTS
  int core_low_core_edges = 0;    // while rst_core_n is low
  int core_low_reg_edges = 0;
  int reg_low_core_edges = 0;     // while rst_reg_n is low
  int reg_low_reg_edges = 0;
  int core_high_edges = 0;        // core edges since rst_core_n rose
  int reg_high_edges = 0;         // clk_reg edges since rst_reg_n rose
  bit core_released = 1'b0;
  bit reg_released = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_low_core_edges++;
    if (!rst_reg_n)
      reg_low_core_edges++;
    if (core_released)
      core_high_edges++;
  end

  always @(posedge clk_reg) begin
    if (!rst_core_n)
      core_low_reg_edges++;
    if (!rst_reg_n)
      reg_low_reg_edges++;
    if (reg_released)
      reg_high_edges++;
  end

  // RESET PULSES
  int core_core_cycles;
  int core_reg_cycles;
  int reg_core_cycles;
  int reg_reg_cycles;

  initial begin
    #1;
    core_core_cycles = CORE_RESET_CORE_CYCLES - shorten;
    core_reg_cycles = CORE_RESET_REG_CYCLES - shorten;
    reg_core_cycles = REG_RESET_CORE_CYCLES - shorten;
    reg_reg_cycles = REG_RESET_REG_CYCLES - shorten;
    #(RESET_ASSERT - 1.0);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  initial begin
    wait (rst_core_n === 1'b0);
    wait (core_low_core_edges >= core_core_cycles && core_low_reg_edges >= core_reg_cycles);
    #(RELEASE_DELAY);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("rst_core_n low for %0d clk_core and %0d clk_reg edges", core_low_core_edges, core_low_reg_edges);
  end

  initial begin
    wait (rst_reg_n === 1'b0);
    wait (reg_low_core_edges >= reg_core_cycles && reg_low_reg_edges >= reg_reg_cycles);
    #(RELEASE_DELAY);
    rst_reg_n = 1'b1;
    reg_released = 1'b1;
    $display("rst_reg_n low for %0d clk_core and %0d clk_reg edges", reg_low_core_edges, reg_low_reg_edges);
  end

  // INPUTS UNTIL RELEASE
  // scan_en stays low throughout. An unknown test enable would let every
  // gated clock toggle between 0 and X, and Icarus takes a 0-to-X change as
  // a rising edge, so a gate that misses its reset would still pass it on.
  always @(negedge clk_core) begin
    if (!core_released) begin
      if (random_inputs) begin
        ser_sym = {random_word(), random_word(), random_word(), random_word(), random_word()};
        ser_valid = random_word();
        ser_lock = random_word();
        cap_tready = random_word();
        err_tready = random_word();
        xtrig_in = random_word();
        ts_sync = random_word();
        scan_in = {random_word(), random_word(), random_word(), random_word(), random_word()};
      end else begin
        ser_sym = 'x;
        ser_valid = 'x;
        ser_lock = 'x;
        cap_tready = 1'bx;
        err_tready = 1'bx;
        xtrig_in = 'x;
        ts_sync = 1'bx;
        scan_in = 'x;
      end
    end
  end

  always @(negedge clk_reg) begin
    if (!reg_released) begin
      if (random_inputs) begin
        reg_req = random_word();
        reg_we = random_word();
        reg_addr = random_word();
        reg_wdata = random_word();
      end else begin
        reg_req = 1'bx;
        reg_we = 1'bx;
        reg_addr = 'x;
        reg_wdata = 'x;
      end
    end
  end

  // QUIET INPUTS FROM RELEASE
  // No symbols and no cross-trigger, so every counter stays at 0.
  always @(posedge core_released) begin
    ser_sym = '0;
    ser_valid = '0;
    ser_lock = '0;
    cap_tready = 1'b1;
    err_tready = 1'b1;
    xtrig_in = '0;
    ts_sync = 1'b0;
    scan_in = '0;
  end

  always @(posedge reg_released) begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // OUTPUT WATCH IN CLK_CORE
  // The core is out of reset when the synchronized reset has risen, three
  // edges after the pin. From the sixth edge after the pin falls the valids
  // and xtrig_out are low. cap_tdata, cap_tuser and err_tdata are data and
  // are checked only while their valid is high.
  bit core_watch = 1'b0;
  int core_known_edges = 0;

  always @(negedge clk_core) begin
    if (core_low_core_edges > TREE_EDGES && (!core_released || core_high_edges < SYNC_EDGES)) begin
      if (cap_tvalid !== 1'b0)
        fail("cap_tvalid in reset", $sformatf("cap_tvalid is %b in reset", cap_tvalid));
      if (err_tvalid !== 1'b0)
        fail("err_tvalid in reset", $sformatf("err_tvalid is %b in reset", err_tvalid));
      if (xtrig_out !== 8'h00)
        fail("xtrig_out in reset", $sformatf("xtrig_out is %b in reset", xtrig_out));
    end
    if (core_released && core_high_edges >= SYNC_EDGES) begin
      core_watch = 1'b1;
      core_known_edges++;
      check_known_core();
    end
  end

  function automatic void check_known_core();
    string edge_name;
    edge_name = $sformatf("core edge %0d after release", core_high_edges);
    if ($isunknown(cap_tvalid))
      fail("cap_tvalid", $sformatf("cap_tvalid is %b, %s", cap_tvalid, edge_name));
    if ($isunknown(cap_tlast))
      fail("cap_tlast", $sformatf("cap_tlast is %b, %s", cap_tlast, edge_name));
    if ($isunknown(cap_tid))
      fail("cap_tid", $sformatf("cap_tid is %b, %s", cap_tid, edge_name));
    if ($isunknown(err_tvalid))
      fail("err_tvalid", $sformatf("err_tvalid is %b, %s", err_tvalid, edge_name));
    if ($isunknown(xtrig_out))
      fail("xtrig_out", $sformatf("xtrig_out is %b, %s", xtrig_out, edge_name));
    if ($isunknown(scan_out))
      fail("scan_out", $sformatf("scan_out is %h, %s", scan_out, edge_name));
    if (cap_tvalid === 1'b1 && ($isunknown(cap_tdata) || $isunknown(cap_tuser)))
      fail("cap_tdata", $sformatf("cap_tdata or cap_tuser unknown with cap_tvalid high, %s", edge_name));
    if (err_tvalid === 1'b1 && $isunknown(err_tdata))
      fail("err_tdata", $sformatf("err_tdata is %h with err_tvalid high, %s", err_tdata, edge_name));
  endfunction

  // OUTPUT WATCH IN CLK_REG
  // reg_rdata is data, checked only while reg_ack is high.
  int reg_known_edges = 0;

  always @(negedge clk_reg) begin
    if (reg_released && reg_high_edges >= SYNC_EDGES) begin
      reg_known_edges++;
      if ($isunknown(reg_ack))
        fail("reg_ack", $sformatf("reg_ack is %b, clk_reg edge %0d after release", reg_ack, reg_high_edges));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata", $sformatf("reg_rdata is %h with reg_ack high, clk_reg edge %0d after release",
                                    reg_rdata, reg_high_edges));
    end
  end

  // REGISTER PORT
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output bit done);
    int waited;
    done = 1'b0;
    data = 'x;
    reg_we = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("read %04h", address),
             $sformatf("read of %04h: no reg_ack after %0d clk_reg cycles, reg_ack %b", address, REG_TIMEOUT, reg_ack));
        break;
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= REG_TIMEOUT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("read %04h", address),
           $sformatf("read of %04h: reg_ack is %b %0d cycles after reg_req fell", address, reg_ack, REG_TIMEOUT));
    @(negedge clk_reg);
  endtask

  // REGISTER MAP
  // A mask bit of 0 takes the bit as known only. TS_HIGH is read ahead of
  // TS_LOW, so that it shows its own reset and not a copy of the count.
  logic [15:0] map_address[$];
  string       map_name[$];
  logic [31:0] map_expected[$];
  logic [31:0] map_mask[$];

  function automatic void add(input logic [15:0] address, input string name, input logic [31:0] expected,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
    map_address.push_back(address);
    map_name.push_back(name);
    map_expected.push_back(expected);
    map_mask.push_back(mask);
  endfunction

  function automatic void build_map();
    add(ADDR_TOP_ID, "TOP_ID", TOP_ID_VALUE);
    add(ADDR_TOP_CTRL, "TOP_CTRL", '0);
    add(ADDR_CAP_TRIG_MASK, "CAP_TRIG_MASK", '0);
    for (int j = 0; j < 8; j++)
      add(ADDR_XTRIG_MAP + 16'(4 * j), $sformatf("XTRIG_MAP[%0d]", j), '0);
    add(ADDR_TS_HIGH, "TS_HIGH", '0, '0);
    add(ADDR_TS_LOW, "TS_LOW", '0, '0);
    add(ADDR_ERR_RECORDS, "ERR_RECORDS", '0);
    add(ADDR_ERR_MARKERS, "ERR_MARKERS", '0);
    add(ADDR_CAP_BEATS, "CAP_BEATS", '0);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] base;
      base = 16'h8000 + 16'(lane * 16'h1000);
      add(base + LREG_CTRL, $sformatf("lane %0d LANE_CTRL", lane), LANE_CTRL_RESET);
      add(base + LREG_STATUS, $sformatf("lane %0d LANE_STATUS", lane), '0);
      add(base + LREG_TRIG_MASK, $sformatf("lane %0d TRIG_MASK", lane), TRIG_MASK_RESET);
      add(base + LREG_CAP_CFG, $sformatf("lane %0d CAP_CFG", lane), CAP_CFG_RESET);
      add(base + LREG_CNT_CODE, $sformatf("lane %0d CNT_CODE", lane), '0);
      add(base + LREG_CNT_DISP, $sformatf("lane %0d CNT_DISP", lane), '0);
      add(base + LREG_CNT_FEC_CORR, $sformatf("lane %0d CNT_FEC_CORR", lane), '0);
      add(base + LREG_CNT_FEC_UNCORR, $sformatf("lane %0d CNT_FEC_UNCORR", lane), '0);
      add(base + LREG_CNT_EB_OVERFLOW, $sformatf("lane %0d CNT_EB_OVERFLOW", lane), '0);
      add(base + LREG_CNT_CAP_REFUSED, $sformatf("lane %0d CNT_CAP_REFUSED", lane), '0);
      add(base + LREG_CNT_LOG_DROP, $sformatf("lane %0d CNT_LOG_DROP", lane), '0);
      add(base + LREG_CNT_DWORDS, $sformatf("lane %0d CNT_DWORDS", lane), '0);
      add(base + LREG_CNT_KEPT, $sformatf("lane %0d CNT_KEPT", lane), '0);
      add(base + LREG_CNT_CLEAR, $sformatf("lane %0d CNT_CLEAR", lane), '0);
      add(base + LREG_ALIGN, $sformatf("lane %0d ALIGN", lane), '0);
    end
  endfunction

  // SEQUENCE
  // The first read starts in the first whole clk_reg cycle after rst_reg_n is
  // high, while the core may still be in reset. reg_req is low from the
  // release, so the port sees it low at the edge that begins that cycle.
  int reads = 0;

  initial begin
    logic [31:0] value;
    bit done;
    build_map();
    wait (reg_released);
    @(posedge clk_reg);
    @(negedge clk_reg);
    foreach (map_address[i]) begin
      reg_read(map_address[i], value, done);
      if (!done)
        break;
      reads++;
      if ($isunknown(value))
        fail(map_name[i], $sformatf("%s (%04h) reads %h", map_name[i], map_address[i], value));
      else if ((value & map_mask[i]) !== (map_expected[i] & map_mask[i]))
        fail(map_name[i], $sformatf("%s (%04h) reads %08h, reset value %08h", map_name[i], map_address[i],
                                    value, map_expected[i]));
    end
    repeat (TAIL_CYCLES) @(negedge clk_core);
    finish();
  end

  initial begin
    #(SIM_LIMIT);
    fail("time-out", "simulation time limit reached");
    finish();
  end

  // VERDICT
  function automatic void finish();
    string kinds;
    if (!core_watch)
      fail("reset", "the core never left reset");
    if (reads != map_address.size())
      fail("reads", $sformatf("%0d of %0d registers read", reads, map_address.size()));
    foreach (kind_name[i])
      $display("  %s: %0d times from %0.1f ns", kind_name[i], kind_count[i], kind_first[i] / 1000.0);
    if (failures == 0)
      $display("RESULT PASS: %0d registers read, outputs known for %0d core and %0d clk_reg edges after reset",
               reads, core_known_edges, reg_known_edges);
    else begin
      kinds = kind_name[0];
      for (int i = 1; i < kind_name.size(); i++)
        kinds = {kinds, ", ", kind_name[i]};
      $display("RESULT FAIL: %s", kinds);
    end
    $finish;
  endfunction

endmodule
