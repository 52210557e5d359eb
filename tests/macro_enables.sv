// Macro enable monitor

`timescale 1ns/1ps

module macro_enables (
  input logic clk,
  input logic ce
);

  longint cycles = 0;
  longint enabled = 0;

  // Count clk cycles after the top's reset and those with the macro enabled
  always @(posedge clk) begin
    if (trr_tb.dut.rst_n === 1'b1) begin
      cycles++;
      if (ce === 1'b1) begin
        enabled++;
      end
    end
  end

  final begin
    $display("enables: %m cycles %0d enabled %0d", cycles, enabled);
  end

endmodule

bind trr_sram_256x64 macro_enables u_enables (.clk(clk), .ce(ce));
