// ============================================================================
// top_extra_stage.v : small top with a retiming register before one capture
// ============================================================================

module zrop (clk);
 input clk;

 wire low;
 wire request_n0;
 wire request0;
 wire [1:0] depth0;
 wire [1:0] side0;
 wire request_n1;
 wire request1;
 wire [1:0] depth1;
 wire [1:0] side1;
 wire request_n2;
 wire request2;
 wire [1:0] depth2;
 wire [1:0] side2;
 wire request_n3;
 wire request3;
 wire [1:0] depth3;
 wire [1:0] side3;
 wire retimed_n;
 wire retimed;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 DFFHQNx1_ASAP7_75t_R \u_engine.req_ctrl[14]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(request_n0));
 INVx1_ASAP7_75t_R request_inverter0 (.A(request_n0),
    .Y(request0));
 zrop_bank u_bank0 (.clk(clk),
    .req_ctrl({low, request0, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .rsp_depth(depth0),
    .rsp_side(side0));
 DFFHQNx1_ASAP7_75t_R \u_engine.u_back.capture_depth[0]$_DFF_P_  (.CLK(clk),
    .D(depth0[0]));
 DFFHQNx1_ASAP7_75t_R \u_engine.req_ctrl[30]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(request_n1));
 INVx1_ASAP7_75t_R request_inverter1 (.A(request_n1),
    .Y(request1));
 zrop_bank u_bank1 (.clk(clk),
    .req_ctrl({low, request1, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .rsp_depth(depth1),
    .rsp_side(side1));
 DFFHQNx1_ASAP7_75t_R \u_engine.u_back.capture_depth[128]$_DFF_P_  (.CLK(clk),
    .D(depth1[0]));
 DFFHQNx1_ASAP7_75t_R \u_engine.req_ctrl[46]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(request_n2));
 INVx1_ASAP7_75t_R request_inverter2 (.A(request_n2),
    .Y(request2));
 zrop_bank u_bank2 (.clk(clk),
    .req_ctrl({low, request2, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .rsp_depth(depth2),
    .rsp_side(side2));
 DFFHQNx1_ASAP7_75t_R \u_engine.u_back.capture_depth[256]$_DFF_P_  (.CLK(clk),
    .D(depth2[0]));
 DFFHQNx1_ASAP7_75t_R \u_engine.req_ctrl[62]$_DFF_P_  (.CLK(clk),
    .D(low),
    .QN(request_n3));
 INVx1_ASAP7_75t_R request_inverter3 (.A(request_n3),
    .Y(request3));
 zrop_bank u_bank3 (.clk(clk),
    .req_ctrl({low, request3, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .rsp_depth(depth3),
    .rsp_side(side3));
 DFFHQNx1_ASAP7_75t_R \u_retime.depth[0]$_DFF_P_  (.CLK(clk),
    .D(depth3[0]),
    .QN(retimed_n));
 INVx1_ASAP7_75t_R retime_inverter (.A(retimed_n),
    .Y(retimed));
 DFFHQNx1_ASAP7_75t_R \u_engine.u_back.capture_depth[384]$_DFF_P_  (.CLK(clk),
    .D(retimed));
endmodule
