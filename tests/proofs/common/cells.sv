// cell and macro models read by every proof under tests/proofs

// ungate.py turns every flop behind this cell into an enabled flop on CLK
// the cell's latch holds the enable while CLK is high, so an enable sampled at the edge is exact
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    assign GCLK = CLK & (ENA | SE);
endmodule

// cut macros, the miter drives next_data
`define CUT_MACRO(name, address, data) \
    module name ( \
        output logic [data-1:0]    rd_out, \
        input  logic [address-1:0] addr_in, \
        input  logic               we_in, \
        input  logic [data-1:0]    wd_in, \
        input  logic               clk, \
        input  logic               ce_in \
    ); \
        (* keep *) logic [data-1:0] next_data; \
        always_ff @(posedge clk) rd_out <= next_data; \
    endmodule

`CUT_MACRO(fakeram7_128x64, 7, 64)
`CUT_MACRO(fakeram_256x64, 8, 64)
`CUT_MACRO(fakeram7_256x32, 8, 32)
`CUT_MACRO(fakeram7_2048x39, 11, 39)
`CUT_MACRO(fakeram7_64x256, 6, 256)
