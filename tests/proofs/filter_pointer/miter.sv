// proof that seed 5 mutant 15 changes no output of the issued filter, run by sh tests/proofs/filter_pointer/run.sh

// The mutant resets its write pointer to 4, so it fills the same FIFO turned by four entries. The proof holds every
// input of the two filters equal and free, with reset in the first cycle, and shows that the outputs stay equal and
// that each entry of the original equals the mutant's entry four places on, its address only while valid.
module filter_pointer_miter (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [7:0][33:0] lookup_addr,
    input  logic             write_valid,
    input  logic [33:0]      write_addr
);

    localparam int DEPTH = 16;

    logic [7:0]  hit_original, hit_mutant;
    logic        last_valid_original, last_valid_mutant;
    logic [33:0] last_addr_original, last_addr_mutant;

    issued_filter #(
        .DEPTH(DEPTH)
    ) original (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .lookup_addr(lookup_addr),
        .lookup_hit (hit_original),
        .write_valid(write_valid),
        .write_addr (write_addr),
        .last_valid (last_valid_original),
        .last_addr  (last_addr_original)
    );

    issued_filter_mutant #(
        .DEPTH(DEPTH)
    ) mutant (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .lookup_addr(lookup_addr),
        .lookup_hit (hit_mutant),
        .write_valid(write_valid),
        .write_addr (write_addr),
        .last_valid (last_valid_mutant),
        .last_addr  (last_addr_mutant)
    );

    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) begin
            assume (reset);
        end

        // ports
        assert (hit_original == hit_mutant);
        assert (last_valid_original == last_valid_mutant);
        assert (last_addr_original == last_addr_mutant);

        // entries four places on
        if (started) begin
            assert (mutant.write_pointer == original.write_pointer + 4'd4);
            for (int i = 0; i < DEPTH; i++) begin
                assert (mutant.entry_valid[(i + 4) % DEPTH] == original.entry_valid[i]);
                if (original.entry_valid[i]) begin
                    assert (mutant.entry_addr[(i + 4) % DEPTH] == original.entry_addr[i]);
                end
            end
        end
    end

endmodule
