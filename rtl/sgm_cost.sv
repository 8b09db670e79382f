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
    logic         count_valid;
    logic [1:0]   count_group;
    pixel_flags_t count_flags;
    logic [7:0][5:0][3:0] byte_count;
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

    // Count the ones of a byte with a balanced adder tree
    function automatic logic [3:0] popcount8(input logic [7:0] bits);
        logic [1:0] sum2 [4];
        logic [2:0] sum3 [2];
        for (int i = 0; i < 4; i++)
            sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        for (int i = 0; i < 2; i++)
            sum3[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
        return {1'b0, sum3[0]} + {1'b0, sum3[1]};
    endfunction

    function automatic logic [5:0] sum_bytes(input logic [5:0][3:0] counts);
        logic [4:0] pair [3];
        for (int i = 0; i < 3; i++)
            pair[i] = {1'b0, counts[2*i]} + {1'b0, counts[2*i+1]};
        return {1'b0, pair[0]} + {1'b0, pair[1]} + {1'b0, pair[2]};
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
    // delay lines its costs up with the top-down penalties of the same pixel.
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

    // Count the differing bits of each byte. The byte sums are added in the
    // next cycle because the group select fans out to every history bit. The
    // flags are copied as well, since the last group leaves after the next
    // pixel has been shifted in.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            count_valid <= 1'b0;
        else
            count_valid <= active;
    end

    always_ff @(posedge gclk) begin
        count_group <= group;
        count_flags <= flags;
        for (int j = 0; j < 8; j++)
            for (int b = 0; b < 6; b++)
                byte_count[j][b] <= popcount8(left[8*b +: 8] ^ right_select[j][8*b +: 8]);
    end

    always_comb begin
        for (int j = 0; j < 8; j++)
            lane_cost[6*j +: 6] = sum_bytes(byte_count[j]);
    end

    // Register the group costs
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            cost_valid <= 1'b0;
        else
            cost_valid <= count_valid;
    end

    always_ff @(posedge gclk) begin
        if (count_valid) begin
            cost_group      <= count_group;
            cost_value      <= lane_cost;
            cost_row_start  <= count_flags.row_start;
            cost_first_row  <= count_flags.first_row;
            cost_in_window  <= count_flags.in_window;
            cost_user       <= count_flags.user;
            cost_last       <= count_flags.last;
            cost_frame_last <= count_flags.frame_last;
        end
    end

endmodule
