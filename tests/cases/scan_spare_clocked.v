// Slice netlist with a spare scan flop off the chains whose clock is not tied off

module trr_slice (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire low;
  TIELOx1_ASAP7_75t_L tie_low (.L(low));

  wire chain0_first;
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_first), .QN(scan_out[0]));

  wire chain1_first;
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_first), .QN(scan_out[1]));

  wire chain2_first;
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain2_first), .QN(scan_out[2]));

  wire chain3_first;
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_first));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain3_first), .QN(scan_out[3]));

  wire chain4_first;
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_first));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain4_first), .QN(scan_out[4]));

  wire chain5_first;
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_first));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain5_first), .QN(scan_out[5]));

  wire chain6_first;
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_first));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain6_first), .QN(scan_out[6]));

  wire chain7_first;
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_first));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain7_first), .QN(scan_out[7]));

  SDFHx1_ASAP7_75t_L spare_000_flop0 (.CLK(clk), .D(low), .SE(low), .SI(low));

endmodule
