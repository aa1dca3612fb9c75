// proof that seed 3 mutant 14 changes no output, run by sh tests/proofs/record_reset/run.sh

// The mutant copy of the usefulness tracker sees record_addr with bit 3 inverted in each cycle after a reset
// cycle, where access_input gives record_valid and record_demand low. Every other input is shared and free, and
// a macro read returns one free value to both copies. The proof shows that every register of the two copies,
// the macros' read registers included, stays equal, and that both make the same macro accesses.
module record_reset_usefulness (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             record_valid,
    input  logic             record_demand,
    input  logic [33:0]      record_addr,
    input  logic             issue_valid,
    input  logic [33:0]      issue_addr,
    input  logic [1:0]       issue_engine,
    input  logic [3:0]       engine_mask,
    input  logic [1:0]       hint_level,
    input  logic [1:0][255:0] bank_read
);

    logic after_reset = 1'b0;

    always_ff @(posedge clk) after_reset <= reset;

    logic [33:0] record_addr_mutant;

    assign record_addr_mutant = record_addr ^ {30'd0, after_reset, 3'd0};

    always_comb begin
        if (after_reset) begin
            assume (!record_valid);
            assume (!record_demand);
        end
    end

    logic [3:0][1:0] level_original, level_mutant;
    logic            choice_original, choice_mutant;
    logic [9:0]      selector_original, selector_mutant;
    logic            done_original, done_mutant;

    usefulness_tracker original (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .record_valid    (record_valid),
        .record_demand   (record_demand),
        .record_addr     (record_addr),
        .issue_valid     (issue_valid),
        .issue_addr      (issue_addr),
        .issue_engine    (issue_engine),
        .engine_mask     (engine_mask),
        .hint_level      (hint_level),
        .accuracy_level  (level_original),
        .dueling_choice  (choice_original),
        .dueling_selector(selector_original),
        .sweep_done      (done_original)
    );

    usefulness_tracker mutant (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .record_valid    (record_valid),
        .record_demand   (record_demand),
        .record_addr     (record_addr_mutant),
        .issue_valid     (issue_valid),
        .issue_addr      (issue_addr),
        .issue_engine    (issue_engine),
        .engine_mask     (engine_mask),
        .hint_level      (hint_level),
        .accuracy_level  (level_mutant),
        .dueling_choice  (choice_mutant),
        .dueling_selector(selector_mutant),
        .sweep_done      (done_mutant)
    );

    logic open_original, open_mutant;

    assign open_original = original.gate_enable | scan_en;
    assign open_mutant = mutant.gate_enable | scan_en;

    for (genvar b = 0; b < 2; b++) begin : bank
        assign original.bank[b].memory.macro.next_data = bank_read[b];
        assign mutant.bank[b].memory.macro.next_data = bank_read[b];

        always_comb begin
            assert (original.bank[b].memory.macro.rd_out == mutant.bank[b].memory.macro.rd_out);
            assert ((open_original && original.bank[b].memory.macro.ce_in)
                    == (open_mutant && mutant.bank[b].memory.macro.ce_in));
            if (open_original && original.bank[b].memory.macro.ce_in) begin
                assert (original.bank[b].memory.macro.we_in == mutant.bank[b].memory.macro.we_in);
                assert (original.bank[b].memory.macro.addr_in == mutant.bank[b].memory.macro.addr_in);
                assert (original.bank[b].memory.macro.wd_in == mutant.bank[b].memory.macro.wd_in);
            end

            // controller
            assert (original.bank[b].controller.ahead_valid == mutant.bank[b].controller.ahead_valid);
            assert (original.bank[b].controller.ahead_row == mutant.bank[b].controller.ahead_row);
            assert (original.bank[b].controller.pending_valid == mutant.bank[b].controller.pending_valid);
            assert (original.bank[b].controller.pending_row == mutant.bank[b].controller.pending_row);
            assert (original.bank[b].controller.pending_data == mutant.bank[b].controller.pending_data);
            assert (original.bank[b].controller.parked_valid == mutant.bank[b].controller.parked_valid);
            assert (original.bank[b].controller.parked_row == mutant.bank[b].controller.parked_row);
            assert (original.bank[b].controller.parked_data == mutant.bank[b].controller.parked_data);
            assert (original.bank[b].controller.forward_ahead_q == mutant.bank[b].controller.forward_ahead_q);
            assert (original.bank[b].controller.forward_held_q == mutant.bank[b].controller.forward_held_q);
            assert (original.bank[b].controller.forward_data_q == mutant.bank[b].controller.forward_data_q);
        end
    end

    always_comb begin
        // ports
        assert (level_original == level_mutant);
        assert (choice_original == choice_mutant);
        assert (selector_original == selector_mutant);
        assert (done_original == done_mutant);

        // registers
        assert (open_original == open_mutant);
        assert (original.sweep_active == mutant.sweep_active);
        assert (original.sweep_row == mutant.sweep_row);
        assert (original.queue_line == mutant.queue_line);
        assert (original.queue_engine == mutant.queue_engine);
        assert (original.queue_head == mutant.queue_head);
        assert (original.queue_tail == mutant.queue_tail);
        assert (original.queue_count == mutant.queue_count);
        assert (original.stage_valid == mutant.stage_valid);
        assert (original.stage_demand == mutant.stage_demand);
        assert (original.stage_tag == mutant.stage_tag);
        assert (original.stage_engine == mutant.stage_engine);
        assert (original.epoch_count == mutant.epoch_count);
        assert (original.barred == mutant.barred);
        assert (original.useful_count == mutant.useful_count);
        assert (original.issued_count == mutant.issued_count);
    end

endmodule
