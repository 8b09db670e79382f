// Scheduler miter

// One copy of the scheduler and the gather
module scheduler_side #(
    parameter int DISPARITIES = 24,
    parameter bit MUTANT      = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_sync_n,
    input  logic         run,
    input  logic [9:0]   act_width,
    input  logic [8:0]   act_height,
    input  logic [191:0] act_track_l,
    input  logic [191:0] act_track_r,
    input  logic         pipe_idle,
    output logic         frame_load,
    output logic         busy,
    output logic [8:0]   position_row,
    output logic         frame_counted,
    output logic         ev_overrun_l,
    output logic         ev_overrun_r,
    input  logic         ofs_req,
    input  logic         ofs_write,
    input  logic [8:0]   ofs_addr,
    input  logic [31:0]  ofs_wdata,
    input  logic [3:0]   ofs_wstrb,
    output logic         ofs_ack,
    output logic [31:0]  ofs_rdata,
    input  logic         frame_pending_l,
    input  logic [5:0]   frame_base_l,
    input  logic [5:0]   done_seq_l,
    input  logic         overrun_l,
    input  logic [1:0]   overrun_pos_l,
    input  logic         frame_pending_r,
    input  logic [5:0]   frame_base_r,
    input  logic [5:0]   done_seq_r,
    input  logic         overrun_r,
    input  logic [1:0]   overrun_pos_r,
    output logic         keep_valid,
    output logic [5:0]   keep_seq_l,
    output logic [5:0]   keep_seq_r,
    output logic         flush,
    output logic [1:0]   flush_pos,
    output logic         lb_read,
    output logic [35:0]  lb_addr_l,
    output logic [35:0]  lb_addr_r,
    output logic         gather_first,
    output logic [2:0]   even_byte_l,
    output logic [2:0]   odd_byte_l,
    output logic         swap_column_l,
    output logic         swap_row_l,
    output logic [3:0]   weight_x_l,
    output logic [3:0]   weight_y_l,
    output logic [2:0]   even_byte_r,
    output logic [2:0]   odd_byte_r,
    output logic         swap_column_r,
    output logic         swap_row_r,
    output logic [3:0]   weight_x_r,
    output logic [3:0]   weight_y_r,
    output logic         col_enter,
    output logic         col_pixel,
    output logic [9:0]   col_x,
    output logic [8:0]   col_step,
    output logic         col_frame_last,
    input  logic [255:0] lb_word_l,
    input  logic [255:0] lb_word_r,
    output logic [31:0]  neighbours_l,
    output logic [3:0]   sample_weight_x_l,
    output logic [3:0]   sample_weight_y_l,
    output logic [31:0]  neighbours_r,
    output logic [3:0]   sample_weight_x_r,
    output logic [3:0]   sample_weight_y_r,
    output logic         sample_first
);

    logic        test_mode;
    logic        rect_first;

    // The resampler's first flag feeds only an assertion of the scheduler
    assign test_mode  = 1'b0;
    assign rect_first = 1'b0;

    if (MUTANT) begin : pick
        sgm_coord_mutant #(.DISPARITIES(DISPARITIES)) u_coord (.*);
    end else begin : pick
        sgm_coord #(.DISPARITIES(DISPARITIES)) u_coord (.*);
    end

    sgm_gather u_gather (
        .clk            (clk),
        .rst_n          (rst_n),
        .run            (run),
        .test_mode      (test_mode),
        .word_l         (lb_word_l),
        .word_r         (lb_word_r),
        .first_in       (gather_first),
        .even_byte_l    (even_byte_l),
        .odd_byte_l     (odd_byte_l),
        .swap_column_l  (swap_column_l),
        .swap_row_l     (swap_row_l),
        .weight_x_l     (weight_x_l),
        .weight_y_l     (weight_y_l),
        .even_byte_r    (even_byte_r),
        .odd_byte_r     (odd_byte_r),
        .swap_column_r  (swap_column_r),
        .swap_row_r     (swap_row_r),
        .weight_x_r     (weight_x_r),
        .weight_y_r     (weight_y_r),
        .neighbours_l   (neighbours_l),
        .weight_x_out_l (sample_weight_x_l),
        .weight_y_out_l (sample_weight_y_l),
        .neighbours_r   (neighbours_r),
        .weight_x_out_r (sample_weight_x_r),
        .weight_y_out_r (sample_weight_y_r),
        .first_out      (sample_first)
    );

endmodule

module coord_miter #(
    parameter int DISPARITIES = 24
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_sync_n,
    input  logic         run,
    input  logic         pipe_idle,
    input  logic [191:0] act_track_l,
    input  logic [191:0] act_track_r,
    input  logic         ofs_req,
    input  logic         ofs_write,
    input  logic [8:0]   ofs_addr,
    input  logic [31:0]  ofs_wdata,
    input  logic [3:0]   ofs_wstrb,
    input  logic         frame_pending_l,
    input  logic [5:0]   frame_base_l,
    input  logic [5:0]   done_seq_l,
    input  logic         overrun_l,
    input  logic [1:0]   overrun_pos_l,
    input  logic         frame_pending_r,
    input  logic [5:0]   frame_base_r,
    input  logic [5:0]   done_seq_r,
    input  logic         overrun_r,
    input  logic [1:0]   overrun_pos_r,
    input  logic [255:0] lb_word_l,
    input  logic [255:0] lb_word_r,
    input  logic [9:0]   next_width,
    input  logic [8:0]   next_height
);

    logic         first = 1'b1;

    logic [9:0]   act_width;
    logic [8:0]   act_height;

    logic         frame_load [2];
    logic         busy [2];
    logic [8:0]   position_row [2];
    logic         frame_counted [2];
    logic         ev_overrun_l [2];
    logic         ev_overrun_r [2];
    logic         ofs_ack [2];
    logic [31:0]  ofs_rdata [2];
    logic         keep_valid [2];
    logic [5:0]   keep_seq_l [2];
    logic [5:0]   keep_seq_r [2];
    logic         flush [2];
    logic [1:0]   flush_pos [2];
    logic         lb_read [2];
    logic [35:0]  lb_addr_l [2];
    logic [35:0]  lb_addr_r [2];
    logic         gather_first [2];
    logic [2:0]   even_byte_l [2];
    logic [2:0]   odd_byte_l [2];
    logic         swap_column_l [2];
    logic         swap_row_l [2];
    logic [3:0]   weight_x_l [2];
    logic [3:0]   weight_y_l [2];
    logic [2:0]   even_byte_r [2];
    logic [2:0]   odd_byte_r [2];
    logic         swap_column_r [2];
    logic         swap_row_r [2];
    logic [3:0]   weight_x_r [2];
    logic [3:0]   weight_y_r [2];
    logic         col_enter [2];
    logic         col_pixel [2];
    logic [9:0]   col_x [2];
    logic [8:0]   col_step [2];
    logic         col_frame_last [2];
    logic [31:0]  neighbours_l [2];
    logic [3:0]   sample_weight_x_l [2];
    logic [3:0]   sample_weight_y_l [2];
    logic [31:0]  neighbours_r [2];
    logic [3:0]   sample_weight_x_r [2];
    logic [3:0]   sample_weight_y_r [2];
    logic         sample_first [2];

    // Start from a reset of both domains
    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb
        if (first)
            assume (!rst_n && !rst_sync_n);

    // Load the frame size at frame start, from the legal register range
    always_comb begin
        assume (next_width[3:0] == 4'd0 && next_width >= 10'd64 && next_width <= 10'd640);
        assume (next_height >= 9'd16 && next_height <= 9'd480);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_width  <= 10'd640;
            act_height <= 9'd480;
        end else if (frame_load[0]) begin
            act_width  <= next_width;
            act_height <= next_height;
        end
    end

    // Original and mutated copies
    for (genvar c = 0; c < 2; c++) begin : side
        scheduler_side #(.DISPARITIES(DISPARITIES), .MUTANT(c == 1)) u_side (
            .clk             (clk),
            .rst_n           (rst_n),
            .rst_sync_n      (rst_sync_n),
            .run             (run),
            .act_width       (act_width),
            .act_height      (act_height),
            .act_track_l     (act_track_l),
            .act_track_r     (act_track_r),
            .pipe_idle       (pipe_idle),
            .frame_load      (frame_load[c]),
            .busy            (busy[c]),
            .position_row    (position_row[c]),
            .frame_counted   (frame_counted[c]),
            .ev_overrun_l    (ev_overrun_l[c]),
            .ev_overrun_r    (ev_overrun_r[c]),
            .ofs_req         (ofs_req),
            .ofs_write       (ofs_write),
            .ofs_addr        (ofs_addr),
            .ofs_wdata       (ofs_wdata),
            .ofs_wstrb       (ofs_wstrb),
            .ofs_ack         (ofs_ack[c]),
            .ofs_rdata       (ofs_rdata[c]),
            .frame_pending_l (frame_pending_l),
            .frame_base_l    (frame_base_l),
            .done_seq_l      (done_seq_l),
            .overrun_l       (overrun_l),
            .overrun_pos_l   (overrun_pos_l),
            .frame_pending_r (frame_pending_r),
            .frame_base_r    (frame_base_r),
            .done_seq_r      (done_seq_r),
            .overrun_r       (overrun_r),
            .overrun_pos_r   (overrun_pos_r),
            .keep_valid      (keep_valid[c]),
            .keep_seq_l      (keep_seq_l[c]),
            .keep_seq_r      (keep_seq_r[c]),
            .flush           (flush[c]),
            .flush_pos       (flush_pos[c]),
            .lb_read         (lb_read[c]),
            .lb_addr_l       (lb_addr_l[c]),
            .lb_addr_r       (lb_addr_r[c]),
            .gather_first    (gather_first[c]),
            .even_byte_l     (even_byte_l[c]),
            .odd_byte_l      (odd_byte_l[c]),
            .swap_column_l   (swap_column_l[c]),
            .swap_row_l      (swap_row_l[c]),
            .weight_x_l      (weight_x_l[c]),
            .weight_y_l      (weight_y_l[c]),
            .even_byte_r     (even_byte_r[c]),
            .odd_byte_r      (odd_byte_r[c]),
            .swap_column_r   (swap_column_r[c]),
            .swap_row_r      (swap_row_r[c]),
            .weight_x_r      (weight_x_r[c]),
            .weight_y_r      (weight_y_r[c]),
            .col_enter       (col_enter[c]),
            .col_pixel       (col_pixel[c]),
            .col_x           (col_x[c]),
            .col_step        (col_step[c]),
            .col_frame_last  (col_frame_last[c]),
            .lb_word_l       (lb_word_l),
            .lb_word_r       (lb_word_r),
            .neighbours_l      (neighbours_l[c]),
            .sample_weight_x_l (sample_weight_x_l[c]),
            .sample_weight_y_l (sample_weight_y_l[c]),
            .neighbours_r      (neighbours_r[c]),
            .sample_weight_x_r (sample_weight_x_r[c]),
            .sample_weight_y_r (sample_weight_y_r[c]),
            .sample_first      (sample_first[c])
        );
    end

    // Give both copies the same power-up state
    always_comb begin
        if (first) begin
            assume (side[1].u_side.pick.u_coord.back_to_back == side[0].u_side.pick.u_coord.back_to_back);
            assume (side[1].u_side.pick.u_coord.offset_word == side[0].u_side.pick.u_coord.offset_word);
            assume (side[1].u_side.pick.u_coord.cur_x == side[0].u_side.pick.u_coord.cur_x);
            assume (side[1].u_side.pick.u_coord.cur_step == side[0].u_side.pick.u_coord.cur_step);
            assume (side[1].u_side.pick.u_coord.col_x == side[0].u_side.pick.u_coord.col_x);
            assume (side[1].u_side.pick.u_coord.col_step == side[0].u_side.pick.u_coord.col_step);
            assume (side[1].u_side.pick.u_coord.ofs_rdata == side[0].u_side.pick.u_coord.ofs_rdata);
            assume (side[1].u_side.pick.u_coord.engine_pending == side[0].u_side.pick.u_coord.engine_pending);
            assume (side[1].u_side.pick.u_coord.engine_row == side[0].u_side.pick.u_coord.engine_row);
            assume (side[1].u_side.pick.u_coord.axi_busy == side[0].u_side.pick.u_coord.axi_busy);
            assume (side[1].u_side.pick.u_coord.axi_access == side[0].u_side.pick.u_coord.axi_access);
            assume (side[1].u_side.pick.u_coord.axi_stage == side[0].u_side.pick.u_coord.axi_stage);
            assume (side[1].u_side.pick.u_coord.ofs_ack == side[0].u_side.pick.u_coord.ofs_ack);
            assume (side[1].u_side.pick.u_coord.axi_write == side[0].u_side.pick.u_coord.axi_write);
            assume (side[1].u_side.pick.u_coord.axi_addr == side[0].u_side.pick.u_coord.axi_addr);
            assume (side[1].u_side.pick.u_coord.axi_data == side[0].u_side.pick.u_coord.axi_data);
            assume (side[1].u_side.pick.u_coord.axi_mask == side[0].u_side.pick.u_coord.axi_mask);
            for (int k = 0; k < 2; k++) begin
                assume (side[1].u_side.pick.u_coord.pos_x[k] == side[0].u_side.pick.u_coord.pos_x[k]);
                assume (side[1].u_side.pick.u_coord.delta_x[k] == side[0].u_side.pick.u_coord.delta_x[k]);
                assume (side[1].u_side.pick.u_coord.pos_y[k] == side[0].u_side.pick.u_coord.pos_y[k]);
                assume (side[1].u_side.pick.u_coord.delta_y[k] == side[0].u_side.pick.u_coord.delta_y[k]);
                assume (side[1].u_side.pick.u_coord.word_even[k] == side[0].u_side.pick.u_coord.word_even[k]);
                assume (side[1].u_side.pick.u_coord.word_odd[k] == side[0].u_side.pick.u_coord.word_odd[k]);
                assume (side[1].u_side.pick.u_coord.byte_even[k] == side[0].u_side.pick.u_coord.byte_even[k]);
                assume (side[1].u_side.pick.u_coord.byte_odd[k] == side[0].u_side.pick.u_coord.byte_odd[k]);
                assume (side[1].u_side.pick.u_coord.column_odd[k] == side[0].u_side.pick.u_coord.column_odd[k]);
                assume (side[1].u_side.pick.u_coord.fraction_x[k] == side[0].u_side.pick.u_coord.fraction_x[k]);
                assume (side[1].u_side.pick.u_coord.row_sum[k] == side[0].u_side.pick.u_coord.row_sum[k]);
                assume (side[1].u_side.pick.u_coord.select_e2[k] == side[0].u_side.pick.u_coord.select_e2[k]);
                assume (side[1].u_side.pick.u_coord.select_e3[k] == side[0].u_side.pick.u_coord.select_e3[k]);
            end
            assume (side[1].u_side.u_gather.neighbours_l == side[0].u_side.u_gather.neighbours_l);
            assume (side[1].u_side.u_gather.neighbours_r == side[0].u_side.u_gather.neighbours_r);
            assume (side[1].u_side.u_gather.weight_x_out_l == side[0].u_side.u_gather.weight_x_out_l);
            assume (side[1].u_side.u_gather.weight_y_out_l == side[0].u_side.u_gather.weight_y_out_l);
            assume (side[1].u_side.u_gather.weight_x_out_r == side[0].u_side.u_gather.weight_x_out_r);
            assume (side[1].u_side.u_gather.weight_y_out_r == side[0].u_side.u_gather.weight_y_out_r);
        end
    end

    // Share the offset table. Its read data may be taken as equal only
    // because its inputs are checked equal below in every cycle.
    always_comb begin
        assume (side[1].u_side.pick.u_coord.u_ofs.dout == side[0].u_side.pick.u_coord.u_ofs.dout);
        assert (side[1].u_side.pick.u_coord.u_ofs.men == side[0].u_side.pick.u_coord.u_ofs.men);
        assert (side[1].u_side.pick.u_coord.u_ofs.wen == side[0].u_side.pick.u_coord.u_ofs.wen);
        assert (side[1].u_side.pick.u_coord.u_ofs.ren == side[0].u_side.pick.u_coord.u_ofs.ren);
        assert (side[1].u_side.pick.u_coord.u_ofs.addr == side[0].u_side.pick.u_coord.u_ofs.addr);
        assert (side[1].u_side.pick.u_coord.u_ofs.din == side[0].u_side.pick.u_coord.u_ofs.din);
        assert (side[1].u_side.pick.u_coord.u_ofs.bm == side[0].u_side.pick.u_coord.u_ofs.bm);
    end

    // Follow a gather read in run cycles. The gather takes its byte selects
    // and weights two cycles on, and the census takes the rectified pixel
    // five cycles on.
    logic [5:1] read_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_age <= '0;
        else if (run)
            read_age <= {read_age[4:1], lb_read[0]};
    end

    // Follow the gather outputs through the two resampler stages to the
    // cycle in which the census takes the rectified pixel
    logic sample_equal;
    logic sample_equal_1 = 1'b1;
    logic sample_equal_2 = 1'b1;

    assign sample_equal = neighbours_l[1] == neighbours_l[0]
                       && sample_weight_x_l[1] == sample_weight_x_l[0]
                       && sample_weight_y_l[1] == sample_weight_y_l[0]
                       && neighbours_r[1] == neighbours_r[0]
                       && sample_weight_x_r[1] == sample_weight_x_r[0]
                       && sample_weight_y_r[1] == sample_weight_y_r[0];

    always_ff @(posedge clk) begin
        if (run) begin
            sample_equal_1 <= sample_equal;
            sample_equal_2 <= sample_equal_1;
        end
    end

    // Check that the mutant's scheduler state departs only in span and the
    // select stages that follow it
    always_comb begin
        assert (side[1].u_side.pick.u_coord.phase == side[0].u_side.pick.u_coord.phase);
        assert (side[1].u_side.pick.u_coord.state == side[0].u_side.pick.u_coord.state);
        assert (side[1].u_side.pick.u_coord.step == side[0].u_side.pick.u_coord.step);
        assert (side[1].u_side.pick.u_coord.column == side[0].u_side.pick.u_coord.column);
        assert (side[1].u_side.pick.u_coord.slot_pixel == side[0].u_side.pick.u_coord.slot_pixel);
        assert (side[1].u_side.pick.u_coord.slot_gather == side[0].u_side.pick.u_coord.slot_gather);
        assert (side[1].u_side.pick.u_coord.slot_last == side[0].u_side.pick.u_coord.slot_last);
        assert (side[1].u_side.pick.u_coord.slot_frame_last == side[0].u_side.pick.u_coord.slot_frame_last);
        assert (side[1].u_side.pick.u_coord.step_final == side[0].u_side.pick.u_coord.step_final);
        assert (side[1].u_side.pick.u_coord.gap == side[0].u_side.pick.u_coord.gap);
        assert (side[1].u_side.pick.u_coord.drain == side[0].u_side.pick.u_coord.drain);
        assert (side[1].u_side.pick.u_coord.back_to_back == side[0].u_side.pick.u_coord.back_to_back);
        assert (side[1].u_side.pick.u_coord.need_row == side[0].u_side.pick.u_coord.need_row);
        assert (side[1].u_side.pick.u_coord.row_offset == side[0].u_side.pick.u_coord.row_offset);
        assert (side[1].u_side.pick.u_coord.abandon == side[0].u_side.pick.u_coord.abandon);
        assert (side[1].u_side.pick.u_coord.offset_word == side[0].u_side.pick.u_coord.offset_word);
        assert (side[1].u_side.pick.u_coord.first_e2 == side[0].u_side.pick.u_coord.first_e2);
        assert (side[1].u_side.pick.u_coord.age == side[0].u_side.pick.u_coord.age);
        assert (side[1].u_side.pick.u_coord.engine_pending == side[0].u_side.pick.u_coord.engine_pending);
        assert (side[1].u_side.pick.u_coord.engine_row == side[0].u_side.pick.u_coord.engine_row);
        assert (side[1].u_side.pick.u_coord.engine_done == side[0].u_side.pick.u_coord.engine_done);
        assert (side[1].u_side.pick.u_coord.axi_busy == side[0].u_side.pick.u_coord.axi_busy);
        assert (side[1].u_side.pick.u_coord.axi_access == side[0].u_side.pick.u_coord.axi_access);
        assert (side[1].u_side.pick.u_coord.axi_stage == side[0].u_side.pick.u_coord.axi_stage);
        assert (side[1].u_side.pick.u_coord.axi_write == side[0].u_side.pick.u_coord.axi_write);
        assert (side[1].u_side.pick.u_coord.axi_addr == side[0].u_side.pick.u_coord.axi_addr);
        assert (side[1].u_side.pick.u_coord.axi_data == side[0].u_side.pick.u_coord.axi_data);
        assert (side[1].u_side.pick.u_coord.axi_mask == side[0].u_side.pick.u_coord.axi_mask);
        assert (side[1].u_side.pick.u_coord.cur_pixel == side[0].u_side.pick.u_coord.cur_pixel);
        assert (side[1].u_side.pick.u_coord.cur_first == side[0].u_side.pick.u_coord.cur_first);
        assert (side[1].u_side.pick.u_coord.cur_x == side[0].u_side.pick.u_coord.cur_x);
        assert (side[1].u_side.pick.u_coord.cur_step == side[0].u_side.pick.u_coord.cur_step);
        assert (side[1].u_side.pick.u_coord.cur_frame_last == side[0].u_side.pick.u_coord.cur_frame_last);
        for (int k = 0; k < 2; k++) begin
            assert (side[1].u_side.pick.u_coord.keep[k] == side[0].u_side.pick.u_coord.keep[k]);
            assert (side[1].u_side.pick.u_coord.slot_low[k] == side[0].u_side.pick.u_coord.slot_low[k]);
            assert (side[1].u_side.pick.u_coord.need[k] == side[0].u_side.pick.u_coord.need[k]);
            assert (side[1].u_side.pick.u_coord.pos_x[k] == side[0].u_side.pick.u_coord.pos_x[k]);
            assert (side[1].u_side.pick.u_coord.delta_x[k] == side[0].u_side.pick.u_coord.delta_x[k]);
            assert (side[1].u_side.pick.u_coord.pos_y[k] == side[0].u_side.pick.u_coord.pos_y[k]);
            assert (side[1].u_side.pick.u_coord.delta_y[k] == side[0].u_side.pick.u_coord.delta_y[k]);
            assert (side[1].u_side.pick.u_coord.word_even[k] == side[0].u_side.pick.u_coord.word_even[k]);
            assert (side[1].u_side.pick.u_coord.word_odd[k] == side[0].u_side.pick.u_coord.word_odd[k]);
            assert (side[1].u_side.pick.u_coord.byte_even[k] == side[0].u_side.pick.u_coord.byte_even[k]);
            assert (side[1].u_side.pick.u_coord.byte_odd[k] == side[0].u_side.pick.u_coord.byte_odd[k]);
            assert (side[1].u_side.pick.u_coord.column_odd[k] == side[0].u_side.pick.u_coord.column_odd[k]);
            assert (side[1].u_side.pick.u_coord.fraction_x[k] == side[0].u_side.pick.u_coord.fraction_x[k]);
            assert (side[1].u_side.pick.u_coord.row_sum[k] == side[0].u_side.pick.u_coord.row_sum[k]);
        end
    end

    // Check the ports that the mutant leaves alone
    always_comb begin
        assert (frame_load[1] == frame_load[0]);
        assert (busy[1] == busy[0]);
        assert (position_row[1] == position_row[0]);
        assert (frame_counted[1] == frame_counted[0]);
        assert (ev_overrun_l[1] == ev_overrun_l[0]);
        assert (ev_overrun_r[1] == ev_overrun_r[0]);
        assert (ofs_ack[1] == ofs_ack[0]);
        assert (ofs_rdata[1] == ofs_rdata[0]);
        assert (keep_valid[1] == keep_valid[0]);
        assert (keep_seq_l[1] == keep_seq_l[0]);
        assert (keep_seq_r[1] == keep_seq_r[0]);
        assert (flush[1] == flush[0]);
        assert (flush_pos[1] == flush_pos[0]);
        assert (lb_read[1] == lb_read[0]);
        assert (gather_first[1] == gather_first[0]);
        assert (even_byte_l[1] == even_byte_l[0]);
        assert (odd_byte_l[1] == odd_byte_l[0]);
        assert (swap_column_l[1] == swap_column_l[0]);
        assert (weight_x_l[1] == weight_x_l[0]);
        assert (even_byte_r[1] == even_byte_r[0]);
        assert (odd_byte_r[1] == odd_byte_r[0]);
        assert (swap_column_r[1] == swap_column_r[0]);
        assert (weight_x_r[1] == weight_x_r[0]);
        assert (col_enter[1] == col_enter[0]);
        assert (col_pixel[1] == col_pixel[0]);
        assert (col_x[1] == col_x[0]);
        assert (col_step[1] == col_step[0]);
        assert (col_frame_last[1] == col_frame_last[0]);
        assert (sample_first[1] == sample_first[0]);
    end

    // Check the row window where a gather read or the census uses it
    always_comb begin
        if (lb_read[0]) begin
            assert (lb_addr_l[1] == lb_addr_l[0]);
            assert (lb_addr_r[1] == lb_addr_r[0]);
        end
        if (read_age[2]) begin
            assert (swap_row_l[1] == swap_row_l[0]);
            assert (weight_y_l[1] == weight_y_l[0]);
            assert (swap_row_r[1] == swap_row_r[0]);
            assert (weight_y_r[1] == weight_y_r[0]);
        end
        if (col_enter[0] && col_pixel[0] && col_step[0] < act_height)
            assert (sample_equal_2);
    end

    // Check the steps of that argument, which also serve the proof as lemmas
    always_comb begin
        if (read_age[3])
            assert (sample_equal);
        if (read_age[4])
            assert (sample_equal_1);
        if (read_age[5])
            assert (sample_equal_2);
        if (col_enter[0] && col_pixel[0] && col_step[0] < act_height)
            assert (read_age[5]);
        if (lb_read[0])
            assert (side[0].u_side.pick.u_coord.step < act_height);
        if (side[1].u_side.pick.u_coord.span != side[0].u_side.pick.u_coord.span)
            assert (side[0].u_side.pick.u_coord.step >= act_height);
    end

    // Check the row window counters of the original copy. The mutant's
    // extra loads repeat these values, so only span changes.
    logic [8:0] step;
    logic [2:0] state;
    logic [8:0] need_row;
    logic [8:0] need_last;

    assign step      = side[0].u_side.pick.u_coord.step;
    assign state     = side[0].u_side.pick.u_coord.state;
    assign need_row  = side[0].u_side.pick.u_coord.need_row;
    assign need_last = step + 9'd10 >= act_height - 9'd1 ? act_height - 9'd1 : step + 9'd10;

    localparam int SLOT = DISPARITIES / 8 + 1;

    logic [2:0] phase;
    logic       cur_gather;
    logic       col_gather;

    assign phase      = side[0].u_side.pick.u_coord.phase;
    assign cur_gather = side[0].u_side.pick.u_coord.cur_pixel && side[0].u_side.pick.u_coord.cur_step < act_height;
    assign col_gather = col_pixel[0] && col_step[0] < act_height;

    always_comb begin
        assert (act_width[3:0] == 4'd0 && act_width >= 10'd64 && act_width <= 10'd640);
        assert (act_height >= 9'd16 && act_height <= 9'd480);
        assert (state <= 3'd4);
        assert (phase < 3'(SLOT));
        assert (side[0].u_side.pick.u_coord.slot_gather
                == (side[0].u_side.pick.u_coord.slot_pixel && step < act_height));
        if (side[0].u_side.pick.u_coord.slot_gather)
            assert (state == 3'd3);
        if (lb_read[0])
            assert (phase == 3'd0 && side[0].u_side.pick.u_coord.slot_gather);
        if (phase == 3'd0)
            assert (lb_read[0] == cur_gather);
        for (int k = 1; k < SLOT; k++)
            if (phase == 3'(k))
                assert (read_age[k] == cur_gather);
        for (int k = 0; k <= 5 - SLOT; k++)
            if (phase == 3'(k))
                assert (read_age[SLOT + k] == col_gather);
        if (col_enter[0])
            assert (phase == 3'((4 % SLOT + 1) % SLOT));
        if (state <= 3'd2)
            assert (!side[0].u_side.pick.u_coord.slot_pixel && !side[0].u_side.pick.u_coord.cur_pixel
                    && !col_pixel[0] && !lb_read[0] && read_age == '0);
        if (state == 3'd4 && side[0].u_side.pick.u_coord.drain >= 3'd2)
            assert (!side[0].u_side.pick.u_coord.cur_pixel && !col_pixel[0] && !lb_read[0] && read_age == '0);
        if (state == 3'd4)
            assert (side[0].u_side.pick.u_coord.drain <= 3'd5);
        if (state == 3'd4 && side[0].u_side.pick.u_coord.drain != 3'd0)
            assert (read_age[4:1] == '0 && !lb_read[0]);
        if (state == 3'd4 && side[0].u_side.pick.u_coord.drain == 3'd1 && phase == 3'd0)
            assert (!col_pixel[0]);
        if (state == 3'd4 && (side[0].u_side.pick.u_coord.drain != 3'd0 || phase == 3'd0))
            assert (!side[0].u_side.pick.u_coord.cur_pixel);
        for (int k = 1; k <= 5; k++)
            if (read_age[k])
                assert (phase == 3'(k % SLOT));
        if (state == 3'd4)
            assert (!side[0].u_side.pick.u_coord.slot_pixel);
        if (state == 3'd2)
            assert (step == 9'h1ff);
        if (state == 3'd3 || state == 3'd4)
            assert (step <= act_height + 9'd2);
        if (state == 3'd3 && side[0].u_side.pick.u_coord.slot_pixel) begin
            assert (side[0].u_side.pick.u_coord.column <= act_width - 10'd1);
            assert (side[0].u_side.pick.u_coord.slot_last == (side[0].u_side.pick.u_coord.column == act_width - 10'd1));
            if (side[0].u_side.pick.u_coord.slot_last && step == act_height + 9'd2)
                assert (side[0].u_side.pick.u_coord.step_final);
        end
        if ((state == 3'd3 || state == 3'd2) && !(side[0].u_side.pick.u_coord.slot_pixel && side[0].u_side.pick.u_coord.slot_last))
            assert (!side[0].u_side.pick.u_coord.step_final);
        if (state == 3'd3 && !side[0].u_side.pick.u_coord.slot_pixel)
            assert (step < act_height + 9'd2);
        for (int k = 0; k < 2; k++) begin
            assert (side[1].u_side.pick.u_coord.select_e2[k].even_byte == side[0].u_side.pick.u_coord.select_e2[k].even_byte);
            assert (side[1].u_side.pick.u_coord.select_e2[k].odd_byte == side[0].u_side.pick.u_coord.select_e2[k].odd_byte);
            assert (side[1].u_side.pick.u_coord.select_e2[k].swap_column == side[0].u_side.pick.u_coord.select_e2[k].swap_column);
            assert (side[1].u_side.pick.u_coord.select_e2[k].weight_x == side[0].u_side.pick.u_coord.select_e2[k].weight_x);
            assert (side[1].u_side.pick.u_coord.select_e3[k].even_byte == side[0].u_side.pick.u_coord.select_e3[k].even_byte);
            assert (side[1].u_side.pick.u_coord.select_e3[k].odd_byte == side[0].u_side.pick.u_coord.select_e3[k].odd_byte);
            assert (side[1].u_side.pick.u_coord.select_e3[k].swap_column == side[0].u_side.pick.u_coord.select_e3[k].swap_column);
            assert (side[1].u_side.pick.u_coord.select_e3[k].weight_x == side[0].u_side.pick.u_coord.select_e3[k].weight_x);
            if (read_age[1])
                assert (side[1].u_side.pick.u_coord.select_e2[k] == side[0].u_side.pick.u_coord.select_e2[k]);
        end
        assert (side[1].u_side.u_gather.weight_x_out_l == side[0].u_side.u_gather.weight_x_out_l);
        assert (side[1].u_side.u_gather.weight_x_out_r == side[0].u_side.u_gather.weight_x_out_r);
        if (state == 3'd2 || state == 3'd3 || state == 3'd4)
            assert (step == 9'h1ff ? need_row == 9'd9 : need_row == need_last);
        if (state == 3'd3 || state == 3'd4)
            assert (side[0].u_side.pick.u_coord.row_offset == (step >= 9'd7 ? 7'd112 : 7'(step) << 4));
    end

endmodule
