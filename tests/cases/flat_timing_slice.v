// ============================================================================
// flat_timing_slice.v
// Small slice netlist: top registers around eight banks
// ============================================================================

module fsc_slice (clk,
    rst_n,
    hclk,
    hresetn,
    time_gray,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    req0_valid,
    req0_key,
    req0_handle,
    req0_op,
    req0_wstate,
    req0_credit,
    req1_valid,
    req1_key,
    req1_handle,
    req1_op,
    req1_wstate,
    req1_credit,
    rsp0_valid,
    rsp0_data,
    rsp1_valid,
    rsp1_data,
    hdr_in_valid,
    hdr_in_data,
    hdr_out_valid,
    hdr_out_data,
    miss_valid,
    miss_ready,
    miss_data,
    fill_valid,
    fill_ready,
    fill_data,
    evict_valid,
    evict_ready,
    evict_data,
    hsel,
    haddr,
    htrans,
    hwrite,
    hsize,
    hburst,
    hprot,
    hwdata,
    hready,
    hreadyout,
    hresp,
    hrdata);
 input clk;
 input rst_n;
 input hclk;
 input hresetn;
 input [15:0] time_gray;
 input scan_en;
 input test_mode;
 input [9:0] scan_in;
 output [9:0] scan_out;
 input req0_valid;
 input [119:0] req0_key;
 input [23:0] req0_handle;
 input [1:0] req0_op;
 input [23:0] req0_wstate;
 output req0_credit;
 input req1_valid;
 input [119:0] req1_key;
 input [23:0] req1_handle;
 input [1:0] req1_op;
 input [23:0] req1_wstate;
 output req1_credit;
 output rsp0_valid;
 output [95:0] rsp0_data;
 output rsp1_valid;
 output [95:0] rsp1_data;
 input hdr_in_valid;
 input [511:0] hdr_in_data;
 output hdr_out_valid;
 output [511:0] hdr_out_data;
 output miss_valid;
 input miss_ready;
 output [135:0] miss_data;
 input fill_valid;
 output fill_ready;
 input [255:0] fill_data;
 output evict_valid;
 input evict_ready;
 output [255:0] evict_data;
 input hsel;
 input [11:0] haddr;
 input [1:0] htrans;
 input hwrite;
 input [2:0] hsize;
 input [2:0] hburst;
 input [3:0] hprot;
 input [31:0] hwdata;
 input hready;
 output hreadyout;
 output hresp;
 output [31:0] hrdata;

 wire lane_q;
 wire lane_d;
 wire bank0_lane;
 wire bank0_record;
 wire top0_q;
 wire bank1_lane;
 wire bank1_record;
 wire top1_q;
 wire bank2_lane;
 wire bank2_record;
 wire top2_q;
 wire bank3_lane;
 wire bank3_record;
 wire top3_q;
 wire bank4_lane;
 wire bank4_record;
 wire top4_q;
 wire bank5_lane;
 wire bank5_record;
 wire top5_q;
 wire bank6_lane;
 wire bank6_record;
 wire top6_q;
 wire bank7_lane;
 wire bank7_record;
 wire top7_q;

 DFFHQNx1_ASAP7_75t_R r_lane (.CLK(clk),
    .D(req0_valid),
    .QN(lane_q));
 BUFx2_ASAP7_75t_R u_lane0 (.A(lane_q),
    .Y(bank0_lane));
 fsc_bank u_bank0 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank0_lane),
    .om_valid(bank0_record));
 DFFHQNx1_ASAP7_75t_R r_record0 (.CLK(clk),
    .D(bank0_record),
    .QN(top0_q));
 BUFx2_ASAP7_75t_R u_lane1 (.A(lane_q),
    .Y(bank1_lane));
 fsc_bank u_bank1 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank1_lane),
    .om_valid(bank1_record));
 DFFHQNx1_ASAP7_75t_R r_record1 (.CLK(clk),
    .D(bank1_record),
    .QN(top1_q));
 BUFx2_ASAP7_75t_R u_lane2 (.A(lane_q),
    .Y(bank2_lane));
 fsc_bank u_bank2 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank2_lane),
    .om_valid(bank2_record));
 DFFHQNx1_ASAP7_75t_R r_record2 (.CLK(clk),
    .D(bank2_record),
    .QN(top2_q));
 BUFx2_ASAP7_75t_R u_lane3 (.A(lane_q),
    .Y(bank3_lane));
 fsc_bank u_bank3 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank3_lane),
    .om_valid(bank3_record));
 DFFHQNx1_ASAP7_75t_R r_record3 (.CLK(clk),
    .D(bank3_record),
    .QN(top3_q));
 BUFx2_ASAP7_75t_R u_lane4 (.A(lane_q),
    .Y(bank4_lane));
 fsc_bank u_bank4 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank4_lane),
    .om_valid(bank4_record));
 DFFHQNx1_ASAP7_75t_R r_record4 (.CLK(clk),
    .D(bank4_record),
    .QN(top4_q));
 BUFx2_ASAP7_75t_R u_lane5 (.A(lane_q),
    .Y(bank5_lane));
 fsc_bank u_bank5 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank5_lane),
    .om_valid(bank5_record));
 DFFHQNx1_ASAP7_75t_R r_record5 (.CLK(clk),
    .D(bank5_record),
    .QN(top5_q));
 BUFx2_ASAP7_75t_R u_lane6 (.A(lane_q),
    .Y(bank6_lane));
 fsc_bank u_bank6 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank6_lane),
    .om_valid(bank6_record));
 DFFHQNx1_ASAP7_75t_R r_record6 (.CLK(clk),
    .D(bank6_record),
    .QN(top6_q));
 BUFx2_ASAP7_75t_R u_lane7 (.A(lane_q),
    .Y(bank7_lane));
 fsc_bank u_bank7 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank7_lane),
    .om_valid(bank7_record));
 DFFHQNx1_ASAP7_75t_R r_record7 (.CLK(clk),
    .D(bank7_record),
    .QN(top7_q));
 AND4x1_ASAP7_75t_R u_miss0 (.A(top0_q),
    .B(top1_q),
    .C(top2_q),
    .D(top3_q),
    .Y(miss_valid));
 AND4x1_ASAP7_75t_R u_miss1 (.A(top4_q),
    .B(top5_q),
    .C(top6_q),
    .D(top7_q),
    .Y(evict_valid));
endmodule
