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

    logic         empty;
    logic         pick_row1;
    logic         take;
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

    // Alternate between the rows while both wait
    assign empty      = ~evict_valid;
    assign pick_row1  = row1_valid & (~row0_valid | turn);
    assign row0_ready = empty & row0_valid & ~pick_row1;
    assign row1_ready = empty & pick_row1;
    assign take       = empty & (row0_valid | row1_valid);

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            turn <= 1'b0;
        end else if (take && row0_valid && row1_valid) begin
            turn <= ~turn;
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
        record <= pick_row1 ? row1_data : row0_data;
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
