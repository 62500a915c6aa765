// ============================================================================
// fsc_evict_port.sv
// Final evict merge and evict-done pulses
// ============================================================================

module fsc_evict_port (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    input  logic         row0_valid,
    input  logic [187:0] row0_data,
    output logic         row0_ready,
    input  logic         row1_valid,
    input  logic [187:0] row1_data,
    output logic         row1_ready,

    output logic         evict_valid,
    output logic [255:0] evict_data,
    input  logic         evict_ready,

    output logic [3:0]   row0_done,
    output logic [3:0]   row1_done,

    output logic         evict_event,
    output logic         aged_event
);

    logic         grant_row0;
    logic         grant_row1;
    logic         take;
    logic         empty_next;
    logic         pick_row1;
    logic         turn;
    logic         data_clk;
    logic         transfer;
    logic [187:0] record;
    logic [2:0]   record_bank;
    logic         record_aged;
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
    assign empty_next = ~take & ~(evict_valid & ~evict_ready);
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
            evict_valid <= 1'b0;
        end else if (take) begin
            evict_valid <= 1'b1;
        end else if (evict_ready) begin
            evict_valid <= 1'b0;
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

    assign evict_data  = {68'd0, record};
    assign record_bank = record[186:184];
    assign record_aged = record[187];
    assign transfer    = evict_valid & evict_ready;

    // Evict done
    // Bit i of a row's bus belongs to column 3 - i, since the bus enters the
    // row at column 3 and each bank takes its own bit off the bottom.
    always_ff @(posedge clk) begin
        if (unit_rst) begin
            row0_done   <= '0;
            row1_done   <= '0;
            evict_event <= 1'b0;
            aged_event  <= 1'b0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                row0_done[i] <= transfer && record_bank == 3'(3 - i);
                row1_done[i] <= transfer && record_bank == 3'(7 - i);
            end
            evict_event <= transfer & ~record_aged;
            aged_event  <= transfer & record_aged;
        end
    end

endmodule
