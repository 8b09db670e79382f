// Top-down path

module sgm_path_td #(
    parameter int DISPARITIES    = 32,
    // cycles from a read to the write of the same word (9 or 11, or 8 at D = 24)
    parameter int TD_WRITE_DELAY = 9
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        test_mode,

    input  logic [7:0]  act_p1,
    input  logic [7:0]  act_p2,

    input  logic        desc_valid,
    input  logic [9:0]  desc_x,

    input  logic        cost_valid,
    input  logic [1:0]  cost_group,
    input  logic [47:0] cost_value,
    input  logic        cost_row_start,
    input  logic        cost_first_row,

    output logic [63:0] td_cost
);

    localparam int GROUPS = DISPARITIES / 8;
    localparam int SLOT   = GROUPS + 1;
    // delay registers ahead of the write register
    localparam int WRITE_STAGES = TD_WRITE_DELAY - SLOT - 4;

    logic        gclk;

    logic        macro_men  [5];
    logic        macro_wen  [5];
    logic        macro_ren  [5];
    logic [8:0]  macro_addr [5];
    logic [63:0] macro_dout [5];
    logic [63:0] capture    [5];

    logic        read_active;
    logic [1:0]  read_group;
    logic [4:0]  read_macro;
    logic [8:0]  read_addr;
    logic [4:0]  read_hit;

    logic        fetch_valid  [2];
    logic [1:0]  fetch_group  [2];
    logic [4:0]  fetch_macro  [2];
    logic [63:0] fetch_word;
    logic        prefetch_shift;
    logic [63:0] prefetch [GROUPS];

    logic        tree_valid;
    logic [1:0]  tree_group;
    logic        tree_last;
    logic [7:0]  tree_min;
    logic [7:0]  merged_min;
    logic [7:0]  running_min;
    logic [7:0]  previous_min;

    logic        step_valid [SLOT - 1];
    logic [1:0]  step_group [SLOT - 1];
    logic        penalty_valid;
    logic [1:0]  penalty_group;

    logic [63:0] ahead_center;
    logic [8:0]  ahead_below;
    logic [8:0]  ahead_above;
    logic [7:0][8:0] neighbour;
    logic [7:0][7:0] penalty;
    logic [63:0] update;

    logic        chain_valid [WRITE_STAGES + 1];
    logic        chain_start [WRITE_STAGES + 1];
    logic [63:0] chain_data  [WRITE_STAGES + 1];

    logic        write_valid;
    logic [63:0] write_data;
    logic [4:0]  write_macro;
    logic [8:0]  write_addr;
    logic [4:0]  write_hit;

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Limit a lane's neighbour term above the previous minimum to P2
    function automatic logic [7:0] path_penalty(
        input logic [8:0] term,
        input logic [7:0] min,
        input logic [7:0] p2
    );
        logic [8:0] excess;
        excess = term - {1'b0, min};
        return excess < {1'b0, p2} ? excess[7:0] : p2;
    endfunction

    function automatic logic [7:0] saturate_add(input logic [5:0] cost, input logic [7:0] term);
        logic [8:0] total;
        total = {3'b000, cost} + {1'b0, term};
        return total[8] ? 8'hff : total[7:0];
    endfunction

    function automatic logic [7:0] min8(input logic [63:0] word);
        logic [7:0] level1 [4];
        logic [7:0] level2 [2];
        for (int i = 0; i < 4; i++)
            level1[i] = word[16*i+8 +: 8] < word[16*i +: 8] ? word[16*i+8 +: 8] : word[16*i +: 8];
        for (int i = 0; i < 2; i++)
            level2[i] = level1[2*i+1] < level1[2*i] ? level1[2*i+1] : level1[2*i];
        return level2[1] < level2[0] ? level2[1] : level2[0];
    endfunction

    // Step the read pointer through the words of the row
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            read_active <= 1'b0;
        else if (desc_valid)
            read_active <= 1'b1;
        else if (read_group == 2'(GROUPS - 1))
            read_active <= 1'b0;
    end

    always_ff @(posedge gclk) begin
        if (desc_valid) begin
            read_group <= '0;
            if (desc_x == 10'd0) begin
                read_macro <= 5'b00001;
                read_addr  <= '0;
            end
        end else if (read_active) begin
            read_group <= read_group + 2'd1;
            read_macro <= {read_macro[3:0], read_macro[4]};
            if (read_macro[4])
                read_addr <= read_addr + 9'd1;
        end
    end

    assign read_hit = read_active ? read_macro : 5'b00000;

    // Drive the macros in run cycles only
    always_comb begin
        for (int m = 0; m < 5; m++) begin
            macro_men[m]  = run && (read_hit[m] || write_hit[m]);
            macro_wen[m]  = write_hit[m];
            macro_ren[m]  = read_hit[m];
            macro_addr[m] = write_hit[m] ? write_addr : read_addr;
        end
    end

    sgm_sram_512x64 u_td0 (
        .clk  (clk),
        .men  (macro_men[0]),
        .wen  (macro_wen[0]),
        .ren  (macro_ren[0]),
        .addr (macro_addr[0]),
        .din  (write_data),
        .dout (macro_dout[0])
    );

    sgm_sram_512x64 u_td1 (
        .clk  (clk),
        .men  (macro_men[1]),
        .wen  (macro_wen[1]),
        .ren  (macro_ren[1]),
        .addr (macro_addr[1]),
        .din  (write_data),
        .dout (macro_dout[1])
    );

    sgm_sram_512x64 u_td2 (
        .clk  (clk),
        .men  (macro_men[2]),
        .wen  (macro_wen[2]),
        .ren  (macro_ren[2]),
        .addr (macro_addr[2]),
        .din  (write_data),
        .dout (macro_dout[2])
    );

    sgm_sram_512x64 u_td3 (
        .clk  (clk),
        .men  (macro_men[3]),
        .wen  (macro_wen[3]),
        .ren  (macro_ren[3]),
        .addr (macro_addr[3]),
        .din  (write_data),
        .dout (macro_dout[3])
    );

    sgm_sram_512x64 u_td4 (
        .clk  (clk),
        .men  (macro_men[4]),
        .wen  (macro_wen[4]),
        .ren  (macro_ren[4]),
        .addr (macro_addr[4]),
        .din  (write_data),
        .dout (macro_dout[4])
    );

    // Flag a read and a write on one macro (DR3)
    always_ff @(posedge clk) begin
        for (int m = 0; m < 5; m++)
            assert (!(read_hit[m] && write_hit[m]))
                else $error("sgm_path_td: read and write meet on u_td%0d", m);
    end

    // Capture every macro output beside its pins
    always_ff @(posedge gclk) begin
        for (int m = 0; m < 5; m++)
            capture[m] <= macro_dout[m];
    end

    // Track each read to its capture register
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid[0] <= 1'b0;
            fetch_valid[1] <= 1'b0;
            tree_valid     <= 1'b0;
            tree_last      <= 1'b0;
        end else begin
            fetch_valid[0] <= read_active;
            fetch_valid[1] <= fetch_valid[0];
            tree_valid     <= fetch_valid[1];
            tree_last      <= fetch_valid[1] && fetch_group[1] == 2'(GROUPS - 1);
        end
    end

    always_ff @(posedge gclk) begin
        fetch_group[0] <= read_group;
        fetch_macro[0] <= read_macro;
        fetch_group[1] <= fetch_group[0];
        fetch_macro[1] <= fetch_macro[0];
        tree_group     <= fetch_group[1];
    end

    always_comb begin
        fetch_word = '0;
        for (int m = 0; m < 5; m++)
            if (fetch_macro[1][m])
                fetch_word = fetch_word | capture[m];
    end

    // Follow each group from its minimum to its penalty stage. The penalty
    // runs one cycle ahead of the group's costs, which sgm_cost delays to
    // match.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < SLOT - 1; k++)
                step_valid[k] <= 1'b0;
        end else begin
            step_valid[0] <= tree_valid;
            for (int k = 1; k < SLOT - 1; k++)
                step_valid[k] <= step_valid[k-1];
        end
    end

    always_ff @(posedge gclk) begin
        step_group[0] <= tree_group;
        for (int k = 1; k < SLOT - 1; k++)
            step_group[k] <= step_group[k-1];
    end

    assign penalty_valid = step_valid[SLOT-2];
    assign penalty_group = step_group[SLOT-2];

    // The prefetch queue advances on every fetch and every penalty, which
    // coincide whenever rows run back to back.
    assign prefetch_shift = fetch_valid[1] || penalty_valid;

    always_ff @(posedge gclk) begin
        if (prefetch_shift) begin
            for (int g = 0; g < GROUPS - 1; g++)
                prefetch[g] <= prefetch[g+1];
            prefetch[GROUPS-1] <= fetch_word;
        end
    end

    // Reduce each fetched word into the previous row's minimum
    assign tree_min   = min8(prefetch[GROUPS-1]);
    assign merged_min = (tree_group == 2'd0 || tree_min < running_min) ? tree_min : running_min;

    always_ff @(posedge gclk) begin
        if (tree_valid) begin
            if (tree_last)
                previous_min <= merged_min;
            else
                running_min <= merged_min;
        end
    end

    // Form min(Lp(d), Lp(d-1) + P1, Lp(d+1) + P1) of the next group one
    // cycle early, during the last minimum for group 0 and during the
    // penalty of group g - 1 otherwise. The terms load in every cycle, as
    // only the cycle before each penalty matters. A missing neighbour counts
    // as 511.
    assign ahead_center = tree_last ? prefetch[0] : prefetch[1];
    assign ahead_below  = tree_last ? 9'h1ff : {1'b0, prefetch[0][63:56]} + {1'b0, act_p1};

    always_comb begin
        if (tree_last)
            ahead_above = {1'b0, prefetch[1][7:0]} + {1'b0, act_p1};
        else if (penalty_group == 2'(GROUPS - 2))
            ahead_above = 9'h1ff;
        else
            ahead_above = {1'b0, prefetch[2][7:0]} + {1'b0, act_p1};
    end

    always_ff @(posedge gclk) begin
        for (int j = 0; j < 8; j++) begin
            logic [8:0] below;
            logic [8:0] above;
            below = j > 0 ? {1'b0, ahead_center[8*j-8 +: 8]} + {1'b0, act_p1} : ahead_below;
            above = j < 7 ? {1'b0, ahead_center[8*j+8 +: 8]} + {1'b0, act_p1} : ahead_above;
            if (above < below)
                below = above;
            neighbour[j] <= below < {1'b0, ahead_center[8*j +: 8]} ? below : {1'b0, ahead_center[8*j +: 8]};
        end
    end

    // Register t - m of each lane, limited to P2
    always_ff @(posedge gclk) begin
        for (int j = 0; j < 8; j++)
            penalty[j] <= path_penalty(neighbour[j], previous_min, act_p2);
    end

    // Add the arriving group's costs, with no penalty in the first row
    always_comb begin
        for (int j = 0; j < 8; j++)
            update[8*j +: 8] = saturate_add(cost_value[6*j +: 6], cost_first_row ? 8'd0 : penalty[j]);
    end

    // Delay the new words to the write slot
    always_comb begin
        chain_valid[0] = cost_valid;
        chain_start[0] = cost_valid && cost_row_start && cost_group == 2'd0;
        chain_data[0]  = update;
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 1; k <= WRITE_STAGES; k++)
                chain_valid[k] <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            for (int k = 1; k <= WRITE_STAGES; k++)
                chain_valid[k] <= chain_valid[k-1];
            write_valid <= chain_valid[WRITE_STAGES];
        end
    end

    always_ff @(posedge gclk) begin
        for (int k = 1; k <= WRITE_STAGES; k++) begin
            chain_start[k] <= chain_start[k-1];
            if (chain_valid[k-1])
                chain_data[k] <= chain_data[k-1];
        end
        if (chain_valid[WRITE_STAGES])
            write_data <= chain_data[WRITE_STAGES];
    end

    if (WRITE_STAGES == 0) begin : g_direct
        assign td_cost = write_data;
    end else begin : g_delayed
        assign td_cost = chain_data[1];
    end

    // Step the write pointer, restarting before a row's first write
    always_ff @(posedge gclk) begin
        if (chain_start[WRITE_STAGES]) begin
            write_macro <= 5'b00001;
            write_addr  <= '0;
        end else if (write_valid) begin
            write_macro <= {write_macro[3:0], write_macro[4]};
            if (write_macro[4])
                write_addr <= write_addr + 9'd1;
        end
    end

    assign write_hit = write_valid ? write_macro : 5'b00000;

endmodule
