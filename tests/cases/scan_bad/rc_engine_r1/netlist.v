// ============================================================================
// netlist.v : engine stand-in with a broken scan chain
// ============================================================================

// Engine stand-in with 8 chains of two scan flops. Chain 0 skips its first
// flop, and one plain flop is on no chain, so the scan check must fail.
module rc_engine (clk_core, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk_core;
 input rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire first_q_0;
 wire first_q_1;
 wire first_q_2;
 wire first_q_3;
 wire first_q_4;
 wire first_q_5;
 wire first_q_6;
 wire first_q_7;
 wire loose_q;

 SDFHx1_ASAP7_75t_R \first_0$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(first_q_0));
 SDFHx1_ASAP7_75t_L \second_0$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \first_1$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(first_q_1));
 SDFHx1_ASAP7_75t_L \second_1$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(first_q_1), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \first_2$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(first_q_2));
 SDFHx1_ASAP7_75t_L \second_2$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(first_q_2), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \first_3$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(first_q_3));
 SDFHx1_ASAP7_75t_L \second_3$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(first_q_3), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R \first_4$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(first_q_4));
 SDFHx1_ASAP7_75t_L \second_4$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(first_q_4), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R \first_5$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(first_q_5));
 SDFHx1_ASAP7_75t_L \second_5$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(first_q_5), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R \first_6$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(first_q_6));
 SDFHx1_ASAP7_75t_L \second_6$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(first_q_6), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R \first_7$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(first_q_7));
 SDFHx1_ASAP7_75t_L \second_7$_DFF_P_  (.CLK(clk_core), .D(rst_n), .SE(scan_en), .SI(first_q_7), .QN(scan_out[7]));
 DFFHQNx1_ASAP7_75t_R \loose$_DFF_P_  (.CLK(clk_core), .D(rst_n), .QN(loose_q));
endmodule
