// Overflow reach monitor

`timescale 1ns/1ps

module overflow_reach;

  int two_free = 0;
  int two_held = 0;
  int clear_one = 0;
  int clear_two = 0;
  int one_held = 0;
  int two_blocks = 0;

  // Count each clk edge's failures at the capture and any address clear on it
  always @(posedge trr_tb.dut.clk) begin
    int failures;
    int blocks;
    bit clear;
    bit address_clear;
    bit held;
    failures = $countones(trr_tb.dut.u_axi_read.err_valid_q);
    blocks = $countones(trr_tb.dut.u_axi_read.err_valid_q[3:0]);
    clear = trr_tb.dut.u_cdc.u_stat_req_sync.q && !trr_tb.dut.u_cdc.stat_ack_q && trr_tb.dut.u_cdc.stat_index_q[2];
    address_clear = clear && trr_tb.dut.u_cdc.stat_index_q[1];
    held = trr_tb.dut.u_axi_read.error_addr_valid_q;
    if (trr_tb.rst_n === 1'b1) begin
      if (address_clear) begin
        if (failures == 1) clear_one++;
        if (failures >= 2) clear_two++;
      end else begin
        if (failures >= 2 && !held) two_free++;
        if (failures >= 2 && held) two_held++;
        if (failures == 1 && held) one_held++;
      end
      if (blocks >= 2) two_blocks++;
    end
  end

  // Report the counts and fail on a case that was never reached
  final begin
    string missed;
    $display("reach: two failures, no address held: %0d", two_free);
    $display("reach: two failures, address held: %0d", two_held);
    $display("reach: address clear meeting one failure: %0d", clear_one);
    $display("reach: address clear meeting two failures: %0d", clear_two);
    $display("reach: one failure, address held: %0d", one_held);
    $display("reach: two vertex blocks on one edge: %0d", two_blocks);
    missed = "";
    if (two_free == 0) missed = {missed, " two-free"};
    if (two_held == 0) missed = {missed, " two-held"};
    if (clear_one == 0) missed = {missed, " clear-one"};
    if (clear_two == 0) missed = {missed, " clear-two"};
    if (one_held == 0) missed = {missed, " one-held"};
    if (two_blocks != 0) missed = {missed, " two-blocks"};
    if (missed != "") begin
      $display("BENCH FAIL reach:%s", missed);
      $error("overflow reach missed:%s", missed);
    end else begin
      $display("reach: every case reached");
    end
  end

endmodule
