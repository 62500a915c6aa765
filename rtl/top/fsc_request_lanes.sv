// ============================================================================
// fsc_request_lanes.sv
// Distribution register driving both request lanes
// ============================================================================

module fsc_request_lanes (
    input  logic         clk,
    input  logic         rst,

    input  logic         go0,
    input  logic [2:0]   head0_bank,
    input  logic [7:0]   head0_set,
    input  logic [119:0] head0_key,
    input  logic [49:0]  head0_payload,
    input  logic         go1,
    input  logic [2:0]   head1_bank,
    input  logic [7:0]   head1_set,
    input  logic [119:0] head1_key,
    input  logic [49:0]  head1_payload,

    output logic         lane0_valid,
    output logic [2:0]   lane0_bank,
    output logic [7:0]   lane0_set,
    output logic [119:0] lane0_key,
    output logic         lane1_valid,
    output logic [2:0]   lane1_bank,
    output logic [7:0]   lane1_set,
    output logic [119:0] lane1_key,
    output logic [99:0]  payload
);

    logic unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Lane valids
    always_ff @(posedge clk) begin
        if (unit_rst) begin
            lane0_valid <= 1'b0;
            lane1_valid <= 1'b0;
        end else begin
            lane0_valid <= go0;
            lane1_valid <= go1;
        end
    end

    // Lane data
    // Loaded every cycle to keep the late grant off the data enables.
    always_ff @(posedge clk) begin
        lane0_bank <= head0_bank;
        lane0_set  <= head0_set;
        lane0_key  <= head0_key;
        lane1_bank <= head1_bank;
        lane1_set  <= head1_set;
        lane1_key  <= head1_key;
        payload    <= {head1_payload, head0_payload};
    end

endmodule
