// Census ring miter

module census_miter #(
    parameter int DISPARITIES = 24,
    parameter bit LEMMAS      = 1'b1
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
    input  logic [9:0]   next_width,
    input  logic [8:0]   next_height,
    input  logic [7:0]   rect,
    input  logic [63:0]  fresh_word
);

    logic         first = 1'b1;

    logic         frame_load;
    logic [9:0]   act_width;
    logic [8:0]   act_height;

    logic         col_enter;
    logic         col_pixel;
    logic [9:0]   col_x;
    logic [8:0]   col_step;
    logic         col_frame_last;

    logic         desc_valid [2];
    logic [47:0]  desc [2];
    logic [9:0]   desc_x [2];
    logic [8:0]   desc_y [2];
    logic         desc_last [2];
    logic         desc_frame_last [2];

    // Start from a reset
    always_ff @(posedge clk)
        first <= 1'b0;

    always_comb
        if (first)
            assume (!rst_n);

    // Load the frame size at frame start, from the legal register range
    always_comb begin
        assume (next_width[3:0] == 4'd0 && next_width >= 10'd64 && next_width <= 10'd640);
        assume (next_height >= 9'd16 && next_height <= 9'd480);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_width  <= 10'd640;
            act_height <= 9'd480;
        end else if (frame_load) begin
            act_width  <= next_width;
            act_height <= next_height;
        end
    end

    // Drive the columns from the scheduler
    sgm_coord #(.DISPARITIES(DISPARITIES)) u_coord (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_sync_n      (rst_sync_n),
        .run             (run),
        .test_mode       (1'b0),
        .act_width       (act_width),
        .act_height      (act_height),
        .act_track_l     (act_track_l),
        .act_track_r     (act_track_r),
        .pipe_idle       (pipe_idle),
        .frame_load      (frame_load),
        .busy            (),
        .position_row    (),
        .ev_overrun_l    (),
        .ev_overrun_r    (),
        .ofs_req         (ofs_req),
        .ofs_write       (ofs_write),
        .ofs_addr        (ofs_addr),
        .ofs_wdata       (ofs_wdata),
        .ofs_wstrb       (ofs_wstrb),
        .ofs_ack         (),
        .ofs_rdata       (),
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
        .keep_valid      (),
        .keep_seq_l      (),
        .keep_seq_r      (),
        .flush           (),
        .flush_pos       (),
        .lb_read         (),
        .lb_addr_l       (),
        .lb_addr_r       (),
        .gather_first    (),
        .even_byte_l     (),
        .odd_byte_l      (),
        .swap_column_l   (),
        .swap_row_l      (),
        .weight_x_l      (),
        .weight_y_l      (),
        .even_byte_r     (),
        .odd_byte_r      (),
        .swap_column_r   (),
        .swap_row_r      (),
        .weight_x_r      (),
        .weight_y_r      (),
        .col_enter       (col_enter),
        .col_pixel       (col_pixel),
        .col_x           (col_x),
        .col_step        (col_step),
        .col_frame_last  (col_frame_last),
        .rect_first      (1'b0)
    );

    // Original and mutated right census units
    sgm_census #(.RIGHT(1'b1)) u_orig (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .test_mode       (1'b0),
        .act_width       (act_width),
        .act_height      (act_height),
        .col_enter       (col_enter),
        .col_pixel       (col_pixel),
        .col_x           (col_x),
        .col_step        (col_step),
        .col_frame_last  (col_frame_last),
        .rect            (rect),
        .desc_valid      (desc_valid[0]),
        .desc            (desc[0]),
        .desc_x          (desc_x[0]),
        .desc_y          (desc_y[0]),
        .desc_last       (desc_last[0]),
        .desc_frame_last (desc_frame_last[0])
    );

    sgm_census_mutant #(.RIGHT(1'b1)) u_mut (
        .clk             (clk),
        .rst_n           (rst_n),
        .run             (run),
        .test_mode       (1'b0),
        .act_width       (act_width),
        .act_height      (act_height),
        .col_enter       (col_enter),
        .col_pixel       (col_pixel),
        .col_x           (col_x),
        .col_step        (col_step),
        .col_frame_last  (col_frame_last),
        .rect            (rect),
        .desc_valid      (desc_valid[1]),
        .desc            (desc[1]),
        .desc_x          (desc_x[1]),
        .desc_y          (desc_y[1]),
        .desc_last       (desc_last[1]),
        .desc_frame_last (desc_frame_last[1])
    );

    // Give both copies the same power-up state
    always_comb begin
        if (first) begin
            assume (u_mut.pack == u_orig.pack);
            assume (u_mut.ring_write == u_orig.ring_write);
            assume (u_mut.ring_addr == u_orig.ring_addr);
            assume (u_mut.ring_word == u_orig.ring_word);
            assume (u_mut.captured == u_orig.captured);
            assume (u_mut.desc == u_orig.desc);
            assume (u_mut.desc_x == u_orig.desc_x);
            assume (u_mut.desc_y == u_orig.desc_y);
            assume (u_mut.desc_last == u_orig.desc_last);
            assume (u_mut.desc_frame_last == u_orig.desc_frame_last);
            for (int i = 0; i < 6; i++)
                for (int r = 0; r < 7; r++)
                    assume (u_mut.window[i][r] == u_orig.window[i][r]);
            assume (u_mut.ring_rows[0].queue == u_orig.ring_rows[0].queue);
            assume (u_mut.ring_rows[1].queue == u_orig.ring_rows[1].queue);
            assume (u_mut.ring_rows[2].queue == u_orig.ring_rows[2].queue);
            assume (u_mut.ring_rows[3].queue == u_orig.ring_rows[3].queue);
            assume (u_mut.ring_rows[4].queue == u_orig.ring_rows[4].queue);
            assume (u_mut.ring_rows[5].queue == u_orig.ring_rows[5].queue);
        end
    end

    // Ring memory shared by both copies. The mutated copy's memory is the
    // shared one except at up to two words: a stale word that only the
    // mutant wrote, and a lagging word that the original has just
    // rewritten and the mutant has not yet. A word not in the cache is read
    // as a free value, which covers every power-up content.
    logic        men [2];
    logic        wen [2];
    logic        ren [2];
    logic [8:0]  addr [2];
    logic [63:0] din [2];
    logic [63:0] dout [2];

    assign men[0]  = u_orig.right.u_cen_r.men;
    assign wen[0]  = u_orig.right.u_cen_r.wen;
    assign ren[0]  = u_orig.right.u_cen_r.ren;
    assign addr[0] = u_orig.right.u_cen_r.addr;
    assign din[0]  = u_orig.right.u_cen_r.din;
    assign men[1]  = u_mut.right.u_cen_r.men;
    assign wen[1]  = u_mut.right.u_cen_r.wen;
    assign ren[1]  = u_mut.right.u_cen_r.ren;
    assign addr[1] = u_mut.right.u_cen_r.addr;
    assign din[1]  = u_mut.right.u_cen_r.din;

    always_comb begin
        assume (u_orig.right.u_cen_r.dout == dout[0]);
        assume (u_mut.right.u_cen_r.dout == dout[1]);
    end

    logic        cache_valid = 1'b0;
    logic [8:0]  cache_addr;
    logic [63:0] cache_data;
    logic        stale_valid = 1'b0;
    logic [8:0]  stale_addr;
    logic [63:0] stale_data;
    logic        lag_valid = 1'b0;
    logic [8:0]  lag_addr;
    logic [63:0] lag_data;
    logic        overflow = 1'b0;
    logic        stale_ever = 1'b0;

    logic        hit [2];
    logic [63:0] shared_word [2];
    logic        stale_hit;
    logic        lag_hit;
    logic [63:0] mutant_word;

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            hit[c]         = cache_valid && cache_addr == addr[c];
            shared_word[c] = hit[c] ? cache_data : fresh_word;
        end
        stale_hit   = stale_valid && stale_addr == addr[1];
        lag_hit     = lag_valid && lag_addr == addr[1];
        mutant_word = stale_hit ? stale_data : (lag_hit ? lag_data : shared_word[1]);
    end

    always_ff @(posedge clk) begin
        // original copy
        if (men[0] && wen[0]) begin
            if (!(stale_valid && stale_addr == addr[0]) && !(lag_valid && lag_addr == addr[0])) begin
                if (lag_valid)
                    overflow <= 1'b1;
                lag_valid <= 1'b1;
                lag_addr  <= addr[0];
                lag_data  <= shared_word[0];
            end
            cache_valid <= 1'b1;
            cache_addr  <= addr[0];
            cache_data  <= din[0];
            if (ren[0])
                dout[0] <= din[0];
        end else if (men[0] && ren[0]) begin
            dout[0]     <= shared_word[0];
            cache_valid <= 1'b1;
            cache_addr  <= addr[0];
            cache_data  <= shared_word[0];
        end

        // mutated copy
        if (men[1] && wen[1]) begin
            if (stale_hit) begin
                if (hit[1] && cache_data == din[1])
                    stale_valid <= 1'b0;
                else
                    stale_data <= din[1];
            end else if (lag_hit) begin
                if (hit[1] && cache_data == din[1])
                    lag_valid <= 1'b0;
                else
                    lag_data <= din[1];
            end else if (!(hit[1] && cache_data == din[1])) begin
                stale_valid <= 1'b1;
                stale_addr  <= addr[1];
                stale_data  <= din[1];
                stale_ever  <= 1'b1;
            end
            if (ren[1])
                dout[1] <= din[1];
        end else if (men[1] && ren[1]) begin
            dout[1] <= mutant_word;
            if (!stale_hit && !lag_hit) begin
                cache_valid <= 1'b1;
                cache_addr  <= addr[1];
                cache_data  <= shared_word[1];
            end
        end
    end

    always_comb
        if (first)
            assume (dout[1] == dout[0]);

    // Note each pixel column since the last reset
    logic seen_pixel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            seen_pixel <= 1'b0;
        else if (run && col_enter && col_pixel)
            seen_pixel <= 1'b1;
    end

    // Note a run cycle since the last reset
    logic ran;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ran <= 1'b0;
        else if (run)
            ran <= 1'b1;
    end

    // Check the memory model
    always_comb begin
        assert (!(men[0] && men[1]));
        assert (!overflow);
        assert (!(men[1] && !wen[1] && ren[1] && lag_hit));
        assert (!(men[1] && wen[1] && !stale_hit && !lag_hit && !(hit[1] && cache_data == din[1]) && seen_pixel && !stale_ever));
    end

    // Count run cycles from the last pixel column and note what it issued.
    // The lemmas below follow one ring read through both copies.
    localparam int SLOT = DISPARITIES / 8 + 1;

    logic [2:0] since;
    logic       read_column;
    logic [9:0] last_x;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since       <= 3'd7;
            read_column <= 1'b0;
        end else if (run) begin
            if (col_enter && col_pixel) begin
                since       <= 3'd1;
                read_column <= col_x[2:0] != 3'd0 && col_x[2:0] != 3'd7;
            end else if (since != 3'd7) begin
                since <= since + 3'd1;
            end
        end
    end

    always_ff @(posedge clk)
        if (run && col_enter && col_pixel)
            last_x <= col_x;

    // Relate the census columns to the scheduler's slot counter
    localparam int ENTER = (4 % SLOT + 1) % SLOT;

    logic [2:0] phase;
    logic [2:0] since_floor;
    logic       slot_pixel;
    logic       cur_pixel;
    logic [9:0] column;
    logic [9:0] cur_x;

    assign phase       = u_coord.phase;
    assign since_floor = 3'((32'(phase) + 2 * SLOT - ENTER - 1) % SLOT + 1);
    assign slot_pixel  = u_coord.slot_pixel;
    assign cur_pixel   = u_coord.cur_pixel;
    assign column      = u_coord.column;
    assign cur_x       = u_coord.cur_x;

    if (LEMMAS) begin : since_lemmas
        always_comb begin
            assert (phase < 3'(SLOT));
            assert (u_coord.state <= 3'd4);
            if (col_enter)
                assert (phase == 3'(ENTER));
            if (phase == 3'(ENTER) && ran)
                assert (col_enter);
            if (!ran)
                assert (phase == 3'd0 && !col_enter && !seen_pixel && !col_pixel && !cur_pixel && !slot_pixel);
            assert (since >= since_floor);
            if (cur_pixel && cur_x != 10'd0)
                assert (col_pixel && col_x == cur_x - 10'd1);
            if (slot_pixel && column != 10'd0)
                assert (cur_pixel && (phase == 3'd0 ? cur_x == column : cur_x == column - 10'd1));
            if (slot_pixel && column == 10'd0 && phase == 3'd0)
                assert (cur_pixel && cur_x == 10'd0);
            if (col_pixel && phase > 3'(ENTER))
                assert (seen_pixel && since == since_floor && last_x == col_x);
            if (col_pixel && phase <= 3'(ENTER) && col_x != 10'd0)
                assert (seen_pixel && since == since_floor && last_x == col_x - 10'd1);
            if (seen_pixel)
                assert (read_column == (last_x[2:0] != 3'd0 && last_x[2:0] != 3'd7));
            if (u_coord.state <= 3'd2)
                assert (!slot_pixel && !cur_pixel && !col_pixel);
            if (u_coord.state == 3'd4)
                assert (!slot_pixel && u_coord.drain <= 3'd5);
            if (u_coord.state == 3'd4 && (u_coord.drain != 3'd0 || phase == 3'd0))
                assert (!cur_pixel);
            if (u_coord.state == 3'd4 && (u_coord.drain >= 3'd2 || (u_coord.drain == 3'd1 && phase == 3'd0)))
                assert (!col_pixel);
            if (u_coord.state == 3'd3 && slot_pixel) begin
                assert (column <= act_width - 10'd1);
                assert (u_coord.slot_last == (column == act_width - 10'd1));
                if (u_coord.slot_last && u_coord.step == act_height + 9'd2)
                    assert (u_coord.step_final);
            end
            if ((u_coord.state == 3'd3 || u_coord.state == 3'd2) && !(slot_pixel && u_coord.slot_last))
                assert (!u_coord.step_final);
            if (u_coord.state == 3'd3 && !slot_pixel)
                assert (u_coord.step < act_height + 9'd2);
            if (u_coord.state == 3'd2)
                assert (u_coord.step == 9'h1ff);
            if (u_coord.state == 3'd3 || u_coord.state == 3'd4)
                assert (u_coord.step <= act_height + 9'd2);
            if (cur_pixel)
                assert (cur_x <= act_width - 10'd1);
            if (col_pixel)
                assert (col_x <= act_width - 10'd1);
            assert (act_width[3:0] == 4'd0 && act_width >= 10'd64 && act_width <= 10'd640);
            assert (act_height >= 9'd16 && act_height <= 9'd480);
            if (u_orig.ring_request)
                assert (since == 3'd1 && seen_pixel);
            if (seen_pixel && since == 3'd1)
                assert (u_orig.ring_request == (last_x[2:0] != 3'd0));
            if (seen_pixel)
                assert (u_orig.ring_write == (last_x[2:0] == 3'd7));
            if (stale_valid)
                assert (stale_ever);
            if (seen_pixel && u_orig.ring_write && since >= 3'd2)
                assert (cache_valid && cache_addr == u_orig.ring_addr && cache_data == u_orig.pack);
            if (lag_valid && stale_valid)
                assert (lag_addr != stale_addr);
            if (lag_valid)
                assert (since == 3'd2 || (!seen_pixel && !ran));
            if (!seen_pixel)
                assert (since == 3'd7 && !read_column);
            if (lag_valid)
                assert (u_orig.ring_write && !u_orig.ring_request && lag_addr == u_orig.ring_addr
                        && cache_valid && cache_addr == u_orig.ring_addr && cache_data == u_orig.pack);
            if (col_enter)
                assert (since >= 3'(SLOT));
            if (run && col_enter && col_pixel && col_x[2:0] >= 3'd2)
                assert (read_column && since == 3'(SLOT) && last_x == col_x - 10'd1);
            if (read_column) begin
                assert (!u_orig.ring_write);
                if (since == 3'd1)
                    assert (u_orig.ring_request);
                else
                    assert (!u_orig.ring_request && cache_valid && cache_addr == u_orig.ring_addr && cache_data == dout[0]);
                if (since >= 3'd3)
                    assert (u_orig.captured == dout[0]);
                if (since >= 3'd3 && !stale_ever)
                    assert (dout[1] == dout[0]);
                if (since >= 3'd4 && !stale_ever)
                    assert (u_mut.captured == u_orig.captured);
            end
        end
    end

    // Check the word that each queue load takes
    always_comb
        if (run && col_enter && col_pixel && col_x[2:0] >= 3'd2 && !stale_ever)
            assert (u_mut.captured == u_orig.captured);

    // Check that the copies hold the same window while the memories agree.
    // These also serve the proof as lemmas.
    if (LEMMAS) begin : window_lemmas
        always_comb begin
            if (!stale_ever) begin
                for (int i = 0; i < 6; i++)
                    for (int r = 0; r < 7; r++)
                        assert (u_mut.window[i][r] == u_orig.window[i][r]);
                assert (u_mut.ring_rows[0].queue == u_orig.ring_rows[0].queue);
                assert (u_mut.ring_rows[1].queue == u_orig.ring_rows[1].queue);
                assert (u_mut.ring_rows[2].queue == u_orig.ring_rows[2].queue);
                assert (u_mut.ring_rows[3].queue == u_orig.ring_rows[3].queue);
                assert (u_mut.ring_rows[4].queue == u_orig.ring_rows[4].queue);
                assert (u_mut.ring_rows[5].queue == u_orig.ring_rows[5].queue);
                assert (u_mut.desc == u_orig.desc);
            end
            assert (u_mut.tag == u_orig.tag);
            assert (u_mut.pack == u_orig.pack);
            assert (u_mut.ring_request == u_orig.ring_request);
            assert (u_mut.ring_write == u_orig.ring_write);
            assert (u_mut.ring_addr == u_orig.ring_addr);
            assert (u_mut.ring_word == u_orig.ring_word);
            assert (u_mut.ring_slot == u_orig.ring_slot);
            assert (u_mut.desc_valid == u_orig.desc_valid);
        end
    end

    // Check the ports. The cost unit takes a descriptor only with desc_valid.
    always_comb begin
        assert (desc_valid[1] == desc_valid[0]);
        assert (desc_x[1] == desc_x[0]);
        assert (desc_y[1] == desc_y[0]);
        assert (desc_last[1] == desc_last[0]);
        assert (desc_frame_last[1] == desc_frame_last[0]);
        if (desc_valid[0] && !stale_ever)
            assert (desc[1] == desc[0]);
    end

endmodule
