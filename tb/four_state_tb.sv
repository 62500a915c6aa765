// ============================================================================
// four_state_tb.sv
// Control outputs known after each reset, in Icarus
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    // Live cycles after release, from the interface specification
    localparam int CORE_LIVE   = 265;
    localparam int FILL_LIVE   = 266;
    localparam int IDLE_CYCLES = 400;
    localparam int AHB_CYCLES  = 100;

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n;
    logic         hresetn;
    logic [15:0]  time_gray;
    logic         scan_en;
    logic         test_mode;
    logic [9:0]   scan_in;
    wire  [9:0]   scan_out;

    logic         req0_valid;
    logic [119:0] req0_key;
    logic [23:0]  req0_handle;
    logic [1:0]   req0_op;
    logic [23:0]  req0_wstate;
    wire          req0_credit;
    logic         req1_valid;
    logic [119:0] req1_key;
    logic [23:0]  req1_handle;
    logic [1:0]   req1_op;
    logic [23:0]  req1_wstate;
    wire          req1_credit;
    wire          rsp0_valid;
    wire  [95:0]  rsp0_data;
    wire          rsp1_valid;
    wire  [95:0]  rsp1_data;

    logic         hdr_in_valid;
    logic [511:0] hdr_in_data;
    wire          hdr_out_valid;
    wire  [511:0] hdr_out_data;

    wire          miss_valid;
    logic         miss_ready;
    wire  [135:0] miss_data;
    logic         fill_valid;
    wire          fill_ready;
    logic [255:0] fill_data;
    wire          evict_valid;
    logic         evict_ready;
    wire  [255:0] evict_data;

    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [2:0]   hburst;
    logic [3:0]   hprot;
    logic [31:0]  hwdata;
    logic         hready;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;

    // The offset keeps the AHB edges drifting against the core edges
    always #0.42 clk = ~clk;

    initial begin
        #0.3183;
        forever #1.0 hclk = ~hclk;
    end

    fsc_slice dut (.*);

    // ========================================================================
    // Checks
    // ========================================================================

    int  failures = 0;
    int  core_cycle = 0;
    int  core_live = -1;
    int  ahb_live = -1;
    int  first_credit = -1;
    int  first_fill_ready = -1;
    bit  shift_check = 1'b0;

    function automatic bit known(input logic value);
        return !$isunknown(value);
    endfunction

    string phase = "power-up";

    // Only the first unknown sample of each port in each phase is printed
    bit reported [10];

    task automatic report(input int port_id, input string port, input string phase, input int cycle);
        failures++;
        if (!reported[port_id]) begin
            reported[port_id] = 1'b1;
            $display("ERROR %s is unknown from cycle %0d of %s", port, cycle, phase);
        end
    endtask

    task automatic new_phase(input string name);
        phase = name;
        for (int port_id = 0; port_id < 10; port_id++) begin
            reported[port_id] = 1'b0;
        end
    endtask

    // Core outputs, sampled ahead of each rising edge
    always @(negedge clk) begin
        if (core_live >= 0 && core_cycle >= core_live) begin
            if (!known(req0_credit))  report(0, "req0_credit", phase, core_cycle - core_live + CORE_LIVE);
            if (!known(req1_credit))  report(1, "req1_credit", phase, core_cycle - core_live + CORE_LIVE);
            if (!known(rsp0_valid))   report(2, "rsp0_valid", phase, core_cycle - core_live + CORE_LIVE);
            if (!known(rsp1_valid))   report(3, "rsp1_valid", phase, core_cycle - core_live + CORE_LIVE);
            if (!known(miss_valid))   report(4, "miss_valid", phase, core_cycle - core_live + CORE_LIVE);
            if (!known(fill_ready))   report(5, "fill_ready", phase, core_cycle - core_live + CORE_LIVE);
            if (!known(evict_valid))  report(6, "evict_valid", phase, core_cycle - core_live + CORE_LIVE);
        end
        if (shift_check && $isunknown(scan_out)) begin
            report(9, "scan_out", "shift", core_cycle);
        end
    end

    always @(posedge clk) begin
        core_cycle <= core_cycle + 1;
        if (core_live >= 0) begin
            if (first_credit < 0 && (req0_credit === 1'b1 || req1_credit === 1'b1))
                first_credit = core_cycle - core_live + CORE_LIVE;
            if (first_fill_ready < 0 && fill_ready === 1'b1)
                first_fill_ready = core_cycle - core_live + CORE_LIVE;
        end
    end

    // AHB outputs
    int ahb_cycle = 0;

    always @(posedge hclk) begin
        ahb_cycle <= ahb_cycle + 1;
    end

    always @(negedge hclk) begin
        if (ahb_live >= 0 && ahb_cycle >= ahb_live) begin
            if (!known(hreadyout)) report(7, "hreadyout", phase, ahb_cycle - ahb_live);
            if (!known(hresp))     report(8, "hresp", phase, ahb_cycle - ahb_live);
        end
    end

    // ========================================================================
    // Reset sequences
    // ========================================================================

    // rst_n is released after a falling edge, so the next rising edge is r,
    // the first that samples it high.
    task automatic release_core();
        @(negedge clk);
        rst_n = 1'b1;
        core_live = core_cycle + CORE_LIVE;
        first_credit = -1;
        first_fill_ready = -1;
    endtask

    task automatic release_ahb();
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_live = ahb_cycle + 1;
    endtask

    task automatic assert_core(input int cycles);
        core_live = -1;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
    endtask

    task automatic assert_ahb(input int cycles);
        ahb_live = -1;
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
    endtask

    task automatic idle_core(input string name);
        repeat (CORE_LIVE + IDLE_CYCLES) @(posedge clk);
        $display("%s: first credit in cycle r+%0d, fill_ready in cycle r+%0d", name, first_credit, first_fill_ready);
        if (first_credit != CORE_LIVE || first_fill_ready != FILL_LIVE) begin
            $display("NOTE %s: the first credit and fill_ready are specified for cycles r+%0d and r+%0d", name, CORE_LIVE, FILL_LIVE);
        end
    endtask

    initial begin
        // Every input held at a known level, resets asserted from time 0
        rst_n        = 1'b0;
        hresetn      = 1'b0;
        time_gray    = '0;
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = '0;
        req0_valid   = 1'b0;
        req0_key     = '0;
        req0_handle  = '0;
        req0_op      = '0;
        req0_wstate  = '0;
        req1_valid   = 1'b0;
        req1_key     = '0;
        req1_handle  = '0;
        req1_op      = '0;
        req1_wstate  = '0;
        hdr_in_valid = 1'b0;
        hdr_in_data  = '0;
        miss_ready   = 1'b0;
        fill_valid   = 1'b0;
        fill_data    = '0;
        evict_ready  = 1'b0;
        hsel         = 1'b0;
        haddr        = '0;
        htrans       = '0;
        hwrite       = 1'b0;
        hsize        = 3'd2;
        hburst       = '0;
        hprot        = '0;
        hwdata       = '0;
        hready       = 1'b1;

        // Both resets from power-up, AHB first
        repeat (20) @(posedge clk);
        release_ahb();
        repeat (3) @(posedge clk);
        release_core();
        idle_core("power-up");

        // Core reset alone
        new_phase("core reset");
        assert_core(16);
        release_core();
        idle_core("core reset");

        // AHB reset alone
        new_phase("AHB reset");
        assert_ahb(2);
        release_ahb();
        repeat (AHB_CYCLES) @(posedge hclk);

        // Both resets, overlapping, core first
        new_phase("both resets");
        assert_core(4);
        assert_ahb(4);
        release_core();
        repeat (5) @(posedge clk);
        release_ahb();
        idle_core("both resets");

        // Shift mode
        new_phase("shift");
        @(negedge clk);
        scan_en   = 1'b1;
        test_mode = 1'b1;
        @(negedge clk);
        shift_check = 1'b1;
        repeat (200) @(posedge clk);
        shift_check = 1'b0;

        if (failures == 0) begin
            $display("FOUR-STATE PASS: no control output unknown after its live cycle");
        end else begin
            $display("FOUR-STATE FAIL: %0d unknown samples", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #100000;
        $display("FOUR-STATE FAIL: watchdog");
        $finish;
    end

endmodule
