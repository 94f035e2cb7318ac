`timescale 1ns/1ps

module lea_tb;
  import lea_pkg::*;
  import lea_tb_pkg::*;

  // LIMITS
  localparam int XTRIG_EDGES = 6;            // edge of xtrig_out in the cross-trigger table
  localparam int XTRIG_IN_EDGES = 3;         // edge of xtrig_out after the edge that samples xtrig_in
  localparam int RECORD_LATENCY_8B10B = 96;  // pins to err_tdata, with err_tready high
  localparam int RECORD_LATENCY_150B = 128;
  localparam int RECORD_TIME_SPREAD_150B = 8;
  localparam int REG_TIMEOUT = 400;          // clk_reg cycles
  localparam int CASE_CYCLES_MAX = 32768;
  localparam int KEPT_MAX = 16384;
  localparam int RECORDS_MAX = 16384;
  localparam int EVENTS_MAX = 32768;
  localparam int HEADER_WORDS = 136;
  localparam int GEN_RING = 1024;
  localparam int XT_RING = 16384;

  localparam int MODE_IDLE = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_GEN = 2;

  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;

  localparam int XT_OFF = 0;
  localparam int XT_STRICT = 1;
  localparam int XT_LOG = 2;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [159:0] ser_sym = '0;
  logic [7:0] ser_valid = '0;
  logic [7:0] ser_lock = '0;
  logic [255:0] cap_tdata;
  logic [31:0] cap_tuser;
  logic [2:0] cap_tid;
  logic cap_tlast;
  logic cap_tvalid;
  logic cap_tready = 1'b0;
  logic [63:0] err_tdata;
  logic err_tvalid;
  logic err_tready = 1'b0;
  logic [7:0] xtrig_in = '0;
  logic [7:0] xtrig_out;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic ts_sync = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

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

  // RUN CONTROL
  string test_name = "";
  int seed = 1;
  real period_ns = 0.8888;
  real reg_period_ns = 5.0;
  real core_reset_ns = 0.0;
  real reg_reset_ns = 0.0;
  longint watchdog_cycles = 400000;
  bit bench_failed = 1'b0;
  logic [31:0] rng_main = 32'h1;
  logic [31:0] rng_ready = 32'h2;
  logic [31:0] rng_lane [LANES];

  function automatic void fail(input string reason);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $time);
      $finish;
    end
  endfunction

  string last_note = "start";

  function automatic void note(input string what);
    $display("%0d: %s", cycle, what);
    last_note = what;
  endfunction

  // Draws update their stream directly: Verilator can lose the copy-back of an inout argument.
  function automatic logic [31:0] draw_main();
    rng_main = random_step(rng_main);
    return rng_main;
  endfunction

  function automatic logic [31:0] draw_lane(input int lane);
    rng_lane[lane] = random_step(rng_lane[lane]);
    return rng_lane[lane];
  endfunction

  function automatic logic [31:0] draw_ready();
    rng_ready = random_step(rng_ready);
    return rng_ready;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = draw_main();
    return limit <= 1 ? 0 : int'(value % limit);
  endfunction

  function automatic logic [15:0] lane_address(input int lane, input logic [11:0] offset);
    return 16'h8000 | (16'(lane) << 12) | 16'(offset);
  endfunction

  // CLOCKS
  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    real phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    phase = 0.37 + 0.31 * real'(seed % 7);
    #(phase);
    forever begin
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  initial begin
    #(0.1);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  // Edge times, for reads that must start at a known phase of clk_core
  realtime core_rise_time = 0.0;
  realtime core_rise_step = 1.0;
  realtime reg_fall_time = 0.0;
  realtime reg_fall_step = 1.0;

  always @(posedge clk_core) begin
    core_rise_step = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  always @(negedge clk_reg) begin
    reg_fall_step = $realtime - reg_fall_time;
    reg_fall_time = $realtime;
  end

  always @(posedge clk_core)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: the run passed %0d cycles, in %s", watchdog_cycles, last_note));

  // CASE DATA
  logic [31:0] case_header [HEADER_WORDS];
  logic [21:0] case_sym [LANES * CASE_CYCLES_MAX];
  logic [36:0] case_kept [LANES * KEPT_MAX];
  logic [63:0] case_records [RECORDS_MAX];
  logic [45:0] case_events [EVENTS_MAX];
  string case_name = "";
  int case_cycles = 0;
  int case_record_count = 0;
  int case_event_count = 0;
  int case_kept_count [LANES];
  longint case_offered [LANES];
  bit case_is_150b = 1'b0;

  function automatic int header_lane(input int lane, input int word);
    return int'(case_header[8 + 16 * lane + word]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < HEADER_WORDS; i++)
      case_header[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "header.hex"}, case_header);
    if (case_header[0] != 32'd1 || case_header[2] != 32'd8)
      fail($sformatf("case %s: header version %0h or lane count %0h not understood", name, case_header[0], case_header[2]));
    case_cycles = int'(case_header[1]);
    case_record_count = int'(case_header[3]);
    case_event_count = int'(case_header[4]);
    if (case_cycles < 1 || case_cycles > CASE_CYCLES_MAX || case_record_count > RECORDS_MAX || case_event_count > EVENTS_MAX)
      fail($sformatf("case %s: %0d cycles, %0d records, %0d events exceed the bench's arrays", name, case_cycles,
                     case_record_count, case_event_count));
    case_is_150b = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      $readmemh({folder, $sformatf("sym%0d.hex", lane)}, case_sym, lane * CASE_CYCLES_MAX, lane * CASE_CYCLES_MAX + case_cycles - 1);
      case_kept_count[lane] = header_lane(lane, 1);
      if (case_kept_count[lane] > KEPT_MAX)
        fail($sformatf("case %s: lane %0d keeps %0d dwords, over the bench's array", name, lane, case_kept_count[lane]));
      if (case_kept_count[lane] > 0)
        $readmemh({folder, $sformatf("kept%0d.hex", lane)}, case_kept, lane * KEPT_MAX, lane * KEPT_MAX + case_kept_count[lane] - 1);
      case_offered[lane] = 0;
      for (int n = 0; n < case_cycles; n++)
        if (case_sym[lane * CASE_CYCLES_MAX + n][20])
          case_offered[lane]++;
      if (header_lane(lane, 0) & 32'h2)
        case_is_150b = 1'b1;
    end
    if (case_record_count > 0)
      $readmemh({folder, "records.hex"}, case_records, 0, case_record_count - 1);
    if (case_event_count > 0)
      $readmemh({folder, "events.hex"}, case_events, 0, case_event_count - 1);
  endtask

  // LANE STATE
  int lane_mode [LANES];
  bit case_start_request = 1'b0;
  bit case_running = 1'b0;
  longint case_edge0 = 0;      // edge that samples line 0
  int case_line = 0;

  // Bench line generator: 8b/10b characters, the bits on the line and marks
  // at the last bit of each character in error and of each dword in error.
  logic [127:0] gen_bits [LANES];
  logic [127:0] gen_char_mark [LANES];
  logic [127:0] gen_dword_mark [LANES];
  int gen_count [LANES];
  logic [12:0] gen_ring [LANES][GEN_RING];
  int gen_queued_chars [LANES];
  int gen_head [LANES];
  int gen_tail [LANES];
  bit gen_negative [LANES];
  int gen_duty [LANES];
  int gen_accumulator [LANES];
  int gen_hold [LANES];
  logic [7:0] gen_meta [LANES][256];   // class and count of each dword in error, in line order
  int gen_meta_head [LANES];
  int gen_meta_tail [LANES];
  longint gen_emitted [LANES];          // characters in error sent, counted at the pins
  longint emitted_history [4096];       // lane 0's count, by cycle

  typedef struct packed {
    logic [2:0] lane;
    logic [1:0] kind;
    logic [5:0] count;
    longint edge0;
  } gen_expect_t;
  gen_expect_t gen_expect [$];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = MODE_IDLE;
      gen_bits[lane] = '0;
      gen_char_mark[lane] = '0;
      gen_dword_mark[lane] = '0;
      gen_count[lane] = 0;
      gen_head[lane] = 0;
      gen_tail[lane] = 0;
      gen_queued_chars[lane] = 0;
      gen_negative[lane] = 1'b1;
      gen_duty[lane] = 15;
      gen_accumulator[lane] = 0;
      gen_hold[lane] = 0;
      gen_meta_head[lane] = 0;
      gen_meta_tail[lane] = 0;
      gen_emitted[lane] = 0;
      case_kept_count[lane] = 0;
      case_offered[lane] = 0;
      rng_lane[lane] = 32'h1;
    end
  end

  // XTRIG EXPECTATIONS
  int xtrig_mode = XT_OFF;
  longint xt_expect [LANES][XT_RING];
  bit xt_continued [LANES][XT_RING];
  int xt_head [LANES];
  int xt_tail [LANES];
  int xtrig_max_latency = -1;
  int xtrig_checked [LANES];
  longint xt_log_edge [$];
  logic [7:0] xt_log_bits [$];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      xt_head[lane] = 0;
      xt_tail[lane] = 0;
      xtrig_checked[lane] = 0;
    end

  // An error in the cycle after another on the same lane continues the lane's
  // event level, and xtrig_out pulses only on its rising edge.
  function automatic void expect_event(input int lane, input longint edge0);
    int last;
    if (xtrig_mode != XT_STRICT)
      return;
    xt_continued[lane][xt_tail[lane]] = 1'b0;
    if (xt_tail[lane] != xt_head[lane]) begin
      last = (xt_tail[lane] + XT_RING - 1) % XT_RING;
      if (xt_expect[lane][last] == edge0)
        return;
      xt_continued[lane][xt_tail[lane]] = xt_expect[lane][last] == edge0 - 1;
    end
    xt_expect[lane][xt_tail[lane]] = edge0;
    xt_tail[lane] = (xt_tail[lane] + 1) % XT_RING;
    if (xt_tail[lane] == xt_head[lane])
      fail("bench: cross-trigger expectation ring overflowed");
  endfunction

  function automatic void flush_events();
    for (int lane = 0; lane < LANES; lane++)
      xt_head[lane] = xt_tail[lane];
  endfunction

  // GENERATOR PUSH
  // The tests queue dwords; the lane driver encodes them when it needs bits, so
  // that the encoder has one caller.
  logic [40:0] gen_request [LANES][GEN_RING];
  int gen_request_head [LANES];
  int gen_request_tail [LANES];

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      gen_request_head[lane] = 0;
      gen_request_tail[lane] = 0;
    end

  // Error kinds per byte: 0 none, 1 code error, 2 disparity error.
  function automatic void gen_push_dword(input int lane, input logic [31:0] value, input bit k, input logic [7:0] kinds);
    gen_request[lane][gen_request_tail[lane]] = {k, kinds, value};
    gen_request_tail[lane] = (gen_request_tail[lane] + 1) % GEN_RING;
    if (gen_request_tail[lane] == gen_request_head[lane])
      fail("bench: generator queue overflowed");
  endfunction

  function automatic void gen_push_char(input int lane, input logic [9:0] code, input bit char_mark, input bit dword_mark,
                                        input bit queued);
    gen_ring[lane][gen_tail[lane]] = {queued, dword_mark, char_mark, code};
    if (queued)
      gen_queued_chars[lane]++;
    gen_tail[lane] = (gen_tail[lane] + 1) % GEN_RING;
  endfunction

  function automatic void gen_encode(input int lane, input logic [40:0] request, input bit queued);
    logic [31:0] value;
    logic [7:0] kinds;
    bit k;
    logic [9:0] code;
    bit disparity_before;
    int errors;
    int first_kind;
    int count;
    {k, kinds, value} = request;
    errors = 0;
    first_kind = 0;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (kinds[2 * i +: 2] != 0)
        errors++;
      if (kinds[2 * i +: 2] != 0 && first_kind != 1)
        first_kind = kinds[2 * i +: 2] == 2'd1 ? 1 : 2;
    end
    for (int i = 0; i < 4; i++) begin
      disparity_before = gen_negative[lane];
      if (kinds[2 * i +: 2] == 2'd1) begin
        code = invalid_codes[draw_lane(lane) % invalid_count];
      end else if (kinds[2 * i +: 2] == 2'd2) begin
        {gen_negative[lane], code} = encode(value[8 * i +: 8], 1'b0, !disparity_before);
      end else begin
        {gen_negative[lane], code} = encode(value[8 * i +: 8], k && i == 0, disparity_before);
      end
      // after an error the decoder takes its running disparity from the character
      if (kinds[2 * i +: 2] != 0) begin
        if (ones(code) > 5)
          gen_negative[lane] = 1'b0;
        else if (ones(code) < 5)
          gen_negative[lane] = 1'b1;
        else
          gen_negative[lane] = disparity_before;
      end
      if (kinds[2 * i +: 2] == 2'(first_kind))
        count++;
      gen_push_char(lane, code, kinds[2 * i +: 2] != 0, errors != 0 && i == 3, queued);
    end
    // a dword's class is its first in class order (code before disparity) and
    // its count the characters of that class
    if (errors != 0) begin
      gen_meta[lane][gen_meta_tail[lane]] = {2'(first_kind - 1), 6'(count)};
      gen_meta_tail[lane] = (gen_meta_tail[lane] + 1) % 256;
    end
  endfunction

  // A byte whose two columns differ, so that the other column's code is a
  // disparity error whatever the running disparity.
  function automatic logic [7:0] disparity_byte(input int pick);
    logic [7:0] values [4] = '{8'h00, 8'h1F, 8'h04, 8'h0F};
    return values[pick % 4];
  endfunction

  function automatic void gen_data(input int lane, input int count);
    for (int i = 0; i < count; i++)
      gen_push_dword(lane, draw_lane(lane) & 32'h7F7F_7F7F, 1'b0, 8'h00);
  endfunction

  function automatic void gen_error(input int lane, input int kind, input int byte_index);
    logic [31:0] value;
    value = draw_lane(lane) & 32'h7F7F_7F7F;
    if (kind == 2)
      value[8 * byte_index +: 8] = disparity_byte(random_below(4));
    gen_push_dword(lane, value, 1'b0, 8'(kind) << (2 * byte_index));
  endfunction

  function automatic void gen_primitive(input int lane, input logic [31:0] value);
    gen_push_dword(lane, value, 1'b1, 8'h00);
  endfunction

  // Idle once every queued dword has left the ring; filler ALIGN characters may remain.
  function automatic bit gen_idle(input int lane);
    return gen_queued_chars[lane] == 0 && gen_request_head[lane] == gen_request_tail[lane];
  endfunction

  // Restart a lane: lock low for a few cycles, then filler bits for the
  // offset and a preamble. The phase applies from the first valid word two or
  // more cycles after the word with the first comma, and the running disparity
  // restarts negative there. So the first K28.5 is sent in its positive-disparity
  // form, which leaves the disparity negative, and only balanced characters
  // follow it up to the ALIGNs.
  localparam logic [31:0] PREAMBLE_FIRST = 32'h4A4A_4ABC;
  localparam logic [31:0] PREAMBLE_BALANCED = 32'h4A4A_4A4A;

  function automatic void gen_restart(input int lane, input int duty, input int offset);
    lane_mode[lane] = MODE_GEN;
    gen_head[lane] = gen_tail[lane];
    gen_queued_chars[lane] = 0;
    gen_request_head[lane] = gen_request_tail[lane];
    gen_meta_head[lane] = gen_meta_tail[lane];
    gen_bits[lane] = '0;
    gen_char_mark[lane] = '0;
    gen_dword_mark[lane] = '0;
    // A whole word of filler more, so that the first comma never lies next to
    // the previous word that the partition clears at the rise of ser_lock.
    gen_count[lane] = offset + 20;
    for (int i = 0; i < offset + 20; i++)
      gen_bits[lane][i] = !i[0];
    gen_negative[lane] = 1'b0;
    gen_duty[lane] = duty;
    gen_accumulator[lane] = 0;
    gen_hold[lane] = 6;
    gen_primitive(lane, PREAMBLE_FIRST);
    gen_push_dword(lane, PREAMBLE_BALANCED, 1'b0, 8'h00);
    gen_push_dword(lane, PREAMBLE_BALANCED, 1'b0, 8'h00);
    for (int i = 0; i < 4; i++)
      gen_primitive(lane, PRIM_ALIGN);
  endfunction

  // A bit slip: filler bits go out ahead of the bits still waiting, so every
  // later character starts that many bits later on the line.
  function automatic void gen_slip(input int lane, input int bits);
    gen_bits[lane] = (gen_bits[lane] << bits) | 128'(20'h5_5555 >> (20 - bits));
    gen_char_mark[lane] = gen_char_mark[lane] << bits;
    gen_dword_mark[lane] = gen_dword_mark[lane] << bits;
    gen_count[lane] += bits;
  endfunction

  function automatic void gen_refill(input int lane);
    logic [12:0] entry;
    while (gen_count[lane] < 20) begin
      if (gen_head[lane] == gen_tail[lane]) begin
        if (gen_request_head[lane] == gen_request_tail[lane]) begin
          gen_encode(lane, {1'b1, 8'h00, PRIM_ALIGN}, 1'b0);
        end else begin
          gen_encode(lane, gen_request[lane][gen_request_head[lane]], 1'b1);
          gen_request_head[lane] = (gen_request_head[lane] + 1) % GEN_RING;
        end
      end
      entry = gen_ring[lane][gen_head[lane]];
      gen_head[lane] = (gen_head[lane] + 1) % GEN_RING;
      if (entry[12])
        gen_queued_chars[lane]--;
      gen_bits[lane][gen_count[lane] +: 10] = entry[9:0];
      gen_char_mark[lane][gen_count[lane] + 9] = entry[10];
      gen_dword_mark[lane][gen_count[lane] + 9] = entry[11];
      gen_count[lane] += 10;
    end
  endfunction

  // LANE DRIVERS
  function automatic void drive_lanes();
    logic [21:0] line;
    logic [7:0] meta;
    gen_expect_t item;
    bit valid;
    if (case_start_request) begin
      case_start_request = 1'b0;
      case_running = 1'b1;
      case_line = 0;
      case_edge0 = cycle + 1;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mode[lane] == MODE_CASE) begin
        if (case_running) begin
          line = case_sym[lane * CASE_CYCLES_MAX + case_line];
          ser_lock[lane] = line[21];
          ser_valid[lane] = line[20];
          ser_sym[20 * lane +: 20] = line[20] ? line[19:0] : 20'h0;
        end else begin
          ser_valid[lane] = 1'b0;
          ser_sym[20 * lane +: 20] = 20'h0;
        end
      end else if (lane_mode[lane] == MODE_GEN) begin
        if (gen_hold[lane] > 0) begin
          gen_hold[lane]--;
          ser_lock[lane] = 1'b0;
          ser_valid[lane] = 1'b0;
          ser_sym[20 * lane +: 20] = 20'h0;
        end else begin
          ser_lock[lane] = 1'b1;
          gen_accumulator[lane] += gen_duty[lane];
          valid = gen_accumulator[lane] >= 15;
          if (valid)
            gen_accumulator[lane] -= 15;
          ser_valid[lane] = valid;
          if (valid) begin
            gen_refill(lane);
            ser_sym[20 * lane +: 20] = gen_bits[lane][19:0];
            if (gen_char_mark[lane][19:0] != 0)
              expect_event(lane, cycle + 1);
            gen_emitted[lane] += $countones(gen_char_mark[lane][19:0]);
            for (int i = 0; i < 20; i++)
              if (gen_dword_mark[lane][i]) begin
                if (gen_meta_head[lane] == gen_meta_tail[lane])
                  fail("bench: dword mark without its class");
                meta = gen_meta[lane][gen_meta_head[lane]];
                gen_meta_head[lane] = (gen_meta_head[lane] + 1) % 256;
                item.lane = 3'(lane);
                item.kind = meta[7:6];
                item.count = meta[5:0];
                item.edge0 = cycle + 1;
                gen_expect.push_back(item);
              end
            gen_bits[lane] = gen_bits[lane] >> 20;
            gen_char_mark[lane] = gen_char_mark[lane] >> 20;
            gen_dword_mark[lane] = gen_dword_mark[lane] >> 20;
            gen_count[lane] -= 20;
          end else begin
            ser_sym[20 * lane +: 20] = 20'h0;
          end
        end
      end else begin
        ser_lock[lane] = 1'b0;
        ser_valid[lane] = 1'b0;
        ser_sym[20 * lane +: 20] = 20'h0;
      end
    end

    emitted_history[cycle % 4096] = gen_emitted[0];

    if (case_running) begin
      case_line++;
      if (case_line >= case_cycles)
        case_running = 1'b0;
    end
  endfunction

  // READY DRIVERS
  int cap_ready_mode = READY_ON;
  int err_ready_mode = READY_ON;
  int cap_low_percent = 30;
  int err_low_percent = 20;
  longint cap_stall_left = 0;
  bit stall_wanted [LANES];      // hold cap_tready low once in this lane's next burst
  int stall_beat = 4;
  longint stall_cycles = 500;
  int stalls_done = 0;

  // Random ready runs
  int cap_run = 0;
  int err_run = 0;
  bit cap_level = 1'b1;
  bit err_level = 1'b1;
  logic [31:0] ready_draw = '0;

  // CAPTURE MONITOR
  longint cap_beats = 0;
  bit burst_open = 1'b0;
  int burst_lane = 0;
  int burst_beats = 0;
  int last_burst_lane = -1;
  bit window_open [LANES];
  bit window_armed [LANES];
  int window_rows [LANES];
  int windows_checked [LANES];
  int window_expect_start [LANES];   // kept line of the window's first row, -1 to search
  logic [15:0] cap_cfg_shadow [LANES];
  logic [15:0] cap_cfg_window [LANES];
  logic [31:0] lane_ctrl_shadow [LANES];
  logic [287:0] window_data [LANES][256];
  bit check_kept = 1'b0;
  bit cap_loose = 1'b0;           // state unknown to the bench: check the stream's form only
  bit allow_loss_flag = 1'b0;
  int window_jump [LANES];          // kept dwords that the loss flag's row skips

  logic cap_previous_hold = 1'b0;
  logic [255:0] cap_previous_data = '0;
  logic [31:0] cap_previous_user = '0;
  logic [2:0] cap_previous_id = '0;
  logic cap_previous_last = 1'b0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      window_open[lane] = 1'b0;
      window_armed[lane] = 1'b0;
      window_rows[lane] = 0;
      windows_checked[lane] = 0;
      window_expect_start[lane] = -1;
      cap_cfg_shadow[lane] = CAP_CFG_RESET[15:0];
      cap_cfg_window[lane] = CAP_CFG_RESET[15:0];
      lane_ctrl_shadow[lane] = LANE_CTRL_RESET;
      window_jump[lane] = -1;
      stall_wanted[lane] = 1'b0;
    end

  function automatic bit row_matches(input int lane, input int row, input int start);
    logic [36:0] kept;
    logic [287:0] data;
    data = window_data[lane][row];
    if (start < 0 || start + 8 > case_kept_count[lane])
      return 1'b0;
    for (int d = 0; d < 8; d++) begin
      kept = case_kept[lane * KEPT_MAX + start + d];
      for (int b = 0; b < 4; b++)
        if (kept[32 + b] && data[32 * d + 8 * b +: 8] != kept[8 * b +: 8])
          return 1'b0;
      if (data[256 + 20 + d] != kept[36])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string row_text(input int lane, input int row, input int start);
    string text;
    text = $sformatf("row %0d user %08h data", row, window_data[lane][row][287:256]);
    for (int d = 0; d < 8; d++)
      text = {text, $sformatf(" %08h", window_data[lane][row][32 * d +: 32])};
    if (start >= 0 && start + 8 <= case_kept_count[lane]) begin
      text = {text, $sformatf(", model lines %0d:", start)};
      for (int d = 0; d < 8; d++)
        text = {text, $sformatf(" %010h", case_kept[lane * KEPT_MAX + start + d])};
    end
    return text;
  endfunction

  // Find where the window sits in the lane's kept dwords: the first place at
  // which every row matches. A row with the loss flag may start later in the
  // kept dwords than the row before it, by whole entries.
  function automatic int window_fits(input int lane, input int start);
    int first;
    first = start;
    window_jump[lane] = -1;
    for (int row = 0; row < window_rows[lane]; row++) begin
      if (row > 0 && window_data[lane][row][256 + 28]) begin
        while (start + 8 * row + 8 <= case_kept_count[lane] && !row_matches(lane, row, start + 8 * row))
          start += 4;
        window_jump[lane] = start - first;
      end
      if (!row_matches(lane, row, start + 8 * row))
        return -1 - row;
    end
    return start;
  endfunction

  function automatic void match_window(input int lane);
    int found;
    int result;
    int best_row;
    int best_start;
    found = -1;
    best_row = -1;
    best_start = 0;
    if (window_data[lane][0][256 + 28] && !allow_loss_flag)
      fail($sformatf("lane %0d window %0d row 0: loss flag set with nothing lost", lane, windows_checked[lane]));
    for (int start = window_expect_start[lane] >= 0 ? window_expect_start[lane] : 0;
         start + 8 <= case_kept_count[lane]; start += 4) begin
      result = window_fits(lane, start);
      if (result >= 0) begin
        found = start;
        break;
      end
      if (-1 - result > best_row) begin
        best_row = -1 - result;
        best_start = start;
      end
      if (window_expect_start[lane] >= 0)
        break;
    end
    if (found < 0)
      fail($sformatf("lane %0d window %0d of %0d rows: no place in the model's kept dwords; best from line %0d fails at %s",
                     lane, windows_checked[lane], window_rows[lane], best_start, row_text(lane, best_row, best_start + 8 * best_row)));
    void'(window_fits(lane, found));
  endfunction

  function automatic void check_window(input int lane);
    int rows;
    int after;
    int length;
    int trigger_row;
    logic [19:0] step;
    rows = window_rows[lane];
    after = int'(cap_cfg_window[lane][7:0]);
    length = int'(cap_cfg_window[lane][15:8]) + 1;
    if (cap_loose) begin
      length = rows;
      after = 256;
    end
    if (rows != length)
      fail($sformatf("lane %0d window: %0d rows uploaded, CAP_CFG %04h gives %0d", lane, rows, cap_cfg_window[lane], length));
    trigger_row = after <= length - 1 ? length - 1 - after : -1;
    for (int row = 0; row < rows; row++) begin
      if (!cap_loose && window_data[lane][row][256 + 29] != (row == trigger_row))
        fail($sformatf("lane %0d window row %0d: trigger flag %0d, the trigger row is %0d", lane, row,
                       window_data[lane][row][256 + 29], trigger_row));
      if (window_data[lane][row][256 + 31] != (row == 0) || window_data[lane][row][256 + 30] != (row == rows - 1))
        fail($sformatf("lane %0d window row %0d of %0d: first and last flags %0d%0d", lane, row, rows,
                       window_data[lane][row][256 + 31], window_data[lane][row][256 + 30]));
      if (row > 0 && !cap_loose) begin
        step = window_data[lane][row][256 +: 20] - window_data[lane][row - 1][256 +: 20];
        if (step[19])
          fail($sformatf("lane %0d window row %0d: sideband time %05h before the previous row's %05h", lane, row,
                         window_data[lane][row][256 +: 20], window_data[lane][row - 1][256 +: 20]));
      end
      if (!allow_loss_flag && !cap_loose && window_data[lane][row][256 + 28])
        fail($sformatf("lane %0d window row %0d: loss flag set", lane, row));
    end
    if (check_kept)
      match_window(lane);
    windows_checked[lane]++;
  endfunction

  function automatic void cap_beat(input logic [255:0] data, input logic [31:0] user, input int lane, input logic last);
    int between;
    cap_beats++;
    if (!burst_open) begin
      burst_open = 1'b1;
      burst_lane = lane;
      burst_beats = 0;
      // a lane whose window is part-way through upload waits, so it may not be passed over
      if (last_burst_lane >= 0) begin
        between = (last_burst_lane + 1) % LANES;
        while (between != lane) begin
          if (window_open[between])
            fail($sformatf("burst of lane %0d after lane %0d passed over lane %0d, whose window waits", lane,
                           last_burst_lane, between));
          between = (between + 1) % LANES;
        end
      end
    end else if (lane != burst_lane) begin
      fail($sformatf("cap_tid changed from %0d to %0d within a burst", burst_lane, lane));
    end
    burst_beats++;

    if (user[31]) begin
      if (window_open[lane])
        fail($sformatf("lane %0d: new window after %0d rows, before the last row", lane, window_rows[lane]));
      if (!window_armed[lane] && !cap_loose)
        fail($sformatf("lane %0d: window uploaded with no trigger", lane));
      window_open[lane] = 1'b1;
      window_rows[lane] = 0;
    end else if (!window_open[lane]) begin
      fail($sformatf("lane %0d: beat outside a window (cap_tuser %08h)", lane, user));
    end
    if (window_rows[lane] >= 256)
      fail($sformatf("lane %0d: window longer than 256 rows", lane));
    window_data[lane][window_rows[lane]] = {user, data};
    window_rows[lane]++;

    if (last != (burst_beats == CAP_BURST || user[30]))
      fail($sformatf("lane %0d: cap_tlast %0d on beat %0d of the burst, last row flag %0d", lane, last, burst_beats, user[30]));
    if (last) begin
      burst_open = 1'b0;
      last_burst_lane = lane;
    end

    if (user[30]) begin
      check_window(lane);
      window_open[lane] = 1'b0;
      window_armed[lane] = 1'b0;
    end

    if (stall_wanted[lane] && burst_beats == stall_beat) begin
      cap_stall_left = stall_cycles;
      stall_wanted[lane] = 1'b0;
      stalls_done++;
    end
  endfunction

  // The bench fires a trigger only when it knows which lanes can take it.
  function automatic void note_trigger();
    for (int lane = 0; lane < LANES; lane++)
      if (!window_armed[lane] && lane_ctrl_shadow[lane][4] && lane_ctrl_shadow[lane][0]) begin
        window_armed[lane] = 1'b1;
        cap_cfg_window[lane] = cap_cfg_shadow[lane];
      end
  endfunction

  function automatic bit windows_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (window_armed[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  // ERROR STREAM MONITOR
  typedef struct packed {
    logic [63:0] data;
    longint edge0;
  } err_item_t;
  err_item_t err_log [$];
  longint err_records = 0;
  longint err_markers = 0;
  bit order_valid = 1'b0;
  logic [31:0] order_time = '0;
  int order_lane = 0;
  bit marker_seen = 1'b0;
  logic [15:0] marker_sequence = '0;
  logic [31:0] marker_high = '0;
  bit check_records = 1'b0;      // compare with the case's records.hex
  int record_index = 0;
  bit record_offset_valid = 1'b0;
  logic [31:0] record_offset = '0;
  int record_latency_limit = RECORD_LATENCY_8B10B;
  int record_latency_max = 0;
  bit record_latency_check = 1'b1;
  int latency_lane_excluded = -1;
  logic [31:0] ts_before_case = '0;    // TS_LOW read between these edges before a case
  longint ts_read_start = 0;
  longint ts_read_end = 0;

  logic err_previous_hold = 1'b0;
  logic [63:0] err_previous_data = '0;

  function automatic void check_case_record(input logic [63:0] item, input longint edge0);
    logic [63:0] expected;
    logic [31:0] offset;
    longint latency;
    if (record_index >= case_record_count)
      fail($sformatf("record %016h beyond the %0d of case %s", item, case_record_count, case_name));
    expected = case_records[record_index];
    if (item[63:32] != expected[63:32])
      fail($sformatf("record %0d of case %s: %016h, model %016h (lane %0d class %0d drop %0d count %0d frame %0d offset %0d)",
                     record_index, case_name, item, expected, expected[62:60], expected[59:58], expected[57],
                     expected[56:51], expected[50:42], expected[41:32]));
    offset = item[31:0] - expected[31:0];
    // In 128b/150b the dword rate out of the decoder is not tied to the words
    // in, so a record's time may stray a little from the fixed latency.
    if (record_offset_valid && case_is_150b && offset - record_offset + 32'(RECORD_TIME_SPREAD_150B) <= 32'(2 * RECORD_TIME_SPREAD_150B))
      offset = record_offset;
    if (!record_offset_valid) begin
      record_offset_valid = 1'b1;
      record_offset = offset;
      // The count read from TS_LOW before the case places the record's time
      // within the pipeline latency of its first error.
      latency = longint'($signed(offset)) - longint'(ts_before_case) - case_edge0;
      if (latency + ts_read_end < 0 || latency + ts_read_start > record_latency_limit)
        fail($sformatf("record 0 of case %s: time %08h is %0d to %0d cycles after its first error, outside 0 to %0d",
                       case_name, item[31:0], latency + ts_read_start, latency + ts_read_end, record_latency_limit));
    end else if (offset != record_offset) begin
      fail($sformatf("record %0d of case %s: time %08h is %0d cycles from its first error, the case's first record %0d",
                     record_index, case_name, item[31:0], $signed(offset), $signed(record_offset)));
    end
    latency = edge0 - (case_edge0 + longint'(expected[31:0]));
    if (latency > record_latency_max && int'(expected[62:60]) != latency_lane_excluded)
      record_latency_max = int'(latency);
    if (record_latency_check && latency > record_latency_limit && int'(expected[62:60]) != latency_lane_excluded)
      fail($sformatf("record %0d of case %s (lane %0d) left %0d cycles after its first error, over %0d", record_index,
                     case_name, expected[62:60], latency, record_latency_limit));
    record_index++;
  endfunction

  function automatic void err_item(input logic [63:0] item, input longint edge0);
    logic [15:0] step;
    err_item_t entry;
    entry.data = item;
    entry.edge0 = edge0;
    err_log.push_back(entry);
    if (item[REC_MARKER]) begin
      err_markers++;
      if (item[58:48] != 0)
        fail($sformatf("marker %016h: reserved bits set", item));
      if (item[MARK_CLEAR] && item[31:0] != 0)
        fail($sformatf("marker %016h: a clear with high time %0d", item, item[31:0]));
      if (marker_seen) begin
        step = item[MARK_SEQ_HI:MARK_SEQ_LO] - marker_sequence;
        if (step == 0 || step[15])
          fail($sformatf("marker %016h: sequence %0d after %0d", item, item[MARK_SEQ_HI:MARK_SEQ_LO], marker_sequence));
        if (!item[MARK_CLEAR] && step == 1 && item[31:0] != marker_high + 1)
          fail($sformatf("marker %016h: a wrap after high time %0d", item, marker_high));
      end
      marker_seen = 1'b1;
      marker_sequence = item[MARK_SEQ_HI:MARK_SEQ_LO];
      marker_high = item[31:0];
      order_valid = 1'b0;
      if (check_records)
        fail($sformatf("marker %016h in case %s, which has no boundary", item, case_name));
    end else begin
      err_records++;
      if (item[REC_COUNT_HI:REC_COUNT_LO] == 0)
        fail($sformatf("record %016h: count 0", item));
      if (order_valid) begin
        if (item[31:0] < order_time)
          fail($sformatf("record %016h: time %08h before the previous record's %08h in the same interval", item,
                         item[31:0], order_time));
        if (item[31:0] == order_time && int'(item[62:60]) < order_lane)
          fail($sformatf("record %016h: equal time %08h after lane %0d", item, item[31:0], order_lane));
      end
      order_valid = 1'b1;
      order_time = item[31:0];
      order_lane = int'(item[62:60]);
      if (check_records)
        check_case_record(item, edge0);
    end
  endfunction

  // RESET WATCH
  int core_reset_edges = 0;      // edges since rst_core_n fell, while it is low
  int core_release_edges = 99;   // edges since rst_core_n rose
  bit core_in_reset = 1'b1;      // from the pin falling until three edges after it rises

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_reset_edges < 1000)
        core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      if (core_release_edges < 1000)
        core_release_edges <= core_release_edges + 1;
    end
  end

  function automatic void reset_monitors();
    burst_open = 1'b0;
    last_burst_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      window_open[lane] = 1'b0;
      window_armed[lane] = 1'b0;
      window_rows[lane] = 0;
      cap_cfg_shadow[lane] = CAP_CFG_RESET[15:0];
      lane_ctrl_shadow[lane] = LANE_CTRL_RESET;
    end
    cap_beats = 0;
    err_records = 0;
    err_markers = 0;
    order_valid = 1'b0;
    marker_seen = 1'b0;
    cap_previous_hold = 1'b0;
    err_previous_hold = 1'b0;
    flush_events();
  endfunction

  // The outputs are low from edge OUTPUTS_LOW_EDGE after rst_core_n falls
  // until OUTPUTS_RELEASE_EDGES edges after it rises.
  function automatic void watch_outputs();
    bit quiet;
    quiet = (!rst_core_n && core_reset_edges >= OUTPUTS_LOW_EDGE) ||
            (rst_core_n && core_release_edges < OUTPUTS_RELEASE_EDGES);
    if (!rst_core_n && core_reset_edges == OUTPUTS_LOW_EDGE - 1)
      reset_monitors();
    if (quiet && (cap_tvalid !== 1'b0 || err_tvalid !== 1'b0 || xtrig_out !== 8'h00))
      fail($sformatf("core reset: cap_tvalid %b err_tvalid %b xtrig_out %b not low, %0d edges after rst_core_n fell, %0d after it rose",
                     cap_tvalid, err_tvalid, xtrig_out, core_reset_edges, rst_core_n ? core_release_edges : 0));
    if (!core_in_reset && ($isunknown(cap_tvalid) || $isunknown(err_tvalid) || $isunknown(xtrig_out)))
      fail("an output valid or xtrig_out is unknown");
    if (!rst_core_n)
      core_in_reset = 1'b1;
    else if (core_release_edges >= OUTPUTS_RELEASE_EDGES)
      core_in_reset = 1'b0;
  endfunction

  // CROSS-TRIGGER WATCH
  function automatic void watch_xtrig();
    longint head;
    bit due;
    if (core_in_reset)
      return;
    if (xtrig_mode == XT_LOG) begin
      if (xtrig_out != 0) begin
        xt_log_edge.push_back(cycle);
        xt_log_bits.push_back(xtrig_out);
      end
      return;
    end
    if (xtrig_mode != XT_STRICT)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      due = xt_head[lane] != xt_tail[lane] && xt_expect[lane][xt_head[lane]] + XTRIG_EDGES == cycle;
      head = xt_head[lane] != xt_tail[lane] ? xt_expect[lane][xt_head[lane]] : -1;
      if (xtrig_out[lane] && !due)
        fail($sformatf("xtrig_out[%0d] pulsed at edge %0d with no error on lane %0d at edge %0d (next error %s)", lane, cycle,
                       lane, cycle - XTRIG_EDGES, head < 0 ? "none" : $sformatf("at edge %0d", head)));
      if (xtrig_out[lane] && due && xt_continued[lane][xt_head[lane]])
        fail($sformatf("xtrig_out[%0d] pulsed at edge %0d for an error that continues lane %0d's event from the edge before",
                       lane, cycle, lane));
      if (!xtrig_out[lane] && due && !xt_continued[lane][xt_head[lane]])
        fail($sformatf("lane %0d: no pulse on xtrig_out[%0d] %0d edges after the word with an error at edge %0d", lane,
                       lane, XTRIG_EDGES, head));
      if (due) begin
        if (XTRIG_EDGES > xtrig_max_latency)
          xtrig_max_latency = XTRIG_EDGES;
        xtrig_checked[lane]++;
        xt_head[lane] = (xt_head[lane] + 1) % XT_RING;
      end
    end
  endfunction

  // TIMESTAMP SYNC AND CROSS-TRIGGER INPUT
  int ts_sync_left = 0;
  bit ts_sync_request = 1'b0;
  bit ts_sync_hold = 1'b0;        // keep ts_sync high after its rise until this falls
  longint ts_sync_edges [$];      // edge that first samples each rising ts_sync
  logic [7:0] xtrig_in_request = '0;
  longint xtrig_in_edge = 0;

  function automatic void drive_misc();
    xtrig_in = xtrig_in_request;
    if (xtrig_in_request != 0)
      xtrig_in_edge = cycle + 1;
    xtrig_in_request = '0;
    if (ts_sync_left > 0) begin
      if (!(ts_sync_hold && ts_sync_left == 7))
        ts_sync_left--;
      if (ts_sync_left == 6)
        ts_sync = 1'b0;
    end else if (ts_sync_request) begin
      ts_sync_request = 1'b0;
      ts_sync = 1'b1;
      ts_sync_edges.push_back(cycle + 1);
      ts_sync_left = 12;
    end
  endfunction

  // CORE-SIDE STEP
  always @(negedge clk_core) begin
    bit cap_ready_next;
    bit err_ready_next;

    watch_outputs();

    if (!core_in_reset && cap_previous_hold &&
        (cap_tvalid !== 1'b1 || cap_tdata !== cap_previous_data || cap_tuser !== cap_previous_user ||
         cap_tid !== cap_previous_id || cap_tlast !== cap_previous_last))
      fail("cap_ beat changed or withdrawn while cap_tready was low");
    if (!core_in_reset && err_previous_hold && (err_tvalid !== 1'b1 || err_tdata !== err_previous_data))
      fail("err_ item changed or withdrawn while err_tready was low");

    if (cap_ready_mode == READY_RANDOM && cap_run == 0) begin
      ready_draw = draw_ready();
      cap_level = ready_draw[6:0] >= 7'(cap_low_percent);
      cap_run = 1 + int'(ready_draw[31:16] % (cap_level ? 24 : 12));
    end
    if (cap_ready_mode == READY_RANDOM)
      cap_run--;
    cap_ready_next = cap_ready_mode == READY_ON || (cap_ready_mode == READY_RANDOM && cap_level);
    if (cap_stall_left > 0) begin
      cap_stall_left--;
      cap_ready_next = 1'b0;
    end
    if (err_ready_mode == READY_RANDOM && err_run == 0) begin
      ready_draw = draw_ready();
      err_level = ready_draw[6:0] >= 7'(err_low_percent);
      err_run = 1 + int'(ready_draw[31:16] % (err_level ? 24 : 12));
    end
    if (err_ready_mode == READY_RANDOM)
      err_run--;
    err_ready_next = err_ready_mode == READY_ON || (err_ready_mode == READY_RANDOM && err_level);
    cap_tready = cap_ready_next;
    err_tready = err_ready_next;

    if (!core_in_reset && cap_tvalid && cap_ready_next) begin
      if ($isunknown({cap_tdata, cap_tuser, cap_tid, cap_tlast}))
        fail("cap_ beat has unknown bits");
      cap_beat(cap_tdata, cap_tuser, int'(cap_tid), cap_tlast);
    end
    if (!core_in_reset && err_tvalid && err_ready_next) begin
      if ($isunknown(err_tdata))
        fail("err_tdata has unknown bits");
      err_item(err_tdata, cycle + 1);
    end
    cap_previous_hold = cap_tvalid && !cap_ready_next;
    cap_previous_data = cap_tdata;
    cap_previous_user = cap_tuser;
    cap_previous_id = cap_tid;
    cap_previous_last = cap_tlast;
    err_previous_hold = err_tvalid && !err_ready_next;
    err_previous_data = err_tdata;

    watch_xtrig();
    drive_lanes();
    drive_misc();
    if (show_lane >= 0 && cycle >= show_from && cycle <= show_to)
      $display("show %0d: edge %0d lock %b valid %b sym %05h xtrig_out %b err %b%b %016h cap %b%b", show_lane, cycle + 1,
               ser_lock[show_lane], ser_valid[show_lane], ser_sym[20 * show_lane +: 20], xtrig_out, err_tvalid, err_tready,
               err_tdata, cap_tvalid, cap_tready);
  end

  // A lane's words and the outputs, printed for +show_lane=N from +show_from to +show_to.
  int show_lane = -1;
  longint show_from = 0;
  longint show_to = 0;

  initial begin
    void'($value$plusargs("show_lane=%d", show_lane));
    void'($value$plusargs("show_from=%d", show_from));
    void'($value$plusargs("show_to=%d", show_to));
  end

  // REGISTER PORT
  bit host_abort = 1'b0;
  bit host_read = 1'b0;
  bit reg_reset_recent = 1'b1;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;
  int access_count = 0;

  // Sampled just after the rising edge, when reg_ack has its new value and
  // reg_req still holds what the port saw at that edge.
  always @(posedge clk_reg) begin
    #(0.2);
    if (!rst_reg_n)
      reg_reset_recent = 1'b1;
    if (!reg_reset_recent && !$isunknown(reg_ack)) begin
      if (reg_ack && !previous_ack && !reg_req)
        fail("reg_ack rose with reg_req low");
      if (!reg_ack && previous_ack && reg_req)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && previous_ack && host_read && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", previous_rdata, reg_rdata));
    end
    if (rst_reg_n && !reg_ack && !reg_req)
      reg_reset_recent = 1'b0;
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : draw_main();
    host_read = !write;
    host_abort = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (host_abort)
        break;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("register access to %04h: no reg_ack after %0d clk_reg cycles", address, REG_TIMEOUT));
    end
    // the host takes up to three cycles to lower reg_req, and reg_ack must wait for it
    if (done)
      repeat (int'(draw_main() % 4)) begin
        @(negedge clk_reg);
        if (host_abort)
          break;
      end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && !host_abort) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("register access to %04h: reg_ack still high %0d cycles after reg_req fell", address, REG_TIMEOUT));
    end
    host_read = 1'b0;
    access_count++;
  endtask

  // Accesses run in one process, so that the tests' many calls stay small.
  bit host_request = 1'b0;
  bit host_complete = 1'b0;
  bit host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_result = '0;
  bit host_done = 1'b0;

  initial
    forever begin
      @(negedge clk_reg);
      if (host_request) begin
        host_request = 1'b0;
        reg_access(host_write, host_address, host_data, host_result, host_done);
        host_complete = 1'b1;
      end
    end

  task automatic reg_call(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit done);
    host_write = write;
    host_address = address;
    host_data = data;
    host_complete = 1'b0;
    host_request = 1'b1;
    while (!host_complete)
      @(negedge clk_reg);
    read_data = host_result;
    done = host_done;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_call(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write to %04h was not acknowledged", address));
    if (address[15] && address[11:0] == LREG_CTRL)
      lane_ctrl_shadow[address[14:12]] = data;
    if (address[15] && address[11:0] == LREG_CAP_CFG)
      cap_cfg_shadow[address[14:12]] = data[15:0];
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_call(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("register read of %04h was not acknowledged", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic lane_read(input int lane, input logic [11:0] offset, output logic [31:0] data);
    reg_read(lane_address(lane, offset), data);
  endtask

  task automatic lane_write(input int lane, input logic [11:0] offset, input logic [31:0] data);
    reg_write(lane_address(lane, offset), data);
  endtask

  task automatic fire_trigger();
    note_trigger();
    reg_write(ADDR_TOP_CTRL, 32'h1);
  endtask

  // RESETS
  // The minimum lengths hold in both clocks; a little more covers the edges.
  function automatic real reset_min(input int core_cycles, input int reg_cycles);
    real core_length;
    real reg_length;
    core_length = real'(core_cycles) * period_ns;
    reg_length = real'(reg_cycles) * reg_period_ns;
    return (core_length > reg_length ? core_length : reg_length) + 0.05;
  endfunction

  function automatic real core_reset_min();
    return reset_min(CORE_RESET_CORE_CYCLES, CORE_RESET_REG_CYCLES);
  endfunction

  function automatic real reg_reset_min();
    return reset_min(REG_RESET_CORE_CYCLES, REG_RESET_REG_CYCLES);
  endfunction

  task automatic core_reset_pulse(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real length);
    rst_reg_n = 1'b0;
    host_abort = 1'b1;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_out_of_reset();
    wait_core(12);
    while (core_in_reset)
      @(negedge clk_core);
  endtask

  // Both resets from power-up, then the first access in the first clk_reg cycle.
  task automatic reset_both();
    case_running = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      lane_mode[lane] = MODE_IDLE;
    fork
      core_reset_pulse(core_reset_min());
      reg_reset_pulse(reg_reset_min());
    join
    reg_expect(ADDR_TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "first access after reset");
    wait_out_of_reset();
    gen_expect.delete();
    err_log.delete();
  endtask

  task automatic core_reset_only();
    case_running = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      lane_mode[lane] = MODE_IDLE;
    core_reset_pulse(core_reset_min());
    wait_out_of_reset();
    gen_expect.delete();
    err_log.delete();
  endtask

  // CASE RUNNER
  typedef struct {
    int window_rows;         // 0 for a third of the lane's rows, at most 128
    bit second_trigger;      // fire again once the first windows are in
    int second_rows;         // length of the second windows, 0 to keep the first's
    int second_lines;        // case lines that must be left for the second trigger, 0 for a third, at most 2000
    bit stall_plan;          // 500 cycles of cap_tready low in mid-burst from each lane
    bit protect_stall;       // cap_tready low in lane 0's first burst until every lane refuses dwords
    bit change_geometry;     // CAP_CFG write and an ignored trigger while the windows fill
    int cap_mode;
    int err_mode;
    bit allow_refused;
    int latency_excluded;
  } case_options_t;

  function automatic case_options_t default_options();
    case_options_t options;
    options.window_rows = 0;
    options.second_trigger = 1'b1;
    options.second_rows = 0;
    options.second_lines = 0;
    options.stall_plan = 1'b0;
    options.protect_stall = 1'b0;
    options.change_geometry = 1'b0;
    options.cap_mode = READY_ON;
    options.err_mode = READY_ON;
    options.allow_refused = 1'b0;
    options.latency_excluded = -1;
    return options;
  endfunction

  bit case_windows_first [LANES];
  longint case_dwords [LANES];
  longint case_lost [LANES];
  longint case_refused [LANES];

  task automatic configure_case(input case_options_t options);
    int rows;
    int length;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = MODE_IDLE;
      lane_write(lane, LREG_CTRL, case_header[8 + 16 * lane]);
      rows = case_kept_count[lane] / 8;
      length = options.window_rows > 0 ? options.window_rows : rows / 3;
      if (length > 128)
        length = 128;
      if (length < 1)
        length = 1;
      lane_write(lane, LREG_CAP_CFG, {16'h0, 8'(length - 1), 8'(length - 1)});
      case_windows_first[lane] = rows >= length && lane_ctrl_shadow[lane][4];
      window_expect_start[lane] = 0;
      windows_checked[lane] = 0;
      window_jump[lane] = -1;
      stall_wanted[lane] = 1'b0;
    end
    for (int j = 0; j < LANES; j++)
      reg_write(ADDR_XTRIG_MAP + 16'(4 * j), 32'(1) << j);
  endtask

  function automatic void arm_case_events();
    logic [45:0] event_word;
    flush_events();
    for (int i = 0; i < case_event_count; i++) begin
      event_word = case_events[i];
      if (event_word[37:36] <= 2'd1)
        expect_event(int'(event_word[34:32]), case_edge0 + longint'(event_word[31:0]));
    end
  endfunction

  task automatic check_case_counters(input bit allow_refused);
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LREG_CNT_KEPT, value);
      if (value != header_lane(lane, 1))
        fail($sformatf("case %s lane %0d: CNT_KEPT %0d, model %0d", case_name, lane, value, header_lane(lane, 1)));
      lane_read(lane, LREG_CNT_CODE, value);
      if (value != header_lane(lane, 2))
        fail($sformatf("case %s lane %0d: CNT_CODE %0d, model %0d", case_name, lane, value, header_lane(lane, 2)));
      lane_read(lane, LREG_CNT_DISP, value);
      if (value != header_lane(lane, 3))
        fail($sformatf("case %s lane %0d: CNT_DISP %0d, model %0d", case_name, lane, value, header_lane(lane, 3)));
      lane_read(lane, LREG_CNT_FEC_CORR, value);
      if (value != header_lane(lane, 4))
        fail($sformatf("case %s lane %0d: CNT_FEC_CORR %0d, model %0d", case_name, lane, value, header_lane(lane, 4)));
      lane_read(lane, LREG_CNT_FEC_UNCORR, value);
      if (value != header_lane(lane, 5))
        fail($sformatf("case %s lane %0d: CNT_FEC_UNCORR %0d, model %0d", case_name, lane, value, header_lane(lane, 5)));
      lane_read(lane, LREG_CNT_DWORDS, value);
      case_dwords[lane] = value;
      if (value < header_lane(lane, 6) || value > header_lane(lane, 7))
        fail($sformatf("case %s lane %0d: CNT_DWORDS %0d, model %0d to %0d", case_name, lane, value, header_lane(lane, 6),
                       header_lane(lane, 7)));
      lane_read(lane, LREG_ALIGN, value);
      if (value != header_lane(lane, 13))
        fail($sformatf("case %s lane %0d: ALIGN %08h, model %08h", case_name, lane, value, header_lane(lane, 13)));
      lane_read(lane, LREG_STATUS, value);
      if (value[1:0] != 2'b11)
        fail($sformatf("case %s lane %0d: LANE_STATUS %02h at the end, not locked and aligned", case_name, lane, value[4:0]));
      lane_read(lane, LREG_CNT_EB_OVERFLOW, value);
      case_lost[lane] = value;
      if (value != 0)
        fail($sformatf("case %s lane %0d: CNT_EB_OVERFLOW %0d", case_name, lane, value));
      lane_read(lane, LREG_CNT_LOG_DROP, value);
      if (value != 0)
        fail($sformatf("case %s lane %0d: CNT_LOG_DROP %0d", case_name, lane, value));
      lane_read(lane, LREG_CNT_CAP_REFUSED, value);
      case_refused[lane] = value;
      if (value != 0 && !allow_refused)
        fail($sformatf("case %s lane %0d: CNT_CAP_REFUSED %0d", case_name, lane, value));
    end
  endtask

  task automatic check_stream_counts();
    logic [31:0] value;
    reg_read(ADDR_ERR_RECORDS, value);
    if (value != 32'(err_records))
      fail($sformatf("ERR_RECORDS %0d, the bench took %0d records", value, err_records));
    reg_read(ADDR_ERR_MARKERS, value);
    if (value != 32'(err_markers))
      fail($sformatf("ERR_MARKERS %0d, the bench took %0d markers", value, err_markers));
    reg_read(ADDR_CAP_BEATS, value);
    if (value != 32'(cap_beats))
      fail($sformatf("CAP_BEATS %0d, the bench took %0d beats", value, cap_beats));
  endtask

  function automatic bit case_lines_left(input int lines);
    return case_running && case_cycles - case_line > lines;
  endfunction

  // Ends the protect stall once every lane has refused this many dwords.
  localparam int PROTECT_REFUSED = 16;

  task automatic poll_refused(output bit all_refused);
    logic [31:0] value;
    all_refused = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read(lane, LREG_CNT_CAP_REFUSED, value);
      if (value < PROTECT_REFUSED)
        all_refused = 1'b0;
    end
  endtask

  // Case replay against the model
  task automatic run_case(input string name, input case_options_t options);
    longint deadline;
    int round;
    bit second_fired;
    bit geometry_changed;
    bit protect_done;
    bit all_refused;
    int length;
    int second_lines;
    load_case(name);
    configure_case(options);
    @(negedge clk_reg);
    ts_read_start = cycle;
    reg_read(ADDR_TS_LOW, ts_before_case);
    ts_read_end = cycle;

    cap_ready_mode = options.cap_mode;
    err_ready_mode = options.err_mode;
    check_kept = 1'b1;
    allow_loss_flag = options.allow_refused;
    check_records = 1'b1;
    record_index = 0;
    record_offset_valid = 1'b0;
    record_latency_limit = case_is_150b ? RECORD_LATENCY_150B : RECORD_LATENCY_8B10B;
    record_latency_max = 0;
    record_latency_check = options.err_mode == READY_ON;
    latency_lane_excluded = options.latency_excluded;
    xtrig_mode = case_is_150b ? XT_OFF : XT_STRICT;
    stalls_done = 0;
    second_lines = options.second_lines > 0 ? options.second_lines : case_cycles / 3 < 2000 ? case_cycles / 3 : 2000;

    fire_trigger();
    wait_core(4);
    for (int lane = 0; lane < LANES; lane++)
      lane_mode[lane] = MODE_CASE;
    case_start_request = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
    if (!case_running)
      fail("bench: case did not start");
    $display("case %s: line 0 at edge %0d", name, case_edge0);
    arm_case_events();

    round = 1;
    second_fired = 1'b0;
    geometry_changed = 1'b0;
    protect_done = 1'b0;
    stall_beat = 4;
    stall_cycles = 500;
    if (options.stall_plan)
      for (int lane = 0; lane < 4; lane++)
        stall_wanted[lane] = 1'b1;
    if (options.protect_stall) begin
      stall_beat = 5;
      stall_cycles = 1000000;
      stall_wanted[0] = 1'b1;
    end
    while (case_running) begin
      // Geometry change while filling
      if (options.change_geometry && !geometry_changed && case_line > 200) begin
        for (int lane = 0; lane < LANES; lane++) begin
          length = (int'(cap_cfg_window[lane][15:8]) + 2) / 2;
          lane_write(lane, LREG_CAP_CFG, {16'h0, 8'(length - 1), 8'(length / 2)});
        end
        reg_write(ADDR_TOP_CTRL, 32'h1);
        geometry_changed = 1'b1;
      end

      // Upload stalls of 500 cycles in mid-burst, lanes 0 to 3 in the first
      // round and 4 to 7 in the second, so that no waiting window runs out of free rows.
      if (options.stall_plan && windows_idle() && cap_stall_left == 0 && case_lines_left(1200)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          window_expect_start[lane] = -1;
          if (round == 1 && lane >= 4)
            stall_wanted[lane] = 1'b1;
        end
        fire_trigger();
        round++;
      end

      // The protect stall holds every waiting window until each lane has come
      // round to it and refused whole entries.
      if (options.protect_stall && !protect_done && stalls_done > 0) begin
        poll_refused(all_refused);
        if (all_refused) begin
          cap_stall_left = 0;
          protect_done = 1'b1;
          note($sformatf("protect: cap_tready high again at case line %0d, every lane has refused dwords", case_line));
        end
      end

      if (!options.stall_plan && options.second_trigger && !second_fired && windows_idle() && cap_stall_left == 0 &&
          case_lines_left(second_lines) && case_line > 64) begin
        for (int lane = 0; lane < LANES; lane++) begin
          window_expect_start[lane] = -1;
          if (options.second_rows > 0)
            lane_write(lane, LREG_CAP_CFG, {16'h0, 8'(options.second_rows - 1), cap_cfg_window[lane][7:0]});
        end
        fire_trigger();
        second_fired = 1'b1;
      end
      wait_core(8);
    end
    if (options.protect_stall && !protect_done)
      fail($sformatf("case %s: the case ended before every lane had refused %0d dwords", name, PROTECT_REFUSED));

    // Drain and final checks
    cap_ready_mode = READY_ON;
    err_ready_mode = READY_ON;
    deadline = cycle + 30000;
    while ((record_index < case_record_count || cap_stall_left > 0) && cycle < deadline)
      wait_core(16);
    if (record_index < case_record_count)
      fail($sformatf("case %s: %0d of %0d records arrived", name, record_index, case_record_count));
    wait_core(600);
    for (int lane = 0; lane < LANES; lane++) begin
      if (case_windows_first[lane] && windows_checked[lane] == 0)
        fail($sformatf("case %s lane %0d: its first window (%0d rows of %0d kept dwords) was not uploaded", name, lane,
                       int'(cap_cfg_window[lane][15:8]) + 1, case_kept_count[lane]));
      if (window_open[lane])
        fail($sformatf("case %s lane %0d: window upload stopped part-way", name, lane));
    end
    if (options.stall_plan && stalls_done < LANES)
      fail($sformatf("case %s: only %0d of the %0d planned upload stalls happened", name, stalls_done, LANES));
    check_records = 1'b0;
    check_case_counters(options.allow_refused);
    check_stream_counts();
    if (xtrig_mode == XT_STRICT)
      for (int lane = 0; lane < LANES; lane++)
        if (xt_head[lane] != xt_tail[lane])
          fail($sformatf("case %s lane %0d: %0d errors gave no cross-trigger pulse", name, lane,
                         (xt_tail[lane] - xt_head[lane] + XT_RING) % XT_RING));
    $display("case %s: %0d cycles, %0d records, record latency up to %0d cycles, windows %0d %0d %0d %0d %0d %0d %0d %0d",
             name, case_cycles, record_index, record_latency_max, windows_checked[0], windows_checked[1],
             windows_checked[2], windows_checked[3], windows_checked[4], windows_checked[5], windows_checked[6],
             windows_checked[7]);
    xtrig_mode = XT_OFF;
    check_kept = 1'b0;
    allow_loss_flag = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      lane_mode[lane] = MODE_IDLE;
  endtask

  // GENERATED RECORDS
  // Each record is compared with the dword in error that the generator sent,
  // in order of edge and lane; its time must be a fixed number of cycles after that edge.
  task automatic wait_records(input int count, input int cycles);
    longint deadline;
    int seen;
    deadline = cycle + cycles;
    forever begin
      seen = 0;
      foreach (err_log[i])
        if (!err_log[i].data[REC_MARKER])
          seen++;
      if (seen >= count || cycle >= deadline)
        break;
      wait_core(8);
    end
  endtask

  task automatic check_gen_records(input string what, input int latency_limit);
    int index;
    logic [31:0] offset;
    bit offset_valid;
    longint latency;
    gen_expect_t expected;
    wait_records(gen_expect.size(), 4000);
    wait_core(100);
    index = 0;
    offset_valid = 1'b0;
    foreach (err_log[i]) begin
      if (err_log[i].data[REC_MARKER])
        continue;
      if (index >= gen_expect.size())
        fail($sformatf("%s: record %016h beyond the %0d expected", what, err_log[i].data, gen_expect.size()));
      expected = gen_expect[index];
      if (err_log[i].data[62:60] != expected.lane || err_log[i].data[59:58] != expected.kind ||
          err_log[i].data[REC_COUNT_HI:REC_COUNT_LO] != expected.count || err_log[i].data[REC_DROP])
        fail($sformatf("%s: record %0d is %016h, expected lane %0d class %0d count %0d from edge %0d", what, index,
                       err_log[i].data, expected.lane, expected.kind, expected.count, expected.edge0));
      offset = err_log[i].data[31:0] - 32'(expected.edge0);
      if (!offset_valid) begin
        offset_valid = 1'b1;
        generated_offset = offset;
      end else if (offset != generated_offset) begin
        fail($sformatf("%s: record %0d (lane %0d) has time %08h, %0d cycles off the others", what, index,
                       expected.lane, err_log[i].data[31:0], $signed(offset - generated_offset)));
      end
      latency = err_log[i].edge0 - expected.edge0;
      if (latency > latency_limit)
        fail($sformatf("%s: record %0d (lane %0d) left %0d cycles after its error, over %0d", what, index,
                       expected.lane, latency, latency_limit));
      if (latency > generated_latency_max)
        generated_latency_max = int'(latency);
      index++;
    end
    if (index != gen_expect.size())
      fail($sformatf("%s: %0d records of %0d arrived", what, index, gen_expect.size()));
    err_log.delete();
    gen_expect.delete();
  endtask

  logic [31:0] generated_offset = '0;
  int generated_latency_max = 0;

  task automatic wait_generators_idle();
    bit busy;
    longint deadline;
    deadline = cycle + 40000;
    do begin
      @(negedge clk_core);
      if (cycle > deadline)
        for (int lane = 0; lane < LANES; lane++)
          if (lane_mode[lane] == MODE_GEN && !gen_idle(lane))
            fail($sformatf("bench: line generator %0d did not empty (%0d characters, dwords %0d to %0d, hold %0d)",
                           lane, gen_queued_chars[lane], gen_request_head[lane], gen_request_tail[lane], gen_hold[lane]));
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_mode[lane] == MODE_GEN && !gen_idle(lane))
          busy = 1'b1;
    end while (busy);
  endtask

  task automatic map_lanes_to_outputs();
    for (int j = 0; j < LANES; j++)
      reg_write(ADDR_XTRIG_MAP + 16'(4 * j), 32'(1) << j);
  endtask

  // Errors of both kinds in every byte position on all lanes, each lane at its
  // own alignment offset, with the cross-trigger checked on every one.
  task automatic latency_phase(input int duty, input int first_offset, input int steps);
    map_lanes_to_outputs();
    xtrig_mode = XT_STRICT;
    flush_events();
    gen_expect.delete();
    err_log.delete();
    for (int lane = 0; lane < LANES; lane++)
      gen_restart(lane, duty, (first_offset + 7 * lane) % 20);
    wait_core(40 * 15 / duty);
    for (int step = 0; step < steps; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        gen_data(lane, 1);
        gen_error(lane, step % 2 == 0 ? 1 : 2, (step + lane) % 4);
        gen_data(lane, 1);
      end
      wait_generators_idle();
      wait_core(24 * 15 / duty);
    end
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++)
      if (xt_head[lane] != xt_tail[lane])
        fail($sformatf("lane %0d: %0d errors gave no cross-trigger pulse", lane, (xt_tail[lane] - xt_head[lane] + XT_RING) % XT_RING));
    check_gen_records($sformatf("errors at duty %0d/15", duty), RECORD_LATENCY_8B10B);
    xtrig_mode = XT_OFF;
  endtask

  // TESTS
  task automatic test_workload();
    case_options_t options;
    real rate;
    real weight;
    real done;
    real offered;
    latency_phase(15, 3, 8);
    core_reset_only();

    options = default_options();
    options.window_rows = 8;
    options.stall_plan = 1'b1;
    options.cap_mode = READY_RANDOM;
    options.err_mode = READY_RANDOM;
    cap_low_percent = 25;
    err_low_percent = 25;
    $display("elastic buffer: %0d entries", EB_ENTRIES);
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    run_case("sustained_150b", options);
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));

    // words with nothing dropped over the words offered
    done = 0.0;
    offered = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      weight = 1.0;
      if (case_dwords[lane] < header_lane(lane, 6))
        weight = real'(case_dwords[lane]) / real'(header_lane(lane, 6));
      if (case_kept_count[lane] > 0)
        weight = weight * (1.0 - real'(case_lost[lane] + case_refused[lane]) / real'(case_kept_count[lane]));
      done += weight * real'(case_offered[lane]);
      offered += real'(case_offered[lane]);
    end
    rate = 100.0 * done / offered;
    $display("FIGURE line_rate_pct %0.2f", rate);
    $display("FIGURE xtrig_latency_cycles %0d", xtrig_max_latency);
  endtask

  task automatic test_xtrig();
    run_case("span_full", default_options());
    core_reset_only();
    run_case("span_sata", default_options());
    if (xtrig_checked[0] == 0 || xtrig_checked[LANES - 1] == 0)
      fail("no cross-trigger latency measured on lane 0 or lane 7");
    core_reset_only();
    latency_phase(4, 11, 8);
    $display("FIGURE xtrig_latency_cycles %0d", xtrig_max_latency);
    core_reset_only();
    phase_move(8);
  endtask

  // Every lane slips by 3 to 7 bits while it sends ALIGNs, so its commas show
  // a new phase and the lane moves to it. The characters decoded around the
  // move are not judged. Afterwards every error must give its record and its
  // cross-trigger pulse again.
  task automatic phase_move(input int duty);
    logic [31:0] align_before [LANES];
    logic [31:0] align_after;
    int slip;
    map_lanes_to_outputs();
    xtrig_mode = XT_OFF;
    for (int lane = 0; lane < LANES; lane++)
      gen_restart(lane, duty, (5 * lane + 2) % 20);
    wait_core(60 * 15 / duty);
    for (int lane = 0; lane < LANES; lane++)
      lane_read(lane, LREG_ALIGN, align_before[lane]);
    for (int lane = 0; lane < LANES; lane++)
      gen_slip(lane, 3 + lane % 5);
    wait_core(80 * 15 / duty);
    for (int lane = 0; lane < LANES; lane++) begin
      slip = 3 + lane % 5;
      lane_read(lane, LREG_ALIGN, align_after);
      if (align_after[4:0] > 5'd9 || (int'(align_after[4:0]) - int'(align_before[lane][4:0]) + 10) % 10 != slip)
        fail($sformatf("lane %0d: ALIGN phase %0d after a slip of %0d bits from phase %0d", lane, align_after[4:0], slip,
                       align_before[lane][4:0]));
      $display("phase move: lane %0d from phase %0d to %0d", lane, align_before[lane][4:0], align_after[4:0]);
    end
    err_log.delete();
    gen_expect.delete();
    flush_events();
    xtrig_mode = XT_STRICT;
    for (int step = 0; step < 4; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        gen_data(lane, 1);
        gen_error(lane, step % 2 == 0 ? 1 : 2, (step + lane) % 4);
        gen_data(lane, 1);
      end
      wait_generators_idle();
      wait_core(24 * 15 / duty);
    end
    wait_core(40);
    for (int lane = 0; lane < LANES; lane++)
      if (xt_head[lane] != xt_tail[lane])
        fail($sformatf("lane %0d: %0d errors after the phase move gave no cross-trigger pulse", lane,
                       (xt_tail[lane] - xt_head[lane] + XT_RING) % XT_RING));
    check_gen_records("errors after a phase move", RECORD_LATENCY_8B10B);
    xtrig_mode = XT_OFF;
  endtask

  task automatic test_prims();
    case_options_t options;
    options = default_options();
    options.change_geometry = 1'b1;
    run_case("prims_8b10b", options);
    core_reset_only();
    run_case("nostrip_8b10b", default_options());
  endtask

  // The klike_8b10b case puts the 24 code errors whose bit groups look like K
  // characters into data dwords of a frame, three on each lane. Each must
  // decode as a data byte (specification, Alignment), so each lane's window
  // of 15 rows from its SOF, which holds the errors and the dwords after
  // them, must match the model. The hunt_duty_150b case hunts for the block
  // boundary with gaps in ser_valid, from bit 1 at SATA duty and from later
  // bits at SAS-3 duty. Its preamble is of data blocks, so row 0 of each
  // lane's first window is the first decoded codeword. ALIGN, LANE_STATUS and
  // CNT_DWORDS are compared at the end, as in every replay.
  localparam int KLIKE_ROWS = 15;

  task automatic test_errors();
    case_options_t options;
    run_case("errors_8b10b", default_options());
    core_reset_only();
    run_case("errors_150b", default_options());
    core_reset_only();
    run_case("hunt_150b", default_options());
    core_reset_only();
    options = default_options();
    options.window_rows = KLIKE_ROWS;
    options.second_trigger = 1'b0;
    run_case("klike_8b10b", options);
    core_reset_only();
    run_case("hunt_duty_150b", default_options());
  endtask

  task automatic test_burst();
    case_options_t options;
    options = default_options();
    options.latency_excluded = 0;
    run_case("burst_8b10b", options);
    for (int kind = 0; kind < 4; kind++)
      $display("burst: lane 0 class %0d errors in records %0d", kind, header_lane(0, 8 + kind));
  endtask

  // Every lane comes round to its waiting window and refuses whole entries.
  // The second windows reach back over the row with the loss flag, whose
  // place in the kept dwords must skip exactly the refused dwords.
  task automatic test_protect();
    case_options_t options;
    options = default_options();
    options.window_rows = 16;
    options.protect_stall = 1'b1;
    options.allow_refused = 1'b1;
    options.second_rows = 64;
    options.second_lines = 400;
    run_case("sustained_150b", options);

    for (int lane = 0; lane < LANES; lane++) begin
      if (case_refused[lane] < PROTECT_REFUSED || case_refused[lane] % 4 != 0)
        fail($sformatf("lane %0d: CNT_CAP_REFUSED %0d, whole entries and at least %0d expected", lane, case_refused[lane],
                       PROTECT_REFUSED));
      if (windows_checked[lane] < 2)
        fail($sformatf("lane %0d: no window was taken after the refused dwords", lane));
      if (window_jump[lane] != case_refused[lane])
        fail($sformatf("lane %0d: the row with the loss flag skips %0d kept dwords, CNT_CAP_REFUSED is %0d", lane,
                       window_jump[lane], case_refused[lane]));
    end
    $display("protect: refused dwords %0d %0d %0d %0d %0d %0d %0d %0d", case_refused[0], case_refused[1], case_refused[2],
             case_refused[3], case_refused[4], case_refused[5], case_refused[6], case_refused[7]);
  endtask

  task automatic test_merge();
    int positions [12][4] = '{
      '{0, 0, 0, 0}, '{-1, 3, 3, -1}, '{-1, 2, 1, -1}, '{-1, 1, 2, -1},
      '{-1, 0, 5, -1}, '{-1, 5, 0, -1}, '{4, 5, 4, 5}, '{5, 4, 5, 4},
      '{2, 7, 0, 2}, '{7, 0, 7, 0}, '{1, 1, 0, 0}, '{0, 0, 1, 1}
    };
    int duties [2] = '{15, 4};
    int position;
    map_lanes_to_outputs();
    xtrig_mode = XT_STRICT;
    err_log.delete();
    gen_expect.delete();
    // Lanes 0 to 3 run in lockstep, so equal positions give equal times;
    // lanes 1 and 2 meet at the second merge level.
    foreach (duties[d]) begin
      for (int lane = 0; lane < 4; lane++)
        gen_restart(lane, duties[d], 5);
      for (int lane = 4; lane < LANES; lane++)
        gen_restart(lane, 8, 2 * lane);
      wait_core(40 * 15 / duties[d]);
      for (int block = 0; block < 20; block++) begin
        for (int lane = 0; lane < 4; lane++) begin
          position = block < 12 ? positions[block][lane] : random_below(10) - 2;
          for (int dword = 0; dword < 8; dword++)
            if (dword == position)
              gen_error(lane, 1 + (block + lane) % 2, block % 4);
            else
              gen_data(lane, 1);
        end
        for (int lane = 4; lane < LANES; lane++) begin
          position = random_below(12);
          for (int dword = 0; dword < 4; dword++)
            if (dword == position)
              gen_error(lane, 1, random_below(4));
            else
              gen_data(lane, 1);
        end
        wait_generators_idle();
        wait_core(24 * 15 / duties[d]);
      end
    end
    wait_core(60);
    check_gen_records("merge", RECORD_LATENCY_8B10B);
    $display("merge: record latency up to %0d cycles", generated_latency_max);
    xtrig_mode = XT_OFF;
  endtask

  // BOUNDARIES
  // A record's full time is the high time of the marker before it joined to
  // its own time. From a ts_sync clear it is a fixed number of cycles after
  // the dword's edge less the edge that sampled ts_sync, the same for every
  // clear; from a TS_LOW load it is a fixed number after the edge.
  localparam int BOUNDARY_SYNC = 0;
  localparam int BOUNDARY_LOAD = 1;
  localparam int BOUNDARY_WRAP = 2;
  int boundary_kind [$];
  longint boundary_edge [$];
  bit sequence_base_valid = 1'b0;
  logic [15:0] sequence_base = '0;
  int current_interval = -1;
  logic [31:0] current_high = '0;
  bit sync_constant_valid = 1'b0;
  longint sync_constant = 0;
  bit epoch_constant_valid [int];
  longint epoch_constant [int];

  function automatic void add_sync_boundary();
    boundary_kind.push_back(BOUNDARY_SYNC);
    boundary_edge.push_back(0);
  endfunction

  task automatic pulse_ts_sync();
    int edges_before;
    edges_before = ts_sync_edges.size();
    ts_sync_request = 1'b1;
    while (ts_sync_edges.size() == edges_before)
      @(negedge clk_core);
    add_sync_boundary();
    boundary_edge[boundary_edge.size() - 1] = ts_sync_edges[ts_sync_edges.size() - 1];
  endtask

  task automatic check_interval_records(input string what, input bit latency_check, input int latency_limit);
    int index;
    int epoch;
    longint rebuilt;
    longint constant_value;
    longint latency;
    logic [15:0] step;
    gen_expect_t expected;
    wait_records(gen_expect.size(), 8000);
    wait_core(300);
    index = 0;
    foreach (err_log[i]) begin
      if (err_log[i].data[REC_MARKER]) begin
        if (!sequence_base_valid) begin
          sequence_base_valid = 1'b1;
          sequence_base = err_log[i].data[MARK_SEQ_HI:MARK_SEQ_LO];
          if (sequence_base != 16'd1)
            fail($sformatf("%s: the first marker after reset, %016h, has sequence %0d, not 1", what, err_log[i].data,
                           sequence_base));
        end
        step = err_log[i].data[MARK_SEQ_HI:MARK_SEQ_LO] - sequence_base;
        if (int'(step) >= boundary_kind.size())
          fail($sformatf("%s: marker %016h stands for boundary %0d, but the bench made %0d", what, err_log[i].data,
                         step, boundary_kind.size()));
        if (int'(step) != current_interval + 1)
          fail($sformatf("%s: marker %016h for boundary %0d follows boundary %0d's", what, err_log[i].data, step,
                         current_interval));
        if (err_log[i].data[MARK_CLEAR] != (boundary_kind[step] != BOUNDARY_WRAP))
          fail($sformatf("%s: marker %016h: clear flag wrong for a %s", what, err_log[i].data,
                         boundary_kind[step] == BOUNDARY_WRAP ? "wrap" : "clear"));
        current_interval = int'(step);
        current_high = err_log[i].data[31:0];
        continue;
      end
      if (index >= gen_expect.size())
        fail($sformatf("%s: record %016h beyond the %0d expected", what, err_log[i].data, gen_expect.size()));
      expected = gen_expect[index];
      if (err_log[i].data[62:60] != expected.lane || err_log[i].data[59:58] != expected.kind ||
          err_log[i].data[REC_COUNT_HI:REC_COUNT_LO] != expected.count || err_log[i].data[REC_DROP])
        fail($sformatf("%s: record %0d is %016h, expected lane %0d class %0d count %0d from edge %0d", what, index,
                       err_log[i].data, expected.lane, expected.kind, expected.count, expected.edge0));
      rebuilt = longint'({current_high, err_log[i].data[31:0]});
      epoch = current_interval;
      while (epoch >= 0 && boundary_kind[epoch] == BOUNDARY_WRAP)
        epoch--;
      if (epoch >= 0 && boundary_kind[epoch] == BOUNDARY_SYNC) begin
        constant_value = rebuilt - expected.edge0 + boundary_edge[epoch];
        if (!sync_constant_valid) begin
          sync_constant_valid = 1'b1;
          sync_constant = constant_value;
        end else if (constant_value != sync_constant) begin
          fail($sformatf("%s: record %0d (lane %0d, edge %0d) rebuilt time %0d after boundary %0d is %0d cycles off",
                         what, index, expected.lane, expected.edge0, rebuilt, current_interval,
                         constant_value - sync_constant));
        end
      end else begin
        constant_value = rebuilt - expected.edge0;
        if (!epoch_constant_valid.exists(epoch)) begin
          epoch_constant_valid[epoch] = 1'b1;
          epoch_constant[epoch] = constant_value;
        end else if (constant_value != epoch_constant[epoch]) begin
          fail($sformatf("%s: record %0d (lane %0d, edge %0d) rebuilt time %0d after boundary %0d is %0d cycles off",
                         what, index, expected.lane, expected.edge0, rebuilt, current_interval,
                         constant_value - epoch_constant[epoch]));
        end
      end
      latency = err_log[i].edge0 - expected.edge0;
      if (latency_check && latency > latency_limit)
        fail($sformatf("%s: record %0d (lane %0d) left %0d cycles after its error, over %0d", what, index,
                       expected.lane, latency, latency_limit));
      if (latency > generated_latency_max)
        generated_latency_max = int'(latency);
      index++;
    end
    if (index != gen_expect.size())
      fail($sformatf("%s: %0d records of %0d arrived", what, index, gen_expect.size()));
    if (current_interval != boundary_kind.size() - 1)
      fail($sformatf("%s: the last marker stands for boundary %0d of %0d", what, current_interval, boundary_kind.size()));
    err_log.delete();
    gen_expect.delete();
  endtask

  task automatic error_every(input int lane, input int spacing, input int cycles);
    repeat (cycles / spacing) begin
      gen_error(lane, 1, 2);
      wait_core(spacing);
    end
  endtask

  task automatic test_boundary();
    int sample;
    map_lanes_to_outputs();
    xtrig_mode = XT_STRICT;
    err_log.delete();
    gen_expect.delete();
    for (int lane = 0; lane < 2; lane++)
      gen_restart(lane, 15, 0);
    for (int lane = 2; lane < LANES; lane++)
      gen_restart(lane, 8, lane);
    wait_core(80);

    note("boundary: ts_sync with a record in flight");
    // A record in flight on lane 0 as ts_sync clears the count, lane 1 silent:
    // the error sweeps across the boundary one cycle at a time.
    for (int trial = 0; trial < 24; trial++) begin
      gen_error(0, 1 + trial % 2, trial % 4);
      wait_core(trial);
      pulse_ts_sync();
      wait_core(160);
    end
    check_interval_records("ts_sync with a record in flight", 1'b1, RECORD_LATENCY_8B10B);
    $display("boundary: record latency up to %0d cycles across clears", generated_latency_max);

    note("boundary: load through the wrap");
    // A load just below the wrap, with records on lanes 0 and 2 across both boundaries.
    fork
      begin
        wait_core(30);
        boundary_kind.push_back(BOUNDARY_LOAD);
        boundary_edge.push_back(0);
        boundary_kind.push_back(BOUNDARY_WRAP);
        boundary_edge.push_back(0);
        reg_write(ADDR_TS_LOW, 32'hFFFF_FFFF - 32'd99);
      end
      error_every(0, 20, 600);
      begin
        wait_core(10);
        error_every(2, 20, 600);
      end
    join
    wait_core(200);
    check_interval_records("TS_LOW load through the wrap", 1'b1, RECORD_LATENCY_8B10B);

    note("boundary: err_tready stall across two clears");
    // err_tready held low across two clears with records queued on two lanes.
    err_ready_mode = READY_OFF;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 3; i++) begin
        gen_error(3, 1, i);
        gen_error(5, 2, i);
        wait_core(40);
      end
      if (round < 2)
        pulse_ts_sync();
      wait_core(40);
    end
    wait_core(400);
    err_ready_mode = READY_ON;
    check_interval_records("markers after an err_tready stall", 1'b0, 0);
    if (xt_head[0] != xt_tail[0])
      fail("boundary: errors on lane 0 gave no cross-trigger pulse");
    xtrig_mode = XT_OFF;
  endtask

  // RESET TESTS
  int traffic_duty [LANES] = '{15, 15, 15, 15, 8, 8, 4, 4};
  bit background_on = 1'b0;

  task automatic background_errors();
    int lane;
    forever begin
      wait_core(30 + random_below(30));
      if (background_on && !core_in_reset && rst_core_n) begin
        lane = random_below(LANES);
        if (lane_mode[lane] == MODE_GEN && gen_idle(lane) && gen_hold[lane] == 0) begin
          gen_data(lane, 1);
          gen_error(lane, 1 + random_below(2), random_below(4));
          gen_data(lane, 1);
        end
      end
    end
  endtask

  task automatic start_traffic();
    map_lanes_to_outputs();
    for (int lane = 0; lane < LANES; lane++)
      gen_restart(lane, traffic_duty[lane], (3 * lane + seed) % 20);
    wait_core(200);
    flush_events();
    err_log.delete();
    gen_expect.delete();
    xtrig_mode = XT_STRICT;
    background_on = 1'b1;
  endtask

  task automatic finish_traffic(input string what);
    background_on = 1'b0;
    wait_generators_idle();
    wait_core(60);
    for (int lane = 0; lane < LANES; lane++)
      if (xt_head[lane] != xt_tail[lane])
        fail($sformatf("%s: lane %0d errors gave no cross-trigger pulse", what, lane));
    check_gen_records(what, RECORD_LATENCY_8B10B);
    xtrig_mode = XT_OFF;
  endtask

  task automatic stop_lanes();
    for (int lane = 0; lane < LANES; lane++)
      lane_mode[lane] = MODE_IDLE;
  endtask

  // Reset values of every register
  task automatic check_reset_values(input string what, input bit counters);
    logic [31:0] low;
    reg_expect(ADDR_TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_CAP_TRIG_MASK, 32'h0, 32'h0000_FFFF, what);
    for (int j = 0; j < LANES; j++)
      reg_expect(ADDR_XTRIG_MAP + 16'(4 * j), 32'h0, 32'h0000_FFFF, what);
    reg_read(ADDR_TS_LOW, low);
    if (low > 32'd100000)
      fail($sformatf("%s: TS_LOW %0d long after a reset", what, low));
    reg_expect(ADDR_TS_HIGH, 32'h0, 32'hFFFF_FFFF, what);
    if (counters) begin
      reg_expect(ADDR_ERR_RECORDS, 32'h0, 32'hFFFF_FFFF, what);
      reg_expect(ADDR_ERR_MARKERS, 32'h0, 32'hFFFF_FFFF, what);
      reg_expect(ADDR_CAP_BEATS, 32'h0, 32'hFFFF_FFFF, what);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_address(lane, LREG_CTRL), LANE_CTRL_RESET, 32'h0000_003F, what);
      reg_expect(lane_address(lane, LREG_TRIG_MASK), TRIG_MASK_RESET, 32'h0000_000F, what);
      reg_expect(lane_address(lane, LREG_CAP_CFG), CAP_CFG_RESET, 32'h0000_FFFF, what);
      if (counters) begin
        reg_expect(lane_address(lane, LREG_STATUS), 32'h0, 32'h0000_001F, what);
        for (logic [11:0] offset = LREG_CNT_CODE; offset <= LREG_CNT_KEPT; offset += 12'h4)
          reg_expect(lane_address(lane, offset), 32'h0, 32'hFFFF_FFFF, what);
        reg_expect(lane_address(lane, LREG_ALIGN), 32'h0, 32'hFFFF_FFFF, what);
      end
    end
  endtask

  // Random start state
  task automatic scramble_state(input int cycles);
    int pick;
    logic [31:0] value;
    cap_loose = 1'b1;
    xtrig_mode = XT_OFF;
    cap_ready_mode = READY_RANDOM;
    err_ready_mode = READY_RANDOM;
    for (int lane = 0; lane < LANES; lane++)
      gen_restart(lane, traffic_duty[(lane + seed) % LANES], random_below(20));
    background_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      value = draw_main();
      pick = random_below(7);
      case (pick)
        0: reg_write(ADDR_CAP_TRIG_MASK, value);
        1: reg_write(ADDR_XTRIG_MAP + 16'(4 * random_below(8)), value);
        2: reg_write(lane_address(random_below(8), LREG_CAP_CFG), value);
        3: reg_write(lane_address(random_below(8), LREG_TRIG_MASK), value);
        4: reg_write(lane_address(random_below(8), LREG_CTRL), value | 32'h1);
        5: reg_write(ADDR_TOP_CTRL, 32'h1);
        default: ts_sync_request = 1'b1;
      endcase
      xtrig_in_request = value[15:8];
      wait_core(cycles / 12);
    end
    background_on = 1'b0;
  endtask

  // Releases a reset at a clk_reg falling edge, so that an access can start in
  // the first clk_reg cycle after it.
  task automatic aligned_release(input bit core, input bit register, input real length);
    real start;
    start = $realtime;
    if (core)
      rst_core_n = 1'b0;
    if (register) begin
      rst_reg_n = 1'b0;
      host_abort = 1'b1;
    end
    #(length);
    @(negedge clk_reg);
    if (core)
      rst_core_n = 1'b1;
    if (register)
      rst_reg_n = 1'b1;
  endtask

  task automatic wait_ack(input logic level, input string what);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("%s: reg_ack not %b after %0d clk_reg cycles", what, level, REG_TIMEOUT));
    end
  endtask

  task automatic first_access_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                   input string what);
    logic [31:0] value;
    bit done;
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    host_read = 1'b1;
    host_abort = 1'b0;
    wait_ack(1'b1, what);
    value = reg_rdata;
    reg_req = 1'b0;
    wait_ack(1'b0, what);
    host_read = 1'b0;
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: first access read %04h = %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic test_resets();
    logic [31:0] before_count;
    logic [31:0] after_count;
    logic [31:0] value;
    logic [31:0] read_data;
    bit done;
    int delay;
    longint xtrig_samples [$];
    longint first_edge;
    longint map_edge;
    bit map_done;
    bit matched;
    fork
      background_errors();
    join_none

    note("resets: core reset in mid-traffic");
    // Core reset in mid-traffic
    start_traffic();
    reg_write(ADDR_CAP_TRIG_MASK, 32'h0000_A500);
    reg_write(lane_address(1, LREG_CAP_CFG), 32'h0000_1234);
    reg_write(lane_address(2, LREG_TRIG_MASK), 32'h0000_000F);
    wait_core(300 + random_below(200));
    background_on = 1'b0;
    fork
      aligned_release(1'b1, 1'b0, core_reset_min());
      begin
        wait_core(2);
        xtrig_mode = XT_OFF;
        wait_core(4);
        ts_sync_request = 1'b1;
        wait_core(8);
        xtrig_in_request = 8'hFF;
      end
    join
    for (int lane = 0; lane < LANES; lane++)
      gen_restart(lane, traffic_duty[lane], (5 * lane + 1) % 20);
    first_access_read(lane_address(2, LREG_TRIG_MASK), TRIG_MASK_RESET, 32'hF, "after a core reset");
    wait_out_of_reset();
    err_log.delete();
    gen_expect.delete();
    reg_expect(ADDR_CAP_TRIG_MASK, 32'h0, 32'hFFFF, "core reset");
    reg_expect(lane_address(1, LREG_CAP_CFG), CAP_CFG_RESET, 32'hFFFF, "core reset");
    reg_expect(ADDR_XTRIG_MAP, 32'h0, 32'hFFFF, "core reset");
    wait_core(600);
    if (err_log.size() != 0)
      fail($sformatf("%0d items on err_tdata after a core reset with ts_sync during it and no errors since", err_log.size()));
    start_traffic();
    wait_core(800);
    finish_traffic("after a core reset in mid-traffic");

    note("resets: xtrig_in across a core release");
    // One-cycle xtrig_in pulses on every second edge, from inside the reset
    // until after a write of XTRIG_MAP that waits through it. Only pulses
    // sampled from the top's first edge out of reset may reach xtrig_out.
    stop_lanes();
    map_done = 1'b0;
    map_edge = 0;
    fork
      aligned_release(1'b1, 1'b0, core_reset_min());
      begin
        wait_core(8);
        reg_write(ADDR_XTRIG_MAP, 32'h0000_FF00);
      end
      begin
        wait_core(8);
        wait (reg_ack === 1'b1);
        map_edge = cycle + 1;
        map_done = 1'b1;
      end
      begin
        wait_core(2);
        xtrig_mode = XT_LOG;
        xt_log_edge.delete();
        xt_log_bits.delete();
        @(posedge clk_core);
        while (!map_done || xtrig_in_edge < map_edge + 16) begin
          xtrig_in_request = 8'(1) << (xtrig_samples.size() % 8);
          repeat (2)
            @(posedge clk_core);
          xtrig_samples.push_back(xtrig_in_edge);
        end
      end
    join
    wait_core(8);
    xtrig_mode = XT_OFF;

    // Pulses against samples
    first_edge = cycle - core_release_edges + TOP_RELEASE_EDGE;
    foreach (xt_log_edge[n]) begin
      matched = 1'b0;
      foreach (xtrig_samples[k])
        if (xtrig_samples[k] == xt_log_edge[n] - XTRIG_IN_EDGES && xtrig_samples[k] >= first_edge)
          matched = 1'b1;
      if (!matched || xt_log_bits[n] != 8'h01)
        fail($sformatf("core release: xtrig_out %b at edge %0d with no xtrig_in pulse sampled out of reset at edge %0d (first edge out of reset %0d)",
                       xt_log_bits[n], xt_log_edge[n], xt_log_edge[n] - XTRIG_IN_EDGES, first_edge));
    end

    // Samples against pulses
    foreach (xtrig_samples[k])
      if (xtrig_samples[k] >= map_edge) begin
        matched = 1'b0;
        foreach (xt_log_edge[n])
          if (xt_log_edge[n] == xtrig_samples[k] + XTRIG_IN_EDGES)
            matched = 1'b1;
        if (!matched)
          fail($sformatf("core release: xtrig_in sampled at edge %0d, %0d edges after the first edge out of reset, gave no pulse at edge %0d",
                         xtrig_samples[k], xtrig_samples[k] - first_edge, xtrig_samples[k] + XTRIG_IN_EDGES));
      end

    note("resets: register port reset in mid-traffic");
    // Register port reset in mid-transfer
    start_traffic();
    reg_write(ADDR_CAP_TRIG_MASK, 32'h0000_5A00);
    reg_write(lane_address(0, LREG_CAP_CFG), 32'h0000_2020);
    lane_read(0, LREG_CNT_CODE, before_count);
    delay = random_below(40);
    fork
      reg_call(1'b1, lane_address(0, LREG_CAP_CFG), 32'h0000_0707, read_data, done);
      begin
        // Wait for reg_req, as reg_access clears an abort raised before its request.
        while (reg_req !== 1'b1)
          @(negedge clk_core);
        wait_core(delay);
        aligned_release(1'b0, 1'b1, reg_reset_min());
      end
    join
    first_access_read(ADDR_CAP_TRIG_MASK, 32'h0000_5A00, 32'hFFFF, "after a register port reset");
    lane_read(0, LREG_CAP_CFG, value);
    if (value[15:0] != 16'h0707 && value[15:0] != 16'h2020)
      fail($sformatf("CAP_CFG %04h after a write cut by the register port reset", value[15:0]));
    if (done && value[15:0] != 16'h0707)
      fail("an acknowledged write was lost by the register port reset");
    lane_read(0, LREG_CNT_CODE, after_count);
    if (after_count < before_count)
      fail($sformatf("CNT_CODE fell from %0d to %0d over a register port reset", before_count, after_count));
    wait_core(600);
    finish_traffic("across a register port reset");

    note("resets: core reset with reg_ack high");
    // A core reset while reg_ack is high and reg_req still high.
    stop_lanes();
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = ADDR_CAP_TRIG_MASK;
    reg_wdata = 32'h0000_3C00;
    reg_req = 1'b1;
    wait_ack(1'b1, "write before a core reset");
    core_reset_pulse(core_reset_min());
    wait_out_of_reset();
    wait_core(200);
    if (reg_ack !== 1'b1)
      fail("reg_ack fell during a core reset while reg_req was high");
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait_ack(1'b0, "reg_req low after a core reset");
    reg_expect(ADDR_CAP_TRIG_MASK, 32'h0, 32'hFFFF, "the access acknowledged before a core reset was repeated");

    note("resets: request held through a register port reset");
    // A register port reset with reg_req held through it: no new access until reg_req falls.
    @(negedge clk_reg);
    reg_we = 1'b1;
    reg_addr = ADDR_CAP_TRIG_MASK;
    reg_wdata = 32'h0000_0F00;
    reg_req = 1'b1;
    repeat (2)
      @(negedge clk_reg);
    rst_reg_n = 1'b0;
    #(reg_reset_min());
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (40) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail("the register port took a request held through its reset");
    end
    reg_req = 1'b0;
    @(negedge clk_reg);
    reg_write(ADDR_CAP_TRIG_MASK, 32'h0000_1100);
    reg_expect(ADDR_CAP_TRIG_MASK, 32'h0000_1100, 32'hFFFF, "after a held request");

    note("resets: both at minimum length from a random state");
    // Both resets at their minimum lengths from a random state.
    for (int round = 0; round < 3; round++) begin
      scramble_state(1500);
      #(0.013 * real'(random_below(5000)));
      stop_lanes();
      fork
        aligned_release(1'b1, 1'b0, core_reset_min());
        begin
          aligned_release(1'b0, 1'b1, reg_reset_min());
          first_access_read(ADDR_TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "after both resets");
        end
      join
      wait_out_of_reset();
      cap_ready_mode = READY_ON;
      err_ready_mode = READY_ON;
      cap_loose = 1'b0;
      err_log.delete();
      gen_expect.delete();
      check_reset_values($sformatf("both resets, round %0d", round), 1'b1);
    end

    // Core reset alone at its minimum length from a random state.
    scramble_state(1500);
    stop_lanes();
    aligned_release(1'b1, 1'b0, core_reset_min());
    first_access_read(ADDR_TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "after a core reset");
    wait_out_of_reset();
    cap_ready_mode = READY_ON;
    err_ready_mode = READY_ON;
    cap_loose = 1'b0;
    err_log.delete();
    check_reset_values("core reset from a random state", 1'b1);
  endtask

  // A write cut by a reset in every core cycle of its transfer.
  task automatic test_transfer();
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] result;
    logic [31:0] previous;
    longint request_edge;
    longint ack_edge;
    longint reset_start;
    longint reset_end;
    longint span;
    bit done;
    real core_length;
    real reg_length;
    core_length = core_reset_min();
    reg_length = reg_reset_min();

    // span of one transfer, in core cycles
    reg_write(ADDR_XTRIG_MAP + 16'h14, 32'h0000_0001);
    @(negedge clk_reg);
    request_edge = cycle;
    reg_call(1'b1, ADDR_XTRIG_MAP + 16'h14, 32'h0000_0002, read_data, done);
    span = cycle - request_edge + 8;
    $display("transfer: one write spans %0d core cycles", span - 8);
    previous = 32'h0000_0002;

    for (int mode = 0; mode < 3; mode++)
      for (longint delay = 0; delay < span; delay++) begin
        value = 32'h0000_FF00 ^ 32'(delay * 3 + mode + 1);
        ack_edge = -1;
        reset_start = -1;
        reset_end = -1;
        fork
          begin
            reg_call(1'b1, ADDR_XTRIG_MAP + 16'h14, value, read_data, done);
          end
          begin
            while (reg_req !== 1'b1)
              @(negedge clk_core);
            repeat (delay)
              @(negedge clk_core);
            reset_start = cycle;
            if (mode == 0)
              core_reset_pulse(core_length);
            else if (mode == 1)
              reg_reset_pulse(reg_length);
            else
              fork
                core_reset_pulse(core_length);
                reg_reset_pulse(reg_length);
              join
            reset_end = cycle;
          end
          begin
            while (reg_req !== 1'b1)
              @(negedge clk_core);
            forever begin
              @(negedge clk_core);
              if (reg_ack === 1'b1) begin
                ack_edge = cycle;
                break;
              end
              if (reg_req !== 1'b1)
                break;
            end
          end
        join
        wait_out_of_reset();
        reg_read(ADDR_XTRIG_MAP + 16'h14, result);
        result = result & 32'hFFFF;
        if (mode == 0) begin
          if (!done)
            fail($sformatf("core reset %0d cycles into a write: the write was never acknowledged", delay));
          if (ack_edge >= 0 && ack_edge < reset_start && result != 0)
            fail($sformatf("core reset %0d cycles into a write acknowledged before it: XTRIG_MAP reads %04h, not 0", delay, result));
          if (ack_edge > reset_end && result != value[15:0])
            fail($sformatf("core reset %0d cycles into a write acknowledged after it: XTRIG_MAP reads %04h, not %04h", delay,
                           result, value[15:0]));
          if (result != 0 && result != value[15:0])
            fail($sformatf("core reset %0d cycles into a write: XTRIG_MAP reads %04h", delay, result));
        end else if (mode == 1) begin
          if (result != value[15:0] && result != previous[15:0])
            fail($sformatf("register port reset %0d cycles into a write: XTRIG_MAP reads %04h, old %04h new %04h", delay,
                           result, previous[15:0], value[15:0]));
          if (done && result != value[15:0])
            fail($sformatf("register port reset %0d cycles into a write: acknowledged but lost", delay));
        end else begin
          if (result != 0)
            fail($sformatf("both resets %0d cycles into a write: XTRIG_MAP reads %04h, not 0", delay, result));
        end
        previous = result;
        reg_expect(ADDR_TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "the access after a reset in a transfer");
      end
  endtask

  // FULL ERROR LOGS
  // Records before the clears are matched by time, which is a fixed number of
  // cycles after each error, so the records that a full log dropped are known
  // one by one. Each record that follows dropped ones carries the drop bit.
  localparam int LOG_FILL_RECORDS = 320;

  task automatic check_full_logs(input int fill_count, input logic [15:0] marker_base);
    int expect_before [LANES][$];
    int expect_after [LANES][$];
    int next_before [LANES];
    int next_after [LANES];
    int dropped [LANES];
    int markers;
    int lane;
    int skipped;
    bit offset_valid;
    logic [31:0] offset;
    logic [31:0] value;
    logic [63:0] item;
    gen_expect_t expected;
    for (int i = 0; i < gen_expect.size(); i++)
      if (i < fill_count)
        expect_before[gen_expect[i].lane].push_back(i);
      else
        expect_after[gen_expect[i].lane].push_back(i);
    for (int k = 0; k < LANES; k++) begin
      next_before[k] = 0;
      next_after[k] = 0;
      dropped[k] = 0;
    end
    markers = 0;
    offset_valid = 1'b0;
    offset = '0;

    foreach (err_log[n]) begin
      item = err_log[n].data;
      if (item[REC_MARKER]) begin
        markers++;
        if (item[MARK_SEQ_HI:MARK_SEQ_LO] != marker_base + 16'(markers) || !item[MARK_CLEAR] || item[31:0] != 0)
          fail($sformatf("full logs: marker %016h, expected a clear with sequence %0d and high time 0", item,
                         marker_base + 16'(markers)));
        continue;
      end
      lane = int'(item[62:60]);
      if (markers == 1)
        fail($sformatf("full logs: record %016h between the markers of two clears with no error between them", item));

      if (markers == 0) begin
        if (!offset_valid) begin
          if (expect_before[lane].size() == 0)
            fail($sformatf("full logs: record %016h from a lane that sent none", item));
          offset_valid = 1'b1;
          offset = item[31:0] - 32'(gen_expect[expect_before[lane][0]].edge0);
        end
        skipped = 0;
        while (next_before[lane] < expect_before[lane].size() &&
               32'(gen_expect[expect_before[lane][next_before[lane]]].edge0) + offset != item[31:0]) begin
          skipped++;
          next_before[lane]++;
        end
        if (next_before[lane] >= expect_before[lane].size())
          fail($sformatf("full logs: record %016h of lane %0d has the time of no error sent", item, lane));
        expected = gen_expect[expect_before[lane][next_before[lane]]];
        next_before[lane]++;
      end else begin
        if (next_after[lane] >= expect_after[lane].size())
          fail($sformatf("full logs: record %016h of lane %0d after the clears, beyond the %0d sent", item, lane,
                         expect_after[lane].size()));
        skipped = next_after[lane] == 0 ? expect_before[lane].size() - next_before[lane] : 0;
        next_before[lane] = expect_before[lane].size();
        expected = gen_expect[expect_after[lane][next_after[lane]]];
        next_after[lane]++;
      end

      if (item[59:58] != expected.kind || item[REC_COUNT_HI:REC_COUNT_LO] != expected.count)
        fail($sformatf("full logs: record %016h, expected class %0d count %0d from edge %0d", item, expected.kind,
                       expected.count, expected.edge0));
      if (item[REC_DROP] != (skipped != 0))
        fail($sformatf("full logs: record %016h of lane %0d has drop bit %0d after %0d dropped records", item, lane,
                       item[REC_DROP], skipped));
      dropped[lane] += skipped;
    end

    if (markers != 2)
      fail($sformatf("full logs: %0d markers for two clears", markers));
    for (int k = 0; k < LANES; k++) begin
      if (next_after[k] != expect_after[k].size())
        fail($sformatf("full logs: lane %0d sent %0d of its %0d records after the clears", k, next_after[k],
                       expect_after[k].size()));
      lane_read(k, LREG_CNT_LOG_DROP, value);
      if (value != 32'(dropped[k]))
        fail($sformatf("full logs: lane %0d CNT_LOG_DROP %0d, %0d records were dropped", k, value, dropped[k]));
      if (k != 1 && dropped[k] == 0)
        fail($sformatf("full logs: lane %0d dropped no record, so its log never filled", k));
    end
    $display("full logs: dropped records %0d %0d %0d %0d %0d %0d %0d %0d", dropped[0], dropped[1], dropped[2],
             dropped[3], dropped[4], dropped[5], dropped[6], dropped[7]);
  endtask

  // OVERLAPPING WINDOWS
  // Rows are released once read, so a second window may reach back over the
  // rows of the first, which were read and not written since. They must
  // upload again as they were, sideband included.
  task automatic overlap_window();
    logic [287:0] first_rows [LANES][8];
    logic [19:0] step;
    int place;
    bit same;
    for (int lane = 0; lane < LANES; lane++) begin
      if (window_rows[lane] != 8)
        fail($sformatf("overlap: lane %0d's first window has %0d rows, not 8", lane, window_rows[lane]));
      for (int row = 0; row < 8; row++)
        first_rows[lane][row] = window_data[lane][row];
      lane_write(lane, LREG_CAP_CFG, 32'h0000_3F00);
    end

    // The first window's trigger row keeps its flag, so the sideband is checked here.
    cap_loose = 1'b1;
    fire_trigger();
    for (int lane = 0; lane < LANES; lane++)
      gen_data(lane, 8);
    wait_generators_idle();
    for (int i = 0; i < 40 && !windows_idle(); i++)
      wait_core(100);
    if (!windows_idle())
      fail("overlap: not every second window was uploaded");

    // Rows of the first window
    for (int lane = 0; lane < LANES; lane++) begin
      place = -1;
      for (int start = 0; start + 8 <= window_rows[lane] && place < 0; start++) begin
        same = 1'b1;
        for (int row = 0; row < 8; row++)
          if (window_data[lane][start + row][285:0] != first_rows[lane][row][285:0])
            same = 1'b0;
        if (same)
          place = start;
      end
      if (window_rows[lane] != 64 || place < 0)
        fail($sformatf("overlap: lane %0d's second window of %0d rows does not hold the 8 rows of its first", lane,
                       window_rows[lane]));

      // Sideband of every row
      for (int row = 0; row < 64; row++) begin
        if (window_data[lane][row][256 + 29] != (row == 63 || row == place + 4))
          fail($sformatf("overlap: lane %0d row %0d: trigger flag %0d, the trigger rows are %0d and 63", lane, row,
                         window_data[lane][row][256 + 29], place + 4));
        if (window_data[lane][row][256 + 28])
          fail($sformatf("overlap: lane %0d row %0d: loss flag set", lane, row));
        if (row > 0) begin
          step = window_data[lane][row][256 +: 20] - window_data[lane][row - 1][256 +: 20];
          if (step[19])
            fail($sformatf("overlap: lane %0d row %0d: sideband time %05h before the previous row's %05h", lane, row,
                           window_data[lane][row][256 +: 20], window_data[lane][row - 1][256 +: 20]));
        end
      end
    end
    cap_loose = 1'b0;
  endtask

  // REGISTERS
  task automatic check_rw(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] restore);
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(address, patterns[i]);
      reg_expect(address, patterns[i], mask, "read back");
    end
    reg_write(address, restore);
  endtask

  // Reads a counter of lane 0 and holds it to the characters in error sent
  // between the request and the acknowledge, allowing the pipeline ahead of it.
  task automatic counter_in_flight(input logic [11:0] offset, output longint low, output longint high,
                                   output logic [31:0] value);
    longint request_edge;
    @(negedge clk_reg);
    request_edge = cycle;
    lane_read(0, offset, value);
    low = emitted_history[(request_edge - 40) % 4096];
    high = gen_emitted[0];
  endtask

  // LOG STATUS SWEEP
  // One record keeps lane 0's log not empty over one unbroken run of cycles,
  // and LANE_STATUS bit 4 must show that run without a gap. Every read starts
  // at a clk_reg falling edge that lies in the same part of the clk_core
  // period, so it samples the status a fixed number of core cycles after its
  // start. The record's error is placed so that the reads step through its
  // stay in the log one cycle at a time.
  localparam real STATUS_PHASE_LOW = 0.35;    // of the clk_core period after a rising edge
  localparam real STATUS_PHASE_HIGH = 0.45;
  localparam int STATUS_TRIALS_MAX = 60;
  localparam int STATUS_MARGIN = 4;           // offsets judged on each side of the reads that see the record

  int status_lag = 4;                         // cycles from the push of a dword to the edge of its last word
  bit status_seen [int];                      // bit 4 by offset from the error's edge to the read's start
  int status_trials = 0;

  // The next clk_reg falling edge in the phase window that leaves room for the
  // push: its time and the core cycle count at it. Called at a falling edge.
  task automatic status_start_edge(input int lead, output realtime start_time, output longint start_cycle);
    real position;
    real phase;
    longint edges;
    for (int ahead = 1; ahead < 400; ahead++) begin
      start_time = reg_fall_time + real'(ahead) * reg_fall_step;
      position = (start_time - core_rise_time) / core_rise_step;
      edges = longint'($floor(position));
      phase = position - real'(edges);
      start_cycle = cycle + edges;
      if (phase >= STATUS_PHASE_LOW && phase <= STATUS_PHASE_HIGH && start_cycle - cycle > longint'(lead))
        return;
    end
    fail("log status: no clk_reg edge in the phase window");
  endtask

  task automatic status_trial(input int target);
    realtime start_time;
    longint start_cycle;
    longint push_cycle;
    longint error_edge;
    int queued;
    int offset;
    logic [31:0] value;
    @(negedge clk_reg);
    status_start_edge(target + status_lag + 8, start_time, start_cycle);
    push_cycle = start_cycle - target - status_lag;
    queued = gen_expect.size();
    fork
      // Error dword
      begin
        while (cycle < push_cycle)
          @(negedge clk_core);
        gen_error(0, 1, 2);
      end
      // Status read at the chosen edge
      begin
        while ($realtime < start_time - 0.05)
          @(negedge clk_reg);
        if (cycle != start_cycle)
          fail($sformatf("log status: the read started at core cycle %0d, predicted %0d", cycle, start_cycle));
        reg_we = 1'b0;
        reg_addr = lane_address(0, LREG_STATUS);
        reg_req = 1'b1;
        host_read = 1'b1;
        host_abort = 1'b0;
        wait_ack(1'b1, "log status read");
        value = reg_rdata;
        reg_req = 1'b0;
        wait_ack(1'b0, "log status read");
        host_read = 1'b0;
      end
    join

    // Offset from the error's edge
    while (gen_expect.size() == queued)
      @(negedge clk_core);
    error_edge = gen_expect[queued].edge0;
    status_lag = int'(error_edge - push_cycle);
    offset = int'(start_cycle - error_edge);
    if (status_seen.exists(offset) && status_seen[offset] != value[4])
      fail($sformatf("log status: two reads %0d cycles after the error give bit 4 as %0d and %0d", offset,
                     status_seen[offset], value[4]));
    status_seen[offset] = value[4];
    status_trials++;
    if (status_trials > STATUS_TRIALS_MAX)
      fail("log status: the reads did not cover the record's stay in the log");
    wait_core(80);
  endtask

  task automatic log_status_sweep();
    int target;
    int first;
    int last;
    int low;
    int high;
    int runs;
    bit previous;
    string pattern;
    status_seen.delete();
    status_trials = 0;
    err_log.delete();
    gen_expect.delete();

    // Coarse steps until a read sees the record
    target = -4;
    first = 1 << 30;
    while (first == 1 << 30) begin
      status_trial(target);
      target += 2;
      foreach (status_seen[offset])
        if (status_seen[offset] && offset < first)
          first = offset;
    end

    // Every offset from STATUS_MARGIN before the first read that sees the
    // record to STATUS_MARGIN after the last
    low = first - STATUS_MARGIN;
    high = first + STATUS_MARGIN;
    forever begin
      for (int offset = low; offset <= high; offset++)
        while (!status_seen.exists(offset))
          status_trial(offset);
      last = first;
      for (int offset = low; offset <= high; offset++)
        if (status_seen[offset]) begin
          first = offset < first ? offset : first;
          last = offset;
        end
      if (first - STATUS_MARGIN >= low && last + STATUS_MARGIN <= high)
        break;
      low = first - STATUS_MARGIN < low ? first - STATUS_MARGIN : low;
      high = last + STATUS_MARGIN > high ? last + STATUS_MARGIN : high;
    end

    runs = 0;
    previous = 1'b0;
    pattern = "";
    for (int offset = low; offset <= high; offset++) begin
      pattern = {pattern, status_seen[offset] ? "1" : "0"};
      if (status_seen[offset] && !previous)
        runs++;
      previous = status_seen[offset];
    end
    $display("log status: bit 4 reads %s from %0d to %0d cycles after the error, %0d reads", pattern, low, high,
             status_trials);
    if (runs != 1 || status_seen[low] || status_seen[high])
      fail($sformatf("log status: bit 4 reads %s from %0d to %0d cycles after one record's error", pattern, low, high));
    wait_records(status_trials, 400);
    check_gen_records("log status sweep", RECORD_LATENCY_8B10B);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    longint low;
    longint high;
    longint before_clear;
    longint after_clear;
    longint request_edge;
    logic [15:0] unmapped [10] = '{16'h000C, 16'h0030, 16'h0048, 16'h005C, 16'h0100, 16'h7FFC,
                                    16'h803C, 16'hB100, 16'hFFFC, 16'h9FF0};
    int pulses [LANES];
    int count;
    int fill_count;
    logic [15:0] marker_base;

    check_reset_values("after power-up", 1'b1);

    note("registers: read and write");
    // Read and write
    check_rw(ADDR_CAP_TRIG_MASK, 32'h0000_FFFF, 32'h0);
    for (int j = 0; j < LANES; j++)
      check_rw(ADDR_XTRIG_MAP + 16'(4 * j), 32'h0000_FFFF, 32'h0);
    for (int lane = 0; lane < LANES; lane += 7) begin
      check_rw(lane_address(lane, LREG_CTRL), 32'h0000_003F, LANE_CTRL_RESET);
      check_rw(lane_address(lane, LREG_TRIG_MASK), 32'h0000_000F, TRIG_MASK_RESET);
      check_rw(lane_address(lane, LREG_CAP_CFG), 32'h0000_FFFF, CAP_CFG_RESET);
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_write(lane, LREG_CAP_CFG, 32'(16'h1111 * lane));
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane_address(lane, LREG_CAP_CFG), 32'(16'h1111 * lane), 32'hFFFF, "one lane's CAP_CFG each");
      lane_write(lane, LREG_CAP_CFG, CAP_CFG_RESET);
    end

    note("registers: address decoding");
    // The two low address bits are ignored, and unmapped addresses read 0 and ignore writes.
    reg_write(ADDR_CAP_TRIG_MASK | 16'h3, 32'h0000_1357);
    reg_expect(ADDR_CAP_TRIG_MASK, 32'h0000_1357, 32'hFFFF, "write with low address bits");
    reg_expect(ADDR_TOP_ID | 16'h2, TOP_ID_VALUE, 32'hFFFF_FFFF, "read with low address bits");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_expect(ADDR_CAP_TRIG_MASK, 32'h0000_1357, 32'hFFFF, "after writes to unmapped addresses");
    for (int j = 0; j < LANES; j++)
      reg_expect(ADDR_XTRIG_MAP + 16'(4 * j), 32'h0, 32'hFFFF, "after writes to unmapped addresses");
    reg_expect(lane_address(3, LREG_CAP_CFG), CAP_CFG_RESET, 32'hFFFF, "after writes to unmapped addresses");
    reg_write(ADDR_CAP_TRIG_MASK, 32'h0);

    // Read-only registers ignore writes.
    reg_write(ADDR_TOP_ID, 32'h0);
    reg_write(ADDR_TS_HIGH, 32'hFFFF_FFFF);
    reg_write(ADDR_ERR_RECORDS, 32'hFFFF_FFFF);
    reg_write(ADDR_ERR_MARKERS, 32'hFFFF_FFFF);
    reg_write(ADDR_CAP_BEATS, 32'hFFFF_FFFF);
    for (logic [11:0] offset = LREG_STATUS; offset <= LREG_CNT_KEPT; offset += 12'h4)
      if (offset != LREG_TRIG_MASK && offset != LREG_CAP_CFG)
        lane_write(5, offset, 32'hFFFF_FFFF);
    lane_write(5, LREG_ALIGN, 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers", 1'b1);

    note("registers: timestamp");
    // Timestamp: it counts core cycles, a TS_LOW write loads it as a clear, and
    // a TS_LOW read copies the high half to TS_HIGH.
    @(negedge clk_reg);
    request_edge = cycle;
    reg_read(ADDR_TS_LOW, first);
    low = cycle;
    reg_read(ADDR_TS_LOW, second);
    if (second - first < 32'(low - request_edge) / 4 || second - first > 32'(cycle - request_edge))
      fail($sformatf("TS_LOW went from %0d to %0d in %0d core cycles", first, second, cycle - request_edge));
    err_log.delete();
    @(negedge clk_reg);
    request_edge = cycle;
    reg_write(ADDR_TS_LOW, 32'h9234_0000);
    reg_read(ADDR_TS_LOW, value);
    if (value < 32'h9234_0000 || value > 32'h9234_0000 + 32'(cycle - request_edge))
      fail($sformatf("TS_LOW reads %08h after a load of 92340000", value));
    reg_expect(ADDR_TS_HIGH, 32'h0, 32'hFFFF_FFFF, "after a TS_LOW load");
    reg_write(ADDR_TS_LOW, 32'hFFFF_FF00);
    wait_core(400);
    reg_read(ADDR_TS_LOW, value);
    if (value > 32'd2000)
      fail($sformatf("TS_LOW reads %08h after the wrap", value));
    reg_expect(ADDR_TS_HIGH, 32'h1, 32'hFFFF_FFFF, "TS_HIGH after the wrap");
    pulse_ts_sync();
    wait_core(200);
    reg_read(ADDR_TS_LOW, value);
    if (value > 32'd1000)
      fail($sformatf("TS_LOW reads %08h after ts_sync", value));
    reg_expect(ADDR_TS_HIGH, 32'h0, 32'hFFFF_FFFF, "TS_HIGH after ts_sync");
    count = 0;
    foreach (err_log[i])
      if (err_log[i].data[REC_MARKER]) begin
        if (err_log[i].data[MARK_SEQ_HI:MARK_SEQ_LO] != 16'(count + 1))
          fail($sformatf("marker %0d after reset is %016h, not boundary %0d", count, err_log[i].data, count + 1));
        if (err_log[i].data[MARK_CLEAR] != (count != 2))
          fail($sformatf("marker %0d of the load, load, wrap, ts_sync sequence is %016h", count, err_log[i].data));
        count++;
      end
    if (count != 4)
      fail($sformatf("%0d markers for two loads, one wrap and one ts_sync", count));
    err_log.delete();
    reg_expect(ADDR_ERR_MARKERS, 32'd4, 32'hFFFF_FFFF, "markers counted");

    // The count restarts at the rise of ts_sync, so it is small while ts_sync
    // is still held high after a load far from 0.
    reg_write(ADDR_TS_LOW, 32'h4000_0000);
    ts_sync_hold = 1'b1;
    pulse_ts_sync();
    wait_core(60);
    reg_read(ADDR_TS_LOW, value);
    if (value > 32'(cycle - ts_sync_edges[ts_sync_edges.size() - 1]))
      fail($sformatf("TS_LOW reads %08h %0d cycles after the rise of ts_sync, which is still high", value,
                     cycle - ts_sync_edges[ts_sync_edges.size() - 1]));
    ts_sync_hold = 1'b0;
    wait_core(20);
    err_log.delete();

    note("registers: xtrig_in matrix");
    // Cross-trigger matrix from xtrig_in
    xtrig_mode = XT_LOG;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++)
        reg_write(ADDR_XTRIG_MAP + 16'(4 * j), (j == (3 * i) % 8 || j == (i + 1) % 8) ? 32'(1) << (8 + i) : 32'(1) << (8 + (i + 4) % 8));
      xt_log_edge.delete();
      xt_log_bits.delete();
      @(negedge clk_core);
      xtrig_in_request = 8'(1) << i;
      wait_core(24);
      foreach (pulses[j])
        pulses[j] = 0;
      foreach (xt_log_bits[n])
        for (int j = 0; j < LANES; j++)
          if (xt_log_bits[n][j]) begin
            pulses[j]++;
            if (xt_log_edge[n] - xtrig_in_edge != XTRIG_IN_EDGES)
              fail($sformatf("xtrig_in[%0d] sampled at edge %0d reached xtrig_out[%0d] at edge %0d, %0d edges later, expected %0d",
                             i, xtrig_in_edge, j, xt_log_edge[n], xt_log_edge[n] - xtrig_in_edge, XTRIG_IN_EDGES));
          end
      for (int j = 0; j < LANES; j++)
        if (pulses[j] != ((j == (3 * i) % 8 || j == (i + 1) % 8) ? 1 : 0))
          fail($sformatf("xtrig_in[%0d]: %0d one-cycle pulses on xtrig_out[%0d]", i, pulses[j], j));
    end

    note("registers: lane events");
    // Lane events through the matrix and TRIG_MASK: even outputs take lanes 0, 2
    // and 4, odd outputs lanes 1, 3 and 5. Lane 1 passes disparity errors only,
    // lane 3 nothing, and lane 0's error log is off.
    for (int j = 0; j < LANES; j++)
      reg_write(ADDR_XTRIG_MAP + 16'(4 * j), j % 2 == 0 ? 32'h15 : 32'h2A);
    lane_write(1, LREG_TRIG_MASK, 32'h2);
    lane_write(3, LREG_TRIG_MASK, 32'h0);
    lane_write(0, LREG_CTRL, LANE_CTRL_RESET & ~32'h20);
    for (int lane = 0; lane < LANES; lane++)
      gen_restart(lane, 15, lane);
    wait_core(80);
    err_log.delete();
    gen_expect.delete();
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 1; kind <= 2; kind++) begin
        xt_log_edge.delete();
        xt_log_bits.delete();
        gen_error(lane, kind, 1);
        wait_generators_idle();
        wait_core(30);
        if (lane == 0 || lane == 2 || lane == 4)
          value = 32'h55;
        else if (lane == 5 || (lane == 1 && kind == 2))
          value = 32'hAA;
        else
          value = 32'h0;
        if (xt_log_bits.size() != (value != 0 ? 1 : 0) || (value != 0 && xt_log_bits[0] != value[7:0]))
          fail($sformatf("lane %0d class %0d: %0d pulses on xtrig_out, first %b, expected %b", lane, kind - 1,
                         xt_log_bits.size(), xt_log_bits.size() > 0 ? xt_log_bits[0] : 8'h0, value[7:0]));
      end
    wait_core(200);
    foreach (err_log[i])
      if (!err_log[i].data[REC_MARKER] && err_log[i].data[62:60] == 3'd0)
        fail("lane 0 sent a record with its error log turned off");
    lane_read(0, LREG_CNT_CODE, value);
    if (value != 1)
      fail($sformatf("lane 0 CNT_CODE %0d with its log off, 1 error sent", value));
    lane_read(0, LREG_CNT_DISP, value);
    if (value != 1)
      fail($sformatf("lane 0 CNT_DISP %0d with its log off, 1 error sent", value));
    xtrig_mode = XT_OFF;
    err_log.delete();
    gen_expect.delete();
    core_reset_only();

    note("registers: counters");
    // Counters: a read returns a value within the errors sent while it was in
    // flight, and CNT_CLEAR leaves only the errors that came after it.
    gen_restart(0, 15, 0);
    wait_core(60);
    fork
      begin
        repeat (600) begin
          if (gen_idle(0))
            gen_error(0, 1, 2);
          @(negedge clk_core);
        end
      end
      begin
        wait_core(100);
        counter_in_flight(LREG_CNT_CODE, low, high, value);
        if (value < low || value > high)
          fail($sformatf("CNT_CODE read %0d while %0d to %0d errors had been sent", value, low, high));
        @(negedge clk_reg);
        request_edge = cycle;
        lane_write(0, LREG_CNT_CLEAR, 32'h0);
        before_clear = emitted_history[(request_edge - 40) % 4096];
        after_clear = gen_emitted[0];
      end
    join
    note("registers: counter after CNT_CLEAR");
    wait_generators_idle();
    wait_core(80);
    lane_read(0, LREG_CNT_CODE, value);
    if (value < gen_emitted[0] - after_clear || value > gen_emitted[0] - before_clear)
      fail($sformatf("CNT_CODE %0d after CNT_CLEAR, %0d to %0d errors came after it", value, gen_emitted[0] - after_clear,
                     gen_emitted[0] - before_clear));
    lane_read(0, LREG_STATUS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("LANE_STATUS %02h on a locked and aligned lane", value[4:0]));

    note("registers: log status timing");
    log_status_sweep();

    note("registers: lane disable");
    // Disabled lane: no dwords counted, not aligned.
    lane_write(0, LREG_CTRL, LANE_CTRL_RESET & ~32'h1);
    wait_core(40);
    lane_read(0, LREG_CNT_DWORDS, first);
    wait_core(300);
    lane_read(0, LREG_CNT_DWORDS, second);
    if (second != first)
      fail($sformatf("a disabled lane counted dwords, %0d then %0d", first, second));
    lane_read(0, LREG_STATUS, value);
    if (value[1] != 1'b0)
      fail("a disabled lane reports alignment");
    stop_lanes();
    core_reset_only();

    note("registers: capture triggers");
    // Capture triggers from TOP_CTRL, from xtrig_in and from a lane event, with
    // the window state in LANE_STATUS.
    // Reset leaves the SRAMs as they were, so every lane first writes more than
    // the four rows that the window holds ahead of its trigger row. Source 0
    // writes 64 rows, because the overlapping window after it reaches back 63.
    for (int source = 0; source < 3; source++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_write(lane, LREG_CAP_CFG, 32'h0000_0703);
        gen_restart(lane, 4, lane);
        gen_data(lane, source == 0 ? 512 : 64);
      end
      reg_write(ADDR_CAP_TRIG_MASK, source == 1 ? 32'h0000_0400 : source == 2 ? 32'h0000_0008 : 32'h0);
      wait_core(300);
      wait_generators_idle();
      wait_core(40);
      reg_expect(lane_address(6, LREG_STATUS), 32'h3, 32'h1F, "before the trigger");
      cap_ready_mode = READY_OFF;
      note_trigger();
      if (source == 0)
        reg_write(ADDR_TOP_CTRL, 32'h1);
      else if (source == 1)
        xtrig_in_request = 8'h04;
      else
        gen_error(3, 1, 0);
      wait_core(30);
      reg_expect(lane_address(6, LREG_STATUS), 32'h7, 32'h0F, "window filling");
      for (int lane = 0; lane < LANES; lane++)
        gen_data(lane, 80);
      wait_generators_idle();
      wait_core(100);
      reg_expect(lane_address(6, LREG_STATUS), 32'hB, 32'h0F, "window waiting");
      cap_ready_mode = READY_ON;
      wait_core(400);
      if (!windows_idle())
        fail($sformatf("trigger source %0d: not every window was uploaded", source));
      reg_expect(lane_address(6, LREG_STATUS), 32'h3, 32'h0F, "window uploaded");
      if (source == 0)
        overlap_window();
      stop_lanes();
      core_reset_only();
    end

    note("registers: full error logs");
    // With err_tready low, every lane but lane 1 sends a record for each dword,
    // the classes alternating, until its log is full and records are dropped.
    // Two clears then fold into one pending marker on those lanes, while lane
    // 1 writes its markers apart, so the first marker out comes from lane 1.
    for (int lane = 0; lane < LANES; lane++) begin
      gen_restart(lane, 15, (3 * lane) % 20);
      lane_write(lane, LREG_CNT_CLEAR, 32'h0);
    end
    wait_core(80);
    err_log.delete();
    gen_expect.delete();
    marker_base = marker_seen ? marker_sequence : 16'd0;
    err_ready_mode = READY_OFF;
    for (int i = 0; i < LOG_FILL_RECORDS; i++)
      for (int lane = 0; lane < LANES; lane++)
        if (lane != 1)
          gen_error(lane, 1 + i % 2, i % 4);
    wait_generators_idle();
    wait_core(100);
    reg_expect(lane_address(4, LREG_STATUS), 32'h13, 32'h13, "log holding records");
    fill_count = gen_expect.size();
    pulse_ts_sync();
    wait_core(40);
    pulse_ts_sync();
    wait_core(40);
    err_ready_mode = READY_ON;
    wait_core(2600);
    for (int i = 0; i < 4; i++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lane != 1)
          gen_error(lane, 1, i);
      wait_core(40);
    end
    wait_generators_idle();
    wait_core(300);
    reg_expect(lane_address(4, LREG_STATUS), 32'h03, 32'h13, "log drained");
    check_full_logs(fill_count, marker_base);
    stop_lanes();
    err_log.delete();
    gen_expect.delete();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_main = seed_state(seed, 1);
    rng_ready = seed_state(seed, 2);
    for (int lane = 0; lane < LANES; lane++)
      rng_lane[lane] = seed_state(seed, 10 + lane);
    build_tables();
    if (invalid_count != 8)
      fail($sformatf("bench: %0d code-error characters found, 8 expected", invalid_count));
    case (test_name)
      "workload": watchdog_cycles = 120000;
      "protect": watchdog_cycles = 80000;
      default: watchdog_cycles = 100000;
    endcase

    reset_both();
    case (test_name)
      "workload": test_workload();
      "xtrig": test_xtrig();
      "prims": test_prims();
      "errors": test_errors();
      "burst": test_burst();
      "merge": test_merge();
      "boundary": test_boundary();
      "protect": test_protect();
      "resets": test_resets();
      "transfer": test_transfer();
      "registers": test_registers();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    wait_core(20);
    $display("run %s seed %0d: %0d cycles, %0d register accesses, %0d beats, %0d records, %0d markers", test_name, seed,
             cycle, access_count, cap_beats, err_records, err_markers);
    $display("FIGURE cycles %0d", cycle);
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
