// Winner and disparity stream

module sgm_wta #(
    parameter int DISPARITIES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,
    input  logic        test_mode,

    input  logic        desc_valid,

    input  logic        cost_valid,
    input  logic [1:0]  cost_group,
    input  logic        cost_in_window,
    input  logic        cost_user,
    input  logic        cost_last,
    input  logic        cost_frame_last,
    input  logic [63:0] lr_cost,
    input  logic [63:0] td_cost,

    output logic        run,
    output logic        pipe_idle,
    output logic        ev_frame_done,

    output logic [15:0] disp_tdata,
    output logic        disp_tvalid,
    input  logic        disp_tready,
    output logic        disp_tuser,
    output logic        disp_tlast
);

    localparam int GROUPS = DISPARITIES / 8;

    typedef struct packed {
        logic in_window;
        logic user;
        logic last;
        logic frame_last;
    } pixel_flags_t;

    logic         gclk;

    logic         sum_valid;
    logic [1:0]   sum_group;
    pixel_flags_t sum_flags;
    logic [8:0]   half_cost [2];
    logic [1:0]   half_lane [2];

    logic         pick_valid;
    logic [1:0]   pick_group;
    pixel_flags_t pick_flags;
    logic [8:0]   pick_cost [2];
    logic [1:0]   pick_lane [2];

    logic [8:0]   group_cost;
    logic [4:0]   group_index;
    logic [8:0]   merged_cost;
    logic [4:0]   merged_index;
    logic [8:0]   best_cost;
    logic [4:0]   best_index;

    logic         push;
    logic [13:0]  push_word;
    logic         pop;
    logic         tail_valid;
    logic [13:0]  tail_word;
    logic         tail_user;
    logic         tail_last;
    logic         tail_frame_last;
    logic [13:0]  head_word;
    logic         head_frame_last;
    logic         head_valid_next;
    logic         tail_valid_next;
    logic         tail_load;

    logic [1:0]   in_flight;

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Align the pixel flags with the path outputs
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= cost_valid;
    end

    always_ff @(posedge gclk) begin
        sum_group            <= cost_group;
        sum_flags.in_window  <= cost_in_window;
        sum_flags.user       <= cost_user;
        sum_flags.last       <= cost_last;
        sum_flags.frame_last <= cost_frame_last;
    end

    // Sum both paths and take the minimum of each half group. The lower
    // disparity wins a tie here and in every later compare.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            logic [8:0] sum [4];
            logic [8:0] pair_cost [2];
            logic       pair_lane [2];
            for (int j = 0; j < 4; j++)
                sum[j] = {1'b0, lr_cost[32*h+8*j +: 8]} + {1'b0, td_cost[32*h+8*j +: 8]};
            for (int p = 0; p < 2; p++) begin
                pair_lane[p] = sum[2*p+1] < sum[2*p];
                pair_cost[p] = pair_lane[p] ? sum[2*p+1] : sum[2*p];
            end
            if (pair_cost[1] < pair_cost[0]) begin
                half_cost[h] = pair_cost[1];
                half_lane[h] = {1'b1, pair_lane[1]};
            end else begin
                half_cost[h] = pair_cost[0];
                half_lane[h] = {1'b0, pair_lane[0]};
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            pick_valid <= 1'b0;
        else
            pick_valid <= sum_valid;
    end

    always_ff @(posedge gclk) begin
        if (sum_valid) begin
            pick_group <= sum_group;
            pick_flags <= sum_flags;
            pick_cost  <= half_cost;
            pick_lane  <= half_lane;
        end
    end

    // Merge the group into the running minimum
    always_comb begin
        if (pick_cost[1] < pick_cost[0]) begin
            group_cost  = pick_cost[1];
            group_index = {pick_group, 1'b1, pick_lane[1]};
        end else begin
            group_cost  = pick_cost[0];
            group_index = {pick_group, 1'b0, pick_lane[0]};
        end
        if (pick_group == 2'd0 || group_cost < best_cost) begin
            merged_cost  = group_cost;
            merged_index = group_index;
        end else begin
            merged_cost  = best_cost;
            merged_index = best_index;
        end
    end

    always_ff @(posedge gclk) begin
        if (pick_valid) begin
            best_cost  <= merged_cost;
            best_index <= merged_index;
        end
    end

    // Form the output word after the last group
    assign push = pick_valid && pick_group == 2'(GROUPS - 1);

    always_comb begin
        push_word[13:6] = merged_cost[8] ? 8'hff : merged_cost[7:0];
        push_word[5]    = pick_flags.in_window;
        push_word[4:0]  = merged_index;
    end

    // Count the pixels between the descriptor input and the buffer
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            in_flight <= '0;
        else
            in_flight <= in_flight + 2'(desc_valid) - 2'(push);
    end

    assign pipe_idle = in_flight == 2'd0 && !desc_valid;

    // The buffer is the output register and one spare entry on the free
    // clock. Run falls only after the push that fills both, and the next
    // push is a slot away. A push therefore never meets a frozen pipeline
    // and needs no run term, which the assertion below checks.
    assign pop             = disp_tvalid && disp_tready;
    assign tail_load       = push && disp_tvalid && (!pop || tail_valid);
    assign head_valid_next = push || tail_valid || (disp_tvalid && !pop);
    assign tail_valid_next = tail_load || (tail_valid && !pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run        <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            run        <= !(head_valid_next && tail_valid_next);
            tail_valid <= tail_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (tail_load) begin
            tail_word       <= push_word;
            tail_user       <= pick_flags.user;
            tail_last       <= pick_flags.last;
            tail_frame_last <= pick_flags.frame_last;
        end
    end

    // Load the output register from the spare entry first
    always_ff @(posedge clk) begin
        if (pop && tail_valid) begin
            head_word       <= tail_word;
            head_frame_last <= tail_frame_last;
        end else if (push && !tail_load) begin
            head_word       <= push_word;
            head_frame_last <= pick_flags.frame_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_port_n) begin
            disp_tvalid <= 1'b0;
            disp_tuser  <= 1'b0;
            disp_tlast  <= 1'b0;
        end else begin
            disp_tvalid <= head_valid_next;
            if (pop && tail_valid) begin
                disp_tuser <= tail_user;
                disp_tlast <= tail_last;
            end else if (push && !tail_load) begin
                disp_tuser <= pick_flags.user;
                disp_tlast <= pick_flags.last;
            end
        end
    end

    assign disp_tdata = {1'b0, head_word[13:6], head_word[5], 1'b0, head_word[4:0]};

    always_ff @(posedge clk) begin
        assert (!push || (run && !(tail_valid && !pop)))
            else $error("sgm_wta: push into a full output buffer");
    end

    // Report the frame's last pixel once the sink has taken it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ev_frame_done <= 1'b0;
        else
            ev_frame_done <= pop && head_frame_last;
    end

endmodule
