module withdrawn_shape_case (clk, addr, rdata);
  input clk;
  input [7:0] addr;
  output [127:0] rdata;
  fakeram_256x128 u_old_bank (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(128'b0), .rd_out(rdata));
endmodule
