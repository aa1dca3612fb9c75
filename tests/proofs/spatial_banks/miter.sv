// proof that seed 4 mutant 30 changes no candidate of the spatial engine, run by
// sh tests/proofs/spatial_banks/run.sh

`include "pipeline.svh"

// Both copies are the spatial engine as written. Mutant 30 holds bank 2's chip enable at 1, so it is applied at
// that macro pin, where the cut macros are driven. The bank then reads the requested row whenever it has nothing
// else to do, and its writes are those of the original.
module spatial_banks_miter (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             train,
    input  logic [33:0]      record_addr,
    input  logic [3:0][45:0] bank_shared,
    input  logic [3:0][45:0] bank_free_original,
    input  logic [3:0][45:0] bank_free_mutant,
    input  logic [9:0]       watch_start,
    input  logic [45:0]      shadow_start
);

    logic [1:0]       valid_original, valid_mutant;
    logic [1:0][33:0] addr_original, addr_mutant;
    logic [1:0][1:0]  confidence_original, confidence_mutant;
    logic             conflict_original, conflict_mutant;
    logic             done_original, done_mutant;

    spatial_engine original (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .candidate_valid     (valid_original),
        .candidate_addr      (addr_original),
        .candidate_confidence(confidence_original),
        .conflict            (conflict_original),
        .sweep_done          (done_original)
    );

    spatial_engine mutant (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .candidate_valid     (valid_mutant),
        .candidate_addr      (addr_mutant),
        .candidate_confidence(confidence_mutant),
        .conflict            (conflict_mutant),
        .sweep_done          (done_mutant)
    );

    logic open_original, open_mutant;

    assign open_original = original.gate_enable | scan_en;
    assign open_mutant = mutant.gate_enable | scan_en;

    logic [3:0]       access_original, access_mutant;
    logic [3:0]       write_original, write_mutant;
    logic [3:0][7:0]  row_original, row_mutant;
    logic [3:0][45:0] data_original, data_mutant;
    logic [3:0][63:0] next_original, next_mutant;
    logic [9:0]       watch;
    logic [45:0]      shadow_original, shadow_mutant;

    for (genvar b = 0; b < 4; b++) begin : bank
        logic chip_enable_mutant;
        logic write_enable_mutant;

        assign chip_enable_mutant = b == 2 ? 1'b1 : mutant.bank[b].sram_chip_enable;
        assign write_enable_mutant = mutant.bank[b].sram_write_enable;

        assign access_original[b] = open_original & original.bank[b].sram_chip_enable;
        assign access_mutant[b] = open_mutant & chip_enable_mutant;
        assign write_original[b] = access_original[b] & original.bank[b].sram_write_enable;
        assign write_mutant[b] = access_mutant[b] & write_enable_mutant;
        assign row_original[b] = original.bank[b].sram_address;
        assign row_mutant[b] = mutant.bank[b].sram_address;
        assign data_original[b] = original.bank[b].sram_write_data;
        assign data_mutant[b] = mutant.bank[b].sram_write_data;
        assign original.bank[b].memory.macro.next_data = next_original[b];
        assign mutant.bank[b].memory.macro.next_data = next_mutant[b];
    end

    // macros, with the watched row {row, bank} and its copy in each
    bank_product #(
        .ROW_BITS(8),
        .WIDTH   (46)
    ) banks (
        .clk               (clk),
        .access_original   (access_original),
        .access_mutant     (access_mutant),
        .write_original    (write_original),
        .write_mutant      (write_mutant),
        .row_original      (row_original),
        .row_mutant        (row_mutant),
        .data_original     (data_original),
        .data_mutant       (data_mutant),
        .bank_shared       (bank_shared),
        .bank_free_original(bank_free_original),
        .bank_free_mutant  (bank_free_mutant),
        .watch_start       (watch_start),
        .shadow_start      (shadow_start),
        .next_original     (next_original),
        .next_mutant       (next_mutant),
        .watch             (watch),
        .shadow_original   (shadow_original),
        .shadow_mutant     (shadow_mutant)
    );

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

        // invariants of the product
        assert (original.sweeping == mutant.sweeping);
        assert (original.sweep_row == mutant.sweep_row);
        assert (original.lookup_valid == mutant.lookup_valid);
        assert (original.conflict == mutant.conflict);
        assert (original.lookup_addr == mutant.lookup_addr);
        if (original.lookup_valid) begin
            assert (original.stored == mutant.stored);
        end
        assert (original.found.valid == mutant.found.valid);
        if (original.found.valid != 2'b00) begin
            assert (original.found == mutant.found);
            assert (original.found_footprint == mutant.found_footprint);
        end
        for (int i = 0; i < 2; i++) begin
            assert (original.transport[i].lines.valid == mutant.transport[i].lines.valid);
            if (original.transport[i].lines.valid != 2'b00) begin
                assert (original.transport[i] == mutant.transport[i]);
            end
        end

        // the extra reads write nothing, so the watched row never differs
        assert (shadow_original == shadow_mutant);
    end

endmodule
