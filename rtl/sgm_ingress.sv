// Camera stream ingress

module sgm_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,

    input  logic [15:0] cam_tdata,
    input  logic        cam_tvalid,
    output logic        cam_tready,
    input  logic        cam_tuser,
    input  logic        cam_tlast,

    input  logic        take,
    input  logic        rebase,
    input  logic        rebase_lag,
    input  logic        withdraw,
    input  logic [9:0]  cfg_width,
    input  logic [8:0]  cfg_height,

    input  logic        keep_valid,
    input  logic [5:0]  keep_seq,
    input  logic        frame_load,
    input  logic        flush,
    input  logic [1:0]  flush_pos,

    output logic        start_of_frame,
    output logic        beat_seen,
    output logic        frame_kept,
    output logic        active,
    output logic [8:0]  rows,
    output logic        frame_pending,
    output logic [5:0]  frame_base,
    output logic [9:0]  frame_width_head,
    output logic [8:0]  frame_height_head,
    output logic [5:0]  done_seq,
    output logic        overrun,
    output logic [1:0]  overrun_pos,

    output logic        wr_load,
    output logic        wr_pair,
    output logic [8:0]  wr_addr,
    output logic [63:0] wr_even,
    output logic [63:0] wr_odd
);

    typedef enum logic [1:0] {
        IDLE,
        FRAME,
        DONE
    } mode_t;

    logic        beat_valid;
    logic [15:0] beat_data;
    logic        beat_user;
    logic        beat_last;

    mode_t       mode;
    mode_t       mode_now;
    mode_t       mode_next;
    logic [9:0]  frame_width;
    logic [8:0]  frame_height;
    logic [8:0]  row;
    logic [8:0]  beat;
    logic        admitted;
    logic [5:0]  seq;
    logic [5:0]  seq_delayed;
    logic [8:0]  row_addr;
    logic        row_pair;
    logic [55:0] pack_even;
    logic [55:0] pack_odd;

    logic [1:0]  count;
    logic [5:0]  queue [2];
    logic [9:0]  queue_width [2];
    logic [8:0]  queue_height [2];
    logic        push_pending;
    logic [5:0]  push_base;
    logic [9:0]  push_width;
    logic [8:0]  push_height;
    logic        overrun_pending;

    logic [1:0]  remove;
    logic [1:0]  kept;
    logic [5:0]  kept_head;
    logic [1:0]  queued;
    logic        kill;
    logic        drop_pending;
    logic [2:0]  skip;
    logic [2:0]  skip_base;
    logic [2:0]  skip_next;
    logic [2:0]  skip_added;
    logic [3:0]  skip_sum;

    logic        frame_start;
    logic        frame_open;
    logic        frame_live;
    logic [8:0]  row_index;
    logic [8:0]  beat_index;
    logic [9:0]  row_end;
    logic [9:0]  width_now;
    logic [8:0]  height_now;
    logic        row_first;
    logic [5:0]  keep_now;
    logic [6:0]  distance;
    logic        slot_free;
    logic        admit_now;
    logic        store;
    logic        short_frame;
    logic        no_slot;
    logic        push_now;
    logic        push_later;
    logic [4:0]  slot;

    // Ready whenever the core is out of reset
    always_ff @(posedge clk) begin
        if (!rst_port_n)
            cam_tready <= 1'b0;
        else
            cam_tready <= 1'b1;
    end

    // Register the beat at the edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= cam_tvalid && cam_tready;
    end

    // Count the rows that the camera has sent since its latest start of
    // frame, or since the reset before its first, for the frame pairing.
    // active says that a beat has come since the reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            rows   <= '0;
        end else if (beat_valid) begin
            active <= 1'b1;
            if (beat_user)
                rows <= 9'(beat_last);
            else if (beat_last && rows != 9'h1ff)
                rows <= rows + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= cam_tdata;
        beat_user <= cam_tuser;
        beat_last <= cam_tlast;
    end

    // Drop the frames that a flush or the scheduler takes. Queue position p
    // is the p-th frame that the scheduler has not started, and position 0 is
    // the frame that it runs. A flush drops every frame up to its position in
    // both cameras, including frames that this camera has not begun yet.
    // A base that waits to be queued is at position count + 1, so a flush
    // from the other camera in the same cycle can drop it too.
    always_comb begin
        remove = flush ? flush_pos : 2'd0;
        if (frame_load && remove == 2'd0)
            remove = 2'd1;
        kept      = count > remove ? count - remove : 2'd0;
        kept_head = remove == 2'd0 ? queue[0] : queue[1];
        drop_pending = flush && push_pending && flush_pos > count;
        if (push_pending)
            kill = drop_pending;
        else
            kill = flush && (count == 2'd0 ? flush_pos == 2'd0 : count <= flush_pos);
        mode_now  = kill ? IDLE : mode;
    end

    // Add the frames that a flush drops before this camera has begun them to
    // those it owes already. A re-baseline at ENABLE keeps at most the one
    // frame that the other camera has begun.
    always_comb begin
        skip_base = skip;
        if (rebase)
            skip_base = rebase_lag && skip != 3'd0 ? 3'd1 : 3'd0;
        skip_added = '0;
        if (flush && flush_pos > count + 2'(push_pending))
            skip_added = 3'(flush_pos - count - 2'(push_pending));
        skip_sum  = {1'b0, skip_base} + {1'b0, skip_added};
        skip_next = skip_sum[3] ? 3'd7 : skip_sum[2:0];
    end

    // Place the beat in the frame. The data path takes the mode from before
    // this cycle's flush, which keeps the flush off the write path. A beat
    // stored into a frame that the flush kills does no harm.
    always_comb begin
        beat_seen      = beat_valid;
        start_of_frame = beat_valid && beat_user;
        frame_start    = start_of_frame && take && skip_base == 3'd0;
        frame_kept     = start_of_frame && take && skip_next == 3'd0;
        frame_open     = start_of_frame ? frame_start : mode == FRAME;
        frame_live     = start_of_frame ? frame_kept : mode_now == FRAME;
        row_index      = start_of_frame ? 9'd0 : row;
        beat_index     = start_of_frame ? 9'd0 : beat;
        row_first      = beat_valid && frame_open && beat_index == 9'd0;
        short_frame    = start_of_frame && mode_now == FRAME;
        row_end        = {1'b0, row_index} + 10'd1;
        width_now      = frame_start ? cfg_width : frame_width;
        height_now     = frame_start ? cfg_height : frame_height;
    end

    // Admit a row only if its ring slot holds no row still needed
    always_comb begin
        if (keep_valid)
            keep_now = keep_seq;
        else if (count != 2'd0)
            keep_now = queue[0];
        else
            keep_now = seq;
        distance = {1'b0, seq} - {1'b0, keep_now};
        if (distance[6])
            distance = distance + 7'd48;
        slot_free = distance < 7'd24;
        slot      = seq >= 6'd24 ? 5'(seq - 6'd24) : seq[4:0];
    end

    assign no_slot    = beat_valid && frame_live && beat_index == 9'd0 && !slot_free;
    assign admit_now  = row_first ? slot_free : admitted;
    assign store      = beat_valid && frame_open && admit_now && beat_index < width_now[9:1];
    assign push_now   = frame_kept && slot_free && !short_frame;
    assign push_later = frame_kept && (short_frame || !slot_free);

    // Step the frame mode
    always_comb begin
        mode_next = mode_now;
        if (start_of_frame)
            mode_next = frame_kept && slot_free ? FRAME : IDLE;
        else if (no_slot)
            mode_next = IDLE;
        else if (beat_valid && frame_live && beat_last && row_end == {1'b0, height_now})
            mode_next = DONE;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode     <= IDLE;
            skip     <= '0;
            row      <= '0;
            beat     <= '0;
            admitted <= 1'b0;
            seq      <= '0;
        end else begin
            mode <= withdraw ? IDLE : mode_next;
            if (withdraw)
                skip <= '0;
            else
                skip <= start_of_frame && skip_next != 3'd0 ? skip_next - 3'd1 : skip_next;
            if (beat_valid && frame_open) begin
                admitted <= admit_now;
                if (beat_last) begin
                    row  <= row_end[8:0];
                    beat <= '0;
                end else begin
                    row  <= row_index;
                    beat <= beat_index == 9'h1ff ? beat_index : beat_index + 9'd1;
                end
                if (beat_last && admit_now)
                    seq <= seq == 6'd47 ? 6'd0 : seq + 6'd1;
            end
        end
    end

    // Latch the frame size at the start of frame
    always_ff @(posedge clk) begin
        if (frame_start) begin
            frame_width  <= cfg_width;
            frame_height <= cfg_height;
        end
    end

    // Take the ring row address at the first beat
    always_ff @(posedge clk) begin
        if (row_first && slot_free) begin
            row_addr <= 9'd40 * 9'(slot[4:1]);
            row_pair <= slot[0];
        end
    end

    // Pack eight beats into one word of each column parity
    always_ff @(posedge clk) begin
        if (store) begin
            pack_even <= {beat_data[7:0], pack_even[55:8]};
            pack_odd  <= {beat_data[15:8], pack_odd[55:8]};
        end
    end

    assign wr_load = store && beat_index[2:0] == 3'd7;
    assign wr_pair = row_pair;
    assign wr_addr = row_addr + 9'(beat_index[8:3]);
    assign wr_even = {beat_data[7:0], pack_even};
    assign wr_odd  = {beat_data[15:8], pack_odd};

    // Report a completed row once its last words have reached the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_delayed <= '0;
            done_seq    <= '0;
        end else begin
            seq_delayed <= seq;
            done_seq    <= seq_delayed;
        end
    end

    // Queue the bases of frames not yet started. The base of a frame that
    // ends a short one waits a cycle, so the flush for the short frame is
    // applied before it. The base of a frame that finds no slot waits too,
    // so that its own flush drops it here and skips it only in the other
    // camera.
    always_comb begin
        queued = kept;
        if (push_pending && !drop_pending)
            queued = queued + 2'd1;
    end

    // Empty the queue when the frame pairing withdraws a frame after a core
    // reset. The scheduler has not started it, since the other camera has
    // queued nothing since the reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count        <= '0;
            push_pending <= 1'b0;
        end else begin
            count        <= withdraw ? 2'd0 : queued + 2'(push_now);
            push_pending <= push_later && !withdraw;
        end
    end

    always_ff @(posedge clk) begin
        if (push_later) begin
            push_base   <= seq;
            push_width  <= cfg_width;
            push_height <= cfg_height;
        end
    end

    // Queue each frame with its base and the size it was sent at
    always_ff @(posedge clk) begin
        queue[0]        <= kept_head;
        queue_width[0]  <= remove == 2'd0 ? queue_width[0] : queue_width[1];
        queue_height[0] <= remove == 2'd0 ? queue_height[0] : queue_height[1];
        if (kept == 2'd0) begin
            if (push_pending) begin
                queue[0]        <= push_base;
                queue_width[0]  <= push_width;
                queue_height[0] <= push_height;
            end else if (push_now) begin
                queue[0]        <= seq;
                queue_width[0]  <= cfg_width;
                queue_height[0] <= cfg_height;
            end
        end else begin
            if (push_pending) begin
                queue[1]        <= push_base;
                queue_width[1]  <= push_width;
                queue_height[1] <= push_height;
            end else if (push_now) begin
                queue[1]        <= seq;
                queue_width[1]  <= cfg_width;
                queue_height[1] <= cfg_height;
            end
        end
    end

    assign frame_pending     = count != 2'd0;
    assign frame_base        = queue[0];
    assign frame_width_head  = queue_width[0];
    assign frame_height_head = queue_height[0];

    // Flag an overrun with the queue position of the lost frame. A start of
    // frame that finds no slot and also cuts a frame short loses two frames.
    // Flag the frame cut short first, so that a running frame is abandoned,
    // and the new frame a cycle later at its place behind it, unless a flush
    // from the other camera has dropped it already.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun         <= 1'b0;
            overrun_pos     <= '0;
            overrun_pending <= 1'b0;
        end else begin
            overrun         <= short_frame || no_slot || (overrun_pending && !drop_pending);
            overrun_pos     <= queued + 2'(frame_kept && !slot_free && !short_frame);
            overrun_pending <= short_frame && frame_kept && !slot_free;
        end
    end

    always_ff @(posedge clk) begin
        assert (!(queued == 2'd2 && push_now) && !(push_pending && push_now))
            else $error("sgm_ingress: frame queue overflow");
    end

endmodule
