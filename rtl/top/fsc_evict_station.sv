// ============================================================================
// fsc_evict_station.sv
// Evict chain merge station, one entry
// ============================================================================

module fsc_evict_station #(
    parameter int WEIGHT = 1
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic         upstream_valid,
    input  logic [187:0] upstream_data,
    output logic         upstream_ready,

    input  logic         own_valid,
    input  logic [187:0] own_data,
    output logic         own_ready,

    output logic         out_valid,
    output logic [187:0] out_data,
    input  logic         out_ready
);

    localparam logic [1:0] UPSTREAM_TURNS = 2'(WEIGHT);

    logic       empty;
    logic       pick_upstream;
    logic       take;
    logic       data_clk;
    logic [1:0] turn;
    logic       unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Weighted round robin
    // The upstream chain carries WEIGHT banks, so it gets WEIGHT turns for
    // each turn of the own bank while both wait.
    assign empty          = ~out_valid;
    assign pick_upstream  = upstream_valid & (~own_valid | turn != UPSTREAM_TURNS);
    assign upstream_ready = empty & pick_upstream;
    assign own_ready      = empty & own_valid & ~pick_upstream;
    assign take           = empty & (upstream_valid | own_valid);

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            turn <= '0;
        end else if (take && upstream_valid && own_valid) begin
            turn <= pick_upstream ? turn + 1'b1 : '0;
        end
    end

    // Entry
    always_ff @(posedge clk) begin
        if (unit_rst) begin
            out_valid <= 1'b0;
        end else if (take) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    fsc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (take),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        out_data <= pick_upstream ? upstream_data : own_data;
    end

endmodule
