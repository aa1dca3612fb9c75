// run by sh tests/proofs/clock_gates/run.sh

`include "pipeline.svh"

// cut row update, the miter drives result
module shadow_row_update (
    input  logic             demand,
    input  logic [16:0]      tag,
    input  logic [1:0]       engine,
    input  logic [1:0]       insert_rrpv,
    input  logic [7:0][31:0] row,
    output logic [7:0][31:0] new_row,
    output logic             hit,
    output logic             credit,
    output logic [1:0]       credit_engine
);
    (* keep *) logic [259:0] result;
    assign {new_row, hit, credit, credit_engine} = result;
endmodule

// The usefulness tracker and a copy whose clock gate stays open (seed 3 mutant 21, scan_en inverted at the gate's
// SE pin) start from one state with the same inputs and scan_en held low, as in function mode. Both keep equal
// outputs, sweep state, queue, stage valids, counts and bank pipelines in every cycle, and equal staged lines and
// rows wherever the valid beside them is high. The two macros and the row update are cut: a read that both copies
// make at one row on one edge, or an update of equal inputs, gives shared free data and anything else free data in
// each copy, which is sound because the writes are proved equal and the update is pure logic.
module usefulness_gate_miter (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    input  logic              record_valid,
    input  logic              record_demand,
    input  logic [33:0]       record_addr,
    input  logic              issue_valid,
    input  logic [33:0]       issue_addr,
    input  logic [1:0]        issue_engine,
    input  logic [3:0]        engine_mask,
    input  logic [1:0]        hint_level,
    input  logic [1:0][255:0] bank_shared,
    input  logic [1:0][255:0] bank_free_original,
    input  logic [1:0][255:0] bank_free_mutant,
    input  logic [1:0][259:0] update_shared,
    input  logic [1:0][259:0] update_free_original,
    input  logic [1:0][259:0] update_free_mutant
);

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

    usefulness_tracker_mutant mutant (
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
        .accuracy_level  (level_mutant),
        .dueling_choice  (choice_mutant),
        .dueling_selector(selector_mutant),
        .sweep_done      (done_mutant)
    );

    // banks
    logic [1:0]      access_original, access_mutant;
    logic [1:0]      write_original, write_mutant;
    logic [1:0][5:0] row_original, row_mutant;
    logic [1:0]      matched;

    for (genvar b = 0; b < 2; b++) begin : bank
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

    // row updates
    for (genvar b = 0; b < 2; b++) begin : update
        logic same;
        assign same = {original.bank[b].update.demand, original.bank[b].update.tag, original.bank[b].update.engine,
                       original.bank[b].update.insert_rrpv, original.bank[b].update.row}
                   == {mutant.bank[b].update.demand, mutant.bank[b].update.tag, mutant.bank[b].update.engine,
                       mutant.bank[b].update.insert_rrpv, mutant.bank[b].update.row};
        assign original.bank[b].update.result = same ? update_shared[b] : update_free_original[b];
        assign mutant.bank[b].update.result = same ? update_shared[b] : update_free_mutant[b];
    end

    // bank writes, pipelines and staged rows
    for (genvar b = 0; b < 2; b++) begin : controller_check
        always_comb begin
            if (write_original[b]) begin
                assert (row_original[b] == row_mutant[b]);
                assert (original.bank[b].sram_write_data == mutant.bank[b].sram_write_data);
            end
            `PIPELINE_SAME(bank[b], original.stage_valid[b]);
            if (original.stage_valid[b]) begin
                assert (original.stage_demand[b] == mutant.stage_demand[b]);
                assert (original.stage_tag[b] == mutant.stage_tag[b]);
                assert (original.stage_engine == mutant.stage_engine);
                assert (original.row_data[b] == mutant.row_data[b]);
            end
        end
    end

    always_comb begin
        assume (!scan_en);

        // ports
        assert (level_original == level_mutant);
        assert (choice_original == choice_mutant);
        assert (selector_original == selector_mutant);
        assert (done_original == done_mutant);

        // sweep, queue, stage valids and counts
        assert (write_original == write_mutant);
        assert (original.sweep_active == mutant.sweep_active);
        assert (original.sweep_row == mutant.sweep_row);
        assert (original.queue_line == mutant.queue_line);
        assert (original.queue_engine == mutant.queue_engine);
        assert (original.queue_head == mutant.queue_head);
        assert (original.queue_tail == mutant.queue_tail);
        assert (original.queue_count == mutant.queue_count);
        assert (original.stage_valid == mutant.stage_valid);
        assert (original.epoch_count == mutant.epoch_count);
        assert (original.barred == mutant.barred);
        assert (original.useful_count == mutant.useful_count);
        assert (original.issued_count == mutant.issued_count);
    end

endmodule
