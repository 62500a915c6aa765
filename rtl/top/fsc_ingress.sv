// ============================================================================
// fsc_ingress.sv
// Request port input register, head register, buffer and credits
// ============================================================================

module fsc_ingress #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic         core_ready,

    input  logic         req_valid,
    input  logic [119:0] req_key,
    input  logic [23:0]  req_handle,
    input  logic [1:0]   req_op,
    input  logic [23:0]  req_wstate,
    output logic         req_credit,

    output logic         head_valid,
    output logic [7:0]   head_target,
    output logic [2:0]   head_bank,
    output logic [7:0]   head_set,
    output logic [119:0] head_key,
    output logic [49:0]  head_payload,
    input  logic         head_go,

    output logic         accept_event
);

    localparam int SLOTS       = DEPTH - 1;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1) + 1;
    localparam int ENTRY_WIDTH = 3 + 8 + 120 + 50;

    logic                   link_open;
    logic                   arrival_valid;
    logic [2:0]             arrival_bank;
    logic [7:0]             arrival_set;
    logic [7:0]             arrival_target;

    logic                   input_valid;
    logic [ENTRY_WIDTH-1:0] input_entry;
    logic [7:0]             input_target;

    logic                   held;
    logic [ENTRY_WIDTH-1:0] held_entry;
    logic [7:0]             held_target;
    logic                   held_clk;
    logic [ENTRY_WIDTH-1:0] next_entry;

    logic [ENTRY_WIDTH-1:0] entry [SLOTS];
    logic [SLOTS-1:0]       write_slot;
    logic [SLOTS-1:0]       read_slot;
    logic [SLOTS-1:0]       level;
    logic                   push;
    logic                   pop;
    logic [ENTRY_WIDTH-1:0] head_entry;
    logic [2:0]             slot_bank;
    logic                   stay_valid;
    logic [7:0]             stay_target;
    logic                   move_valid;
    logic [7:0]             move_target;

    logic                   credits_started;
    logic                   credit_start;
    logic [COUNT_WIDTH-1:0] credits_owed;
    logic [COUNT_WIDTH-1:0] credits_pending;
    logic                   credit_send;
    logic                   unit_rst;

    // Unit reset
    // The core reset is registered again inside the unit, so its fanout
    // starts from a register that is placed among the unit's own flops.
    always_ff @(posedge clk) begin
        unit_rst <= rst;
    end

    // Hash
    // The key is hashed ahead of the input register, so the credit check of
    // the next cycle starts from a registered bank.
    fsc_hash u_hash (
        .key  (req_key),
        .bank (arrival_bank),
        .set  (arrival_set)
    );

    // Input register
    // A request is taken only after the first credit has been on the pins.
    assign arrival_valid  = req_valid & link_open;
    assign arrival_target = 8'(1) << arrival_bank;

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            link_open   <= 1'b0;
            input_valid <= 1'b0;
        end else begin
            link_open   <= link_open | req_credit;
            input_valid <= arrival_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_entry  <= {arrival_bank, arrival_set, req_key, req_op, req_wstate, req_handle};
        input_target <= arrival_target;
    end

    assign accept_event = input_valid;

    // Buffer entries
    // Every request in the input register is written at the write slot, which
    // is free whenever one arrives. The slot counts as used only on a push.
    for (genvar i = 0; i < SLOTS; i++) begin : g_entry
        logic                   entry_clk;
        logic [ENTRY_WIDTH-1:0] entry_data;

        fsc_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (input_valid & write_slot[i]),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= input_entry;
        end

        assign entry[i] = entry_data;
    end

    // Head register
    // The oldest request waits here, the rest in the buffer behind it. The
    // next head is chosen from registers, and the grant only opens the gate.
    always_comb begin
        next_entry = input_entry;
        if (level[0]) begin
            next_entry = '0;
            for (int i = 0; i < SLOTS; i++) begin
                next_entry = next_entry | (entry[i] & {ENTRY_WIDTH{read_slot[i]}});
            end
        end
    end

    fsc_clock_gate u_head_clock_gate (
        .clk       (clk),
        .enable    (head_go | ~held),
        .test_mode (test_mode),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_entry  <= next_entry;
        held_target <= 8'(1) << next_entry[180:178];
    end

    // Head and bypass
    // The head is the head register when it is full and the input register
    // otherwise. Its valid and target are registered ahead for the grant,
    // for the next cycle's head both with and without a grant, so the grant
    // only selects one of them.
    assign head_entry   = held ? held_entry : input_entry;
    assign head_bank    = head_entry[180:178];
    assign head_set     = head_entry[177:170];
    assign head_key     = head_entry[169:50];
    assign head_payload = head_entry[49:0];

    always_comb begin
        slot_bank = '0;
        for (int i = 0; i < SLOTS; i++) begin
            slot_bank = slot_bank | (entry[i][180:178] & {3{read_slot[i]}});
        end
    end

    always_comb begin
        stay_valid  = held | input_valid | arrival_valid;
        stay_target = arrival_target;
        if (held) begin
            stay_target = held_target;
        end else if (input_valid) begin
            stay_target = input_target;
        end

        move_valid  = arrival_valid;
        move_target = arrival_target;
        if (held) begin
            move_valid = level[0] | input_valid | arrival_valid;
            if (level[0]) begin
                move_target = 8'(1) << slot_bank;
            end else if (input_valid) begin
                move_target = input_target;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= head_go ? move_valid : stay_valid;
        end
    end

    always_ff @(posedge clk) begin
        head_target <= head_go ? move_target : stay_target;
    end

    // Buffer control
    assign push = input_valid & held & ~(head_go & ~level[0]);
    assign pop  = held & head_go & level[0];

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            held       <= 1'b0;
            write_slot <= SLOTS'(1);
            read_slot  <= SLOTS'(1);
            level      <= '0;
        end else begin
            held <= head_go ? (held & (level[0] | input_valid)) : (held | input_valid);
            if (push) begin
                write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
            end
            if (pop) begin
                read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
            end
            if (push & ~pop) begin
                level <= {level[SLOTS-2:0], 1'b1};
            end else if (pop & ~push) begin
                level <= {1'b0, level[SLOTS-1:1]};
            end
        end
    end

    // Credit return
    assign credit_start    = core_ready & ~credits_started;
    assign credits_pending = credits_owed
                           + COUNT_WIDTH'(head_valid & head_go)
                           + (credit_start ? COUNT_WIDTH'(DEPTH) : '0);
    assign credit_send     = (credits_pending != '0);

    always_ff @(posedge clk) begin
        if (unit_rst) begin
            credits_started <= 1'b0;
            credits_owed    <= '0;
            req_credit      <= 1'b0;
        end else begin
            credits_started <= credits_started | core_ready;
            credits_owed    <= credits_pending - COUNT_WIDTH'(credit_send);
            req_credit      <= credit_send;
        end
    end

endmodule
