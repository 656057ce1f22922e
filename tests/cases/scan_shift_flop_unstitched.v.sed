# expect: the chains hold
/^endmodule/i\
 SDFHx1_ASAP7_75t_R spare_flop (.CLK(core_clk), .D(1'b0), .QN(), .SE(scan_en), .SI(1'b0));
