// proof that seed 3 mutant 14 changes no output, run by sh tests/proofs/record_reset/run.sh

// a macro of each copy makes the same access on every open edge
module macro_pair #(
    parameter int ADDRESS = 8,
    parameter int DATA = 32
) (
    input  logic               open_original,
    input  logic               chip_enable_original,
    input  logic               write_enable_original,
    input  logic [ADDRESS-1:0] address_original,
    input  logic [DATA-1:0]    data_original,
    input  logic               open_mutant,
    input  logic               chip_enable_mutant,
    input  logic               write_enable_mutant,
    input  logic [ADDRESS-1:0] address_mutant,
    input  logic [DATA-1:0]    data_mutant
);

    logic access_original, access_mutant;

    assign access_original = open_original & chip_enable_original;
    assign access_mutant = open_mutant & chip_enable_mutant;

    always_comb begin
        assert (access_original == access_mutant);
        if (access_original) begin
            assert (write_enable_original == write_enable_mutant);
            assert (address_original == address_mutant);
            if (write_enable_original) begin
                assert (data_original == data_mutant);
            end
        end
    end

endmodule

// a macro_pair on one macro of both copies
`define MACRO_PAIR(instance, macro, address, data) \
    macro_pair #( \
        .ADDRESS(address), \
        .DATA   (data) \
    ) instance ( \
        .open_original        (open_original), \
        .chip_enable_original (original.macro.ce_in), \
        .write_enable_original(original.macro.we_in), \
        .address_original     (original.macro.addr_in), \
        .data_original        (original.macro.wd_in), \
        .open_mutant          (open_mutant), \
        .chip_enable_mutant   (mutant.macro.ce_in), \
        .write_enable_mutant  (mutant.macro.we_in), \
        .address_mutant       (mutant.macro.addr_in), \
        .data_mutant          (mutant.macro.wd_in) \
    )

`define SAME(name) assert (original.name == mutant.name)

// every register of a table controller and its macro
`define SAME_BANK(bank) \
    `SAME(bank.memory.macro.rd_out); \
    `SAME(bank.controller.ahead_valid); \
    `SAME(bank.controller.ahead_row); \
    `SAME(bank.controller.pending_valid); \
    `SAME(bank.controller.pending_row); \
    `SAME(bank.controller.pending_data); \
    `SAME(bank.controller.parked_valid); \
    `SAME(bank.controller.parked_row); \
    `SAME(bank.controller.parked_data); \
    `SAME(bank.controller.forward_ahead_q); \
    `SAME(bank.controller.forward_held_q); \
    `SAME(bank.controller.forward_data_q)

// The mutant copy of an engine sees record_addr with bit 3 inverted in each cycle after a reset cycle, where
// train and record_hit are low (the access task proves this model). Every other input is shared and free. Both
// copies make the same macro accesses, so both macros hold the same rows, and a read returns one free value to both.
// The proof shows that valid, conflict and sweep_done stay equal, and the address and confidence while valid.
// Reset starts a sweep in every engine with tables, so the inverted bit reaches only data registers whose valid is
// low, within the first five cycles of the sweep. In the stream engine it stays in step and candidate data while
// their valid is low. It is read from the top, not proved, that record_addr goes only to the four engines and the
// usefulness tracker, and that the engines' candidates go only to the arbiter.
module record_reset_engine #(
    parameter int ENGINE = 0
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    input  logic              train,
    input  logic [33:0]       record_addr,
    input  logic [5:0]        record_requester,
    input  logic              record_hit,
    input  logic [3:0][63:0]  bank_read,
    input  logic [3:0][38:0]  history_read
);

    logic after_reset = 1'b0;

    always_ff @(posedge clk) after_reset <= reset;

    logic [33:0] record_addr_mutant;

    assign record_addr_mutant = record_addr ^ {30'd0, after_reset, 3'd0};

    always_comb begin
        if (after_reset) begin
            assume (!train);
            assume (!record_hit);
        end
    end

    logic [1:0]       valid_original, valid_mutant;
    logic [1:0][33:0] addr_original, addr_mutant;
    logic [1:0][1:0]  confidence_original, confidence_mutant;
    logic             conflict_original, conflict_mutant;
    logic             done_original, done_mutant;
    logic             open_original, open_mutant;

    if (ENGINE == 0) begin : stride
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
            .record_addr         (record_addr_mutant),
            .record_requester    (record_requester),
            .candidate_valid     (valid_mutant),
            .candidate_addr      (addr_mutant),
            .candidate_confidence(confidence_mutant),
            .conflict            (conflict_mutant),
            .sweep_done          (done_mutant)
        );

        assign open_original = original.gate_enable | scan_en;
        assign open_mutant = mutant.gate_enable | scan_en;

        // the inverted bit moves down the pipeline in the first cycles of the sweep
        always_comb begin
            if (after_reset) begin
                assert (original.sweeping && original.sweep_row == 7'd0);
            end
            `SAME(sweeping);
            `SAME(sweep_row);
            `SAME(lookup_valid);
            `SAME(conflict);
            `SAME(lookup_requester);
            assert (((original.lookup_addr ^ mutant.lookup_addr) & ~34'h8) == 34'h0);
            if (original.lookup_addr != mutant.lookup_addr) begin
                assert (original.sweeping && original.sweep_row == 7'd1);
            end
            for (int s = 0; s < 3; s++) begin
                `SAME(candidate_stage[s].valid);
                `SAME(candidate_stage[s].page);
                `SAME(candidate_stage[s].confidence);
                if (original.candidate_stage[s] != mutant.candidate_stage[s]) begin
                    assert (original.sweeping && original.sweep_row == 7'(s + 2));
                    assert (original.candidate_stage[s].valid == 2'b00);
                end
            end
        end

        for (genvar b = 0; b < 4; b++) begin : bank
            assign original.bank[b].memory.macro.next_data = bank_read[b];
            assign mutant.bank[b].memory.macro.next_data = bank_read[b];

            always_comb begin
                `SAME_BANK(bank[b]);
            end

            `MACRO_PAIR(pair, bank[b].memory.macro, 7, 64);
        end
    end
    else if (ENGINE == 1) begin : stream
        stream_engine original (
            .clk                 (clk),
            .reset               (reset),
            .scan_en             (scan_en),
            .train               (train),
            .record_addr         (record_addr),
            .candidate_valid     (valid_original),
            .candidate_addr      (addr_original),
            .candidate_confidence(confidence_original)
        );

        stream_engine mutant (
            .clk                 (clk),
            .reset               (reset),
            .scan_en             (scan_en),
            .train               (train),
            .record_addr         (record_addr_mutant),
            .candidate_valid     (valid_mutant),
            .candidate_addr      (addr_mutant),
            .candidate_confidence(confidence_mutant)
        );

        // outside the step and candidate registers, which differ only while invalid, the copies are equal
        always_comb begin
            `SAME(tracker_valid);
            `SAME(tracker_page);
            `SAME(tracker_offset);
            `SAME(tracker_down);
            `SAME(tracker_confidence);
            `SAME(pointer);
            `SAME(step_valid);
            `SAME(step_line);
            if (original.step_valid) begin
                `SAME(step_offset);
                `SAME(step_down);
                `SAME(step_confidence);
            end
            for (int s = 0; s < 3; s++) begin
                `SAME(candidate_stage[s].valid);
                `SAME(candidate_stage[s].line);
                if (original.candidate_stage[s].valid != 2'b00) begin
                    `SAME(candidate_stage[s].offset);
                    `SAME(candidate_stage[s].confidence);
                end
            end
        end

        assign conflict_original = 1'b0;
        assign conflict_mutant = 1'b0;
        assign done_original = 1'b1;
        assign done_mutant = 1'b1;
        assign open_original = original.gate_enable | scan_en;
        assign open_mutant = mutant.gate_enable | scan_en;
    end
    else if (ENGINE == 2) begin : spatial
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
            .record_addr         (record_addr_mutant),
            .candidate_valid     (valid_mutant),
            .candidate_addr      (addr_mutant),
            .candidate_confidence(confidence_mutant),
            .conflict            (conflict_mutant),
            .sweep_done          (done_mutant)
        );

        assign open_original = original.gate_enable | scan_en;
        assign open_mutant = mutant.gate_enable | scan_en;

        always_comb begin
            if (after_reset) begin
                assert (original.sweeping && original.sweep_row == 8'd0);
            end
            `SAME(sweeping);
            `SAME(sweep_row);
            `SAME(lookup_valid);
            `SAME(conflict);
            assert (((original.lookup_addr ^ mutant.lookup_addr) & ~34'h8) == 34'h0);
            if (original.lookup_addr != mutant.lookup_addr) begin
                assert (original.sweeping && original.sweep_row == 8'd1);
            end
            `SAME(found.valid);
            `SAME(found.region);
            `SAME(found_footprint);
            if (original.found != mutant.found) begin
                assert (original.sweeping && original.sweep_row == 8'd2 && original.found.valid == 2'b00);
            end
            for (int s = 0; s < 2; s++) begin
                `SAME(transport[s].lines.valid);
                `SAME(transport[s].lines.region);
                `SAME(transport[s].confidence);
                if (original.transport[s] != mutant.transport[s]) begin
                    assert (original.sweeping && original.sweep_row == 8'(s + 3));
                    assert (original.transport[s].lines.valid == 2'b00);
                end
            end
        end

        for (genvar b = 0; b < 4; b++) begin : bank
            assign original.bank[b].memory.macro.next_data = bank_read[b];
            assign mutant.bank[b].memory.macro.next_data = bank_read[b];

            always_comb begin
                `SAME_BANK(bank[b]);
            end

            `MACRO_PAIR(pair, bank[b].memory.macro, 8, 64);
        end
    end
    else begin : temporal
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

        temporal_engine mutant (
            .clk                 (clk),
            .reset               (reset),
            .scan_en             (scan_en),
            .train               (train),
            .record_addr         (record_addr_mutant),
            .record_hit          (record_hit),
            .candidate_valid     (valid_mutant),
            .candidate_addr      (addr_mutant),
            .candidate_confidence(confidence_mutant),
            .conflict            (conflict_mutant),
            .sweep_done          (done_mutant)
        );

        assign open_original = original.gate_enable | scan_en;
        assign open_mutant = mutant.gate_enable | scan_en;

        always_comb begin
            if (after_reset) begin
                assert (original.sweeping && original.sweep_row == 8'd0);
            end
            `SAME(sweeping);
            `SAME(sweep_row);
            `SAME(lookup_valid);
            `SAME(lookup_refused);
            assert (((original.lookup_addr ^ mutant.lookup_addr) & ~34'h8) == 34'h0);
            if (original.lookup_addr != mutant.lookup_addr) begin
                assert (original.sweeping && original.sweep_row == 8'd1);
            end
            `SAME(head);
            `SAME(read_valid);
            `SAME(read_index_refused);
            `SAME(fetch_valid);
            `SAME(conflict);
            `SAME(candidate_valid);
            `SAME(candidate_addr);

            // history ring
            `SAME(history.slot_valid);
            `SAME(history.slot_position);
            `SAME(history.slot_line);
            `SAME(history.slot_older);
            `SAME(history.read_position);
            `SAME(history.read_match);
            `SAME(history.fetch_buffered);
            `SAME(history.fetch_line);
            `SAME(history.fetch_bank);
        end

        for (genvar b = 0; b < 4; b++) begin : bank
            assign original.bank[b].memory.macro.next_data = bank_read[b][31:0];
            assign mutant.bank[b].memory.macro.next_data = bank_read[b][31:0];
            assign original.history.bank[b].memory.macro.next_data = history_read[b];
            assign mutant.history.bank[b].memory.macro.next_data = history_read[b];

            always_comb begin
                `SAME_BANK(bank[b]);
                `SAME(history.bank[b].memory.macro.rd_out);
            end

            `MACRO_PAIR(pair, bank[b].memory.macro, 8, 32);

            `MACRO_PAIR(history_pair, history.bank[b].memory.macro, 11, 39);
        end
    end

    // ports
    always_comb begin
        assert (open_original == open_mutant);
        assert (valid_original == valid_mutant);
        assert (conflict_original == conflict_mutant);
        assert (done_original == done_mutant);
        for (int k = 0; k < 2; k++) begin
            if (valid_original[k]) begin
                assert (addr_original[k] == addr_mutant[k]);
                assert (confidence_original[k] == confidence_mutant[k]);
            end
        end
    end

endmodule
