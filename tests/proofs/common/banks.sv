// The four cut macros of an engine's table in a product of two copies, original and mutant. A read that both copies
// make at one row on one edge returns shared free data, and any other read free data of its own copy. One watched
// row {row, bank}, free in the first cycle and then held, is followed in each copy from the writes of that copy.
// Both copies must return one value whenever they read the watched row together, which makes the sharing sound
// because the row is free. Whether the watched copies may differ is left to the miter.
module bank_product #(
    parameter  int ROW_BITS = 7,
    parameter  int WIDTH = 35,
    parameter  int MACRO_WIDTH = 64,
    localparam int WATCH_BITS = ROW_BITS + 2
) (
    input  logic                            clk,
    input  logic [3:0]                      access_original,
    input  logic [3:0]                      access_mutant,
    input  logic [3:0]                      write_original,
    input  logic [3:0]                      write_mutant,
    input  logic [3:0][ROW_BITS-1:0]        row_original,
    input  logic [3:0][ROW_BITS-1:0]        row_mutant,
    input  logic [3:0][WIDTH-1:0]           data_original,
    input  logic [3:0][WIDTH-1:0]           data_mutant,
    input  logic [3:0][WIDTH-1:0]           bank_shared,
    input  logic [3:0][WIDTH-1:0]           bank_free_original,
    input  logic [3:0][WIDTH-1:0]           bank_free_mutant,
    input  logic [WATCH_BITS-1:0]           watch_start,
    input  logic [WIDTH-1:0]                shadow_start,
    output logic [3:0][MACRO_WIDTH-1:0]     next_original,
    output logic [3:0][MACRO_WIDTH-1:0]     next_mutant,
    output logic [WATCH_BITS-1:0]           watch,
    output logic [WIDTH-1:0]                shadow_original,
    output logic [WIDTH-1:0]                shadow_mutant
);

    logic                  started;
    logic [WATCH_BITS-1:0] watch_held;
    logic [WIDTH-1:0]      shadow_original_held, shadow_mutant_held;

    assign watch = started ? watch_held : watch_start;
    assign shadow_original = started ? shadow_original_held : shadow_start;
    assign shadow_mutant = started ? shadow_mutant_held : shadow_start;

    logic [3:0] matched;
    logic [3:0] watched;

    for (genvar b = 0; b < 4; b++) begin : bank
        assign matched[b] = access_original[b] & access_mutant[b] & (row_original[b] == row_mutant[b]);
        assign watched[b] = watch[1:0] == 2'(b) && row_original[b] == watch[WATCH_BITS-1:2];

        // a macro returns the old row, also when it writes
        assign next_original[b] = MACRO_WIDTH'(!matched[b] ? bank_free_original[b]
                                             : watched[b] ? shadow_original
                                             : bank_shared[b]);
        assign next_mutant[b] = MACRO_WIDTH'(!matched[b] ? bank_free_mutant[b]
                                           : watched[b] ? shadow_mutant
                                           : bank_shared[b]);
    end

    always_ff @(posedge clk) begin
        started <= 1'b1;
        watch_held <= watch;
        shadow_original_held <= shadow_original;
        shadow_mutant_held <= shadow_mutant;
        for (int b = 0; b < 4; b++) begin
            if (write_original[b] && watched[b]) begin
                shadow_original_held <= data_original[b];
            end
            if (write_mutant[b] && watch[1:0] == 2'(b) && row_mutant[b] == watch[WATCH_BITS-1:2]) begin
                shadow_mutant_held <= data_mutant[b];
            end
        end
    end

    // reads of the watched row see one value, a write returns data that nothing takes
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (matched[b] && watched[b] && !write_original[b]) begin
                assert (shadow_original == shadow_mutant);
            end
        end
    end

endmodule
