// ============================================================================
// flat_timing_bank.v
// Small test bank with port registers, chain and feedthrough
// ============================================================================

module fsc_bank (clk,
    rst,
    lk0_valid,
    om_valid,
    scan_in,
    scan_out,
    miss_in,
    miss_out);
 input clk;
 input rst;
 input lk0_valid;
 output om_valid;
 input scan_in;
 output scan_out;
 input miss_in;
 output miss_out;

 wire lane_valid;
 wire lane_q;
 wire record_q;
 wire chain_q;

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
 DFFHQNx1_ASAP7_75t_R r_chain (.CLK(clk),
    .D(scan_in),
    .QN(chain_q));
 BUFx2_ASAP7_75t_R u_chain (.A(chain_q),
    .Y(scan_out));
 BUFx2_ASAP7_75t_R u_miss (.A(miss_in),
    .Y(miss_out));
endmodule
