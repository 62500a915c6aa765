// ============================================================================
// fsc_response_crossbar.sv
// Bank response links to the two response ports
// ============================================================================

module fsc_response_crossbar #(
    parameter int BANKS       = 8,
    parameter int QUEUE_DEPTH = 2
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_mode,

    input  logic [99:0]        link [BANKS],

    output logic [BANKS-1:0]   bank_ready,
    output logic [BANKS-1:0]   request_credit,
    output logic [2*BANKS-1:0] response_credit,

    output logic               rsp0_valid,
    output logic [95:0]        rsp0_data,
    output logic               rsp1_valid,
    output logic [95:0]        rsp1_data,

    output logic [1:0]         hit_event
);

    logic [BANKS-1:0] input_valid [2];
    logic [95:0]      input_data  [BANKS];

    logic [2:0]       fill       [2][BANKS];
    logic [BANKS-1:0] request    [2];
    logic [BANKS-1:0] urgent     [2];
    logic [BANKS-1:0] grant      [2];
    logic [BANKS-1:0] applied    [2];
    logic [95:0]      taken_data [2][BANKS];
    logic [95:0]      merged     [2];
    logic [1:0]       granted;
    logic             unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Input registers
    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (unit_rst) begin
                input_valid[0][b] <= 1'b0;
                input_valid[1][b] <= 1'b0;
                request_credit[b] <= 1'b0;
                bank_ready[b]     <= 1'b0;
            end else begin
                input_valid[0][b] <= link[b][96] & ~link[b][97];
                input_valid[1][b] <= link[b][96] & link[b][97];
                request_credit[b] <= link[b][98];
                bank_ready[b]     <= link[b][99];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            input_data[b] <= link[b][95:0];
        end
    end

    // Queues and response credits
    // The first credits wait for the bank's ready bit, because the bank
    // leaves reset a cycle after the top and would miss earlier pulses.
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic bank_started;
        logic credit_start;

        assign credit_start = bank_ready[b] & ~bank_started;

        always_ff @(posedge clk) begin
            if (unit_rst) begin
                bank_started <= 1'b0;
            end else begin
                bank_started <= bank_started | bank_ready[b];
            end
        end

        for (genvar p = 0; p < 2; p++) begin : g_port
            logic                   taken;
            logic [QUEUE_DEPTH:0]   owed;
            logic                   send;

            assign taken = applied[p][b];

            fsc_response_queue #(
                .DEPTH (QUEUE_DEPTH)
            ) u_queue (
                .clk          (clk),
                .rst          (unit_rst),
                .test_mode    (test_mode),
                .push_valid   (input_valid[p][b]),
                .push_data    (input_data[b]),
                .fill         (fill[p][b]),
                .head_taken   (grant[p][b]),
                .head_applied (applied[p][b]),
                .taken_data   (taken_data[p][b])
            );

            // Response credits
            // The credit of a granted entry leaves when the queue applies the
            // grant, one cycle after it was made, and one credit leaves per
            // cycle while any is owed. The owed count is a thermometer code
            // (bit k set while more than k are owed), so the grant only
            // selects between holding and shifting it. Nothing can be granted
            // before the bank's first ready bit, so nothing is owed when its
            // first credits start.
            assign send = taken | credit_start | owed[0];

            always_ff @(posedge clk) begin
                if (unit_rst) begin
                    owed                   <= '0;
                    response_credit[2*b+p] <= 1'b0;
                end else begin
                    if (credit_start) begin
                        owed <= {taken, {QUEUE_DEPTH{1'b1}}} >> 1;
                    end else if (!taken) begin
                        owed <= owed >> 1;
                    end
                    response_credit[2*b+p] <= send;
                end
            end
        end
    end

    // Port arbitration
    // Queues holding half their depth or more go first. Their banks are short
    // of response credits and stall every lookup behind the blocked one, so
    // serving them first keeps the port busy.
    // The queues apply a grant one cycle after it is made, so the arbiter
    // discounts the grant of the cycle before from the fill flags it reads.
    // Each queue and the arbiter then close their own loop within the cycle,
    // and the grant crosses the west region only once.
    for (genvar p = 0; p < 2; p++) begin : g_port
        for (genvar b = 0; b < BANKS; b++) begin : g_bank
            assign request[p][b] = fill[p][b][1] | (fill[p][b][0] & ~applied[p][b]) | input_valid[p][b];
            assign urgent[p][b]  = applied[p][b] ? fill[p][b][2] : fill[p][b][1];
        end

        fsc_round_robin #(
            .WIDTH (BANKS)
        ) u_arbiter (
            .clk     (clk),
            .rst     (unit_rst),
            .request (request[p]),
            .urgent  (urgent[p]),
            .grant   (grant[p])
        );

        always_ff @(posedge clk) begin
            if (unit_rst) begin
                applied[p] <= '0;
            end else begin
                applied[p] <= grant[p];
            end
        end

        // Data stage
        // Only the queue taken in the previous cycle drives its data, so the
        // port's data is a plain OR of the eight queues.
        always_comb begin
            merged[p] = '0;
            for (int b = 0; b < BANKS; b++) begin
                merged[p] = merged[p] | taken_data[p][b];
            end
        end
    end

    // Output registers
    always_ff @(posedge clk) begin
        if (unit_rst) begin
            granted    <= '0;
            rsp0_valid <= 1'b0;
            rsp1_valid <= 1'b0;
        end else begin
            granted    <= {(grant[1] != '0), (grant[0] != '0)};
            rsp0_valid <= granted[0];
            rsp1_valid <= granted[1];
        end
    end

    always_ff @(posedge clk) begin
        rsp0_data <= merged[0];
        rsp1_data <= merged[1];
    end

    assign hit_event[0] = rsp0_valid && rsp0_data[89:88] == 2'd0;
    assign hit_event[1] = rsp1_valid && rsp1_data[89:88] == 2'd0;

endmodule
