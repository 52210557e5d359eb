// Top netlist with a one-stage pass-through bit and 30% SLVT cells

module trr (clk, scan_en, scan_in, pt_in, pt_out);
  input clk;
  input scan_en;
  input scan_in;
  input [3:0] pt_in;
  output [3:0] pt_out;

  wire [3:0] stage1;
  wire [3:0] stage2;

  SDFHx1_ASAP7_75t_L first0 (.CLK(clk), .D(pt_in[0]), .SE(scan_en), .SI(scan_in), .QN(stage1[0]));
  SDFHx1_ASAP7_75t_L second0 (.CLK(clk), .D(stage1[0]), .SE(scan_en), .SI(scan_in), .QN(stage2[0]));
  BUFx2_ASAP7_75t_SL out0 (.A(stage2[0]), .Y(pt_out[0]));

  SDFHx1_ASAP7_75t_L first1 (.CLK(clk), .D(pt_in[1]), .SE(scan_en), .SI(scan_in), .QN(stage1[1]));
  SDFHx1_ASAP7_75t_L second1 (.CLK(clk), .D(stage1[1]), .SE(scan_en), .SI(scan_in), .QN(stage2[1]));
  BUFx2_ASAP7_75t_SL out1 (.A(stage2[1]), .Y(pt_out[1]));

  SDFHx1_ASAP7_75t_L first2 (.CLK(clk), .D(pt_in[2]), .SE(scan_en), .SI(scan_in), .QN(stage1[2]));
  INVx1_ASAP7_75t_SL out2 (.A(stage1[2]), .Y(pt_out[2]));

  SDFHx1_ASAP7_75t_L first3 (.CLK(clk), .D(pt_in[3]), .SE(scan_en), .SI(scan_in), .QN(stage1[3]));
  SDFHx1_ASAP7_75t_L second3 (.CLK(clk), .D(stage1[3]), .SE(scan_en), .SI(scan_in), .QN(pt_out[3]));

endmodule
