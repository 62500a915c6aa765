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
    logic       scan_cancel;
    logic       scan_cancel_forced;
    logic [7:0] scan_set;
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
    // that cycle and cancels it.
    int         cycle         = 0;
    int         force_wait    = 1;
    int         free_at       = -1;
    int         lookup_stage  = 0;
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
    wire cancel_read    = read_scan && read_yield && lookup_stage == 4;
    wire cancel_resolve = resolve_scan && resolve_yield && lookup_stage == 5;

    assign scan_issue         = own_scan;
    assign scan_issue_forced  = own_scan && own_forced;
    assign scan_commit_free   = resolve_scan && resolve_free && !cancel_resolve;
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
    int         forced_cancels = 0;
    int         last_cancel    = 0;
    bit         forced_yield;
    logic [7:0] forced_set;
    bit         retry_due      = 1'b0;
    bit         after_cancel   = 1'b0;
    bit         after_forced   = 1'b0;
    bit         due_before     = 1'b0;
    logic [7:0] cancel_set;

    task automatic report_error(string text);
        if (errors < 16)
            $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endtask

    // Scan events
    always @(posedge clk) begin
        if (!rst) begin
            if (scan_issue_forced) begin
                forced_count <= forced_count + 1;
                last_forced  <= cycle;
                kept_forced  <= cycle;
                forced_yield <= scan_yield;
                forced_set   <= scan_set;
                retry_due    <= 1'b0;
            end
            if (scan_cancel)
                cancel_count <= cancel_count + 1;
            if (scan_cancel_forced) begin
                forced_cancels <= forced_cancels + 1;
                last_cancel    <= cycle;
                kept_forced    <= -1000;
                retry_due      <= 1'b1;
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
        if (!rst && after_forced && !scan_force_next)
            report_error("the own slot is not due in the cycle after a cancelled forced scan");
    end

    // Only the retry of a cancelled forced scan holds its lookups
    bit yield_wrong = 1'b0;

    always @(posedge clk) begin
        if (!rst) begin
            yield_wrong <= scan_yield !== !retry_due;
            if (scan_yield !== !retry_due && !yield_wrong && retry_due)
                report_error($sformatf("scan_yield is %b while a retry is due", scan_yield));
            if (scan_yield !== !retry_due && !yield_wrong && !retry_due)
                report_error($sformatf("scan_yield is %b with no retry due", scan_yield));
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

        // Cancelled own-slot scan and its retry
        for (int stage = 4; stage <= 5; stage++) begin
            int taken;
            int cancelled;
            int retry;
            int cancels;
            logic [7:0] set_read;
            wait_forced();
            taken = last_forced;
            wait_cycles(3);
            cancels      = forced_cancels;
            lookup_stage = stage;
            wait_forced();
            cancelled = last_forced;
            set_read  = forced_set;

            // The lookup stays until the retry is past cycle 5
            wait_forced();
            retry = last_forced;
            wait_cycles(3);
            lookup_stage = 0;
            if (forced_cancels != cancels + 1 || last_cancel != cancelled + stage - 3)
                report_error($sformatf("cycle-%0d lookup: %0d forced scans cancelled, the last in cycle %0d, not one in cycle %0d",
                                       stage, forced_cancels - cancels, last_cancel, cancelled + stage - 3));
            if (forced_yield || forced_set != set_read)
                report_error($sformatf("the retry reads set %0d with scan_yield %b, not set %0d with scan_yield 0",
                                       forced_set, forced_yield, set_read));

            wait_forced();
            if (!forced_yield || forced_set != set_read + 8'd1)
                report_error($sformatf("after the retry the forced scan reads set %0d with scan_yield %b, not set %0d with scan_yield 1",
                                       forced_set, forced_yield, set_read + 8'd1));
            if (last_forced - retry > 64)
                report_error($sformatf("the own slot came %0d cycles after the retry", last_forced - retry));
            if (last_forced - taken != 128)
                report_error($sformatf("the own slot after the retry came %0d cycles after the last scan that took effect before the cancel, not 128",
                                       last_forced - taken));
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
