// Clock gate cell for formal runs

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic open_gate;

    always_latch
        if (!CLK)
            open_gate = GATE | SCE;

    assign GCLK = CLK & open_gate;

endmodule
