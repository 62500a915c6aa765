// ============================================================================
// fsc_place_register.sv
// Pipeline register kept at one place in the floorplan
// ============================================================================

module fsc_place_register #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Copies of one register that serve different places are instances of
    // this module, so that synthesis keeps them apart instead of merging
    // them into one register with a long net.
    always_ff @(posedge clk) begin
        q <= d;
    end

endmodule
