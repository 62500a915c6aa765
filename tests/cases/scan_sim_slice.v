// ============================================================================
// scan_sim_slice.v
// Small slice netlist: eight small banks and two top chains
// ============================================================================

module fsc_slice (clk,
    hclk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [9:0] scan_in;
 output [9:0] scan_out;
 wire bank0_in;
 wire bank1_in;
 wire bank2_in;
 wire bank3_in;
 wire bank4_in;
 wire bank5_in;
 wire bank6_in;
 wire bank7_in;
 wire top8_q0;
 wire top8_q1;
 wire top9_q0;
 wire top9_q1;
 wire top9_q2;

 BUFx2_ASAP7_75t_R u_scan_buffer0 (.A(scan_in[0]),
    .Y(bank0_in));
 fsc_bank u_bank0 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank0_in),
    .scan_out(scan_out[0]),
    .lk0_valid(rst_n));
 BUFx2_ASAP7_75t_R u_scan_buffer1 (.A(scan_in[1]),
    .Y(bank1_in));
 fsc_bank u_bank1 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank1_in),
    .scan_out(scan_out[1]),
    .lk0_valid(rst_n));
 BUFx2_ASAP7_75t_R u_scan_buffer2 (.A(scan_in[2]),
    .Y(bank2_in));
 fsc_bank u_bank2 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank2_in),
    .scan_out(scan_out[2]),
    .lk0_valid(rst_n));
 BUFx2_ASAP7_75t_R u_scan_buffer3 (.A(scan_in[3]),
    .Y(bank3_in));
 fsc_bank u_bank3 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank3_in),
    .scan_out(scan_out[3]),
    .lk0_valid(rst_n));
 BUFx2_ASAP7_75t_R u_scan_buffer4 (.A(scan_in[4]),
    .Y(bank4_in));
 fsc_bank u_bank4 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank4_in),
    .scan_out(scan_out[4]),
    .lk0_valid(rst_n));
 BUFx2_ASAP7_75t_R u_scan_buffer5 (.A(scan_in[5]),
    .Y(bank5_in));
 fsc_bank u_bank5 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank5_in),
    .scan_out(scan_out[5]),
    .lk0_valid(rst_n));
 BUFx2_ASAP7_75t_R u_scan_buffer6 (.A(scan_in[6]),
    .Y(bank6_in));
 fsc_bank u_bank6 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank6_in),
    .scan_out(scan_out[6]),
    .lk0_valid(rst_n));
 BUFx2_ASAP7_75t_R u_scan_buffer7 (.A(scan_in[7]),
    .Y(bank7_in));
 fsc_bank u_bank7 (.clk(clk),
    .rst(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank7_in),
    .scan_out(scan_out[7]),
    .lk0_valid(rst_n));
 SDFHx1_ASAP7_75t_R u_top8_r0 (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(top8_q0));
 SDFHx1_ASAP7_75t_R u_top8_r1 (.CLK(hclk),
    .D(top8_q0),
    .SE(scan_en),
    .SI(top8_q0),
    .QN(top8_q1));
 BUFx2_ASAP7_75t_R u_scan_out8 (.A(top8_q1),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R u_top9_r0 (.CLK(hclk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(top9_q0));
 SDFHx1_ASAP7_75t_R u_top9_r1 (.CLK(clk),
    .D(top9_q0),
    .SE(scan_en),
    .SI(top9_q0),
    .QN(top9_q1));
 SDFHx1_ASAP7_75t_R u_top9_r2 (.CLK(clk),
    .D(top9_q1),
    .SE(scan_en),
    .SI(top9_q1),
    .QN(top9_q2));
 INVx1_ASAP7_75t_R u_scan_out9 (.A(top9_q2),
    .Y(scan_out[9]));
endmodule
