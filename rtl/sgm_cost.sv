// Matching cost

module sgm_cost #(
    parameter int DISPARITIES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        test_mode,

    input  logic [9:0]  act_width,
    input  logic [8:0]  act_height,

    input  logic        desc_valid,
    input  logic [47:0] desc_left,
    input  logic [47:0] desc_right,
    input  logic [9:0]  desc_x,
    input  logic [8:0]  desc_y,
    input  logic        desc_last,
    input  logic        desc_frame_last,

    output logic        cost_valid,
    output logic [1:0]  cost_group,
    output logic [47:0] cost_value,
    output logic        cost_row_start,
    output logic        cost_first_row,
    output logic        cost_in_window,
    output logic        cost_user,
    output logic        cost_last,
    output logic        cost_frame_last
);

    localparam int GROUPS = DISPARITIES / 8;
    localparam int SLOT   = GROUPS + 1;

    typedef struct packed {
        logic row_start;
        logic first_row;
        logic in_window;
        logic user;
        logic last;
        logic frame_last;
    } pixel_flags_t;

    logic         gclk;
    logic         history_clk;

    logic [47:0]  stage_left;
    logic [47:0]  stage_right;
    pixel_flags_t stage_flags;
    pixel_flags_t desc_flags;
    logic [2:0]   timer;
    logic         shift;
    logic         history_load;

    logic [47:0]  left;
    logic [47:0]  history [DISPARITIES];
    pixel_flags_t flags;
    logic         pending;
    logic         active;
    logic [1:0]   group;

    logic [47:0]  right_select [8];
    logic [47:0]  lane_cost;

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Clock the stage and the history only in cycles that load either of
    // them, so both groups load on both events. A descriptor without a shift
    // comes after a gap of at least 4 x S cycles, when no group is being
    // costed, and starts a row whose shift clears the history again. The
    // stage is written again before every shift.
    assign history_load = desc_valid || shift;

    sgm_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (run && history_load),
        .test_mode (test_mode),
        .gclk      (history_clk)
    );

    // Count ones with a balanced adder tree
    function automatic logic [5:0] popcount48(input logic [47:0] bits);
        logic [1:0] sum2 [24];
        logic [2:0] sum3 [12];
        logic [3:0] sum4 [6];
        logic [4:0] sum5 [3];
        for (int i = 0; i < 24; i++)
            sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        for (int i = 0; i < 12; i++)
            sum3[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
        for (int i = 0; i < 6; i++)
            sum4[i] = {1'b0, sum3[2*i]} + {1'b0, sum3[2*i+1]};
        for (int i = 0; i < 3; i++)
            sum5[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
        return {1'b0, sum5[0]} + {1'b0, sum5[1]} + {1'b0, sum5[2]};
    endfunction

    // Flag the pixel from its position
    always_comb begin
        desc_flags.row_start  = desc_x == 10'd0;
        desc_flags.first_row  = desc_y == 9'd0;
        desc_flags.in_window  = desc_y >= 9'd3
                              && {1'b0, desc_y} + 10'd4 <= {1'b0, act_height}
                              && desc_x >= 10'(DISPARITIES + 2)
                              && {1'b0, desc_x} + 11'd4 <= {1'b0, act_width};
        desc_flags.user       = desc_x == 10'd0 && desc_y == 9'd0;
        desc_flags.last       = desc_last;
        desc_flags.frame_last = desc_frame_last;
    end

    // Stage the arriving descriptors
    always_ff @(posedge history_clk) begin
        stage_left  <= desc_left;
        stage_right <= desc_right;
        stage_flags <= desc_flags;
    end

    // Move the staged pixel into the history one slot after it arrived. The
    // delay lines its costs up with the top-down prefetch of the same pixel.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            timer <= '0;
        else if (desc_valid)
            timer <= 3'd1;
        else if (shift)
            timer <= '0;
        else if (timer != '0)
            timer <= timer + 3'd1;
    end

    assign shift = timer == 3'(SLOT);

    // Shift the right history, cleared at a row start
    always_ff @(posedge history_clk) begin
        left       <= stage_left;
        flags      <= stage_flags;
        history[0] <= stage_right;
        for (int d = 1; d < DISPARITIES; d++)
            history[d] <= stage_flags.row_start ? '0 : history[d-1];
    end

    // Step through the groups after one idle cycle
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            active  <= 1'b0;
        end else begin
            pending <= shift;
            if (pending)
                active <= 1'b1;
            else if (group == 2'(GROUPS - 1))
                active <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (pending)
            group <= '0;
        else if (active)
            group <= group + 2'd1;
    end

    // Select the eight right descriptors of the group
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            right_select[j] = history[j];
            for (int g = 1; g < GROUPS; g++)
                if (group == 2'(g))
                    right_select[j] = history[8*g + j];
        end
    end

    always_comb begin
        for (int j = 0; j < 8; j++)
            lane_cost[6*j +: 6] = popcount48(left ^ right_select[j]);
    end

    // Register the group costs
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            cost_valid <= 1'b0;
        else
            cost_valid <= active;
    end

    always_ff @(posedge gclk) begin
        if (active) begin
            cost_group      <= group;
            cost_value      <= lane_cost;
            cost_row_start  <= flags.row_start;
            cost_first_row  <= flags.first_row;
            cost_in_window  <= flags.in_window;
            cost_user       <= flags.user;
            cost_last       <= flags.last;
            cost_frame_last <= flags.frame_last;
        end
    end

endmodule
