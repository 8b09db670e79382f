// Reset synchronizer

module sgm_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_n,
    output logic rst_sync_n,
    output logic rst_port_n
);

    logic stage1;
    logic stage2;
    logic assert1;
    logic assert2;

    // asynchronous assertion, two-stage release
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The second output asserts on a clock edge as well, two edges after the
    // raw reset falls, so flops that launch into another domain, a macro or a
    // port never change inside the receiver's sampling window.
    always_ff @(posedge clk) begin
        assert1 <= stage2;
        assert2 <= assert1;
    end

    // Port handshake flops clear on the second edge, one edge before the
    // second output, so a port stops taking transfers on the edge on which
    // the logic behind it enters reset. They are released with the second
    // output.
    assign rst_n      = test_mode ? rst_in_n : stage2;
    assign rst_sync_n = test_mode ? rst_in_n : assert2;
    assign rst_port_n = test_mode ? rst_in_n : assert1 & assert2;

endmodule
