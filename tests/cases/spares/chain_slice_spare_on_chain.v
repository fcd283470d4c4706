module wsi_slice (core_clk,
    scan_in,
    scan_out);
  input core_clk;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire n0;
  wire n1;
  wire n2;
  wire low;
  wire spare_c00_low_0;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk),
    .D(low),
    .SE(low),
    .SI(scan_in[0]),
    .QN(n0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk),
    .D(low),
    .SE(low),
    .SI(n0),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R f2 (.CLK(core_clk),
    .D(low),
    .SE(low),
    .SI(scan_in[1]),
    .QN(n1));
 SDFHx1_ASAP7_75t_R f3 (.CLK(core_clk),
    .D(low),
    .SE(low),
    .SI(n2),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R spare_c00_flop_0 (.CLK(core_clk),
    .D(spare_c00_low_0),
    .SE(spare_c00_low_0),
    .SI(n1),
    .QN(n2));
 TIELOx1_ASAP7_75t_R spare_c00_tie_0 (.L(spare_c00_low_0));
endmodule
