// ============================================================================
// fsc_bank_lookup.sv
// Set read stage: compare, way select, victim and age test
// ============================================================================

module fsc_bank_lookup (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,

    // Operation in the read stage
    input  logic         read_lookup,
    input  logic         read_replay,
    input  logic         read_fill,
    input  logic         read_scan,
    input  logic [119:0] read_key,
    input  logic [1:0]   read_way,
    input  logic [3:0]   held_ways,
    input  logic [15:0]  now,
    input  logic [15:0]  timeout,

    // SRAM words and pending writes
    input  logic [127:0] sram_key   [4],
    input  logic [63:0]  sram_state [4],
    input  logic [3:0]   bypass_key_valid,
    input  logic [127:0] bypass_key_data   [4],
    input  logic [3:0]   bypass_state_valid,
    input  logic [63:0]  bypass_state_data [4],

    // Resolve stage
    output logic         hit,
    output logic [1:0]   hit_way,
    output logic [63:16] selected_state,
    output logic         victim_found,
    output logic         victim_valid,
    output logic [1:0]   victim_way,
    output logic [3:0]   aged_ways,
    output logic [119:0] way_key   [4],
    output logic [63:0]  way_state [4]
);

    // The SRAM word and the pending word are tested side by side and the
    // result is selected, so the bypass select stays off the compare path.
    logic [127:0] key_word   [4];
    logic [63:0]  state_word [4];
    logic [3:0]   word_valid;
    logic [3:0]   sram_match;
    logic [3:0]   bypass_match;
    logic [3:0]   hit_vector;
    logic [3:0]   select_vector;
    logic [63:16] state_mux;
    logic [1:0]   hit_encode;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            key_word[w]     = bypass_key_valid[w] ? bypass_key_data[w] : sram_key[w];
            state_word[w]   = bypass_state_valid[w] ? bypass_state_data[w] : sram_state[w];
            word_valid[w]   = bypass_key_valid[w] ? bypass_key_data[w][127] : sram_key[w][127];
            sram_match[w]   = sram_key[w][127] && sram_key[w][119:0] == read_key;
            bypass_match[w] = bypass_key_data[w][127] && bypass_key_data[w][119:0] == read_key;
        end
    end

    // Compare and way select
    always_comb begin
        state_mux  = '0;
        hit_encode = '0;
        for (int w = 0; w < 4; w++) begin
            hit_vector[w]    = read_lookup && (bypass_key_valid[w] ? bypass_match[w] : sram_match[w]);
            select_vector[w] = hit_vector[w] || (read_replay && read_way == 2'(w));
            state_mux        = state_mux | ({48{select_vector[w]}} & state_word[w][63:16]);
            hit_encode       = hit_encode | ({2{hit_vector[w]}} & 2'(w));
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

    // A key is valid in one way at most.
    assert property (@(posedge clk) disable iff (rst || !checked) !read_lookup || (hit_vector & (hit_vector - 4'd1)) == 4'd0);
`endif

    // ------------------------------------------------------------------------
    // Victim: an invalid way first, else the oldest insertion
    // ------------------------------------------------------------------------

    logic [6:0] now_age;
    logic [6:0] elapsed [4];
    logic [3:0] candidate;
    logic [3:0] invalid_candidate;
    logic [3:0] invalid_pick;
    logic [3:0] older;
    logic [3:0] oldest_pick;
    logic [1:0] invalid_way;
    logic [1:0] oldest_way;

    assign now_age = now[15:9];

    // Ages are compared pairwise in parallel. On a tie the lower way wins.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic [6:0] sram_elapsed;
            logic [6:0] bypass_elapsed;
            sram_elapsed         = now_age - sram_key[w][126:120];
            bypass_elapsed       = now_age - bypass_key_data[w][126:120];
            elapsed[w]           = bypass_key_valid[w] ? bypass_elapsed : sram_elapsed;
            candidate[w]         = !held_ways[w];
            invalid_candidate[w] = candidate[w] && !word_valid[w];
        end
        for (int w = 0; w < 4; w++) begin
            older[w] = 1'b1;
            for (int v = 0; v < 4; v++) begin
                if (v < w) begin
                    older[w] = older[w] && (!candidate[v] || elapsed[w] > elapsed[v]);
                end else if (v > w) begin
                    older[w] = older[w] && (!candidate[v] || elapsed[w] >= elapsed[v]);
                end
            end
            oldest_pick[w] = candidate[w] && older[w];
        end
        invalid_pick[0] = invalid_candidate[0];
        invalid_pick[1] = invalid_candidate[1] && !invalid_candidate[0];
        invalid_pick[2] = invalid_candidate[2] && invalid_candidate[1:0] == '0;
        invalid_pick[3] = invalid_candidate[3] && invalid_candidate[2:0] == '0;
        invalid_way     = {invalid_pick[3] || invalid_pick[2], invalid_pick[3] || invalid_pick[1]};
        oldest_way      = {oldest_pick[3] || oldest_pick[2], oldest_pick[3] || oldest_pick[1]};
    end

    // Idle test of the scanner
    logic [3:0] idle;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            logic sram_old;
            logic bypass_old;
            sram_old   = (now - sram_state[w][15:0]) > timeout;
            bypass_old = (now - bypass_state_data[w][15:0]) > timeout;
            idle[w]    = read_scan && !held_ways[w] && word_valid[w] && (bypass_state_valid[w] ? bypass_old : sram_old);
        end
    end

    // ------------------------------------------------------------------------
    // Resolve-stage registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        hit            <= |hit_vector;
        hit_way        <= hit_encode;
        selected_state <= state_mux;
        victim_found   <= |candidate;
        victim_valid   <= invalid_candidate == '0;
        victim_way     <= invalid_candidate != '0 ? invalid_way : oldest_way;
        aged_ways      <= idle;
    end

    // The four ways are kept for fills and scans only.
    logic way_load;
    logic way_clk;

    assign way_load = read_fill || read_scan;

    fsc_clock_gate u_way_gate (
        .clk       (clk),
        .enable    (way_load),
        .test_mode (test_mode),
        .gated_clk (way_clk)
    );

    always_ff @(posedge way_clk) begin
        for (int w = 0; w < 4; w++) begin
            way_key[w]   <= key_word[w][119:0];
            way_state[w] <= state_word[w];
        end
    end

endmodule
