// Row scheduler and source coordinates

module sgm_coord #(
    parameter int DISPARITIES = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_sync_n,
    input  logic         run,
    input  logic         test_mode,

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

    input  logic         rect_first
);

    localparam int GROUPS      = DISPARITIES / 8;
    localparam int SLOT        = GROUPS + 1;
    localparam int DRAIN_SLOTS = 6;

    // The column of a slot reaches the census six cycles after the slot's
    // coordinates are registered, which is this phase plus one.
    localparam int ENTER_PHASE = 4 % SLOT;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        WAIT,
        RUN,
        DRAIN
    } frame_state_t;

    typedef struct packed {
        logic [2:0] even_byte;
        logic [2:0] odd_byte;
        logic       swap_column;
        logic       swap_row;
        logic [3:0] weight_x;
        logic [3:0] weight_y;
    } select_t;

    logic          gclk;
    logic          offset_clk;

    // scheduler
    logic [2:0]    phase;
    frame_state_t  state;
    logic [8:0]    step;
    logic [9:0]    column;
    logic          slot_pixel;
    logic          slot_gather;
    logic          slot_last;
    logic          slot_frame_last;
    logic          step_final;
    logic [1:0]    gap;
    logic [2:0]    drain;
    logic          back_to_back;
    logic [5:0]    keep [2];
    logic [4:0]    slot_low [2];
    logic [5:0]    need [2];
    logic [8:0]    need_row;
    logic [6:0]    row_offset;
    logic [3:0]    span;

    logic          decide;
    logic          commit;
    logic [8:0]    height_last;
    logic [9:0]    width_last;
    logic [8:0]    step_next;
    logic [9:0]    column_next;
    logic          final_now;
    logic          ready_next;
    logic          start_ok;
    logic          frame_open;
    logic          abandon;
    logic          abandon_set;

    // current and previous slot
    logic          cur_pixel;
    logic          cur_first;
    logic [9:0]    cur_x;
    logic [8:0]    cur_step;
    logic          cur_frame_last;

    // source track
    logic [31:0]   track [2][6];
    logic [31:0]   pos_x [2];
    logic [31:0]   delta_x [2];
    logic [31:0]   pos_y [2];
    logic [31:0]   delta_y [2];

    // registered x coordinates and partial row sum
    logic [5:0]    word_even [2];
    logic [5:0]    word_odd [2];
    logic [2:0]    byte_even [2];
    logic [2:0]    byte_odd [2];
    logic          column_odd [2];
    logic [3:0]    fraction_x [2];
    logic [20:0]   row_sum [2];

    // stage 2
    logic [31:0]   offset_word;
    logic [35:0]   bank_addr [2];
    select_t       select_now [2];
    select_t       select_e2 [2];
    select_t       select_e3 [2];
    logic          first_e2;
    logic [2:0]    age;

    // offset table
    logic          engine_request;
    logic          engine_pending;
    logic [8:0]    engine_row;
    logic          engine_read;
    logic          engine_done;
    logic          axi_start;
    logic          axi_busy;
    logic          axi_access;
    logic          axi_stage;
    logic          axi_write;
    logic [8:0]    axi_addr;
    logic [31:0]   axi_data;
    logic [31:0]   axi_mask;
    logic          ofs_men;
    logic          ofs_ren;
    logic          ofs_wen;
    logic [31:0]   ofs_dout;

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Distance from a needed ring position to the ingress count, mod 48
    function automatic logic row_ready(input logic [5:0] done, input logic [5:0] needed);
        logic [6:0] distance;
        distance = {1'b0, done} - {1'b0, needed};
        if (distance[6])
            distance = distance + 7'd48;
        return distance != 7'd0 && distance <= 7'd24;
    endfunction

    function automatic logic [5:0] ring_add(input logic [5:0] position, input logic [3:0] rows);
        logic [6:0] sum;
        sum = {1'b0, position} + 7'(rows);
        return sum >= 7'd48 ? 6'(sum - 7'd48) : sum[5:0];
    endfunction

    function automatic logic [4:0] ring_slot(input logic [5:0] position);
        return position >= 6'd24 ? 5'(position - 6'd24) : position[4:0];
    endfunction

    // Split the coefficients, X0 in the low word
    always_comb begin
        for (int k = 0; k < 6; k++) begin
            track[0][k] = act_track_l[32*k +: 32];
            track[1][k] = act_track_r[32*k +: 32];
        end
    end

    assign height_last = act_height - 9'd1;
    assign width_last  = act_width - 10'd1;
    assign step_next   = step + 9'd1;
    assign column_next = column + 10'd1;
    assign decide      = phase == 3'd0;
    assign commit      = phase == 3'(SLOT - 1);
    assign frame_open  = state == WAIT || state == RUN;
    assign busy        = frame_open;

    // Count the cycles of a slot
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            phase <= '0;
        else
            phase <= commit ? 3'd0 : phase + 3'd1;
    end

    // Allow rows back to back only when W x G is a multiple of 5, which
    // keeps the top-down macro cadence unbroken across the row boundary.
    always_ff @(posedge gclk) begin
        back_to_back <= GROUPS % 5 == 0;
        for (int n = 5; n < 64; n += 5)
            if (act_width[9:4] == 6'(n))
                back_to_back <= 1'b1;
    end

    // Check that the next step may start
    always_comb begin
        final_now  = step == act_height + 9'd2 || abandon;
        ready_next = step_next >= act_height
                  || (row_ready(done_seq_l, need[0]) && row_ready(done_seq_r, need[1]))
                  || abandon;
        start_ok   = frame_pending_l && frame_pending_r && !flush
                  && row_ready(done_seq_l, ring_add(frame_base_l, 4'd9))
                  && row_ready(done_seq_r, ring_add(frame_base_r, 4'd9));
    end

    assign frame_load = run && state == LOAD && start_ok;

    // Run the frame as H + 3 row steps. A step starts only when the rows of
    // the step after it are written too, so the step that follows an
    // abandonment can always run and carry the frame's last pixel.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            step            <= '0;
            column          <= '0;
            slot_pixel      <= 1'b0;
            slot_gather     <= 1'b0;
            slot_last       <= 1'b0;
            slot_frame_last <= 1'b0;
            step_final      <= 1'b0;
            gap             <= '0;
            drain           <= '0;
            keep_valid      <= 1'b0;
            need_row        <= '0;
            row_offset      <= '0;
            span            <= '0;
            for (int c = 0; c < 2; c++) begin
                keep[c]     <= '0;
                slot_low[c] <= '0;
                need[c]     <= '0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (pipe_idle)
                        state <= LOAD;
                end

                LOAD: begin
                    if (start_ok) begin
                        state       <= WAIT;
                        keep_valid  <= 1'b1;
                        keep[0]     <= frame_base_l;
                        keep[1]     <= frame_base_r;
                        slot_low[0] <= ring_slot(frame_base_l);
                        slot_low[1] <= ring_slot(frame_base_r);
                        need[0]     <= ring_add(frame_base_l, 4'd9);
                        need[1]     <= ring_add(frame_base_r, 4'd9);
                        need_row    <= 9'd9;
                        step        <= 9'h1ff;
                        step_final  <= 1'b0;
                    end else begin
                        state <= IDLE;
                    end
                end

                DRAIN: begin
                    if (decide) begin
                        drain <= drain + 3'd1;
                        if (drain == 3'(DRAIN_SLOTS - 1))
                            state <= IDLE;
                    end
                end

                default: begin
                    if (decide) begin
                        slot_frame_last <= 1'b0;

                        if (state == RUN && slot_pixel && !slot_last) begin
                            // next column of the step
                            column          <= column_next;
                            slot_last       <= column_next == width_last;
                            slot_frame_last <= column_next == width_last && final_now;
                            if (column_next == width_last)
                                step_final <= final_now;
                        end else if (state == RUN && slot_pixel && step_final) begin
                            // last slot of the frame
                            slot_pixel  <= 1'b0;
                            slot_gather <= 1'b0;
                            keep_valid  <= 1'b0;
                            drain       <= '0;
                            state       <= DRAIN;
                        end else if (state == WAIT
                                  || ((slot_pixel ? back_to_back : gap == 2'd3) && ready_next)) begin
                            // first slot of the next step
                            state       <= RUN;
                            step        <= step_next;
                            column      <= '0;
                            slot_pixel  <= 1'b1;
                            slot_gather <= step_next < act_height;
                            slot_last   <= 1'b0;
                            gap         <= '0;
                            if (step_next < act_height) begin
                                row_offset <= step_next >= 9'd7 ? 7'd112 : 7'(step_next) << 4;
                                span       <= 4'((step_next + 9'd8 >= height_last ? height_last : step_next + 9'd8)
                                                 - (step_next >= 9'd7 ? step_next - 9'd7 : 9'd0));
                                if (need_row < height_last) begin
                                    need_row <= need_row + 9'd1;
                                    for (int c = 0; c < 2; c++)
                                        need[c] <= ring_add(need[c], 4'd1);
                                end
                            end
                        end else begin
                            // empty slot between steps
                            gap         <= slot_pixel ? 2'd1 : (gap == 2'd3 ? gap : gap + 2'd1);
                            slot_pixel  <= 1'b0;
                            slot_gather <= 1'b0;
                        end

                        // Release rows once the step's last gather read is issued. The
                        // top row of the step goes here, not when the next step commits,
                        // because a camera may be 16 rows ahead of that next step while
                        // the scheduler waits between steps.
                        if (state == RUN && slot_pixel && slot_gather && slot_last) begin
                            if (step == height_last || step_final)
                                keep_valid <= 1'b0;
                            if (step_next < act_height && step_next >= 9'd8) begin
                                for (int c = 0; c < 2; c++) begin
                                    keep[c]     <= ring_add(keep[c], 4'd1);
                                    slot_low[c] <= ring_slot(ring_add(keep[c], 4'd1));
                                end
                            end
                        end
                    end
                end
            endcase
        end
    end

    assign keep_seq_l = keep[0];
    assign keep_seq_r = keep[1];

    // Latch an abandonment until the frame is closed. Position 0 is the
    // frame under way; a higher position hits it only if it is the frame
    // loaded in this cycle.
    always_comb begin
        flush     = overrun_l || overrun_r;
        flush_pos = '0;
        if (overrun_l)
            flush_pos = overrun_pos_l;
        if (overrun_r && overrun_pos_r > flush_pos)
            flush_pos = overrun_pos_r;
    end

    // Test the position of each camera on its own. When both overrun in one
    // cycle, flush_pos keeps only the later frame and would miss position 0.
    assign abandon_set = (flush && (flush_pos == 2'd0 ? frame_open : frame_load))
                      || (frame_open && ((overrun_l && overrun_pos_l == 2'd0) || (overrun_r && overrun_pos_r == 2'd0)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abandon      <= 1'b0;
            ev_overrun_l <= 1'b0;
            ev_overrun_r <= 1'b0;
        end else begin
            abandon      <= abandon_set || (abandon && state != IDLE);
            ev_overrun_l <= overrun_l;
            ev_overrun_r <= overrun_r;
        end
    end

    // Step the source tracks by forward differences
    always_ff @(posedge gclk) begin
        if (phase == 3'(SLOT - 2) && slot_pixel) begin
            for (int c = 0; c < 2; c++) begin
                if (column == 10'd0) begin
                    pos_x[c]   <= track[c][0];
                    delta_x[c] <= track[c][1];
                    pos_y[c]   <= track[c][3];
                    delta_y[c] <= track[c][4];
                end else begin
                    pos_x[c]   <= pos_x[c] + delta_x[c];
                    delta_x[c] <= delta_x[c] + track[c][2];
                    pos_y[c]   <= pos_y[c] + delta_y[c];
                    delta_y[c] <= delta_y[c] + track[c][5];
                end
            end
        end
    end

    // Clamp the column and register its words, bytes and weight
    always_ff @(posedge gclk) begin
        for (int c = 0; c < 2; c++) begin
            logic [9:0] column_source;
            logic       outside;
            outside = 1'b0;
            column_source = pos_x[c][25:16];
            if (pos_x[c][31]) begin
                column_source = '0;
                outside       = 1'b1;
            end else if (pos_x[c][31:16] >= {6'd0, width_last}) begin
                column_source = width_last;
                outside       = 1'b1;
            end
            word_odd[c]   <= column_source[9:4];
            word_even[c]  <= column_source[9:4] + 6'(column_source[3:0] == 4'hf);
            byte_odd[c]   <= column_source[3:1];
            byte_even[c]  <= column_source[3:1] + 3'(column_source[0]);
            column_odd[c] <= column_source[0];
            fraction_x[c] <= outside ? 4'd0 : pos_x[c][15:12];
            row_sum[c]    <= 21'($signed(pos_y[c][31:12])) + 21'(row_offset);
        end
    end

    // Add the offset, clamp to the row window and form the bank addresses.
    // They go straight to the line-buffer address pins, whose input latch is
    // the stage-2 register.
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic [21:0] position;
            logic [17:0] relative;
            logic        below;
            logic        above;
            logic [3:0]  row;
            logic [5:0]  slot_sum;
            logic [4:0]  slot;
            logic [3:0]  pair_even;
            logic [8:0]  base_even;
            logic [8:0]  base_odd;

            position = 22'($signed(row_sum[c])) + 22'($signed(offset_word[16*c +: 16]));
            relative = position[21:4];
            below    = relative[17];
            above    = !below && (relative[17:4] != 14'd0 || relative[3:0] >= span);
            row      = below ? 4'd0 : (above ? span : relative[3:0]);
            slot_sum = {1'b0, slot_low[c]} + {2'b0, row};
            slot     = slot_sum >= 6'd24 ? 5'(slot_sum - 6'd24) : slot_sum[4:0];

            // the row below lives in the other pair, one row pair on when odd
            pair_even = slot == 5'd23 ? 4'd0 : 4'((slot + 5'd1) >> 1);
            base_even = 9'd40 * 9'(pair_even);
            base_odd  = 9'd40 * 9'(slot[4:1]);

            bank_addr[c][8:0]   = base_even + 9'(word_even[c]);
            bank_addr[c][17:9]  = base_even + 9'(word_odd[c]);
            bank_addr[c][26:18] = base_odd + 9'(word_even[c]);
            bank_addr[c][35:27] = base_odd + 9'(word_odd[c]);

            select_now[c].even_byte   = byte_even[c];
            select_now[c].odd_byte    = byte_odd[c];
            select_now[c].swap_column = column_odd[c];
            select_now[c].swap_row    = slot[0];
            select_now[c].weight_x    = fraction_x[c];
            select_now[c].weight_y    = below || above ? 4'd0 : position[3:0];
        end
    end

    assign lb_addr_l = bank_addr[0];
    assign lb_addr_r = bank_addr[1];

    // Move the slot through the stage registers
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lb_read        <= 1'b0;
            cur_pixel      <= 1'b0;
            cur_first      <= 1'b0;
            cur_frame_last <= 1'b0;
            col_pixel      <= 1'b0;
            col_frame_last <= 1'b0;
            col_enter      <= 1'b0;
            first_e2       <= 1'b0;
            gather_first   <= 1'b0;
        end else begin
            lb_read      <= commit && slot_pixel && slot_gather;
            col_enter    <= phase == 3'(ENTER_PHASE);
            first_e2     <= lb_read && cur_first;
            gather_first <= first_e2;
            if (commit) begin
                cur_pixel      <= slot_pixel;
                cur_first      <= slot_pixel && column == 10'd0;
                cur_frame_last <= slot_frame_last;
                col_pixel      <= cur_pixel;
                col_frame_last <= cur_frame_last;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (commit) begin
            cur_x    <= column;
            cur_step <= step;
            col_x    <= cur_x;
            col_step <= cur_step;
        end
        select_e2 <= select_now;
        select_e3 <= select_e2;
    end

    assign even_byte_l   = select_e3[0].even_byte;
    assign odd_byte_l    = select_e3[0].odd_byte;
    assign swap_column_l = select_e3[0].swap_column;
    assign swap_row_l    = select_e3[0].swap_row;
    assign weight_x_l    = select_e3[0].weight_x;
    assign weight_y_l    = select_e3[0].weight_y;
    assign even_byte_r   = select_e3[1].even_byte;
    assign odd_byte_r    = select_e3[1].odd_byte;
    assign swap_column_r = select_e3[1].swap_column;
    assign swap_row_r    = select_e3[1].swap_row;
    assign weight_x_r    = select_e3[1].weight_x;
    assign weight_y_r    = select_e3[1].weight_y;

    // Read the row's offset entry three cycles before its first gather
    // read. The request waits over a stall, so the read always falls in a
    // run cycle.
    assign engine_request = phase == 3'(SLOT - 3) && slot_pixel && slot_gather && column == 10'd0;
    assign engine_read    = engine_pending && run;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            engine_pending <= 1'b0;
            engine_row     <= '0;
        end else if (run) begin
            engine_pending <= engine_request;
            if (engine_request)
                engine_row <= step;
        end
    end

    // Give the AXI4-Lite access the cycles the engine leaves free
    assign axi_start = ofs_req && !axi_busy && !engine_pending && !engine_request;

    always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
            axi_busy   <= 1'b0;
            axi_access <= 1'b0;
            axi_stage  <= 1'b0;
            ofs_ack    <= 1'b0;
            axi_write  <= 1'b0;
            axi_addr   <= '0;
            axi_data   <= '0;
            axi_mask   <= '0;
        end else begin
            axi_access <= axi_start;
            axi_stage  <= axi_access;
            ofs_ack    <= axi_stage;
            if (axi_start)
                axi_busy <= 1'b1;
            else if (ofs_ack)
                axi_busy <= 1'b0;
            if (axi_start) begin
                axi_write <= ofs_write;
                axi_addr  <= ofs_addr;
                axi_data  <= ofs_wdata;
                for (int k = 0; k < 4; k++)
                    axi_mask[8*k +: 8] <= {8{ofs_wstrb[k]}};
            end
        end
    end

    assign ofs_men = engine_read || axi_access;
    assign ofs_ren = engine_read || (axi_access && !axi_write);
    assign ofs_wen = axi_access && axi_write;

    sgm_sram_512x32 u_ofs (
        .clk  (clk),
        .men  (ofs_men),
        .wen  (ofs_wen),
        .ren  (ofs_ren),
        .addr (engine_pending ? engine_row : axi_addr),
        .din  (axi_data),
        .bm   (axi_mask),
        .dout (ofs_dout)
    );

    // Capture the engine's entry on its own gated clock, because an AXI4-Lite
    // read may follow before the row's first gather and a capture enable
    // would put logic after the macro output.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            engine_done <= 1'b0;
        else
            engine_done <= engine_read;
    end

    sgm_clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (engine_done),
        .test_mode (test_mode),
        .gclk      (offset_clk)
    );

    always_ff @(posedge offset_clk)
        offset_word <= ofs_dout;

    always_ff @(posedge clk)
        ofs_rdata <= ofs_dout;

    // Count a frame when it reads entry 0, on the edge that sets ROW to 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            position_row <= '0;
        else if (engine_read)
            position_row <= engine_row;
    end

    assign frame_counted = engine_read && engine_row == 9'd0;

    // Count run cycles from the offset read to the first interpolated pixel
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            age <= 3'd7;
        else if (engine_pending)
            age <= '0;
        else if (age != 3'd7)
            age <= age + 3'd1;
    end

    always_ff @(posedge gclk) begin
        assert (!rect_first || age <= 3'd6)
            else $error("sgm_coord: offset read to interpolated pixel took more than 6 cycles");
    end

endmodule
