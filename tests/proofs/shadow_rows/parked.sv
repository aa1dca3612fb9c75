// run by sh tests/proofs/shadow_rows/run.sh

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

// The usefulness tracker and a copy whose bank-1 controller sets bit 26 of a row when it parks a write (seed 5
// mutant 5) start from one state with the same inputs. Every register but the row words is merged, so the two
// copies keep one control state, and the row words held in the controllers and macros may differ only in bits
// 31:24 of a way. The macros are cut: both copies read one row on one edge, so the original takes free data and
// the mutant the same data with those bits free, which is sound because every write is checked to keep the
// relation. The row update is cut as well. For inputs that are equal but for those bits of the row, both copies
// take one free result, the mutant with those bits of the new row free, which the spare task shows of the update.
module parked_check (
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
    input  logic [1:0][255:0] bank_data,
    input  logic [1:0][255:0] bank_spare,
    input  logic [1:0][259:0] update_data,
    input  logic [1:0][255:0] update_spare,
    input  logic [1:0][259:0] update_free_original,
    input  logic [1:0][259:0] update_free_mutant
);

    localparam logic [255:0] SPARE = {8{32'hff00_0000}};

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

    function automatic logic related(input logic [255:0] a, input logic [255:0] b);
        return ((a ^ b) & ~SPARE) == '0;
    endfunction

    for (genvar b = 0; b < 2; b++) begin : update
        logic same;
        assign same = {original.bank[b].update.demand, original.bank[b].update.tag, original.bank[b].update.engine,
                       original.bank[b].update.insert_rrpv}
                   == {mutant.bank[b].update.demand, mutant.bank[b].update.tag, mutant.bank[b].update.engine,
                       mutant.bank[b].update.insert_rrpv}
                   && related(original.bank[b].update.row, mutant.bank[b].update.row);
        assign original.bank[b].update.result = same ? update_data[b] : update_free_original[b];
        assign mutant.bank[b].update.result = same ? {(update_data[b][259:4] & ~SPARE) | (update_spare[b] & SPARE),
                                                      update_data[b][3:0]} : update_free_mutant[b];
    end

    for (genvar b = 0; b < 2; b++) begin : bank
        assign original.bank[b].memory.macro.next_data = bank_data[b];
        assign mutant.bank[b].memory.macro.next_data = (bank_data[b] & ~SPARE) | (bank_spare[b] & SPARE);

        always_comb begin
            assert (original.bank[b].sram_chip_enable == mutant.bank[b].sram_chip_enable);
            assert (original.bank[b].sram_write_enable == mutant.bank[b].sram_write_enable);
            assert (original.bank[b].sram_address == mutant.bank[b].sram_address);
            if (original.bank[b].sram_chip_enable && original.bank[b].sram_write_enable) begin
                assert (related(original.bank[b].sram_write_data, mutant.bank[b].sram_write_data));
            end

            // row words
            assert (related(original.bank[b].controller.pending_data, mutant.bank[b].controller.pending_data));
            assert (related(original.bank[b].controller.parked_data, mutant.bank[b].controller.parked_data));
            assert (related(original.bank[b].controller.forward_data_q,
                            mutant.bank[b].controller.forward_data_q));
            assert (related(original.row_data[b], mutant.row_data[b]));
        end
    end

    // ports
    always_comb begin
        assert (level_original == level_mutant);
        assert (choice_original == choice_mutant);
        assert (selector_original == selector_mutant);
        assert (done_original == done_mutant);
    end

endmodule
