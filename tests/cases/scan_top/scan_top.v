// ========================================================================
// scan_top.v : two-clock scan netlist with reset synchronizers
// ========================================================================

module scan_part (clk,
    clk_en,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input clk_en;
 input scan_en;
 input scan_in;
 output scan_out;

 wire gated_clk;
 wire clk_leaf;
 wire clk_leaf_1;
 wire stage_a;
 wire stage_a_n;
 wire stage_b;
 wire net1;

 sg13g2_slgcp_1 \u_clock_gate.u_gate  (.GATE(clk_en),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_buf_2 clkbuf_0 (.A(gated_clk),
    .X(clk_leaf));
 sg13g2_buf_2 clkbuf_1 (.A(clk_leaf),
    .X(clk_leaf_1));
 sg13g2_tiehi tie_1 (.L_HI(net1));
 sg13g2_sdfrbpq_1 \stage_a$_DFF_P_  (.Q(stage_a),
    .CLK(gated_clk),
    .D(1'b0),
    .RESET_B(net1),
    .SCD(scan_in),
    .SCE(scan_en));
 sg13g2_inv_1 chain_inv (.A(stage_a),
    .Y(stage_a_n));
 sg13g2_sdfrbpq_1 \stage_b$_DFF_P_  (.Q(stage_b),
    .CLK(clk_leaf_1),
    .D(1'b0),
    .RESET_B(net1),
    .SCD(stage_a_n),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \stage_c$_DFF_P_  (.Q(scan_out),
    .CLK(clk_leaf),
    .D(stage_b),
    .RESET_B(net1),
    .SCD(stage_b),
    .SCE(scan_en));
endmodule

module scan_top (clk,
    lite_clk,
    rst_n,
    lite_rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input lite_clk;
 input rst_n;
 input lite_rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire core_sync1;
 wire core_sync2;
 wire core_hold_n;
 wire lite_sync1;
 wire lite_sync2;
 wire lite_data;
 wire lockup;
 wire scan_in_1;
 wire part_enable;
 wire net2;
 wire net3;

 scan_part u_part (.clk(clk),
    .clk_en(part_enable),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]));
 sg13g2_tiehi tie_2 (.L_HI(net2));
 sg13g2_tiehi tie_3 (.L_HI(net3));
 sg13g2_tielo tie_4 (.L_LO(part_enable));
 sg13g2_buf_1 input1 (.A(scan_in[1]),
    .X(scan_in_1));
 sg13g2_sdfrbpq_1 \u_core_reset.sync1$_DFF_P_  (.Q(core_sync1),
    .CLK(clk),
    .D(rst_n),
    .RESET_B(net2),
    .SCD(scan_in_1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core_reset.sync2$_DFF_P_  (.Q(core_sync2),
    .CLK(clk),
    .D(core_sync1),
    .RESET_B(net2),
    .SCD(core_sync1),
    .SCE(scan_en));
 sg13g2_sdfbbp_1 \core_hold$_DFF_P_  (.Q(data_out),
    .Q_N(core_hold_n),
    .CLK(clk),
    .D(data_in),
    .RESET_B(net2),
    .SET_B(net2),
    .SCD(core_sync2),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold1 (.A(core_hold_n),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \u_lite_reset.sync1$_DFF_P_  (.Q(lite_sync1),
    .CLK(lite_clk),
    .D(lite_rst_n),
    .RESET_B(net3),
    .SCD(scan_in[2]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_lite_reset.sync2$_DFF_P_  (.Q(lite_sync2),
    .CLK(lite_clk),
    .D(lite_sync1),
    .RESET_B(net3),
    .SCD(lite_sync1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \lite_data$_DFF_P_  (.Q(lite_data),
    .CLK(lite_clk),
    .D(data_in),
    .RESET_B(net3),
    .SCD(lite_sync2),
    .SCE(scan_en));
 sg13g2_dllrq_1 lockup_1 (.Q(lockup),
    .D(lite_data),
    .GATE_N(lite_clk),
    .RESET_B(net3));
 sg13g2_sdfrbpq_1 \core_last$_DFF_P_  (.Q(scan_out[2]),
    .CLK(clk),
    .D(data_in),
    .RESET_B(net2),
    .SCD(lockup),
    .SCE(scan_en));
endmodule
