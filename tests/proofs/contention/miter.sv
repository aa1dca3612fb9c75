// proof that seed 4 mutant 2 changes no output of the issue throttle, run by sh tests/proofs/contention/run.sh

// The mutant compares the backpressure with the occupancy level less its bit 0. The two compares differ only where
// the backpressure equals an odd occupancy level, and there both arms load the same value. Every input is free and
// shared, reset included, and both copies start from zeros.
module contention_miter (
    input  logic            clk,
    input  logic            reset,
    input  logic [5:0]      dq_occupancy,
    input  logic [1:0]      mem_backpressure,
    input  logic [2:0][5:0] occupancy_threshold,
    input  logic [3:0][4:0] issue_share,
    input  logic [3:0][1:0] min_level,
    input  logic [3:0][1:0] accuracy_level
);

    logic [3:0] mask_original, mask_mutant;
    logic [4:0] share_original, share_mutant;
    logic       window_end_original, window_end_mutant;

    issue_throttle original (
        .clk                (clk),
        .reset              (reset),
        .dq_occupancy       (dq_occupancy),
        .mem_backpressure   (mem_backpressure),
        .occupancy_threshold(occupancy_threshold),
        .issue_share        (issue_share),
        .min_level          (min_level),
        .accuracy_level     (accuracy_level),
        .engine_mask        (mask_original),
        .credit_share       (share_original),
        .window_end         (window_end_original)
    );

    issue_throttle_mutant mutant (
        .clk                (clk),
        .reset              (reset),
        .dq_occupancy       (dq_occupancy),
        .mem_backpressure   (mem_backpressure),
        .occupancy_threshold(occupancy_threshold),
        .issue_share        (issue_share),
        .min_level          (min_level),
        .accuracy_level     (accuracy_level),
        .engine_mask        (mask_mutant),
        .credit_share       (share_mutant),
        .window_end         (window_end_mutant)
    );

    always_comb begin
        // ports
        assert (mask_original == mask_mutant);
        assert (share_original == share_mutant);
        assert (window_end_original == window_end_mutant);

        // registers
        assert (original.occupancy == mutant.occupancy);
        assert (original.backpressure == mutant.backpressure);
        assert (original.contention_level == mutant.contention_level);
        assert (original.window_count == mutant.window_count);
    end

endmodule
