// ============================================================================
// flat_timing_slice.v
// Small test slice with top registers, pins and eight banks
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
 wire req0_hold;
 wire scan_hold;
 wire scan_link1;
 wire scan_link2;
 wire scan_link3;
 wire scan_link4;
 wire scan_link5;
 wire scan_link6;
 wire scan_link7;
 wire station_q;
 wire miss_link1;
 wire miss_link2;
 wire miss_link3;
 wire miss_link4;
 wire miss_link5;
 wire miss_link6;
 wire miss_link7;
 wire miss_port;
 wire miss_q;

 HB4xp67_ASAP7_75t_R u_req_hold (.A(req0_valid),
    .Y(req0_hold));
 DFFHQNx1_ASAP7_75t_R r_lane (.CLK(clk),
    .D(req0_hold),
    .QN(lane_q));
 BUFx2_ASAP7_75t_R u_lane0 (.A(lane_q),
    .Y(bank0_lane));
 fsc_bank u_bank0 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank0_lane),
    .om_valid(bank0_record),
    .scan_in(scan_hold),
    .scan_out(scan_link1),
    .miss_in(station_q),
    .miss_out(miss_link1));
 DFFHQNx1_ASAP7_75t_R r_record0 (.CLK(clk),
    .D(bank0_record),
    .QN(top0_q));
 BUFx2_ASAP7_75t_R u_lane1 (.A(lane_q),
    .Y(bank1_lane));
 fsc_bank u_bank1 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank1_lane),
    .om_valid(bank1_record),
    .scan_in(scan_link1),
    .scan_out(scan_link2),
    .miss_in(miss_link1),
    .miss_out(miss_link2));
 DFFHQNx1_ASAP7_75t_R r_record1 (.CLK(clk),
    .D(bank1_record),
    .QN(top1_q));
 BUFx2_ASAP7_75t_R u_lane2 (.A(lane_q),
    .Y(bank2_lane));
 fsc_bank u_bank2 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank2_lane),
    .om_valid(bank2_record),
    .scan_in(scan_link2),
    .scan_out(scan_link3),
    .miss_in(miss_link2),
    .miss_out(miss_link3));
 DFFHQNx1_ASAP7_75t_R r_record2 (.CLK(clk),
    .D(bank2_record),
    .QN(top2_q));
 BUFx2_ASAP7_75t_R u_lane3 (.A(lane_q),
    .Y(bank3_lane));
 fsc_bank u_bank3 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank3_lane),
    .om_valid(bank3_record),
    .scan_in(scan_link3),
    .scan_out(scan_link4),
    .miss_in(miss_link3),
    .miss_out(miss_link4));
 DFFHQNx1_ASAP7_75t_R r_record3 (.CLK(clk),
    .D(bank3_record),
    .QN(top3_q));
 BUFx2_ASAP7_75t_R u_lane4 (.A(lane_q),
    .Y(bank4_lane));
 fsc_bank u_bank4 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank4_lane),
    .om_valid(bank4_record),
    .scan_in(scan_link4),
    .scan_out(scan_link5),
    .miss_in(miss_link4),
    .miss_out(miss_link5));
 DFFHQNx1_ASAP7_75t_R r_record4 (.CLK(clk),
    .D(bank4_record),
    .QN(top4_q));
 BUFx2_ASAP7_75t_R u_lane5 (.A(lane_q),
    .Y(bank5_lane));
 fsc_bank u_bank5 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank5_lane),
    .om_valid(bank5_record),
    .scan_in(scan_link5),
    .scan_out(scan_link6),
    .miss_in(miss_link5),
    .miss_out(miss_link6));
 DFFHQNx1_ASAP7_75t_R r_record5 (.CLK(clk),
    .D(bank5_record),
    .QN(top5_q));
 BUFx2_ASAP7_75t_R u_lane6 (.A(lane_q),
    .Y(bank6_lane));
 fsc_bank u_bank6 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank6_lane),
    .om_valid(bank6_record),
    .scan_in(scan_link6),
    .scan_out(scan_link7),
    .miss_in(miss_link6),
    .miss_out(miss_link7));
 DFFHQNx1_ASAP7_75t_R r_record6 (.CLK(clk),
    .D(bank6_record),
    .QN(top6_q));
 BUFx2_ASAP7_75t_R u_lane7 (.A(lane_q),
    .Y(bank7_lane));
 fsc_bank u_bank7 (.clk(clk),
    .rst(rst_n),
    .lk0_valid(bank7_lane),
    .om_valid(bank7_record),
    .scan_in(scan_link7),
    .scan_out(scan_out[0]),
    .miss_in(miss_link7),
    .miss_out(miss_port));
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
 HB4xp67_ASAP7_75t_R u_scan_hold (.A(scan_in[0]),
    .Y(scan_hold));
 DFFHQNx1_ASAP7_75t_R r_station (.CLK(clk),
    .D(top0_q),
    .QN(station_q));
 DFFHQNx1_ASAP7_75t_R r_miss (.CLK(clk),
    .D(miss_port),
    .QN(miss_q));
 BUFx2_ASAP7_75t_R u_miss_data (.A(miss_q),
    .Y(miss_data[0]));
 BUFx2_ASAP7_75t_R u_credit (.A(req1_valid),
    .Y(req1_credit));
endmodule
