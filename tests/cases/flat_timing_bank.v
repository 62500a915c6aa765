// ============================================================================
// flat_timing_bank.v
// Small bank netlist with one register each way
// ============================================================================

module fsc_bank (clk,
    rst,
    lk0_valid,
    om_valid);
 input clk;
 input rst;
 input lk0_valid;
 output om_valid;

 wire lane_valid;
 wire lane_q;
 wire record_q;

 BUFx2_ASAP7_75t_R u_in (.A(lk0_valid),
    .Y(lane_valid));
 DFFHQNx1_ASAP7_75t_R r_lane (.CLK(clk),
    .D(lane_valid),
    .QN(lane_q));
 DFFHQNx1_ASAP7_75t_R r_record (.CLK(clk),
    .D(lane_q),
    .QN(record_q));
 BUFx2_ASAP7_75t_R u_out (.A(record_q),
    .Y(om_valid));
endmodule
