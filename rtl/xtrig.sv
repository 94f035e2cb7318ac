// Cross-trigger matrix and capture trigger broadcast.
module xtrig
  import lea_pkg::*;
(
  input  logic                   clk,
  input  logic [LANES-1:0]       rst_region_n,   // above each partition
  input  logic [2:0]             rst_map_n,      // three map and mask words each
  input  logic                   rst_matrix_n,
  input  logic                   rst_out_n,      // registers in the east margin

  // PARTITIONS
  input  logic [LANES-1:0]       lane_evt,
  output logic [LANES-1:0]       lane_trig,

  // SIBLING ANALYZER
  input  logic [7:0]             xtrig_in,
  output logic [7:0]             xtrig_out,

  // REGISTER ACCESS
  input  logic [7:0]             map_write,
  input  logic                   mask_write,
  input  logic                   fire,           // TOP_CTRL bit 0
  input  logic [15:0]            write_data,
  output logic [7:0][15:0]       map,
  output logic [15:0]            mask
);

  logic [LANES-1:0] event_q;
  logic [7:0]       in_q;
  logic [7:0]       in_hop_q;
  logic [15:0]      sources;
  logic [7:0]       out_level;
  logic [7:0]       out_last;
  logic [7:0]       out_pulse;
  logic             trig_level;
  logic             trig_last;
  logic             trig_pulse;

  // EVENT REGISTERS ABOVE THE PARTITIONS (EDGE 4)
  for (genvar k = 0; k < LANES; k++) begin : g_event
    always_ff @(posedge clk) begin
      if (!rst_region_n[k]) begin
        event_q[k] <= 1'b0;
      end else begin
        event_q[k] <= lane_evt[k];
      end
    end
  end

  // XTRIG_IN REGISTER AT THE EAST EDGE
  // The input and its hop are held clear in reset, so a level sampled while
  // the matrix is in reset never reaches it.
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      in_q <= '0;
    end else begin
      in_q <= xtrig_in;
    end
  end

  // XTRIG_IN HOP MIDWAY TO THE MATRIX
  // The east edge is about 440 um from the matrix, more than one cycle of
  // repeated wire at SS, so the sibling's triggers take a third hop. It
  // stands above partition 6 and takes that region's reset.
  always_ff @(posedge clk) begin
    if (!rst_region_n[6]) begin
      in_hop_q <= '0;
    end else begin
      in_hop_q <= in_q;
    end
  end

  // MAP REGISTERS
  for (genvar j = 0; j < 8; j++) begin : g_map
    always_ff @(posedge clk) begin
      if (!rst_map_n[j / 3]) begin
        map[j] <= '0;
      end else if (map_write[j]) begin
        map[j] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_map_n[2]) begin
      mask <= '0;
    end else if (mask_write) begin
      mask <= write_data;
    end
  end

  // MATRIX AT X = 480 UM (EDGE 5)
  assign sources = {in_hop_q, event_q};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      out_level[j] = |(map[j] & sources);
    end
  end

  assign trig_level = |(mask & sources);

  // Outputs are rising edges of the ORed level, so a held xtrig_in or an error
  // burst gives one pulse. The last level is kept in reset to ignore old levels.
  always_ff @(posedge clk) begin
    out_last <= out_level;
    trig_last <= trig_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_matrix_n) begin
      out_pulse <= '0;
      trig_pulse <= 1'b0;
    end else begin
      out_pulse <= out_level & ~out_last;
      trig_pulse <= (trig_level & ~trig_last) | fire;
    end
  end

  // XTRIG_OUT REGISTER AT THE EAST EDGE (EDGE 6)
  always_ff @(posedge clk) begin
    if (!rst_out_n) begin
      xtrig_out <= '0;
    end else begin
      xtrig_out <= out_pulse;
    end
  end

  // TRIGGER TAPS ABOVE THE PARTITIONS
  // The copies are kept apart in synthesis, because each drives its own partition.
  for (genvar k = 0; k < LANES; k++) begin : g_trig
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_region_n[k]) begin
        lane_trig[k] <= 1'b0;
      end else begin
        lane_trig[k] <= trig_pulse;
      end
    end
  end

endmodule
