// Census ring SRAM, ports only

// The read data has no driver. The sby script turns it into a free value
// each cycle, and the miter constrains it with its own memory model.
module sgm_sram_512x64 (
    input  logic        clk,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout
);

endmodule
