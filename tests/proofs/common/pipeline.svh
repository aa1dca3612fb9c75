// PIPELINE_SAME(bank, live) is placed in an always_comb of a miter with copies original and mutant. The valids of
// the bank's table controller agree in both copies, each row and datum beside a high valid agrees, the ahead slot
// is only filled while live is high, and the forwarding flags and held data agree while live is high.
`define PIPELINE_SAME(bank, live) \
    assert (original.bank.controller.ahead_valid == mutant.bank.controller.ahead_valid); \
    assert (original.bank.controller.pending_valid == mutant.bank.controller.pending_valid); \
    assert (original.bank.controller.parked_valid == mutant.bank.controller.parked_valid); \
    if (original.bank.controller.ahead_valid) begin \
        assert (original.bank.controller.ahead_row == mutant.bank.controller.ahead_row); \
        assert (live); \
    end \
    if (original.bank.controller.pending_valid) begin \
        assert (original.bank.controller.pending_row == mutant.bank.controller.pending_row); \
        assert (original.bank.controller.pending_data == mutant.bank.controller.pending_data); \
    end \
    if (original.bank.controller.parked_valid) begin \
        assert (original.bank.controller.parked_row == mutant.bank.controller.parked_row); \
        assert (original.bank.controller.parked_data == mutant.bank.controller.parked_data); \
    end \
    if (live) begin \
        assert (original.bank.controller.forward_ahead_q == mutant.bank.controller.forward_ahead_q); \
        assert (original.bank.controller.forward_held_q == mutant.bank.controller.forward_held_q); \
        if (original.bank.controller.forward_held_q) begin \
            assert (original.bank.controller.forward_data_q == mutant.bank.controller.forward_data_q); \
        end \
    end
