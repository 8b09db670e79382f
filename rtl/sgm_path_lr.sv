// Left-to-right path

module sgm_path_lr #(
    parameter int DISPARITIES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        test_mode,

    input  logic [7:0]  act_p1,
    input  logic [7:0]  act_p2,

    input  logic        cost_valid,
    input  logic [1:0]  cost_group,
    input  logic [47:0] cost_value,
    input  logic        cost_row_start,

    output logic [63:0] lr_cost
);

    localparam int GROUPS = DISPARITIES / 8;

    logic        gclk;

    logic [63:0] path [GROUPS];
    logic        ahead_spare;
    logic [63:0] ahead_center;
    logic [8:0]  ahead_below;
    logic [8:0]  ahead_above;
    logic [7:0][8:0] neighbour;
    logic [7:0]  previous_min;
    logic [63:0] update;

    logic        tree_valid;
    logic [1:0]  tree_group;
    logic [7:0]  tree_min;
    logic [7:0]  merged_min;
    logic [7:0]  running_min;

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Apply the previous minimum and P2 to a lane's neighbour term
    function automatic logic [7:0] path_update(
        input logic [5:0] cost,
        input logic [8:0] term,
        input logic [7:0] min,
        input logic [7:0] p2,
        input logic       start
    );
        logic [8:0] excess;
        logic [7:0] penalty;
        logic [8:0] total;
        excess  = term - {1'b0, min};
        penalty = start ? 8'd0 : (excess < {1'b0, p2} ? excess[7:0] : p2);
        total   = {3'b000, cost} + {1'b0, penalty};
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

    // Form min(Lp(d), Lp(d-1) + P1, Lp(d+1) + P1) of the next group one
    // cycle early, in the spare cycle for group 0 and during the update of
    // group g - 1 otherwise, while the previous pixel's values are still in
    // the path registers. This keeps the adders off the update stage.
    // A missing neighbour counts as 511.
    assign ahead_spare  = tree_valid && tree_group == 2'(GROUPS - 1);
    assign ahead_center = ahead_spare ? path[0] : path[1];
    assign ahead_below  = ahead_spare ? 9'h1ff : {1'b0, path[0][63:56]} + {1'b0, act_p1};

    always_comb begin
        if (ahead_spare)
            ahead_above = {1'b0, path[1][7:0]} + {1'b0, act_p1};
        else if (cost_group == 2'(GROUPS - 2))
            ahead_above = 9'h1ff;
        else
            ahead_above = {1'b0, path[2][7:0]} + {1'b0, act_p1};
    end

    always_ff @(posedge gclk) begin
        if (ahead_spare || (cost_valid && cost_group != 2'(GROUPS - 1))) begin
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
    end

    // Update the eight lanes of the arriving group
    always_comb begin
        for (int j = 0; j < 8; j++)
            update[8*j +: 8] = path_update(cost_value[6*j +: 6], neighbour[j], previous_min, act_p2, cost_row_start);
    end

    always_ff @(posedge gclk) begin
        if (cost_valid) begin
            for (int g = 0; g < GROUPS - 1; g++)
                path[g] <= path[g+1];
            path[GROUPS-1] <= update;
        end
    end

    assign lr_cost = path[GROUPS-1];

    // Reduce the new group into the pixel's minimum
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            tree_valid <= 1'b0;
        else
            tree_valid <= cost_valid;
    end

    always_ff @(posedge gclk) begin
        tree_group <= cost_group;
    end

    assign tree_min   = min8(path[GROUPS-1]);
    assign merged_min = (tree_group == 2'd0 || tree_min < running_min) ? tree_min : running_min;

    always_ff @(posedge gclk) begin
        if (tree_valid) begin
            if (tree_group == 2'(GROUPS - 1))
                previous_min <= merged_min;
            else
                running_min <= merged_min;
        end
    end

endmodule
