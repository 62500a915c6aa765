// ============================================================================
// fsc_miss_port.sv
// Final miss merge of both rows
// ============================================================================

module fsc_miss_port (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic         row0_valid,
    input  logic [125:0] row0_data,
    output logic         row0_ready,
    input  logic         row1_valid,
    input  logic [125:0] row1_data,
    output logic         row1_ready,

    output logic         miss_valid,
    output logic [135:0] miss_data,
    input  logic         miss_ready,

    output logic         miss_event
);

    logic         grant_row0;
    logic         grant_row1;
    logic         take;
    logic         empty_next;
    logic         pick_row1;
    logic         turn;
    logic         data_clk;
    logic [125:0] record;
    logic         unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Row grants
    // The row readies are registers, so neither waits for a valid that has
    // crossed a bank. A row is granted for the next cycle only when the
    // output register will be empty then. The rows alternate while both
    // wait. A row that is served alone takes the turn, and an idle port
    // grants the row whose turn it is, so a backlog in one row alone passes
    // every second cycle.
    assign row0_ready = grant_row0;
    assign row1_ready = grant_row1;
    assign take       = (grant_row0 & row0_valid) | (grant_row1 & row1_valid);
    assign empty_next = ~take & ~(miss_valid & ~miss_ready);
    assign pick_row1  = (row1_valid | ~row0_valid) & ((row1_valid & ~row0_valid) | turn);

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            grant_row0 <= 1'b0;
            grant_row1 <= 1'b0;
            turn       <= 1'b0;
        end else begin
            grant_row0 <= empty_next & ~pick_row1;
            grant_row1 <= empty_next & pick_row1;
            if (empty_next && row0_valid && row1_valid) begin
                turn <= ~turn;
            end else if (empty_next && (row0_valid || row1_valid)) begin
                turn <= row1_valid;
            end
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (unit_rst) begin
            miss_valid <= 1'b0;
            miss_event <= 1'b0;
        end else begin
            miss_event <= miss_valid & miss_ready;
            if (take) begin
                miss_valid <= 1'b1;
            end else if (miss_ready) begin
                miss_valid <= 1'b0;
            end
        end
    end

    fsc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (take),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        record <= grant_row1 ? row1_data : row0_data;
    end

    assign miss_data = {10'd0, record};

endmodule
