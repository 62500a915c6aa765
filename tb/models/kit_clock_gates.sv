// ============================================================================
// kit_clock_gates.sv
// Clock gates of the layouts' trees for netlist simulation
// ============================================================================

// The back end swaps synthesis's ICGx1 in RVT for SLVT gates of the same
// function, so each is the latch and AND of the RTL model.
module ICGx1_ASAP7_75t_SL (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module ICGx2_ASAP7_75t_SL (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
