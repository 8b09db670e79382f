// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_HALF = 4.255;
    localparam integer RESET_CYCLES = 16;
    localparam integer RUN_CYCLES = 64;

    reg clk_core = 1'b0;
    reg clk_ctrl = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_ctrl_n = 1'b0;

    wire [7:0] scan_out;
    wire cam_l_tready;
    wire cam_r_tready;
    wire [15:0] disp_tdata;
    wire disp_tvalid;
    wire disp_tuser;
    wire disp_tlast;
    wire axil_awready;
    wire axil_wready;
    wire [1:0] axil_bresp;
    wire axil_bvalid;
    wire axil_arready;
    wire [31:0] axil_rdata;
    wire [1:0] axil_rresp;
    wire axil_rvalid;
    wire irq;

    // Hold the inputs idle in functional mode
    sgm_engine dut (
        .clk_core     (clk_core),
        .clk_ctrl     (clk_ctrl),
        .rst_core_n   (rst_core_n),
        .rst_ctrl_n   (rst_ctrl_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .cam_l_tdata  (16'd0),
        .cam_l_tvalid (1'b0),
        .cam_l_tready (cam_l_tready),
        .cam_l_tuser  (1'b0),
        .cam_l_tlast  (1'b0),
        .cam_r_tdata  (16'd0),
        .cam_r_tvalid (1'b0),
        .cam_r_tready (cam_r_tready),
        .cam_r_tuser  (1'b0),
        .cam_r_tlast  (1'b0),
        .disp_tdata   (disp_tdata),
        .disp_tvalid  (disp_tvalid),
        .disp_tready  (1'b1),
        .disp_tuser   (disp_tuser),
        .disp_tlast   (disp_tlast),
        .axil_awaddr  (12'd0),
        .axil_awvalid (1'b0),
        .axil_awready (axil_awready),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (1'b1),
        .axil_araddr  (12'd0),
        .axil_arvalid (1'b0),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (1'b1),
        .irq          (irq)
    );

    // Toggle clk_ctrl on every clk_core rise to align its rising edges
    initial begin
        forever begin
            #(CORE_HALF);
            clk_core = 1'b1;
            clk_ctrl = ~clk_ctrl;
            #(CORE_HALF);
            clk_core = 1'b0;
        end
    end

    integer cycle;
    integer unknown;
    integer first_bad;
    reg [8*256-1:0] bad_names;

    // Name every control output that is not 0 or 1
    task sample;
        begin
            bad_names = "";
            if (cam_l_tready !== 1'b0 && cam_l_tready !== 1'b1) bad_names = {bad_names, " cam_l_tready"};
            if (cam_r_tready !== 1'b0 && cam_r_tready !== 1'b1) bad_names = {bad_names, " cam_r_tready"};
            if (disp_tvalid !== 1'b0 && disp_tvalid !== 1'b1) bad_names = {bad_names, " disp_tvalid"};
            if (disp_tuser !== 1'b0 && disp_tuser !== 1'b1) bad_names = {bad_names, " disp_tuser"};
            if (disp_tlast !== 1'b0 && disp_tlast !== 1'b1) bad_names = {bad_names, " disp_tlast"};
            if (axil_awready !== 1'b0 && axil_awready !== 1'b1) bad_names = {bad_names, " axil_awready"};
            if (axil_wready !== 1'b0 && axil_wready !== 1'b1) bad_names = {bad_names, " axil_wready"};
            if (axil_bvalid !== 1'b0 && axil_bvalid !== 1'b1) bad_names = {bad_names, " axil_bvalid"};
            if (axil_arready !== 1'b0 && axil_arready !== 1'b1) bad_names = {bad_names, " axil_arready"};
            if (axil_rvalid !== 1'b0 && axil_rvalid !== 1'b1) bad_names = {bad_names, " axil_rvalid"};
            if (irq !== 1'b0 && irq !== 1'b1) bad_names = {bad_names, " irq"};
            if (axil_bvalid === 1'b1 && ^axil_bresp === 1'bx) bad_names = {bad_names, " axil_bresp"};
            if (axil_rvalid === 1'b1 && ^axil_rresp === 1'bx) bad_names = {bad_names, " axil_rresp"};
        end
    endtask

    initial begin
        unknown = 0;
        first_bad = -1;
        $display("four-state tb: both resets low for %0d clk_core cycles", RESET_CYCLES);

        // Hold both resets and release them between edges
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        $display("four-state tb: resets released at %0.3f ns", $realtime);

        // Sample the outputs at each falling edge of clk_core
        for (cycle = 0; cycle <= RUN_CYCLES; cycle = cycle + 1) begin
            sample;
            if (bad_names != "") begin
                unknown = unknown + 1;
                if (first_bad < 0) begin
                    first_bad = cycle;
                    $display("four-state tb: cycle %0d, unknown:%0s", cycle, bad_names);
                end
            end
            if (cycle % 16 == 0 && cycle > 0) begin
                $display("four-state tb: %0d cycles after release, %0d samples with an unknown output", cycle, unknown);
            end
            @(negedge clk_core);
        end
        $display("four-state tb: last sample, unknown:%0s", bad_names == "" ? " none" : bad_names);
        $display("four-state tb: done samples=%0d unknown=%0d", RUN_CYCLES + 1, unknown);
        $finish;
    end

endmodule
