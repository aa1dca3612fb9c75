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
module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    (* keep *) logic [63:0] next_data;
    always_ff @(posedge clk) rd_out <= next_data;
endmodule

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    (* keep *) logic [63:0] next_data;
    always_ff @(posedge clk) rd_out <= next_data;
endmodule

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    (* keep *) logic [31:0] next_data;
    always_ff @(posedge clk) rd_out <= next_data;
endmodule

module fakeram7_2048x39 (
    output logic [38:0] rd_out,
    input  logic [10:0] addr_in,
    input  logic        we_in,
    input  logic [38:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    (* keep *) logic [38:0] next_data;
    always_ff @(posedge clk) rd_out <= next_data;
endmodule

module fakeram7_64x256 (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);
    (* keep *) logic [255:0] next_data;
    always_ff @(posedge clk) rd_out <= next_data;
endmodule
