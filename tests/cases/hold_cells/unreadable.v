module chatham_itc (mc_clk,
    req_valid,
    rsp_valid);
 input mc_clk;
 input req_valid;
 output rsp_valid;

 wire net1;

 HB1xp67_ASAP7_75t_R hold1 (.A(req_valid),
    .Y(net1);
 SDFHx1_ASAP7_75t_R \u_datapath.rsp_valid$_DFF_P_  (.CLK(mc_clk),
    .D(net1),
    .SE(1'b0),
    .SI(1'b0),
    .QN(rsp_valid));
endmodule
