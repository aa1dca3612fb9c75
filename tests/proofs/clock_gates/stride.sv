// run by sh tests/proofs/clock_gates/run.sh

`include "pipeline.svh"

// The stride engine and a copy whose clock gate stays open (seed 2 mutant 12, scan_en inverted at the gate's SE
// pin) start from one state with the same inputs and scan_en held low, as in function mode. Both keep equal valids,
// conflict, sweep state, bank pipelines and bank writes in every cycle, and equal addresses, entries and candidates
// wherever the valid beside them is high. The four macros are cut: a read that both copies make at one row on one
// edge returns shared free data and any other read free data, which is sound because the writes are proved equal.
module stride_gate_miter (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             train,
    input  logic [33:0]      record_addr,
    input  logic [5:0]       record_requester,
    input  logic [3:0][63:0] bank_shared,
    input  logic [3:0][63:0] bank_free_original,
    input  logic [3:0][63:0] bank_free_mutant
);

    logic [1:0]       valid_original, valid_mutant;
    logic [1:0][33:0] addr_original, addr_mutant;
    logic [1:0][1:0]  confidence_original, confidence_mutant;
    logic             conflict_original, conflict_mutant;
    logic             done_original, done_mutant;

    stride_engine original (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .record_requester    (record_requester),
        .candidate_valid     (valid_original),
        .candidate_addr      (addr_original),
        .candidate_confidence(confidence_original),
        .conflict            (conflict_original),
        .sweep_done          (done_original)
    );

    stride_engine_mutant mutant (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .record_requester    (record_requester),
        .candidate_valid     (valid_mutant),
        .candidate_addr      (addr_mutant),
        .candidate_confidence(confidence_mutant),
        .conflict            (conflict_mutant),
        .sweep_done          (done_mutant)
    );

    // banks
    logic [3:0]      access_original, access_mutant;
    logic [3:0]      write_original, write_mutant;
    logic [3:0][6:0] row_original, row_mutant;
    logic [3:0]      matched;

    for (genvar b = 0; b < 4; b++) begin : bank
        assign access_original[b] = (original.gate_enable | scan_en) & original.bank[b].sram_chip_enable;
        assign access_mutant[b] = mutant.bank[b].sram_chip_enable;
        assign write_original[b] = access_original[b] & original.bank[b].sram_write_enable;
        assign write_mutant[b] = access_mutant[b] & mutant.bank[b].sram_write_enable;
        assign row_original[b] = original.bank[b].sram_address;
        assign row_mutant[b] = mutant.bank[b].sram_address;
        assign matched[b] = access_original[b] & access_mutant[b] & (row_original[b] == row_mutant[b]);
        assign original.bank[b].memory.macro.next_data = matched[b] ? bank_shared[b] : bank_free_original[b];
        assign mutant.bank[b].memory.macro.next_data = matched[b] ? bank_shared[b] : bank_free_mutant[b];
    end

    // bank writes and pipelines
    for (genvar b = 0; b < 4; b++) begin : controller_check
        always_comb begin
            if (write_original[b]) begin
                assert (row_original[b] == row_mutant[b]);
                assert (original.bank[b].sram_write_data == mutant.bank[b].sram_write_data);
            end
            `PIPELINE_SAME(bank[b], original.lookup_valid);
        end
    end

    always_comb begin
        assume (!scan_en);

        // ports
        assert (valid_original == valid_mutant);
        assert (conflict_original == conflict_mutant);
        assert (done_original == done_mutant);
        for (int k = 0; k < 2; k++) begin
            if (valid_original[k]) begin
                assert (addr_original[k] == addr_mutant[k]);
                assert (confidence_original[k] == confidence_mutant[k]);
            end
        end

        // bank writes
        assert (write_original == write_mutant);

        // sweep, lookup and candidate stages
        assert (original.sweeping == mutant.sweeping);
        assert (original.sweep_row == mutant.sweep_row);
        assert (original.lookup_valid == mutant.lookup_valid);
        if (original.lookup_valid) begin
            assert (original.lookup_addr == mutant.lookup_addr);
            assert (original.lookup_requester == mutant.lookup_requester);
            assert (original.stored == mutant.stored);
        end
        for (int i = 0; i < 3; i++) begin
            assert (original.candidate_stage[i].valid == mutant.candidate_stage[i].valid);
            if (original.candidate_stage[i].valid != 2'b00) begin
                assert (original.candidate_stage[i] == mutant.candidate_stage[i]);
            end
        end
    end

endmodule
