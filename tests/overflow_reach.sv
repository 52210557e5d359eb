// Overflow reach monitor

`timescale 1ns/1ps

module overflow_reach;

  int two_free = 0;
  int two_held = 0;
  int clear_one [3:4] = '{0, 0};
  int clear_two [3:4] = '{0, 0};
  int one_held = 0;
  int two_blocks = 0;
  int least = 4;
  realtime request_at = 0.0;

  initial begin
    void'($value$plusargs("reach_min=%d", least));
  end

  // Date the request edge of each status access
  always @(posedge trr_tb.dut.u_cdc.stat_req_q) begin
    request_at = $realtime;
  end

  // Count each clk edge's failures at the capture and any address clear on it
  always @(posedge trr_tb.dut.clk) begin
    int failures;
    int blocks;
    int latency;
    bit clear;
    bit address_clear;
    bit held;
    failures = $countones(trr_tb.dut.u_axi_read.err_valid_q);
    blocks = $countones(trr_tb.dut.u_axi_read.err_valid_q[3:0]);
    clear = trr_tb.dut.u_cdc.u_stat_req_sync.q && !trr_tb.dut.u_cdc.stat_ack_q && trr_tb.dut.u_cdc.stat_index_q[2];
    address_clear = clear && trr_tb.dut.u_cdc.stat_index_q[1];
    held = trr_tb.dut.u_axi_read.error_addr_valid_q;

    // Count the clk edges from the request edge to this one, a clk edge at the request's instant included
    latency = int'($floor(($realtime - request_at) / trr_tb.clk_period + 0.001)) + 1;
    latency = latency < 3 ? 3 : latency > 4 ? 4 : latency;
    if (trr_tb.rst_n === 1'b1) begin
      if (address_clear) begin
        if (failures == 1) clear_one[latency]++;
        if (failures >= 2) clear_two[latency]++;
      end else begin
        if (failures >= 2 && !held) two_free++;
        if (failures >= 2 && held) two_held++;
        if (failures == 1 && held) one_held++;
      end
      if (blocks >= 2) two_blocks++;
    end
  end

  // Report the counts and fail on a case reached too rarely
  final begin
    string missed;
    $display("reach: two failures, no address held: %0d", two_free);
    $display("reach: two failures, address held: %0d", two_held);
    for (int latency = 3; latency <= 4; latency++) begin
      $display("reach: address clear meeting one failure, %0d clk edges after the request: %0d", latency,
               clear_one[latency]);
      $display("reach: address clear meeting two failures, %0d clk edges after the request: %0d", latency,
               clear_two[latency]);
    end
    $display("reach: one failure, address held: %0d", one_held);
    $display("reach: two vertex blocks on one edge: %0d", two_blocks);
    missed = "";
    if (two_free == 0) missed = {missed, " two-free"};
    if (two_held == 0) missed = {missed, " two-held"};
    for (int latency = 3; latency <= 4; latency++) begin
      if (clear_one[latency] < least) missed = {missed, $sformatf(" clear-one-%0d", latency)};
      if (clear_two[latency] < least) missed = {missed, $sformatf(" clear-two-%0d", latency)};
    end
    if (one_held == 0) missed = {missed, " one-held"};
    if (two_blocks != 0) missed = {missed, " two-blocks"};
    if (missed != "") begin
      $display("BENCH FAIL reach:%s", missed);
      $error("overflow reach missed:%s", missed);
    end else begin
      $display("reach: every case reached, each clear case at least %0d times at both latencies", least);
    end
  end

endmodule
