// ============================================================================
// fsc_counters.sv
// Event counters of the register map
// ============================================================================

module fsc_counters (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,

    input  logic        req0_event,
    input  logic        req1_event,
    input  logic [1:0]  hit_event,
    input  logic        miss_event,
    input  logic        learn_event,
    input  logic        evict_event,
    input  logic        aged_event,

    output logic [31:0] req0_count,
    output logic [31:0] req1_count,
    output logic [31:0] hit_count,
    output logic [31:0] miss_count,
    output logic [31:0] learn_count,
    output logic [31:0] evict_count,
    output logic [31:0] aged_count
);

    logic       req0_seen;
    logic       req1_seen;
    logic [1:0] hit_seen;
    logic       miss_seen;
    logic       learn_seen;
    logic       evict_seen;
    logic       aged_seen;
    logic       unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Event registers
    always_ff @(posedge clk) begin
        if (unit_rst) begin
            req0_seen  <= 1'b0;
            req1_seen  <= 1'b0;
            hit_seen   <= '0;
            miss_seen  <= 1'b0;
            learn_seen <= 1'b0;
            evict_seen <= 1'b0;
            aged_seen  <= 1'b0;
        end else begin
            req0_seen  <= req0_event;
            req1_seen  <= req1_event;
            hit_seen   <= hit_event;
            miss_seen  <= miss_event;
            learn_seen <= learn_event;
            evict_seen <= evict_event;
            aged_seen  <= aged_event;
        end
    end

    // Counters
    always_ff @(posedge clk) begin
        if (unit_rst || clear) begin
            req0_count  <= '0;
            req1_count  <= '0;
            hit_count   <= '0;
            miss_count  <= '0;
            learn_count <= '0;
            evict_count <= '0;
            aged_count  <= '0;
        end else begin
            req0_count  <= req0_count + 32'(req0_seen);
            req1_count  <= req1_count + 32'(req1_seen);
            hit_count   <= hit_count + 32'(hit_seen[0]) + 32'(hit_seen[1]);
            miss_count  <= miss_count + 32'(miss_seen);
            learn_count <= learn_count + 32'(learn_seen);
            evict_count <= evict_count + 32'(evict_seen);
            aged_count  <= aged_count + 32'(aged_seen);
        end
    end

endmodule
