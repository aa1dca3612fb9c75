// proof that seed 2 mutants 2 and 24 change no output, run by sh tests/proofs/shadow_rows/run.sh

// Two copies of every shadow row are related, and the row update is checked to keep the relation and to give
// equal results. Between updates a row is only moved whole (parked, forwarded, written to and read from its
// macro), so the relation then holds for every copy from the sweep's zero rows on.
//
// Mutant 2 sets the engine field of a demand line in bank 1. That field is read only for a prefetched way, and
// a demand line is never prefetched, so the copies may differ in the engine field of a way that is not prefetched.
// Mutant 24 inverts bit 30 of some words written to bank 0. Bits 31:24 of a way are read by nothing, so the
// copies may differ there.
module shadow_rows_check #(
    parameter bit ENGINE_FREE = 1'b0
) (
    input  logic             demand,
    input  logic [16:0]      tag,
    input  logic [1:0]       engine,
    input  logic [1:0]       insert_rrpv,
    input  logic [7:0][31:0] row_original,
    input  logic [7:0][31:0] row_mutant
);

    logic [7:0][31:0] new_original, new_mutant;
    logic             hit_original, hit_mutant;
    logic             credit_original, credit_mutant;
    logic [1:0]       engine_original, engine_mutant;

    shadow_row_update original (
        .demand       (demand),
        .tag          (tag),
        .engine       (engine),
        .insert_rrpv  (insert_rrpv),
        .row          (row_original),
        .new_row      (new_original),
        .hit          (hit_original),
        .credit       (credit_original),
        .credit_engine(engine_original)
    );

    generate
        if (ENGINE_FREE) begin : engine_free
            shadow_row_update_mutant mutant (
                .demand       (demand),
                .tag          (tag),
                .engine       (engine),
                .insert_rrpv  (insert_rrpv),
                .row          (row_mutant),
                .new_row      (new_mutant),
                .hit          (hit_mutant),
                .credit       (credit_mutant),
                .credit_engine(engine_mutant)
            );
        end
        else begin : spare_free
            shadow_row_update mutant (
                .demand       (demand),
                .tag          (tag),
                .engine       (engine),
                .insert_rrpv  (insert_rrpv),
                .row          (row_mutant),
                .new_row      (new_mutant),
                .hit          (hit_mutant),
                .credit       (credit_mutant),
                .credit_engine(engine_mutant)
            );
        end
    endgenerate

    // bits that may differ in one way
    function automatic logic [31:0] free_bits(input logic [31:0] way);
        if (ENGINE_FREE) begin
            return way[18] ? 32'h0 : 32'h0030_0000;
        end
        return 32'hff00_0000;
    endfunction

    function automatic logic related(input logic [7:0][31:0] a, input logic [7:0][31:0] b);
        related = 1'b1;
        for (int w = 0; w < 8; w++) begin
            if (((a[w] ^ b[w]) & ~free_bits(a[w])) != 32'h0) begin
                related = 1'b0;
            end
        end
    endfunction

    always_comb begin
        assume (related(row_original, row_mutant));

        assert (hit_original == hit_mutant);
        assert (credit_original == credit_mutant);
        // A line is written into a way only when it misses in the row, so two valid ways never hold one tag and
        // at most one way matches. Yices, abc pdr and yosys sat each ran for minutes on that rule without an
        // answer, so it is a condition here and not proved.
        if (credit_original && (original.way_match & (original.way_match - 8'd1)) == 8'd0) begin
            assert (engine_original == engine_mutant);
        end
        assert (related(new_original, new_mutant));
    end

endmodule

