// ============================================================================
// fsc_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module fsc_tb;

    import fsc_ref_pkg::*;

    // ========================================================================
    // Clocks
    // ========================================================================

    real  period_ns;
    logic clk;
    logic hclk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.84;
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The offset keeps the AHB edges drifting against the core edges
    initial begin
        hclk = 1'b0;
        #0.3183;
        forever #1.0 hclk = ~hclk;
    end

    // ========================================================================
    // Slice
    // ========================================================================

    logic         rst_n_drive;
    logic         async_reset;
    wire          rst_n = rst_n_drive & ~async_reset;
    logic         hresetn;
    logic [15:0]  time_gray;
    logic         scan_en;
    logic         test_mode;
    logic [9:0]   scan_in;
    wire  [9:0]   scan_out;

    logic         req_valid  [2];
    logic [119:0] req_key    [2];
    logic [23:0]  req_handle [2];
    logic [1:0]   req_op     [2];
    logic [23:0]  req_wstate [2];
    wire          req_credit [2];
    wire          rsp_valid  [2];
    wire  [95:0]  rsp_data   [2];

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
    wire          hready;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;

    // Single slave, so the bus ready is its own
    assign hready = hreadyout;

    fsc_slice dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .time_gray     (time_gray),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .req0_valid    (req_valid[0]),
        .req0_key      (req_key[0]),
        .req0_handle   (req_handle[0]),
        .req0_op       (req_op[0]),
        .req0_wstate   (req_wstate[0]),
        .req0_credit   (req_credit[0]),
        .req1_valid    (req_valid[1]),
        .req1_key      (req_key[1]),
        .req1_handle   (req_handle[1]),
        .req1_op       (req_op[1]),
        .req1_wstate   (req_wstate[1]),
        .req1_credit   (req_credit[1]),
        .rsp0_valid    (rsp_valid[0]),
        .rsp0_data     (rsp_data[0]),
        .rsp1_valid    (rsp_valid[1]),
        .rsp1_data     (rsp_data[1]),
        .hdr_in_valid  (hdr_in_valid),
        .hdr_in_data   (hdr_in_data),
        .hdr_out_valid (hdr_out_valid),
        .hdr_out_data  (hdr_out_data),
        .miss_valid    (miss_valid),
        .miss_ready    (miss_ready),
        .miss_data     (miss_data),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_data     (fill_data),
        .evict_valid   (evict_valid),
        .evict_ready   (evict_ready),
        .evict_data    (evict_data),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hburst        (hburst),
        .hprot         (hprot),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata)
    );

    // ========================================================================
    // Bench state
    // ========================================================================

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_STATUS      = 12'h004;
    localparam logic [11:0] ADDR_CTRL        = 12'h008;
    localparam logic [11:0] ADDR_TIMEOUT     = 12'h00C;
    localparam logic [11:0] ADDR_REQ0_COUNT  = 12'h010;
    localparam logic [11:0] ADDR_REQ1_COUNT  = 12'h014;
    localparam logic [11:0] ADDR_HIT_COUNT   = 12'h018;
    localparam logic [11:0] ADDR_MISS_COUNT  = 12'h01C;
    localparam logic [11:0] ADDR_LEARN_COUNT = 12'h020;
    localparam logic [11:0] ADDR_EVICT_COUNT = 12'h024;
    localparam logic [11:0] ADDR_AGED_COUNT  = 12'h028;
    localparam logic [11:0] ADDR_CLEAR       = 12'h02C;
    localparam logic [31:0] ID_VALUE         = 32'h46534301;
    localparam int          IDLE_WINDOW      = 24;

    typedef struct {
        key_t        key;
        logic [1:0]  op;
        logic [23:0] wstate;
        longint      not_before;
    } stimulus_t;

    typedef struct {
        longint       due;
        logic [255:0] record;
    } pending_fill_t;

    fsc_ref_model  model;
    string         test_name;
    int            seed;

    longint        cycle;
    longint        watchdog_cycles;
    bit            bench_failed;    // set by every BENCH FAIL; BENCH PASS is printed only while it is 0

    // Core reset and its first live cycles
    bit            reset_control;
    bit            in_reset;
    longint        reset_assert_cycle;
    longint        release_cycle;
    int            credits_since_release [2];
    longint        first_credit_cycle    [2];
    longint        fill_ready_cycle;
    longint        first_request_cycle;
    longint        worst_first_credit;
    longint        worst_fill_ready;

    // Request senders
    int            credit_count [2];
    int            handle_sequence [2];
    stimulus_t     stimulus [2][$];
    bit            workload_on;
    bit            port_enable [2];
    bit            inject_unpaid;
    longint        sent_total;

    // External table
    pending_fill_t pending_fills [$];
    bit            fill_presented;
    int            fill_delay_min;
    int            fill_delay_max;
    bit            fill_any_order;
    bit            fill_hold;
    int            miss_ready_percent;
    int            evict_ready_percent;
    int            evict_ready_limit;     // transfers left with evict_ready allowed, -1 for no limit
    bit            miss_wait;
    logic [135:0]  miss_held;
    bit            evict_wait;
    logic [255:0]  evict_held;
    longint        last_evict_cycle;
    key_t          last_evict_key;
    key_t          last_evict_of [BANKS];
    bit            last_evict_aged;
    bit            fill_ready_low_seen;

    // Time base
    logic [15:0]   time_pins;
    int            time_step;
    int            time_phase;

    // Header bus
    logic [512:0]  header_history [4];
    longint        header_words;

    // Random sources for the drivers and for the test sequence
    longint unsigned drive_random;
    longint unsigned test_random;

    // Workload keys
    key_t          hot_keys [$];
    key_t          conflict_keys [$];
    int            workload_hot_percent;
    int            workload_conflict_percent;
    int            workload_bank;
    int            workload_skip_group;

    // Port 0 responses per bank, and transfer order of responses, misses and evicts
    longint        bank_responses     [BANKS];
    longint        bank_last_response [BANKS];
    int            response_banks  [2][$];
    longint        response_cycles [2][$];
    int            miss_banks  [$];
    longint        miss_cycles [$];
    int            evict_banks [$];

    // Set residents in fill order, for directed victim checks
    key_t          residents [int][$];

    // AHB master
    longint        ahb_start_cycle;
    bit            ahb_busy;
    int            ahb_last_waits;
    bit            ahb_aborted;
    bit            aging_enable;
    int            timeout_value;

    // ========================================================================
    // Random numbers
    // ========================================================================

    function automatic longint unsigned step_random(inout longint unsigned state);
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    endfunction

    function automatic int drive_range(int low, int high);
        longint unsigned value;
        value = step_random(drive_random);
        return low + int'(value % longint'(high - low + 1));
    endfunction

    function automatic int test_range(int low, int high);
        longint unsigned value;
        value = step_random(test_random);
        return low + int'(value % longint'(high - low + 1));
    endfunction

    function automatic key_t random_key();
        key_t key;
        key[63:0]   = step_random(test_random);
        key[119:64] = 56'(step_random(test_random));
        return key;
    endfunction

    function automatic key_t key_in(int bank, int set);
        return steer_key(random_key(), bank, set);
    endfunction

    function automatic key_t key_in_bank(int bank);
        return steer_key(random_key(), bank, test_range(0, SETS - 1));
    endfunction

    function automatic logic [23:0] random_wstate();
        return 24'(step_random(test_random));
    endfunction

    // ========================================================================
    // Ending a run
    // ========================================================================

    // Under Verilator $finish stops the process only once it waits, so the
    // code after a failure runs on and bench_failed keeps BENCH PASS out
    task automatic fail_now(string message);
        $display("ERROR cycle %0d: %s", cycle, message);
        $display("BENCH FAIL");
        bench_failed = 1;
        $finish;
    endtask

    function automatic void check(bit condition, string message);
        if (!condition) begin
            $display("ERROR cycle %0d: %s", cycle, message);
            $display("BENCH FAIL");
            bench_failed = 1;
            $finish;
        end
    endfunction

    // ========================================================================
    // Header words
    // ========================================================================

    function automatic logic [512:0] header_word(longint number);
        logic [512:0] word;
        for (int lane = 0; lane < 16; lane++)
            word[32*lane +: 32] = 32'(number) * 32'h9E3779B1 ^ 32'(lane * 32'h01010101) ^ 32'(number >> 5);
        word[512] = number[0] ^ number[3] ^ number[6];
        return word;
    endfunction

    // ========================================================================
    // Core clock domain: monitors, external table and senders
    // ========================================================================

    always @(posedge clk) begin
        longint finished;
        bit     rst_sampled;
        bit     next_reset;

        finished    = cycle;
        cycle       = cycle + 1;
        rst_sampled = rst_n;
        model.record_time(time_pins);

        // Header bus, live in every state of the slice
        if (finished >= 3) begin
            if ({hdr_out_valid, hdr_out_data} !== header_history[(finished - 2) % 4])
                fail_now($sformatf("header word of cycle %0d did not leave in cycle %0d", finished - 2, finished));
            header_words++;
        end

        if (!rst_sampled) begin
            if (!in_reset) begin
                in_reset           = 1;
                reset_assert_cycle = finished;
                if (model.trace)
                    $display("TRACE %0d core reset asserted", finished);
                model.core_reset();
                pending_fills.delete();
                residents.delete();
                fill_presented     = 0;
                miss_wait          = 0;
                evict_wait         = 0;
                aging_enable       = 0;
                timeout_value      = TIMEOUT_RESET;
            end
            credit_count[0] = 0;
            credit_count[1] = 0;
        end else begin
            if (in_reset) begin
                in_reset                 = 0;
                release_cycle            = finished;
                if (model.trace)
                    $display("TRACE %0d core reset released", finished);
                credits_since_release    = '{0, 0};
                first_credit_cycle       = '{-1, -1};
                fill_ready_cycle         = -1;
                first_request_cycle      = -1;
            end
            monitor_core(finished);
        end

        if (model.errors != 0) begin
            $display("BENCH FAIL");
            bench_failed = 1;
            $finish;
        end
        if (cycle > watchdog_cycles)
            fail_now("watchdog: run did not finish");

        // Next cycle
        next_reset = reset_control || async_reset;
        rst_n_drive <= !next_reset;
        drive_time();
        header_history[cycle % 4] = header_word(cycle);
        {hdr_in_valid, hdr_in_data} <= header_word(cycle);
        drive_senders(next_reset);
        drive_table(next_reset);
    end

    // AHB-Lite: the slave holds HREADYOUT high and HRESP OKAY in reset. The
    // reset is taken at the rising edge, where the master never changes it,
    // and the outputs are checked between edges.
    bit ahb_reset_edge;

    always @(posedge hclk)
        ahb_reset_edge <= !hresetn;

    always @(negedge hclk)
        if (ahb_reset_edge && (hreadyout !== 1'b1 || hresp !== 1'b0))
            fail_now("hreadyout low or hresp set after an AHB reset edge");

    task automatic monitor_core(longint finished);
        // Credits
        for (int p = 0; p < 2; p++) begin
            if (req_credit[p]) begin
                credit_count[p]++;
                credits_since_release[p]++;
                if (first_credit_cycle[p] < 0) begin
                    first_credit_cycle[p] = finished;
                    if (finished - release_cycle < INIT_WALK)
                        fail_now($sformatf("port %0d credit at cycle r + %0d, before the walk of %0d sets",
                                           p, finished - release_cycle, SETS));
                    if (finished - release_cycle > worst_first_credit)
                        worst_first_credit = finished - release_cycle;
                end
                if (credit_count[p] > INGRESS_DEPTH)
                    fail_now($sformatf("port %0d returned a credit beyond %0d", p, INGRESS_DEPTH));
            end
        end
        if (first_credit_cycle[0] < 0 || first_credit_cycle[1] < 0)
            if (finished - release_cycle > INIT_BOUND)
                fail_now($sformatf("no credit by cycle r + %0d", INIT_BOUND));
        if (fill_ready_cycle < 0) begin
            if (fill_ready) begin
                fill_ready_cycle = finished;
                if (finished - release_cycle < INIT_WALK)
                    fail_now($sformatf("fill_ready at cycle r + %0d, before the walk of %0d sets",
                                       finished - release_cycle, SETS));
                if (finished - release_cycle > worst_fill_ready)
                    worst_fill_ready = finished - release_cycle;
            end else if (finished - release_cycle > INIT_BOUND) begin
                fail_now($sformatf("fill_ready low at cycle r + %0d", INIT_BOUND));
            end
        end

        // Nothing leaves before the first request
        if (first_request_cycle < 0 || finished <= first_request_cycle) begin
            if (rsp_valid[0] || rsp_valid[1])
                fail_now("response before any request after reset");
            if (miss_valid)
                fail_now("miss_valid before any request after reset");
            if (evict_valid)
                fail_now("evict_valid before any request after reset");
        end

        // Responses
        for (int p = 0; p < 2; p++) begin
            if (rsp_valid[p]) begin
                model.response(p, rsp_data[p], finished);
                response_banks[p].push_back(int'(rsp_data[p][94:92]));
                response_cycles[p].push_back(finished);
            end
        end
        if (rsp_valid[0]) begin
            bank_responses[rsp_data[0][94:92]]++;
            bank_last_response[rsp_data[0][94:92]] = finished;
        end

        // Miss channel, checked ahead of the evict of the same cycle
        if (miss_wait && (!miss_valid || miss_data !== miss_held))
            fail_now("miss record changed or dropped before its transfer");
        miss_wait = 0;
        if (miss_valid && miss_ready) begin
            int            bank;
            int            entry;
            pending_fill_t fill;
            fill.record = model.miss(miss_data, finished, bank, entry);
            fill.due    = finished + drive_range(fill_delay_min, fill_delay_max);
            pending_fills.push_back(fill);
            miss_banks.push_back(bank);
            miss_cycles.push_back(finished);
        end else if (miss_valid) begin
            miss_wait = 1;
            miss_held = miss_data;
        end

        // Evict channel
        if (evict_wait && (!evict_valid || evict_data !== evict_held))
            fail_now("evict record changed or dropped before its transfer");
        evict_wait = 0;
        if (evict_valid && evict_ready) begin
            model.evict(evict_data, finished);
            if (evict_ready_limit > 0)
                evict_ready_limit--;
            last_evict_cycle = finished;
            last_evict_key   = evict_data[119:0];
            last_evict_aged  = evict_data[187];
            last_evict_of[int'(evict_data[186:184])] = evict_data[119:0];
            evict_banks.push_back(int'(evict_data[186:184]));
            remove_resident(evict_data[119:0]);
        end else if (evict_valid) begin
            evict_wait = 1;
            evict_held = evict_data;
        end

        // Fill channel
        if (fill_presented && !fill_ready)
            fill_ready_low_seen = 1;
        if (fill_presented && fill_ready) begin
            key_t key;
            model.fill(fill_data, finished);
            key = model.entry_key[fill_data[70:68]][fill_data[67:65]];
            residents[bank_of(key) * SETS + set_of(key)].push_back(key);
            fill_presented = 0;
        end
    endtask

    function automatic void remove_resident(key_t key);
        int index;
        index = bank_of(key) * SETS + set_of(key);
        if (!residents.exists(index))
            return;
        foreach (residents[index][i]) begin
            if (residents[index][i] == key) begin
                residents[index].delete(i);
                break;
            end
        end
    endfunction

    task automatic drive_time();
        if (time_step > 0) begin
            time_phase++;
            if (time_phase >= time_step) begin
                time_phase = 0;
                time_pins  = time_pins + 16'd1;
            end
        end
        time_gray <= time_pins ^ (time_pins >> 1);
    endtask

    task automatic drive_senders(bit next_reset);
        for (int p = 0; p < 2; p++) begin
            stimulus_t item;
            bit        send;
            send = 0;
            if (!next_reset && port_enable[p] && credit_count[p] > 0) begin
                if (stimulus[p].size() != 0 && stimulus[p][0].not_before <= cycle) begin
                    item = stimulus[p].pop_front();
                    send = 1;
                end else if (stimulus[p].size() == 0 && workload_on) begin
                    item = workload_request(p);
                    send = 1;
                end
            end
            if (send) begin
                int handle;
                handle = {p[0], handle_sequence[p][22:0]};
                handle_sequence[p]++;
                credit_count[p]--;
                sent_total++;
                if (first_request_cycle < 0)
                    first_request_cycle = cycle;
                model.request(p, handle, item.key, item.op, item.wstate, cycle);
                req_valid[p]  <= 1'b1;
                req_key[p]    <= item.key;
                req_handle[p] <= 24'(handle);
                req_op[p]     <= item.op;
                req_wstate[p] <= item.wstate;
            end else begin
                // An unpaid request is driven only where the slice must ignore it
                req_valid[p]  <= inject_unpaid && credit_count[p] == 0;
                req_key[p]    <= {step_random(drive_random), 56'(step_random(drive_random))};
                req_handle[p] <= 24'hFFFFFF;
                req_op[p]     <= 2'(step_random(drive_random));
                req_wstate[p] <= 24'(step_random(drive_random));
            end
        end
    endtask

    task automatic drive_table(bit next_reset);
        if (next_reset) begin
            pending_fills.delete();
            fill_presented = 0;
            fill_valid  <= 1'b0;
            fill_data   <= '0;
            miss_ready  <= 1'b0;
            evict_ready <= 1'b0;
            return;
        end
        miss_ready  <= drive_range(1, 100) <= miss_ready_percent;
        evict_ready <= drive_range(1, 100) <= evict_ready_percent && evict_ready_limit != 0;
        if (!fill_presented && !fill_hold) begin
            int chosen;
            chosen = -1;
            foreach (pending_fills[i]) begin
                if (pending_fills[i].due <= cycle) begin
                    if (chosen < 0 || (fill_any_order && drive_range(0, 1) == 1))
                        chosen = i;
                    if (!fill_any_order)
                        break;
                end
            end
            if (chosen >= 0) begin
                fill_presented = 1;
                fill_data <= pending_fills[chosen].record;
                pending_fills.delete(chosen);
            end
        end
        fill_valid <= fill_presented;
    endtask

    // ========================================================================
    // Workload requests
    // ========================================================================

    function automatic bit cross_port_safe(key_t key, int port, logic [1:0] op);
        flow_c flow;
        if (!model.flows.exists(key))
            return 1;
        flow = model.flows[key];
        if (op[1] && (flow.open_requests[1-port].size() != 0 || flow.arrived[1-port].size() != 0))
            return 0;
        foreach (flow.open_requests[1-port][i])
            if (flow.open_requests[1-port][i].op[1])
                return 0;
        foreach (flow.arrived[1-port][i])
            if (flow.arrived[1-port][i].request.op[1])
                return 0;
        return 1;
    endfunction

    // A new flow lands in the next set when its own is in the skipped group
    function automatic key_t new_workload_key();
        key_t key;
        key = steer_key({step_random(drive_random), 56'(step_random(drive_random))},
                        workload_bank >= 0 ? workload_bank : drive_range(0, BANKS - 1), drive_range(0, SETS - 1));
        if (workload_skip_group >= 0 && set_of(key) % 8 == workload_skip_group)
            key = steer_key(key, bank_of(key), (set_of(key) + 1) % SETS);
        return key;
    endfunction

    function automatic stimulus_t workload_request(int port);
        stimulus_t item;
        int        pick;
        pick  = drive_range(0, 999);
        if (pick < workload_hot_percent * 10)
            item.key = hot_keys[drive_range(0, hot_keys.size() - 1)];
        else if (pick < (workload_hot_percent + workload_conflict_percent) * 10)
            item.key = conflict_keys[drive_range(0, conflict_keys.size() - 1)];
        else
            item.key = new_workload_key();
        pick = drive_range(0, 99);
        if (pick < 50)
            item.op = 2'd0;
        else if (pick < 85)
            item.op = 2'd1;
        else if (pick < 95)
            item.op = 2'd2;
        else
            item.op = 2'd3;

        // A restart meeting any request of its key on the other port can leave the same
        // responses in either order, so such pairs are kept out of the stimulus
        for (int attempt = 0; attempt < 8 && !cross_port_safe(item.key, port, item.op); attempt++)
            item.key = hot_keys[drive_range(0, hot_keys.size() - 1)];
        if (!cross_port_safe(item.key, port, item.op))
            item.key = new_workload_key();
        item.wstate     = 24'(step_random(drive_random));
        item.not_before = 0;
        return item;
    endfunction

    // ========================================================================
    // Test sequence helpers
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic send(int port, key_t key, logic [1:0] op, logic [23:0] wstate, longint not_before = 0);
        stimulus_t item;
        item.key        = key;
        item.op         = op;
        item.wstate     = wstate;
        item.not_before = not_before;
        stimulus[port].push_back(item);
    endtask

    task automatic wait_sent(int limit = 5000);
        longint start;
        start = cycle;
        while (stimulus[0].size() != 0 || stimulus[1].size() != 0) begin
            @(negedge clk);
            if (cycle - start > limit)
                fail_now("requests not sent: no credits");
        end
    endtask

    function automatic bit channels_idle();
        return stimulus[0].size() == 0 && stimulus[1].size() == 0 && model.outstanding() == 0
            && model.busy_entries() == 0 && model.owed_evicts() == 0 && pending_fills.size() == 0
            && !fill_presented && !miss_valid && !evict_valid;
    endfunction

    // The evict port takes a record only when empty, so evict_valid falls between
    // held records. Idle therefore needs a whole window of quiet cycles.
    task automatic wait_idle(int limit = 5000);
        longint start;
        int     quiet;
        start = cycle;
        quiet = 0;
        while (quiet < IDLE_WINDOW) begin
            @(negedge clk);
            quiet = channels_idle() ? quiet + 1 : 0;
            if (cycle - start > limit) begin
                model.check_idle("drain");
                fail_now($sformatf("slice did not drain in %0d cycles (%0d requests, %0d misses, %0d evicts open)",
                                   limit, model.outstanding(), model.busy_entries(), model.owed_evicts()));
            end
        end
        model.check_idle("drain");
    endtask

    // Last miss entry that carried the key, -1 if none
    function automatic int miss_entry_of(key_t key);
        int bank;
        bank = bank_of(key);
        for (int e = 0; e < 8; e++)
            if (model.entry_key[bank][e] == key)
                return e;
        return -1;
    endfunction

    task automatic wait_credits(int limit = 400);
        longint start;
        start = cycle;
        while (in_reset || credits_since_release[0] < INGRESS_DEPTH || credits_since_release[1] < INGRESS_DEPTH) begin
            @(negedge clk);
            if (cycle - start > limit)
                fail_now("credits not returned after reset");
        end
    endtask

    task automatic core_reset(int length);
        @(negedge clk);
        reset_control = 1;
        wait_cycles(length);
        reset_control = 0;
        wait_cycles(2);
    endtask

    task automatic settle_reset();
        wait_credits();
        wait_cycles(4);
    endtask

    task automatic default_table();
        fill_delay_min      = 20;
        fill_delay_max      = 20;
        fill_any_order      = 0;
        fill_hold           = 0;
        miss_ready_percent  = 100;
        evict_ready_percent = 100;
        evict_ready_limit   = -1;
    endtask

    // Brings keys into the slice, one response each
    task automatic warm(key_t keys[$], int port = -1);
        foreach (keys[i])
            send(port < 0 ? i % 2 : port, keys[i], 2'd1, random_wstate());
        wait_idle();
    endtask

    // ========================================================================
    // AHB master
    // ========================================================================

    // The master changes its outputs on the falling edge of hclk, half a cycle
    // clear of the rising edge at which the slave samples them. The slave's
    // outputs are registers, so they are read on the falling edge as well, and
    // a reset of the slave is seen through ahb_reset_edge.

    // Called on a falling edge; returns on the falling edge after the transfer ends
    task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                                output logic [31:0] rdata, output bit error, output int waits);
        bit          saw_error_first;
        bit          ready;
        bit          response;
        logic [31:0] data;
        waits       = 0;
        error       = 0;
        rdata       = '0;
        ahb_aborted = 0;
        ahb_busy    = 1;

        // Address phase
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write;
        hsize  = size;
        hburst = 3'b000;
        hprot  = 4'b0011;
        ahb_start_cycle = cycle;
        do begin
            ready = hready;
            @(negedge hclk);
            if (ahb_reset_edge) begin
                ahb_abort();
                return;
            end
        end while (!ready);

        // Data phase
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = write ? wdata : 32'hDEAD_BEEF;
        saw_error_first = 0;
        forever begin
            ready    = hreadyout;
            response = hresp;
            data     = hrdata;
            @(negedge hclk);
            if (ahb_reset_edge) begin
                ahb_abort();
                return;
            end
            if (ready)
                break;
            if (response)
                saw_error_first = 1;
            else if (saw_error_first)
                fail_now("ERROR response not held for its second cycle");
            waits++;
            if (waits > 64)
                fail_now($sformatf("AHB transfer to %03h never completed", address));
        end
        rdata = data;
        error = response;
        if (error && !saw_error_first)
            fail_now($sformatf("one-cycle ERROR response at %03h", address));
        if (!error && saw_error_first)
            fail_now($sformatf("ERROR started and ended OKAY at %03h", address));
        if (error && waits != 1)
            fail_now($sformatf("ERROR response at %03h took %0d wait states", address, waits));
        ahb_last_waits = waits;
        ahb_busy       = 0;
    endtask

    // Two reads, the second address phase held through the data phase of the first
    task automatic ahb_read_pipelined(logic [11:0] first, logic [11:0] second,
                                      output logic [31:0] first_data, output logic [31:0] second_data);
        int          waits;
        bit          ready;
        bit          response;
        logic [31:0] data;
        ahb_busy = 1;
        @(negedge hclk);
        hsel   = 1'b1;
        haddr  = first;
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hburst = 3'b000;
        hprot  = 4'b0011;
        do begin
            ready = hready;
            @(negedge hclk);
        end while (!ready);

        haddr = second;
        for (int i = 0; i < 2; i++) begin
            waits = 0;
            forever begin
                ready    = hreadyout;
                response = hresp;
                data     = hrdata;
                @(negedge hclk);
                if (ready)
                    break;
                waits++;
                if (waits > 16)
                    fail_now($sformatf("back-to-back read of %03h took over 16 wait states", i ? second : first));
            end
            if (response)
                fail_now($sformatf("ERROR response to a back-to-back read of %03h", i ? second : first));
            if (i == 0)
                first_data = data;
            else
                second_data = data;
            hsel   = 1'b0;
            htrans = 2'b00;
        end
        ahb_busy = 0;
    endtask

    task automatic ahb_abort();
        hsel        = 1'b0;
        htrans      = 2'b00;
        ahb_aborted = 1;
        ahb_busy    = 0;
    endtask

    task automatic ahb_read_raw(logic [11:0] address, output logic [31:0] data, output bit error, output int waits);
        @(negedge hclk);
        ahb_transfer(0, address, 32'd0, 3'd2, data, error, waits);
    endtask

    task automatic ahb_write_raw(logic [11:0] address, logic [31:0] data, output bit error, output int waits);
        logic [31:0] unused;
        @(negedge hclk);
        ahb_transfer(1, address, data, 3'd2, unused, error, waits);
    endtask

    function automatic bit core_register(logic [11:0] address);
        return address >= ADDR_CTRL && address <= ADDR_CLEAR;
    endfunction

    task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
        bit error;
        int waits;
        ahb_read_raw(address, data, error, waits);
        if (ahb_aborted)
            fail_now($sformatf("read of %03h abandoned", address));
        if (error)
            fail_now($sformatf("ERROR response to a read of %03h", address));
        if (!core_register(address) && waits != 0)
            fail_now($sformatf("AHB register %03h took %0d wait states", address, waits));
        if (waits > 16)
            fail_now($sformatf("read of %03h took %0d wait states", address, waits));
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        bit error;
        int waits;
        if (address == ADDR_CTRL)
            aging_enable = data[0];
        if (address == ADDR_TIMEOUT)
            timeout_value = data[15:0] > TIMEOUT_LIMIT ? TIMEOUT_LIMIT : int'(data[15:0]);
        if (address == ADDR_CTRL || address == ADDR_TIMEOUT)
            model.set_aging(aging_enable, timeout_value, cycle);
        ahb_write_raw(address, data, error, waits);
        if (ahb_aborted)
            fail_now($sformatf("write of %03h abandoned", address));
        if (error)
            fail_now($sformatf("ERROR response to a write of %03h", address));
        if (!core_register(address) && waits != 0)
            fail_now($sformatf("AHB register %03h took %0d wait states", address, waits));
        if (waits > 16)
            fail_now($sformatf("write of %03h took %0d wait states", address, waits));
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
        logic [31:0] data;
        ahb_read(address, data);
        if (data !== value)
            fail_now($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
    endtask

    task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size);
        logic [31:0] data;
        bit          error;
        int          waits;
        @(negedge hclk);
        ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, error, waits);
        if (!error)
            fail_now($sformatf("no ERROR for %s of %03h with size %0d", write ? "write" : "read", address, size));
    endtask

    // Held for the given number of rising edges; returns on the falling edge
    // of the release, where a transfer can start at once
    task automatic ahb_reset(int length);
        @(negedge hclk);
        hresetn = 1'b0;
        hsel    = 1'b0;
        htrans  = 2'b00;
        if (model.trace)
            $display("TRACE %0d AHB reset asserted", cycle);
        repeat (length) @(negedge hclk);
        hresetn = 1'b1;
    endtask

    task automatic set_aging(bit enable, int timeout);
        ahb_write(ADDR_TIMEOUT, 32'(timeout));
        ahb_write(ADDR_CTRL, {31'd0, enable});
    endtask

    function automatic longint counter_value(logic [11:0] address);
        case (address)
            ADDR_REQ0_COUNT:  return model.request_count[0];
            ADDR_REQ1_COUNT:  return model.request_count[1];
            ADDR_HIT_COUNT:   return model.hit_count;
            ADDR_MISS_COUNT:  return model.miss_count;
            ADDR_LEARN_COUNT: return model.learn_count;
            ADDR_EVICT_COUNT: return model.evict_count;
            default:          return model.aged_count;
        endcase
    endfunction

    // Events can land while the read crosses into the core, so the count before
    // and after the read bound the value
    task automatic check_counters(string what);
        logic [11:0] addresses [7];
        addresses = '{ADDR_REQ0_COUNT, ADDR_REQ1_COUNT, ADDR_HIT_COUNT, ADDR_MISS_COUNT,
                      ADDR_LEARN_COUNT, ADDR_EVICT_COUNT, ADDR_AGED_COUNT};
        foreach (addresses[i]) begin
            logic [31:0] data;
            longint      low;
            longint      high;
            low = counter_value(addresses[i]);
            ahb_read(addresses[i], data);
            high = counter_value(addresses[i]);
            if (longint'(data) < low || longint'(data) > high)
                fail_now($sformatf("%s: counter %03h reads %0d, expected %0d to %0d", what, addresses[i], data, low, high));
        end
    endtask

    // Ages out every flow and checks each evicted state
    task automatic flush(int limit = AGING_PASS + 2000);
        longint start;
        int     old_step;
        old_step  = time_step;
        time_step = 4;
        set_aging(1, 0);
        start = cycle;
        while (model.cached_flows() != 0 || evict_valid) begin
            @(negedge clk);
            if (cycle - start > limit)
                fail_now($sformatf("%0d flows not aged out within %0d cycles", model.cached_flows(), limit));
        end
        set_aging(0, TIMEOUT_RESET);
        time_step = old_step;
        wait_cycles(8);
        model.check_idle("flush");
    endtask

    // ========================================================================
    // Start-up
    // ========================================================================

    task automatic start_up();
        model                     = new();
        cycle                     = 0;
        bench_failed              = 0;
        reset_control             = 1;
        in_reset                  = 0;
        reset_assert_cycle        = 0;
        release_cycle             = 0;
        credits_since_release     = '{0, 0};
        first_credit_cycle        = '{-1, -1};
        fill_ready_cycle          = -1;
        first_request_cycle       = -1;
        worst_first_credit        = 0;
        worst_fill_ready          = 0;
        credit_count              = '{0, 0};
        handle_sequence           = '{0, 0};
        workload_on               = 0;
        port_enable               = '{1, 1};
        inject_unpaid             = 0;
        sent_total                = 0;
        fill_presented            = 0;
        fill_ready_low_seen       = 0;
        miss_wait                 = 0;
        evict_wait                = 0;
        last_evict_cycle          = -1;
        time_pins                 = 16'h0100;
        time_step                 = 0;
        time_phase                = 0;
        header_words              = 0;
        workload_hot_percent      = 100;
        workload_conflict_percent = 0;
        workload_bank             = -1;
        workload_skip_group       = -1;
        ahb_busy                  = 0;
        ahb_aborted               = 0;
        aging_enable              = 0;
        timeout_value             = TIMEOUT_RESET;
        default_table();
        for (int i = 0; i < 4; i++)
            header_history[i] = header_word(i);

        rst_n_drive  = 1'b0;
        async_reset  = 1'b0;
        hresetn      = 1'b0;
        time_gray    = time_pins ^ (time_pins >> 1);
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = '0;
        {hdr_in_valid, hdr_in_data} = header_word(0);
        for (int p = 0; p < 2; p++) begin
            req_valid[p]  = 1'b0;
            req_key[p]    = '0;
            req_handle[p] = '0;
            req_op[p]     = '0;
            req_wstate[p] = '0;
        end
        miss_ready   = 1'b0;
        evict_ready  = 1'b0;
        fill_valid   = 1'b0;
        fill_data    = '0;
        hsel         = 1'b0;
        haddr        = '0;
        htrans       = 2'b00;
        hwrite       = 1'b0;
        hsize        = 3'd2;
        hburst       = 3'd0;
        hprot        = 4'd0;
        hwdata       = '0;
    endtask

    // Both resets from time 0, released in turn
    task automatic initial_reset();
        wait_cycles(20);
        reset_control = 0;
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        settle_reset();
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    `include "fsc_tb_runs.svh"

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        drive_random    = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
        test_random     = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 17);
        watchdog_cycles = 60000;
        start_up();

        // The victim checks of the order run cross the wrap of the time base
        if (test_name == "order")
            time_pins = 16'hFC10;
        time_gray = time_pins ^ (time_pins >> 1);
        model.trace = $test$plusargs("trace");
        initial_reset();

        case (test_name)
            "workload":      run_workload();
            "workload_miss": run_workload_miss();
            "latency":       run_latency();
            "latency_stream": run_latency_stream();
            "registers":     run_registers();
            "order":         run_order();
            "evict":         run_evict();
            "aging":         run_aging();
            "aging_stream":  run_aging_stream();
            "core_reset":    run_core_reset();
            "ahb_reset":     run_ahb_reset();
            "sweep_core":    run_sweep(0);
            "sweep_both":    run_sweep(1);
            "random":        run_random();
            default:         fail_now($sformatf("unknown test %s", test_name));
        endcase

        // +inject_end_failure (off by default) reports one failure in the run's last step, to show that no BENCH PASS follows
        if ($test$plusargs("inject_end_failure"))
            check(0, "failure injected in the last step of the run (+inject_end_failure)");
        if (model.errors != 0)
            fail_now(model.first_error);
        $display("MEASURE cycles %0d responses %0d parked %0d header_words %0d", cycle, model.responses,
                 model.parked_responses, header_words);
        if (!bench_failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
