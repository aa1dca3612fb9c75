// run by sh tests/proofs/clock_gates/run.sh

// The stream engine and a copy whose clock gate stays open (seed 5 mutant 21, scan_en inverted at the gate's SE
// pin) start from one state with the same inputs and scan_en held low, as in function mode. Both keep equal
// trackers, valids and output valids in every cycle, and equal lines, offsets and confidences wherever the valid
// beside them is high. The engine has no macro, so nothing is cut.
module stream_gate_miter (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        train,
    input  logic [33:0] record_addr
);

    logic [1:0]       valid_original, valid_mutant;
    logic [1:0][33:0] addr_original, addr_mutant;
    logic [1:0][1:0]  confidence_original, confidence_mutant;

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

    stream_engine_mutant mutant (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .train               (train),
        .record_addr         (record_addr),
        .candidate_valid     (valid_mutant),
        .candidate_addr      (addr_mutant),
        .candidate_confidence(confidence_mutant)
    );

    always_comb begin
        assume (!scan_en);

        // ports
        assert (valid_original == valid_mutant);
        for (int k = 0; k < 2; k++) begin
            if (valid_original[k]) begin
                assert (addr_original[k] == addr_mutant[k]);
                assert (confidence_original[k] == confidence_mutant[k]);
            end
        end

        // trackers
        assert (original.tracker_valid == mutant.tracker_valid);
        assert (original.tracker_page == mutant.tracker_page);
        assert (original.tracker_offset == mutant.tracker_offset);
        assert (original.tracker_down == mutant.tracker_down);
        assert (original.tracker_confidence == mutant.tracker_confidence);
        assert (original.pointer == mutant.pointer);

        // step and candidate stages
        assert (original.step_valid == mutant.step_valid);
        if (original.step_valid) begin
            assert (original.step_line == mutant.step_line);
            assert (original.step_offset == mutant.step_offset);
            assert (original.step_down == mutant.step_down);
            assert (original.step_confidence == mutant.step_confidence);
        end
        for (int i = 0; i < 3; i++) begin
            assert (original.candidate_stage[i].valid == mutant.candidate_stage[i].valid);
            if (original.candidate_stage[i].valid != 2'b00) begin
                assert (original.candidate_stage[i] == mutant.candidate_stage[i]);
            end
        end
    end

endmodule
