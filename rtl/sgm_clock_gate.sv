// Integrated clock gate

module sgm_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gclk
);

    // kit latch-based gate; the test enable opens it in scan
    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gclk)
    );

endmodule
