// ============================================================================
// fsc_response_queue.sv
// Response queue of one bank and port
// ============================================================================

module fsc_response_queue #(
    parameter int DEPTH = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_mode,

    input  logic        push_valid,
    input  logic [95:0] push_data,

    output logic [2:0]  fill,
    input  logic        head_taken,
    input  logic        head_applied,
    output logic [95:0] taken_data
);

    logic [95:0]      entry [DEPTH];
    logic [DEPTH-1:0] write_slot;
    logic [DEPTH-1:0] read_slot;
    logic [DEPTH-1:0] next_slot;
    logic [DEPTH-1:0] level;
    logic [DEPTH-1:0] taken_slot;

    // Entries
    // Every response is written at the write slot, even one that leaves in the
    // same cycle, so the data stage reads it from the entry a cycle later. The
    // bank holds a credit for every occupied slot, so the write slot is free.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [95:0] entry_data;

        fsc_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (push_valid & write_slot[i]),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= push_data;
        end

        assign entry[i] = entry_data;
    end

    // Fill flags
    // level[i] is set while more than i entries are held. The arbiter reads
    // the lowest, the middle and the one above it, and discounts the grant
    // that this queue applies in the same cycle.
    assign fill = {level[DEPTH/2], level[DEPTH/2 - 1], level[0]};

    // Slots and fill level
    // A grant is applied one cycle after it is made. Until then the read
    // slot still points at the entry it took, so a grant in that cycle takes
    // the entry after it.
    assign next_slot = head_applied ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot <= DEPTH'(1);
            read_slot  <= DEPTH'(1);
            level      <= '0;
            taken_slot <= '0;
        end else begin
            if (push_valid) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            read_slot <= next_slot;
            if (push_valid & ~head_applied) begin
                level <= {level[DEPTH-2:0], 1'b1};
            end else if (head_applied & ~push_valid) begin
                level <= {1'b0, level[DEPTH-1:1]};
            end
            taken_slot <= head_taken ? next_slot : '0;
        end
    end

    // Data stage
    always_comb begin
        taken_data = '0;
        for (int i = 0; i < DEPTH; i++) begin
            taken_data = taken_data | (entry[i] & {96{taken_slot[i]}});
        end
    end

endmodule
