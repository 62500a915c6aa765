// ============================================================================
// fsc_bank_scan_tb.sv
// Own-slot timing of the bank scanner
// ============================================================================

`timescale 1ns/1ps

module fsc_bank_scan_tb;

    logic       clk = 1'b0;
    logic       rst = 1'b1;
    logic       init_busy;
    logic [7:0] init_set;
    logic       ready;
    logic       age_enable = 1'b0;
    logic       scan_issue;
    logic       scan_issue_forced;
    logic       scan_commit_free;
    logic       scan_commit_forced;
    logic       scan_cancel;
    logic       scan_cancel_forced;
    logic [7:0] scan_set;

    // The stand-in issues no lookup while the scan waits, so no give-way
    // comes from a lookup that keeps the scan out. The slice testbench covers
    // those.
    logic       scan_kept_out = 1'b0;
    logic       scan_yield;
    logic       scan_early;
    logic       scan_force;
    logic       scan_force_next;

    fsc_bank_scan dut (.*);

    always #1 clk = ~clk;

    // ------------------------------------------------------------------------
    // Bank stand-in
    // ------------------------------------------------------------------------

    // A scan is chosen in one cycle, issues in the next and is in cycle 4 and
    // cycle 5 after that, and only one is in flight. The forced scan issues
    // force_wait cycles after the own slot comes due. With lookup_stage at 4
    // or 5, a lookup of the scan's set meets every scan that may give way in
    // that cycle and cancels it. A positive lookup_left limits the number of
    // such cancels, and a negative one leaves it open.
    int         cycle         = 0;
    int         force_wait    = 1;
    int         free_at       = -1;
    int         lookup_stage  = 0;
    int         lookup_left   = -1;
    int         due_cycles    = 0;
    bit         own_scan      = 1'b0;
    bit         own_forced    = 1'b0;
    bit         read_scan     = 1'b0;
    bit         read_free     = 1'b0;
    bit         read_yield    = 1'b0;
    bit         resolve_scan  = 1'b0;
    bit         resolve_free  = 1'b0;
    bit         resolve_yield = 1'b0;
    logic [7:0] read_set;
    logic [7:0] resolve_set;

    wire in_flight      = own_scan || read_scan || resolve_scan;
    wire lookup_meets   = lookup_left != 0;
    wire cancel_read    = read_scan && read_yield && lookup_stage == 4 && lookup_meets;
    wire cancel_resolve = resolve_scan && resolve_yield && lookup_stage == 5 && lookup_meets;

    assign scan_issue         = own_scan;
    assign scan_issue_forced  = own_scan && own_forced;
    assign scan_commit_free   = resolve_scan && resolve_free && !cancel_resolve;
    assign scan_commit_forced = resolve_scan && !resolve_free && !cancel_resolve;
    assign scan_cancel        = cancel_read || cancel_resolve;
    assign scan_cancel_forced = (cancel_read && !read_free) || (cancel_resolve && !resolve_free);

    always @(posedge clk) begin
        if (rst) begin
            own_scan     <= 1'b0;
            read_scan    <= 1'b0;
            resolve_scan <= 1'b0;
            due_cycles   <= 0;
        end else begin
            cycle      <= cycle + 1;
            due_cycles <= scan_force_next ? due_cycles + 1 : 0;
            if (scan_cancel && lookup_left > 0)
                lookup_left <= lookup_left - 1;

            own_scan <= 1'b0;
            if (!in_flight && scan_force_next && due_cycles + 1 >= force_wait) begin
                own_scan   <= 1'b1;
                own_forced <= 1'b1;
            end else if (!in_flight && !scan_force_next && scan_early && cycle == free_at) begin
                own_scan   <= 1'b1;
                own_forced <= 1'b0;
            end

            read_scan     <= own_scan;
            read_free     <= own_scan && !own_forced;
            read_yield    <= own_scan && (!own_forced || scan_yield);
            read_set      <= scan_set;
            resolve_scan  <= read_scan && !cancel_read;
            resolve_free  <= read_free && !cancel_read;
            resolve_yield <= read_yield && !cancel_read;
            resolve_set   <= read_set;
        end
    end

    // ------------------------------------------------------------------------
    // Port checks
    // ------------------------------------------------------------------------

    int         errors         = 0;
    int         forced_count   = 0;
    int         last_forced    = 0;
    int         kept_forced    = -1000;
    int         last_due       = 0;
    int         cancel_count   = 0;
    int         forced_commits = 0;
    logic [7:0] forced_set;
    bit         after_cancel   = 1'b0;
    bit         after_forced   = 1'b0;
    bit         due_before     = 1'b0;
    logic [7:0] cancel_set;

    task automatic report_error(string text);
        if (errors < 16)
            $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    // Log of forced scans, -1 for a cancel or commit that did not happen
    int         scan_issued    [$];
    bit         scan_yielded   [$];
    logic [7:0] scan_read_set  [$];
    int         scan_cancelled [$];
    int         scan_committed [$];

    // Scan events
    always @(posedge clk) begin
        if (!rst) begin
            if (scan_issue_forced) begin
                forced_count <= forced_count + 1;
                last_forced  <= cycle;
                kept_forced  <= cycle;
                forced_set   <= scan_set;
                scan_issued.push_back(cycle);
                scan_yielded.push_back(scan_yield);
                scan_read_set.push_back(scan_set);
                scan_cancelled.push_back(-1);
                scan_committed.push_back(-1);
            end
            if (scan_cancel)
                cancel_count <= cancel_count + 1;

            // Only one scan is in flight, so the event belongs to the last one
            if (scan_cancel_forced) begin
                kept_forced <= -1000;
                scan_cancelled[scan_cancelled.size() - 1] = cycle;
            end
            if (scan_commit_forced) begin
                forced_commits <= forced_commits + 1;
                scan_committed[scan_committed.size() - 1] = cycle;
            end
            after_cancel <= scan_cancel;
            after_forced <= scan_cancel_forced;
            cancel_set   <= cancel_read ? read_set : resolve_set;
            due_before   <= scan_force_next;
            if (scan_force_next && !due_before)
                last_due <= cycle;
        end
    end

    // No free-slot scan in flight when the own slot comes due
    always @(posedge clk) begin
        if (!rst && (read_free && read_scan || resolve_free && resolve_scan) && scan_force_next)
            report_error("the own slot comes due while a free-slot scan is in flight");
    end

    // Own slot at least 16 cycles after a forced scan that took effect
    always @(posedge clk) begin
        if (!rst && scan_force_next && !due_before && cycle - kept_forced < 16)
            report_error($sformatf("the own slot comes due less than 16 cycles after the forced scan of cycle %0d",
                                   kept_forced));
    end

    // Cancelled scan read again, own slot due at once
    always @(posedge clk) begin
        if (!rst && after_cancel && scan_set !== cancel_set)
            report_error($sformatf("after a cancel the scanner is at set %0d, not %0d", scan_set, cancel_set));
        if (!rst && after_forced && age_enable && !scan_force_next)
            report_error("the own slot is not due in the cycle after a cancelled forced scan");
    end

    // Give-way count
    // The count saturates at four, since the bank cancels no scan that holds
    // lookups. A mismatch is reported in its first cycle only.
    int yield_cancels = 0;
    bit yield_wrong   = 1'b0;
    bit yield_model;

    assign yield_model = yield_cancels < 4;

    always @(posedge clk) begin
        if (rst) begin
            yield_cancels <= 0;
            yield_wrong   <= 1'b0;
        end else begin
            yield_wrong <= scan_yield !== yield_model;
            if (scan_yield !== yield_model && !yield_wrong)
                report_error($sformatf("scan_yield is %b after %0d forced-scan cancels since the last forced commit or aging pause",
                                       scan_yield, yield_cancels));

            if (!age_enable || scan_commit_forced)
                yield_cancels <= 0;
            else if (scan_cancel_forced && yield_cancels < 4)
                yield_cancels <= yield_cancels + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_forced();
        int seen;
        seen = forced_count;
        while (forced_count == seen)
            @(posedge clk);
    endtask

    task automatic wait_commit();
        int seen;
        seen = forced_commits;
        while (forced_commits == seen)
            @(posedge clk);
    endtask

    // One own slot against lookups of its set
    // Call it after a forced scan took effect. The lookups make at most
    // lookups cancels, or any number for -1. Aging pauses for five cycles at
    // cancel pause_after, or pause_delay cycles after that cancel.
    int slot_origin = -1;

    task automatic own_slot_lookups(int stage, int lookups, int pause_after = 0, int pause_delay = 0);
        int         first;
        int         last;
        int         commits;
        int         cancels;
        int         expected;
        bit         last_yield;
        logic [7:0] set_read;

        first    = scan_issued.size();
        commits  = forced_commits;
        set_read = scan_read_set[first - 1] + 8'd1;

        @(negedge clk);
        lookup_stage = stage;
        lookup_left  = lookups;

        cancels = 0;
        while (forced_commits == commits && scan_issued.size() - first <= 12) begin
            @(negedge clk);
            if (scan_cancel_forced) begin
                cancels++;
                if (cancels == pause_after) begin
                    repeat (pause_delay)
                        @(negedge clk);
                    age_enable = 1'b0;
                    repeat (5)
                        @(negedge clk);
                    age_enable = 1'b1;
                end
            end
        end
        lookup_stage = 0;
        lookup_left  = -1;

        // Expected give-way
        last       = scan_issued.size() - 1;
        expected   = lookups < 0 ? pause_after + 4 : lookups;
        last_yield = lookups >= 0;

        if (forced_commits == commits)
            report_error($sformatf("cycle-%0d lookups: no forced scan of the own slot took effect in %0d issues",
                                   stage, last - first + 1));
        if (last - first != expected)
            report_error($sformatf("cycle-%0d lookups: the own slot issued %0d forced scans, not %0d",
                                   stage, last - first + 1, expected + 1));
        if (slot_origin >= 0 && scan_issued[first] != slot_origin + 64)
            report_error($sformatf("the own slot came %0d cycles after the one before, not 64",
                                   scan_issued[first] - slot_origin));

        for (int index = first; index <= last; index++) begin
            int number;
            bit yield_expected;
            number         = index - first + 1;
            yield_expected = number <= expected || last_yield;

            if (scan_read_set[index] !== set_read)
                report_error($sformatf("cycle-%0d lookups: forced scan %0d of the own slot reads set %0d, not %0d",
                                       stage, number, scan_read_set[index], set_read));
            if (scan_yielded[index] != yield_expected)
                report_error($sformatf("cycle-%0d lookups: forced scan %0d of the own slot is issued with scan_yield %b, not %b",
                                       stage, number, scan_yielded[index], yield_expected));

            if (number <= expected) begin
                if (scan_cancelled[index] != scan_issued[index] + stage - 3)
                    report_error($sformatf("cycle-%0d lookups: forced scan %0d of the own slot, issued in cycle %0d, is cancelled in cycle %0d, not %0d",
                                           stage, number, scan_issued[index], scan_cancelled[index], scan_issued[index] + stage - 3));
                if (index < last && number != pause_after && scan_issued[index + 1] != scan_cancelled[index] + 2)
                    report_error($sformatf("cycle-%0d lookups: forced scan %0d of the own slot is issued %0d cycles after the cancel, not 2",
                                           stage, number + 1, scan_issued[index + 1] - scan_cancelled[index]));
            end else if (scan_cancelled[index] != -1 || scan_committed[index] != scan_issued[index] + 2) begin
                report_error($sformatf("cycle-%0d lookups: forced scan %0d of the own slot, issued in cycle %0d, is cancelled in cycle %0d and takes effect in cycle %0d, not in cycle %0d",
                                       stage, number, scan_issued[index], scan_cancelled[index], scan_committed[index],
                                       scan_issued[index] + 2));
            end
        end

        // The grid holds when the own slot kept at most 47 cycles
        slot_origin = scan_issued[last] - scan_issued[first] <= 46 ? scan_issued[first] : -1;
    endtask

    int short_waits [3] = '{6, 40, 47};
    int long_waits  [3] = '{48, 70, 100};

    initial begin
        wait_cycles(4);
        rst = 1'b0;
        wait (ready);
        age_enable = 1'b1;
        wait_forced();

        // Free-slot scan at every offset after a forced scan
        for (int offset = 50; offset <= 66; offset++) begin
            wait_forced();
            free_at = last_forced + offset;
            wait_forced();
        end
        free_at = -1;

        // Short waits keep the 64-cycle grid
        foreach (short_waits[index]) begin
            int first;
            int offset;
            force_wait = short_waits[index];
            wait_forced();
            first = last_forced;
            for (int n = 1; n <= 24; n++) begin
                wait_forced();
                offset = last_forced - (first + 64 * n);
                if (offset != 0)
                    report_error($sformatf("with %0d-cycle waits forced scan %0d is %0d cycles off the 64-cycle grid",
                                           force_wait, n, offset));
            end
        end
        force_wait = 1;

        // Long waits, one own slot each
        // The own slot that follows is checked against the 16-cycle limit above.
        foreach (long_waits[index]) begin
            wait_forced();
            force_wait = long_waits[index];
            wait_forced();
            force_wait = 1;
            if (last_forced - last_due != long_waits[index])
                report_error($sformatf("the forced scan waited %0d cycles, not %0d",
                                       last_forced - last_due, long_waits[index]));
            wait_forced();
        end

        // Cancelled free-slot scan, in cycle 4 and in cycle 5
        for (int stage = 4; stage <= 5; stage++) begin
            int visit;
            int cancels;
            logic [7:0] set_read;
            wait_forced();
            visit = last_forced;
            wait_cycles(3);
            cancels      = cancel_count;
            lookup_stage = stage;
            free_at      = visit + 20;
            while (cycle != visit + 21)
                @(posedge clk);
            set_read = scan_set;
            wait_cycles(3);
            if (cancel_count != cancels + 1 || scan_set != set_read)
                report_error($sformatf("cycle-%0d lookup: %0d free-slot scans cancelled and the scanner at set %0d, not one and set %0d",
                                       stage, cancel_count - cancels, scan_set, set_read));
            lookup_stage = 0;
            free_at      = -1;
            wait_forced();
            if (last_forced - visit > 64)
                report_error($sformatf("the own slot came %0d cycles after the last scan that took effect",
                                       last_forced - visit));
            if (forced_set != set_read)
                report_error($sformatf("the forced scan reads set %0d, not the cancelled set %0d", forced_set, set_read));
        end

        // Own slot against lookups of its set
        wait_commit();
        slot_origin = last_forced;
        for (int stage = 4; stage <= 5; stage++) begin
            own_slot_lookups(stage, -1);
            own_slot_lookups(stage, -1);

            // Count starts again after a forced scan took effect
            for (int lookups = 1; lookups <= 3; lookups++) begin
                own_slot_lookups(stage, lookups);
                own_slot_lookups(stage, -1);
            end

            // Aging paused in the cycle of a cancel, and one cycle later
            for (int delay = 0; delay <= 1; delay++) begin
                own_slot_lookups(stage, -1, 4, delay);
                own_slot_lookups(stage, -1, 2, delay);
            end
        end

        // Own slot with no lookup
        begin
            logic [7:0] set_read;
            set_read = scan_read_set[scan_read_set.size() - 1] + 8'd1;
            wait_forced();
            if (scan_yielded[scan_yielded.size() - 1] !== 1'b1 || forced_set !== set_read)
                report_error($sformatf("after the lookups the forced scan reads set %0d with scan_yield %b, not set %0d with scan_yield 1",
                                       forced_set, scan_yielded[scan_yielded.size() - 1], set_read));
            if (slot_origin >= 0 && last_forced != slot_origin + 64)
                report_error($sformatf("the own slot came %0d cycles after the one before, not 64", last_forced - slot_origin));
        end

        if (errors == 0)
            $display("SCAN SLOT PASS");
        else
            $display("SCAN SLOT FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("ERROR watchdog");
        $display("SCAN SLOT FAIL");
        $finish;
    end

endmodule
