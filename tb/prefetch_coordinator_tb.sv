`timescale 1ns / 1ps

module prefetch_coordinator_tb;

    localparam int FILTER_DEPTH = 16;
    // the slice that this run plays, 45 unless +slice= names another
    logic [5:0] slice = 6'd45;
    int slice_number;
    localparam real RING_PERIOD_NS = 4.0;

    // ring operations and registers
    localparam logic [1:0] READ = 2'd0;
    localparam logic [1:0] WRITE = 2'd1;
    localparam logic [1:0] READ_DONE = 2'd2;
    localparam logic [1:0] WRITE_DONE = 2'd3;
    localparam logic [7:0] CONTROL = 8'h00;
    localparam logic [7:0] THRESHOLDS = 8'h01;
    localparam logic [7:0] SHARES = 8'h02;
    localparam logic [7:0] MIN_LEVEL = 8'h03;
    localparam logic [7:0] STATUS = 8'h08;
    localparam logic [7:0] ACCESSES = 8'h09;
    localparam logic [3:0][31:0] DEFAULTS = {32'h0000_0090, 32'h0408_0c10, 32'h0030_2010, 32'h0000_02ff};
    localparam logic [3:0][31:0] WRITABLE = {32'h0000_00ff, 32'h1f1f_1f1f, 32'h003f_3f3f, 32'h0000_03ff};

    // engines
    localparam int STRIDE = 0;
    localparam int STREAM = 1;
    localparam int SPATIAL = 2;
    localparam int TEMPORAL = 3;

    string test = "workload";
    int unsigned seed = 1;
    real period_ns = 1.111;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        acc_valid = 1'b0;
    logic [33:0] acc_addr = '0;
    logic [5:0]  acc_requester = '0;
    logic        acc_hit = 1'b0;
    logic        acc_demand = 1'b0;
    logic [1:0]  acc_type = '0;
    logic        pf_valid;
    logic        pf_ready = 1'b1;
    logic [33:0] pf_addr;
    logic [1:0]  pf_engine;
    logic [1:0]  pf_hint;
    logic [5:0]  dq_occupancy = '0;
    logic [1:0]  mem_backpressure = '0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic        ring_in_first = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic        ring_out_first;
    logic [15:0] ring_out_data;
    logic        ring_scan_in = 1'b0;
    logic        ring_scan_out;

    prefetch_coordinator dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .acc_valid       (acc_valid),
        .acc_addr        (acc_addr),
        .acc_requester   (acc_requester),
        .acc_hit         (acc_hit),
        .acc_demand      (acc_demand),
        .acc_type        (acc_type),
        .pf_valid        (pf_valid),
        .pf_ready        (pf_ready),
        .pf_addr         (pf_addr),
        .pf_engine       (pf_engine),
        .pf_hint         (pf_hint),
        .dq_occupancy    (dq_occupancy),
        .mem_backpressure(mem_backpressure),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_first   (ring_in_first),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_first  (ring_out_first),
        .ring_out_data   (ring_out_data),
        .ring_scan_in    (ring_scan_in),
        .ring_scan_out   (ring_scan_out)
    );

    // reference model, configured as the core copy stands
    logic [3:0][31:0] model_config = DEFAULTS;
    logic             model_pf_valid;
    logic [33:0]      model_pf_addr;
    logic [1:0]       model_pf_engine;
    logic [1:0]       model_pf_hint;
    logic [31:0]      expected_accesses;
    logic [3:0][31:0] expected_issued;
    logic [3:0][31:0] expected_conflicts;
    logic [7:0]       expected_levels;
    logic [9:0]       expected_selector;
    logic [3:0]       expected_sweeps_done;

    prefetch_model model (
        .clk                 (clk),
        .rst_n               (rst_n),
        .acc_valid           (acc_valid),
        .acc_addr            (acc_addr),
        .acc_requester       (acc_requester),
        .acc_hit             (acc_hit),
        .acc_demand          (acc_demand),
        .acc_type            (acc_type),
        .pf_ready            (pf_ready),
        .dq_occupancy        (dq_occupancy),
        .mem_backpressure    (mem_backpressure),
        .config_control      (model_config[0]),
        .config_thresholds   (model_config[1]),
        .config_shares       (model_config[2]),
        .config_min_level    (model_config[3]),
        .pf_valid            (model_pf_valid),
        .pf_addr             (model_pf_addr),
        .pf_engine           (model_pf_engine),
        .pf_hint             (model_pf_hint),
        .expected_accesses   (expected_accesses),
        .expected_issued     (expected_issued),
        .expected_conflicts  (expected_conflicts),
        .expected_levels     (expected_levels),
        .expected_selector   (expected_selector),
        .expected_sweeps_done(expected_sweeps_done)
    );

    ring_checker ring_check (
        .ring_clk  (ring_clk),
        .ring_rst_n(ring_rst_n),
        .in_valid  (ring_in_valid),
        .in_first  (ring_in_first),
        .in_data   (ring_in_data),
        .out_valid (ring_out_valid),
        .out_first (ring_out_first),
        .out_data  (ring_out_data)
    );

    request_checker #(
        .FILTER_DEPTH(FILTER_DEPTH)
    ) request_check (
        .clk       (clk),
        .slice     (slice),
        .rst_n     (rst_n),
        .acc_valid (acc_valid),
        .acc_addr  (acc_addr),
        .acc_hit   (acc_hit),
        .acc_demand(acc_demand),
        .pf_valid  (pf_valid),
        .pf_ready  (pf_ready),
        .pf_addr   (pf_addr),
        .pf_engine (pf_engine),
        .pf_hint   (pf_hint)
    );

    // clocks, the high phase rounded down to whole picoseconds so that the period stays exact
    initial begin
        real high_ns;

        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("slice=%d", slice_number))
            slice = 6'(slice_number);
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        fork
            forever begin
                #(period_ns - high_ns) clk = 1'b1;
                #(high_ns) clk = 1'b0;
            end
            forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
        join_none
    end

    task automatic fail(string why);
        $display("BENCH FAIL %s: %s at edge %0d", test, why, edge_count);
        $finish;
    endtask

    // random numbers, own generator so that a seed gives one run
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % unsigned'(limit));
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    function automatic logic [33:0] line_address(logic [21:0] page, int line);
        return {page, slice, 6'(line)};
    endfunction

    // edge bookkeeping, records taken and requests taken
    typedef struct packed {
        longint      edge_number;
        logic [33:0] addr;
        logic [1:0]  engine;
        logic [1:0]  hint;
    } request_t;

    longint      edge_count = 0;
    longint      reset_edge = 0;
    logic [1:0]  reset_history = 2'b11;
    bit          model_check = 0;
    longint      records_taken = 0;
    longint      taken_total = 0;
    longint      taken_per_engine [4];
    request_t    taken [$];
    logic [33:0] recent_takes [$];
    logic [33:0] recent_misses [$];

    logic        dut_valid;
    logic [37:0] dut_request;
    logic        model_valid;
    logic [37:0] model_request;

    always @(negedge clk) begin
        dut_valid = pf_valid;
        dut_request = {pf_addr, pf_engine, pf_hint};
        model_valid = model_pf_valid;
        model_request = {model_pf_addr, model_pf_engine, model_pf_hint};
    end

    always @(posedge clk) begin
        bit reset_now;

        edge_count++;
        reset_now = !reset_history[1];

        if (model_check) begin
            if (dut_valid !== model_valid)
                fail($sformatf("pf_valid %b, model %b", dut_valid, model_valid));
            else if (dut_valid && dut_request !== model_request)
                fail($sformatf("request %h/%0d/%0d, model %h/%0d/%0d", dut_request[37:4], dut_request[3:2],
                               dut_request[1:0], model_request[37:4], model_request[3:2], model_request[1:0]));
        end

        if (dut_valid === 1'b1 && pf_ready) begin
            taken.push_back('{edge_count, dut_request[37:4], dut_request[3:2], dut_request[1:0]});
            taken_total++;
            taken_per_engine[dut_request[3:2]]++;
            recent_takes.push_back(dut_request[37:4]);
            if (recent_takes.size() > 16)
                void'(recent_takes.pop_front());
        end
        if (acc_valid && !reset_now)
            records_taken++;

        if (reset_now) begin
            records_taken = 0;
            taken_per_engine = '{default: 0};
        end
        reset_history = {reset_history[0], rst_n};
    end

    // ties at each pick in the model's set, counted by slot pair, lower slot first
    longint tie_count [8][8];

    always @(negedge clk) begin
        if (model_check && model.pick)
            for (int s = 0; s < 8; s++)
                if (s != model.winner && model.working_set[s].valid
                        && model.working_set[s].key[5:2] == model.working_set[model.winner].key[5:2])
                    tie_count[s < model.winner ? s : model.winner][s < model.winner ? model.winner : s]++;
    end

    // every pair of engines, and the two slots of each engine, must tie at some pick so that a wrong engine or
    // slot order shows against the model. The temporal slots are left out because their confidences are fixed at
    // 3 and 2.
    task automatic check_ties();
        longint pair_count [4][4];
        string counts = "";

        for (int a = 0; a < 8; a++)
            for (int b = a + 1; b < 8; b++)
                pair_count[a / 2][b / 2] += tie_count[a][b];
        for (int e = 0; e < 4; e++)
            for (int f = e; f < 4; f++) begin
                if (e == TEMPORAL && f == TEMPORAL)
                    continue;
                counts = {counts, $sformatf(" %0d-%0d:%0d", e, f, pair_count[e][f])};
                if (pair_count[e][f] == 0)
                    fail($sformatf("engines %0d and %0d never tied at a pick", e, f));
            end
        $display("ties at a pick by engine pair:%s", counts);
    endtask

    // access records, driven at the falling edge and sampled at the next rising edge
    task automatic send(logic [33:0] addr, logic [5:0] requester, logic hit = 1'b0, logic demand = 1'b1,
                        logic [1:0] kind = 2'd0);
        @(negedge clk);
        acc_valid = 1'b1;
        acc_addr = addr;
        acc_requester = requester;
        acc_hit = hit;
        acc_demand = demand;
        acc_type = kind;
        if (demand && !hit) begin
            recent_misses.push_back(addr);
            if (recent_misses.size() > 256)
                void'(recent_misses.pop_front());
        end
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            acc_valid = 1'b0;
            acc_addr = {random_word(), 2'(random_word())};
            acc_requester = 6'(random_word());
            acc_hit = 1'(random_word());
            acc_demand = 1'(random_word());
            acc_type = 2'(random_word());
        end
    endtask

    // the next record driven is sampled at edge_number
    task automatic until_edge(longint edge_number);
        while (edge_count < edge_number - 2)
            idle(1);
    endtask

    // last edge of epoch and window numbers, counted from the first cycle after reset
    function automatic longint epoch_end(int epoch);
        return reset_edge + 1 + 4096 * longint'(epoch);
    endfunction

    function automatic longint window_end(longint window);
        return reset_edge + 1 + 16 * window;
    endfunction

    // miss queue ready, by mode (0 high, 1 toggling, 2 random, 3 low)
    int ready_mode = 0;
    int ready_percent = 50;

    always @(negedge clk) begin
        case (ready_mode)
            0: pf_ready = 1'b1;
            1: pf_ready = !pf_ready;
            2: pf_ready = chance(ready_percent);
            default: pf_ready = 1'b0;
        endcase
    end

    // register ring driver and receiver
    bit       ring_lock = 0;
    bit       ring_background = 0;
    logic     ring_seen_valid;
    logic     ring_seen_first;
    logic [15:0] ring_seen_data;
    logic [16:0] ring_received [$];
    logic [3:0][31:0] config_master = DEFAULTS;

    always @(negedge ring_clk) begin
        ring_seen_valid = ring_out_valid;
        ring_seen_first = ring_out_first;
        ring_seen_data = ring_out_data;
    end

    always @(posedge ring_clk)
        if (ring_seen_valid === 1'b1)
            ring_received.push_back({ring_seen_first, ring_seen_data});

    task automatic ring_beat(logic valid, logic first, logic [15:0] data);
        @(negedge ring_clk);
        ring_in_valid = valid;
        ring_in_first = first;
        ring_in_data = data;
    endtask

    // invalid beats carry junk, including the header flag
    task automatic ring_gap();
        if (chance(25))
            repeat (1 + random_below(2))
                ring_beat(1'b0, 1'(random_word()), 16'(random_word()));
    endtask

    task automatic ring_packet(logic [1:0] operation, logic [5:0] hops, logic [7:0] address, logic [31:0] data);
        ring_beat(1'b1, 1'b1, {operation, hops, address});
        ring_gap();
        ring_beat(1'b1, 1'b0, data[31:16]);
        ring_gap();
        ring_beat(1'b1, 1'b0, data[15:0]);
        ring_beat(1'b0, 1'(random_word()), 16'(random_word()));
    endtask

    task automatic ring_acquire();
        while (ring_lock)
            @(negedge ring_clk);
        ring_lock = 1;
    endtask

    task automatic ring_wait_beats(int count);
        for (int i = 0; i < 16 && ring_received.size() < count; i++)
            @(negedge ring_clk);
        if (ring_received.size() < count)
            fail($sformatf("ring packet lost, %0d of %0d beats came out", ring_received.size(), count));
    endtask

    task automatic ring_transfer(logic [1:0] operation, logic [5:0] hops, logic [7:0] address, logic [31:0] data,
                                 output logic [15:0] header, output logic [31:0] value);
        ring_acquire();
        ring_received.delete();
        ring_packet(operation, hops, address, data);
        ring_wait_beats(3);
        repeat (2)
            @(negedge ring_clk);
        if (ring_received.size() != 3 || !ring_received[0][16] || ring_received[1][16] || ring_received[2][16])
            fail("ring packet came out misframed");
        header = ring_received[0][15:0];
        value = {ring_received[1][15:0], ring_received[2][15:0]};
        ring_lock = 0;
    endtask

    task automatic ring_read(logic [7:0] address, output logic [31:0] value);
        logic [15:0] header;

        ring_transfer(READ, 6'd0, address, random_word(), header, value);
        if (header != {READ_DONE, 6'd0, address})
            fail($sformatf("read of %h came back with header %h", address, header));
    endtask

    task automatic ring_write(logic [7:0] address, logic [31:0] value);
        logic [15:0] header;
        logic [31:0] echo;

        ring_transfer(WRITE, 6'd0, address, value, header, echo);
        if (header != {WRITE_DONE, 6'd0, address} || echo != value)
            fail($sformatf("write of %h came back as %h %h", address, header, echo));
        if (address < 8'h04)
            config_master[address[1:0]] = value & WRITABLE[address[1:0]];
    endtask

    // reads that keep the ring busy while the core runs
    initial begin
        logic [31:0] value;
        logic [7:0] address;

        forever begin
            @(negedge ring_clk);
            if (ring_background && !ring_lock) begin
                address = chance(50) ? 8'(8 + random_below(10)) : 8'(random_below(20));
                ring_read(address, value);
                repeat (random_below(6))
                    @(negedge ring_clk);
            end
        end
    end

    // quiet core, with no record, no request and no contention
    task automatic quiesce(bit keep_contention = 0);
        int quiet = 0;

        if (!keep_contention) begin
            dq_occupancy = '0;
            mem_backpressure = '0;
        end
        ready_mode = 0;
        for (int i = 0; quiet < 40; i++) begin
            idle(1);
            quiet = dut_valid === 1'b1 || model_valid === 1'b1 ? 0 : quiet + 1;
            if (i > 1000)
                fail("requests never drained");
        end
    endtask

    task automatic settle_crossing();
        repeat (10)
            @(negedge ring_clk);
        idle(8);
    endtask

    // change the configuration with the core quiet, then tell the model
    task automatic configure(logic [31:0] control, logic [31:0] thresholds, logic [31:0] shares,
                             logic [31:0] min_level);
        logic [3:0][31:0] values;

        values = {min_level, shares, thresholds, control};
        quiesce();
        for (int r = 0; r < 4; r++)
            if ((values[r] & WRITABLE[r]) != config_master[r])
                ring_write(8'(r), values[r]);
        settle_crossing();
        model_config = config_master;
        idle(24);
    endtask

    task automatic enable_engines(logic [3:0] engines);
        configure({config_master[0][31:4], engines}, config_master[1], config_master[2], config_master[3]);
    endtask

    // STATUS, ACCESSES, ISSUED and CONFLICTS in register order, read when the core is quiet
    function automatic logic [9:0][31:0] model_counters();
        logic [9:0][31:0] values;

        values[0] = {10'd0, expected_sweeps_done, expected_selector, expected_levels};
        values[1] = expected_accesses;
        for (int e = 0; e < 4; e++) begin
            values[2 + e] = expected_issued[e];
            values[6 + e] = expected_conflicts[e];
        end
        return values;
    endfunction

    logic [9:0][31:0] counters;

    task automatic check_counters(bit keep_contention = 0);
        logic [9:0][31:0] previous;

        for (int attempt = 0; ; attempt++) begin
            if (attempt == 4)
                fail("counters never settled");
            quiesce(keep_contention);
            previous = model_counters();
            idle(48);
            if (model_counters() != previous)
                continue;
            for (int r = 0; r < 10; r++)
                ring_read(STATUS + 8'(r), counters[r]);
            if (model_counters() == previous)
                break;
        end

        if (counters[0][31])
            fail("STATUS.stale set with the core running");
        if (counters[1] != 32'(records_taken))
            fail($sformatf("ACCESSES %0d, %0d records taken", counters[1], records_taken));
        for (int e = 0; e < 4; e++)
            if (counters[2 + e] != 32'(taken_per_engine[e]))
                fail($sformatf("ISSUED[%0d] %0d, %0d requests taken", e, counters[2 + e], taken_per_engine[e]));
        if (counters[7] != 0)
            fail("stream engine counted a conflict");
        for (int r = 0; r < 10; r++)
            if (counters[r] != previous[r])
                fail($sformatf("register %h reads %h, model %h", STATUS + 8'(r), counters[r], previous[r]));
    endtask

    function automatic int level_of(logic [31:0] status, int engine);
        return int'(status[2 * engine +: 2]);
    endfunction

    // power-up and both resets at their pins
    task automatic start();
        random_state = 32'h9e37_79b9 ^ seed;
        repeat (6)
            @(negedge ring_clk);
        ring_rst_n = 1'b1;
        idle(4);
        rst_n = 1'b1;
        reset_edge = edge_count + 1;
        model_check = 1;

        // sweeps take 256 cycles
        idle(300);
    endtask

    task automatic core_reset(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        idle(cycles);
        rst_n = 1'b1;
        reset_edge = edge_count + 1;
    endtask

    // streams of records, one page after another
    int          stream_count = 0;
    logic [5:0]  stream_requester [16];
    logic [21:0] stream_first_page [16];
    int          stream_page_step [16];
    int          stream_loop [16];
    int          stream_page_index [16];
    logic [21:0] stream_page [16];
    int          stream_start [16];
    int          stream_line [16];
    int          stream_stride [16];
    int          stream_hit_percent [16];
    int          stream_in_page [16];

    function automatic void add_stream(logic [5:0] requester, logic [21:0] first_page, int page_step, int loop,
                                       int start_line, int stride, int hit_percent);
        int i = stream_count;

        stream_requester[i] = requester;
        stream_first_page[i] = first_page;
        stream_page_step[i] = page_step;
        stream_loop[i] = loop;
        stream_page_index[i] = 0;
        stream_page[i] = first_page;
        stream_start[i] = start_line;
        stream_line[i] = stride > 0 ? start_line : 63 - start_line;
        stream_stride[i] = stride;
        stream_hit_percent[i] = hit_percent;
        stream_in_page[i] = 0;
        stream_count++;
    endfunction

    function automatic logic [33:0] stream_next(int i);
        logic [33:0] addr = line_address(stream_page[i], stream_line[i]);

        stream_line[i] += stream_stride[i];
        stream_in_page[i]++;
        if (stream_line[i] < 0 || stream_line[i] > 63) begin
            stream_in_page[i] = 0;
            stream_page_index[i]++;
            if (stream_loop[i] != 0)
                stream_page_index[i] %= stream_loop[i];
            stream_page[i] = stream_first_page[i] + 22'(stream_page_index[i] * stream_page_step[i]);
            stream_line[i] = stream_stride[i] > 0 ? stream_start[i] : 63 - stream_start[i];
        end
        return addr;
    endfunction

    task automatic send_stream(int i);
        logic [33:0] addr = stream_next(i);

        send(addr, stream_requester[i], chance(stream_hit_percent[i]), 1'b1, 2'(random_word()));
    endtask

    // lookups of our own requests by the tag pipeline
    task automatic send_feedback();
        send(recent_takes[random_below(recent_takes.size())], 6'(random_word()), 1'(random_word()), 1'b0,
             2'(random_word()));
    endtask

    // a record with fewer than two new candidates of its own
    function automatic bit stream_poor(int i);
        int ahead = stream_line[i] + 3 * stream_stride[i];

        return stream_in_page[i] < 2 || ahead < 0 || ahead > 63;
    endfunction

    // the workload takes streams in turn and never sends two poor records in a row, so the held set covers
    // each poor one
    bit round_robin = 0;
    int next_stream = 0;
    bit last_poor = 0;

    task automatic traffic(int cycles, int idle_percent = 0, int feedback_percent = 0);
        repeat (cycles) begin
            int draw = random_below(100);
            int i = random_below(stream_count);

            if (draw < idle_percent) begin
                idle(1);
                last_poor = 1;
            end
            else if (draw < idle_percent + feedback_percent && recent_takes.size() != 0
                     && !(round_robin && (last_poor || stream_poor(next_stream)))) begin
                send_feedback();
                last_poor = 1;
            end
            else begin
                if (round_robin) begin
                    i = next_stream;
                    for (int tries = 0; last_poor && stream_poor(i) && tries < stream_count; tries++)
                        i = (i + 1) % stream_count;
                    if (last_poor && stream_poor(i))
                        i = next_stream;
                    if (i == next_stream)
                        next_stream = (next_stream + 1) % stream_count;
                end
                last_poor = stream_poor(i);
                send_stream(i);
            end
        end
    endtask

    // traffic on another thread, stopped between phases
    bit traffic_running = 0;
    bit traffic_stop = 0;

    task automatic traffic_start(int idle_percent, int feedback_percent);
        traffic_stop = 0;
        traffic_running = 1;
        fork
            begin
                while (!traffic_stop)
                    traffic(1, idle_percent, feedback_percent);
                traffic_running = 0;
            end
        join_none
    endtask

    task automatic traffic_end();
        traffic_stop = 1;
        wait (!traffic_running);
    endtask

    function automatic void mixed_streams(int count, int hit_percent);
        int strides [12] = '{1, 2, -1, 3, 1, -2, 4, 1, -3, 2, 5, -1};

        stream_count = 0;
        for (int i = 0; i < count; i++)
            add_stream(6'(i * 5 + 1), 22'(32'h1_0001 + i * 32'h0_1354), 4 * (i + 1), i % 4 == 3 ? 6 : 0,
                       random_below(8), strides[i % 12], hit_percent);
    endfunction

    // each stream keeps its own stride bank and row, and page changes are staggered, so that records taken in
    // turn never refuse a stride read and every record away from a page edge brings two new candidates
    function automatic void workload_streams();
        int strides [8] = '{2, -2, 4, -4, 2, -2, 4, -4};
        int starts [8] = '{0, 8, 2, 6, 16, 24, 5, 9};

        stream_count = 0;
        for (int i = 0; i < 8; i++)
            add_stream(i < 4 ? 6'd5 : 6'd37, 22'(32'h2_0000 + 4 * i + i % 4), 64, i % 4 == 1 ? 5 : 0, starts[i],
                       strides[i], 30);
        round_robin = 1;
    endfunction

    task automatic expect_takes(string what, logic [33:0] lines [$], int engine);
        if (taken.size() != lines.size())
            fail($sformatf("%s: %0d requests, expected %0d", what, taken.size(), lines.size()));
        foreach (lines[i])
            if (taken[i].addr != lines[i] || taken[i].engine != 2'(engine))
                fail($sformatf("%s: request %0d is %h from engine %0d, expected %h from engine %0d", what, i,
                               taken[i].addr, taken[i].engine, lines[i], engine));
    endtask


    function automatic void take_lines(ref logic [33:0] lines [$], input logic [21:0] page, input int first,
                                       input int last, input int step = 1);
        lines.delete();
        for (int line = first; line <= last; line += step)
            lines.push_back(line_address(page, line));
    endfunction

    // sustained workload at one record per cycle
    task automatic test_workload();
        longint first_edge;
        longint count;

        start();
        workload_streams();
        traffic(1000, 0, 3);

        first_edge = edge_count + 1;
        count = taken_total;
        traffic(4000, 0, 3);
        count = taken_total - count;
        $display("FIGURE issue_rate_pct %0d", count * 100 / (edge_count + 1 - first_edge));
        $display("requests taken per engine: %0d %0d %0d %0d", taken_per_engine[0], taken_per_engine[1],
                 taken_per_engine[2], taken_per_engine[3]);
        check_counters();
    endtask

    // records one at a time, first request of each
    task automatic test_latency();
        int worst = 0;
        int measured = 0;
        int footprint [7] = '{40, 45, 50, 60, 33, 41, 37};

        start();

        // stride and stream
        for (int line = 4; line < 64; line += 3)
            latency_record(line_address(22'h2_0101, line), 6'd3, worst, measured);
        for (int line = 10; line < 40; line += 2)
            latency_record(line_address(22'h2_0202, line), 6'd4, worst, measured);

        // spatial footprint, then the region again
        foreach (footprint[i])
            latency_record(line_address(22'h2_0303, footprint[i]), 6'd5, worst, measured);

        // temporal misses in many pages, then the same misses again
        for (int lap = 0; lap < 2; lap++)
            for (int i = 0; i < 12; i++)
                latency_record(line_address(22'h3_0000 + 22'(i * 8), (i * 7) % 64), 6'(i), worst, measured);

        mixed_streams(8, 30);
        for (int i = 0; i < 80; i++)
            latency_record(stream_next(i % 8), stream_requester[i % 8], worst, measured);

        if (measured < 40)
            fail($sformatf("only %0d records gave a request", measured));
        $display("latency measured on %0d records, worst %0d cycles", measured, worst);
        $display("FIGURE latency_cycles %0d", worst);
        check_counters();
    endtask

    task automatic latency_record(logic [33:0] addr, logic [5:0] requester, inout int worst, inout int measured);
        longint sampled;
        int latency;

        taken.delete();
        send(addr, requester);
        sampled = edge_count + 1;
        idle(20);
        if (taken.size() == 0)
            return;
        latency = int'(taken[0].edge_number - sampled);
        if (latency > 9)
            fail($sformatf("latency %0d cycles", latency));
        worst = latency > worst ? latency : worst;
        measured++;
    endtask

    // core reset in mid-traffic with requests waiting and the ring busy
    task automatic test_core_reset();
        logic [31:0] value;
        logic [21:0] trained_page = 22'h0_4444;
        logic [21:0] fresh_page = 22'h0_5555;
        logic [33:0] lines [$];

        start();
        mixed_streams(6, 20);
        ring_background = 1;
        ready_mode = 2;
        ready_percent = 80;
        traffic(400, 10, 5);

        // a trained stride among the traffic
        for (int line = 0; line < 15; line += 3) begin
            send(line_address(trained_page, line), 6'd50);
            traffic(3, 0, 0);
        end
        traffic(100, 0, 5);

        // requests left waiting, then reset while records keep coming
        ready_mode = 3;
        traffic(12, 0, 0);
        rst_n = 1'b0;
        fork
            begin
                repeat (12)
                    @(negedge ring_clk);
                ring_background = 0;
                ring_read(STATUS, value);
                if (!value[31])
                    fail("STATUS.stale clear during a core reset");
                ring_write(CONTROL, DEFAULTS[0]);
            end
            traffic(150, 0, 0);
        join
        ready_mode = 0;
        idle(1);
        rst_n = 1'b1;
        reset_edge = edge_count + 1;
        taken.delete();

        // edge k+1 is still in reset, k+2 is the first record taken
        send_stream(0);
        send(line_address(fresh_page, 10), 6'd51);
        send(line_address(fresh_page, 11), 6'd51);
        idle(60);
        take_lines(lines, fresh_page, 13, 14);
        expect_takes("stream engine right after reset", lines, STREAM);

        // the trained access again, once the sweeps are over
        idle(300);
        taken.delete();
        send(line_address(trained_page, 15), 6'd50);
        idle(30);
        if (taken.size() != 0)
            fail("a swept table still predicts");

        ring_read(CONTROL, value);
        if (value != DEFAULTS[0])
            fail("CONTROL lost across a core reset");
        ring_background = 1;
        traffic(600, 10, 5);
        ring_background = 0;
        check_counters();
    endtask

    // ring reset inside packets while the core runs
    task automatic test_ring_reset();
        logic [31:0] value;
        logic [3:0][31:0] neutral;

        start();
        mixed_streams(8, 30);

        // fields that cannot matter with occupancy below 8 and no backpressure
        neutral = {32'h0000_00fc, 32'h1f00_0311, 32'h0013_0a08, 32'hffff_fcff};
        traffic_start(5, 5);
        for (int round = 0; round < 3; round++) begin
            ring_write(THRESHOLDS, neutral[1]);
            ring_write(SHARES, neutral[2]);

            // reset inside a write, then a data beat or a header in the first cycle after it
            ring_acquire();
            ring_received.delete();
            ring_beat(1'b1, 1'b1, {WRITE, 6'd0, MIN_LEVEL});
            ring_beat(1'b1, 1'b0, 16'h0000);
            if (round == 2)
                ring_beat(1'b1, 1'b0, 16'h00fc);
            ring_rst_n = 1'b0;
            repeat (4 + round)
                ring_beat(1'b1, 1'(round == 1), 16'(random_word()));
            ring_rst_n = 1'b1;
            ring_beat(1'b0, 1'b0, 16'h0);
            ring_received.delete();
            // STATUS is served before the first counter copy lands, so it reads its reset value, stale alone
            if (round == 1) begin
                ring_beat(1'b1, 1'b1, {READ, 6'd0, STATUS});
                ring_beat(1'b1, 1'b0, 16'h1234);
                ring_beat(1'b1, 1'b0, 16'h5678);
                ring_beat(1'b0, 1'b0, 16'h0);
                ring_wait_beats(3);
                if (ring_received[0][15:0] != {READ_DONE, 6'd0, STATUS})
                    fail("header in the first cycle after a ring reset not served");
                if ({ring_received[1][15:0], ring_received[2][15:0]} != 32'h8000_0000)
                    fail($sformatf("STATUS reads %h in the first cycle after a ring reset",
                                   {ring_received[1][15:0], ring_received[2][15:0]}));
            end
            else begin
                ring_beat(1'b1, 1'b0, 16'h00fc);
                ring_beat(1'b1, 1'b0, 16'h00fc);
                ring_beat(1'b0, 1'b0, 16'h0);
                repeat (4)
                    @(negedge ring_clk);
                if (ring_received.size() != 0)
                    fail("beats after a ring reset forwarded without a header");
            end
            ring_lock = 0;
            config_master = DEFAULTS;

            // the master copy is back at its reset values and every access completes
            for (int r = 0; r < 4; r++) begin
                ring_read(8'(r), value);
                if (value != DEFAULTS[r])
                    fail($sformatf("register %0d reads %h after a ring reset", r, value));
            end
            for (int r = 0; r < 4; r++) begin
                ring_write(8'(r), neutral[r]);
                ring_read(8'(r), value);
                if (value != (neutral[r] & WRITABLE[r]))
                    fail($sformatf("register %0d reads %h after writing %h", r, value, neutral[r]));
            end
            ring_write(ACCESSES, 32'hffff_ffff);
            ring_write(8'h40, 32'hffff_ffff);
            for (int r = 0; r < 10; r++)
                ring_read(STATUS + 8'(r), value);
            traffic_end();
            check_counters();
            traffic_start(5, 5);
        end
        traffic_end();
        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);
        check_counters();
    endtask

    // miss queue not ready: toggling, random, long stalls
    task automatic test_backpressure();
        start();
        mixed_streams(10, 30);
        ready_mode = 1;
        traffic(1500, 5, 5);
        ready_mode = 2;
        ready_percent = 50;
        traffic(1000, 5, 5);
        ready_percent = 85;
        for (int i = 0; i < 10; i++) begin
            ready_mode = 3;
            traffic(10 + random_below(30), 0, 0);
            ready_mode = 2;
            traffic(50, 5, 5);
        end
        check_counters();
    endtask

    // next-cycle suppression and held sets
    task automatic test_filter();
        logic [21:0] page = 22'h1_2345;
        logic [33:0] lines [$];
        int footprint [3] = '{3, 9, 12};

        start();
        enable_engines(4'b0100);

        // with footprint {5, 6}, lines 0 and 1 back to back both propose 5 and 6
        send(line_address(page, 5), 6'd7);
        idle(10);
        send(line_address(page, 6), 6'd7);
        idle(10);
        taken.delete();
        send(line_address(page, 0), 6'd7);
        send(line_address(page, 1), 6'd7);
        idle(30);
        lines = '{line_address(page, 5), line_address(page, 6)};
        expect_takes("line issued in the previous cycle", lines, SPATIAL);

        // with footprint {3, 9, 12}, lines 1 and 2 propose 3 and 9, then lines 4 and 5 propose 12 alone
        page = 22'h1_2400;
        foreach (footprint[i]) begin
            send(line_address(page, footprint[i]), 6'd7);
            idle(10);
        end
        taken.delete();
        send(line_address(page, 1), 6'd7);
        send(line_address(page, 2), 6'd7);
        idle(20);
        send(line_address(page, 4), 6'd7);
        send(line_address(page, 5), 6'd7);
        idle(30);
        lines = '{line_address(page, 3), line_address(page, 9), line_address(page, 12)};
        expect_takes("held set", lines, SPATIAL);

        // temporal and stride slots with equal level and confidence, temporal first. The history holds P12, A
        // and B, and a stride on the page of A issues A beforehand, so the last record finds only B and P20 new.
        enable_engines(4'b1001);
        page = 22'h1_2500;
        lines = '{line_address(page, 12), line_address(page + 1, 7), line_address(page + 2, 9)};
        foreach (lines[i]) begin
            send(lines[i], 6'd8);
            idle(10);
        end
        for (int line = 1; line < 7; line += 2) begin
            send(line_address(page + 1, line), 6'd10, 1'b1);
            idle(10);
        end
        for (int line = 0; line < 12; line += 4) begin
            send(line_address(page, line), 6'd9, 1'b1);
            idle(10);
        end
        taken.delete();
        send(line_address(page, 12), 6'd9);
        idle(20);
        if (taken.size() != 2 || taken[0].addr != lines[2] || taken[0].engine != TEMPORAL
                || taken[1].addr != line_address(page, 20))
            fail("temporal slot of confidence 2 not ranked above stride");

        // sets of several survivors, each followed by records without candidates
        enable_engines(4'b1111);
        mixed_streams(8, 20);
        for (int i = 0; i < 8; i++)
            stream_loop[i] = 3;
        traffic(600, 0, 0);
        for (int i = 0; i < 300; i++) begin
            send_stream(random_below(stream_count));
            repeat (2 + random_below(6))
                if (chance(50) && recent_takes.size() != 0)
                    send_feedback();
                else
                    idle(1);
        end
        check_counters();

        filter_after_reset();
        check_counters();
    endtask

    // Misses A, B and C on fresh pages, then A again, so that the temporal engine issues B and C into sampled
    // sets. The shadow tags already hold both lines from their own misses, so each issue is an issued sample
    // and none is ever used.
    task automatic useless_temporal_samples(int count);
        logic [21:0] page;
        logic [33:0] lines [$];

        for (int i = 0; i < count; i++) begin
            page = 22'h3_e000 + 22'(4 * i);
            lines = '{line_address(page, 5), line_address(page + 1, 16), line_address(page + 2, 32),
                      line_address(page, 5)};
            foreach (lines[j]) begin
                send(lines[j], 6'd42);
                idle(12);
            end
        end
    endtask

    // At the epoch edge that lifts the barred temporal engine from level 2 to 3 under a minimum of 3, with the
    // stride engine already at 3, the keys carry the new level in the next cycle and the mask the old one. A
    // record reaching stage 7 in that cycle brings line X in temporal slot 6 and in stride slot 1. The masked
    // temporal slot has the higher key and still removes the stride slot, so X is not issued at all.
    task automatic masked_temporal_duplicate(longint edge_number);
        logic [21:0] page = 22'h3_d000;
        logic [33:0] history [$];
        logic [33:0] lines [$];

        if (edge_count > edge_number - 200)
            fail("no room for the masked temporal duplicate before the epoch edge");
        until_edge(edge_number - 200);

        // misses M, X and Y, then a stride of 6 that the stream engine cannot follow, learnt on hits
        history = '{line_address(page, 25), line_address(page, 37), line_address(page + 1, 9)};
        foreach (history[i]) begin
            send(history[i], 6'd40);
            idle(20);
        end
        for (int line = 1; line < 25; line += 6) begin
            send(line_address(page, line), 6'd41, 1'b1);
            idle(20);
        end

        until_edge(edge_number - 5);
        taken.delete();
        send(history[0], 6'd41);
        while (edge_count < edge_number)
            idle(1);
        if (!(model.engine_mask[TEMPORAL] && !model.engine_mask[STRIDE]
                && model.accuracy[TEMPORAL] == 2'd3 && model.accuracy[STRIDE] == 2'd3
                && model.slots[1].valid && model.slots[6].valid && model.slots[1].line == history[1]
                && model.slots[6].line == history[1]))
            fail("masked temporal duplicate not set up in the cycle after the epoch edge");
        idle(40);
        lines.delete();
        expect_takes("stride beside a masked temporal duplicate", lines, STRIDE);
    endtask

    // At the edge that lifts the barred stride engine from level 2 to 3, the stream engine stays at 3 and is not
    // barred. In the next cycle both keys carry level 3 while the mask still bars stride. One record brings line
    // 23 in stride slot 0 and in stream slot 3 at confidence 1, where the stride key wins on engine order. The
    // masked stride slot still removes the stream duplicate, so stream requests line 22 alone.
    task automatic masked_stride_duplicate(longint edge_number);
        logic [21:0] page = 22'h3_7200;
        logic [33:0] lines [$];

        if (edge_count > edge_number - 150)
            fail("no room for the masked stride duplicate before the epoch edge");
        until_edge(edge_number - 150);

        // stride 3 for requester 44 from line 14, and two far steps of requester 45 that leave the stream
        // tracker at line 19 with confidence 0, so that line 20 is a stream step of 1 at confidence 1
        send(line_address(page, 14), 6'd44, 1'b1);
        idle(20);
        send(line_address(page, 17), 6'd44, 1'b1);
        idle(20);
        send(line_address(page, 40), 6'd45, 1'b1);
        idle(20);
        send(line_address(page, 19), 6'd45, 1'b1);
        idle(20);

        taken.delete();
        until_edge(edge_number - 5);
        send(line_address(page, 20), 6'd44, 1'b1);
        while (edge_count < edge_number)
            idle(1);
        if (!(model.engine_mask[STRIDE] && !model.engine_mask[STREAM]
                && model.accuracy[STRIDE] == 2'd3 && model.accuracy[STREAM] == 2'd3
                && model.slots[0].valid && model.slots[3].valid && model.slots[0].line == model.slots[3].line))
            fail("masked stride duplicate not set up in the cycle after the epoch edge");
        idle(30);
        lines = '{line_address(page, 22)};
        expect_takes("stream beside a masked stride duplicate", lines, STREAM);
    endtask

    // Sixteen stream requests after a core reset fill the filter. Reset clears every valid bit but the entries
    // keep their lines, so after a second reset the same records must give the same sixteen requests, each line
    // meeting its old entry before it is overwritten. After a third reset the sixteenth line comes again as the
    // second pick.
    task automatic filter_after_reset();
        logic [21:0] page = 22'h1_2800;
        logic [21:0] other_page = 22'h1_2900;
        logic [33:0] lines [$];
        logic [5:0] played_slice;

        quiesce();
        for (int round = 0; round < 2; round++) begin
            core_reset(8);
            idle(4);
            taken.delete();
            for (int line = 0; line < 14; line++) begin
                send(line_address(page, line), 6'd12, 1'b1);
                idle(3);
            end
            quiesce();
            take_lines(lines, page, 3, 18);
            expect_takes(round == 0 ? "sixteen stream requests after reset"
                                    : "sixteen stream requests again after a second reset", lines, STREAM);
        end

        core_reset(8);
        idle(4);
        taken.delete();
        send(line_address(other_page, 0), 6'd12, 1'b1);
        send(line_address(other_page, 1), 6'd12, 1'b1);
        idle(3);
        send(line_address(page, 15), 6'd12, 1'b1);
        send(line_address(page, 16), 6'd12, 1'b1);
        quiesce();
        lines = '{line_address(other_page, 3), line_address(other_page, 4), line_address(page, 18),
                  line_address(page, 19)};
        expect_takes("filter entries after reset", lines, STREAM);

        // Entry 0 loads the empty pick while reset holds the gate open, so it keeps address 0, which only slice 0
        // can request. That slice's first pick after a reset must still be line 0 of page 0.
        quiesce();
        played_slice = slice;
        slice = 6'd0;
        core_reset(8);
        idle(4);
        taken.delete();
        send(line_address(22'h0, 3), 6'd12, 1'b1);
        send(line_address(22'h0, 2), 6'd12, 1'b1);
        quiesce();
        lines = '{line_address(22'h0, 0)};
        expect_takes("address 0 as the first pick after reset", lines, STREAM);
        slice = played_slice;
    endtask

    // windows at each contention level, accuracy barring and promotion
    task automatic test_throttle();
        logic [31:0] shares = 32'h0105_0b14;
        int occupancy [8] = '{0, 20, 40, 60, 0, 0, 0, 40};
        int backpressure [8] = '{0, 0, 0, 0, 1, 2, 3, 1};
        int level;
        int share;
        int count;
        longint window;
        string counts;
        logic [5:0] requester = 6'd9;

        start();
        configure(32'h0000_02fe, DEFAULTS[1], shares, DEFAULTS[3]);
        mixed_streams(8, 30);
        for (int i = 0; i < 8; i++)
            stream_loop[i] = 4;

        // picks in each window against the share, the level set two windows ahead
        for (int phase = 0; phase < 8; phase++) begin
            dq_occupancy = 6'(occupancy[phase]);
            mem_backpressure = 2'(backpressure[phase]);
            level = occupancy[phase] / 20 > backpressure[phase] ? occupancy[phase] / 20 : backpressure[phase];
            share = int'(shares[8 * level +: 5]);
            share = share > 16 ? 16 : share;
            window = (edge_count - reset_edge) / 16 + 3;
            while (edge_count < window_end(window) - 2)
                traffic(1);
            taken.delete();
            counts = "";
            for (int w = 0; w < 6; w++) begin
                traffic(16);
                count = 0;
                foreach (taken[i])
                    if (taken[i].edge_number > window_end(window + w) + 1
                            && taken[i].edge_number <= window_end(window + w + 1) + 1)
                        count++;
                if (count > share)
                    fail($sformatf("%0d picks in a window at level %0d, share %0d", count, level, share));
                counts = {counts, $sformatf(" %0d", count)};
            end
            $display("contention level %0d, share %0d, picks per window:%s", level, share, counts);
        end

        // stride predictions into sampled sets that nothing uses
        enable_engines(4'b1111);
        for (int page = 0; edge_count < epoch_end(1) - 60; page++)
            for (int line = 0; line < 48; line += 16) begin
                send(line_address(22'h2_8000 + 22'(page * 33), line), requester, 1'b1);
                idle(3);
            end
        until_edge(epoch_end(1) + 40);
        check_counters();
        if (level_of(counters[0], STRIDE) != 0)
            fail($sformatf("stride level %0d after an epoch of useless predictions", level_of(counters[0], STRIDE)));

        // barred for part of an epoch only, so kept at its level
        dq_occupancy = 6'd60;
        until_edge(epoch_end(1) + 2000);
        dq_occupancy = 6'd0;
        for (int page = 0; page < 3; page++)
            for (int line = 0; line < 48; line += 16) begin
                send(line_address(22'h2_a000 + 22'(page * 33), line), requester, 1'b1);
                idle(3);
            end
        useless_temporal_samples(6);
        until_edge(epoch_end(2) - 300);
        dq_occupancy = 6'd60;
        until_edge(epoch_end(2) + 40);
        check_counters(1);
        if (level_of(counters[0], STRIDE) != 0)
            fail("stride promoted with few samples though not barred all epoch");
        if (level_of(counters[0], TEMPORAL) != 0)
            fail($sformatf("temporal level %0d after an epoch of useless samples",
                           level_of(counters[0], TEMPORAL)));

        // Two epochs barred, one level each, and nothing from stride until the second. The temporal engine is
        // not barred in the first, because the mask of its first cycle still holds the level before the drop.
        for (int epoch = 3; epoch <= 4; epoch++) begin
            taken.delete();
            stride_only_traffic(epoch_end(epoch) - 10, requester);
            if (taken.size() != 0)
                fail("barred stride engine issued");
            until_edge(epoch_end(epoch) + 40);
            check_counters(1);
            if (level_of(counters[0], STRIDE) != epoch - 2)
                fail($sformatf("stride level %0d after %0d epochs barred", level_of(counters[0], STRIDE), epoch - 2));
            if (level_of(counters[0], TEMPORAL) != epoch - 3)
                fail($sformatf("temporal level %0d after epoch %0d", level_of(counters[0], TEMPORAL), epoch));
        end

        // admitted again at level 2
        taken.delete();
        stride_only_traffic(edge_count + 400, requester);
        count = 0;
        foreach (taken[i])
            count += int'(taken[i].engine == STRIDE);
        if (count == 0)
            fail("stride engine not admitted again after two epochs barred");
        $display("stride engine admitted again, %0d requests", count);
        check_counters(1);

        // every engine below level 3 barred for two whole epochs, each rising one level an epoch
        configure(32'h0000_02ff, DEFAULTS[1], shares, 32'h0000_00d0);
        dq_occupancy = 6'd60;
        window = (edge_count - reset_edge - 1) / 4096;
        masked_stride_duplicate(epoch_end(int'(window) + 2));
        until_edge(epoch_end(int'(window) + 2) + 40);
        check_counters(1);
        for (int engine = 0; engine < 4; engine++)
            if (level_of(counters[0], engine) == 0)
                fail($sformatf("engine %0d still at level 0 after two epochs barred", engine));

        // one more epoch barred lifts the temporal engine to the stride engine's level 3
        masked_temporal_duplicate(epoch_end(int'(window) + 3));
    endtask

    // strides that the stream engine cannot follow, each page visited once
    int stride_page = 0;

    task automatic stride_only_traffic(longint last_edge, logic [5:0] requester);
        while (edge_count < last_edge) begin
            for (int line = 0; line < 60 && edge_count < last_edge; line += 6) begin
                send(line_address(22'h3_9000 + 22'(stride_page), line), requester, 1'b1);
                idle(2);
            end
            stride_page++;
        end
    endtask

    // insertion hints, set dueling and measured accuracy
    task automatic test_dueling();
        logic [33:0] blocker = line_address(22'h0_7e0f, 6'h10);
        logic [33:0] loop [48];
        logic [31:0] status;
        int selector;
        logic [21:0] page = 22'h1_0020;
        int line = 0;

        start();

        // a slow stride-2 stream whose sampled prefetches are all used, while demand accesses to one bank-1 row
        // hold its insertions back, and beside it a loop of sampled misses whose temporal prefetches always find
        // their line still in the shadow tags
        foreach (loop[i])
            loop[i] = line_address(22'h0_9000 + 22'(i), {1'(i >> 5), 1'(i), 4'h0});
        for (int i = 0; edge_count < epoch_end(1) - 100; i++) begin
            send(line_address(page, line), 6'd1, 1'b1);
            idle(1);
            send(loop[i % 48], 6'd3);
            idle(1);
            repeat (7)
                send(blocker, 6'd2, 1'b1);
            idle(5);
            line += 2;
            if (line > 62) begin
                line = 0;
                page += 22'h21;
            end
        end
        until_edge(epoch_end(1) + 40);
        check_counters();
        if (level_of(counters[0], STRIDE) != 3)
            fail($sformatf("stride engine with every prefetch used measured at level %0d", level_of(counters[0], STRIDE)));
        if (level_of(counters[0], TEMPORAL) != 0)
            fail($sformatf("temporal engine with no prefetch used measured at level %0d",
                           level_of(counters[0], TEMPORAL)));

        // hint level 3 puts every engine below 3 under the dueling rule, and contention level 3 bars them
        configure(32'h0000_03ff, DEFAULTS[1], DEFAULTS[2], 32'h0000_00d0);
        status = counters[0];
        push_selector(0, 160, selector);
        hint_traffic(status);
        push_selector(1, selector - 512 + 160, selector);
        hint_traffic(status);
        masked_duplicate(epoch_end(2));

        // both ends saturate
        push_selector(1, selector + 20, selector);
        push_selector(0, 1043, selector);

        shadow_hazards();

        // a full epoch of stride samples, three pages in five used: level 2 from several hundred samples
        dense_samples(epoch_end(3) + 20, epoch_end(4) - 60);
        until_edge(epoch_end(4) + 40);
        check_counters();
        if (level_of(counters[0], STRIDE) != 2)
            fail($sformatf("stride engine with 3 of 5 prefetches used measured at level %0d",
                           level_of(counters[0], STRIDE)));

        // temporal alone past 256 samples in one epoch, with level 3 contention barring every engine below 3
        configure(32'h0000_02f8, DEFAULTS[1], DEFAULTS[2], 32'h0000_00c0);
        temporal_samples(epoch_end(5) - 100);
        until_edge(epoch_end(5) - 20);
        if (model.issued_samples[TEMPORAL] < 12'd256)
            fail($sformatf("temporal engine reached only %0d samples in the epoch",
                           model.issued_samples[TEMPORAL]));
        $display("temporal engine at %0d samples, %0d used", model.issued_samples[TEMPORAL],
                 model.useful_samples[TEMPORAL]);

        // then a whole epoch barred with fewer than 8 samples, in which every engine rises one level
        dq_occupancy = 6'd60;
        until_edge(epoch_end(5) + 40);
        check_counters(1);
        status = counters[0];
        until_edge(epoch_end(6) + 40);
        check_counters(1);
        for (int engine = 0; engine < 4; engine++)
            if (level_of(counters[0], engine) != (level_of(status, engine) == 3 ? 3 : level_of(status, engine) + 1))
                fail($sformatf("engine %0d at level %0d after a whole epoch barred at level %0d", engine,
                               level_of(counters[0], engine), level_of(status, engine)));

        // a fresh epoch with counts on the level bounds
        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);
        core_reset(8);
        until_edge(reset_edge + 300);
        samples_on_level_bounds();
        bank_one_aging();
    endtask

    // Bank 1 inserts every line at RRPV 2. In one empty row, eight misses fill the ways, and the ninth replaces
    // way 0 and ages ways 1 to 7 to 3. Six more replace ways 1 to 6 without aging, so the sixteenth must replace
    // way 7, the only way left at 3, and the line of the ninth still hits. The selector then falls by 16, one for
    // each miss.
    task automatic bank_one_aging();
        logic [21:0] page = 22'h2_c01b;
        int first;
        int last;

        read_selector(first);
        for (int k = 0; k < 16; k++) begin
            send(line_address(page + 22'(32 * k), 48), 6'd62, 1'b1);
            idle(1);
        end
        send(line_address(page + 22'(32 * 8), 48), 6'd62, 1'b1);
        read_selector(last);
        if (last != first - 16)
            fail($sformatf("selector %0d from %0d after 16 misses and one hit in one bank-1 row", last, first));
    endtask

    // In the first epoch after a reset, stride prefetches fill all eight ways of a bank-0 row and of a bank-1
    // row, and every one of them is then used. Five more stride samples are never used, so 16 used of 21 sits
    // exactly on the level-3 bound and a credit lost in any way gives level 2. The spatial engine issues nine
    // samples in the same epoch and one is used, which gives level 0.
    task automatic samples_on_level_bounds();
        logic [5:0] requester = 6'd16;
        logic [21:0] used_pages [16];
        logic [21:0] page;
        int trained [2][3] = '{'{17, 22, 27}, '{33, 38, 43}};

        // Steps of 5, which the stream engine does not follow. Pages 0 to 7 predict line 32 into one bank-0 row,
        // pages 8 to 15 line 48 into one bank-1 row, and the last five line 32 into another bank-0 row.
        for (int i = 0; i < 21; i++) begin
            page = 22'h2_6000 + 22'(i < 16 ? 32 * (i % 8) + i / 8 : 32 * (i - 16) + 2);
            if (i < 16)
                used_pages[i] = page;
            for (int j = 0; j < 3; j++) begin
                send(line_address(page, trained[i / 8 == 1][j]), requester, 1'b1);
                idle(3);
            end
        end
        idle(40);
        foreach (used_pages[i]) begin
            send(line_address(used_pages[i], i < 8 ? 32 : 48), requester, 1'b1);
            idle(3);
        end

        // Eight spatial footprints {3, 16} replayed from line 2, whose line 16 the shadow tags still hold. A
        // ninth has its line 16 pushed out of the shadow row by eight others before the replay, and is used.
        for (int i = 0; i < 9; i++) begin
            page = i < 8 ? 22'h2_7004 + 22'(32 * i) : 22'h2_7005;
            send(line_address(page, 3), requester, 1'b1);
            idle(3);
            send(line_address(page, 16), requester, 1'b1);
            idle(3);
            if (i == 8)
                for (int k = 1; k <= 8; k++) begin
                    send(line_address(page + 22'(32 * k), 16), requester, 1'b1);
                    idle(3);
                end
            send(line_address(page, 2), requester, 1'b1);
            idle(20);
        end
        send(line_address(page, 16), requester, 1'b1);

        until_edge(epoch_end(1) - 2);
        if (model.issued_samples[STRIDE] != 12'd21 || model.useful_samples[STRIDE] != 12'd16
                || model.issued_samples[SPATIAL] != 12'd9 || model.useful_samples[SPATIAL] != 12'd1)
            fail($sformatf("samples before the epoch edge: stride %0d used of %0d, spatial %0d used of %0d",
                           model.useful_samples[STRIDE], model.issued_samples[STRIDE],
                           model.useful_samples[SPATIAL], model.issued_samples[SPATIAL]));
        until_edge(epoch_end(1) + 40);
        check_counters();
        if (level_of(counters[0], STRIDE) != 3)
            fail($sformatf("stride engine with 16 of 21 samples used measured at level %0d",
                           level_of(counters[0], STRIDE)));
        if (level_of(counters[0], SPATIAL) != 0)
            fail($sformatf("spatial engine with 1 of 9 samples used measured at level %0d",
                           level_of(counters[0], SPATIAL)));
    endtask

    // Laps of 40 sampled lines, at most two to a set, and 10 lines of one sampled set, which its 8 ways cannot
    // hold. Each record issues the line two ahead of it. Only the prefetches of the 10 find their line evicted
    // when they are inserted, so they alone are used.
    task automatic temporal_samples(longint last_edge);
        logic [33:0] lap [50];

        for (int i = 0; i < 50; i++)
            lap[i] = i % 5 == 4 ? line_address(22'h0_d000 + 22'(32 * (i / 5)), 32)
                                : line_address(22'h0_c000 + 22'(i - i / 5), 0);
        while (edge_count < last_edge)
            for (int i = 0; i < 50 && edge_count < last_edge; i++) begin
                send(lap[i], 6'd14);
                idle(9);
            end
    endtask

    // In the cycle after an epoch edge the keys carry the new levels while the mask still holds the old ones. At
    // the second edge of this run stride falls from level 3 to 0 and spatial stays at 2. Under level 3 contention,
    // which bars engines below 3, one record brings line 19 in stride slot 0 and in the barred spatial slot 4 into
    // that cycle. The masked spatial slot still removes the stride duplicate, so stride requests line 25 alone.
    task automatic masked_duplicate(longint edge_number);
        logic [21:0] page = 22'h3_c000;
        logic [33:0] lines [$];

        if (edge_count > edge_number - 200)
            fail("no room for the masked duplicate before the epoch edge");
        until_edge(edge_number - 200);
        dq_occupancy = 6'd60;

        // a footprint of 22 lines with 14 to 18 clear, in steps of 5 or more that the stream engine cannot
        // follow, each from its own requester so that the stride engine learns nothing
        for (int group = 0; group < 5; group++)
            for (int line = group; line < 32; line += 5)
                if (line > 1 && !(line inside {6, 7, [13:18]})) begin
                    send(line_address(page, line), 6'(32 + line), 1'b1);
                    idle(2);
                end

        // stride 6 from line 1, so line 13 proposes 19 and 25 at confidence 1
        taken.delete();
        until_edge(edge_number - 19);
        send(line_address(page, 1), 6'd20, 1'b1);
        until_edge(edge_number - 12);
        send(line_address(page, 7), 6'd20, 1'b1);
        until_edge(edge_number - 5);
        send(line_address(page, 13), 6'd20, 1'b1);
        while (edge_count < edge_number)
            idle(1);
        if (!(model.engine_mask[SPATIAL] && !model.engine_mask[STRIDE]
                && model.accuracy[SPATIAL] > model.accuracy[STRIDE]
                && model.slots[0].valid && model.slots[4].valid && model.slots[0].line == model.slots[4].line))
            fail("masked spatial duplicate not set up in the cycle after the epoch edge");
        dq_occupancy = 6'd0;
        idle(30);
        lines = '{line_address(page, 25)};
        expect_takes("stride beside a masked spatial duplicate", lines, STRIDE);
    endtask

    // pages walked up predict line 48 in shadow bank 1, pages walked down line 0 in bank 0
    task automatic dense_samples(longint first_edge, longint last_edge);
        logic [21:0] page = 22'h2_4000;

        until_edge(first_edge);
        for (int n = 0; edge_count < last_edge; n++) begin
            for (int step = 0; step < 3; step++) begin
                send(line_address(page + 22'(n), n % 2 == 0 ? 16 * step : 48 - 16 * step), 6'd12, 1'b1);
                idle(1);
            end
            if (n >= 2 && (n - 2) % 5 < 3)
                send(line_address(page + 22'(n - 2), n % 2 == 0 ? 48 : 0), 6'd12, 1'b1);
            else
                idle(1);
            idle(3);
        end
    endtask

    // two lines of one shadow row and one line in each of two other rows of the bank, back to back, all misses,
    // and both lines of the shared row hit afterwards
    task automatic shadow_hazards();
        string patterns [3] = '{"XXYZ", "XYXZ", "XYZX"};
        logic [33:0] lines [4];
        int first;
        int last;
        int x;

        // bank 1 first, with the selector saturated high
        read_selector(first);
        for (int bank = 1; bank >= 0; bank--)
            foreach (patterns[p]) begin
                for (int i = 0; i < 4; i++) begin
                    shadow_tag++;
                    lines[i] = {17'(shadow_tag + 32'h1_8000), 5'(i < 2 ? 0 : i) + 5'(8 * p), slice, 1'b0, 1'(bank),
                                4'h0};
                end
                x = 0;
                for (int i = 0; i < 4; i++)
                    if (patterns[p][i] == "X") begin
                        send(lines[x], 6'd61, 1'b1);
                        x++;
                    end
                    else begin
                        send(lines[patterns[p][i] == "Y" ? 2 : 3], 6'd61, 1'b1);
                    end
                idle(12);
                send(lines[0], 6'd61, 1'b1);
                idle(4);
                send(lines[1], 6'd61, 1'b1);
                idle(12);
            end
        read_selector(last);
        if (last != first)
            fail($sformatf("selector moved from %0d to %0d, the same number of misses in each bank", first, last));
    endtask

    task automatic read_selector(output int selector);
        logic [31:0] status;

        quiesce();
        idle(48);
        ring_read(STATUS, status);
        selector = int'(status[17:8]);
    endtask

    // shadow misses in one bank, a new tag each, on rows and pages that nothing else uses
    int shadow_tag = 0;

    task automatic push_selector(int bank, int count, output int selector);
        int previous;
        int expected;

        read_selector(previous);
        repeat (count) begin
            shadow_tag++;
            send({17'(shadow_tag + 32'h1_0000), 5'(shadow_tag), slice, 1'(shadow_tag >> 5), 1'(bank), 4'h0}, 6'd60,
                 1'b1);
            idle(1);
        end
        read_selector(selector);
        expected = bank == 0 ? previous + count : previous - count;
        expected = expected < 0 ? 0 : expected > 1023 ? 1023 : expected;
        if (selector != expected)
            fail($sformatf("selector %0d after %0d misses in bank %0d from %0d", selector, count, bank, previous));
        $display("selector %0d to %0d", previous, selector);
    endtask

    // every request against the hint rule, with levels and the selector side known
    task automatic hint_traffic(logic [31:0] status);
        int selector;
        int hint;
        int hint_level = int'(config_master[0][9:8]);

        read_selector(selector);
        mixed_streams(6, 30);
        taken.delete();
        traffic(400, 40, 0);
        quiesce();
        foreach (taken[i]) begin
            if (level_of(status, taken[i].engine) >= hint_level)
                hint = 2;
            else if (taken[i].addr[3:0] == 0)
                hint = taken[i].addr[4] ? 2 : 3;
            else
                hint = selector >= 512 ? 2 : 3;
            if (taken[i].hint != 2'(hint))
                fail($sformatf("hint %0d for %h from engine %0d, expected %0d with selector %0d", taken[i].hint,
                               taken[i].addr, taken[i].engine, hint, selector));
        end
        $display("%0d hints checked with selector %0d", taken.size(), selector);
    endtask

    // every register over the ring, hop counts and cut packets
    task automatic test_ring();
        logic [31:0] value;
        logic [31:0] data;
        logic [15:0] header;
        logic [7:0] unmapped [6] = '{8'h04, 8'h07, 8'h12, 8'h7f, 8'h80, 8'hff};
        int hop_counts [4] = '{1, 2, 17, 63};

        start();

        // read-write registers keep exactly their fields
        for (int r = 0; r < 4; r++)
            for (int i = 0; i < 4; i++) begin
                data = i == 0 ? 32'hffff_ffff : i == 1 ? 32'h0 : random_word();
                ring_write(8'(r), data);
                ring_read(8'(r), value);
                if (value != (data & WRITABLE[r]))
                    fail($sformatf("register %0d reads %h after writing %h", r, value, data));
            end
        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);

        // read-only and unmapped registers ignore writes
        for (int r = 0; r < 10; r++)
            ring_write(STATUS + 8'(r), random_word());
        foreach (unmapped[i]) begin
            ring_write(unmapped[i], random_word());
            ring_read(unmapped[i], value);
            if (value != 0)
                fail($sformatf("unmapped register %h reads %h", unmapped[i], value));
        end
        check_counters();

        // packets for other nodes, and done packets, pass through
        foreach (hop_counts[i]) begin
            data = random_word();
            ring_transfer(WRITE, 6'(hop_counts[i]), CONTROL, data, header, value);
            if (header != {WRITE, 6'(hop_counts[i] - 1), CONTROL} || value != data)
                fail($sformatf("write for %0d hops came out as %h %h", hop_counts[i], header, value));
            ring_transfer(READ, 6'(hop_counts[i]), THRESHOLDS, data, header, value);
            if (header != {READ, 6'(hop_counts[i] - 1), THRESHOLDS} || value != data)
                fail($sformatf("read for %0d hops came out as %h %h", hop_counts[i], header, value));
            ring_transfer(READ_DONE, 6'(random_word()), CONTROL, data, header, value);
            ring_transfer(WRITE_DONE, 6'(hop_counts[i]), CONTROL, data, header, value);
            if (header != {WRITE_DONE, 6'(hop_counts[i]), CONTROL} || value != data)
                fail("done packet changed");
        end
        for (int r = 0; r < 4; r++) begin
            ring_read(8'(r), value);
            if (value != DEFAULTS[r])
                fail($sformatf("register %0d written by a packet not for this node", r));
        end

        // packets cut by a header, and beats outside any packet
        ring_acquire();
        ring_received.delete();
        ring_beat(1'b1, 1'b1, {WRITE, 6'd0, CONTROL});
        ring_beat(1'b1, 1'b0, 16'h0000);
        ring_packet(READ, 6'd0, CONTROL, 32'h5555_aaaa);
        ring_beat(1'b1, 1'b1, {WRITE, 6'd0, SHARES});
        ring_beat(1'b0, 1'b0, 16'h0);
        ring_packet(READ, 6'd0, SHARES, 32'h5555_aaaa);
        ring_beat(1'b1, 1'b0, 16'h0000);
        ring_beat(1'b1, 1'b0, 16'h0001);
        ring_beat(1'b0, 1'b0, 16'h0);
        repeat (4)
            @(negedge ring_clk);
        if (ring_received.size() != 9)
            fail($sformatf("%0d beats out of two cut and two whole packets", ring_received.size()));
        if ({ring_received[3][15:0], ring_received[4][15:0]} != DEFAULTS[0]
                || {ring_received[7][15:0], ring_received[8][15:0]} != DEFAULTS[2])
            fail("a cut write changed its register");
        ring_lock = 0;

        // configuration reaches the core, counters follow the traffic
        mixed_streams(8, 30);
        configure(32'h0000_02f0, DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);
        taken.delete();
        traffic(300, 10, 0);
        quiesce();
        if (taken.size() != 0)
            fail("requests with every engine disabled");
        configure(32'h0000_011f, 32'h0030_2001, 32'h0004_0810, DEFAULTS[3]);
        ring_background = 1;
        traffic(600, 10, 5);
        ring_background = 0;
        check_counters();
        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);
        ring_background = 1;
        traffic(600, 10, 5);
        ring_background = 0;
        check_counters();
    endtask

    // directed table cases, one engine at a time
    task automatic test_tables();
        logic [33:0] lines [$];
        logic [9:0][31:0] previous;
        logic [21:0] page;
        logic [33:0] line_x;
        logic [33:0] line_y;
        logic [33:0] history [64];

        start();

        // one page at one record per cycle learns stride 1 and proposes every line ahead
        enable_engines(4'b0001);
        page = 22'h0_1111;
        taken.delete();
        for (int line = 0; line < 64; line++)
            send(line_address(page, line), 6'd20);
        idle(30);
        take_lines(lines, page, 3, 63);
        expect_takes("unit stride in one page", lines, STRIDE);
        check_counters();
        if (counters[6] != 0)
            fail("stride conflicts on a run within one row");

        // the same run keeps every bit of the spatial footprint
        enable_engines(4'b0100);
        page = 22'h0_2222;
        taken.delete();
        for (int line = 0; line < 64; line++)
            send(line_address(page, line), 6'd20);
        idle(30);
        if (taken.size() != 0)
            fail("spatial engine proposed on an ascending run");
        for (int line = 0; line < 32; line += 2) begin
            send(line_address(page, line), 6'd20);
            idle(3);
        end
        idle(20);
        take_lines(lines, page, 1, 31);
        expect_takes("spatial footprint after a run", lines, SPATIAL);
        check_counters();
        if (counters[8] != 0)
            fail("spatial conflicts on a run within one row");

        // four rows of one bank back to back, the fourth read refused and counted
        previous = counters;
        enable_engines(4'b0001);
        for (int j = 0; j < 4; j++)
            send(line_address(22'h0_3300 + 22'(4 * j), 5), 6'd21);
        enable_engines(4'b0100);
        for (int j = 0; j < 4; j++)
            send(line_address(22'h0_3400 + 22'(2 * j), 5), 6'd21);
        enable_engines(4'b1000);
        for (int j = 0; j < 4; j++)
            send(line_address(22'h0_3500 + 22'(64 * j), 9), 6'd21);
        check_counters();
        for (int e = 0; e < 4; e++)
            if (counters[6 + e] != previous[6 + e] + 32'(e != STREAM))
                fail($sformatf("engine %0d counted %0d conflicts for one refused read", e,
                               counters[6 + e] - previous[6 + e]));

        // one line missing in consecutive cycles reads no unwritten position
        line_x = line_address(22'h0_3600, 7);
        line_y = line_address(22'h0_3601, 8);
        taken.delete();
        send(line_x, 6'd22);
        send(line_x, 6'd22);
        idle(30);
        if (taken.size() != 0)
            fail("request for a history position not yet written");
        send(line_x, 6'd22);
        send(line_x, 6'd22);
        send(line_y, 6'd22);
        send(line_x, 6'd22);
        idle(30);
        lines = '{line_y};
        expect_takes("temporal repeat", lines, TEMPORAL);

        // the repeated first line reads the next two positions, one of them in the bank of its own append, so
        // the append is still buffered when the last line reads it
        for (int i = 0; i < 5; i++) begin
            history[i] = line_address(22'h0_3700 + 22'(i), 12);
            send(history[i], 6'd22);
            idle(3);
        end
        taken.delete();
        send(history[0], 6'd22);
        send(history[4], 6'd22);
        idle(30);
        lines = '{history[1], history[0]};
        expect_takes("temporal read from the append buffer", lines, TEMPORAL);

        // reads of two fixed history banks on every miss fill the append buffer
        for (int i = 0; i < 64; i++)
            history[i] = line_address(22'h0_4000 + 22'(i), {2'(i >> 4), 2'b10, 2'((i >> 2) ^ (i >> 4))});
        foreach (history[i]) begin
            send(history[i], 6'd23);
            idle(2);
        end
        idle(20);
        check_counters();
        previous = counters;
        for (int j = 0; j < 15; j++)
            send(history[3 + 4 * j], 6'd23);
        idle(30);
        check_counters();
        if (counters[9] == previous[9])
            fail("append buffer never full");
        $display("%0d temporal reads refused with the append buffer full", counters[9] - previous[9]);
        idle(10);
        for (int j = 0; j < 15; j++)
            send(history[3 + 4 * j], 6'd23);
        idle(30);
        check_counters();

        table_capacity();
        table_hazards();
        index_forwarding();

        // lookups of our own prefetches between the same demand records change nothing
        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);
        prefetch_records_train_nothing();
        bank_one_credits();
        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);

        // the model cannot follow an engine disabled under traffic, so this step comes last
        mixed_streams(8, 30);
        traffic(300, 5, 0);
        model_check = 0;
        traffic_start(5, 0);
        ring_write(CONTROL, 32'h0000_02fe);
        repeat (10)
            @(negedge ring_clk);
        repeat (16)
            @(negedge clk);
        taken.delete();
        repeat (1200)
            @(negedge clk);
        traffic_end();
        if (taken.size() < 100)
            fail("too few requests after disabling the stride engine");
        foreach (taken[i])
            if (taken[i].engine == STRIDE)
                fail($sformatf("disabled stride engine issued %h", taken[i].addr));
        quiesce();
    endtask

    // a line whose temporal index is {row, bank}, with page bits 21:14 as part of its tag
    function automatic logic [33:0] index_line(logic [9:0] index, logic [7:0] tag_high);
        logic [9:0] middle = 10'h2a5;
        logic [9:0] low = index ^ middle;

        return line_address({tag_high, middle, low[9:6]}, low[5:0]);
    endfunction

    // A line X with two lines after it in the history, then an alias A of X's index row and X back to back. X
    // must take A's entry from the access ahead of it and miss. A read of the bank would still find X's own entry
    // and propose the two lines after it. Rows 0 and 255 of every bank give each row bit both values.
    task automatic index_forwarding();
        int rows [2] = '{0, 255};
        logic [33:0] lines [$];
        logic [9:0] index;
        logic [7:0] fresh = 8'h40;

        enable_engines(4'b1000);
        for (int bank = 0; bank < 4; bank++)
            foreach (rows[r]) begin
                index = {8'(rows[r]), 2'(bank)};
                taken.delete();
                send(index_line(index, 8'h31), 6'd24);
                idle(3);
                send(index_line(index ^ 10'd1, fresh), 6'd24);
                idle(3);
                send(index_line(index ^ 10'd2, fresh + 8'd1), 6'd24);
                idle(3);
                send(index_line(index, 8'h32), 6'd24);
                send(index_line(index, 8'h31), 6'd24);
                idle(20);
                lines.delete();
                expect_takes($sformatf("alias ahead of a line in index bank %0d row %0d", bank, rows[r]), lines,
                             TEMPORAL);
                fresh += 8'd2;
            end
    endtask

    // Two sampled sets of shadow bank 1, ten lines each, missed in turn so that neither row can hold its lines.
    // Each miss proposes the next line of its set from the temporal history, and that insertion is new, so the
    // demand access that follows uses it. Over a whole epoch the temporal engine must be measured at level 3.
    task automatic bank_one_credits();
        logic [33:0] lap [20];
        longint last_edge = epoch_end(1) - 100;

        if (edge_count > last_edge - 1000)
            fail("no room for the bank 1 credits before the epoch edge");
        for (int i = 0; i < 20; i++)
            lap[i] = line_address(22'h0_e000 + 22'(32 * (i / 2) + i % 2), 48);
        enable_engines(4'b1000);
        while (edge_count < last_edge)
            for (int i = 0; i < 20 && edge_count < last_edge; i++) begin
                send(lap[i], 6'd15);
                idle(9);
            end
        $display("temporal engine at %0d samples, %0d used, before the epoch edge", model.issued_samples[TEMPORAL],
                 model.useful_samples[TEMPORAL]);
        until_edge(epoch_end(1) + 40);
        check_counters();
        if (level_of(counters[0], TEMPORAL) != 3)
            fail($sformatf("temporal engine with its bank 1 prefetches used measured at level %0d",
                           level_of(counters[0], TEMPORAL)));
    endtask

    // every entry of the stride, spatial and temporal index tables, banks in turn
    task automatic table_capacity();
        logic [33:0] lines [$];
        bit requested [logic [33:0]];
        int spatial_lines [3] = '{4, 9, 1};

        enable_engines(4'b0001);
        for (int pass = 0; pass < 3; pass++) begin
            taken.delete();
            for (int k = 0; k < 512; k++)
                send(line_address(22'h1_0000 + 22'(k), 3 * pass), 6'd0);
            idle(30);
        end
        lines.delete();
        for (int k = 0; k < 512; k++)
            lines.push_back(line_address(22'h1_0000 + 22'(k), 9));
        lines.push_back(line_address(22'h1_0000 + 22'(511), 12));
        expect_takes("every stride entry", lines, STRIDE);

        enable_engines(4'b0100);
        foreach (spatial_lines[pass]) begin
            taken.delete();
            for (int k = 0; k < 512; k++)
                for (int region = 0; region < 2; region++)
                    send(line_address(22'h1_1000 + 22'(k), 32 * region + spatial_lines[pass]), 6'd0);
            idle(30);
        end
        lines.delete();
        for (int k = 0; k < 512; k++)
            for (int region = 0; region < 2; region++)
                lines.push_back(line_address(22'h1_1000 + 22'(k), 32 * region + 4));
        lines.push_back(line_address(22'h1_1000 + 22'(511), 32 + 9));
        expect_takes("every spatial entry", lines, SPATIAL);

        // the second lap proposes every line of the first but the first one
        enable_engines(4'b1000);
        for (int pass = 0; pass < 2; pass++) begin
            taken.delete();
            for (int j = 0; j < 16; j++)
                for (int line = 0; line < 64; line++) begin
                    send(line_address(22'h1_2000 + 22'(j), line), 6'd0);
                    idle(pass);
                end
            idle(30);
        end
        foreach (taken[i])
            requested[taken[i].addr] = 1;
        for (int j = 0; j < 16; j++)
            for (int line = 0; line < 64; line++)
                if (j + line != 0 && !requested.exists(line_address(22'h1_2000 + 22'(j), line)))
                    fail($sformatf("temporal entry of line %0d of page %0d lost", line, j));
    endtask

    // One row accessed twice among two other rows of its bank and then once more shows both updates, in every
    // bank. The stride bank is page bits 1:0 xor requester bits 1:0, the spatial bank is {page bit 0, line bit 5}
    // and the temporal bank is line bits 1:0 xor page bits 5:4.
    task automatic table_hazards();
        string patterns [3] = '{"XXYZ", "XYXZ", "XYZX"};
        logic [5:0] requester = 6'd30;
        logic [33:0] lines [$];
        logic [33:0] row_x [2];
        logic [33:0] row_y;
        logic [33:0] row_z;
        logic [33:0] probe;
        logic [21:0] page;
        int region;
        int offset;
        int x;

        for (int engine = 0; engine < 4; engine++) begin
            if (engine == STREAM)
                continue;
            enable_engines(4'(1 << engine));
            for (int bank = 0; bank < 4; bank++)
                foreach (patterns[p]) begin
                    page = 22'h1_3000 + 22'(256 * bank + 64 * p + 16 * engine);
                    case (engine)
                        STRIDE: begin
                            page += 22'(2'(bank) ^ requester[1:0]);
                            row_x[0] = line_address(page, 0);
                            row_x[1] = line_address(page, 2);
                            row_y = line_address(page + 4, 0);
                            row_z = line_address(page + 8, 0);
                            probe = line_address(page, 4);
                            lines = '{line_address(page, 6), line_address(page, 8)};
                        end
                        SPATIAL: begin
                            page += 22'(bank >> 1);
                            region = 32 * (bank % 2);
                            row_x[0] = line_address(page, region + 5);
                            row_x[1] = line_address(page, region + 9);
                            row_y = line_address(page + 2, region + 5);
                            row_z = line_address(page + 4, region + 5);
                            probe = line_address(page, region + 1);
                            lines = '{row_x[0], row_x[1]};
                        end
                        default: begin
                            offset = int'(2'(bank) ^ page[5:4]);
                            row_x[0] = line_address(page, 4 + offset);
                            row_x[1] = row_x[0];
                            row_y = line_address(page, 8 + offset);
                            row_z = line_address(page, 12 + offset);
                            probe = row_x[0];
                            lines = '{row_y, row_z};
                        end
                    endcase
                    taken.delete();
                    x = 0;
                    for (int i = 0; i < 4; i++)
                        if (patterns[p][i] == "X") begin
                            send(row_x[x], requester);
                            x++;
                        end
                        else begin
                            send(patterns[p][i] == "Y" ? row_y : row_z, requester);
                        end
                    idle(12);
                    send(probe, requester);
                    idle(20);
                    expect_takes($sformatf("accesses %s in bank %0d", patterns[p], bank), lines, engine);
                end
        end
    endtask

    typedef struct packed {
        logic [33:0] addr;
        logic [5:0]  requester;
        logic        hit;
        logic [1:0]  kind;
    } record_t;

    task automatic prefetch_records_train_nothing();
        record_t  records [300];
        request_t first_run [$];
        longint   first_edge;
        longint   feedback = 0;

        mixed_streams(6, 30);
        foreach (records[i]) begin
            int s = random_below(stream_count);

            records[i] = '{stream_next(s), stream_requester[s], 1'(chance(30)), 2'(random_word())};
        end

        for (int run = 0; run < 2; run++) begin
            core_reset(8);
            until_edge(reset_edge + 320);
            first_edge = edge_count + 1;
            taken.delete();
            foreach (records[i]) begin
                send(records[i].addr, records[i].requester, records[i].hit, 1'b1, records[i].kind);
                if (run == 0 || recent_takes.size() == 0) begin
                    idle(1);
                end
                else begin
                    send(recent_takes[random_below(recent_takes.size())], 6'(random_word()), 1'b0, 1'b0,
                         2'(random_word()));
                    feedback++;
                end
            end
            idle(30);
            foreach (taken[i])
                taken[i].edge_number -= first_edge;
            if (run == 0)
                first_run = taken;
        end
        if (taken.size() != first_run.size())
            fail($sformatf("%0d requests with prefetch records between, %0d without", taken.size(), first_run.size()));
        foreach (taken[i])
            if (taken[i] != first_run[i])
                fail($sformatf("request %0d changed by prefetch records: %h, was %h", i, taken[i].addr,
                               first_run[i].addr));
        $display("%0d requests unchanged by %0d prefetch records", taken.size(), feedback);
        check_counters();
    endtask

    // Four half-page regions, one in each spatial bank, trained with lines 0, 2, ..., 30. Records go through the
    // banks in turn so that no read is refused.
    function automatic logic [33:0] region_line(int region, int line);
        return line_address(22'h0_4a0 + 22'(region / 2), 32 * (region % 2) + line);
    endfunction

    // the counter is read with the core quiet, so it must equal the count of requests exactly
    logic [31:0] spatial_reads [$];

    task automatic check_spatial_issued();
        logic [31:0] value;

        quiesce();
        ring_read(STATUS + 8'(2 + SPATIAL), value);
        spatial_reads.push_back(value);
        if (value != 32'(taken_per_engine[SPATIAL]) || value != expected_issued[SPATIAL])
            fail($sformatf("ISSUED[%0d] reads %h, %0d requests taken, model %h", SPATIAL, value,
                           taken_per_engine[SPATIAL], expected_issued[SPATIAL]));
    endtask

    // ISSUED of the spatial engine taken past 65,535, so that its low half carries into its high half
    task automatic test_counters();
        int line = 0;
        int region = 0;

        start();
        enable_engines(4'b0100);

        for (int o = 0; o < 32; o += 2)
            for (int r = 0; r < 4; r++)
                send(region_line(r, o), 6'd9, 1'b1);

        // Each record of a lap proposes its lines o + 2 and o + 4. The next set replaces the held one, so one
        // request is issued for each record.
        while (taken_per_engine[SPATIAL] < 65536 - 16) begin
            send(region_line(region, line), 6'd9, 1'b1);
            region = (region + 1) % 4;
            if (region == 0) begin
                line = (line + 2) % 30;
                taken.delete();
            end
        end
        check_spatial_issued();

        // Lone records two lines apart in one region. The first issues two lines, and each later one issues only
        // o + 4, because o + 2 is still in the filter. The counter is read after every step across the carry.
        for (region = 0; taken_per_engine[SPATIAL] < 65538; region = (region + 1) % 4)
            for (line = 0; line < 28 && taken_per_engine[SPATIAL] < 65538; line += 2) begin
                send(region_line(region, line), 6'd9, 1'b1);
                check_spatial_issued();
            end

        // a step of two lines can skip a value, so both sides of the carry must have been read
        if (!(32'hffff inside {spatial_reads}) || !(32'h1_0000 inside {spatial_reads}))
            fail($sformatf("ISSUED[%0d] read from %h to %h without both 0000ffff and 00010000", SPATIAL,
                           spatial_reads[0], spatial_reads[$]));
        $display("ISSUED[%0d] read %0d times from %h to %h", SPATIAL, spatial_reads.size(), spatial_reads[0],
                 spatial_reads[$]);
        check_counters();
    endtask

    // constrained-random mix against the model
    task automatic test_random();
        int strides [10] = '{1, -1, 2, -2, 3, 4, -4, 5, 8, -7};
        bit reset_done = 0;

        start();
        for (int i = 0; i < 10; i++)
            add_stream(6'(random_word()), 22'(random_word()), 1 + random_below(40), random_below(3) * 3,
                       random_below(10), strides[random_below(10)], random_below(100));
        ring_background = 1;

        while (edge_count < 30000) begin
            case (random_below(8))
                0: begin
                    ring_background = 0;
                    configure({22'd0, 2'(random_word()), 4'(random_word()) | 4'(1 << random_below(4)),
                               4'(random_word()) | 4'(1 << random_below(4))},
                              random_thresholds(), {3'd0, 5'(random_word()), 3'd0, 5'(random_word()), 3'd0,
                               5'(random_word()), 3'd0, 5'(4 + random_below(20))},
                              {24'd0, 6'(random_word()), 2'd0});
                    ring_background = 1;
                end
                1: begin
                    check_counters();
                end
                2: begin
                    if (!reset_done && edge_count > 10000) begin
                        ring_background = 0;
                        configure(DEFAULTS[0], DEFAULTS[1], DEFAULTS[2], DEFAULTS[3]);
                        ring_background = 1;
                        traffic(100, 10, 5);
                        rst_n = 1'b0;
                        traffic(4 + random_below(20), 10, 0);
                        rst_n = 1'b1;
                        reset_edge = edge_count + 1;
                        traffic(300, 10, 5);
                        reset_done = 1;
                    end
                end
                3: begin
                    // misses seen before, again in order, for the temporal engine
                    logic [33:0] replay [$] = recent_misses;

                    for (int i = random_below(replay.size() + 1); i < replay.size(); i++) begin
                        send(replay[i], 6'(random_word()), 1'b0, 1'b1, 2'(random_word()));
                        if (chance(20))
                            idle(1);
                    end
                end
                default: begin
                    dq_occupancy = 6'(random_word());
                    mem_backpressure = chance(70) ? 2'd0 : 2'(random_word());
                    ready_mode = chance(60) ? 0 : 2;
                    ready_percent = 30 + random_below(70);
                    traffic(200 + random_below(600), random_below(20), random_below(15));
                end
            endcase
        end
        ring_background = 0;
        check_counters();
        $display("%0d records, %0d requests", counters[1], taken_total);
        check_ties();
    endtask

    function automatic logic [31:0] random_thresholds();
        int t1 = 1 + random_below(40);
        int t2 = t1 + random_below(64 - t1);
        int t3 = t2 + random_below(64 - t2);

        return {10'd0, 6'(t3), 2'd0, 6'(t2), 2'd0, 6'(t1)};
    endfunction

    initial begin
        longint budget_cycles;

        #1;
        case (test)
            "throttle": budget_cycles = 36000;
            "tables": budget_cycles = 26000;
            "dueling": budget_cycles = 32000;
            "random": budget_cycles = 40000;
            "counters": budget_cycles = 70000;
            default: budget_cycles = 12000;
        endcase
        fork
            begin
                #(budget_cycles * period_ns);
                fail("watchdog");
            end
        join_none

        case (test)
            "workload": test_workload();
            "latency": test_latency();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "backpressure": test_backpressure();
            "filter": test_filter();
            "throttle": test_throttle();
            "dueling": test_dueling();
            "ring": test_ring();
            "tables": test_tables();
            "random": test_random();
            "counters": test_counters();
            default: fail("unknown test");
        endcase

        idle(20);
        $display("FIGURE cycles %0d", edge_count);
        $display("BENCH PASS");
        $finish;
    end

endmodule
