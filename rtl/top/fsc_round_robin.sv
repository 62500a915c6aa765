// ============================================================================
// fsc_round_robin.sv
// Round-robin arbiter with an urgent class and one-hot grant
// ============================================================================

module fsc_round_robin #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] request,
    input  logic [WIDTH-1:0] urgent,
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:0] mask;
    logic [WIDTH-1:0] urgent_grant;
    logic [WIDTH-1:0] plain_grant;
    logic [WIDTH-1:0] above_grant;

    // Lowest request at or above the pointer first, else the lowest overall.
    // The lowest set bit is found from prefix ORs rather than by an
    // increment, whose carry chain was the slowest part of the grant.
    function automatic logic [WIDTH-1:0] lowest(logic [WIDTH-1:0] bits);
        logic [WIDTH-1:0] below;
        below[0] = 1'b0;
        for (int i = 1; i < WIDTH; i++) begin
            below[i] = below[i-1] | bits[i-1];
        end
        return bits & ~below;
    endfunction

    function automatic logic [WIDTH-1:0] pick(logic [WIDTH-1:0] candidates, logic [WIDTH-1:0] above);
        logic [WIDTH-1:0] masked;
        masked = candidates & above;
        if (masked != '0) begin
            return lowest(masked);
        end
        return lowest(candidates);
    endfunction

    // Both classes are picked in parallel. Urgent requests are a subset of
    // the requests, so the class choice comes last.
    assign urgent_grant = pick(urgent, mask);
    assign plain_grant  = pick(request, mask);
    assign grant        = (urgent != '0) ? urgent_grant : plain_grant;

    // Pointer moves just past the winner
    always_comb begin
        above_grant[0] = 1'b0;
        for (int i = 1; i < WIDTH; i++) begin
            above_grant[i] = above_grant[i-1] | grant[i-1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mask <= '1;
        end else if (request != '0) begin
            mask <= above_grant;
        end
    end

endmodule
