`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_PERIOD = 1.112;
    localparam real RING_PERIOD = 4.0;
    localparam int RESET_RING_CYCLES = 16;
    localparam int RUN_CORE_CYCLES = 400;

    // two edges through the synchronizer and one into the output flop
    localparam int SETTLE_EDGES = 3;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;

    wire         pf_valid;
    wire  [33:0] pf_addr;
    wire  [1:0]  pf_engine;
    wire  [1:0]  pf_hint;
    wire  [7:0]  scan_out;
    wire         ring_out_valid;
    wire         ring_out_first;
    wire  [15:0] ring_out_data;
    wire         ring_scan_out;

    prefetch_coordinator dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .acc_valid       (1'b0),
        .acc_addr        (34'd0),
        .acc_requester   (6'd0),
        .acc_hit         (1'b0),
        .acc_demand      (1'b0),
        .acc_type        (2'd0),
        .pf_valid        (pf_valid),
        .pf_ready        (1'b1),
        .pf_addr         (pf_addr),
        .pf_engine       (pf_engine),
        .pf_hint         (pf_hint),
        .dq_occupancy    (6'd0),
        .mem_backpressure(2'd0),
        .scan_en         (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_valid   (1'b0),
        .ring_in_first   (1'b0),
        .ring_in_data    (16'd0),
        .ring_out_valid  (ring_out_valid),
        .ring_out_first  (ring_out_first),
        .ring_out_data   (ring_out_data),
        .ring_scan_in    (1'b0),
        .ring_scan_out   (ring_scan_out)
    );

    // the ring clock starts off phase so that no edge of the two clocks coincides
    always #(CORE_PERIOD / 2) clk = ~clk;
    initial begin
        #0.37;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // reset
    int core_edges = 0;
    int ring_edges = 0;
    int core_release = -1;
    int ring_release = -1;
    bit done = 1'b0;

    always @(posedge clk)
        core_edges++;
    always @(posedge ring_clk)
        ring_edges++;

    initial begin
        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        #0.7;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        core_release = core_edges;
        ring_release = ring_edges;
        repeat (RUN_CORE_CYCLES) @(posedge clk);
        @(negedge clk);
        done = 1'b1;
    end

    // samples after each edge, from the edge at which a reset has reached the outputs, in reset and after it
    localparam int OUTPUTS = 9;
    string names [OUTPUTS];
    int counts [OUTPUTS][2];
    int unknown [OUTPUTS][2];
    int first [OUTPUTS][2];

    initial begin
        names[0] = "pf_valid";
        names[1] = "pf_addr";
        names[2] = "pf_engine";
        names[3] = "pf_hint";
        names[4] = "scan_out";
        names[5] = "ring_out_valid";
        names[6] = "ring_out_first";
        names[7] = "ring_out_data";
        names[8] = "ring_scan_out";
        for (int index = 0; index < OUTPUTS; index++) begin
            for (int phase = 0; phase < 2; phase++) begin
                counts[index][phase] = 0;
                unknown[index][phase] = 0;
                first[index][phase] = -1;
            end
        end
    end

    task automatic sample(input int index, input bit is_unknown, input int edge_count, input int release_edge);
        int phase;
        if (edge_count >= SETTLE_EDGES) begin
            phase = (release_edge < 0 || edge_count < release_edge + SETTLE_EDGES) ? 0 : 1;
            counts[index][phase]++;
            if (is_unknown) begin
                unknown[index][phase]++;
                if (first[index][phase] < 0)
                    first[index][phase] = edge_count;
            end
        end
    endtask

    always @(negedge clk) begin
        if (!done) begin
            sample(0, $isunknown(pf_valid), core_edges, core_release);
            sample(1, $isunknown(pf_addr), core_edges, core_release);
            sample(2, $isunknown(pf_engine), core_edges, core_release);
            sample(3, $isunknown(pf_hint), core_edges, core_release);
            sample(4, $isunknown(scan_out), core_edges, core_release);
        end
    end

    always @(negedge ring_clk) begin
        if (!done) begin
            sample(5, $isunknown(ring_out_valid), ring_edges, ring_release);
            sample(6, $isunknown(ring_out_first), ring_edges, ring_release);
            sample(7, $isunknown(ring_out_data), ring_edges, ring_release);
            sample(8, $isunknown(ring_scan_out), ring_edges, ring_release);
        end
    end

    // report
    initial begin
        wait (done);
        $display("release after core edge %0d and ring edge %0d", core_release, ring_release);
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("output %s reset samples %0d unknown %0d first %0d", names[index], counts[index][0],
                     unknown[index][0], first[index][0]);
            $display("output %s run samples %0d unknown %0d first %0d", names[index], counts[index][1],
                     unknown[index][1], first[index][1]);
        end
        $display("four_state_tb done");
        $finish;
    end

    initial begin
        #(RING_PERIOD * RESET_RING_CYCLES + CORE_PERIOD * (RUN_CORE_CYCLES + 50));
        $fatal(1, "four_state_tb timed out");
    end

endmodule
