// ============================================================================
// fsc_reset_control.sv
// Core reset and core ready
// ============================================================================

module fsc_reset_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] bank_ready,
    output logic       core_rst,
    output logic       core_ready
);

    logic rst_n_sync;

    fsc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_sync)
    );

    // Core reset
    // The units and banks register it again at their own places.
    always_ff @(posedge clk) begin
        core_rst <= ~rst_n_sync;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= &bank_ready;
        end
    end

endmodule
