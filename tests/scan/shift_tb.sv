// Drives a stimulus into every scan_in and records every scan_out after each clock edge.
`timescale 1ns / 1ps

module shift_tb #(
  parameter int WIDTH = 16,
  parameter int CYCLES = 2
);

  logic clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] stimulus [CYCLES];
  string stimulus_file = "stimulus.mem";
  string response_file = "response.txt";
  int response;

  `include "dut.svh"

  // SHIFT
  // Each line of the response is the scan outputs after one rising edge.
  initial begin
    void'($value$plusargs("stimulus=%s", stimulus_file));
    void'($value$plusargs("response=%s", response_file));
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $fwrite(response, "%b\n", scan_out);
    end
    $fclose(response);
    $finish;
  end

endmodule
