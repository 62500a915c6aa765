// ============================================================================
// fsc_bank.sv
// Flow-state cache bank partition
// ============================================================================

module fsc_bank #(
    parameter int REQ_QUEUE_DEPTH = 8
) (
    input  logic           clk,
    input  logic           rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic           scan_out,
    input  logic [2:0]     bank_id,

    // Lookup lanes
    input  logic           lk0_valid,
    input  logic [2:0]     lk0_bank,
    input  logic [7:0]     lk0_set,
    input  logic [119:0]   lk0_key,
    input  logic           lk1_valid,
    input  logic [2:0]     lk1_bank,
    input  logic [7:0]     lk1_set,
    input  logic [119:0]   lk1_key,

    // Payload and configuration feedthroughs
    input  logic [99:0]    pl_w,
    output logic [99:0]    pl_e,
    input  logic [32:0]    cf_w,
    output logic [32:0]    cf_e,

    // Header feedthrough
    input  logic [256:0]   hd_w,
    output logic [256:0]   hd_e,

    // Miss chain feedthrough
    input  logic           mc_w_valid,
    input  logic [125:0]   mc_w_data,
    output logic           mc_w_ready,
    output logic           mc_e_valid,
    output logic [125:0]   mc_e_data,
    input  logic           mc_e_ready,

    // Evict chain feedthrough
    input  logic           ec_w_valid,
    input  logic [187:0]   ec_w_data,
    output logic           ec_w_ready,
    output logic           ec_e_valid,
    output logic [187:0]   ec_e_data,
    input  logic           ec_e_ready,

    // Own miss and evict records
    output logic           om_valid,
    output logic [125:0]   om_data,
    input  logic           om_ready,
    output logic           oe_valid,
    output logic [187:0]   oe_data,
    input  logic           oe_ready,

    // Fill broadcast
    input  logic           fb_e_valid,
    input  logic [70:0]    fb_e_data,
    output logic           fb_w_valid,
    output logic [70:0]    fb_w_data,

    // Evict done and fill credits
    input  logic [3:0]     ed_e,
    output logic [2:0]     ed_w,
    input  logic [2:0]     fc_w,
    output logic [3:0]     fc_e,

    // Response links and response credits
    input  logic [299:0]   rl_e,
    output logic [399:0]   rl_w,
    input  logic [7:0]     rc_w,
    output logic [5:0]     rc_e
);

    // ------------------------------------------------------------------------
    // Feedthroughs
    // ------------------------------------------------------------------------

    assign pl_e       = pl_w;
    assign cf_e       = cf_w;
    assign hd_e       = hd_w;

    assign mc_e_valid = mc_w_valid;
    assign mc_e_data  = mc_w_data;
    assign mc_w_ready = mc_e_ready;

    assign ec_e_valid = ec_w_valid;
    assign ec_e_data  = ec_w_data;
    assign ec_w_ready = ec_e_ready;

    assign fb_w_valid = fb_e_valid;
    assign fb_w_data  = fb_e_data;

    assign ed_w       = ed_e[3:1];
    assign rc_e       = rc_w[7:2];

    assign scan_out   = 1'b0;

    // ------------------------------------------------------------------------
    // Reset register
    // ------------------------------------------------------------------------

    // The reset port has the registered-input budget, so it is registered
    // once before its fanout.
    logic           reset;

    always_ff @(posedge clk) begin
        reset <= rst;
    end

    // ------------------------------------------------------------------------
    // Bank input register
    // ------------------------------------------------------------------------

    logic           lane0_valid;
    logic [178:0]   lane0_data;
    logic           lane1_valid;
    logic [178:0]   lane1_data;
    logic           age_enable;
    logic [15:0]    timeout;
    logic [15:0]    now;
    logic           fill_in_valid;
    logic [2:0]     fill_in_entry;
    logic           fill_in_found;
    logic [63:0]    fill_in_state;
    logic           evict_done;
    logic [1:0]     response_credit_in;

    always_ff @(posedge clk) begin
        if (reset) begin
            lane0_valid        <= 1'b0;
            lane1_valid        <= 1'b0;
            fill_in_valid      <= 1'b0;
            evict_done         <= 1'b0;
            response_credit_in <= '0;
            age_enable         <= 1'b0;
        end else begin
            lane0_valid        <= lk0_valid && lk0_bank == bank_id;
            lane1_valid        <= lk1_valid && lk1_bank == bank_id;
            fill_in_valid      <= fb_e_valid && fb_e_data[70:68] == bank_id;
            evict_done         <= ed_e[0];
            response_credit_in <= rc_w[1:0];
            age_enable         <= cf_w[32];
        end
    end

    // Payload lane: op, wstate, handle. Queue record: port, handle, op,
    // wstate, set, key.
    always_ff @(posedge clk) begin
        lane0_data    <= {1'b0, pl_w[23:0], pl_w[49:48], pl_w[47:24], lk0_set, lk0_key};
        lane1_data    <= {1'b1, pl_w[73:50], pl_w[99:98], pl_w[97:74], lk1_set, lk1_key};
        timeout       <= cf_w[31:16];
        now           <= cf_w[15:0];
        fill_in_entry <= fb_e_data[67:65];
        fill_in_found <= fb_e_data[64];
        fill_in_state <= fb_e_data[63:0];
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    localparam int QCW = $clog2(REQ_QUEUE_DEPTH + 1);

    logic [QCW-1:0] queue_count;
    logic [178:0]   queue_head;
    logic [8:0]     queue_second;
    logic           queue_write0;
    logic           queue_write1;
    logic           own_head;
    logic [7:0]     read_set;
    logic           queue_set_match;

    fsc_bank_queue #(
        .DEPTH (REQ_QUEUE_DEPTH),
        .WIDTH (179)
    ) u_queue (
        .clk        (clk),
        .rst        (reset),
        .test_mode  (test_mode),
        .write0     (queue_write0),
        .lane0_data (lane0_data),
        .write1     (queue_write1),
        .lane1_data (lane1_data),
        .count      (queue_count),
        .head_data  (queue_head),
        .second_tag (queue_second),
        .pop        (own_head),
        .match_set  (read_set),
        .set_match  (queue_set_match)
    );

    logic           init_busy;
    logic [7:0]     init_set;
    logic           ready;
    logic [7:0]     scan_set;
    logic           scan_force;
    logic           scan_force_next;
    logic           scan_early;
    logic           issue_scan;
    logic           issue_scan_forced;
    logic           scan_commit_free;
    logic           scan_commit_forced;
    logic           scan_cancel;
    logic           scan_cancel_forced;
    logic           scan_yield;
    logic           scan_kept_out;
    logic           scan_lock;

    fsc_bank_scan u_scan (
        .clk                (clk),
        .rst                (reset),
        .init_busy          (init_busy),
        .init_set           (init_set),
        .ready              (ready),
        .age_enable         (age_enable),
        .scan_issue         (issue_scan),
        .scan_issue_forced  (issue_scan_forced),
        .scan_commit_free   (scan_commit_free),
        .scan_commit_forced (scan_commit_forced),
        .scan_cancel        (scan_cancel),
        .scan_cancel_forced (scan_cancel_forced),
        .scan_kept_out      (scan_kept_out),
        .scan_set           (scan_set),
        .scan_yield         (scan_yield),
        .scan_early         (scan_early),
        .scan_force         (scan_force),
        .scan_force_next    (scan_force_next)
    );

    logic           fill_valid;
    logic           fill_slot;
    logic [2:0]     fill_entry;
    logic           own_fill;
    logic           own_fill_slot;
    logic [2:0]     fill_issue_entry;
    logic           resolve_fill_slot;
    logic           resolve_fill_found;
    logic [63:0]    resolve_fill_state;
    logic           fill_done;

    fsc_bank_fill u_fill (
        .clk             (clk),
        .rst             (reset),
        .test_mode       (test_mode),
        .in_valid        (fill_in_valid),
        .in_entry        (fill_in_entry),
        .in_found        (fill_in_found),
        .in_state        (fill_in_state),
        .candidate_valid (fill_valid),
        .candidate_slot  (fill_slot),
        .candidate_entry (fill_entry),
        .issue           (own_fill),
        .issue_slot      (own_fill_slot),
        .issue_entry     (fill_issue_entry),
        .resolve_slot    (resolve_fill_slot),
        .resolve_found   (resolve_fill_found),
        .resolve_state   (resolve_fill_state),
        .release_valid   (fill_done)
    );

    // ------------------------------------------------------------------------
    // Issue stage (cycle 3)
    // ------------------------------------------------------------------------

    logic           read_valid;
    logic           read_lookup;
    logic           read_replay;
    logic           read_fill;
    logic           read_scan;
    logic           read_scan_free;
    logic           read_scan_yield;
    logic           resolve_valid;
    logic           resolve_lookup;
    logic           resolve_replay;
    logic           resolve_fill;
    logic           resolve_scan;
    logic           resolve_scan_free;
    logic           resolve_scan_yield;
    logic           resolve_scan_dropped;
    logic           cancel_resolve;
    logic [7:0]     resolve_set;

    logic [2:0]     key_avail;
    logic           key_empty;
    logic [2:0]     state_avail;
    logic           state_empty;
    logic           staging_busy;
    logic [7:0]     staging_set;
    logic [3:0]     evict_avail;
    logic [3:0]     entry_credit;
    logic [6:0]     slot_credit;
    logic [2:0]     response_credit [2];
    logic [3:0]     write_key_mask;
    logic [3:0]     state_mask;

    logic           replay_valid;
    logic [2:0]     replay_entry;
    logic [7:0]     replay_set;
    logic [1:0]     replay_way;
    logic           replay_found;
    logic [50:0]    replay_context;
    logic           replay_port;
    logic [7:0]     fill_set;

    // The op of each cycle is chosen one cycle ahead and held in the own_*
    // registers, so the SRAM address is a register or a lane register. Lane
    // arrivals are not known a cycle ahead, so an empty queue hands the slot
    // to the lanes and a lane request is checked against the set interlock in
    // its own cycle. A lane request that fails the check still reads the
    // SRAMs, and that slot is lost for drains.
    logic           own_scan;
    logic           own_scan_forced;
    logic           own_replay;
    logic           own_lane;
    logic           own_lane_scan;
    logic [1:0]     own_lane_go;
    logic [7:0]     own_set;

    logic           lane_present;
    logic           lane_take0;
    logic           lane_take1;
    logic [7:0]     lane0_set;
    logic [7:0]     lane1_set;
    logic           lane0_clear;
    logic           lane1_clear;
    logic           issue_lane0;
    logic           issue_lane1;
    logic           issue_lookup;
    logic           issue_scan_free;
    logic           issue_scan_yield;
    logic           issue;
    logic           sram_read;
    logic [7:0]     read_address;
    logic [178:0]   lookup_record;
    logic           lookup_port;
    logic [2:0]     issue_key_need;
    logic [2:0]     issue_state_need;
    logic [2:0]     issue_evict_need;

    // Set of a read op in cycle 4 or 5. A scan that gives way in cycle 4 does
    // not count, because a lookup of its set cancels it, nor does a cancelled
    // one in cycle 5. Evicts in staging do not count either, because the
    // evict compare sees them.
    function automatic logic set_busy(input logic [7:0] set);
        set_busy = (read_valid && !read_scan_yield && read_set == set) || (resolve_valid && !cancel_resolve && resolve_set == set);
    endfunction

    assign lane0_set    = lane0_data[127:120];
    assign lane1_set    = lane1_data[127:120];
    assign replay_port  = replay_context[50];

    // Lane requests in a slot handed to the lanes
    assign lane_present = lane0_valid || lane1_valid;
    assign lane_take0   = own_lane && lane0_valid;
    assign lane_take1   = own_lane && !lane0_valid && lane1_valid;
    assign lane0_clear  = !set_busy(lane0_set) && !(scan_lock && lane0_set == scan_set);
    assign lane1_clear  = !set_busy(lane1_set) && !(scan_lock && lane1_set == scan_set);
    assign issue_lane0  = lane_take0 && own_lane_go[0] && lane0_clear;
    assign issue_lane1  = lane_take1 && own_lane_go[1] && lane1_clear;

    // Issue
    assign issue_lookup = own_head || issue_lane0 || issue_lane1;
    assign issue_scan   = own_scan || (own_lane && own_lane_scan && !lane_present);
    assign issue_scan_forced = own_scan && own_scan_forced;
    assign issue_scan_free   = issue_scan && !own_scan_forced;
    assign issue_scan_yield  = issue_scan && (!own_scan_forced || scan_yield);
    assign issue        = issue_lookup || issue_scan || own_replay || own_fill;
    assign sram_read    = own_scan || own_replay || own_fill || own_head || (own_lane && (lane_present || own_lane_scan));
    assign read_address = (own_lane && lane_present) ? (lane0_valid ? lane0_set : lane1_set) : own_set;

    assign queue_write0 = lane0_valid && !issue_lane0;
    assign queue_write1 = lane1_valid && !issue_lane1;

    assign lookup_record = own_head ? queue_head : lane0_valid ? lane0_data : lane1_data;
    assign lookup_port   = lookup_record[178];

    assign issue_key_need   = issue_scan ? 3'd4 : own_fill ? 3'd1 : 3'd0;
    assign issue_state_need = 3'(issue_lookup || own_replay || own_fill);
    assign issue_evict_need = issue_scan ? 3'd4 : own_fill ? 3'd1 : 3'd0;

    // ------------------------------------------------------------------------
    // Next op (chosen in cycle 2 for cycle 3)
    // ------------------------------------------------------------------------

    // Sets that are still busy in the next cycle. A read in this cycle counts
    // even if its lane request fails, and a fill or scan in the resolve stage
    // counts as staging.
    function automatic logic next_busy(input logic [7:0] set);
        next_busy = (sram_read && read_address == set) || (read_valid && read_set == set) || (staging_busy && staging_set == set) || ((resolve_fill || resolve_scan) && resolve_set == set);
    endfunction

    // The same for the lookup at the queue head, leaving out scans that give
    // way and evicts in staging, as for the lanes. A lane request that fails
    // its check reads no set. A scan in the resolve stage holds no lookup, as
    // for the lanes, so a lookup waits for the scan's cycles 3 to 5 only.
    function automatic logic next_busy_lookup(input logic [7:0] set);
        next_busy_lookup = (issue && !issue_scan_yield && read_address == set) || (read_valid && !read_scan_yield && read_set == set) || (resolve_fill && resolve_set == set);
    endfunction

    // Own slot that has given way four times
    // Lookups of its set are held while it waits, and a lane request of the
    // set then fails its check, so its read does not keep the scan out. A
    // scan waiting for evict room holds no lookup.
    assign scan_lock     = scan_force && !scan_yield && evict_avail >= 4'd4;
    assign scan_kept_out = scan_force && issue_lookup && read_address == scan_set;

    function automatic logic next_busy_scan(input logic [7:0] set);
        next_busy_scan = (sram_read && !(own_lane && lane_present && scan_lock) && read_address == set) || (read_valid && read_set == set) || (staging_busy && staging_set == set) || ((resolve_fill || resolve_scan) && resolve_set == set);
    endfunction

    logic           next_way_busy;
    logic           lookup_estimate;
    logic [1:0]     credit_estimate;
    logic           state_estimate;
    logic [1:0]     credit_ok;
    logic           state_ok;
    logic           context_ok;
    logic [1:0]     lookup_ok;
    logic           replay_ok;
    logic           fill_ok;
    logic           scan_ok;
    logic           scan_hold;
    logic           scan_free;
    logic           queue_rest;
    logic           head_exists;
    logic [8:0]     head_tag;
    logic           head_ok;
    logic           lane_ok;
    logic           choose_scan;
    logic           choose_replay;
    logic           choose_fill;
    logic           choose_head;
    logic           choose_free_scan;
    logic           choose_lane;
    logic           choose_rest;
    logic [7:0]     choose_set;

    // A fill or scan may use the way registers only when no other one is in
    // flight or staging.
    assign next_way_busy = (own_fill || own_scan || (own_lane && own_lane_scan)) || read_fill || read_scan || resolve_fill || resolve_scan || staging_busy;

    // Resources in the next cycle, taking this cycle's op at its largest and
    // leaving out this cycle's returns
    assign lookup_estimate    = own_head || (own_lane && lane_present);
    assign credit_estimate[0] = (own_head && !queue_head[178]) || (own_replay && !replay_port) || (own_lane && lane0_valid);
    assign credit_estimate[1] = (own_head && queue_head[178]) || (own_replay && replay_port) || (own_lane && !lane0_valid && lane1_valid);
    assign state_estimate     = lookup_estimate || own_replay || own_fill;

    // A response credit counts in the cycle it is in the input register, one
    // cycle before the counter has it, because it bounds hit throughput.
    assign credit_ok[0] = response_credit[0] + 3'(response_credit_in[0]) > 3'(credit_estimate[0]);
    assign credit_ok[1] = response_credit[1] + 3'(response_credit_in[1]) > 3'(credit_estimate[1]);
    assign state_ok     = state_avail > 3'(state_estimate);
    assign context_ok   = ready && state_ok && entry_credit > 4'(lookup_estimate) && slot_credit >= (lookup_estimate ? 7'd4 : 7'd2);
    assign lookup_ok[0] = context_ok && credit_ok[0];
    assign lookup_ok[1] = context_ok && credit_ok[1];

    assign replay_ok = replay_valid && !own_replay && credit_ok[replay_port] && state_ok && !next_busy(replay_set);
    assign fill_ok   = fill_valid && !next_way_busy && key_avail != '0 && state_ok && evict_avail != '0 && !next_busy(fill_set);
    assign scan_ok   = ready && age_enable && !next_way_busy && key_avail == 3'd4 && evict_avail >= 4'd4 && !next_busy_scan(scan_set);
    assign scan_free = scan_ok && scan_early && key_empty && write_key_mask == '0 && state_empty && state_mask == '0;

    // A forced scan short of key-buffer room stops other issues so that
    // drains free the room. Room that a scan cancelled in cycle 4 holds comes
    // back in the next cycle, and a fill cannot take it now, since that scan
    // left none free.
    assign scan_hold = scan_force_next && age_enable && key_avail != 3'd4 && !resolve_scan_dropped;

    // Lookup at the queue head in the next cycle: the entry behind a head
    // that issues now, or a lane request that goes into the queue now
    assign queue_rest  = queue_count > QCW'(own_head);
    assign head_exists = queue_rest || queue_write0 || queue_write1;

    always_comb begin
        if (queue_rest) begin
            head_tag = own_head ? queue_second : {queue_head[178], queue_head[127:120]};
        end else if (queue_write0) begin
            head_tag = {1'b0, lane0_set};
        end else begin
            head_tag = {1'b1, lane1_set};
        end
    end

    assign head_ok = lookup_ok[head_tag[8]] && !next_busy_lookup(head_tag[7:0]) && !(scan_lock && head_tag[7:0] == scan_set);
    assign lane_ok = !head_exists && (lookup_ok[0] || lookup_ok[1]);

    // Forced scan, replay, fill, lookup, then scan in a free slot. An own-slot
    // scan that would give way to a lookup of its set at the queue head lets
    // that lookup go first, since the lookup would cancel it.
    assign choose_scan      = scan_force_next && scan_ok && !(scan_yield && head_exists && head_tag[7:0] == scan_set);
    assign choose_rest      = !choose_scan && !scan_hold && !replay_ok && !fill_ok;
    assign choose_replay    = !choose_scan && !scan_hold && replay_ok;
    assign choose_fill      = !choose_scan && !scan_hold && !replay_ok && fill_ok;
    assign choose_head      = choose_rest && head_exists && head_ok;
    assign choose_lane      = choose_rest && lane_ok;
    assign choose_free_scan = choose_rest && !choose_head && !lane_ok && scan_free;

    always_comb begin
        if (choose_scan || choose_free_scan || choose_lane) begin
            choose_set = scan_set;
        end else if (choose_replay) begin
            choose_set = replay_set;
        end else if (choose_fill) begin
            choose_set = fill_set;
        end else begin
            choose_set = head_tag[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            own_scan        <= 1'b0;
            own_scan_forced <= 1'b0;
            own_replay      <= 1'b0;
            own_fill        <= 1'b0;
            own_head        <= 1'b0;
            own_lane        <= 1'b0;
            own_lane_scan   <= 1'b0;
            own_lane_go     <= '0;
        end else begin
            own_scan        <= choose_scan || choose_free_scan;
            own_scan_forced <= choose_scan;
            own_replay      <= choose_replay;
            own_fill        <= choose_fill;
            own_head        <= choose_head;
            own_lane        <= choose_lane;
            own_lane_scan   <= choose_lane && scan_free;
            own_lane_go     <= lookup_ok;
        end
    end

    always_ff @(posedge clk) begin
        own_set       <= choose_set;
        own_fill_slot <= fill_slot;
    end

    // ------------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------------

    logic           drain_enable;
    logic [3:0]     drain_key_valid;
    logic [7:0]     drain_key_set    [4];
    logic [127:0]   drain_key_data   [4];
    logic [3:0]     drain_state_valid;
    logic [7:0]     drain_state_set  [4];
    logic [63:0]    drain_state_data [4];
    logic [127:0]   sram_key   [4];
    logic [63:0]    sram_state [4];

    assign drain_enable = !sram_read && !init_busy;

    for (genvar w = 0; w < 4; w++) begin : g_way
        logic         key_enable;
        logic         key_write;
        logic [7:0]   key_address;
        logic [127:0] key_data;
        logic         state_enable;
        logic         state_write;
        logic [7:0]   state_address;

        // Initialisation writes an all-zero word, so valid is 0.
        assign key_enable    = init_busy || sram_read || drain_key_valid[w];
        assign key_write     = init_busy || !sram_read;
        assign key_address   = init_busy ? init_set : sram_read ? read_address : drain_key_set[w];
        assign key_data      = init_busy ? '0 : drain_key_data[w];
        assign state_enable  = sram_read || (drain_enable && drain_state_valid[w]);
        assign state_write   = !sram_read;
        assign state_address = sram_read ? read_address : drain_state_set[w];

        fsc_sram_tag u_key (
            .clk        (clk),
            .enable     (key_enable),
            .write      (key_write),
            .address    (key_address),
            .write_data (key_data),
            .read_data  (sram_key[w])
        );

        fsc_sram_state u_state (
            .clk        (clk),
            .enable     (state_enable),
            .write      (state_write),
            .address    (state_address),
            .write_data (drain_state_data[w]),
            .read_data  (sram_state[w])
        );
    end

    // ------------------------------------------------------------------------
    // Read stage (cycle 4)
    // ------------------------------------------------------------------------

    logic [119:0]   read_key;
    logic [50:0]    read_context;
    logic [2:0]     read_entry;
    logic [1:0]     read_way;
    logic           read_found;
    logic           read_fill_slot;
    logic [2:0]     read_key_need;
    logic [2:0]     read_state_need;
    logic [2:0]     read_evict_need;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_lookup     <= 1'b0;
            read_replay     <= 1'b0;
            read_fill       <= 1'b0;
            read_scan       <= 1'b0;
            read_scan_free  <= 1'b0;
            read_scan_yield <= 1'b0;
        end else begin
            read_lookup     <= issue_lookup;
            read_replay     <= own_replay;
            read_fill       <= own_fill;
            read_scan       <= issue_scan;
            read_scan_free  <= issue_scan_free;
            read_scan_yield <= issue_scan_yield;
        end
    end

    always_ff @(posedge clk) begin
        read_set          <= read_address;
        read_key          <= lookup_record[119:0];
        read_context      <= own_replay ? replay_context : {lookup_record[178], lookup_record[153:152], lookup_record[151:128], lookup_record[177:154]};
        read_entry        <= own_replay ? replay_entry : fill_issue_entry;
        read_way          <= replay_way;
        read_found        <= replay_found;
        read_fill_slot    <= own_fill_slot;
        read_key_need     <= issue_key_need;
        read_state_need   <= issue_state_need;
        read_evict_need   <= issue_evict_need;
    end

    assign read_valid = read_lookup || read_replay || read_fill || read_scan;

    // Scan cancel
    // A scan gives way to a lookup of its set that issues while the scan is
    // in cycle 4, or that waits in the queue or a lane register then, so that
    // the lookup is not held for it. The scan takes no effect, and the scanner
    // reads the set again later. An own slot gives way to four lookups, and
    // the scan that follows them does not. Both cases are known in cycle 4,
    // so the scan's aged ways are cleared there, and the pending-write
    // enables of cycle 5 see no cancel. A lane request that arrives while the scan is in cycle 5
    // waits one cycle instead, and issues from the queue head.
    logic           lookup_slot;
    logic           read_near;
    logic           resolve_near;
    logic           cancel_read;
    logic           read_scan_kept;

    assign lookup_slot        = own_head || (own_lane && lane_present);
    assign cancel_read        = read_scan_yield && lookup_slot && read_address == read_set;
    assign read_near          = queue_set_match || (lane0_valid && lane0_set == read_set) || (lane1_valid && lane1_set == read_set);
    assign read_scan_kept     = read_scan && !(read_scan_yield && read_near) && !cancel_read;
    assign cancel_resolve     = resolve_scan_yield && resolve_near;
    assign scan_cancel        = cancel_read || cancel_resolve;
    assign scan_commit_free   = resolve_scan_free && !cancel_resolve;
    assign scan_commit_forced = resolve_scan && !resolve_scan_free && !cancel_resolve;
    assign scan_cancel_forced = (cancel_read && !read_scan_free) || (cancel_resolve && !resolve_scan_free);

    logic [3:0]     bypass_key_valid;
    logic [127:0]   bypass_key_data   [4];
    logic [3:0]     bypass_state_valid;
    logic [63:0]    bypass_state_data [4];
    logic [3:0]     held_ways;
    logic           miss_match;
    logic [2:0]     miss_match_entry;
    logic           evict_match;
    logic [2:0]     evict_match_index;
    logic           evict_match_staged;
    logic [2:0]     evict_done_index;

    logic           hit;
    logic [1:0]     hit_way;
    logic [63:16]   selected_state;
    logic           victim_found;
    logic           victim_valid;
    logic [1:0]     victim_way;
    logic [3:0]     aged_ways;
    logic [119:0]   way_key   [4];
    logic [63:0]    way_state [4];

    fsc_bank_lookup u_lookup (
        .clk                (clk),
        .rst                (reset),
        .test_mode          (test_mode),
        .read_lookup        (read_lookup),
        .read_replay        (read_replay),
        .read_fill          (read_fill),
        .read_scan          (read_scan_kept),
        .read_key           (read_key),
        .read_way           (read_way),
        .held_ways          (held_ways),
        .now                (now),
        .timeout            (timeout),
        .sram_key           (sram_key),
        .sram_state         (sram_state),
        .bypass_key_valid   (bypass_key_valid),
        .bypass_key_data    (bypass_key_data),
        .bypass_state_valid (bypass_state_valid),
        .bypass_state_data  (bypass_state_data),
        .hit                (hit),
        .hit_way            (hit_way),
        .selected_state     (selected_state),
        .victim_found       (victim_found),
        .victim_valid       (victim_valid),
        .victim_way         (victim_way),
        .aged_ways          (aged_ways),
        .way_key            (way_key),
        .way_state          (way_state)
    );

    // ------------------------------------------------------------------------
    // Resolve stage (cycle 5)
    // ------------------------------------------------------------------------

    logic [119:0]   resolve_key;
    logic [50:0]    resolve_context;
    logic [2:0]     resolve_entry;
    logic [1:0]     resolve_way;
    logic           resolve_found;
    logic [2:0]     resolve_key_need;
    logic [2:0]     resolve_state_need;
    logic [2:0]     resolve_evict_need;
    logic [15:0]    resolve_now;
    logic           resolve_miss_match;
    logic [2:0]     resolve_miss_entry;
    logic           resolve_evict_match;
    logic [2:0]     resolve_evict_index;
    logic           resolve_evict_staged;

    always_ff @(posedge clk) begin
        if (reset) begin
            resolve_lookup       <= 1'b0;
            resolve_replay       <= 1'b0;
            resolve_fill         <= 1'b0;
            resolve_scan         <= 1'b0;
            resolve_scan_free    <= 1'b0;
            resolve_scan_yield   <= 1'b0;
            resolve_scan_dropped <= 1'b0;
        end else begin
            resolve_lookup       <= read_lookup;
            resolve_replay       <= read_replay;
            resolve_fill         <= read_fill;
            resolve_scan         <= read_scan && !cancel_read;
            resolve_scan_free    <= read_scan_free && !cancel_read;
            resolve_scan_yield   <= read_scan_yield && !cancel_read;
            resolve_scan_dropped <= read_scan && cancel_read;
        end
    end

    // An evict record that leaves in the read cycle no longer holds the key.
    always_ff @(posedge clk) begin
        resolve_set          <= read_set;
        resolve_near         <= read_near;
        resolve_key          <= read_key;
        resolve_context      <= read_context;
        resolve_entry        <= read_entry;
        resolve_way          <= read_way;
        resolve_found        <= read_found;
        resolve_fill_slot    <= read_fill_slot;
        resolve_key_need     <= read_key_need;
        resolve_state_need   <= read_state_need;
        resolve_evict_need   <= read_evict_need;
        resolve_now          <= now;
        resolve_miss_match   <= miss_match;
        resolve_miss_entry   <= miss_match_entry;
        resolve_evict_match  <= evict_match && (evict_match_staged || !(evict_done && evict_done_index == evict_match_index));
        resolve_evict_index  <= evict_match_index;
        resolve_evict_staged <= evict_match_staged;
    end

    assign resolve_valid = resolve_lookup || resolve_replay || resolve_fill || resolve_scan;

    // Outcome
    logic           outcome_park;
    logic           outcome_hit;
    logic           outcome_miss;
    logic           outcome_wait;
    logic           outcome_fill;
    logic           outcome_respond;
    logic           evict_still_live;

    assign outcome_park    = resolve_lookup && resolve_miss_match;
    assign outcome_hit     = resolve_lookup && !resolve_miss_match && hit;
    assign outcome_miss    = resolve_lookup && !resolve_miss_match && !hit;
    assign outcome_wait    = outcome_miss && resolve_evict_match && (evict_still_live || resolve_evict_staged);
    assign outcome_fill    = resolve_fill && victim_found;
    assign outcome_respond = outcome_hit || resolve_replay;
    assign fill_done       = outcome_fill;

    // State update
    logic [1:0]     resolve_op;
    logic [23:0]    resolve_wstate;
    logic [23:0]    new_count;
    logic [23:0]    new_conn;
    logic [63:0]    new_state;
    logic [63:0]    fill_state;
    logic [119:0]   fill_key;
    logic [127:0]   fill_key_word;

    assign resolve_op     = resolve_context[49:48];
    assign resolve_wstate = resolve_context[47:24];
    assign new_count      = resolve_op[1] ? 24'd1 : selected_state[63:40] + 24'd1;
    assign new_conn       = resolve_op[0] ? resolve_wstate : selected_state[39:16];
    assign new_state      = {new_count, new_conn, resolve_now};
    assign fill_state     = resolve_fill_found ? resolve_fill_state : {48'b0, resolve_now};
    assign fill_key_word  = {1'b1, resolve_now[15:9], fill_key};

    // Pending writes
    logic [3:0]     victim_mask;
    logic           write_state_valid;
    logic [1:0]     write_state_way;
    logic [3:0]     push_ways;

    assign victim_mask       = 4'b0001 << victim_way;
    assign write_key_mask    = outcome_fill ? victim_mask : resolve_scan ? aged_ways : 4'b0000;
    assign write_state_valid = outcome_hit || resolve_replay || outcome_fill;
    assign write_state_way   = outcome_hit ? hit_way : resolve_replay ? resolve_way : victim_way;
    assign push_ways         = (outcome_fill && victim_valid) ? victim_mask : resolve_scan ? aged_ways : 4'b0000;

    assign state_mask = write_state_valid ? 4'b0001 << write_state_way : 4'b0000;

    fsc_bank_pending #(
        .WIDTH   (128),
        .ENTRIES (4)
    ) u_pending_key (
        .clk           (clk),
        .rst           (reset),
        .test_mode     (test_mode),
        .issue_valid   (sram_read),
        .issue_set     (read_address),
        .reserve_count (issue_key_need),
        .drain_enable  (drain_enable),
        .avail         (key_avail),
        .empty         (key_empty),
        .drain_valid   (drain_key_valid),
        .drain_set     (drain_key_set),
        .drain_data    (drain_key_data),
        .bypass_valid  (bypass_key_valid),
        .bypass_data   (bypass_key_data),
        .release_count (resolve_key_need),
        .write_set     (resolve_set),
        .write_ways    (write_key_mask),
        .write_data    (resolve_fill ? fill_key_word : 128'b0)
    );

    fsc_bank_pending #(
        .WIDTH   (64),
        .ENTRIES (4)
    ) u_pending_state (
        .clk           (clk),
        .rst           (reset),
        .test_mode     (test_mode),
        .issue_valid   (sram_read),
        .issue_set     (read_address),
        .reserve_count (issue_state_need),
        .drain_enable  (drain_enable),
        .avail         (state_avail),
        .empty         (state_empty),
        .drain_valid   (drain_state_valid),
        .drain_set     (drain_state_set),
        .drain_data    (drain_state_data),
        .bypass_valid  (bypass_state_valid),
        .bypass_data   (bypass_state_data),
        .release_count (resolve_state_need),
        .write_set     (resolve_set),
        .write_ways    (state_mask),
        .write_data    (resolve_fill ? fill_state : new_state)
    );

    fsc_bank_miss u_miss (
        .clk               (clk),
        .rst               (reset),
        .test_mode         (test_mode),
        .bank_id           (bank_id),
        .issue_lookup      (issue_lookup),
        .entry_credit      (entry_credit),
        .slot_credit       (slot_credit),
        .fill_entry        (fill_entry),
        .fill_set          (fill_set),
        .replay_issue      (own_replay),
        .replay_valid      (replay_valid),
        .replay_entry      (replay_entry),
        .replay_set        (replay_set),
        .replay_way        (replay_way),
        .replay_found      (replay_found),
        .replay_context    (replay_context),
        .read_lookup       (read_lookup),
        .compare_key       (read_key),
        .match_found       (miss_match),
        .match_entry       (miss_match_entry),
        .held_set          (read_address),
        .held_ways         (held_ways),
        .resolve_lookup    (resolve_lookup),
        .park_valid        (outcome_park),
        .park_entry        (resolve_miss_entry),
        .alloc_valid       (outcome_miss),
        .alloc_wait        (outcome_wait),
        .alloc_evict_index (resolve_evict_index),
        .alloc_key         (resolve_key),
        .alloc_set         (resolve_set),
        .park_context      (resolve_context),
        .filled_valid      (outcome_fill),
        .filled_entry      (resolve_entry),
        .filled_way        (victim_way),
        .filled_found      (resolve_fill_found),
        .resolve_entry     (resolve_entry),
        .resolve_key       (fill_key),
        .evict_done        (evict_done),
        .evict_done_index  (evict_done_index),
        .om_valid          (om_valid),
        .om_data           (om_data),
        .om_ready          (om_ready)
    );

    fsc_bank_evict u_evict (
        .clk           (clk),
        .rst           (reset),
        .test_mode     (test_mode),
        .bank_id       (bank_id),
        .reserve_count (issue_evict_need),
        .avail         (evict_avail),
        .compare_key   (read_key),
        .match_found   (evict_match),
        .match_index   (evict_match_index),
        .match_staged  (evict_match_staged),
        .release_count (resolve_evict_need),
        .stage_ways    (push_ways),
        .stage_aged    (resolve_scan),
        .stage_set     (resolve_set),
        .way_key       (way_key),
        .way_state     (way_state),
        .staging_busy  (staging_busy),
        .staging_set   (staging_set),
        .live_query    (resolve_evict_index),
        .live_answer   (evict_still_live),
        .done          (evict_done),
        .done_index    (evict_done_index),
        .oe_valid      (oe_valid),
        .oe_data       (oe_data),
        .oe_ready      (oe_ready)
    );

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    logic [QCW-1:0] queue_credit_count;
    logic [1:0]     fill_credit_count;
    logic           queue_credit_send;
    logic           fill_credit_send;
    logic           response_return;

    assign queue_credit_send = ready && queue_credit_count != '0;
    assign fill_credit_send  = ready && fill_credit_count != '0;
    assign response_return   = resolve_lookup && !outcome_hit;

    // The credit counts start full, so the credits of the empty queue and
    // fill buffer go out one per cycle once the walk is over.
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_credit_count <= QCW'(REQ_QUEUE_DEPTH);
            fill_credit_count  <= 2'd2;
        end else begin
            queue_credit_count <= queue_credit_count + QCW'(issue_lookup) - QCW'(queue_credit_send);
            fill_credit_count  <= fill_credit_count + 2'(fill_done) - 2'(fill_credit_send);
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_response_credit
        always_ff @(posedge clk) begin
            if (reset) begin
                response_credit[p] <= '0;
            end else begin
                response_credit[p] <= response_credit[p] + 3'(response_credit_in[p]) - 3'((issue_lookup && lookup_port == 1'(p)) || (own_replay && replay_port == 1'(p))) + 3'(response_return && resolve_context[50] == 1'(p));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank response register
    // ------------------------------------------------------------------------

    logic           link_ready;
    logic           link_credit;
    logic           link_port;
    logic           link_valid;
    logic [95:0]    link_data;
    logic           fill_credit_pulse;
    logic [1:0]     response_status;

    assign response_status = outcome_hit ? 2'd0 : resolve_found ? 2'd1 : 2'd2;

    always_ff @(posedge clk) begin
        if (reset) begin
            link_ready        <= 1'b0;
            link_credit       <= 1'b0;
            link_valid        <= 1'b0;
            fill_credit_pulse <= 1'b0;
        end else begin
            link_ready        <= ready;
            link_credit       <= queue_credit_send;
            link_valid        <= outcome_respond;
            fill_credit_pulse <= fill_credit_send;
        end
    end

    always_ff @(posedge clk) begin
        link_port <= resolve_context[50];
        link_data <= {resolve_replay, bank_id, outcome_hit ? hit_way : resolve_way, response_status, resolve_context[23:0], new_state};
    end

    assign rl_w = {rl_e, link_ready, link_credit, link_port, link_valid, link_data};
    assign fc_e = {fc_w, fill_credit_pulse};

endmodule
