module tiny (clk, scan_en, test_mode, rst_n, clear, a, b, y, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input rst_n;
 input clear;
 input a;
 input b;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n_and;
 wire n_xor;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire si3;
 wire \u_core/si1 ;
 wire clear_n;
 wire r0_qn;

 AND2x2_ASAP7_75t_R g_and (.A(a), .B(b), .Y(n_and));
 XOR2xp5_ASAP7_75t_R g_xor (.A(q0), .B(a), .Y(n_xor));
 SDFHx1_ASAP7_75t_R \u_core/f0_reg  (.CLK(clk), .D(n_and), .QN(q0), .SE(scan_en), .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R g_buf (.A(q0), .Y(\u_core/si1 ));
 SDFHx1_ASAP7_75t_R \u_core/f1_reg  (.CLK(clk), .D(n_xor), .QN(q1), .SE(scan_en), .SI(\u_core/si1 ));
 NAND2xp5_ASAP7_75t_R g_nand (.A(q1), .B(b), .Y(y));
 SDFHx1_ASAP7_75t_R \u_core/f2_reg  (.CLK(clk), .D(y), .QN(q2), .SE(scan_en), .SI(q1));
 INVx1_ASAP7_75t_R g_inv (.A(q2), .Y(si3));
 SDFHx1_ASAP7_75t_R \u_core/f3_reg  (.CLK(clk), .D(n_xor), .QN(q3), .SE(scan_en), .SI(si3));
 INVx1_ASAP7_75t_R g_clear (.A(clear), .Y(clear_n));
 DFFASRHQNx1_ASAP7_75t_R \u_core/r0_reg  (.CLK(clk), .D(q3), .QN(r0_qn), .RESETN(rst_n), .SETN(clear_n));
 assign scan_out[0] = q3;
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
