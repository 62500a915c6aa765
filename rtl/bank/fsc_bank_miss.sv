// ============================================================================
// fsc_bank_miss.sv
// Miss table, context store, replay and own miss record
// ============================================================================

module fsc_bank_miss (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic [2:0]   bank_id,

    // Issue stage
    input  logic         issue_lookup,
    output logic [3:0]   entry_credit,
    output logic [6:0]   slot_credit,
    input  logic [2:0]   fill_entry,
    output logic [7:0]   fill_set,
    input  logic         replay_issue,
    output logic         replay_valid,
    output logic [2:0]   replay_entry,
    output logic [7:0]   replay_set,
    output logic [1:0]   replay_way,
    output logic         replay_found,
    output logic [50:0]  replay_context,

    // Read stage
    input  logic         read_lookup,
    input  logic [119:0] compare_key,
    output logic         match_found,
    output logic [2:0]   match_entry,
    input  logic [7:0]   held_set,
    output logic [3:0]   held_ways,

    // Resolve stage
    input  logic         resolve_lookup,
    input  logic         park_valid,
    input  logic [2:0]   park_entry,
    input  logic         alloc_valid,
    input  logic         alloc_wait,
    input  logic [2:0]   alloc_evict_index,
    input  logic [119:0] alloc_key,
    input  logic [7:0]   alloc_set,
    input  logic [50:0]  park_context,
    input  logic         filled_valid,
    input  logic [2:0]   filled_entry,
    input  logic [1:0]   filled_way,
    input  logic         filled_found,
    input  logic [2:0]   resolve_entry,
    output logic [119:0] resolve_key,

    // Evict done
    input  logic         evict_done,
    input  logic [2:0]   evict_done_index,

    // Own miss record
    output logic         om_valid,
    output logic [125:0] om_data,
    input  logic         om_ready
);

    localparam logic [2:0] FREE       = 3'd0;
    localparam logic [2:0] WAIT_EVICT = 3'd1;
    localparam logic [2:0] SEND       = 3'd2;
    localparam logic [2:0] SENT       = 3'd3;
    localparam logic [2:0] FILLED     = 3'd4;

    logic [2:0]   state       [8];
    logic [119:0] entry_key   [8];
    logic [7:0]   entry_set   [8];
    logic [5:0]   head        [8];
    logic [5:0]   tail        [8];
    logic [1:0]   entry_way   [8];
    logic         entry_found [8];
    logic [2:0]   entry_evict [8];

    logic [7:0]   live;
    logic [7:0]   free_entry;
    logic [7:0]   filled;
    logic [7:0]   sending;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            live[e]       = state[e] != FREE;
            free_entry[e] = state[e] == FREE;
            filled[e]     = state[e] == FILLED;
            sending[e]    = state[e] == SEND;
        end
    end

    // ------------------------------------------------------------------------
    // Compares of the read stage
    // ------------------------------------------------------------------------

    always_comb begin
        match_found = 1'b0;
        match_entry = '0;
        for (int e = 0; e < 8; e++) begin
            if (live[e] && entry_key[e] == compare_key) begin
                match_found = 1'b1;
                match_entry = match_entry | 3'(e);
            end
        end
    end

    // Ways held by FILLED entries, found at issue. The set interlock keeps
    // every entry of the set unchanged until the read stage.
    logic [3:0] held_next;

    always_comb begin
        held_next = '0;
        for (int e = 0; e < 8; e++) begin
            if (filled[e] && entry_set[e] == held_set) begin
                held_next[entry_way[e]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        held_ways <= held_next;
    end

    assign fill_set    = entry_set[fill_entry];
    assign resolve_key = entry_key[resolve_entry];

    // ------------------------------------------------------------------------
    // Free context slots
    // ------------------------------------------------------------------------

    logic [63:0] slot_free;
    logic [63:0] slot_exclude;
    logic [63:0] slot_candidates;
    logic [63:0] slot_first;
    logic [63:0] slot_second;
    logic [5:0]  next_slot_a;
    logic [5:0]  next_slot_b;
    logic [5:0]  slot_a;
    logic [5:0]  slot_b;
    logic        resolve_was_lookup;

    // The lookup ahead may still take its two slots at the end of this cycle.
    always_comb begin
        slot_exclude = '0;
        if (resolve_was_lookup) begin
            slot_exclude[slot_a] = 1'b1;
            slot_exclude[slot_b] = 1'b1;
        end
        slot_candidates = slot_free & ~slot_exclude;
        slot_first      = slot_candidates & (~slot_candidates + 64'd1);
        slot_second     = (slot_candidates & ~slot_first) & (~(slot_candidates & ~slot_first) + 64'd1);
        next_slot_a     = '0;
        next_slot_b     = '0;
        for (int i = 0; i < 64; i++) begin
            next_slot_a = next_slot_a | ({6{slot_first[i]}} & 6'(i));
            next_slot_b = next_slot_b | ({6{slot_second[i]}} & 6'(i));
        end
    end

    always_ff @(posedge clk) begin
        slot_a <= next_slot_a;
        slot_b <= next_slot_b;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            resolve_was_lookup <= 1'b0;
        end else begin
            resolve_was_lookup <= read_lookup;
        end
    end

    // ------------------------------------------------------------------------
    // Replay engine
    // ------------------------------------------------------------------------

    logic        engine_active;
    logic [2:0]  engine_entry;
    logic        engine_loading;
    logic        staged_valid;
    logic [56:0] staged;
    logic [5:0]  staged_next;
    logic        engine_start;
    logic [2:0]  start_entry;
    logic        read_enable;
    logic [5:0]  read_address;
    logic        replay_last;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
        start_entry = '0;
        for (int e = 7; e >= 0; e--) begin
            if (filled[e]) begin
                start_entry = 3'(e);
            end
        end
    end

    assign engine_start   = !engine_active && (|filled);
    assign staged_next    = staged[56:51];
    assign replay_valid   = staged_valid;
    assign replay_entry   = engine_entry;
    assign replay_set     = entry_set[engine_entry];
    assign replay_way     = entry_way[engine_entry];
    assign replay_found   = entry_found[engine_entry];
    assign replay_context = staged[50:0];
    assign replay_last    = staged_next == tail[engine_entry];
    assign read_enable    = engine_start || (replay_issue && !replay_last);
    assign read_address   = engine_start ? head[start_entry] : staged_next;

    always_ff @(posedge clk) begin
        if (rst) begin
            engine_active  <= 1'b0;
            engine_loading <= 1'b0;
            staged_valid   <= 1'b0;
        end else begin
            engine_loading <= read_enable;
            if (engine_start) begin
                engine_active <= 1'b1;
            end else if (replay_issue && replay_last) begin
                engine_active <= 1'b0;
            end
            if (engine_loading) begin
                staged_valid <= 1'b1;
            end else if (replay_issue) begin
                staged_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (engine_start) begin
            engine_entry <= start_entry;
        end
        if (engine_loading) begin
            staged <= read_data[56:0];
        end
    end

    // ------------------------------------------------------------------------
    // Context store
    // ------------------------------------------------------------------------

    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;

    assign write_enable  = park_valid || alloc_valid;
    assign write_address = park_valid ? tail[park_entry] : slot_a;
    assign write_data    = {7'b0, park_valid ? slot_a : slot_b, park_context};

    fsc_sram_context u_context (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // ------------------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------------------

    logic [1:0] slots_used;
    logic [1:0] slots_freed;
    logic       entry_freed;

    assign slots_used      = park_valid ? 2'd1 : alloc_valid ? 2'd2 : 2'd0;
    assign entry_freed     = replay_issue && replay_last;
    assign slots_freed     = !replay_issue ? 2'd0 : replay_last ? 2'd2 : 2'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_credit <= 4'd8;
            slot_credit  <= 7'd64;
        end else begin
            entry_credit <= entry_credit - 4'(issue_lookup) + 4'(resolve_lookup && !alloc_valid) + 4'(entry_freed);
            slot_credit  <= slot_credit - (issue_lookup ? 7'd2 : 7'd0) + (resolve_lookup ? 7'd2 - 7'(slots_used) : 7'd0) + 7'(slots_freed);
        end
    end

`ifndef SYNTHESIS
    // Checks start after eight cycles of reset. Before the first reset every
    // register holds any value, and the reset pipeline of the slice can carry
    // a short pulse of its own initial state ahead of the real reset.
    logic [3:0] reset_cycles = '0;
    logic       checked      = 1'b0;

    always @(posedge clk) begin
        reset_cycles <= rst ? reset_cycles + 4'(reset_cycles != 4'd8) : 4'd0;
        if (reset_cycles == 4'd8) checked <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (rst || !checked) entry_credit <= 4'd8 && slot_credit <= 7'd64);
    assert property (@(posedge clk) disable iff (rst || !checked) !(park_valid || alloc_valid) || slot_free[slot_a]);
    assert property (@(posedge clk) disable iff (rst || !checked) !alloc_valid || (slot_free[slot_b] && slot_a != slot_b && (|free_entry)));
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_free <= '1;
        end else begin
            if (replay_issue) begin
                slot_free[head[engine_entry]] <= 1'b1;
            end
            if (replay_issue && replay_last) begin
                slot_free[tail[engine_entry]] <= 1'b1;
            end
            if (park_valid || alloc_valid) begin
                slot_free[slot_a] <= 1'b0;
            end
            if (alloc_valid) begin
                slot_free[slot_b] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Own miss record
    // ------------------------------------------------------------------------

    logic       miss_load;
    logic [2:0] send_entry;

    always_comb begin
        send_entry = '0;
        for (int e = 7; e >= 0; e--) begin
            if (sending[e]) begin
                send_entry = 3'(e);
            end
        end
    end

    assign miss_load = (!om_valid || om_ready) && (|sending);

    always_ff @(posedge clk) begin
        if (rst) begin
            om_valid <= 1'b0;
        end else if (miss_load) begin
            om_valid <= 1'b1;
        end else if (om_ready) begin
            om_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (miss_load) begin
            om_data <= {send_entry, bank_id, entry_key[send_entry]};
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [2:0] alloc_entry;

    always_comb begin
        alloc_entry = '0;
        for (int e = 7; e >= 0; e--) begin
            if (free_entry[e]) begin
                alloc_entry = 3'(e);
            end
        end
    end

    for (genvar e = 0; e < 8; e++) begin : g_entry
        logic         allocate;
        logic         key_clk;
        logic [119:0] key_q;
        logic [7:0]   set_q;

        assign allocate = alloc_valid && alloc_entry == 3'(e);

        fsc_clock_gate u_gate (
            .clk       (clk),
            .enable    (allocate),
            .test_mode (test_mode),
            .gated_clk (key_clk)
        );

        always_ff @(posedge key_clk) begin
            key_q <= alloc_key;
            set_q <= alloc_set;
        end

        assign entry_key[e] = key_q;
        assign entry_set[e] = set_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                state[e] <= FREE;
            end else if (allocate) begin
                state[e] <= alloc_wait ? WAIT_EVICT : SEND;
            end else if (filled_valid && filled_entry == 3'(e)) begin
                state[e] <= FILLED;
            end else if (replay_issue && replay_last && engine_entry == 3'(e)) begin
                state[e] <= FREE;
            end else if (miss_load && send_entry == 3'(e)) begin
                state[e] <= SENT;
            end else if (evict_done && state[e] == WAIT_EVICT && entry_evict[e] == evict_done_index) begin
                state[e] <= SEND;
            end
        end

        always_ff @(posedge clk) begin
            if (allocate) begin
                head[e]        <= slot_a;
                tail[e]        <= slot_b;
                entry_evict[e] <= alloc_evict_index;
            end
            if (park_valid && park_entry == 3'(e)) begin
                tail[e] <= slot_a;
            end
            if (replay_issue && engine_entry == 3'(e)) begin
                head[e] <= staged_next;
            end
            if (filled_valid && filled_entry == 3'(e)) begin
                entry_way[e]   <= filled_way;
                entry_found[e] <= filled_found;
            end
        end
    end

endmodule
