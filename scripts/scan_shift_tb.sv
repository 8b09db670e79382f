// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int DEPTH = 16384;

    logic clk_core = 1'b0;
    logic clk_ctrl = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    logic [CHAINS-1:0] sent [DEPTH];
    logic [CHAINS-1:0] seen [DEPTH];
    logic [31:0] state [CHAINS];
    int cycles;
    int max_lag;
    int core_lag_ps = 0;

    // Chain order from the stitching report: LONGEST, LENGTH and one probe
    // vector a chain, bit i on the Q pin of the flop at position i
    `include "scan_probes.svh"

    // Hold shift mode with the resets released
    sgm_engine dut (
        .clk_core     (clk_core),
        .clk_ctrl     (clk_ctrl),
        .rst_core_n   (1'b1),
        .rst_ctrl_n   (1'b1),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .cam_l_tdata  (16'd0),
        .cam_l_tvalid (1'b0),
        .cam_l_tready (),
        .cam_l_tuser  (1'b0),
        .cam_l_tlast  (1'b0),
        .cam_r_tdata  (16'd0),
        .cam_r_tvalid (1'b0),
        .cam_r_tready (),
        .cam_r_tuser  (1'b0),
        .cam_r_tlast  (1'b0),
        .disp_tdata   (),
        .disp_tvalid  (),
        .disp_tready  (1'b1),
        .disp_tuser   (),
        .disp_tlast   (),
        .axil_awaddr  (12'd0),
        .axil_awvalid (1'b0),
        .axil_awready (),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (),
        .axil_bresp   (),
        .axil_bvalid  (),
        .axil_bready  (1'b1),
        .axil_araddr  (12'd0),
        .axil_arvalid (1'b0),
        .axil_arready (),
        .axil_rdata   (),
        .axil_rresp   (),
        .axil_rvalid  (),
        .axil_rready  (1'b1),
        .irq          ()
    );

    // Drive 40 ns on both clock ports, clk_core late by +core_lag_ps
    initial begin
        forever #20 clk_ctrl = ~clk_ctrl;
    end
    initial begin
        void'($value$plusargs("core_lag_ps=%d", core_lag_ps));
        if (core_lag_ps > 0) #(core_lag_ps / 1000.0);
        forever #20 clk_core = ~clk_core;
    end

    // Step a chain's xorshift sequence
    function automatic logic next_bit(int chain);
        logic [31:0] value;
        value = state[chain];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        state[chain] = value;
        return value[0];
    endfunction

    initial begin
        void'($value$plusargs("core_lag_ps=%d", core_lag_ps));
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("max_lag=%d", max_lag)) begin
            $fatal(1, "scan-shift tb: +cycles and +max_lag are required");
        end
        if (cycles > DEPTH || max_lag >= cycles) begin
            $fatal(1, "scan-shift tb: %0d cycles with lags up to %0d do not fit", cycles, max_lag);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
        end
        $display("scan-shift tb: shifting %0d cycles of 40 ns into %0d chains, clk_core %0d ps behind clk_ctrl",
                 cycles, CHAINS, core_lag_ps);

        // Drive and sample between rising edges
        for (int cycle = 0; cycle < cycles; cycle++) begin
            seen[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[cycle][chain] = next_bit(chain);
            end
            scan_in = sent[cycle];
            if (cycle % 1024 == 1023) begin
                $display("scan-shift tb: %0d cycles shifted", cycle + 1);
            end
            @(negedge clk_core);
        end

        // Find the delay at which each output repeats its input
        for (int chain = 0; chain < CHAINS; chain++) begin
            int hits;
            int found;
            hits = 0;
            found = -1;
            for (int lag = 1; lag <= max_lag; lag++) begin
                bit same;
                same = 1'b1;
                for (int cycle = max_lag; cycle < cycles && same; cycle++) begin
                    same = seen[cycle][chain] == sent[cycle - lag][chain];
                end
                if (same) begin
                    hits++;
                    found = lag;
                end
            end
            $display("scan-shift tb: chain %0d matches %0d lag %0d", chain, hits, found);
        end

        check_order();
        $display("scan-shift tb: done");
        $finish;
    end

    // Give every position of a chain its own code, one bit a round, so that
    // two swapped flops differ in at least one round. The chain number
    // scrambles the code, and a last round passes it through a hash.
    localparam int BITS = $clog2(LONGEST);
    localparam int ROUNDS = BITS + 1;

    function automatic logic code_bit(int chain, int round, int position);
        logic [31:0] value;
        value = 32'(position) ^ (32'(chain) * 32'd341);
        if (round == BITS) begin
            value = value * 32'h9E37_79B1;
            return value[16];
        end
        return value[round];
    endfunction

    // Load the codes by shift, read every flop back and unload in order
    task automatic check_order();
        int probe_misses [CHAINS];
        int first_probe [CHAINS];
        int unload_misses [CHAINS];
        int first_unload [CHAINS];

        $display("scan-shift tb: loading %0d position codes of %0d cycles into every chain", ROUNDS, LONGEST);
        for (int chain = 0; chain < CHAINS; chain++) begin
            probe_misses[chain] = 0;
            first_probe[chain] = -1;
            unload_misses[chain] = 0;
            first_unload[chain] = -1;
        end

        for (int round = 0; round <= ROUNDS; round++) begin
            for (int cycle = 0; cycle < LONGEST; cycle++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin

                    // Compare each flop with its listed position
                    if (round > 0 && cycle == 0) begin
                        for (int position = 0; position < LENGTH[chain]; position++) begin
                            if (probe[chain][position] !== code_bit(chain, round - 1, position)) begin
                                probe_misses[chain]++;
                                if (first_probe[chain] < 0) first_probe[chain] = position;
                            end
                        end
                    end

                    // Expect the last position first at scan_out
                    if (round > 0 && cycle < LENGTH[chain]) begin
                        if (scan_out[chain] !== code_bit(chain, round - 1, LENGTH[chain] - 1 - cycle)) begin
                            unload_misses[chain]++;
                            if (first_unload[chain] < 0) first_unload[chain] = cycle;
                        end
                    end

                    scan_in[chain] = round < ROUNDS ? code_bit(chain, round, LONGEST - 1 - cycle) : 1'b0;
                end
                @(negedge clk_core);
            end
            if (round > 0) begin
                $display("scan-shift tb: round %0d of %0d read back", round, ROUNDS);
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan-shift tb: chain %0d order %0d flops probe misses %0d first %0d unload misses %0d first %0d",
                     chain, LENGTH[chain], probe_misses[chain], first_probe[chain],
                     unload_misses[chain], first_unload[chain]);
        end
    endtask

endmodule
