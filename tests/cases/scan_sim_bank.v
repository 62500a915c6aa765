// ============================================================================
// scan_sim_bank.v
// Small bank netlist with one stitched chain
// ============================================================================

module fsc_bank (clk,
    rst,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    lk0_valid);
 input clk;
 input rst;
 input scan_en;
 input test_mode;
 input scan_in;
 output scan_out;
 input lk0_valid;

 wire gated_clk;
 wire chain_in;
 wire q0;
 wire q0_inverted;
 wire q1;
 wire q2;
 wire q3;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(lk0_valid),
    .SE(test_mode),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R u_in (.A(scan_in),
    .Y(chain_in));
 SDFHx1_ASAP7_75t_R r0 (.CLK(clk),
    .D(rst),
    .SE(scan_en),
    .SI(chain_in),
    .QN(q0));
 INVx1_ASAP7_75t_R u_inverter (.A(q0),
    .Y(q0_inverted));
 SDFHx1_ASAP7_75t_L r1 (.CLK(gated_clk),
    .D(q0),
    .SE(scan_en),
    .SI(q0_inverted),
    .QN(q1));
 SDFHx2_ASAP7_75t_SL r2 (.CLK(gated_clk),
    .D(lk0_valid),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 SDFHx1_ASAP7_75t_R r3 (.CLK(clk),
    .D(q1),
    .SE(scan_en),
    .SI(q2),
    .QN(q3));
 BUFx2_ASAP7_75t_R u_out (.A(q3),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
