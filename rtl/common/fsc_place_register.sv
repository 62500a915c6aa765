// ============================================================================
// fsc_place_register.sv
// Pipeline register kept at one place in the floorplan
// ============================================================================

// Copies of one register that serve different places are instances of this
// module. Its hierarchy is kept, because the bank's synthesis flattens small
// modules and then merges equal registers into one with a long net. A keep
// attribute on the copies themselves did not reach the netlist.
(* keep_hierarchy *)
module fsc_place_register #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge clk) begin
        q <= d;
    end

endmodule
