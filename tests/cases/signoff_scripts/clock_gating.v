// ============================================================================
// clock_gating.v : small clock trees, one whole and one undriven
// ============================================================================

module clock_gated (clk,
    enable,
    scan_en,
    data,
    result);
 input clk;
 input enable;
 input scan_en;
 input data;
 output [2:0] result;

 wire gated;
 wire gated_leaf;
 wire clock_n;
 wire clock_leaf;

 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated));
 BUFx4_ASAP7_75t_R clkbuf_0_gated (.A(gated),
    .Y(gated_leaf));
 SDFHx1_ASAP7_75t_R \held[0]$_DFFE_PP_  (.CLK(gated_leaf),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN(result[0]));
 SDFHx1_ASAP7_75t_R \held[1]$_DFFE_PP_  (.CLK(gated_leaf),
    .D(data),
    .SE(scan_en),
    .SI(result[0]),
    .QN(result[1]));
 INVx2_ASAP7_75t_R clkinv_0 (.A(clk),
    .Y(clock_n));
 INVx2_ASAP7_75t_R clkinv_1 (.A(clock_n),
    .Y(clock_leaf));
 SDFHx1_ASAP7_75t_R \stage$_DFF_P_  (.CLK(clock_leaf),
    .D(data),
    .SE(scan_en),
    .SI(result[1]),
    .QN(result[2]));
endmodule

module clock_undriven (clk,
    enable,
    scan_en,
    data,
    result);
 input clk;
 input enable;
 input scan_en;
 input data;
 output [2:0] result;

 wire gated;
 wire gated_leaf;
 wire clock_stub;

 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated));
 BUFx4_ASAP7_75t_R clkbuf_0_gated (.A(gated),
    .Y(gated_leaf));
 SDFHx1_ASAP7_75t_R \held[0]$_DFFE_PP_  (.CLK(gated_leaf),
    .D(data),
    .SE(scan_en),
    .SI(data),
    .QN(result[0]));
 SDFHx1_ASAP7_75t_R \held[1]$_DFFE_PP_  (.CLK(gated_leaf),
    .D(data),
    .SE(scan_en),
    .SI(result[0]),
    .QN(result[1]));
 SDFHx1_ASAP7_75t_R \stage$_DFF_P_  (.CLK(clock_stub),
    .D(data),
    .SE(scan_en),
    .SI(result[1]),
    .QN(result[2]));
endmodule
