// Queue of items with the oldest one held in a head register.
module item_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8,   // items, the head included, 3 or more
  parameter int RESET_HIGH_BITS = 0,  // head bits, from the top, that reset to 0
  parameter bit LATE_POP = 0          // pop follows a port's ready, late in the cycle
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,
  input  logic                       pop,          // only while head_valid
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic                       fill_valid,   // an item would enter the head on a load
  output logic [WIDTH-1:0]           fill_data,
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int SLOTS = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int KEPT_BITS = WIDTH - RESET_HIGH_BITS;
  localparam logic HEAD_RESET = RESET_HIGH_BITS > 0;

  logic [SLOTS-1:0]            write_slot;   // one-hot
  logic [SLOTS-1:0]            read_slot;    // one-hot
  logic [SLOTS-1:0]            stored;       // thermometer, bit i set while more than i items are stored
  logic [SLOTS-1:0][WIDTH-1:0] slot_masked;
  logic [WIDTH-1:0]            slot_head;
  logic                        stored_any;
  logic                        store;
  logic                        advance;
  logic                        head_load;
  logic                        head_open;
  logic [WIDTH-1:0]            head_next;
  logic                        head_gclk;

  // SLOT WRITE AND HEAD REFILL
  // An item that meets a pop of the last head is written to its slot and also
  // loaded into the head, and the read pointer steps over that slot. So the
  // write side never waits for pop, which comes late in the cycle.
  assign stored_any = stored[0];
  assign store = in_valid & head_valid;
  assign advance = pop & (stored_any | store);
  assign fill_valid = stored_any | in_valid;
  assign head_load = (pop | ~head_valid) & fill_valid;

  // SLOTS
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_gclk;
    logic [WIDTH-1:0] slot_data;

    lea_clk_gate u_gate (
      .clk        (clk),
      .enable     (store & write_slot[i]),
      .test_enable(test_enable),
      .gclk       (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      slot_data <= in_data;
    end

    assign slot_masked[i] = slot_data & {WIDTH{read_slot[i]}};
  end

  always_comb begin
    slot_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_head = slot_head | slot_masked[i];
    end
  end

  // HEAD
  // Sideband bits at the top of the head reset, so a port that shows them is
  // known from reset on. Their gate opens during reset for that.
  // With a late pop, the gate opens for any waiting item and a multiplexer
  // keeps the head until the pop, so the ready reaches only data inputs and
  // not the gate's enable, which is clocked well ahead of the registers.
  if (LATE_POP) begin : g_late_pop
    assign head_open = fill_valid;
    assign head_next = head_load ? fill_data : head_data;
  end else begin : g_early_pop
    assign head_open = head_load;
    assign head_next = fill_data;
  end

  lea_clk_gate u_head_gate (
    .clk        (clk),
    .enable     (head_open | (HEAD_RESET & ~rst_n)),
    .test_enable(test_enable),
    .gclk       (head_gclk)
  );

  assign fill_data = stored_any ? slot_head : in_data;

  always_ff @(posedge head_gclk) begin
    head_data[KEPT_BITS-1:0] <= head_next[KEPT_BITS-1:0];
  end

  if (HEAD_RESET) begin : g_head_reset
    always_ff @(posedge head_gclk) begin
      if (!rst_n) begin
        head_data[WIDTH-1:KEPT_BITS] <= '0;
      end else begin
        head_data[WIDTH-1:KEPT_BITS] <= head_next[WIDTH-1:KEPT_BITS];
      end
    end
  end

  // POINTERS AND COUNT
  // The count is a thermometer code, so pop late in the cycle only selects a shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      stored <= '0;
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
    end else begin
      head_valid <= head_load | (head_valid & ~pop);
      if (store && !advance) begin
        stored <= {stored[SLOTS-2:0], 1'b1};
      end else if (advance && !store) begin
        stored <= {1'b0, stored[SLOTS-1:1]};
      end
      if (store) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (advance) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  always_comb begin
    level = COUNT_BITS'(head_valid);
    for (int i = 0; i < SLOTS; i++) begin
      level = level + COUNT_BITS'(stored[i]);
    end
  end

endmodule
