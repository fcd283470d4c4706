module wsi_tile (core_clk,
    scan_in,
    scan_out);
  input core_clk;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire low;
  wire spare_s0_low_0;

 wsi_slice u_slice (.core_clk(core_clk),
    .scan_in({scan_in[2],
    scan_in[1]}),
    .scan_out({scan_out[2],
    scan_out[1]}));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R u_spine_flop (.CLK(core_clk),
    .D(low),
    .SE(low),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R spare_s0_cfgflop_0 (.CLK(core_clk),
    .D(spare_s0_low_0),
    .SE(spare_s0_low_0),
    .SI(spare_s0_low_0));
 TIELOx1_ASAP7_75t_R spare_s0_tie_0 (.L(spare_s0_low_0));
endmodule
