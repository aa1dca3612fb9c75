// proof that seed 2 mutants 20 and 105 change no candidate of the stride engine, run by
// sh tests/proofs/stride_banks/run.sh

`include "pipeline.svh"

// Both copies are the stride engine as written. The mutation sits on a macro pin, so it is applied here, where
// the cut macros are driven: mutant 20 writes bank 0 at every access, and mutant 105 accesses bank 3 in every cycle.
// A read that only one copy makes, or that the copies make at different rows, returns free data in each.
module stride_banks_miter #(
    parameter int MUTANT = 20
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             train,
    input  logic [33:0]      record_addr,
    input  logic [5:0]       record_requester,
    input  logic [3:0][34:0] bank_shared,
    input  logic [3:0][34:0] bank_free_original,
    input  logic [3:0][34:0] bank_free_mutant,
    input  logic [8:0]       watch_start,
    input  logic [34:0]      shadow_start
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

    stride_engine mutant (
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

    logic open_original, open_mutant;

    assign open_original = original.gate_enable | scan_en;
    assign open_mutant = mutant.gate_enable | scan_en;

    // watched row {row, bank} and its copy in each macro
    // the row is free in the first cycle and held after it
    logic        started;
    logic [8:0]  watch, watch_held;
    logic [34:0] shadow_original, shadow_mutant, shadow_original_held, shadow_mutant_held;

    assign watch = started ? watch_held : watch_start;
    assign shadow_original = started ? shadow_original_held : shadow_start;
    assign shadow_mutant = started ? shadow_mutant_held : shadow_start;

    logic [3:0]       access_original, access_mutant;
    logic [3:0]       write_original, write_mutant;
    logic [3:0][6:0]  row_original, row_mutant;
    logic [3:0][34:0] data_original, data_mutant;
    logic [3:0]       watched;
    logic [3:0]       matched;
    logic [3:0]       owned;

    for (genvar b = 0; b < 4; b++) begin : bank
        logic chip_enable_mutant;
        logic write_enable_mutant;

        assign chip_enable_mutant = (MUTANT == 105 && b == 3) ? 1'b1 : mutant.bank[b].sram_chip_enable;
        assign write_enable_mutant = (MUTANT == 20 && b == 0) ? 1'b1 : mutant.bank[b].sram_write_enable;

        assign access_original[b] = open_original & original.bank[b].sram_chip_enable;
        assign access_mutant[b] = open_mutant & chip_enable_mutant;
        assign write_original[b] = access_original[b] & original.bank[b].sram_write_enable;
        assign write_mutant[b] = access_mutant[b] & write_enable_mutant;
        assign row_original[b] = original.bank[b].sram_address;
        assign row_mutant[b] = mutant.bank[b].sram_address;
        assign data_original[b] = original.bank[b].sram_write_data;
        assign data_mutant[b] = mutant.bank[b].sram_write_data;
        assign matched[b] = access_original[b] & access_mutant[b] & (row_original[b] == row_mutant[b]);
        assign watched[b] = watch[1:0] == 2'(b) && row_original[b] == watch[8:2];

        // a macro returns the old row, also when it writes
        assign original.bank[b].memory.macro.next_data = !matched[b] ? {29'd0, bank_free_original[b]}
                                                       : watched[b] ? {29'd0, shadow_original}
                                                       : {29'd0, bank_shared[b]};
        assign mutant.bank[b].memory.macro.next_data = !matched[b] ? {29'd0, bank_free_mutant[b]}
                                                     : watched[b] ? {29'd0, shadow_mutant}
                                                     : {29'd0, bank_shared[b]};

        // an access in flight on the watched row will write it back
        assign owned[b] = watch[1:0] == 2'(b)
                        && ((original.bank[b].controller.ahead_valid
                             && original.bank[b].controller.ahead_row == watch[8:2])
                         || (original.bank[b].controller.pending_valid
                             && original.bank[b].controller.pending_row == watch[8:2])
                         || (original.bank[b].controller.parked_valid
                             && original.bank[b].controller.parked_row == watch[8:2]));
    end

    always_ff @(posedge clk) begin
        started <= 1'b1;
        watch_held <= watch;
        shadow_original_held <= shadow_original;
        shadow_mutant_held <= shadow_mutant;
        for (int b = 0; b < 4; b++) begin
            if (write_original[b] && watched[b]) begin
                shadow_original_held <= data_original[b];
            end
            if (write_mutant[b] && watch[1:0] == 2'(b) && row_mutant[b] == watch[8:2]) begin
                shadow_mutant_held <= data_mutant[b];
            end
        end
    end

    // controllers
    // forwarding is compared only in the bank that holds the lookup
    for (genvar b = 0; b < 4; b++) begin : controller_check
        always_comb begin
            assert (original.bank[b].controller.ahead_valid
                    == (original.lookup_valid && original.lookup_bank == 2'(b)));
            `PIPELINE_SAME(bank[b], original.bank[b].controller.ahead_valid);
        end
    end

    // checks
    always_comb begin
        // ports
        // the arbiter ignores a slot's address and confidence while its valid is low, as the arbiter task of
        // tests/proofs/record_reset proves for every slot
        assert (valid_original == valid_mutant);
        assert (conflict_original == conflict_mutant);
        assert (done_original == done_mutant);
        for (int k = 0; k < 2; k++) begin
            if (valid_original[k]) begin
                assert (addr_original[k] == addr_mutant[k]);
                assert (confidence_original[k] == confidence_mutant[k]);
            end
        end

        // reads of the watched row see one value, a write returns data that nothing takes
        // other rows share read data; this check, holding for any watched row, makes that sound
        for (int b = 0; b < 4; b++) begin
            if (matched[b] && watched[b] && !write_original[b]) begin
                assert (shadow_original == shadow_mutant);
            end
        end

        // invariants of the product
        assert (original.sweeping == mutant.sweeping);
        assert (original.sweep_row == mutant.sweep_row);
        assert (original.lookup_valid == mutant.lookup_valid);
        assert (original.conflict == mutant.conflict);
        assert (original.lookup_addr == mutant.lookup_addr);
        assert (original.lookup_requester == mutant.lookup_requester);
        if (original.lookup_valid) begin
            assert (original.stored == mutant.stored);
        end
        for (int s = 0; s < 3; s++) begin
            assert (original.candidate_stage[s].valid == mutant.candidate_stage[s].valid);
            assert (original.candidate_stage[s].page == mutant.candidate_stage[s].page);
            for (int k = 0; k < 2; k++) begin
                if (original.candidate_stage[s].valid[k]) begin
                    assert (original.candidate_stage[s].offset[k] == mutant.candidate_stage[s].offset[k]);
                    assert (original.candidate_stage[s].confidence == mutant.candidate_stage[s].confidence);
                end
            end
        end

        // the watched row differs only while an access in flight owns it or the sweep has yet to reach it
        if (shadow_original != shadow_mutant) begin
            assert (MUTANT == 20);
            assert (owned[watch[1:0]] || (original.sweeping && original.sweep_row <= watch[8:2]));
        end
    end

endmodule
