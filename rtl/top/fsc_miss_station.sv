// ============================================================================
// fsc_miss_station.sv
// Miss chain merge station, one entry
// ============================================================================

module fsc_miss_station #(
    parameter int WEIGHT = 1
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic         upstream_valid,
    input  logic [125:0] upstream_data,
    output logic         upstream_ready,

    input  logic         own_valid,
    input  logic [125:0] own_data,
    output logic         own_ready,

    output logic         out_valid,
    output logic [125:0] out_data,
    input  logic         out_ready
);

    localparam logic [1:0] UPSTREAM_TURNS = 2'(WEIGHT);

    logic       unit_rst;
    logic       grant_upstream;
    logic       grant_own;
    logic       take;
    logic       empty_next;
    logic       pick_upstream;
    logic       data_clk;
    logic [1:0] turn;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Grants
    // Both readies are registers, so neither waits for a valid that has
    // crossed a bank. A source is granted for the next cycle only when the
    // entry will be empty then. The upstream chain carries WEIGHT banks, so
    // it gets WEIGHT turns for each turn of the own bank while both wait. A
    // source that is served alone takes the turn, and an idle station grants
    // the source whose turn it is, so a backlog on one source alone passes
    // every second cycle.
    assign upstream_ready = grant_upstream;
    assign own_ready      = grant_own;
    assign take           = (grant_upstream & upstream_valid) | (grant_own & own_valid);
    assign empty_next     = ~take & ~(out_valid & ~out_ready);
    assign pick_upstream  = (WEIGHT != 0)
                          & (upstream_valid | ~own_valid)
                          & ((upstream_valid & ~own_valid) | turn != UPSTREAM_TURNS);

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            grant_upstream <= 1'b0;
            grant_own      <= 1'b0;
            turn           <= '0;
        end else begin
            grant_upstream <= empty_next & pick_upstream;
            grant_own      <= empty_next & ~pick_upstream;
            if (empty_next && upstream_valid && own_valid) begin
                turn <= pick_upstream ? turn + 1'b1 : '0;
            end else if (empty_next && own_valid && WEIGHT != 0) begin
                turn <= UPSTREAM_TURNS;
            end else if (empty_next && upstream_valid && turn == UPSTREAM_TURNS) begin
                turn <= '0;
            end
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
        out_data <= grant_upstream ? upstream_data : own_data;
    end

endmodule
