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
    logic [7:0] scan_set;
    logic       scan_early;
    logic       scan_force;
    logic       scan_force_next;

    fsc_bank_scan dut (.*);

    always #1 clk = ~clk;

    // ------------------------------------------------------------------------
    // Bank stand-in
    // ------------------------------------------------------------------------

    // A scan is chosen in one cycle, issues in the next and resolves two
    // cycles later, and only one is in flight. The forced scan waits
    // force_delay cycles for its resources after the own slot comes due.
    int     cycle        = 0;
    int     force_delay  = 0;
    int     free_at      = -1;
    bit     cancel_read  = 1'b0;
    bit     own_scan     = 1'b0;
    bit     own_forced   = 1'b0;
    bit     read_scan    = 1'b0;
    bit     read_free    = 1'b0;
    bit     resolve_scan = 1'b0;
    bit     resolve_free = 1'b0;
    int     due_cycles   = 0;
    int     errors       = 0;
    int     forced_count = 0;
    int     last_forced  = 0;
    logic [7:0] set_before;

    wire in_flight   = own_scan || read_scan || resolve_scan;
    wire read_cancel = read_scan && read_free && cancel_read;

    assign scan_issue        = own_scan;
    assign scan_issue_forced = own_scan && own_forced;
    assign scan_commit_free  = resolve_scan && resolve_free;
    assign scan_cancel       = read_cancel;

    always @(posedge clk) begin
        if (rst) begin
            own_scan     <= 1'b0;
            read_scan    <= 1'b0;
            resolve_scan <= 1'b0;
            due_cycles   <= 0;
        end else begin
            cycle <= cycle + 1;
            due_cycles <= scan_force_next ? due_cycles + 1 : 0;
            own_scan   <= 1'b0;
            if (!in_flight && scan_force_next && due_cycles >= force_delay) begin
                own_scan   <= 1'b1;
                own_forced <= 1'b1;
            end else if (!in_flight && !scan_force_next && scan_early && cycle == free_at) begin
                own_scan   <= 1'b1;
                own_forced <= 1'b0;
            end
            read_scan    <= own_scan;
            read_free    <= own_scan && !own_forced;
            resolve_scan <= read_scan && !read_cancel;
            resolve_free <= read_free && !read_cancel;
            if (scan_issue_forced) begin
                forced_count <= forced_count + 1;
                last_forced  <= cycle;
            end
        end
    end

    // A free scan in flight must never meet the own slot
    always @(posedge clk) begin
        if (!rst && (read_free && read_scan || resolve_free && resolve_scan) && scan_force_next) begin
            if (errors < 4)
                $display("ERROR cycle %0d: the own slot comes due while a free-slot scan is in flight", cycle);
            errors++;
        end
    end

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_forced();
        int seen;
        seen = forced_count;
        while (forced_count == seen)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        wait_cycles(4);
        rst = 1'b0;
        wait (ready);
        age_enable = 1'b1;
        wait_forced();

        // A free-slot scan started at every offset after a forced scan
        for (int offset = 50; offset <= 66; offset++) begin
            int start;
            wait_forced();
            start   = last_forced;
            free_at = start + offset;
            wait_forced();
        end
        free_at = -1;

        // Forced scans that each wait six cycles keep their 64-cycle grid
        force_delay = 6;
        wait_forced();
        begin
            int first;
            int late;
            first = last_forced;
            for (int n = 1; n <= 40; n++) begin
                wait_forced();
                late = last_forced - (first + 64 * n);
                if (late > 0) begin
                    if (errors < 8)
                        $display("ERROR forced scan %0d issues %0d cycles after its place on the 64-cycle grid", n, late);
                    errors++;
                end
            end
        end
        force_delay = 0;

        // A cancelled free-slot scan reads its set again and does not put the
        // own slot off
        wait_forced();
        begin
            int visit;
            visit       = last_forced;
            cancel_read = 1'b1;
            free_at     = visit + 20;
            while (cycle != visit + 21)
                @(posedge clk);
            set_before = scan_set;
            wait_cycles(3);
            if (scan_set != set_before) begin
                $display("ERROR cancelled scan: scanner at set %0d, not %0d", scan_set, set_before);
                errors++;
            end
            cancel_read = 1'b0;
            free_at     = -1;
            wait_forced();
            if (last_forced - visit > 64) begin
                $display("ERROR the own slot came %0d cycles after the last scan that took effect", last_forced - visit);
                errors++;
            end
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
