`timescale 1ns/1ps

module scan_shift_tb;

    // chain lengths and inversions, as traced from the netlist by scripts/scan_shift.py
    `include "chains.svh"

    localparam real CORE_PERIOD = 2.0;
    localparam real RING_PERIOD = 3.0;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic        ring_scan_in = 1'b0;
    wire  [7:0]  scan_out;
    wire         ring_scan_out;

    wire         pf_valid;
    wire  [33:0] pf_addr;
    wire  [1:0]  pf_engine;
    wire  [1:0]  pf_hint;
    wire         ring_out_valid;
    wire         ring_out_first;
    wire  [15:0] ring_out_data;

    prefetch_coordinator dut (
        .clk             (clk),
        .rst_n           (1'b1),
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
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .ring_clk        (ring_clk),
        .ring_rst_n      (1'b1),
        .ring_in_valid   (1'b0),
        .ring_in_first   (1'b0),
        .ring_in_data    (16'd0),
        .ring_out_valid  (ring_out_valid),
        .ring_out_first  (ring_out_first),
        .ring_out_data   (ring_out_data),
        .ring_scan_in    (ring_scan_in),
        .ring_scan_out   (ring_scan_out)
    );

    function automatic int core_length(int chain);
        return CORE_LENGTHS[16 * chain +: 16];
    endfunction

    always #(CORE_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // pattern sources, one per chain
    function automatic logic [31:0] next_state(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    logic [PATTERN_BITS-1:0] core_pattern [CORE_CHAINS];
    logic [PATTERN_BITS-1:0] ring_pattern;
    int seed = 1;

    // chains shifted in this run, the ring chain on the top bit. the others hold scan_in low, so that activity
    // stays low and the chains can be split between runs in parallel.
    logic [CORE_CHAINS:0] active = '1;

    initial begin
        logic [31:0] state;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("chains=%h", active));
        state = 32'h2545_f491 ^ seed;
        for (int chain = 0; chain <= CORE_CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
                state = next_state(state);
                if (chain < CORE_CHAINS)
                    core_pattern[chain][bit_index] = state[7];
                else
                    ring_pattern[bit_index] = state[7];
            end
        end
    end

    task automatic compare(input logic seen, input logic expected, input int edge_count, inout int checked,
                           inout int mismatches, inout int unknown, inout string first);
        checked++;
        if (seen !== expected) begin
            if ($isunknown(seen))
                unknown++;
            else
                mismatches++;
            if (first == "")
                first = $sformatf(" first at edge %0d: %b, expected %b", edge_count, seen, expected);
        end
    endtask

    int core_checked [CORE_CHAINS];
    int core_mismatches [CORE_CHAINS];
    int core_unknown [CORE_CHAINS];
    string core_first [CORE_CHAINS];
    int ring_checked;
    int ring_mismatches;
    int ring_unknown;
    string ring_first;
    bit core_done;
    bit ring_done;

    initial begin
        int core_edges;
        #0.1;
        core_edges = 0;
        for (int chain = 0; chain < CORE_CHAINS; chain++) begin
            if (active[chain] && core_length(chain) * 2 > core_edges)
                core_edges = core_length(chain) * 2;
            core_checked[chain] = 0;
            core_mismatches[chain] = 0;
            core_unknown[chain] = 0;
            core_first[chain] = "";
        end
        for (int chain = 0; chain < CORE_CHAINS; chain++)
            scan_in[chain] = active[chain] & core_pattern[chain][0];
        // bit k enters before edge k + 1 and is seen at scan_out after edge k + length
        for (int edge_count = 1; edge_count <= core_edges; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CORE_CHAINS; chain++) begin
                if (active[chain]) begin
                    if (core_length(chain) > 0 && edge_count >= core_length(chain))
                        compare(scan_out[chain],
                                core_pattern[chain][edge_count - core_length(chain)] ^ CORE_INVERT[chain], edge_count,
                                core_checked[chain], core_mismatches[chain], core_unknown[chain], core_first[chain]);
                    scan_in[chain] = core_pattern[chain][edge_count];
                end
            end
        end
        core_done = 1'b1;
    end

    initial begin
        ring_checked = 0;
        ring_mismatches = 0;
        ring_unknown = 0;
        ring_first = "";
        #0.1;
        ring_scan_in = active[CORE_CHAINS] & ring_pattern[0];
        for (int edge_count = 1; active[CORE_CHAINS] && edge_count <= RING_LENGTH * 2; edge_count++) begin
            @(negedge ring_clk);
            if (RING_LENGTH > 0 && edge_count >= RING_LENGTH)
                compare(ring_scan_out, ring_pattern[edge_count - RING_LENGTH] ^ RING_INVERT, edge_count,
                        ring_checked, ring_mismatches, ring_unknown, ring_first);
            ring_scan_in = ring_pattern[edge_count];
        end
        ring_done = 1'b1;
    end

    // results
    initial begin
        wait (core_done && ring_done);
        for (int chain = 0; chain < CORE_CHAINS; chain++)
            if (active[chain])
                $display("chain %0d flops %0d checked %0d mismatches %0d unknown %0d%s", chain, core_length(chain),
                         core_checked[chain], core_mismatches[chain], core_unknown[chain], core_first[chain]);
        if (active[CORE_CHAINS])
            $display("chain ring flops %0d checked %0d mismatches %0d unknown %0d%s", RING_LENGTH, ring_checked,
                     ring_mismatches, ring_unknown, ring_first);
        $display("scan_shift_tb done");
        $finish;
    end

    initial begin
        #(CORE_PERIOD * PATTERN_BITS + RING_PERIOD * PATTERN_BITS);
        $fatal(1, "scan_shift_tb timed out");
    end

endmodule
