// ============================================================================
// fsc_bank_evict.sv
// Evict-pending table and own evict record
// ============================================================================

module fsc_bank_evict (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic [2:0]   bank_id,

    // Issue stage
    input  logic [2:0]   reserve_count,
    output logic [3:0]   avail,

    // Read stage
    input  logic [119:0] compare_key,
    output logic         match_found,
    output logic [2:0]   match_index,
    output logic         match_staged,

    // Resolve stage, one record per set bit, pushed one per cycle
    input  logic [2:0]   release_count,
    input  logic [3:0]   stage_ways,
    input  logic         stage_aged,
    input  logic [7:0]   stage_set,
    input  logic [119:0] way_key   [4],
    input  logic [63:0]  way_state [4],
    output logic         staging_busy,
    output logic [7:0]   staging_set,
    input  logic [2:0]   live_query,
    output logic         live_answer,

    // Evict done, oldest record
    input  logic         done,
    output logic [2:0]   done_index,

    // Own evict record
    output logic         oe_valid,
    output logic [187:0] oe_data,
    input  logic         oe_ready
);

    logic [7:0]   valid;
    logic [119:0] entry_key   [8];
    logic [63:0]  entry_state [8];
    logic         entry_aged  [8];
    logic [3:0]   head;
    logic [3:0]   send;
    logic [3:0]   tail;

    assign done_index  = head[2:0];
    assign live_answer = valid[live_query] && !(done && head[2:0] == live_query);

    // ------------------------------------------------------------------------
    // Key compare
    // ------------------------------------------------------------------------

    logic [3:0]   staging_ways;
    logic         table_found;
    logic [2:0]   table_index;
    logic [2:0]   staged_index;

    always_comb begin
        table_found = 1'b0;
        table_index = '0;
        for (int i = 0; i < 8; i++) begin
            if (valid[i] && entry_key[i] == compare_key) begin
                table_found = 1'b1;
                table_index = table_index | 3'(i);
            end
        end
    end

    // A record still in staging matches too, at the entry that it will take,
    // so a lookup of its set need not wait for the staging to end.
    always_comb begin
        logic [2:0] position;
        position     = tail[2:0];
        match_staged = 1'b0;
        staged_index = '0;
        for (int w = 0; w < 4; w++) begin
            if (staging_ways[w] && way_key[w] == compare_key) begin
                match_staged = 1'b1;
                staged_index = position;
            end
            position = position + 3'(staging_ways[w]);
        end
    end

    assign match_found = table_found || match_staged;
    assign match_index = match_staged ? staged_index : table_index;

    // ------------------------------------------------------------------------
    // Staging of the records of one fill or scan
    // ------------------------------------------------------------------------

    logic         staging_aged;
    logic [3:0]   push_pick;
    logic         push;
    logic [119:0] push_key;
    logic [63:0]  push_state;
    logic [2:0]   stage_count;

    always_comb begin
        logic taken;
        taken      = 1'b0;
        push_key   = '0;
        push_state = '0;
        for (int w = 0; w < 4; w++) begin
            push_pick[w] = staging_ways[w] && !taken;
            taken        = taken || staging_ways[w];
            push_key     = push_key | ({120{push_pick[w]}} & way_key[w]);
            push_state   = push_state | ({64{push_pick[w]}} & way_state[w]);
        end
        stage_count = '0;
        for (int w = 0; w < 4; w++) begin
            stage_count = stage_count + 3'(stage_ways[w]);
        end
    end

    assign push         = |staging_ways;
    assign staging_busy = push;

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

    assert property (@(posedge clk) disable iff (rst || !checked) stage_ways == '0 || staging_ways == '0);
    assert property (@(posedge clk) disable iff (rst || !checked) avail <= 4'd8);
`endif

    always_ff @(posedge clk) begin
        if (rst) begin
            staging_ways <= '0;
        end else if (stage_ways != '0) begin
            staging_ways <= stage_ways;
        end else begin
            staging_ways <= staging_ways & ~push_pick;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_ways != '0) begin
            staging_aged <= stage_aged;
            staging_set  <= stage_set;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic         load;
        logic         gated_clk;
        logic [119:0] key_q;
        logic [63:0]  state_q;
        logic         aged_q;

        assign load = push && tail[2:0] == 3'(i);

        fsc_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .test_mode (test_mode),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            key_q   <= push_key;
            state_q <= push_state;
            aged_q  <= staging_aged;
        end

        assign entry_key[i]   = key_q;
        assign entry_state[i] = state_q;
        assign entry_aged[i]  = aged_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                valid[i] <= 1'b0;
            end else if (load) begin
                valid[i] <= 1'b1;
            end else if (done && head[2:0] == 3'(i)) begin
                valid[i] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Send in order
    // ------------------------------------------------------------------------

    logic evict_load;

    assign evict_load = (!oe_valid || oe_ready) && send != tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            oe_valid <= 1'b0;
        end else if (evict_load) begin
            oe_valid <= 1'b1;
        end else if (oe_ready) begin
            oe_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (evict_load) begin
            oe_data <= {entry_aged[send[2:0]], bank_id, entry_state[send[2:0]], entry_key[send[2:0]]};
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and room
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            head  <= '0;
            send  <= '0;
            tail  <= '0;
            avail <= 4'd8;
        end else begin
            head  <= head + 4'(done);
            send  <= send + 4'(evict_load);
            tail  <= tail + 4'(push);
            avail <= avail - 4'(reserve_count) + 4'(release_count) - 4'(stage_count) + 4'(done);
        end
    end

endmodule
