// ============================================================================
// fsc_distribution.sv
// Bank queue credits and request arbitration
// ============================================================================

module fsc_distribution #(
    parameter int BANKS = 8
) (
    input  logic             clk,
    input  logic             rst,

    input  logic [BANKS-1:0] credit_pulse,

    input  logic             head0_valid,
    input  logic [BANKS-1:0] head0_target,
    input  logic             head1_valid,
    input  logic [BANKS-1:0] head1_target,
    output logic             go0,
    output logic             go1
);

    localparam int CREDIT_WIDTH = 5;

    logic [CREDIT_WIDTH-1:0] credit   [BANKS];
    logic [BANKS-1:0]        nonzero;
    logic [BANKS-1:0]        multiple;
    logic                    turn;
    logic [BANKS-1:0]        want0;
    logic [BANKS-1:0]        want1;
    logic [BANKS-1:0]        clash;
    logic [BANKS-1:0]        take0;
    logic [BANKS-1:0]        take1;
    logic                    contended;
    logic                    unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Grant
    // Each bank decides its own takes from the registered targets and credit
    // flags, and the port grants are their OR. Two heads for one bank both go
    // if it holds two credits. With one credit the port whose turn it is
    // goes, and the turn passes to the other port.
    assign want0 = head0_target & nonzero & {BANKS{head0_valid}};
    assign want1 = head1_target & nonzero & {BANKS{head1_valid}};
    assign clash = want0 & want1 & ~multiple;
    assign take0 = want0 & ~(clash & {BANKS{turn}});
    assign take1 = want1 & ~(clash & {BANKS{~turn}});

    assign go0       = (take0 != '0);
    assign go1       = (take1 != '0);
    assign contended = (clash != '0);

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            turn <= 1'b0;
        end else if (contended) begin
            turn <= ~turn;
        end
    end

    // Credit counters
    // Counters start empty and learn the queue depth from the bank's own
    // credit pulses after its initialisation. Each count and its flags are
    // prepared for every step from +1 to -2, and the grants pick one.
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [1:0]              taken;
        logic [CREDIT_WIDTH-1:0] step    [4];
        logic [3:0]              step_nonzero;
        logic [3:0]              step_multiple;
        logic [1:0]              choice;

        for (genvar s = 0; s < 4; s++) begin : g_step
            assign step[s]          = credit[b] + CREDIT_WIDTH'(1) - CREDIT_WIDTH'(s);
            assign step_nonzero[s]  = (step[s] != '0);
            assign step_multiple[s] = (step[s] > CREDIT_WIDTH'(1));
        end

        assign taken  = 2'(take0[b]) + 2'(take1[b]);
        assign choice = taken + {1'b0, ~credit_pulse[b]};

        always_ff @(posedge clk) begin
            if (unit_rst) begin
                credit[b]   <= '0;
                nonzero[b]  <= 1'b0;
                multiple[b] <= 1'b0;
            end else begin
                credit[b]   <= step[choice];
                nonzero[b]  <= step_nonzero[choice];
                multiple[b] <= step_multiple[choice];
            end
        end
    end

endmodule
