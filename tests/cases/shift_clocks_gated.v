// One chain of two scan flops, the second behind a clock gate whose SE is on scan_en
module shift_clocks_gated (core_clk, scan_en, enable, d, scan_in, scan_out);
  input core_clk, scan_en, enable, d, scan_in;
  output scan_out;
  wire gated_clk, middle;
  ICGx1_ASAP7_75t_L u_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_free (.CLK(core_clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(middle));
  SDFHx1_ASAP7_75t_L u_gated (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(middle), .QN(scan_out));
endmodule
