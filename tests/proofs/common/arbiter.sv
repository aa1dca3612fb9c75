// Two arbiters at the block's filter depth share every input, except that each takes its own free address for a
// slot from FIRST_FREE up whose valid is low, and with FREE_CONFIDENCE its own free confidence too. Both start from
// one state with reset held in the first cycle. The ports and every register of the two stay equal, apart from the
// stage-6 copy of a free slot, which loads on every edge and is compared only while its valid is high. Why the
// other inputs are equal in both blocks is given by each proof that reads this product.
module arbiter_product #(
    parameter int FIRST_FREE = 0,
    parameter bit FREE_CONFIDENCE = 1'b1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [7:0]       slot_valid,
    input  logic [7:0][33:0] slot_addr,
    input  logic [7:0][1:0]  slot_confidence,
    input  logic [7:0][33:0] addr_free_original,
    input  logic [7:0][33:0] addr_free_mutant,
    input  logic [7:0][1:0]  confidence_free_original,
    input  logic [7:0][1:0]  confidence_free_mutant,
    input  logic [3:0]       engine_enable,
    input  logic [3:0]       engine_mask,
    input  logic [3:0][1:0]  accuracy_level,
    input  logic [1:0]       hint_level,
    input  logic             dueling_choice,
    input  logic [4:0]       credit_share,
    input  logic             window_end,
    input  logic             pf_ready
);

    // slots, free while invalid
    logic [7:0][33:0] addr_original, addr_mutant;
    logic [7:0][1:0]  confidence_original, confidence_mutant;
    logic [7:0]       addr_free, confidence_free;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            addr_free[slot] = slot >= FIRST_FREE && !slot_valid[slot];
            confidence_free[slot] = FREE_CONFIDENCE && addr_free[slot];
            addr_original[slot] = addr_free[slot] ? addr_free_original[slot] : slot_addr[slot];
            addr_mutant[slot] = addr_free[slot] ? addr_free_mutant[slot] : slot_addr[slot];
            confidence_original[slot] = confidence_free[slot] ? confidence_free_original[slot] : slot_confidence[slot];
            confidence_mutant[slot] = confidence_free[slot] ? confidence_free_mutant[slot] : slot_confidence[slot];
        end
    end

    logic        pf_valid_original, pf_valid_mutant;
    logic [33:0] pf_addr_original, pf_addr_mutant;
    logic [1:0]  pf_engine_original, pf_engine_mutant;
    logic [1:0]  pf_hint_original, pf_hint_mutant;
    logic        issue_valid_original, issue_valid_mutant;
    logic [33:0] issue_addr_original, issue_addr_mutant;
    logic [1:0]  issue_engine_original, issue_engine_mutant;

    candidate_arbiter original (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_addr      (addr_original),
        .slot_confidence(confidence_original),
        .engine_enable  (engine_enable),
        .engine_mask    (engine_mask),
        .accuracy_level (accuracy_level),
        .hint_level     (hint_level),
        .dueling_choice (dueling_choice),
        .credit_share   (credit_share),
        .window_end     (window_end),
        .pf_ready       (pf_ready),
        .pf_valid       (pf_valid_original),
        .pf_addr        (pf_addr_original),
        .pf_engine      (pf_engine_original),
        .pf_hint        (pf_hint_original),
        .issue_valid    (issue_valid_original),
        .issue_addr     (issue_addr_original),
        .issue_engine   (issue_engine_original)
    );

    candidate_arbiter mutant (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_addr      (addr_mutant),
        .slot_confidence(confidence_mutant),
        .engine_enable  (engine_enable),
        .engine_mask    (engine_mask),
        .accuracy_level (accuracy_level),
        .hint_level     (hint_level),
        .dueling_choice (dueling_choice),
        .credit_share   (credit_share),
        .window_end     (window_end),
        .pf_ready       (pf_ready),
        .pf_valid       (pf_valid_mutant),
        .pf_addr        (pf_addr_mutant),
        .pf_engine      (pf_engine_mutant),
        .pf_hint        (pf_hint_mutant),
        .issue_valid    (issue_valid_mutant),
        .issue_addr     (issue_addr_mutant),
        .issue_engine   (issue_engine_mutant)
    );

    // one shared state after reset
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) begin
            assume (reset);
        end

        // ports
        assert (pf_valid_original == pf_valid_mutant);
        assert (pf_addr_original == pf_addr_mutant);
        assert (pf_engine_original == pf_engine_mutant);
        assert (pf_hint_original == pf_hint_mutant);
        assert (issue_valid_original == issue_valid_mutant);
        assert (issue_addr_original == issue_addr_mutant);
        assert (issue_engine_original == issue_engine_mutant);

        // stage 6
        assert (original.candidate_valid == mutant.candidate_valid);
        for (int slot = 0; slot < 8; slot++) begin
            if (slot < FIRST_FREE || original.candidate_valid[slot]) begin
                assert (original.candidate_addr[slot] == mutant.candidate_addr[slot]);
            end
            if (!FREE_CONFIDENCE || slot < FIRST_FREE || original.candidate_valid[slot]) begin
                assert (original.candidate_confidence[slot] == mutant.candidate_confidence[slot]);
            end
        end

        // stage 8 set and credit
        assert (original.new_valid == mutant.new_valid);
        assert (original.held_valid == mutant.held_valid);
        assert (original.set_addr == mutant.set_addr);
        assert (original.set_rank == mutant.set_rank);
        assert (original.set_hint_low == mutant.set_hint_low);
        assert (original.credit == mutant.credit);

        // skid buffer
        assert (original.skid_valid == mutant.skid_valid);
        assert (original.skid_addr == mutant.skid_addr);
        assert (original.skid_engine == mutant.skid_engine);
        assert (original.skid_hint == mutant.skid_hint);

        // issued filter
        assert (original.filter.entry_valid == mutant.filter.entry_valid);
        assert (original.filter.entry_addr == mutant.filter.entry_addr);
        assert (original.filter.write_pointer == mutant.filter.write_pointer);
        assert (original.filter.last_valid == mutant.filter.last_valid);
        assert (original.filter.last_addr == mutant.filter.last_addr);
    end

endmodule
