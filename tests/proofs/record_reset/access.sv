// proof that seed 3 mutant 14 changes no output, run by sh tests/proofs/record_reset/run.sh

// The other tasks model the mutant by inverting bit 3 of record_addr in each cycle after a reset cycle, with
// train, record_valid, record_hit and record_demand low there. This task proves that model against the mutant
// access_input, with every input free and shared.
module record_reset_access (
    input  logic        clk,
    input  logic        reset,
    input  logic        acc_valid,
    input  logic [33:0] acc_addr,
    input  logic [5:0]  acc_requester,
    input  logic        acc_hit,
    input  logic        acc_demand,
    input  logic [1:0]  acc_type,
    input  logic [3:0]  engine_enable,
    input  logic [3:0]  type_mask
);

    logic after_reset = 1'b0;

    always_ff @(posedge clk) after_reset <= reset;

    logic        valid_original, valid_mutant;
    logic [33:0] addr_original, addr_mutant;
    logic [5:0]  requester_original, requester_mutant;
    logic        hit_original, hit_mutant;
    logic        demand_original, demand_mutant;
    logic [3:0]  train_original, train_mutant;

    access_input original (
        .clk             (clk),
        .reset           (reset),
        .acc_valid       (acc_valid),
        .acc_addr        (acc_addr),
        .acc_requester   (acc_requester),
        .acc_hit         (acc_hit),
        .acc_demand      (acc_demand),
        .acc_type        (acc_type),
        .engine_enable   (engine_enable),
        .type_mask       (type_mask),
        .record_valid    (valid_original),
        .record_addr     (addr_original),
        .record_requester(requester_original),
        .record_hit      (hit_original),
        .record_demand   (demand_original),
        .train           (train_original)
    );

    access_input_mutant mutant (
        .clk             (clk),
        .reset           (reset),
        .acc_valid       (acc_valid),
        .acc_addr        (acc_addr),
        .acc_requester   (acc_requester),
        .acc_hit         (acc_hit),
        .acc_demand      (acc_demand),
        .acc_type        (acc_type),
        .engine_enable   (engine_enable),
        .type_mask       (type_mask),
        .record_valid    (valid_mutant),
        .record_addr     (addr_mutant),
        .record_requester(requester_mutant),
        .record_hit      (hit_mutant),
        .record_demand   (demand_mutant),
        .train           (train_mutant)
    );

    always_comb begin
        assert (valid_original == valid_mutant);
        assert (requester_original == requester_mutant);
        assert (hit_original == hit_mutant);
        assert (demand_original == demand_mutant);
        assert (train_original == train_mutant);
        assert (original.record_type == mutant.record_type);
        assert ((addr_original ^ addr_mutant) == (after_reset ? 34'h8 : 34'h0));
        if (after_reset) begin
            assert (!valid_original && !hit_original && !demand_original && train_original == 4'h0);
        end
    end

endmodule
