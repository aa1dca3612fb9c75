// proof of mutant 106's equivalence, run by sh tests/proofs/mutant106/run.sh

`include "pipeline.svh"

module mutant106_miter (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             train,
    input  logic [33:0]      record_addr,
    input  logic             record_hit,
    input  logic [3:0][31:0] index_shared,
    input  logic [3:0][31:0] index_free_original,
    input  logic [3:0][31:0] index_free_mutant,
    input  logic [3:0][38:0] history_shared,
    input  logic [3:0][38:0] history_free_original,
    input  logic [3:0][38:0] history_free_mutant,
    input  logic [12:0]      watch_start,
    input  logic [38:0]      shadow_start
);

    logic [1:0]       valid_original, valid_mutant;
    logic [1:0][33:0] addr_original, addr_mutant;
    logic [1:0][1:0]  confidence_original, confidence_mutant;
    logic             conflict_original, conflict_mutant;
    logic             done_original, done_mutant;

    temporal_engine original (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .record_hit          (record_hit),
        .candidate_valid     (valid_original),
        .candidate_addr      (addr_original),
        .candidate_confidence(confidence_original),
        .conflict            (conflict_original),
        .sweep_done          (done_original)
    );

    temporal_engine_mutant mutant (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .record_hit          (record_hit),
        .candidate_valid     (valid_mutant),
        .candidate_addr      (addr_mutant),
        .candidate_confidence(confidence_mutant),
        .conflict            (conflict_mutant),
        .sweep_done          (done_mutant)
    );

    // gate state
    logic open_original, open_mutant;
    logic terms_original, terms_mutant;

    assign open_original = original.gate_enable | scan_en;
    assign open_mutant = mutant.gate_enable | scan_en;

    // gate terms held in flops, busy left out
    assign terms_original = original.sweeping | original.lookup_valid | original.lookup_refused
                          | (|original.read_valid) | original.read_index_refused | (|original.fetch_valid)
                          | original.conflict | (|original.candidate_valid) | (|original.bank_busy);
    assign terms_mutant = mutant.sweeping | mutant.lookup_valid | mutant.lookup_refused
                        | (|mutant.read_valid) | mutant.read_index_refused | (|mutant.fetch_valid)
                        | mutant.conflict | (|mutant.candidate_valid) | (|mutant.bank_busy);

    // watched history position and its two copies
    // the position is free in the first cycle and held after it
    logic        started;
    logic [12:0] watch, watch_held;
    logic [38:0] shadow_original, shadow_mutant, shadow_original_held, shadow_mutant_held;

    assign watch = started ? watch_held : watch_start;
    assign shadow_original = started ? shadow_original_held : shadow_start;
    assign shadow_mutant = started ? shadow_mutant_held : shadow_start;

    // index banks
    // both copies must make the same writes at the same edges, so equal reads may share data
    logic [3:0]       index_access_original, index_access_mutant;
    logic [3:0]       index_write_original, index_write_mutant;
    logic [3:0][7:0]  index_row_original, index_row_mutant;
    logic [3:0][31:0] index_data_original, index_data_mutant;
    logic [3:0]       index_matched;
    logic [3:0][31:0] index_next_original, index_next_mutant;

    for (genvar b = 0; b < 4; b++) begin : index
        assign index_access_original[b] = open_original & original.bank[b].sram_chip_enable;
        assign index_access_mutant[b] = open_mutant & mutant.bank[b].sram_chip_enable;
        assign index_write_original[b] = index_access_original[b] & original.bank[b].sram_write_enable;
        assign index_write_mutant[b] = index_access_mutant[b] & mutant.bank[b].sram_write_enable;
        assign index_row_original[b] = original.bank[b].sram_address;
        assign index_row_mutant[b] = mutant.bank[b].sram_address;
        assign index_data_original[b] = original.bank[b].sram_write_data;
        assign index_data_mutant[b] = mutant.bank[b].sram_write_data;
        assign index_matched[b] = index_access_original[b] & index_access_mutant[b]
                                & (index_row_original[b] == index_row_mutant[b]);
        assign index_next_original[b] = index_matched[b] ? index_shared[b] : index_free_original[b];
        assign index_next_mutant[b] = index_matched[b] ? index_shared[b] : index_free_mutant[b];
        assign original.bank[b].memory.macro.next_data = index_next_original[b];
        assign mutant.bank[b].memory.macro.next_data = index_next_mutant[b];
    end

    // history banks
    logic [3:0]       history_access_original, history_access_mutant;
    logic [3:0]       history_write_original, history_write_mutant;
    logic [3:0][10:0] history_row_original, history_row_mutant;
    logic [3:0]       history_watched_original, history_watched_mutant;
    logic [3:0]       history_matched;
    logic [3:0][38:0] history_next_original, history_next_mutant;

    for (genvar b = 0; b < 4; b++) begin : history
        assign history_access_original[b] = open_original & (original.history.bank_read[b] | original.history.bank_write[b]);
        assign history_access_mutant[b] = open_mutant & (mutant.history.bank_read[b] | mutant.history.bank_write[b]);
        assign history_write_original[b] = open_original & original.history.bank_write[b];
        assign history_write_mutant[b] = open_mutant & mutant.history.bank_write[b];
        assign history_row_original[b] = original.history.bank_read[b] ? original.history.bank_read_row[b]
                                                                        : original.history.bank_write_row[b];
        assign history_row_mutant[b] = mutant.history.bank_read[b] ? mutant.history.bank_read_row[b]
                                                                    : mutant.history.bank_write_row[b];
        assign history_watched_original[b] = watch[1:0] == 2'(b) && history_row_original[b] == watch[12:2];
        assign history_watched_mutant[b] = watch[1:0] == 2'(b) && history_row_mutant[b] == watch[12:2];
        assign history_matched[b] = history_access_original[b] & history_access_mutant[b]
                                  & (history_row_original[b] == history_row_mutant[b]);
        assign history_next_original[b] = !history_matched[b] ? history_free_original[b]
                                        : history_watched_original[b] ? shadow_original : history_shared[b];
        assign history_next_mutant[b] = !history_matched[b] ? history_free_mutant[b]
                                      : history_watched_mutant[b] ? shadow_mutant : history_shared[b];
        assign original.history.bank[b].memory.macro.next_data = history_next_original[b];
        assign mutant.history.bank[b].memory.macro.next_data = history_next_mutant[b];
    end

    always_ff @(posedge clk) begin
        started <= 1'b1;
        watch_held <= watch;
        shadow_original_held <= shadow_original;
        shadow_mutant_held <= shadow_mutant;
        for (int b = 0; b < 4; b++) begin
            if (history_write_original[b] && history_watched_original[b]) begin
                shadow_original_held <= {5'd0, original.history.bank_write_line[b]};
            end
            if (history_write_mutant[b] && history_watched_mutant[b]) begin
                shadow_mutant_held <= {5'd0, mutant.history.bank_write_line[b]};
            end
        end
    end

    // mutant holding appends the original has written
    logic       waiting;
    logic [3:0] watch_slot;
    logic [3:0] bank_shared;

    assign waiting = original.history.slot_valid != mutant.history.slot_valid;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            watch_slot[i] = mutant.history.slot_valid[i] && mutant.history.slot_position[i] == watch;
            bank_shared[i] = 1'b0;
            for (int j = 0; j < 4; j++) begin
                if (j != i && original.history.slot_valid[i] && original.history.slot_valid[j]
                    && original.history.slot_position[i][1:0] == original.history.slot_position[j][1:0]) begin
                    bank_shared[i] = 1'b1;
                end
            end
        end
    end

    // index controllers
    for (genvar b = 0; b < 4; b++) begin : controller_check
        always_comb begin
            `PIPELINE_SAME(bank[b], original.lookup_valid);
            if (original.lookup_valid && original.bank[b].controller.forward_ahead_q) begin
                assert (original.bank[b].controller.pending_data == mutant.bank[b].controller.pending_data);
            end
        end
    end

    // checks
    always_comb begin
        // ports
        // the arbiter takes a candidate address only with its valid, so it is compared only then
        assert (valid_original == valid_mutant);
        assert (conflict_original == conflict_mutant);
        assert (done_original == done_mutant);
        for (int k = 0; k < 2; k++) begin
            if (valid_original[k]) begin
                assert (addr_original[k] == addr_mutant[k]);
            end
        end

        // reads of the watched position see one value
        // other rows share read data; this check, holding for any watched position, makes that sound
        for (int b = 0; b < 4; b++) begin
            if (history_matched[b] && history_watched_original[b]) begin
                assert (shadow_original == shadow_mutant);
            end
        end

        // index writes agree
        assert (index_write_original == index_write_mutant);
        for (int b = 0; b < 4; b++) begin
            if (index_write_original[b]) begin
                assert (index_row_original[b] == index_row_mutant[b]);
                assert (index_data_original[b] == index_data_mutant[b]);
            end
        end

        // lemma, proved by the lemma task on the original alone
        if (!terms_original) begin
            assume (bank_shared == 4'd0);
        end

        // invariants of the product
        assert (original.sweeping == mutant.sweeping);
        assert (original.sweep_row == mutant.sweep_row);
        assert (original.lookup_valid == mutant.lookup_valid);
        assert (original.lookup_refused == mutant.lookup_refused);
        assert (original.head == mutant.head);
        assert (original.read_valid == mutant.read_valid);
        assert (original.read_index_refused == mutant.read_index_refused);
        assert (original.fetch_valid == mutant.fetch_valid);
        assert (original.conflict == mutant.conflict);
        assert (original.candidate_valid == mutant.candidate_valid);
        if (original.lookup_valid) begin
            assert (original.lookup_addr == mutant.lookup_addr);
            assert (original.stored == mutant.stored);
        end

        for (int k = 0; k < 2; k++) begin
            if (original.read_valid[k]) begin
                assert (original.history.read_position[k] == mutant.history.read_position[k]);
                assert (original.history.read_match[k] == mutant.history.read_match[k]);
            end
            if (original.fetch_valid[k]) begin
                assert (original.history.fetch_buffered[k] == mutant.history.fetch_buffered[k]);
                assert (original.history.fetch_line[k] == mutant.history.fetch_line[k]
                        || !original.history.fetch_buffered[k]);
                assert (original.history.fetch_bank[k] == mutant.history.fetch_bank[k]);
                assert (original.history_line[k] == mutant.history_line[k]);
            end
            if (original.candidate_valid[k]) begin
                assert (original.candidate_addr[k] == mutant.candidate_addr[k]);
            end
        end

        // history buffer, equal or waiting
        if (waiting) begin
            assert (original.history.slot_valid == 4'd0);
            assert (!terms_original && !terms_mutant);
            for (int i = 0; i < 4; i++) begin
                for (int j = 0; j < 4; j++) begin
                    if (j != i && mutant.history.slot_valid[i] && mutant.history.slot_valid[j]) begin
                        assert (mutant.history.slot_position[i][1:0] != mutant.history.slot_position[j][1:0]);
                    end
                end
                if (watch_slot[i]) begin
                    assert (shadow_original == {5'd0, mutant.history.slot_line[i]});
                end
            end
        end
        else begin
            for (int i = 0; i < 4; i++) begin
                if (original.history.slot_valid[i]) begin
                    assert (original.history.slot_position[i] == mutant.history.slot_position[i]);
                    assert (original.history.slot_line[i] == mutant.history.slot_line[i]);
                    for (int j = 0; j < 4; j++) begin
                        if (j != i && original.history.slot_valid[j]) begin
                            assert (original.history.slot_older[i][j] == mutant.history.slot_older[i][j]);
                        end
                    end
                end
            end
        end
        if (shadow_original != shadow_mutant) begin
            assert (waiting && (|watch_slot));
        end
    end

endmodule

// with GAP set, the check must fail: busy alone holds the gate open
module mutant106_lemma #(
    parameter bit GAP = 1'b0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             train,
    input  logic [33:0]      record_addr,
    input  logic             record_hit,
    input  logic [3:0][31:0] index_data,
    input  logic [3:0][38:0] history_data
);

    logic [1:0]       valid;
    logic [1:0][33:0] addr;
    logic [1:0][1:0]  confidence;
    logic             conflict;
    logic             done;

    temporal_engine original (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .record_hit          (record_hit),
        .candidate_valid     (valid),
        .candidate_addr      (addr),
        .candidate_confidence(confidence),
        .conflict            (conflict),
        .sweep_done          (done)
    );

    for (genvar b = 0; b < 4; b++) begin : cut
        assign original.bank[b].memory.macro.next_data = index_data[b];
        assign original.history.bank[b].memory.macro.next_data = history_data[b];
    end

    // any state, then reset
    logic       started = 1'b0;
    logic       terms;
    logic [3:0] bank_shared;

    always_ff @(posedge clk) started <= 1'b1;

    assign terms = original.sweeping | original.lookup_valid | original.lookup_refused
                 | (|original.read_valid) | original.read_index_refused | (|original.fetch_valid)
                 | original.conflict | (|original.candidate_valid) | (|original.bank_busy);

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            bank_shared[i] = 1'b0;
            for (int j = 0; j < 4; j++) begin
                if (j != i && original.history.slot_valid[i] && original.history.slot_valid[j]
                    && original.history.slot_position[i][1:0] == original.history.slot_position[j][1:0]) begin
                    bank_shared[i] = 1'b1;
                end
            end
        end
        if (!started) begin
            assume (reset);
        end
        else if (GAP) begin
            assert (terms || original.history.slot_valid == 4'd0);
        end
        else if (!terms) begin
            assert (bank_shared == 4'd0);
        end
    end

endmodule
