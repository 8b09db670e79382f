// Offset table SRAM, ports only

// The read data has no driver. The sby script turns it into a free value
// each cycle, and the miter constrains it with its own memory model.
module sgm_sram_512x32 (
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    input  logic [31:0] bm,
    output logic [31:0] dout
);

endmodule
