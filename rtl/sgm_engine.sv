// Pterosaur-SGM engine

module sgm_engine #(
    parameter int DISPARITIES = 24
) (
    input  logic        clk_core,
    input  logic        clk_ctrl,
    input  logic        rst_core_n,
    input  logic        rst_ctrl_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [15:0] cam_l_tdata,
    input  logic        cam_l_tvalid,
    output logic        cam_l_tready,
    input  logic        cam_l_tuser,
    input  logic        cam_l_tlast,

    input  logic [15:0] cam_r_tdata,
    input  logic        cam_r_tvalid,
    output logic        cam_r_tready,
    input  logic        cam_r_tuser,
    input  logic        cam_r_tlast,

    output logic [15:0] disp_tdata,
    output logic        disp_tvalid,
    input  logic        disp_tready,
    output logic        disp_tuser,
    output logic        disp_tlast,

    input  logic [11:0] axil_awaddr,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    output logic [1:0]  axil_bresp,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    input  logic [11:0] axil_araddr,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic        irq
);

    // resets
    logic rst_n;
    logic rst_sync_n;
    logic rst_port_n;
    logic ctrl_rst_sync_n;

    // configuration
    logic         cfg_enable;
    logic [9:0]   cfg_width;
    logic [8:0]   cfg_height;
    logic [9:0]   act_width;
    logic [8:0]   act_height;
    logic [7:0]   act_p1;
    logic [7:0]   act_p2;
    logic [191:0] act_track_l;
    logic [191:0] act_track_r;

    // offset table port and status
    logic         ofs_req;
    logic         ofs_write;
    logic [8:0]   ofs_addr;
    logic [31:0]  ofs_wdata;
    logic [3:0]   ofs_wstrb;
    logic         ofs_ack;
    logic [31:0]  ofs_rdata;
    logic         frame_load;
    logic         busy;
    logic [8:0]   position_row;
    logic         frame_counted;
    logic         ev_overrun_l;
    logic         ev_overrun_r;
    logic         ev_frame_done;

    // run enable
    logic         run;
    logic         pipe_idle;

    // ingress to scheduler
    logic         keep_valid;
    logic [5:0]   keep_seq_l;
    logic [5:0]   keep_seq_r;
    logic         flush;
    logic [1:0]   flush_pos;
    logic         frame_pending_l;
    logic [5:0]   frame_base_l;
    logic [9:0]   frame_width_l;
    logic [8:0]   frame_height_l;
    logic [5:0]   done_seq_l;
    logic         overrun_l;
    logic [1:0]   overrun_pos_l;
    logic         frame_pending_r;
    logic [5:0]   frame_base_r;
    logic [5:0]   done_seq_r;
    logic         overrun_r;
    logic [1:0]   overrun_pos_r;

    // frame pairing
    logic         start_of_frame_l;
    logic         start_of_frame_r;
    logic         take_l;
    logic         take_r;
    logic         enable_seen;
    logic         rebase;
    logic [3:0]   lead;
    logic [3:0]   lead_base;
    logic [3:0]   lead_next;
    logic [2:0]   lag;
    logic [6:0]   choice;
    logic [6:0]   choice_base;
    logic [6:0]   choice_next;
    logic         oldest;
    logic         active_l;
    logic         active_r;
    logic [8:0]   rows_l;
    logic [8:0]   rows_r;
    logic         near_l;
    logic         near_r;
    logic         fresh_l;
    logic         fresh_r;
    logic         open_l;
    logic         open_r;
    logic         kept_l;
    logic         kept_r;
    logic         took_l;
    logic         took_r;
    logic [1:0]   place;
    logic [1:0]   place_next;
    logic         hold_l;
    logic         hold_r;
    logic         beat_seen_l;
    logic         beat_seen_r;
    logic         stale_l;
    logic         stale_r;
    logic         trial_l;
    logic         trial_r;
    logic         withdraw;
    logic         match_l;
    logic         match_r;
    logic         count_l;
    logic         count_r;

    // ingress to line buffers
    logic         wr_load_l;
    logic         wr_pair_l;
    logic [8:0]   wr_addr_l;
    logic [63:0]  wr_even_l;
    logic [63:0]  wr_odd_l;
    logic         wr_load_r;
    logic         wr_pair_r;
    logic [8:0]   wr_addr_r;
    logic [63:0]  wr_even_r;
    logic [63:0]  wr_odd_r;

    // gather
    logic         lb_read;
    logic [35:0]  lb_addr_l;
    logic [35:0]  lb_addr_r;
    logic [255:0] lb_word_l;
    logic [255:0] lb_word_r;
    logic         gather_first;
    logic [2:0]   even_byte_l;
    logic [2:0]   odd_byte_l;
    logic         swap_column_l;
    logic         swap_row_l;
    logic [3:0]   weight_x_l;
    logic [3:0]   weight_y_l;
    logic [2:0]   even_byte_r;
    logic [2:0]   odd_byte_r;
    logic         swap_column_r;
    logic         swap_row_r;
    logic [3:0]   weight_x_r;
    logic [3:0]   weight_y_r;

    // resampler
    logic [31:0]  neighbours_l;
    logic [3:0]   sample_weight_x_l;
    logic [3:0]   sample_weight_y_l;
    logic [31:0]  neighbours_r;
    logic [3:0]   sample_weight_x_r;
    logic [3:0]   sample_weight_y_r;
    logic         sample_first;
    logic [7:0]   rect_l;
    logic [7:0]   rect_r;
    logic         rect_first_l;
    logic         rect_first_r;

    // census columns and descriptors
    logic         col_enter;
    logic         col_pixel;
    logic [9:0]   col_x;
    logic [8:0]   col_step;
    logic         col_frame_last;
    logic         desc_valid;
    logic [47:0]  desc_left;
    logic [9:0]   desc_x;
    logic [8:0]   desc_y;
    logic         desc_last;
    logic         desc_frame_last;
    logic         desc_valid_r;
    logic [47:0]  desc_right;
    logic [9:0]   desc_x_r;
    logic [8:0]   desc_y_r;
    logic         desc_last_r;
    logic         desc_frame_last_r;

    // costs and paths
    logic         cost_valid;
    logic [1:0]   cost_group;
    logic [47:0]  cost_value;
    logic         cost_row_start;
    logic         cost_first_row;
    logic         cost_in_window;
    logic         cost_user;
    logic         cost_last;
    logic         cost_frame_last;
    logic [63:0]  lr_cost;
    logic [63:0]  td_cost;

    // Tie the scan outputs low, because the chains are stitched by the flow
    assign scan_out = 8'd0;

    sgm_reset_sync u_rst_core (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .test_mode  (test_mode),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n),
        .rst_port_n (rst_port_n)
    );

    // Leave rst_n open, because every control flop takes the synchronously
    // asserted reset.
    sgm_reset_sync u_rst_ctrl (
        .clk        (clk_ctrl),
        .rst_in_n   (rst_ctrl_n),
        .test_mode  (test_mode),
        .rst_n      (),
        .rst_sync_n (ctrl_rst_sync_n),
        .rst_port_n ()
    );

    // Pair the frames of the two cameras by counting their starts of frame.
    // lead is the left count less the right one, and choice holds whether
    // each frame that only the leading camera has begun was taken, newest
    // in bit 0. The other camera follows that choice when it begins the
    // frame, so ENABLE acts on the same frame of both.
    //
    // Two starts of frame are the same frame when the camera that began
    // first had sent fewer than H/2 rows since its start of frame when the
    // other began (near). place records that for the latest start of frame:
    // 0 when it began the frame that the other camera is in, 1 when the
    // left camera began a frame that the right has not, 2 the reverse.
    // Setting ENABLE sets lead from place, and hands the other camera
    // whether the leading camera kept its latest frame, so the cameras' next
    // frames pair again whatever the count held.
    //
    // After a core reset (fresh: no start of frame since), a camera may be
    // in a frame that it began before the release, which shows as a beat
    // without TUSER before its first start of frame (stale). A start of
    // frame of the other camera is then held: dropped and left open without
    // counting. It is held also while ENABLE is 0, and otherwise taken on
    // trial. A trial frame is withdrawn, and held after all, when the first
    // beat of the fresh camera turns out to be no start of frame. The fresh
    // camera's first start of frame pairs with a held one when near, and
    // counts as a new frame when not.
    assign rebase = cfg_enable && !enable_seen;
    assign near_l = active_l && rows_l < {1'b0, cfg_height[8:1]};
    assign near_r = active_r && rows_r < {1'b0, cfg_height[8:1]};
    assign stale_l = fresh_l && (active_l || beat_seen_l);
    assign stale_r = fresh_r && (active_r || beat_seen_r);
    assign withdraw = (trial_l && beat_seen_r && !start_of_frame_r)
                   || (trial_r && beat_seen_l && !start_of_frame_l);

    always_comb begin
        lead_base   = lead;
        choice_base = choice;
        if (rebase) begin
            lead_base   = place == 2'd1 ? 4'd1 : place == 2'd2 ? 4'hf : 4'd0;
            choice_base = {choice[6:1], place == 2'd1 ? took_l : took_r};
        end
        lag    = lead_base[3] ? 3'(-lead_base) : lead_base[2:0];
        oldest = lag == 3'd0 ? 1'b0 : choice_base[lag - 3'd1];

        // hold or match a start of frame after a core reset
        hold_l  = start_of_frame_l && !start_of_frame_r && fresh_r && (stale_r || !cfg_enable);
        hold_r  = start_of_frame_r && !start_of_frame_l && fresh_l && (stale_l || !cfg_enable);
        match_l = start_of_frame_l && !start_of_frame_r && !hold_l && open_r && near_r;
        match_r = start_of_frame_r && !start_of_frame_l && !hold_r && open_l && near_l;

        take_l = lead_base[3] ? oldest : cfg_enable;
        take_r = !lead_base[3] && lead_base != 4'd0 ? oldest : cfg_enable;
        if (hold_l || match_l)
            take_l = 1'b0;
        if (hold_r || match_r)
            take_r = 1'b0;

        // step the count, saturating seven frames apart
        count_l     = start_of_frame_l && !hold_l && !match_l;
        count_r     = start_of_frame_r && !hold_r && !match_r;
        lead_next   = lead_base;
        choice_next = choice_base;
        if (count_l && count_r) begin
            if (lead_base != 4'd0)
                choice_next = {choice_base[5:0], cfg_enable};
        end else if (count_l) begin
            if (!lead_base[3])
                choice_next = {choice_base[5:0], cfg_enable};
            if (lead_base != 4'd7)
                lead_next = lead_base + 4'd1;
        end else if (count_r) begin
            if (lead_base[3] || lead_base == 4'd0)
                choice_next = {choice_base[5:0], cfg_enable};
            if (lead_base != 4'h9)
                lead_next = lead_base - 4'd1;
        end

        // where the latest start of frame stands against the other camera
        place_next = place;
        if (start_of_frame_l && start_of_frame_r)
            place_next = 2'd0;
        else if (start_of_frame_l)
            place_next = hold_l || near_r ? 2'd0 : 2'd1;
        else if (start_of_frame_r)
            place_next = hold_r || near_l ? 2'd0 : 2'd2;
    end

    always_ff @(posedge clk_core or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            enable_seen <= 1'b0;
            lead        <= '0;
            choice      <= '0;
            place       <= '0;
            fresh_l     <= 1'b1;
            fresh_r     <= 1'b1;
            open_l      <= 1'b0;
            open_r      <= 1'b0;
            took_l      <= 1'b0;
            took_r      <= 1'b0;
            trial_l     <= 1'b0;
            trial_r     <= 1'b0;
        end else begin
            enable_seen <= cfg_enable;
            lead        <= lead_next;
            choice      <= choice_next;
            place       <= place_next;
            if (start_of_frame_l || start_of_frame_r) begin
                trial_l <= start_of_frame_l && !start_of_frame_r && fresh_r && !hold_l;
                trial_r <= start_of_frame_r && !start_of_frame_l && fresh_l && !hold_r;
            end
            if (start_of_frame_l) begin
                fresh_l <= 1'b0;
                open_l  <= hold_l;
                open_r  <= 1'b0;
                took_l  <= kept_l;
            end
            if (start_of_frame_r) begin
                fresh_r <= 1'b0;
                open_r  <= hold_r;
                open_l  <= 1'b0;
                took_r  <= kept_r;
            end

            // take back a trial frame as if it had been held
            if (withdraw) begin
                lead  <= '0;
                place <= '0;
                if (trial_l)
                    open_l <= 1'b1;
                if (trial_r)
                    open_r <= 1'b1;
            end
        end
    end

    sgm_ingress u_ingress_l (
        .clk           (clk_core),
        .rst_n         (rst_sync_n),
        .rst_port_n    (rst_port_n),
        .cam_tdata     (cam_l_tdata),
        .cam_tvalid    (cam_l_tvalid),
        .cam_tready    (cam_l_tready),
        .cam_tuser     (cam_l_tuser),
        .cam_tlast     (cam_l_tlast),
        .take          (take_l),
        .rebase        (rebase),
        .rebase_lag    (lead_base[3]),
        .withdraw      (withdraw),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .keep_valid    (keep_valid),
        .keep_seq      (keep_seq_l),
        .frame_load    (frame_load),
        .flush         (flush),
        .flush_pos     (flush_pos),
        .start_of_frame    (start_of_frame_l),
        .beat_seen         (beat_seen_l),
        .frame_kept        (kept_l),
        .active            (active_l),
        .rows              (rows_l),
        .frame_pending     (frame_pending_l),
        .frame_base        (frame_base_l),
        .frame_width_head  (frame_width_l),
        .frame_height_head (frame_height_l),
        .done_seq      (done_seq_l),
        .overrun       (overrun_l),
        .overrun_pos   (overrun_pos_l),
        .wr_load       (wr_load_l),
        .wr_pair       (wr_pair_l),
        .wr_addr       (wr_addr_l),
        .wr_even       (wr_even_l),
        .wr_odd        (wr_odd_l)
    );

    sgm_ingress u_ingress_r (
        .clk           (clk_core),
        .rst_n         (rst_sync_n),
        .rst_port_n    (rst_port_n),
        .cam_tdata     (cam_r_tdata),
        .cam_tvalid    (cam_r_tvalid),
        .cam_tready    (cam_r_tready),
        .cam_tuser     (cam_r_tuser),
        .cam_tlast     (cam_r_tlast),
        .take          (take_r),
        .rebase        (rebase),
        .rebase_lag    (!lead_base[3] && lead_base != 4'd0),
        .withdraw      (withdraw),
        .cfg_width     (cfg_width),
        .cfg_height    (cfg_height),
        .keep_valid    (keep_valid),
        .keep_seq      (keep_seq_r),
        .frame_load    (frame_load),
        .flush         (flush),
        .flush_pos     (flush_pos),
        .start_of_frame    (start_of_frame_r),
        .beat_seen         (beat_seen_r),
        .frame_kept        (kept_r),
        .active            (active_r),
        .rows              (rows_r),
        .frame_pending     (frame_pending_r),
        .frame_base        (frame_base_r),
        .frame_width_head  (),
        .frame_height_head (),
        .done_seq      (done_seq_r),
        .overrun       (overrun_r),
        .overrun_pos   (overrun_pos_r),
        .wr_load       (wr_load_r),
        .wr_pair       (wr_pair_r),
        .wr_addr       (wr_addr_r),
        .wr_even       (wr_even_r),
        .wr_odd        (wr_odd_r)
    );

    sgm_linebuf #(.RIGHT(1'b0)) u_linebuf_l (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .run       (run),
        .test_mode (test_mode),
        .wr_load   (wr_load_l),
        .wr_pair   (wr_pair_l),
        .wr_addr   (wr_addr_l),
        .wr_even   (wr_even_l),
        .wr_odd    (wr_odd_l),
        .rd_enable (lb_read),
        .rd_addr   (lb_addr_l),
        .rd_word   (lb_word_l)
    );

    sgm_linebuf #(.RIGHT(1'b1)) u_linebuf_r (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .run       (run),
        .test_mode (test_mode),
        .wr_load   (wr_load_r),
        .wr_pair   (wr_pair_r),
        .wr_addr   (wr_addr_r),
        .wr_even   (wr_even_r),
        .wr_odd    (wr_odd_r),
        .rd_enable (lb_read),
        .rd_addr   (lb_addr_r),
        .rd_word   (lb_word_r)
    );

    sgm_coord #(.DISPARITIES(DISPARITIES)) u_coord (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_sync_n      (rst_sync_n),
        .run             (run),
        .test_mode       (test_mode),
        .act_width       (act_width),
        .act_height      (act_height),
        .act_track_l     (act_track_l),
        .act_track_r     (act_track_r),
        .pipe_idle       (pipe_idle),
        .frame_load      (frame_load),
        .busy            (busy),
        .position_row    (position_row),
        .frame_counted   (frame_counted),
        .ev_overrun_l    (ev_overrun_l),
        .ev_overrun_r    (ev_overrun_r),
        .ofs_req         (ofs_req),
        .ofs_write       (ofs_write),
        .ofs_addr        (ofs_addr),
        .ofs_wdata       (ofs_wdata),
        .ofs_wstrb       (ofs_wstrb),
        .ofs_ack         (ofs_ack),
        .ofs_rdata       (ofs_rdata),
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
        .keep_valid      (keep_valid),
        .keep_seq_l      (keep_seq_l),
        .keep_seq_r      (keep_seq_r),
        .flush           (flush),
        .flush_pos       (flush_pos),
        .lb_read         (lb_read),
        .lb_addr_l       (lb_addr_l),
        .lb_addr_r       (lb_addr_r),
        .gather_first    (gather_first),
        .even_byte_l     (even_byte_l),
        .odd_byte_l      (odd_byte_l),
        .swap_column_l   (swap_column_l),
        .swap_row_l      (swap_row_l),
        .weight_x_l      (weight_x_l),
        .weight_y_l      (weight_y_l),
        .even_byte_r     (even_byte_r),
        .odd_byte_r      (odd_byte_r),
        .swap_column_r   (swap_column_r),
        .swap_row_r      (swap_row_r),
        .weight_x_r      (weight_x_r),
        .weight_y_r      (weight_y_r),
        .col_enter       (col_enter),
        .col_pixel       (col_pixel),
        .col_x           (col_x),
        .col_step        (col_step),
        .col_frame_last  (col_frame_last),
        .rect_first      (rect_first_l)
    );

    sgm_gather u_gather (
        .clk            (clk_core),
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

    sgm_resample u_resample_l (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .run        (run),
        .test_mode  (test_mode),
        .neighbours (neighbours_l),
        .weight_x   (sample_weight_x_l),
        .weight_y   (sample_weight_y_l),
        .first_in   (sample_first),
        .rect       (rect_l),
        .rect_first (rect_first_l)
    );

    sgm_resample u_resample_r (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .run        (run),
        .test_mode  (test_mode),
        .neighbours (neighbours_r),
        .weight_x   (sample_weight_x_r),
        .weight_y   (sample_weight_y_r),
        .first_in   (sample_first),
        .rect       (rect_r),
        .rect_first (rect_first_r)
    );

    sgm_census #(.RIGHT(1'b0)) u_census_l (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .run             (run),
        .test_mode       (test_mode),
        .act_width       (act_width),
        .act_height      (act_height),
        .col_enter       (col_enter),
        .col_pixel       (col_pixel),
        .col_x           (col_x),
        .col_step        (col_step),
        .col_frame_last  (col_frame_last),
        .rect            (rect_l),
        .desc_valid      (desc_valid),
        .desc            (desc_left),
        .desc_x          (desc_x),
        .desc_y          (desc_y),
        .desc_last       (desc_last),
        .desc_frame_last (desc_frame_last)
    );

    sgm_census #(.RIGHT(1'b1)) u_census_r (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .run             (run),
        .test_mode       (test_mode),
        .act_width       (act_width),
        .act_height      (act_height),
        .col_enter       (col_enter),
        .col_pixel       (col_pixel),
        .col_x           (col_x),
        .col_step        (col_step),
        .col_frame_last  (col_frame_last),
        .rect            (rect_r),
        .desc_valid      (desc_valid_r),
        .desc            (desc_right),
        .desc_x          (desc_x_r),
        .desc_y          (desc_y_r),
        .desc_last       (desc_last_r),
        .desc_frame_last (desc_frame_last_r)
    );

    // Check that both cameras run in lock step. Only the left channel's
    // framing reaches the back units, so these signals serve no other use.
    always_ff @(posedge clk_core) begin
        if (rst_sync_n) begin
            assert (rect_first_r == rect_first_l)
                else $error("sgm_engine: resamplers out of step");
            assert ({desc_valid_r, desc_x_r, desc_y_r, desc_last_r, desc_frame_last_r} ==
                    {desc_valid, desc_x, desc_y, desc_last, desc_frame_last})
                else $error("sgm_engine: census units out of step");
        end
    end

    sgm_cost #(.DISPARITIES(DISPARITIES)) u_cost (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .run             (run),
        .test_mode       (test_mode),
        .act_width       (act_width),
        .act_height      (act_height),
        .desc_valid      (desc_valid),
        .desc_left       (desc_left),
        .desc_right      (desc_right),
        .desc_x          (desc_x),
        .desc_y          (desc_y),
        .desc_last       (desc_last),
        .desc_frame_last (desc_frame_last),
        .cost_valid      (cost_valid),
        .cost_group      (cost_group),
        .cost_value      (cost_value),
        .cost_row_start  (cost_row_start),
        .cost_first_row  (cost_first_row),
        .cost_in_window  (cost_in_window),
        .cost_user       (cost_user),
        .cost_last       (cost_last),
        .cost_frame_last (cost_frame_last)
    );

    sgm_path_lr #(.DISPARITIES(DISPARITIES)) u_path_lr (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .run            (run),
        .test_mode      (test_mode),
        .act_p1         (act_p1),
        .act_p2         (act_p2),
        .cost_valid     (cost_valid),
        .cost_group     (cost_group),
        .cost_value     (cost_value),
        .cost_row_start (cost_row_start),
        .lr_cost        (lr_cost)
    );

    sgm_path_td #(.DISPARITIES(DISPARITIES)) u_path_td (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .run            (run),
        .test_mode      (test_mode),
        .act_p1         (act_p1),
        .act_p2         (act_p2),
        .desc_valid     (desc_valid),
        .desc_x         (desc_x),
        .cost_valid     (cost_valid),
        .cost_group     (cost_group),
        .cost_value     (cost_value),
        .cost_row_start (cost_row_start),
        .cost_first_row (cost_first_row),
        .td_cost        (td_cost)
    );

    sgm_wta #(.DISPARITIES(DISPARITIES)) u_wta (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .rst_port_n      (rst_port_n),
        .test_mode       (test_mode),
        .desc_valid      (desc_valid),
        .cost_valid      (cost_valid),
        .cost_group      (cost_group),
        .cost_in_window  (cost_in_window),
        .cost_user       (cost_user),
        .cost_last       (cost_last),
        .cost_frame_last (cost_frame_last),
        .lr_cost         (lr_cost),
        .td_cost         (td_cost),
        .run             (run),
        .pipe_idle       (pipe_idle),
        .ev_frame_done   (ev_frame_done),
        .disp_tdata      (disp_tdata),
        .disp_tvalid     (disp_tvalid),
        .disp_tready     (disp_tready),
        .disp_tuser      (disp_tuser),
        .disp_tlast      (disp_tlast)
    );

    sgm_csr #(.DISPARITIES(DISPARITIES)) u_csr (
        .clk_core        (clk_core),
        .clk_ctrl        (clk_ctrl),
        .core_rst_n      (rst_n),
        .core_rst_sync_n (rst_sync_n),
        .ctrl_rst_sync_n (ctrl_rst_sync_n),
        .axil_awaddr     (axil_awaddr[11:2]),
        .axil_awvalid    (axil_awvalid),
        .axil_awready    (axil_awready),
        .axil_wdata      (axil_wdata),
        .axil_wstrb      (axil_wstrb),
        .axil_wvalid     (axil_wvalid),
        .axil_wready     (axil_wready),
        .axil_bresp      (axil_bresp),
        .axil_bvalid     (axil_bvalid),
        .axil_bready     (axil_bready),
        .axil_araddr     (axil_araddr[11:2]),
        .axil_arvalid    (axil_arvalid),
        .axil_arready    (axil_arready),
        .axil_rdata      (axil_rdata),
        .axil_rresp      (axil_rresp),
        .axil_rvalid     (axil_rvalid),
        .axil_rready     (axil_rready),
        .irq             (irq),
        .cfg_enable      (cfg_enable),
        .cfg_width       (cfg_width),
        .cfg_height      (cfg_height),
        .frame_load      (frame_load),
        .frame_width     (frame_width_l),
        .frame_height    (frame_height_l),
        .frame_counted   (frame_counted),
        .act_width       (act_width),
        .act_height      (act_height),
        .act_p1          (act_p1),
        .act_p2          (act_p2),
        .act_track_l     (act_track_l),
        .act_track_r     (act_track_r),
        .ofs_req         (ofs_req),
        .ofs_write       (ofs_write),
        .ofs_addr        (ofs_addr),
        .ofs_wdata       (ofs_wdata),
        .ofs_wstrb       (ofs_wstrb),
        .ofs_ack         (ofs_ack),
        .ofs_rdata       (ofs_rdata),
        .ev_overrun_l    (ev_overrun_l),
        .ev_overrun_r    (ev_overrun_r),
        .ev_frame_done   (ev_frame_done),
        .busy            (busy),
        .position_row    (position_row)
    );

endmodule
