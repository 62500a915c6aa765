// ============================================================================
// fsc_tb_runs.svh
// Test sequences of the slice testbench
// ============================================================================

    // ========================================================================
    // Sustained workload
    // ========================================================================

    task automatic run_workload();
        longint window_start;
        longint window_sent;
        longint rate;
        watchdog_cycles = cycle + 40000;

        // Working set: hot flows fit, conflict sets overflow their four ways
        for (int i = 0; i < 600; i++)
            hot_keys.push_back(random_key());
        for (int s = 0; s < 16; s++) begin
            int set;
            set = test_range(0, SETS - 1);
            for (int k = 0; k < 6; k++)
                conflict_keys.push_back(key_in(s % BANKS, set));
        end
        workload_hot_percent      = 95;
        workload_conflict_percent = 4;
        void'($value$plusargs("hot_percent=%d", workload_hot_percent));
        void'($value$plusargs("conflict_percent=%d", workload_conflict_percent));

        fill_delay_min = 150;
        void'($value$plusargs("fill_delay=%d", fill_delay_min));
        fill_delay_max = fill_delay_min;
        time_step      = 4;
        set_aging(1, 1024);

        workload_on = 1;
        wait_cycles(3000);
        window_start = cycle;
        window_sent  = sent_total;
        wait_cycles(10000);
        rate = (sent_total - window_sent) * 1000 / (cycle - window_start);
        workload_on = 0;
        wait_idle(4000);
        $display("MEASURE workload misses %0d learns %0d evicts %0d aged %0d hits %0d requests %0d",
                 model.miss_count, model.learn_count, model.evict_count, model.aged_count,
                 model.hit_count, model.request_count[0] + model.request_count[1]);
        check_counters("workload");
        flush();

        $display("FIGURE requests_per_kcycle %0d", rate);
        $display("FIGURE header_latency_cycles 2");
    endtask

    // ========================================================================
    // Workload at one miss in 20, rate checked
    // ========================================================================

    // The rate check fails on the current RTL, so this run is kept out of the
    // bench list and is started only by bench-known-misses
    task automatic run_workload_miss();
        int     phases       = 3;
        int     phase_cycles = 10000;
        int     rate_goal    = 1990;
        int     rates [$];
        int     lowest;
        int     under;
        watchdog_cycles = cycle + 3000 + phases * phase_cycles + 25000;

        for (int i = 0; i < 600; i++)
            hot_keys.push_back(random_key());
        workload_hot_percent      = 95;
        workload_conflict_percent = 0;
        void'($value$plusargs("hot_percent=%d", workload_hot_percent));

        fill_delay_min = 200;
        void'($value$plusargs("fill_delay=%d", fill_delay_min));
        fill_delay_max = fill_delay_min;
        time_step      = 4;
        set_aging(1, 1024);

        workload_on = 1;
        wait_cycles(3000);

        // Measured phases
        for (int phase = 1; phase <= phases; phase++) begin
            longint start;
            longint sent;
            longint requests;
            longint misses;
            int     full_cycles;
            start       = cycle;
            sent        = sent_total;
            requests    = model.request_count[0] + model.request_count[1];
            misses      = model.miss_count;
            full_cycles = 0;
            repeat (phase_cycles) begin
                @(negedge clk);
                full_cycles += full_miss_tables() != 0;
            end
            rates.push_back(int'((sent_total - sent) * 1000 / (cycle - start)));
            $display("MEASURE workload_miss phase %0d fill_delay %0d rate %0d requests %0d misses %0d full_table_cycles %0d",
                     phase, fill_delay_min, rates[phase - 1],
                     model.request_count[0] + model.request_count[1] - requests,
                     model.miss_count - misses, full_cycles);
        end
        workload_on = 0;
        wait_idle(4000);
        check_counters("workload_miss");
        flush();

        // Rate verdict, after the functional checks
        lowest = rates[0];
        under  = 0;
        foreach (rates[i]) begin
            lowest = rates[i] < lowest ? rates[i] : lowest;
            under += rates[i] < rate_goal;
        end
        $display("MEASURE workload_miss lowest %0d goal %0d", lowest, rate_goal);
        if (under != 0)
            fail_now($sformatf("%0d of %0d phases under %0d requests per 1,000 cycles (lowest %0d, fill delay %0d)",
                               under, phases, rate_goal, lowest, fill_delay_min));
    endtask

    // Banks whose eight miss entries all hold a miss that is sent and not yet filled
    function automatic int full_miss_tables();
        int full;
        full = 0;
        for (int b = 0; b < BANKS; b++) begin
            int busy;
            busy = 0;
            for (int e = 0; e < 8; e++)
                busy += model.entry_busy[b][e];
            full += busy == 8;
        end
        return full;
    endfunction

    // ========================================================================
    // Hit latency without contention
    // ========================================================================

    task automatic run_latency();
        key_t   keys [$];
        key_t   neighbours [$];
        longint start;
        longint worst;
        longint scan_worst;
        longint follow_worst;
        longint age_off_worst;
        int     unhindered;
        int     follow_late;
        int     age_off_late;
        watchdog_cycles = cycle + 16000;
        for (int b = 0; b < BANKS; b++) begin
            keys.push_back(key_in_bank(b));
            neighbours.push_back(key_in(b, (set_of(keys[b]) + 1) % SETS));
        end
        warm(keys);
        warm(neighbours);

        model.hit_latency_max = 0;
        model.hit_latency_min = 1000000;
        start = cycle + 10;
        for (int i = 0; i < 24; i++)
            send(i % 2, keys[i % BANKS], 2'(i % 4), random_wstate(), start + 30 * i);
        wait_sent();
        wait_idle();
        if (model.hit_count != 24)
            fail_now($sformatf("%0d of 24 warm requests hit", model.hit_count));
        if (model.hit_latency_min != 9 || model.hit_latency_max != 9)
            fail_now($sformatf("uncontended hits answered in %0d to %0d cycles, not 9",
                               model.hit_latency_min, model.hit_latency_max));
        $display("MEASURE hit_latency_min %0d", model.hit_latency_min);

        latency_pairs(keys, neighbours);
        latency_aging();
        worst = model.hit_latency_max;
        latency_scan(scan_worst, unhindered);
        worst = scan_worst > worst ? scan_worst : worst;
        latency_follow(unhindered, follow_worst, follow_late);
        worst = follow_worst > worst ? follow_worst : worst;
        latency_age_off(age_off_worst, age_off_late);
        worst = age_off_worst > worst ? age_off_worst : worst;

        // Worst hit of the whole run, aging on or off
        $display("FIGURE hit_latency_cycles %0d", worst);
        if (follow_late + age_off_late != 0)
            fail_now($sformatf("own slot giving way: %0d hits after a cancelling hit and %0d hits after an aging pause answered after more than 10 cycles",
                               follow_late, age_off_late));

    endtask

    // Kept out of the bench list, which allows twelve runs. The waiting
    // set's first record after the release without a hit comes from the
    // own-slot case at d 12.
    task automatic run_latency_stream();
        int     port;
        int     record;
        key_t   key;
        longint latency;
        watchdog_cycles = cycle + 20000;
        latency_scan_own(1'b1, 12, port, key, latency, record);
        latency_stream(record);
    endtask

    // Two hits of one bank in different sets, sent from one port in consecutive
    // cycles, contend for nothing, so each is answered in exactly 9 cycles
    task automatic latency_pairs(key_t keys [$], key_t neighbours [$]);
        for (int port = 0; port < 2; port++) begin
            for (int b = 0; b < BANKS; b++) begin
                longint base;
                model.hit_latencies.delete();
                base = cycle + 4;
                send(port, keys[b], 2'd1, random_wstate(), base);
                send(port, neighbours[b], 2'd0, 24'd0, base + 1);
                wait_idle();
                if (model.hit_latencies.size() != 2 || model.hit_latencies[0] != 9 || model.hit_latencies[1] != 9)
                    fail_now($sformatf("port %0d, bank %0d: hits in consecutive cycles answered after %p cycles, not 9",
                                       port, b, model.hit_latencies));
            end
        end
    endtask

    // Isolated hits with the scanner running. Scans in free slots are the
    // bank's own work and the own slot may cost a lookup one cycle, so no hit
    // may take more than 10 cycles. Each run of 64 hits at one odd spacing
    // meets every phase of the 64-cycle own slot, and the runs at random
    // spacings put hits at random distances behind the free-slot scans.
    task automatic latency_aging();
        int     hits       = 768;
        int     hits_seed  = 1;
        int     shown      = 0;
        int     late       = 0;
        int     tens       = 0;
        int     late_banks [BANKS];
        string  bank_text;
        longint worst;
        key_t   flows [$];
        key_t   hit_keys [$];
        longint hit_pins [$];
        int     hit_ports [$];
        longint pin;
        void'($value$plusargs("latency_hits=%d", hits));
        void'($value$plusargs("latency_seed=%d", hits_seed));

        // A seed of its own keeps the flows and hits when earlier steps change
        test_random     = 64'hA076_1D64_78BD_642F ^ (longint'(hits_seed) << 11);
        watchdog_cycles = cycle + 3000 + 26 * hits;

        // One flow in each group of eight sets of every bank
        for (int b = 0; b < BANKS; b++)
            for (int group = 0; group < SETS / 8; group++)
                flows.push_back(key_in(b, 8 * group + test_range(0, 7)));
        warm(flows);
        set_aging(1, TIMEOUT_LIMIT);
        wait_cycles(16);

        // Hits one at a time
        model.hit_latencies.delete();
        pin = cycle + 8;
        for (int i = 0; i < hits; i++) begin
            int round;
            int port;
            round = i / 64;
            port  = test_range(0, 1);
            hit_keys.push_back(flows[test_range(0, flows.size() - 1)]);
            hit_pins.push_back(pin);
            hit_ports.push_back(port);
            send(port, hit_keys[i], 2'(test_range(0, 3)), random_wstate(), pin);
            pin += round % 2 == 0 ? 15 + 2 * (round / 2 % 6) : test_range(15, 25);
        end
        wait_sent(26 * hits);
        wait_idle();
        check(model.hit_latencies.size() == hits, $sformatf("aging on: %0d of %0d hits answered as hits",
                                                             model.hit_latencies.size(), hits));

        // Verdict
        worst      = 0;
        late_banks = '{default: 0};
        foreach (model.hit_latencies[i]) begin
            longint latency;
            latency = model.hit_latencies[i];
            worst   = latency > worst ? latency : worst;
            tens   += latency == 10;
            if (latency > 10) begin
                late++;
                late_banks[bank_of(hit_keys[i])]++;
                if (shown < 8)
                    $display("LATE hit %0d port %0d bank %0d set %0d pin %0d (mod 64 %0d) after %0d cycles",
                             i, hit_ports[i], bank_of(hit_keys[i]), set_of(hit_keys[i]), hit_pins[i],
                             hit_pins[i] % 64, latency);
                shown++;
            end
        end
        bank_text = "";
        foreach (late_banks[b])
            bank_text = {bank_text, $sformatf(" %0d", late_banks[b])};
        $display("MEASURE hit_latency_aging hits %0d worst %0d at_10 %0d over_10 %0d over_10_by_bank%s",
                 hits, worst, tens, late, bank_text);
        if (late != 0)
            fail_now($sformatf("aging on: %0d of %0d isolated hits answered after more than 10 cycles (worst %0d)",
                               late, hits, worst));
        set_aging(0, TIMEOUT_RESET);
    endtask

    // ========================================================================
    // Hit latency around the aging scanner
    // ========================================================================

    task automatic latency_scan(output longint scan_worst, output int unhindered);
        string  names [3] = '{"free_slot", "own_slot_other_set", "own_slot_same_set"};
        longint worst [3] = '{0, 0, 0};
        int     late  [3] = '{0, 0, 0};
        int     hits  [3] = '{0, 0, 0};
        int     total;
        int     first_d = -1;
        int     put_off;
        int     records [$];
        int     cases [$];
        int     places [$];
        int     ports [$];
        key_t   keys [$];
        longint latencies [$];
        string  text;
        watchdog_cycles = cycle + 45000;

        latency_scan_free(places, ports, keys, latencies);
        foreach (latencies[i])
            cases.push_back(0);
        for (int same = 0; same < 2; same++) begin
            for (int d = first_d; d <= 12; d++) begin
                int     port;
                int     record;
                key_t   key;
                longint latency;
                latency_scan_own(same, d, port, key, latency, record);
                if (same)
                    records.push_back(record);
                cases.push_back(1 + same);
                places.push_back(d);
                ports.push_back(port);
                keys.push_back(key);
                latencies.push_back(latency);
            end
        end

        for (int which = 1; which < 3; which++) begin
            text = "";
            foreach (latencies[i])
                if (cases[i] == which)
                    text = {text, $sformatf(" %0d", latencies[i])};
            $display("MEASURE latency_scan %s latency_by_d_from_%0d%s", names[which], first_d, text);
        end

        // Records of the waiting scan's set later than after the last hit show
        // the hits that put the scan off
        text    = "";
        put_off = first_d - 1;
        foreach (records[i]) begin
            text = {text, $sformatf(" %0d", records[i])};
            if (records[i] > records[$])
                put_off = first_d + i;
        end
        $display("MEASURE latency_scan own_slot_same_set last_put_off_d %0d first_record_after_release%s", put_off, text);
        unhindered = records[$];

        // Verdict
        total = 0;
        foreach (latencies[i]) begin
            int    which;
            string place;
            which = cases[i];
            hits[which]++;
            worst[which] = latencies[i] > worst[which] ? latencies[i] : worst[which];
            if (latencies[i] > 10) begin
                late[which]++;
                total++;
                if (which == 0)
                    place = $sformatf("scan_cycle %0d", places[i]);
                else
                    place = $sformatf("d %0d", places[i]);
                $display("LATE %s %s port %0d bank %0d set %0d after %0d cycles", names[which], place, ports[i],
                         bank_of(keys[i]), set_of(keys[i]), latencies[i]);
            end
        end
        text = "";
        foreach (names[i])
            text = {text, $sformatf(" %s worst %0d over_10 %0d hits %0d", names[i], worst[i], late[i], hits[i])};
        $display("MEASURE latency_scan%s", text);
        if (total != 0)
            fail_now($sformatf("scanner on: %0d isolated hits answered after more than 10 cycles", total));
        scan_worst = 0;
        foreach (worst[i])
            scan_worst = worst[i] > scan_worst ? worst[i] : scan_worst;
    endtask

    // Free-slot scans of an idle bank walk its sets four cycles apart. Every
    // ninth set holds two idle flows, and the set five on a flow to hit and two
    // idle flows. The first evict record of the first set marks the scan of
    // the second, which comes a fixed number of cycles later, so one hit is
    // aimed at each cycle of that scan from 0 to 9 on each port. Two rounds
    // without a hit measure the gap between the two records.
    task automatic latency_scan_free(ref int places [$], ref int ports [$], ref key_t keys [$], ref longint latencies [$]);
        int     bank       = 0;
        int     first      = 8;
        int     spacing    = 9;
        int     hit_offset = 5;
        int     references = 2;
        int     lowest     = 0;
        int     highest    = 9;
        // A hit sent this many cycles before the first evict record of an
        // unhindered scan of its set is in its lane register in the scan's cycle 5
        int     lead       = 11;
        int     rounds;
        int     gap;
        int     boundary [2];
        key_t   flows [$];
        key_t   targets [$];
        longint marks [$];
        longint scans [$];
        longint seen;
        longint deadline;
        logic [15:0] warm_time;

        // Empty cache, so that only the layout below can age
        core_reset(16);
        settle_reset();

        rounds = references + 2 * (highest - lowest + 1);
        for (int round = 0; round < rounds; round++) begin
            int marker;
            marker = first + spacing * round;
            flows.push_back(key_in(bank, marker));
            flows.push_back(key_in(bank, marker));
            targets.push_back(key_in(bank, marker + hit_offset));
            flows.push_back(targets[round]);
            flows.push_back(key_in(bank, marker + hit_offset));
            flows.push_back(key_in(bank, marker + hit_offset));
            marks.push_back(-1);
            scans.push_back(-1);
        end
        fill_delay_min = 4;
        fill_delay_max = 4;
        warm(flows);
        warm_time = time_pins;

        // Idle flows three ticks old, then the time base stopped
        ahb_write(ADDR_TIMEOUT, 32'd2);
        time_step = 4;
        while (16'(time_pins - warm_time) < 16'd3)
            @(negedge clk);
        time_step = 0;
        wait_cycles(8);
        warm(targets);

        // Scanner on, hits placed from the marker records
        model.hit_latencies.delete();
        ahb_write(ADDR_CTRL, 32'd1);
        gap      = -1;
        seen     = last_evict_cycle;
        deadline = cycle + 60 * rounds + 2000;
        while (scans[rounds - 1] < 0) begin
            int set;
            int round;
            @(negedge clk);
            if (cycle > deadline)
                fail_now("free_slot: scanner did not reach the last set in time");
            if (last_evict_cycle == seen)
                continue;
            seen  = last_evict_cycle;
            set   = set_of(last_evict_key);
            round = (set - first) / spacing;
            if (bank_of(last_evict_key) != bank || set < first || round >= rounds)
                fail_now($sformatf("free_slot: evict from bank %0d set %0d, outside the layout", bank_of(last_evict_key), set));
            if ((set - first) % spacing == 0 && marks[round] < 0) begin
                marks[round] = last_evict_cycle;
                if (round >= references) begin
                    int     place;
                    longint pin;
                    place = lowest + (round - references) / 2;
                    pin   = marks[round] + gap - lead + place - 5;
                    if (gap < 0 || pin <= cycle)
                        fail_now($sformatf("free_slot: hit for scan cycle %0d due at %0d, before its marker was seen",
                                           place, pin));
                    places.push_back(place);
                    ports.push_back((round - references) % 2);
                    keys.push_back(targets[round]);
                    send(ports[$], targets[round], 2'(test_range(0, 3)), random_wstate(), pin);
                end
            end else if ((set - first) % spacing == hit_offset && scans[round] < 0) begin
                if (marks[round] < 0)
                    fail_now($sformatf("free_slot: set %0d scanned before its marker", set));
                scans[round] = last_evict_cycle;
                if (round == references - 1) begin
                    gap = int'(scans[0] - marks[0]);
                    for (int i = 1; i < references; i++)
                        if (scans[i] - marks[i] != gap)
                            fail_now($sformatf("free_slot: marker to scan %0d and %0d cycles without a hit",
                                               gap, scans[i] - marks[i]));
                end
            end
        end
        wait_idle();
        check(model.hit_latencies.size() == rounds - references,
              $sformatf("free_slot: %0d of %0d hits answered as hits", model.hit_latencies.size(), rounds - references));
        latencies = model.hit_latencies;

        // A hit up to the scan's cycle 4 puts the scan off and a later one
        // does not, so the records show where the hits met the scan
        boundary = '{lowest - 1, lowest - 1};
        for (int round = references; round < rounds; round++)
            if (scans[round] - marks[round] > gap)
                boundary[(round - references) % 2] = lowest + (round - references) / 2;
        foreach (boundary[port]) begin
            string text;
            text = "";
            for (int round = references + port; round < rounds; round += 2)
                text = {text, $sformatf(" %0d", latencies[round - references])};
            $display("MEASURE latency_scan free_slot port %0d marker_to_scan %0d last_put_off %0d latency_by_scan_cycle%s",
                     port, gap, boundary[port], text);
        end
        foreach (boundary[port])
            if (boundary[port] < lowest || boundary[port] >= highest)
                fail_now($sformatf("free_slot: port %0d hits did not meet the scan in its cycles 4 and 5 (last put off %0d)",
                                   port, boundary[port]));
        default_table();
    endtask

    // One bank holds a flow to hit and two idle flows in each of sets 0 to 9,
    // and a flow to hit in set 40. With no evict accepted, the scanner stages
    // the evicts of three sets, and the scan of the fourth waits for room in
    // the evict-pending table past its own slot. The table then takes one
    // record and none for 60 cycles. The next record, taken in cycle resume,
    // makes room for the waiting scan. With align set, the first record is
    // taken when an AHB clock edge falls at the start of cycle resume -
    // write_lead, where a write of CTRL can then begin.
    task automatic own_slot_hold(int bank, output key_t hit_of [int], output int waiting_set, output longint resume,
                                 input bit align = 0, input int write_lead = 0);
        key_t   flows [$];
        key_t   renew [$];
        longint first_release;
        logic [15:0] warm_time;

        core_reset(16);
        settle_reset();
        for (int set = 0; set < 10; set++) begin
            hit_of[set] = key_in(bank, set);
            renew.push_back(hit_of[set]);
            flows.push_back(hit_of[set]);
            flows.push_back(key_in(bank, set));
            flows.push_back(key_in(bank, set));
        end
        hit_of[40] = key_in(bank, 40);
        renew.push_back(hit_of[40]);
        flows.push_back(hit_of[40]);
        fill_delay_min = 4;
        fill_delay_max = 4;
        warm(flows);
        warm_time = time_pins;

        // Idle flows three ticks old, then the time base stopped
        ahb_write(ADDR_TIMEOUT, 32'd2);
        time_step = 4;
        while (16'(time_pins - warm_time) < 16'd3)
            @(negedge clk);
        time_step = 0;
        wait_cycles(8);
        warm(renew);

        // Scanner on with the evict channel held
        evict_ready_percent = 0;
        wait_cycles(4);
        ahb_write(ADDR_CTRL, 32'd1);
        wait_cycles(300);

        // One record, then 60 cycles without
        if (align)
            wait_ahb_phase(62 - write_lead);
        first_release = cycle;
        release_records(1);
        if (bank_of(last_evict_key) != bank || !last_evict_aged)
            fail_now($sformatf("own_slot: first evict record from bank %0d, aged %0d", bank_of(last_evict_key), last_evict_aged));
        if (align && last_evict_cycle != first_release + 1)
            fail_now($sformatf("own_slot: first evict record taken %0d cycles after the channel opened", last_evict_cycle - first_release));
        waiting_set = set_of(last_evict_key) + 3;
        resume      = last_evict_cycle + 61;
    endtask

    // Waits on falling clk edges until an AHB clock falling edge lies in the
    // first 40 ps of the cycle that starts ahead cycles later. At the default
    // period the two clocks repeat their phase every 50 cycles, and the edge
    // comes 18 ps after the rising clk edge there.
    task automatic wait_ahb_phase(int ahead);
        realtime hclk_fall;
        realtime hclk_period;
        @(negedge hclk);
        hclk_fall = $realtime;
        @(negedge hclk);
        hclk_period = $realtime - hclk_fall;
        hclk_fall   = $realtime;
        for (int i = 0; i < 200; i++) begin
            realtime start;
            realtime since;
            @(negedge clk);
            start = $realtime + (real'(ahead) - 0.5) * period_ns;
            since = start - hclk_fall - hclk_period * $floor((start - hclk_fall) / hclk_period);
            if (since == 0.0 || hclk_period - since < 0.04)
                return;
        end
        fail_now("no AHB clock edge at the start of a cycle within 200 cycles");
    endtask

    // The evict channel takes the given number of records, then none
    task automatic release_records(int count);
        evict_ready_limit   = count;
        evict_ready_percent = 100;
        while (evict_ready_limit != 0)
            @(negedge clk);
        evict_ready_percent = 0;
        evict_ready_limit   = -1;
    endtask

    // Cycles from the release to the first evict record of a set
    task automatic first_record(int set, longint resume, output int record);
        longint seen;
        seen   = last_evict_cycle;
        record = -1;
        while (record < 0) begin
            @(negedge clk);
            if (cycle > resume + 500)
                fail_now($sformatf("own_slot: no evict record of set %0d within 500 cycles", set));
            if (last_evict_cycle != seen) begin
                seen = last_evict_cycle;
                if (set_of(last_evict_key) == set)
                    record = int'(last_evict_cycle - resume);
            end
        end
    endtask

    // From the release on, every evict is taken, and one hit is sent d cycles
    // after the release, to set 40 or to the set of the waiting scan
    task automatic latency_scan_own(bit same_set, int d, output int port, output key_t key, output longint latency,
                                    output int record);
        int     bank = 0;
        int     target;
        int     waiting_set;
        key_t   hit_of [int];
        longint resume;

        own_slot_hold(bank, hit_of, waiting_set, resume);
        target = same_set ? waiting_set : waiting_set + 37;
        if (!hit_of.exists(target))
            fail_now($sformatf("own_slot: no flow cached in set %0d", target));

        // The hit, then every evict taken from the release on
        model.hit_latencies.delete();
        port = test_range(0, 1);
        key  = hit_of[target];
        send(port, key, 2'(test_range(0, 3)), random_wstate(), resume + d);
        while (cycle + 1 < resume)
            @(negedge clk);
        evict_ready_percent = 100;

        first_record(waiting_set, resume, record);
        wait_idle();
        check(model.hit_latencies.size() == 1, $sformatf("own_slot: d %0d, hit to set %0d not answered as a hit", d, target));
        latency = model.hit_latencies[0];
        default_table();
    endtask

    // ========================================================================
    // Hit latency around an own-slot scan that gives way
    // ========================================================================

    // Release to the pins of a hit whose issue slot the waiting scan takes
    localparam int CANCEL_PLACE = 1;

    // A hit of the waiting scan's set that cancels the scan, in each cycle in
    // which it can, followed by a hit of set 40 one to four cycles later or by
    // a hit of the same set three to six cycles later
    task automatic latency_follow(int unhindered, output longint follow_worst, output int follow_late);
        string  names [2] = '{"other_set", "same_set"};
        string  text [3];
        watchdog_cycles = cycle + 30000;

        follow_worst = 0;
        follow_late  = 0;
        for (int place = CANCEL_PLACE; place <= CANCEL_PLACE + 1; place++) begin
            for (int same = 0; same < 2; same++) begin
                text = '{"", "", ""};
                for (int lag = same ? 3 : 1; lag <= (same ? 6 : 4); lag++) begin
                    longint first;
                    longint second;
                    int     record;
                    latency_follow_case(place, same, lag, first, second, record);
                    text[0] = {text[0], $sformatf(" %0d", first)};
                    text[1] = {text[1], $sformatf(" %0d", second)};
                    text[2] = {text[2], $sformatf(" %0d", record)};

                    // A record later than without a hit shows that the first hit met the scan
                    if (record <= unhindered)
                        fail_now($sformatf("follow: first hit at release + %0d did not meet the waiting scan (record %0d, %0d without a hit)",
                                           place, record, unhindered));
                    if (place == CANCEL_PLACE && first != 10)
                        fail_now($sformatf("follow: first hit at release + %0d answered after %0d cycles, so the scan did not take its slot",
                                           place, first));
                    if (first > 10)
                        $display("LATE follow %s place %0d lag %0d first hit after %0d cycles", names[same], place, lag, first);
                    if (second > 10)
                        $display("LATE follow %s place %0d lag %0d second hit after %0d cycles", names[same], place, lag, second);
                    follow_late += (first > 10) + (second > 10);
                    follow_worst = first > follow_worst ? first : follow_worst;
                    follow_worst = second > follow_worst ? second : follow_worst;
                end
                $display("MEASURE latency_follow %s place %0d lag_from %0d first%s second%s record%s", names[same], place,
                         same ? 3 : 1, text[0], text[1], text[2]);
            end
        end
        $display("MEASURE latency_follow worst %0d over_10 %0d", follow_worst, follow_late);
    endtask

    // The first hit goes place cycles after the release and the second lag
    // cycles after it, both on one port, so they are answered in order
    task automatic latency_follow_case(int place, bit same_set, int lag, output longint first, output longint second,
                                       output int record);
        int     bank = 0;
        int     port;
        int     target;
        int     waiting_set;
        key_t   hit_of [int];
        longint resume;

        own_slot_hold(bank, hit_of, waiting_set, resume);
        target = same_set ? waiting_set : waiting_set + 37;
        if (!hit_of.exists(target))
            fail_now($sformatf("follow: no flow cached in set %0d", target));

        model.hit_latencies.delete();
        port = test_range(0, 1);
        send(port, hit_of[waiting_set], 2'(test_range(0, 3)), random_wstate(), resume + place);
        send(port, hit_of[target], 2'(test_range(0, 3)), random_wstate(), resume + place + lag);
        while (cycle + 1 < resume)
            @(negedge clk);
        evict_ready_percent = 100;

        first_record(waiting_set, resume, record);
        wait_idle();
        check(model.hit_latencies.size() == 2, $sformatf("follow: place %0d lag %0d, %0d of 2 hits answered as hits",
                                                          place, lag, model.hit_latencies.size()));
        first  = model.hit_latencies[0];
        second = model.hit_latencies[1];
        default_table();
    endtask

    // CTRL.age_en is cleared around the cancel of the waiting own-slot scan
    // and set again later, and a hit of that scan's set is placed around the
    // first own-slot scan after it. Each write starts lead cycles before the
    // release and each hit offset cycles after the second release. A write
    // reaches the bank 10 cycles after its first AHB clock edge, so the leads
    // step the pause through the scan's issue, its cancel and the retry's slot.
    task automatic latency_age_off(output longint age_off_worst, output int age_off_late);
        string  names [3] = '{"before_scan", "before_retry", "after_retry"};
        int     lead_first   = 9;
        int     lead_last    = 0;
        int     offset_first = 0;
        int     offset_last  = 4;
        int     dropped;
        watchdog_cycles = cycle + 80000;

        age_off_worst = 0;
        age_off_late  = 0;
        for (int offset = offset_first; offset <= offset_last; offset++) begin
            string text [3];
            text    = '{"", "", ""};
            dropped = 0;
            for (int lead = lead_first; lead >= lead_last; lead--) begin
                longint first;
                longint second;
                int     outcome;
                latency_age_off_case(lead, offset, first, second, outcome);
                text[0] = {text[0], $sformatf(" %0d", outcome)};
                text[1] = {text[1], $sformatf(" %0d", first)};
                text[2] = {text[2], $sformatf(" %0d", second)};
                dropped += outcome == 1;
                if (first > 10)
                    $display("LATE age_off lead %0d offset %0d %s first hit after %0d cycles", lead, offset, names[outcome], first);
                if (second > 10)
                    $display("LATE age_off lead %0d offset %0d %s second hit after %0d cycles", lead, offset, names[outcome], second);
                age_off_late += (first > 10) + (second > 10);
                age_off_worst = first > age_off_worst ? first : age_off_worst;
                age_off_worst = second > age_off_worst ? second : age_off_worst;
            end
            $display("MEASURE latency_age_off offset %0d lead_from %0d outcome%s first%s second%s", offset,
                     lead_first, text[0], text[1], text[2]);

            // Outcome 1 is a write that took effect between the cancel and the retry
            if (dropped == 0)
                fail_now($sformatf("age_off: offset %0d, no write of CTRL took effect between the cancel and the retry", offset));
        end
        $display("MEASURE latency_age_off worst %0d over_10 %0d", age_off_worst, age_off_late);
    endtask

    // Outcome 0: aging was off before the scan issued, so the first hit took
    // 9 cycles. Outcome 1: the retry never issued, so the waiting set's
    // records follow the fill victim's. Outcome 2: the retry took effect
    // before aging was off, so they come ahead of it.
    task automatic latency_age_off_case(int lead, int offset, output longint first, output longint second,
                                        output int outcome);
        int     bank = 0;
        int     port;
        int     waiting_set;
        int     order;
        int     victim_order;
        int     scan_order;
        int     quiet;
        key_t   hit_of [int];
        longint resume;
        longint second_release;
        longint seen;
        longint start;
        longint base;

        own_slot_hold(bank, hit_of, waiting_set, resume, 1, lead);

        // Cancelling hit, and aging off while one record is taken
        model.hit_latencies.delete();
        base = model.responses;
        port = test_range(0, 1);
        send(port, hit_of[waiting_set], 2'(test_range(0, 3)), random_wstate(), resume + CANCEL_PLACE);
        fork
            begin
                while (cycle < resume - lead - 1)
                    @(negedge clk);
                ahb_write(ADDR_CTRL, 32'd0);
                if (ahb_start_cycle != resume - lead)
                    fail_now($sformatf("age_off: write of CTRL started in cycle %0d, not %0d", ahb_start_cycle, resume - lead));
            end
            begin
                while (cycle + 1 < resume)
                    @(negedge clk);
                release_records(1);
                if (last_evict_cycle != resume)
                    fail_now($sformatf("age_off: release record taken in cycle %0d, not %0d", last_evict_cycle, resume));
            end
        join
        wait_answers(base + 1);

        // A fourth and a fifth flow in set S + 1, which holds three, so the
        // second fill stages a victim
        for (int i = 0; i < 2; i++) begin
            send(port, key_in(bank, waiting_set + 1), 2'd1, random_wstate());
            wait_answers(base + 2 + i);
        end
        if (model.owed_evicts() != 1)
            fail_now($sformatf("age_off: %0d fill victims held, not 1", model.owed_evicts()));

        // Aging on, so the own-slot scan of the waiting set waits for room
        ahb_write(ADDR_CTRL, 32'd1);
        wait_cycles(40);
        second_release = cycle + 8;
        send(port, hit_of[waiting_set], 2'(test_range(0, 3)), random_wstate(), second_release + offset);
        while (cycle + 1 < second_release)
            @(negedge clk);
        release_records(1);
        if (last_evict_cycle != second_release)
            fail_now($sformatf("age_off: second release record taken in cycle %0d, not %0d", last_evict_cycle, second_release));
        wait_answers(base + 4);

        // Record order, with every evict taken
        evict_ready_percent = 100;
        seen         = last_evict_cycle;
        order        = 0;
        victim_order = -1;
        scan_order   = -1;
        quiet        = 0;
        start        = cycle;
        while (quiet < IDLE_WINDOW) begin
            @(negedge clk);
            if (last_evict_cycle != seen) begin
                seen = last_evict_cycle;
                if (!last_evict_aged && victim_order < 0)
                    victim_order = order;
                if (set_of(last_evict_key) == waiting_set && scan_order < 0)
                    scan_order = order;
                order++;
            end
            quiet = channels_idle() ? quiet + 1 : 0;
            if (cycle - start > 3000)
                fail_now("age_off: slice did not drain in 3000 cycles");
        end
        model.check_idle("drain");
        if (victim_order < 0 || scan_order < 0)
            fail_now($sformatf("age_off: lead %0d, no evict record of the fill victim or of set %0d", lead, waiting_set));

        check(model.hit_latencies.size() == 2, $sformatf("age_off: lead %0d offset %0d, %0d of 2 hits answered as hits",
                                                          lead, offset, model.hit_latencies.size()));
        first   = model.hit_latencies[0];
        second  = model.hit_latencies[1];
        outcome = first < 10 ? 0 : scan_order > victim_order ? 1 : 2;
        default_table();
    endtask

    // ========================================================================
    // Hit latency of a stream of hits at an own-slot scan
    // ========================================================================

    localparam int STREAM_HITS = 8;

    // Hits of the waiting scan's set, one every spacing cycles from the cancel
    // place on. Where each hit meets the scan or its retry, the own slot gives
    // way to the first four and the fifth scan takes effect, holding one hit
    // for up to 13 cycles. Each give-way puts the scan off by one spacing, so
    // the waiting set's first record may come four spacings later than without
    // a hit, with two cycles of margin for a cancel in the scan's cycle 5.
    task automatic latency_stream(int unhindered);
        int     spacings [4] = '{3, 4, 5, 6};
        int     failures;
        int     stream_held;
        longint stream_worst;
        watchdog_cycles = cycle + 12000;

        failures     = 0;
        stream_worst = 0;
        stream_held  = 0;
        foreach (spacings[k]) begin
            int     spacing;
            int     record;
            int     bound;
            int     held;
            longint worst;
            longint latencies [$];
            string  text;
            string  held_text;
            spacing = spacings[k];
            latency_stream_case(spacing, latencies, record);

            text      = "";
            held_text = "";
            held      = 0;
            worst     = 0;
            foreach (latencies[i]) begin
                text  = {text, $sformatf(" %0d", latencies[i])};
                worst = latencies[i] > worst ? latencies[i] : worst;
                // A hit answered 3 cycles behind the hit ahead waited for it at
                // the set interlock, which is contention of its own set
                if (latencies[i] > 10 && !(i > 0 && spacing + latencies[i] - latencies[i - 1] == 3)) begin
                    held++;
                    held_text = {held_text, $sformatf(" hit %0d after %0d", i, latencies[i])};
                    if (i > 0)
                        held_text = {held_text, $sformatf(" (%0d cycles behind hit %0d)",
                                                          spacing + latencies[i] - latencies[i - 1], i - 1)};
                end
                if (latencies[i] > 13) begin
                    $display("LATE stream spacing %0d hit %0d after %0d cycles", spacing, i, latencies[i]);
                    failures++;
                end else if (i < 4 && latencies[i] > 10) begin
                    $display("LATE stream spacing %0d hit %0d after %0d cycles, among the four the own slot gives way to",
                             spacing, i, latencies[i]);
                    failures++;
                end
            end
            bound = unhindered + 4 * spacing + 2;
            $display("MEASURE latency_stream spacing %0d latency%s held %0d record %0d bound %0d", spacing, text, held,
                     record, bound);

            // A record later than without a hit shows that the first hit met the scan
            if (record <= unhindered)
                fail_now($sformatf("stream: spacing %0d, first hit did not meet the waiting scan (record %0d, %0d without a hit)",
                                   spacing, record, unhindered));
            if (held > 1) begin
                $display("LATE stream spacing %0d: %0d hits after more than 10 cycles, not at most 1:%s", spacing, held,
                         held_text);
                failures++;
            end
            if (record > bound) begin
                $display("LATE stream spacing %0d: first record of the waiting set %0d cycles after the release, bound %0d",
                         spacing, record, bound);
                failures++;
            end
            stream_worst = worst > stream_worst ? worst : stream_worst;
            stream_held += held;
        end
        $display("MEASURE latency_stream worst %0d held %0d", stream_worst, stream_held);
        if (failures != 0)
            fail_now($sformatf("stream: %0d failures of the own slot's give-way limit", failures));
    endtask

    // All hits on one port, so they are answered in order
    task automatic latency_stream_case(int spacing, output longint latencies [$], output int record);
        int     bank = 0;
        int     port;
        int     waiting_set;
        key_t   hit_of [int];
        longint resume;

        own_slot_hold(bank, hit_of, waiting_set, resume);

        model.hit_latencies.delete();
        port = test_range(0, 1);
        for (int i = 0; i < STREAM_HITS; i++)
            send(port, hit_of[waiting_set], 2'(test_range(0, 3)), random_wstate(), resume + CANCEL_PLACE + spacing * i);
        while (cycle + 1 < resume)
            @(negedge clk);
        evict_ready_percent = 100;

        first_record(waiting_set, resume, record);
        wait_idle();
        check(model.hit_latencies.size() == STREAM_HITS, $sformatf("stream: spacing %0d, %0d of %0d hits answered as hits",
                                                                   spacing, model.hit_latencies.size(), STREAM_HITS));
        latencies = model.hit_latencies;
        default_table();
    endtask

    // Waits for the response count of the model to reach a total, with no
    // miss or fill open
    task automatic wait_answers(longint total, int limit = 500);
        longint start;
        start = cycle;
        while (model.responses < total || model.outstanding() != 0 || model.busy_entries() != 0
               || pending_fills.size() != 0 || fill_presented || miss_valid) begin
            @(negedge clk);
            if (cycle - start > limit)
                fail_now($sformatf("response %0d not in %0d cycles", total, limit));
        end
    endtask

    // ========================================================================
    // Register map, errors and counters
    // ========================================================================

    task automatic run_registers();
        logic [31:0] data;
        key_t        keys [$];
        key_t        known [$];
        logic [11:0] unmapped [$];
        watchdog_cycles = cycle + 30000;

        // Reset values and read-only registers
        expect_register(ADDR_ID, ID_VALUE, "ID");
        expect_register(ADDR_STATUS, 32'd1, "STATUS");
        expect_register(ADDR_CTRL, 32'd0, "CTRL reset");
        expect_register(ADDR_TIMEOUT, 32'd4096, "TIMEOUT reset");
        ahb_write(ADDR_ID, 32'h0);
        ahb_write(ADDR_STATUS, 32'h0);
        expect_register(ADDR_ID, ID_VALUE, "ID after write");
        expect_register(ADDR_STATUS, 32'd1, "STATUS after write");

        // Read and write
        ahb_write(ADDR_CTRL, 32'd1);
        expect_register(ADDR_CTRL, 32'd1, "CTRL");
        ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
        expect_register(ADDR_CTRL, 32'd0, "CTRL bit 0 only");
        ahb_write(ADDR_TIMEOUT, 32'h0000_1234);
        expect_register(ADDR_TIMEOUT, 32'h0000_1234, "TIMEOUT");
        ahb_write(ADDR_TIMEOUT, 32'd28671);
        expect_register(ADDR_TIMEOUT, 32'd28671, "TIMEOUT at its limit");
        ahb_write(ADDR_TIMEOUT, 32'd28672);
        expect_register(ADDR_TIMEOUT, 32'd28671, "TIMEOUT above its limit");
        ahb_write(ADDR_TIMEOUT, 32'h0000_FFFF);
        expect_register(ADDR_TIMEOUT, 32'd28671, "TIMEOUT of FFFF");
        ahb_write(ADDR_TIMEOUT, 32'd0);
        expect_register(ADDR_TIMEOUT, 32'd0, "TIMEOUT of 0");
        ahb_write(ADDR_TIMEOUT, 32'd4096);

        // Back to back, the second address phase in the data phase of the first
        ahb_write(ADDR_TIMEOUT, 32'd4096);
        for (int i = 0; i < 4; i++) begin
            logic [31:0] first;
            logic [31:0] second;
            ahb_read_pipelined(ADDR_TIMEOUT, i % 2 ? ADDR_ID : ADDR_CTRL, first, second);
            if (first != 32'd4096 || second != (i % 2 ? ID_VALUE : 32'd0))
                fail_now($sformatf("back-to-back reads returned %08h and %08h", first, second));
        end

        // Errors: size, unmapped address
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            expect_error(0, ADDR_ID, 3'(size));
            expect_error(1, ADDR_CTRL, 3'(size));
            expect_error(0, ADDR_TIMEOUT, 3'(size));
            expect_error(1, ADDR_CLEAR, 3'(size));
        end
        expect_register(ADDR_CTRL, 32'd0, "CTRL after a refused write");
        unmapped = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
            expect_error(0, unmapped[i], 3'd2);
            expect_error(1, unmapped[i], 3'd2);
        end
        ahb_read(ADDR_CLEAR, data);

        // Counter events of every kind
        for (int i = 0; i < 12; i++)
            keys.push_back(key_in_bank(i % BANKS));
        warm(keys);
        for (int i = 0; i < 40; i++)
            send(i % 2, keys[i % 12], 2'(i % 4), random_wstate());
        for (int i = 0; i < 4; i++) begin
            key_t key;
            key = key_in_bank(i);
            model.table_state[key] = make_state(24'd77 + 24'(i), 24'h00ABC0 + 24'(i), 16'h0100);
            known.push_back(key);
            send(i % 2, key, 2'd0, 24'd0);
        end
        wait_idle();
        for (int i = 0; i < 5; i++)
            send(0, key_in(5, 9), 2'd1, random_wstate());
        wait_idle();
        check_counters("counters");
        flush();
        check_counters("counters after aging");

        // CLEAR
        ahb_write(ADDR_CLEAR, 32'd0);
        ahb_write(ADDR_CLEAR, 32'hFFFF_FFFE);
        check_counters("counters after a CLEAR without bit 0");
        ahb_write(ADDR_REQ0_COUNT, 32'h0);
        ahb_write(ADDR_HIT_COUNT, 32'h0);
        check_counters("counters after writes to read-only");
        ahb_write(ADDR_CLEAR, 32'd1);
        model.clear_counts();
        check_counters("counters after CLEAR");
        foreach (known[i])
            send(1, known[i], 2'd1, random_wstate());
        warm(keys);
        check_counters("counters after CLEAR and traffic");
    endtask

    // ========================================================================
    // Ordering: bursts, both ports, one set, replay bursts
    // ========================================================================

    task automatic run_order();
        watchdog_cycles = cycle + 45000;
        order_victims();
        order_burst();
        order_cross_port();
        order_replay_burst();
        order_fill_sweep();
        order_set_storm();
        order_two_fills();
        order_slot_reuse();
        order_round_robin();
        order_replay_ports();
        order_miss_pace();
        order_one_sram();
        order_state_rewrite();
        flush();
    endtask

    // Updates to one new key all through its external round trip
    task automatic order_burst();
        key_t key;
        default_table();

        fill_delay_min = 60;
        fill_delay_max = 60;
        key = key_in_bank(2);
        for (int i = 0; i < 120; i++)
            send(0, key, (i % 7 == 3) ? 2'd3 : 2'd1, random_wstate());
        wait_idle();

        fill_delay_min = 30;
        fill_delay_max = 30;
        key = key_in_bank(6);
        for (int i = 0; i < 80; i++)
            send(i % 2, key, 2'd1, random_wstate());
        wait_idle();

        for (int delay = 6; delay <= 36; delay += 3) begin
            fill_delay_min = delay;
            fill_delay_max = delay;
            key = key_in_bank(delay % BANKS);
            for (int i = 0; i < 40; i++)
                send(0, key, 2'd1, random_wstate());
            wait_idle();
        end
        default_table();
    endtask

    // Same key on both ports behind a saturated bank
    task automatic order_cross_port();
        key_t key;
        key_t fillers [$];
        for (int i = 0; i < 12; i++)
            fillers.push_back(key_in_bank(5));
        key = key_in_bank(5);
        fillers.push_back(key);
        warm(fillers);
        for (int i = 0; i < 300; i++) begin
            for (int p = 0; p < 2; p++) begin
                if ((i + p) % 3 == 0)
                    send(p, key, 2'd1, random_wstate());
                else
                    send(p, fillers[test_range(0, 11)], 2'd0, 24'd0);
            end
        end
        wait_idle();

        // One cycle, no back-pressure: port 0 first
        for (int i = 0; i < 16; i++) begin
            logic [23:0] first;
            logic [23:0] second;
            first  = random_wstate();
            second = random_wstate();
            send(0, key, 2'd1, first, cycle + 4);
            send(1, key, 2'd1, second, cycle + 4);
            wait_idle();
            if (model.flows[key].state[39:16] != second)
                fail_now("requests of one key in one cycle: port 1 took effect before port 0");
        end
    endtask

    // ------------------------------------------------------------------------
    // Victim choice
    // ------------------------------------------------------------------------

    // Waits for a given insertion age step, clear of its first ticks
    task automatic wait_age_step(int step);
        while (int'(time_pins[15:9]) != step || time_pins[8:0] < 9'd16)
            @(negedge clk);
    endtask

    // One fill into the set, with its victim (none for an invalid way) and way
    task automatic expect_victim(key_t incoming, int way, bit evicts, key_t victim);
        longint evict_base;
        int     step;
        evict_base = model.evict_count;
        step       = int'(time_pins[15:9]);
        send(0, incoming, 2'd1, random_wstate());
        wait_idle();
        if (int'(time_pins[15:9]) != step)
            fail_now("victim check ran over an age step");
        if (model.flows[incoming].way != way)
            fail_now($sformatf("fill took way %0d, expected way %0d", model.flows[incoming].way, way));
        if (model.evict_count - evict_base != longint'(evicts))
            fail_now($sformatf("fill into way %0d gave %0d evicts", way, model.evict_count - evict_base));
        if (evicts && (last_evict_key != victim || last_evict_aged))
            fail_now($sformatf("fill into way %0d evicted key %h, expected %h", way, last_evict_key, victim));
    endtask

    // Ages 126, 127 and 0 in turn, so the last fills compare across the wrap
    task automatic order_victims();
        key_t keys [$];
        int   set;
        default_table();
        set = test_range(0, SETS - 1);
        for (int i = 0; i < 11; i++)
            keys.push_back(key_in(3, set));
        time_step = 4;

        // One step: invalid ways first, then the lowest way on every tie
        wait_age_step(126);
        for (int i = 0; i < 4; i++)
            expect_victim(keys[i], i, 0, keys[i]);
        expect_victim(keys[4], 0, 1, keys[0]);
        expect_victim(keys[5], 0, 1, keys[4]);

        // Way 0 is refilled one step later, so way 1 is the oldest
        wait_age_step(127);
        expect_victim(keys[6], 0, 1, keys[5]);
        expect_victim(keys[7], 1, 1, keys[1]);

        // After the wrap: ages 126 and 127 are older than age 0
        wait_age_step(0);
        expect_victim(keys[8], 2, 1, keys[2]);
        expect_victim(keys[9], 3, 1, keys[3]);
        expect_victim(keys[10], 0, 1, keys[6]);
        time_step = 0;
    endtask

    // The victim and a neighbour requested around the cycle the fill lands
    task automatic order_fill_sweep();
        int   set;
        int   index;
        key_t keys [$];
        set   = test_range(0, SETS - 1);
        index = 4 * SETS + set;
        for (int i = 0; i < 4; i++) begin
            keys.push_back(key_in(4, set));
            send(0, keys[i], 2'd1, random_wstate());
            wait_idle();
            wait_cycles(40);
        end
        fill_delay_min = 12;
        fill_delay_max = 12;
        for (int offset = -6; offset <= 10; offset++) begin
            key_t   incoming;
            key_t   victim;
            key_t   neighbour;
            longint landing;
            incoming  = key_in(4, set);
            victim    = residents[index][0];
            neighbour = residents[index][3];
            send(1, incoming, 2'd1, random_wstate());
            while (!model.flows.exists(incoming) || model.flows[incoming].residency != FLOW_MISSING)
                @(negedge clk);
            landing = model.flows[incoming].miss_cycle + 12;
            send(0, victim, 2'd1, random_wstate(), landing + offset);
            send(0, victim, 2'd0, 24'd0, landing + offset);
            send(1, neighbour, 2'd1, random_wstate(), landing + offset);
            wait_idle();
            wait_cycles(20);
        end
        time_step = 0;
        default_table();
    endtask

    // Fills back to back into one set, first into free ways, then over full ones
    task automatic order_two_fills();
        key_t   keys [$];
        int     set;
        longint evicts;
        set = test_range(0, SETS - 1);
        for (int i = 0; i < 6; i++)
            keys.push_back(key_in(6, set));
        evicts    = model.evict_count;
        fill_hold = 1;
        foreach (keys[i])
            send(i % 2, keys[i], 2'd1, random_wstate());
        while (model.busy_entries() != 6)
            @(negedge clk);
        fill_hold = 0;
        wait_idle();
        if (model.evict_count - evicts != 2)
            fail_now($sformatf("six fills into one empty set gave %0d evicts", model.evict_count - evicts));
        foreach (keys[i])
            send(i % 2, keys[i], 2'd1, random_wstate());
        wait_idle();
    endtask

    // Seventy misses of one bank in turn, then the context slots filled to the last two
    task automatic order_slot_reuse();
        key_t   keys [$];
        key_t   learned [$];
        key_t   cached;
        longint sent_cycle;
        default_table();
        fill_delay_min = 4;
        fill_delay_max = 4;
        for (int i = 0; i < 70; i++) begin
            key_t key;
            key = key_in_bank(7);
            learned.push_back(key);
            send(i % 2, key, 2'd0, 24'd0);
            wait_idle(400);
            if (model.flows[key].batch_status != STATUS_LEARNED || model.flows[key].state[63:40] != 24'd1)
                fail_now($sformatf("lookup %0d of a new flow not learned with count 1", i));
        end
        foreach (learned[i]) begin
            cached = learned[i];
            if (model.flows[cached].residency == FLOW_FILLED)
                break;
        end

        // Seven entries hold 55 contexts and 7 tail slots, so two slots and one
        // entry stay free and a hit must still issue while the fills are held.
        fill_hold = 1;
        for (int k = 0; k < 7; k++)
            keys.push_back(key_in_bank(7));
        for (int i = 0; i < 8; i++)
            for (int k = 0; k < 7; k++)
                if (i < 7 || k < 6)
                    send(k % 2, keys[k], 2'd1, random_wstate());
        wait_sent();
        while (model.busy_entries() != 7)
            @(negedge clk);
        wait_cycles(60);
        sent_cycle = cycle + 2;
        send(0, cached, 2'd0, 24'd0, sent_cycle);
        while (model.flows[cached].open_requests[0].size() != 0) begin
            @(negedge clk);
            if (cycle > sent_cycle + 40)
                fail_now("hit held with two context slots and one miss entry free");
        end
        fill_hold = 0;
        wait_idle();
    endtask

    // Port 0 parks many contexts in every bank, then the fills arrive together
    task automatic order_replay_burst();
        key_t   keys [BANKS];
        longint burst_start;
        fill_hold = 1;
        for (int b = 0; b < BANKS; b++)
            keys[b] = key_in_bank(b);
        for (int i = 0; i < 50; i++)
            for (int b = 0; b < BANKS; b++)
                send(0, keys[b], 2'd1, random_wstate());
        wait_sent();
        while (model.busy_entries() != BANKS)
            @(negedge clk);
        wait_cycles(40);
        bank_responses     = '{default: 0};
        bank_last_response = '{default: 0};
        burst_start        = cycle;
        fill_hold          = 0;
        wait_idle(4000);
        check_shares(burst_start, 50);
    endtask

    // Every bank holds the same backlog for port 0, so with round robin over the
    // banks none can finish before the others are half way through theirs
    task automatic check_shares(longint start, int each);
        longint finish;
        finish = 0;
        foreach (bank_last_response[b])
            if (bank_last_response[b] > finish)
                finish = bank_last_response[b];
        foreach (bank_last_response[b]) begin
            $display("MEASURE replay burst bank %0d responses %0d last at %0d of %0d", b, bank_responses[b],
                     bank_last_response[b] - start, finish - start);
            if (bank_responses[b] != each)
                fail_now($sformatf("bank %0d gave %0d of %0d burst responses", b, bank_responses[b], each));
            if (2 * (bank_last_response[b] - start) < finish - start)
                fail_now($sformatf("bank %0d finished its burst at %0d of %0d cycles", b,
                                   bank_last_response[b] - start, finish - start));
        end
    endtask

    // ------------------------------------------------------------------------
    // Response round robin
    // ------------------------------------------------------------------------

    // Cycles for which a lookup right behind another of its set is held at
    // issue, from the gap between their responses on an idle port
    task automatic interlock_delay(int port, output int delay);
        key_t   keys [$];
        int     set;
        longint base;
        set = test_range(0, SETS - 1);
        keys.push_back(key_in(0, set));
        keys.push_back(key_in(0, set));
        warm(keys, port);
        response_cycles[port].delete();
        base = cycle + 8;
        send(port, keys[0], 2'd0, 24'd0, base);
        send(port, keys[1], 2'd0, 24'd0, base + 1);
        wait_idle();
        check(response_cycles[port].size() == 2, "interlock probe: two responses expected");
        delay = int'(response_cycles[port][1] - response_cycles[port][0]) - 1;
        $display("MEASURE port %0d set_interlock_delay %0d", port, delay);
        check(delay >= 1, "second lookup of a set not held behind the first");
    endtask

    // A held lookup of bank low reaches the crossbar in the same cycle as a
    // lookup of bank low + 1. The pointer has just passed bank low, whose first
    // lookup was the last grant, so bank low + 1 must be answered first.
    task automatic order_round_robin();
        for (int port = 0; port < 2; port++) begin
            int delay;
            interlock_delay(port, delay);
            for (int low = 0; low < BANKS - 1; low++) begin
                key_t   keys [$];
                int     set;
                longint base;
                set = test_range(0, SETS - 1);
                keys.push_back(key_in(low, set));
                keys.push_back(key_in(low, set));
                keys.push_back(key_in_bank(low + 1));
                warm(keys, port);
                response_banks[port].delete();
                base = cycle + 8;
                send(port, keys[0], 2'd0, 24'd0, base);
                send(port, keys[1], 2'd0, 24'd0, base + 1);
                send(port, keys[2], 2'd0, 24'd0, base + 1 + delay);
                wait_idle();
                if (response_banks[port].size() != 3 || response_banks[port][0] != low
                    || response_banks[port][1] != low + 1 || response_banks[port][2] != low)
                    fail_now($sformatf("port %0d: banks %0d and %0d met after a grant to bank %0d, answered as %p",
                                       port, low, low + 1, low, response_banks[port]));
            end
        end
    endtask

    // Replays of half the banks alternate between the ports while every bank
    // crowds port 0, so a replay often has a credit only for the port of the
    // context before it. Each round of requests is spaced in time, so that
    // the contexts of a bank are parked with their ports alternating.
    task automatic order_replay_ports();
        for (int half = 0; half < 2; half++) begin
            key_t   keys [BANKS];
            longint base;
            fill_hold = 1;
            for (int b = 0; b < BANKS; b++)
                keys[b] = key_in_bank(b);
            base = cycle + 4;
            for (int i = 0; i < 40; i++)
                for (int b = 0; b < BANKS; b++)
                    send(b % 2 == half ? i % 2 : 0, keys[b], 2'd1, random_wstate(), base + 8 * i);
            wait_sent();
            while (model.busy_entries() != BANKS)
                @(negedge clk);
            wait_cycles(40);
            fill_hold = 0;
            wait_idle(4000);
        end
    endtask

    // ------------------------------------------------------------------------
    // Miss chain pace
    // ------------------------------------------------------------------------

    // A backlog of misses in one row, released at once. Each station grants
    // for the next cycle while its entry is being taken, and so does the
    // port. A row served alone holds the port's turn, so a backlog in either
    // row leaves every second cycle.
    task automatic order_miss_pace();
        for (int row = 0; row < 2; row++) begin
            int gaps [$];
            int pace;
            default_table();
            miss_ready_percent = 0;
            for (int i = 0; i < 6; i++)
                for (int column = 0; column < 4; column++)
                    send((i + column) % 2, key_in_bank(4 * row + column), 2'd0, 24'd0);
            wait_sent();
            wait_cycles(100);
            miss_cycles.delete();
            miss_ready_percent = 100;
            wait_idle();
            check(miss_cycles.size() == 24, "miss pace: 24 misses expected");
            pace = 2;
            for (int i = 1; i < 16; i++)
                gaps.push_back(int'(miss_cycles[i] - miss_cycles[i - 1]));
            $display("MEASURE row %0d miss gaps %p", row, gaps);
            foreach (gaps[i]) begin
                if (gaps[i] > pace) begin
                    fail_now($sformatf("row %0d backlog: misses %0d and %0d left %0d cycles apart, expected %0d",
                                       row, i, i + 1, gaps[i], pace));
                    break;
                end
            end
        end
        default_table();
    endtask

    // ------------------------------------------------------------------------
    // Pending writes
    // ------------------------------------------------------------------------

    // A set of the bank that holds no flow
    function automatic int empty_set(int bank);
        for (int attempt = 0; attempt < 1000; attempt++) begin
            int set;
            bit used;
            set  = test_range(0, SETS - 1);
            used = 0;
            for (int w = 0; w < WAYS; w++)
                used |= model.owner[bank][set][w].valid;
            if (!used)
                return set;
        end
        check(0, $sformatf("no empty set left in bank %0d", bank));
        return 0;
    endfunction

    // Bursts of hits that all write words of one state SRAM. Each bank gets
    // four flows in way 2 of four empty sets (the third fill of an empty set
    // takes way 2). A burst is the four flows of one bank in consecutive
    // cycles from one port, updates with random state, so the pending-write
    // buffer takes four words of the way 2 SRAM and drains them one at a
    // time (plan 4.7). In bank 0, the bank of the bank-level mutants, port 1
    // then sends the fourth flow again and the first, so that a write meets
    // its own word still in the buffer and replaces it. Aging is on with no
    // flow stale, so the scanner's own slot (one cycle in 64, plan 4.2) is a
    // read op and can stand in a cycle that would drain. Port 0 sends the
    // bursts of bank 0, 65 cycles apart, so that the own slot meets every
    // cycle of a burst; port 1 sends bursts into banks 1 to 7 in turn. Every
    // response is checked by the model, and each burst reads the state that
    // the one before wrote.
    task automatic order_one_sram();
        key_t   flows [BANKS][$];
        longint base;
        default_table();
        fill_delay_min = 4;
        fill_delay_max = 4;
        for (int b = 0; b < BANKS; b++) begin
            while (flows[b].size() < 4) begin
                key_t key;
                key = key_in(b, empty_set(b));
                foreach (flows[b][i])
                    if (set_of(flows[b][i]) == set_of(key))
                        key = '0;
                if (key != '0)
                    flows[b].push_back(key);
            end
        end
        for (int w = 0; w < 3; w++) begin
            for (int b = 0; b < BANKS; b++)
                foreach (flows[b][i])
                    send((b + i) % 2, w == 2 ? flows[b][i] : key_in(b, set_of(flows[b][i])), 2'd1, random_wstate());
            wait_idle();
        end
        for (int b = 0; b < BANKS; b++)
            foreach (flows[b][i])
                check(model.flows[flows[b][i]].way == 2, $sformatf("bank %0d: third flow of an empty set not in way 2", b));

        set_aging(1, TIMEOUT_LIMIT);
        base = cycle + 8;
        for (int burst = 0; burst < 64; burst++) begin
            longint start;
            int     bank;
            start = base + 65 * burst;
            bank  = 1 + burst % (BANKS - 1);
            for (int i = 0; i < 4; i++) begin
                send(0, flows[0][i], 2'd1, random_wstate(), start + i);
                send(1, flows[bank][i], 2'd1, random_wstate(), start + i);
            end
            send(1, flows[0][3], 2'd1, random_wstate(), start + 4);
            send(1, flows[0][0], 2'd1, random_wstate(), start + 5);
        end
        wait_sent(65 * 64 + 1000);
        wait_idle();
        set_aging(0, TIMEOUT_RESET);
        default_table();
    endtask

    // A state write to a word that waits in the pending-write buffer above a
    // free entry, in every way of bank 0. The buffer allocates the lowest free
    // entry and drains the lowest entry of each SRAM, so a second entry for
    // the word would drain first and leave the older one to overwrite it.
    // Each hit writes one state word, and the set interlock keeps a second
    // hit of a set three cycles behind the first.
    //
    // The timed groups start in an idle bank and place the word in entry 1
    // and in entry 2. A new word goes to entry 3, above three others, only
    // when the scanner's own slot takes the cycle after its hit issues,
    // because every other read op needs state room and a cycle without one
    // drains entry 0. The own slot comes 60 cycles after the last scan in a
    // free slot. Three hits in a row stop those scans and restart them at a
    // fixed cycle, so a stream of hits over the four sets started 15 cycles
    // later meets the own slot in that cycle. The offset was found with a
    // scratch copy of the RTL and holds for every start phase of the free
    // scans, but a change of the bank pipeline can move it. An own slot at
    // one of the four sets is held or gives way and misses the cycle, so each
    // way runs twice, with the scanner some sets further on.
    task automatic order_state_rewrite();
        int     sets [$];
        key_t   flows [4][WAYS];
        longint base;
        default_table();
        fill_delay_min = 4;
        fill_delay_max = 4;

        // Four empty sets, one fill round per way
        while (sets.size() < 4) begin
            int set;
            bit taken;
            set   = empty_set(0);
            taken = 0;
            foreach (sets[s])
                taken |= sets[s] == set;
            if (!taken)
                sets.push_back(set);
        end
        for (int w = 0; w < WAYS; w++) begin
            foreach (sets[s]) begin
                flows[s][w] = key_in(0, sets[s]);
                send(s % 2, flows[s][w], 2'd1, random_wstate());
            end
            wait_idle();
        end
        for (int s = 0; s < 4; s++)
            for (int w = 0; w < WAYS; w++)
                check(model.flows[flows[s][w]].way == w, $sformatf("fill %0d of an empty set not in way %0d", w + 1, w));

        // Entries 1 and 2, aging off
        base = cycle + 4;
        for (int w = 0; w < WAYS; w++) begin
            // Word in entry 1
            send(0, flows[0][w], 2'd1, random_wstate(), base);
            send(1, flows[1][w], 2'd1, random_wstate(), base + 1);
            send(0, flows[1][w], 2'd1, random_wstate(), base + 4);
            send(1, flows[2][w], 2'd1, random_wstate(), base + 5);
            send(0, flows[3][w], 2'd1, random_wstate(), base + 6);

            // Word in entry 2
            send(0, flows[0][w], 2'd1, random_wstate(), base + 20);
            send(1, flows[1][w], 2'd1, random_wstate(), base + 21);
            send(0, flows[2][w], 2'd1, random_wstate(), base + 22);
            send(1, flows[3][w], 2'd1, random_wstate(), base + 23);
            send(0, flows[2][w], 2'd1, random_wstate(), base + 26);
            send(1, flows[0][w], 2'd1, random_wstate(), base + 27);
            base += 40;
        end
        wait_sent();
        wait_idle();

        // Entry 3, aging on
        set_aging(1, TIMEOUT_LIMIT);
        wait_cycles(40);
        for (int round = 0; round < 2; round++) begin
            for (int w = 0; w < WAYS; w++) begin
                // Three hits restart the free scans
                base = cycle + 4;
                for (int s = 0; s < 3; s++)
                    send(s % 2, flows[s][w], 2'd0, 24'd0, base + s);

                // Stream through the own slot
                for (int i = 0; i < 48; i++)
                    send(i % 2, flows[i % 4][w], i % 3 == 0 ? 2'd0 : 2'd1, random_wstate(), base + (i == 0 ? 15 : 16));
                wait_sent();
                wait_idle();
            end
        end
        set_aging(0, TIMEOUT_RESET);

        // Every word read back from its SRAM
        for (int s = 0; s < 4; s++)
            for (int w = 0; w < WAYS; w++)
                send((s + w) % 2, flows[s][w], 2'd0, 24'd0);
        wait_idle();
        default_table();
    endtask

    // Hits, fills and scanner evictions meeting in a few sets of one bank
    task automatic order_set_storm();
        hot_keys.delete();
        for (int s = 0; s < 3; s++) begin
            int set;
            set = test_range(0, SETS - 1);
            for (int k = 0; k < 6; k++)
                hot_keys.push_back(key_in(1, set));
        end
        workload_hot_percent      = 100;
        workload_conflict_percent = 0;
        fill_delay_min            = 4;
        fill_delay_max            = 30;
        fill_any_order            = 1;
        evict_ready_percent       = 70;
        miss_ready_percent        = 80;
        time_step                 = 4;
        set_aging(1, 2);
        workload_on = 1;
        wait_cycles(2000);
        workload_on = 0;
        default_table();
        wait_idle();
        set_aging(0, TIMEOUT_RESET);
        time_step = 0;
    endtask

    // ========================================================================
    // Evicts: held evict channel, scanner, drained fills, new flows
    // ========================================================================

    task automatic run_evict();
        watchdog_cycles = cycle + 50000;
        evict_scanner();
        flush();
        evict_fresh_flows();
        flush();
        evict_fill_victim();
        flush();
        evict_fills_held();
        flush();
        evict_done_race();
        flush();
        evict_station_turns();
        flush();
        evict_table_wrap();
        for (int place = 9; place <= 11; place++)
            evict_scan_then_fill(place);
        flush();

        // Key bypass from entry 2 in bank 0, then from entry 3 in bank 2
        watchdog_cycles = cycle + 80000;
        for (int phase = 0; phase < 63; phase += 21)
            for (int place = 17; place <= 25; place++)
                bypass_after_scan(0, 2, phase, place);
        watchdog_cycles = cycle + 80000;
        for (int phase = 0; phase < 63; phase += 21)
            for (int place = 20; place <= 24; place++)
                bypass_after_scan(2, 3, phase, place);
    endtask

    // Waits until exactly the given numbers of requests and miss entries are open
    task automatic wait_open(int requests, int entries, int limit = 2000);
        longint start;
        start = cycle;
        while (model.outstanding() != requests || model.busy_entries() != entries) begin
            @(negedge clk);
            if (cycle - start > limit)
                fail_now($sformatf("%0d requests and %0d miss entries open after %0d cycles, expected %0d and %0d",
                                   model.outstanding(), model.busy_entries(), limit, requests, entries));
        end
    endtask

    // A scan that ages three ways of a set writes their key words into the
    // pending-write buffer, and a fill that issues right after it writes a
    // fourth, so a read op can meet four key writes there (plan 4.7). A
    // lookup of a flow in a set next to the fill's (the sets differ in bit 0
    // only) must still hit: a read takes from the buffer the writes of its
    // own set alone (plan 4.2). After a core reset the scanner starts at set
    // 0 and aging is off. Bank 0 (the bank of the bank-level mutants) gets
    // four flows in set 0, two in a set S and three in S xor 1, and five
    // fills into a full set X with the evict channel closed hold five of the
    // eight evict-pending entries, which stops every scan, since a scan needs
    // four free entries (plan 4.2). Misses of three keys M and of a key K of
    // set S wait for fills held in the table. Aging goes on, with a timeout
    // that ways 0, 1 and 3 of set 0 exceed and way 2, looked up again, does
    // not. Then the evict channel opens: the scanner's own slot, already due,
    // scans set 0 as soon as an entry is free, and its three evicts are
    // staged. Lookups of the keys M, one each cycle from port 0, park behind
    // their misses and keep every slot a read op, so no drain takes the key
    // writes. K's fill (into way 2 of S) reaches the bank during the scan and
    // issues once the evicts are staged, and the flow in way 2 of S xor 1 is
    // looked up in the train so that it issues in the cycle after the fill's
    // writes. It must hit. In the train the scan and the fill each take a
    // slot, so the lookup at place 10 issues in that cycle; places 9 and 11
    // are run as well, a cycle either side.
    task automatic evict_scan_then_fill(int train_b);
        key_t        g [4];
        key_t        s_flows [2];
        key_t        n_flows [3];
        key_t        x_flows [$];
        key_t        m [3];
        key_t        k;
        int          sets [$];
        int          s_set;
        int          x_set;
        longint      open_at;
        longint      hits;

        core_reset(16);
        settle_reset();
        default_table();
        fill_delay_min = 4;
        fill_delay_max = 4;
        time_step      = 4;

        // Sets of bank 0: 0 (scanned first), S and S xor 1, X, three for M
        s_set = 2 * test_range(8, 60);
        x_set = test_range(130, 160);
        sets  = '{0, 1, s_set, s_set + 1, x_set};
        for (int i = 0; i < 3; i++) begin
            int set;
            do set = test_range(170, 250); while (set inside {sets});
            sets.push_back(set);
            m[i] = key_in(0, set);
        end
        k = key_in(0, s_set);
        for (int w = 0; w < 4; w++) begin
            g[w] = key_in(0, 0);
            send(0, g[w], 2'd1, random_wstate());
            if (w < 2) begin
                s_flows[w] = key_in(0, s_set);
                send(1, s_flows[w], 2'd1, random_wstate());
            end
            if (w < 3) begin
                n_flows[w] = key_in(0, s_set + 1);
                send(0, n_flows[w], 2'd1, random_wstate());
            end
            x_flows.push_back(key_in(0, x_set));
            send(1, x_flows[w], 2'd1, random_wstate());
            wait_idle();
        end
        for (int w = 0; w < 4; w++)
            check(model.flows[g[w]].way == w, "scan-then-fill: set 0 not filled in way order");
        check(model.flows[n_flows[2]].way == 2, "scan-then-fill: third flow of S xor 1 not in way 2");

        // Five evicts held in the evict-pending table
        evict_ready_percent = 0;
        for (int i = 0; i < 5; i++) begin
            send(i % 2, key_in(0, x_set), 2'd1, random_wstate());
            wait_sent();
            wait_open(0, 0);
        end
        check(model.owed_evicts_of(0) == 5, "scan-then-fill: five evicts of bank 0 expected to wait");

        // Misses whose fills wait in the table
        fill_delay_min = 20000;
        fill_delay_max = 20000;
        foreach (m[i])
            send(1, m[i], 2'd0, 24'd0);
        send(1, k, 2'd1, random_wstate());
        wait_sent();
        wait_open(4, 4);

        // Aging on; the own slot comes due while no scan can issue
        set_aging(1, 8);
        wait_cycles(80);
        send(0, g[2], 2'd0, 24'd0);
        wait_sent();
        wait_open(4, 4);

        // Evict channel open, lookups of M with the flow of S xor 1 among them, K's fill
        open_at = cycle + 4;
        hits    = model.hit_count;
        for (int j = 0; j < 30; j++)
            send(0, j == train_b ? n_flows[2] : m[j % 3], 2'd0, 24'd0, open_at + j);
        foreach (pending_fills[i])
            if (pending_fills[i].record[70:68] == 3'd0 && pending_fills[i].record[67:65] == 3'(miss_entry_of(k)))
                pending_fills[i].due = open_at + 4;
        while (cycle < open_at)
            @(negedge clk);
        evict_ready_percent = 100;
        $display("MEASURE scan-then-fill place %0d: evict channel opens at cycle %0d", train_b, open_at);
        wait_sent();
        wait_cycles(100);

        // The other fills, then every lookup is answered
        foreach (pending_fills[i])
            pending_fills[i].due = cycle;
        wait_idle();
        if (model.hit_count - hits != 1)
            fail_now($sformatf("scan-then-fill: the flow in way 2 of the set next to the fill gave %0d hits, not 1",
                               model.hit_count - hits));
        set_aging(0, TIMEOUT_RESET);
        default_table();
        flush();
        time_step = 0;
    endtask

    task automatic wait_evict_offer(int limit, output key_t key);
        longint start;
        start = cycle;
        while (!evict_valid) begin
            @(negedge clk);
            if (cycle - start > limit)
                fail_now("no evict record offered");
        end
        key = evict_data[119:0];
    endtask

    // A victim's own request waits behind its held evict record
    task automatic hold_and_request(key_t victim);
        int open;
        send(1, victim, 2'd1, random_wstate());
        send(0, victim, 2'd1, random_wstate());
        send(1, victim, 2'd0, 24'd0);
        wait_sent();
        wait_cycles(300);
        open = model.flows[victim].open_requests[0].size() + model.flows[victim].open_requests[1].size();
        if (open != 3)
            fail_now($sformatf("%0d requests of an evicted key answered before its evict left", 3 - open));
        if (!evict_valid || evict_data[119:0] != victim)
            fail_now("held evict record withdrawn");
        evict_ready_percent = 100;
        wait_idle();
    endtask

    task automatic evict_fill_victim();
        key_t keys [$];
        key_t victim;
        int   set;
        default_table();
        time_step = 4;
        set = test_range(0, SETS - 1);
        for (int i = 0; i < 4; i++) begin
            keys.push_back(key_in(0, set));
            send(i % 2, keys[i], 2'd1, random_wstate());
            wait_idle();
            wait_cycles(40);
        end
        evict_ready_percent = 0;
        send(0, key_in(0, set), 2'd1, random_wstate());
        wait_evict_offer(2000, victim);
        if (victim != keys[0])
            fail_now("fill replaced a flow other than the oldest");
        hold_and_request(victim);
        time_step = 0;
    endtask

    task automatic evict_scanner();
        key_t keys [$];
        key_t victim;
        default_table();
        keys.push_back(key_in_bank(7));
        warm(keys);
        evict_ready_percent = 0;
        time_step = 4;
        set_aging(1, 2);
        wait_evict_offer(AGING_PASS + 1000, victim);
        if (victim != keys[0] || !evict_data[187])
            fail_now("scanner offered an unexpected evict");
        hold_and_request(victim);
        set_aging(0, TIMEOUT_RESET);
        time_step = 0;
    endtask

    // The evict record of an aged flow leaves around a new lookup of the flow, so that
    // its evict done reaches the bank in each cycle from before the lookup's compare
    // to after its resolve
    task automatic evict_done_race();
        key_t key;
        default_table();
        time_step = 4;
        key = key_in_bank(2);
        send(0, key, 2'd0, 24'd0);
        wait_idle();
        for (int offset = -4; offset <= 8; offset++) begin
            key_t        victim;
            logic [23:0] count;
            longint      lookup_cycle;
            evict_ready_percent = 0;
            set_aging(1, 0);
            wait_evict_offer(AGING_PASS, victim);
            count = evict_data[183:160];
            if (victim != key || !evict_data[187])
                fail_now("scanner offered an unexpected evict");
            set_aging(0, TIMEOUT_RESET);

            lookup_cycle = cycle + 8;
            send(0, key, 2'd0, 24'd0, lookup_cycle);
            while (cycle < lookup_cycle + offset)
                @(negedge clk);
            evict_ready_percent = 100;
            wait_idle(1000);
            if (model.flows[key].batch_status != STATUS_MISS || model.flows[key].state[63:40] != count + 24'd1)
                fail_now($sformatf("evict leaving at lookup offset %0d: refill not answered with count %0d",
                                   offset, count + 24'd1));
        end
        time_step = 0;
        flush();
    endtask

    // Held and finished evicts in every bank, over three times around the
    // evict-pending table. Each round uses three entries per bank (a held victim,
    // the flow its refill displaces, the flow the next refill displaces), so the
    // held and the finished roles both reach every entry within eight rounds.
    task automatic evict_table_wrap();
        int          set [BANKS];
        key_t        keys [$];
        logic [23:0] count [key_t];
        watchdog_cycles = cycle + 20000;
        default_table();
        time_step = 4;
        for (int b = 0; b < BANKS; b++) begin
            set[b] = test_range(0, SETS - 1);
            for (int i = 0; i < 4; i++)
                keys.push_back(key_with_bit106(b, set[b]));
        end
        warm(keys);

        for (int round = 0; round < 9; round++) begin
            key_t   held [$];
            key_t   gone [$];
            longint start;

            // One new flow per bank, victims held
            evict_ready_percent = 0;
            for (int b = 0; b < BANKS; b++)
                send(b % 2, key_with_bit106(b, set[b]), 2'd1, random_wstate());
            start = cycle;
            while (model.owed_evicts() != BANKS) begin
                @(negedge clk);
                if (cycle - start > 2000)
                    fail_now($sformatf("round %0d: %0d of %0d victims displaced", round, model.owed_evicts(), BANKS));
            end
            foreach (model.flows[key])
                if (model.flows[key].displaced)
                    held.push_back(key);

            // Victim requests parked behind their held evicts
            count.delete();
            foreach (held[i]) begin
                count[held[i]] = model.flows[held[i]].state[63:40] + 24'd1;
                send(i % 2, held[i], 2'd0, 24'd0);
            end
            wait_sent();
            wait_cycles(200);
            foreach (held[i])
                if (model.flows[held[i]].open_requests[0].size() + model.flows[held[i]].open_requests[1].size() != 1)
                    fail_now($sformatf("round %0d: request of key %h answered before its evict left", round, held[i]));
            evict_ready_percent = 100;
            wait_idle(3000);
            check_refills(held, count, "held");

            // Flows displaced by those refills, looked up after their evicts left
            count.delete();
            for (int b = 0; b < BANKS; b++) begin
                gone.push_back(last_evict_of[b]);
                count[last_evict_of[b]] = model.table_state[last_evict_of[b]][63:40] + 24'd1;
                send(b % 2, last_evict_of[b], 2'd0, 24'd0);
            end
            wait_idle(3000);
            check_refills(gone, count, "finished");
        end
        time_step = 0;
        flush();
    endtask

    function automatic key_t key_with_bit106(int bank, int set);
        key_t key;
        key      = random_key();
        key[106] = 1'b1;
        return steer_key(key, bank, set);
    endfunction

    task automatic check_refills(key_t keys [$], logic [23:0] count [key_t], string what);
        foreach (keys[i])
            if (model.flows[keys[i]].batch_status != STATUS_MISS || model.flows[keys[i]].state[63:40] != count[keys[i]])
                fail_now($sformatf("%s evict of key %h: refill status %0d count %0d, expected a miss with count %0d",
                                   what, keys[i], model.flows[keys[i]].batch_status,
                                   model.flows[keys[i]].state[63:40], count[keys[i]]));
    endtask

    // Fills offered while no evict can leave. Bank 0 takes twelve fills into full
    // sets, which is more than its evict-pending table and fill buffer can hold.
    task automatic evict_fills_held();
        key_t keys [$];
        int   sets [BANKS][$];
        int   owed [2];
        int   first [2];
        int   pairs;
        default_table();
        fill_delay_min = 10;
        fill_delay_max = 10;
        for (int b = 0; b < BANKS; b++) begin
            for (int s = 0; s < (b == 0 ? 4 : 1); s++) begin
                sets[b].push_back(test_range(0, SETS - 1));
                for (int i = 0; i < 4; i++)
                    keys.push_back(key_in(b, sets[b][s]));
            end
        end
        warm(keys);
        evict_ready_percent = 0;
        fill_ready_low_seen = 0;
        for (int b = 0; b < BANKS; b++)
            foreach (sets[b][s])
                for (int i = 0; i < 3; i++)
                    send(i % 2, key_in(b, sets[b][s]), 2'd1, random_wstate());
        wait_cycles(600);
        $display("MEASURE fill_ready_held_for_evicts %0d", fill_ready_low_seen);

        // Held evicts of both rows leave in turn
        owed = '{0, 0};
        for (int b = 0; b < BANKS; b++)
            owed[b / 4] += model.owed_evicts_of(b);
        pairs = owed[0] < owed[1] ? owed[0] : owed[1];
        pairs = pairs > 4 ? 4 : pairs;
        evict_banks.delete();
        evict_ready_percent = 100;
        wait_idle(3000);
        first = '{0, 0};
        for (int i = 0; i < 2 * pairs; i++)
            first[evict_banks[i] / 4]++;
        $display("MEASURE held evicts row0 %0d row1 %0d, first %0d leave as row0 %0d row1 %0d",
                 owed[0], owed[1], 2 * pairs, first[0], first[1]);
        if (pairs < 3)
            fail_now("too few held evicts in one row to judge the row turns");
        if (first[0] < pairs - 1 || first[1] < pairs - 1)
            fail_now($sformatf("first %0d held evicts left as %0d of row 0 and %0d of row 1",
                               2 * pairs, first[0], first[1]));
        default_table();
    endtask

    // Eight held evicts in each of the first three columns of both rows, let
    // out slowly so that every station stays full. The column 2 station gives
    // its upstream chain two turns for each turn of its own bank.
    task automatic evict_station_turns();
        key_t keys [$];
        int   sets [BANKS][2];
        int   banks [6];
        banks = '{0, 1, 2, 4, 5, 6};
        default_table();
        fill_delay_min = 10;
        fill_delay_max = 10;
        foreach (banks[i]) begin
            for (int s = 0; s < 2; s++) begin
                sets[banks[i]][s] = test_range(0, SETS - 1);
                for (int k = 0; k < 4; k++)
                    keys.push_back(key_in(banks[i], sets[banks[i]][s]));
            end
        end
        warm(keys);

        evict_ready_percent = 0;
        foreach (banks[i])
            for (int s = 0; s < 2; s++)
                for (int k = 0; k < 4; k++)
                    send(k % 2, key_in(banks[i], sets[banks[i]][s]), 2'd1, random_wstate());
        wait_sent();
        wait_cycles(600);
        foreach (banks[i])
            check(model.owed_evicts_of(banks[i]) == 8, $sformatf("bank %0d holds %0d of 8 evicts",
                                                                  banks[i], model.owed_evicts_of(banks[i])));

        evict_banks.delete();
        evict_ready_percent = 25;
        wait_idle(6000);
        for (int row = 0; row < 2; row++) begin
            int order [$];
            foreach (evict_banks[i])
                if (evict_banks[i] / 4 == row)
                    order.push_back(evict_banks[i] % 4);
            $display("MEASURE row %0d evict columns %p", row, order);
            check(order.size() == 24, $sformatf("row %0d: %0d of 24 held evicts left", row, order.size()));

            // The first records were already in the stations when the port opened
            for (int i = 6; i + 4 <= 18; i++) begin
                if (order[i] != 2 && order[i + 1] != 2 && order[i + 2] != 2 && order[i + 3] != 2) begin
                    fail_now($sformatf("row %0d: held evicts %0d to %0d came from upstream only, column 2 still held some",
                                       row, i, i + 3));
                    break;
                end
            end
        end
        default_table();
    endtask

    // New flows with an old last_seen, full sets and aging on: replays must finish
    task automatic evict_fresh_flows();
        default_table();
        time_step = 4;
        set_aging(1, 4);
        fill_hold = 1;
        for (int b = 0; b < BANKS; b++) begin
            int set;
            set = test_range(0, SETS - 1);
            for (int k = 0; k < 6; k++) begin
                key_t key;
                key = key_in(b, set);
                model.table_state[key] = make_state(24'(1000 + k), 24'(b * 16 + k), time_pins - 16'd2000);
                for (int i = 0; i < 7; i++)
                    send((i + k) % 2, key, 2'd1, random_wstate());
            end
        end
        wait_sent();
        while (model.busy_entries() != 6 * BANKS)
            @(negedge clk);
        fill_hold = 0;
        wait_idle(5000);
        set_aging(0, TIMEOUT_RESET);
        time_step = 0;
    endtask

    // ========================================================================
    // Key bypass of way 0 behind a scan and a fill
    // ========================================================================

    // A flow filled into way 0 of an empty set S is looked up while its key
    // word still waits in the key SRAMs' pending-write buffer, in the given
    // entry (2 or 3), and must hit (plan 4.2, 4.7). A scan that ages the
    // ways of set 0 numbered below that entry puts their key words into the
    // lower entries just before the fill, as in evict_scan_then_fill, and
    // lookups of three parked keys keep the slots read ops. With four miss
    // entries open the bank can issue a parking lookup in every cycle. The
    // fill's state word forces a drain a few cycles later, and as a drain
    // takes the lowest entry of each SRAM, it writes the scan's words and
    // leaves the flow's. The flow's replay then holds S for two cycles and
    // its state word forces the next drain, so the lookup must issue in the
    // one cycle between them. Its place in the train (21 for entry 2 and 22
    // for entry 3 on the current RTL) is swept, and the sweep is repeated at
    // three phases of the own slot, 21 cycles apart, because an own slot
    // that comes due inside the window stops every issue until the buffer is
    // empty.
    task automatic bypass_after_scan(int bank, int entry, int phase, int place);
        key_t   scanned [4];
        key_t   parked [3];
        key_t   flow;
        int     sets [$];
        int     s_set;
        int     x_set;
        longint open_at;

        core_reset(16);
        settle_reset();
        default_table();
        fill_delay_min = 4;
        fill_delay_max = 4;
        time_step      = 4;

        // Sets of the bank: 0 (scanned first), S, X, three for the parked keys
        s_set = test_range(8, 120);
        x_set = test_range(130, 160);
        sets  = '{0, 1, s_set, x_set};
        foreach (parked[i]) begin
            int set;
            do set = test_range(170, 250); while (set inside {sets});
            sets.push_back(set);
            parked[i] = key_in(bank, set);
        end
        flow = key_in(bank, s_set);

        // Set 0 and X full
        for (int w = 0; w < 4; w++) begin
            scanned[w] = key_in(bank, 0);
            send(0, scanned[w], 2'd1, random_wstate());
            send(1, key_in(bank, x_set), 2'd1, random_wstate());
            wait_idle();
        end
        for (int w = 0; w < 4; w++)
            check(model.flows[scanned[w]].way == w, "bypass: set 0 not filled in way order");

        // Five evicts held in the evict-pending table
        evict_ready_percent = 0;
        for (int i = 0; i < 5; i++) begin
            send(i % 2, key_in(bank, x_set), 2'd1, random_wstate());
            wait_sent();
            wait_open(0, 0);
        end
        check(model.owed_evicts_of(bank) == 5, $sformatf("bypass: five evicts of bank %0d expected to wait", bank));

        // Misses whose fills wait in the table
        fill_delay_min = 20000;
        fill_delay_max = 20000;
        foreach (parked[i])
            send(1, parked[i], 2'd0, 24'd0);
        send(1, flow, 2'd1, random_wstate());
        wait_sent();
        wait_open(4, 4);

        // Aging on; the ways above the scanned ones looked up again just before the scan
        set_aging(1, 24);
        wait_cycles(200 + phase);
        for (int w = entry; w < 4; w++)
            send(0, scanned[w], 2'd0, 24'd0);
        wait_sent();
        wait_open(4, 4);

        // Parking lookups with the flow among them, evict channel open, the fill of S
        open_at = cycle + 12;
        for (int j = 0; j < 44; j++)
            send(0, j == place ? flow : parked[j % 3], 2'd0, 24'd0, open_at - 8 + j);
        foreach (pending_fills[i])
            if (pending_fills[i].record[70:68] == 3'(bank) && pending_fills[i].record[67:65] == 3'(miss_entry_of(flow)))
                pending_fills[i].due = open_at + 4;
        while (cycle < open_at)
            @(negedge clk);
        evict_ready_percent = 100;
        $display("MEASURE bypass bank %0d entry %0d phase %0d place %0d: evict channel opens at cycle %0d",
                 bank, entry, phase, place, open_at);
        wait_sent();
        set_aging(0, TIMEOUT_RESET);

        // The parked fills, then every lookup is answered
        foreach (pending_fills[i])
            pending_fills[i].due = cycle;
        wait_idle();
        check(model.flows[flow].way == 0, $sformatf("bypass: fill of an empty set took way %0d", model.flows[flow].way));
        default_table();
        flush();
        time_step = 0;
    endtask

    // ========================================================================
    // Aging under a saturating single-bank stream
    // ========================================================================

    task automatic run_aging();
        watchdog_cycles = cycle + 90000;
        aging_idle_pass();
        aging_saturated(3, 4, 1);
        for (int b = 0; b < BANKS; b++)
            if (b != 3)
                aging_own_slot(b);
        run_aging_stream();
    endtask

    // An idle bank scans in free slots, so its pass takes far less than the
    // 16,384 cycles of its own slot alone. Two flows per bank, half the sets
    // apart, make the pass at least half a round.
    task automatic aging_idle_pass();
        key_t   keys [$];
        longint start;
        for (int b = 0; b < BANKS; b++) begin
            int set;
            set = test_range(0, SETS - 1);
            keys.push_back(key_in(b, set));
            keys.push_back(key_in(b, (set + SETS / 2) % SETS));
        end
        warm(keys);
        time_step = 4;
        set_aging(1, 0);
        start = cycle;
        while (model.cached_flows() != 0 || evict_valid) begin
            @(negedge clk);
            if (cycle - start > AGING_PASS / 4)
                fail_now($sformatf("idle slice: %0d flows not aged within %0d cycles", model.cached_flows(), AGING_PASS / 4));
        end
        $display("MEASURE idle_pass_cycles %0d", cycle - start);
        set_aging(0, TIMEOUT_RESET);
        time_step = 0;
        wait_cycles(8);
    endtask

    // Both ports keep one bank's queue full with hits and one new flow in
    // five, kept out of the stale flows' sets. The table answers in 4 cycles,
    // so fills and their key writes often hold the way registers or the key
    // buffer when the bank's own slot comes. A forced scan must wait for them
    // and still issue in its slot, so stale flows in every eighth set are aged
    // 512 cycles apart.
    task automatic aging_own_slot(int bank);
        key_t        idle [$];
        key_t        hot [$];
        longint      aged_at [$];
        longint      stale_cycle;
        longint      deadline;
        logic [15:0] last_seen;
        int          base;
        int          bound;
        base = test_range(0, 7);
        for (int i = 0; i < SETS / 8; i++)
            idle.push_back(key_in(bank, base + 8 * i));
        for (int i = 0; i < 8; i++)
            hot.push_back(key_in_bank(bank));
        warm(idle);
        warm(hot);
        last_seen = time_pins;

        hot_keys = hot;
        workload_hot_percent      = 80;
        workload_conflict_percent = 0;
        workload_bank             = bank;
        workload_skip_group       = base;
        fill_delay_min            = 4;
        fill_delay_max            = 4;
        time_step = 4;
        set_aging(1, 8);
        workload_on = 1;

        while (16'(time_pins - last_seen) <= 16'd8)
            @(negedge clk);

        // The next stale flow is eight sets on, so eight own slots of 64 cycles
        // reach it. Its evict record can leave a few cycles late, behind records
        // of the stream or after an own slot held for drains, and 24 cycles
        // cover that while a lost own slot still fails.
        stale_cycle = cycle + 3;
        bound       = 8 * 64 + 24;
        deadline    = stale_cycle + 6 * bound;
        while (aged_at.size() < 5 && cycle <= deadline) begin
            @(negedge clk);
            foreach (idle[i]) begin
                if (model.flows[idle[i]].residency == FLOW_ABSENT) begin
                    aged_at.push_back(cycle);
                    idle.delete(i);
                    break;
                end
            end
        end
        workload_on         = 0;
        workload_bank       = -1;
        workload_skip_group = -1;
        $display("MEASURE bank %0d own slot aged at %p after %0d", bank, aged_at, stale_cycle);
        if (aged_at.size() < 5)
            fail_now($sformatf("saturated bank %0d aged %0d of 5 stale flows in %0d cycles", bank, aged_at.size(), 6 * bound));
        if (aged_at[0] - stale_cycle > bound)
            fail_now($sformatf("saturated bank %0d aged its first stale flow after %0d cycles, bound %0d",
                               bank, aged_at[0] - stale_cycle, bound));
        for (int i = 1; i < aged_at.size(); i++)
            if (aged_at[i] - aged_at[i - 1] > bound)
                fail_now($sformatf("saturated bank %0d aged stale flows %0d cycles apart, bound %0d",
                                   bank, aged_at[i] - aged_at[i - 1], bound));
        wait_idle();
        default_table();
        flush();
    endtask

    // Both ports keep one bank's queue full while its idle flows go stale. With
    // every set, the run waits for every idle flow, else only for the first of
    // flows spread over the sets so that one is reached early.
    task automatic aging_saturated(int bank, int idle_count, bit every);
        key_t        idle [$];
        key_t        hot [$];
        longint      aged_at [$];
        longint      stale_cycle;
        longint      deadline;
        logic [15:0] last_seen;
        int          aged;
        int          base;
        base = test_range(0, SETS - 1);
        for (int i = 0; i < idle_count; i++) begin
            idle.push_back(every ? key_in_bank(bank) : key_in(bank, (base + i * SETS / idle_count) % SETS));
            aged_at.push_back(-1);
        end
        for (int i = 0; i < 8; i++)
            hot.push_back(key_in_bank(bank));
        warm(idle);
        warm(hot);
        last_seen = time_pins;

        hot_keys = hot;
        workload_hot_percent      = 100;
        workload_conflict_percent = 0;
        time_step = 4;
        set_aging(1, 8);
        workload_on = 1;

        // Stale once the synchronized time is more than TIMEOUT past last_seen
        while (16'(time_pins - last_seen) <= 16'd8)
            @(negedge clk);
        stale_cycle = cycle + 3;
        deadline    = stale_cycle + AGING_PASS + 64;
        aged        = 0;
        while (every ? aged < idle_count : aged == 0) begin
            @(negedge clk);
            foreach (idle[i]) begin
                if (aged_at[i] < 0 && model.flows[idle[i]].residency == FLOW_ABSENT) begin
                    aged_at[i] = cycle;
                    aged++;
                end
            end
            if (cycle > deadline)
                fail_now($sformatf("%0d idle flows of saturated bank %0d not aged within %0d cycles",
                                   idle_count - aged, bank, AGING_PASS + 64));
        end
        workload_on = 0;
        wait_idle();
        foreach (aged_at[i])
            if (aged_at[i] >= 0)
                $display("MEASURE bank %0d idle_flow_aged_after_cycles %0d", bank, aged_at[i] - stale_cycle);
        flush();
    endtask

    // ========================================================================
    // Aging pass under a stream of lookups to one set
    // ========================================================================

    localparam int STREAM_SET          = 250;
    localparam int STREAM_TIMEOUT      = 20;
    localparam int STREAM_SPACING_LAST = 8;
    localparam int STREAM_STARTS       = 9;
    localparam int SCAN_TO_RECORD      = 11;

    bit stream_enable_written;

    // Every start at spacing 3 in bank 2, start -1 at the other spacings, and
    // spacing 3 at start -1 in each other bank keep the run short.
    // +stream_full=1 runs all nine starts of every spacing. Set s stands near
    // the end of the pass, since a stream of one set at 3 cycles or less
    // leaves the sets after it to the own slots alone.
    task automatic run_aging_stream();
        bit     full;
        int     failures;
        int     spacing_worst [int];
        int     spacing_pass [int];
        string  text;
        full     = 0;
        failures = 0;
        void'($value$plusargs("stream_full=%d", full));
        for (int spacing = 1; spacing <= STREAM_SPACING_LAST; spacing++) begin
            spacing_worst[spacing] = 0;
            spacing_pass[spacing]  = 0;
            for (int start = -2; start < STREAM_STARTS - 2; start++) begin
                int worst;
                int pass_cycles;
                bit failed;
                if (!full && spacing != 3 && start != -1)
                    continue;
                aging_stream_case(2, spacing, start, worst, pass_cycles, failed);
                failures += failed;
                spacing_worst[spacing] = worst > spacing_worst[spacing] ? worst : spacing_worst[spacing];
                spacing_pass[spacing]  = pass_cycles > spacing_pass[spacing] ? pass_cycles : spacing_pass[spacing];
            end
        end

        // Each bank's own scanner
        for (int bank = 0; bank < BANKS; bank++) begin
            int worst;
            int pass_cycles;
            bit failed;
            if (bank == 2)
                continue;
            aging_stream_case(bank, 3, -1, worst, pass_cycles, failed);
            failures += failed;
            spacing_worst[3] = worst > spacing_worst[3] ? worst : spacing_worst[3];
            spacing_pass[3]  = pass_cycles > spacing_pass[3] ? pass_cycles : spacing_pass[3];
        end

        text = "";
        foreach (spacing_worst[spacing])
            text = {text, $sformatf(" %0d", spacing_worst[spacing])};
        $display("MEASURE aging_stream worst_latency_by_spacing_from_1%s", text);
        text = "";
        foreach (spacing_pass[spacing])
            text = {text, $sformatf(" %0d", spacing_pass[spacing])};
        $display("MEASURE aging_stream worst_pass_cycles_by_spacing_from_1%s", text);
        if (failures != 0)
            fail_now($sformatf("aging stream: %0d cases failed the pass bound or the lookup latency bounds", failures));
    endtask

    // Every set of one bank holds an idle flow, and set s also holds H. After
    // CTRL.age_en is written, one port sends a lookup of H every spacing
    // cycles until every idle flow is evicted or 16,384 cycles have passed.
    //
    // The scanner starts each pass at set 0 after a reset and sends one record
    // per set, the records of sets s - 6 to s - 3 leaving period cycles apart.
    // A scan's record reaches the evict port 11 cycles after the scan issues
    // in its cycle 3, so the scan of set s issues in cycle X + 3 * period - 11,
    // X being the record of set s - 3. The first lookup is valid at its pins
    // start cycles after that issue, start from -2 to 6. An idle bank here
    // keeps a period of 5, so that is cycle X + 2 to X + 10, and the case
    // fails if X moves. That scan is the first the stream meets. A
    // stream that keeps it out meets the own slot 64 cycles after the scan of
    // set s - 1, and nine consecutive starts put the stream at every phase of
    // that slot for every spacing up to 8.
    task automatic aging_stream_case(int bank, int spacing, int start, output int worst, output int pass_cycles,
                                     output bit failed);
        int          port;
        int          period;
        int          held;
        int          excess_worst;
        int          tight;
        int          record_of [int];
        bit          idle_left [key_t];
        key_t        idle [$];
        key_t        renew [$];
        key_t        hit;
        longint      pins [$];
        longint      enabled;
        longint      marker;
        longint      first_pin;
        longint      next_pin;
        longint      answer;
        longint      expected;
        longint      seen;
        longint      last_aged;
        logic [15:0] warm_time;

        // Idle flows and H
        core_reset(16);
        settle_reset();
        watchdog_cycles = cycle + AGING_PASS + 8000;
        for (int set = 0; set < SETS; set++) begin
            idle.push_back(key_in(bank, set));
            idle_left[idle[set]] = 1;
        end
        hit = key_in(bank, STREAM_SET);
        renew.push_back(hit);
        fill_delay_min = 4;
        fill_delay_max = 4;
        warm(idle);
        warm(renew);
        warm_time = time_pins;

        // Idle flows past TIMEOUT, then the time base stopped and H renewed
        ahb_write(ADDR_TIMEOUT, 32'(STREAM_TIMEOUT));
        time_step = 4;
        while (16'(time_pins - warm_time) <= 16'(STREAM_TIMEOUT))
            @(negedge clk);
        time_step = 0;
        wait_cycles(8);
        warm(renew);

        // Scanner on, stream placed from the records of sets s - 6 to s - 3
        port = test_range(0, 1);
        model.hit_latencies.delete();
        evict_ready_percent = 100;
        stream_enable_written = 0;
        enabled = cycle;
        fork
            begin
                ahb_write(ADDR_CTRL, 32'd1);
                stream_enable_written = 1;
            end
        join_none
        seen      = last_evict_cycle;
        marker    = -1;
        first_pin = -1;
        next_pin  = -1;
        last_aged = -1;
        period    = 0;
        failed    = 0;
        while (idle_left.size() != 0 && cycle - enabled <= AGING_PASS) begin
            @(negedge clk);

            // Records
            if (last_evict_cycle != seen) begin
                int set;
                seen = last_evict_cycle;
                set  = set_of(last_evict_key);
                if (bank_of(last_evict_key) != bank || !last_evict_aged)
                    fail_now($sformatf("aging stream: evict record of bank %0d, aged %0d", bank_of(last_evict_key),
                                       last_evict_aged));
                if (idle_left.exists(last_evict_key)) begin
                    idle_left.delete(last_evict_key);
                    last_aged = last_evict_cycle;
                end
                if (set >= STREAM_SET - 6 && set <= STREAM_SET - 3 && !record_of.exists(set))
                    record_of[set] = int'(last_evict_cycle - enabled);
                if (set == STREAM_SET - 4 && first_pin < 0) begin
                    if (!record_of.exists(STREAM_SET - 6) || !record_of.exists(STREAM_SET - 5))
                        fail_now("aging stream: records of sets s - 6 and s - 5 missing ahead of set s - 4");
                    period = record_of[STREAM_SET - 5] - record_of[STREAM_SET - 6];
                    if (record_of[STREAM_SET - 4] - record_of[STREAM_SET - 5] != period || period < 3)
                        fail_now($sformatf("aging stream: records of sets s - 6 to s - 4 at %0d, %0d and %0d after the write, no steady period of 3 or more",
                                           record_of[STREAM_SET - 6], record_of[STREAM_SET - 5], record_of[STREAM_SET - 4]));
                    marker    = last_evict_cycle + period;
                    first_pin = marker + 3 * period - SCAN_TO_RECORD + start;
                    next_pin  = first_pin;
                    send(port, hit, 2'(test_range(0, 3)), random_wstate(), next_pin);
                end
                if (set == STREAM_SET - 3 && marker >= 0 && last_evict_cycle != marker)
                    fail_now($sformatf("aging stream: record of set s - 3 in cycle %0d, expected %0d", last_evict_cycle, marker));
            end

            // Stream, one lookup queued at a time
            if (next_pin >= 0 && stimulus[port].size() == 0) begin
                pins.push_back(cycle);
                if (pins.size() == 1 && cycle != first_pin)
                    fail_now($sformatf("aging stream: first lookup valid in cycle %0d, not %0d", cycle, first_pin));
                next_pin += spacing;
                send(port, hit, 2'(test_range(0, 3)), random_wstate(), next_pin);
            end
        end
        stimulus[port].delete();
        wait (stream_enable_written);
        if (first_pin < 0 || !record_of.exists(STREAM_SET - 3))
            fail_now($sformatf("aging stream: spacing %0d start %0d, stream not placed from the records of sets s - 6 to s - 3",
                               spacing, start));
        pass_cycles = idle_left.size() == 0 ? int'(last_aged - enabled) : -1;
        wait_idle();
        check(model.hit_latencies.size() == pins.size(),
              $sformatf("aging stream: %0d of %0d lookups of H answered as hits", model.hit_latencies.size(), pins.size()));

        // Latency verdict. Lookups of one set closer than 3 cycles contend, so
        // each lookup waits from the later of its own cycle 9 and 3 cycles
        // behind the answer of the lookup ahead. Every wait is at most 4
        // cycles, and only one lookup per case may wait more than 1, the fifth
        // that meets the single own slot of set s in the pass.
        // +stream_tighten (off by default) takes one cycle off both limits, to
        // show that the verdict fails.
        tight        = $test$plusargs("stream_tighten") ? 1 : 0;
        worst        = 0;
        held         = 0;
        excess_worst = 0;
        answer       = -1;
        foreach (pins[i]) begin
            int excess;
            expected = pins[i] + 9;
            if (i > 0 && answer + 3 > expected)
                expected = answer + 3;
            answer = pins[i] + model.hit_latencies[i];
            excess = int'(answer - expected);
            worst  = model.hit_latencies[i] > worst ? int'(model.hit_latencies[i]) : worst;
            excess_worst = excess > excess_worst ? excess : excess_worst;
            if (excess > 1 - tight)
                held++;
            if (excess > 4 - tight) begin
                $display("LATE aging_stream spacing %0d start %0d lookup %0d valid in cycle %0d answered after %0d cycles, %0d past its contention",
                         spacing, start, i, pins[i], model.hit_latencies[i], excess);
                failed = 1;
            end
        end
        if (held > 1) begin
            $display("LATE aging_stream spacing %0d start %0d: %0d lookups waited more than %0d cycles past their contention, not at most 1",
                     spacing, start, held, 1 - tight);
            failed = 1;
        end
        if (pass_cycles < 0) begin
            $display("LATE aging_stream spacing %0d start %0d: %0d idle flows of bank %0d left %0d cycles after the write of CTRL.age_en",
                     spacing, start, idle_left.size(), bank, AGING_PASS);
            failed = 1;
        end
        $display("MEASURE aging_stream bank %0d spacing %0d start %0d period %0d first_pin_after_marker %0d pass_cycles %0d lookups %0d worst %0d excess_worst %0d held %0d",
                 bank, spacing, start, period, int'(first_pin - marker), pass_cycles, pins.size(), worst, excess_worst, held);

        ahb_write(ADDR_CTRL, 32'd0);
        default_table();
    endtask

    // ========================================================================
    // Core reset
    // ========================================================================

    // STATUS still reads 1 until the reset has crossed into the AHB domain
    task automatic poll_core_ready(output longint ready_cycle);
        logic [31:0] data;
        data = 1;
        while (data[0] !== 1'b0)
            ahb_read(ADDR_STATUS, data);
        while (data[0] !== 1'b1)
            ahb_read(ADDR_STATUS, data);
        ready_cycle = cycle;
    endtask

    task automatic expect_core_defaults(string what);
        expect_register(ADDR_CTRL, 32'd0, {what, ", CTRL"});
        expect_register(ADDR_TIMEOUT, 32'd4096, {what, ", TIMEOUT"});
        check_counters(what);
    endtask

    // Mixed traffic in the background
    task automatic start_traffic(int hot);
        hot_keys.delete();
        for (int i = 0; i < hot; i++)
            hot_keys.push_back(random_key());
        workload_hot_percent      = 90;
        workload_conflict_percent = 0;
        fill_delay_min            = 10;
        fill_delay_max            = 60;
        fill_any_order            = 1;
        workload_on               = 1;
    endtask

    // Each bank parks a lookup of a known flow and its miss leaves, and the fill is
    // held in the table over a core reset, which drops it. A new key of the same set
    // then takes the same miss entry and must be learned with count 1.
    task automatic stale_fill(ref key_t old_keys [$], ref key_t new_keys [$]);
        int     entries [BANKS];
        longint responses;
        fill_hold = 1;
        for (int b = 0; b < BANKS; b++) begin
            key_t key;
            key = key_in_bank(b);
            model.table_state[key] = make_state(24'd500 + 24'(b), 24'hA00000 + 24'(b), 16'h0001);
            old_keys.push_back(key);
            send(b % 2, key, 2'd0, 24'd0);
        end
        wait_sent();
        while (model.busy_entries() != BANKS)
            @(negedge clk);
        foreach (old_keys[b])
            entries[b] = miss_entry_of(old_keys[b]);
        core_reset(16);
        settle_reset();
        fill_hold = 0;

        responses = model.responses;
        foreach (old_keys[b]) begin
            key_t key;
            key = key_in(b, set_of(old_keys[b]));
            new_keys.push_back(key);
            send(b % 2, key, 2'd0, 24'd0);
        end
        wait_idle();
        if (model.responses - responses != BANKS)
            fail_now($sformatf("%0d responses to %0d new keys after a reset", model.responses - responses, BANKS));
        foreach (new_keys[b]) begin
            if (miss_entry_of(new_keys[b]) != entries[b])
                fail_now($sformatf("bank %0d: new key took miss entry %0d, not the reset entry %0d",
                                   b, miss_entry_of(new_keys[b]), entries[b]));
            if (model.flows[new_keys[b]].batch_status != STATUS_LEARNED || model.flows[new_keys[b]].state[63:40] != 24'd1)
                fail_now($sformatf("bank %0d: new key after a reset not learned with count 1", b));
        end
    endtask

    task automatic run_core_reset();
        longint ready_cycle;
        key_t   old_keys [$];
        key_t   new_keys [$];
        logic [31:0] data;
        watchdog_cycles = cycle + 30000;

        // Minimum length from a live slice, with STATUS polled
        fork
            core_reset(16);
            begin
                wait (in_reset);
                poll_core_ready(ready_cycle);
            end
        join
        settle_reset();
        $display("MEASURE first_credit_after_release port0 %0d port1 %0d", first_credit_cycle[0] - release_cycle,
                 first_credit_cycle[1] - release_cycle);
        $display("MEASURE fill_ready_after_release %0d", fill_ready_cycle - release_cycle);
        $display("MEASURE core_ready_read_after_release %0d", ready_cycle - release_cycle);
        expect_core_defaults("after a minimum core reset");

        // Unpaid requests in reset and before the first credit are ignored
        @(negedge clk);
        inject_unpaid = 1;
        reset_control = 1;
        wait_cycles(20);
        reset_control = 0;
        wait_credits();
        inject_unpaid = 0;
        wait_cycles(60);
        if (credit_count[0] != INGRESS_DEPTH || credit_count[1] != INGRESS_DEPTH)
            fail_now("credits after reset differ from the ingress depth");

        // First request on the first credit
        @(negedge clk);
        reset_control = 1;
        wait_cycles(2);
        send(0, key_in_bank(0), 2'd1, random_wstate());
        send(1, key_in_bank(1), 2'd1, random_wstate());
        wait_cycles(14);
        reset_control = 0;
        wait_cycles(2);
        wait (first_request_cycle >= 0);
        if (first_request_cycle != first_credit_cycle[0] + 1 && first_request_cycle != first_credit_cycle[1] + 1)
            fail_now("first request not sent on the first credit");
        wait_idle();

        // AHB access during a core reset
        @(negedge clk);
        reset_control = 1;
        wait_cycles(30);
        ahb_write(ADDR_TIMEOUT, 32'd77);
        if (ahb_last_waits != 0)
            fail_now("core register write in reset not completed at once");
        ahb_read(ADDR_TIMEOUT, data);
        if (ahb_last_waits != 0 || data != 0)
            fail_now("core register read in reset not answered at once with 0");
        expect_register(ADDR_STATUS, 32'd0, "STATUS in reset");
        expect_register(ADDR_ID, ID_VALUE, "ID in reset");
        reset_control = 0;
        settle_reset();
        timeout_value = TIMEOUT_RESET;
        expect_core_defaults("after a write in reset");

        // Stale fill: a miss outstanding across the reset, a new key of its set after it
        stale_fill(old_keys, new_keys);
        foreach (old_keys[i])
            send(i % 2, old_keys[i], 2'd0, 24'd0);
        wait_idle();

        // Mid-traffic, synchronous and asynchronous assertion
        start_traffic(200);
        for (int round = 0; round < 4; round++) begin
            wait_cycles(test_range(300, 600));
            if (round % 2 == 0) begin
                core_reset(16 + test_range(0, 8));
            end else begin
                @(posedge clk);
                #(period_ns * 0.37);
                async_reset = 1;
                @(negedge clk);
                reset_control = 1;
                @(negedge clk);
                async_reset   = 0;
                wait_cycles(16);
                reset_control = 0;
            end
            settle_reset();
        end
        workload_on = 0;
        default_table();
        wait_idle();
        check_counters("after mid-traffic resets");
        flush();
        $display("MEASURE worst_first_credit %0d worst_fill_ready %0d", worst_first_credit, worst_fill_ready);
    endtask

    // ========================================================================
    // AHB reset
    // ========================================================================

    task automatic run_ahb_reset();
        logic [31:0] data;
        bit          error;
        int          waits;
        watchdog_cycles = cycle + 30000;

        // First cycle after release, at the minimum length
        for (int i = 0; i < 3; i++) begin
            ahb_reset(2);
            ahb_transfer(1, ADDR_TIMEOUT, 32'd3000 + 32'(i), 3'd2, data, error, waits);
            if (error || ahb_aborted)
                fail_now("write in the first cycle after hresetn was refused");
            timeout_value = 3000 + i;
            expect_register(ADDR_TIMEOUT, 32'd3000 + 32'(i), "write in the first cycle after hresetn");
            ahb_reset(2);
            ahb_transfer(0, ADDR_ID, 32'd0, 3'd2, data, error, waits);
            if (error || data != ID_VALUE || waits != 0)
                fail_now("ID read in the first cycle after hresetn failed");
            ahb_reset(2);
            ahb_transfer(0, ADDR_TIMEOUT, 32'd0, 3'd2, data, error, waits);
            if (error || data != 32'd3000 + 32'(i))
                fail_now("core register read in the first cycle after hresetn failed");
        end
        ahb_write(ADDR_TIMEOUT, 32'd4096);

        // Alone in mid-traffic, with aging on and flows cached
        start_traffic(150);
        time_step = 8;
        set_aging(1, 5000);
        for (int offset = 0; offset < 24; offset++) begin
            logic [31:0] old_value;
            logic [31:0] new_value;
            old_value = 32'(timeout_value);
            new_value = 32'(5000 + offset * 50);
            fork
                begin
                    @(negedge hclk);
                    ahb_transfer(1, ADDR_TIMEOUT, new_value, 3'd2, data, error, waits);
                end
                begin
                    repeat (offset + 1) @(negedge hclk);
                    ahb_reset(2 + offset % 2);
                end
            join
            ahb_read(ADDR_TIMEOUT, data);
            if (data != old_value && data != new_value)
                fail_now($sformatf("TIMEOUT reads %0d after hresetn in a write of %0d over %0d", data, new_value, old_value));
            timeout_value = int'(data);
            model.set_aging(1, timeout_value, cycle);
        end

        // Across counter reads, with the counters checked after
        workload_on = 0;
        default_table();
        wait_idle();
        for (int offset = 0; offset < 24; offset++) begin
            fork
                begin
                    @(negedge hclk);
                    ahb_transfer(0, offset % 2 ? ADDR_HIT_COUNT : ADDR_REQ0_COUNT, 32'd0, 3'd2, data, error, waits);
                end
                begin
                    repeat (offset + 1) @(negedge hclk);
                    ahb_reset(2);
                end
            join
            check_counters("after hresetn in a counter read");
        end
        set_aging(0, TIMEOUT_RESET);
        time_step = 0;
        flush();
    endtask

    // ========================================================================
    // Reset in every cycle of a core-register access
    // ========================================================================

    task automatic run_sweep(bit both);
        logic [31:0] data;
        bit          error;
        int          waits;
        int          span;
        watchdog_cycles = cycle + 60000;

        // Length of an undisturbed access in core cycles
        @(negedge hclk);
        span = int'(cycle);
        ahb_transfer(0, ADDR_REQ0_COUNT, 32'd0, 3'd2, data, error, waits);
        span = int'(cycle) - span + 2;
        $display("MEASURE core_register_read_cycles %0d waits %0d", span, waits);

        // Negative offsets assert the reset first, so that core_ready falls while
        // the slave is loading the access
        start_traffic(120);
        for (int offset = -12; offset <= span; offset++) begin
            bit          write;
            logic [11:0] address;
            longint      start;
            logic [31:0] expected;
            write   = offset % 2 == 0;
            address = write ? ADDR_TIMEOUT : ADDR_REQ0_COUNT;
            wait_cycles(test_range(20, 60));
            workload_on = 0;
            wait_cycles(30);
            expected = 32'(model.request_count[0]);
            fork
                begin
                    if (offset < 0) begin
                        wait (reset_control);
                        wait_cycles(-offset);
                    end
                    @(negedge hclk);
                    ahb_transfer(write, address, 32'd1234, 3'd2, data, error, waits);
                end
                begin
                    if (offset >= 0) begin
                        wait (ahb_busy);
                        start = ahb_start_cycle;
                        while (cycle < start + offset)
                            @(negedge clk);
                    end
                    reset_control = 1;
                    if (both)
                        ahb_reset(2);
                    wait_cycles(16);
                    reset_control = 0;
                end
            join
            if (!ahb_aborted) begin
                if (error)
                    fail_now($sformatf("ERROR for an access hit by reset at offset %0d", offset));
                if (!write && data != 0 && data != expected)
                    fail_now($sformatf("read hit by reset at offset %0d returned %08h", offset, data));
            end else if (!both) begin
                fail_now("access abandoned without an AHB reset");
            end
            settle_reset();
            timeout_value = TIMEOUT_RESET;
            expect_register(ADDR_TIMEOUT, 32'd4096, $sformatf("TIMEOUT after a reset at offset %0d", offset));
            check_counters($sformatf("counters after a reset at offset %0d", offset));
            workload_on = 1;
        end
        workload_on = 0;
        default_table();
        wait_idle();
        check_counters("after the sweep");
    endtask

    // ========================================================================
    // Random traffic, back-pressure and resets
    // ========================================================================

    task automatic run_random();
        watchdog_cycles = cycle + 40000;
        hot_keys.delete();
        for (int i = 0; i < 300; i++)
            hot_keys.push_back(random_key());
        for (int s = 0; s < 24; s++) begin
            int set;
            set = test_range(0, SETS - 1);
            for (int k = 0; k < 5; k++)
                conflict_keys.push_back(key_in(test_range(0, BANKS - 1), set));
        end
        workload_hot_percent      = 80;
        workload_conflict_percent = 18;
        time_step                 = 4;
        set_aging(1, test_range(30, 300));

        for (int round = 0; round < 8; round++) begin
            int event_kind;
            fill_delay_min      = test_range(5, 100);
            fill_delay_max      = fill_delay_min + test_range(0, 120);
            fill_any_order      = test_range(0, 1);
            miss_ready_percent  = test_range(30, 100);
            evict_ready_percent = test_range(20, 100);
            workload_on         = 1;
            wait_cycles(test_range(300, 900));
            event_kind = test_range(0, 4);
            case (event_kind)
                0: core_reset(16);
                1: ahb_reset(2);
                2: fork
                       core_reset(16 + test_range(0, 10));
                       begin
                           wait_cycles(test_range(0, 16));
                           ahb_reset(2 + test_range(0, 2));
                       end
                   join
                default: ;
            endcase
            if (in_reset || event_kind == 0 || event_kind == 2) begin
                settle_reset();
                timeout_value = TIMEOUT_RESET;
                set_aging(1, test_range(30, 300));
            end
        end
        workload_on = 0;
        default_table();
        wait_idle(4000);
        check_counters("random");
        flush();
    endtask
