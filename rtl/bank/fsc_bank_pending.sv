// ============================================================================
// fsc_bank_pending.sv
// Pending writes of one SRAM kind, bypass and drain
// ============================================================================

module fsc_bank_pending #(
    parameter int WIDTH   = 64,
    parameter int ENTRIES = 4
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             test_mode,

    // Issue stage
    input  logic             issue_valid,
    input  logic [7:0]       issue_set,
    input  logic [2:0]       reserve_count,
    input  logic             drain_enable,
    output logic [2:0]       avail,
    output logic             empty,

    // Drain, one entry per way
    output logic [3:0]       drain_valid,
    output logic [7:0]       drain_set  [4],
    output logic [WIDTH-1:0] drain_data [4],

    // Read stage bypass
    output logic [3:0]       bypass_valid,
    output logic [WIDTH-1:0] bypass_data [4],

    // Resolve stage writes, all to one set
    input  logic [2:0]       release_count,
    input  logic [7:0]       write_set,
    input  logic [3:0]       write_ways,
    input  logic [WIDTH-1:0] write_data
);

    localparam int RW = $clog2(ENTRIES + 1);

    logic [ENTRIES-1:0] valid;
    logic [7:0]         entry_set  [ENTRIES];
    logic [1:0]         entry_way  [ENTRIES];
    logic [WIDTH-1:0]   entry_data [ENTRIES];

    // ------------------------------------------------------------------------
    // Merge or allocate, one write line per way
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] way_merge [4];
    logic [3:0]         way_need;
    logic [RW-1:0]      way_rank  [4];
    logic [RW-1:0]      free_rank [ENTRIES];
    logic [ENTRIES-1:0] way_alloc [4];
    logic [ENTRIES-1:0] write_entry;
    logic [1:0]         write_way [ENTRIES];
    logic [2:0]         alloc_count;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                way_merge[w][i] = write_ways[w] && valid[i] && entry_set[i] == write_set && entry_way[i] == 2'(w);
            end
            way_need[w] = write_ways[w] && !(|way_merge[w]);
        end

        way_rank[0] = '0;
        for (int w = 1; w < 4; w++) begin
            way_rank[w] = way_rank[w-1] + RW'(way_need[w-1]);
        end
        free_rank[0] = '0;
        for (int i = 1; i < ENTRIES; i++) begin
            free_rank[i] = free_rank[i-1] + RW'(!valid[i-1]);
        end

        alloc_count = '0;
        for (int w = 0; w < 4; w++) begin
            alloc_count = alloc_count + 3'(way_need[w]);
            for (int i = 0; i < ENTRIES; i++) begin
                way_alloc[w][i] = way_need[w] && !valid[i] && free_rank[i] == way_rank[w];
            end
        end

        for (int i = 0; i < ENTRIES; i++) begin
            write_entry[i] = 1'b0;
            write_way[i]   = '0;
            for (int w = 0; w < 4; w++) begin
                if (way_merge[w][i] || way_alloc[w][i]) begin
                    write_entry[i] = 1'b1;
                    write_way[i]   = 2'(w);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drain, lowest entry of each way
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] drain_pick [4];
    logic [ENTRIES-1:0] drained;
    logic [ENTRIES-1:0] freed;
    logic [2:0]         freed_count;
    logic [ENTRIES-1:0] way_valid  [4];

    always_comb begin
        drained = '0;
        for (int w = 0; w < 4; w++) begin
            logic taken;
            taken         = 1'b0;
            drain_set[w]  = '0;
            drain_data[w] = '0;
            for (int i = 0; i < ENTRIES; i++) begin
                drain_pick[w][i] = way_valid[w][i] && !taken;
                taken            = taken || drain_pick[w][i];
                drain_set[w]     = drain_set[w] | ({8{drain_pick[w][i]}} & entry_set[i]);
                drain_data[w]    = drain_data[w] | ({WIDTH{drain_pick[w][i]}} & entry_data[i]);
            end
            drain_valid[w] = taken;
            drained        = drained | ({ENTRIES{drain_enable}} & drain_pick[w]);
        end

        // A write that merges into an entry being drained keeps it valid.
        freed       = drained & ~write_entry;
        freed_count = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            freed_count = freed_count + 3'(freed[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic             gated_clk;
        logic [7:0]       set_q;
        logic [1:0]       way_q;
        logic [WIDTH-1:0] data_q;

        fsc_clock_gate u_gate (
            .clk       (clk),
            .enable    (write_entry[i]),
            .test_mode (test_mode),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            set_q  <= write_set;
            way_q  <= write_way[i];
            data_q <= write_data;
        end

        assign entry_set[i]  = set_q;
        assign entry_way[i]  = way_q;
        assign entry_data[i] = data_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            avail <= 3'(ENTRIES);
        end else begin
            valid <= (valid & ~drained) | write_entry;
            avail <= avail - reserve_count + release_count - alloc_count + freed_count;
        end
    end

    // ------------------------------------------------------------------------
    // Valid copies by way
    // ------------------------------------------------------------------------

    // Each way's drain select has its own copy of valid, already decoded by
    // way, so one register drives the write data of one SRAM column only.
    // A shared valid bit fanned out to all four columns and missed setup at
    // the SRAM write data.
    always_ff @(posedge clk) begin
        for (int w = 0; w < 4; w++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (rst) begin
                    way_valid[w][i] <= 1'b0;
                end else begin
                    way_valid[w][i] <= (write_entry[i] && write_way[i] == 2'(w))
                                    || (valid[i] && !drained[i] && entry_way[i] == 2'(w));
                end
            end
        end
    end

    assign empty = (valid == '0);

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

    assert property (@(posedge clk) disable iff (rst || !checked) avail <= 3'(ENTRIES));
    assert property (@(posedge clk) disable iff (rst || !checked) alloc_count <= release_count);

    for (genvar w = 0; w < 4; w++) begin : g_way_check
        for (genvar i = 0; i < ENTRIES; i++) begin : g_entry_check
            assert property (@(posedge clk) disable iff (rst || !checked)
                way_valid[w][i] == (valid[i] && entry_way[i] == 2'(w)));
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Bypass selects, registered at issue
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0] select_next [4];
    logic [ENTRIES-1:0] select      [4];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                select_next[w][i] = issue_valid && valid[i] && entry_set[i] == issue_set && entry_way[i] == 2'(w);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int w = 0; w < 4; w++) begin
            select[w] <= select_next[w];
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            bypass_valid[w] = |select[w];
        end
    end

    // Each 32-bit group of the bypass data has its own copy of the selects.
    // One select drove 128 data bits through a buffer tree into the key
    // compare and missed setup there. The copies are register instances
    // whose hierarchy is kept, because synthesis merges equal registers
    // otherwise.
    localparam int GROUPS = (WIDTH + 31) / 32;

    logic [3:0][ENTRIES-1:0] select_copy_next;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            select_copy_next[w] = select_next[w];
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int LOW  = 32 * g;
        localparam int BITS = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

        logic [3:0][ENTRIES-1:0] group_select;

        fsc_place_register #(
            .WIDTH (4 * ENTRIES)
        ) u_select_copy (
            .clk (clk),
            .d   (select_copy_next),
            .q   (group_select)
        );

        for (genvar w = 0; w < 4; w++) begin : g_way
            logic [BITS-1:0] group_data;

            always_comb begin
                group_data = '0;
                for (int i = 0; i < ENTRIES; i++) begin
                    group_data = group_data | ({BITS{group_select[w][i]}} & entry_data[i][LOW +: BITS]);
                end
            end

            assign bypass_data[w][LOW +: BITS] = group_data;
        end
    end

`ifndef SYNTHESIS
    for (genvar g = 0; g < GROUPS; g++) begin : g_group_check
        for (genvar w = 0; w < 4; w++) begin : g_way_check
            assert property (@(posedge clk) disable iff (rst || !checked)
                g_group[g].group_select[w] == select[w]);
        end
    end
`endif

endmodule
