// ============================================================================
// bank_slvt.v : small bank netlist with SLVT inverters
// ============================================================================

module zrop_bank (clk,
    req_ctrl,
    rsp_depth,
    rsp_side);
 input clk;
 input [15:0] req_ctrl;
 output [1:0] rsp_depth;
 output [1:0] rsp_side;

 wire low;
 wire read_n;
 wire read;
 wire access_n;
 wire access;
 wire word_n;
 wire [31:0] read_data;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 DFFHQNx1_ASAP7_75t_R \in_ctrl[14]$_DFF_P_  (.CLK(clk),
    .D(req_ctrl[14]),
    .QN(read_n));
 INVx1_ASAP7_75t_SL read_inverter (.A(read_n),
    .Y(read));
 DFFHQNx1_ASAP7_75t_R \g_pair[0].u_pair.address_q[0]$_DFF_P_  (.CLK(clk),
    .D(read),
    .QN(access_n));
 INVx1_ASAP7_75t_SL access_inverter (.A(access_n),
    .Y(access));
 fakeram7_256x32 \g_pair[0].u_pair.u_stencil.u_ram  (.clk(clk),
    .ce_in(access),
    .we_in(low),
    .addr_in({low, low, low, low, low, low, low, low}),
    .wd_in({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .rd_out(read_data));
 DFFHQNx1_ASAP7_75t_R \rsp_depth[0]$_DFFE_PP_  (.CLK(clk),
    .D(read_data[0]),
    .QN(word_n));
 INVx1_ASAP7_75t_SL word_inverter (.A(word_n),
    .Y(rsp_depth[0]));
 assign rsp_depth[1] = low;
 assign rsp_side[0] = low;
 assign rsp_side[1] = low;
endmodule
