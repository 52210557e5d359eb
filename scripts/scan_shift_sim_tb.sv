// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table of the netlist under test
  `include "scan_chains.svh"

  localparam int PATTERN = 80;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift clock, 100 MHz on both clocks
  always #5 clk = ~clk;

  `ifdef SCAN_TOP
  trr dut (
    .clk      (clk),
    .pclk     (clk),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
  `else
  trr_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
  `endif

  // Walking one, alternating bits, pairs, then walking zero
  function automatic logic pattern_bit(int position);
    if (position < 16) return position == 5;
    if (position < 48) return position[0];
    if (position < 64) return position[1];
    return position != 70;
  endfunction

  int longest;
  int compared [CHAINS];
  int mismatched [CHAINS];
  int failures;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      compared[chain] = 0;
      mismatched[chain] = 0;
    end
    $display("scan: shifting %0d bits through %0d chains, longest %0d flops", PATTERN, CHAINS, longest);

    // Compare each output before the edge, then drive the next input bit
    for (int edge_count = 0; edge_count < longest + PATTERN; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_count - LENGTH[chain];
        if (position < 0 || position >= PATTERN) continue;
        expected = pattern_bit(position) ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatched[chain] < 3) begin
            $display("scan: chain %0d bit %0d is %b, expected %b", chain, position, scan_out[chain], expected);
          end
          mismatched[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_count < PATTERN ? pattern_bit(edge_count) : 1'bx;
      end
    end

    // Report every chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] == 0 && compared[chain] == PATTERN) begin
        $display("scan: chain %0d passed, %0d flops, %0d bits compared", chain, LENGTH[chain], compared[chain]);
      end else begin
        $display("scan: chain %0d FAILED, %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain], mismatched[chain], compared[chain]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan: simulation done");
    $finish;
  end

endmodule
