// Census transform of one camera

module sgm_census #(
    parameter bit RIGHT = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        test_mode,

    input  logic [9:0]  act_width,
    input  logic [8:0]  act_height,

    input  logic        col_enter,
    input  logic        col_pixel,
    input  logic [9:0]  col_x,
    input  logic [8:0]  col_step,
    input  logic        col_frame_last,
    input  logic [7:0]  rect,

    output logic        desc_valid,
    output logic [47:0] desc,
    output logic [9:0]  desc_x,
    output logic [8:0]  desc_y,
    output logic        desc_last,
    output logic        desc_frame_last
);

    typedef struct packed {
        logic       pixel;
        logic       output_row;
        logic [9:0] x;
        logic [8:0] y;
        logic [6:0] rows;
        logic       last;
        logic       frame_last;
    } column_tag_t;

    logic        gclk;
    logic        column_clk;
    logic        pixel_clk;

    // window columns x-6 to x-1
    logic [7:0]  window [6][7];
    logic [7:0]  newest [7];
    column_tag_t tag [3];
    column_tag_t tag_new;
    logic [47:0] census_bits;

    // row t being packed into its ring word
    logic [63:0] pack;
    logic [2:0]  ring_slot;
    logic [2:0]  ring_now;

    logic        ring_request;
    logic        ring_write;
    logic [8:0]  ring_addr;
    logic [6:0]  ring_word;
    logic [63:0] ring_dout;
    logic [63:0] captured;

    logic [2:0]  column_in_word;
    logic [6:0]  word;
    logic        last_word;

    logic        primed;
    logic [6:0]  read_word [2];
    logic [2:0]  read_count [2];

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Clock the window, tags and descriptor at every column, and the ring
    // queues, packed row and ring address at pixel columns only
    sgm_clock_gate u_column_gate (
        .clk       (clk),
        .enable    (run && col_enter),
        .test_mode (test_mode),
        .gclk      (column_clk)
    );

    sgm_clock_gate u_pixel_gate (
        .clk       (clk),
        .enable    (run && col_enter && col_pixel),
        .test_mode (test_mode),
        .gclk      (pixel_clk)
    );

    function automatic logic [8:0] row_base(input logic [2:0] slot);
        return 9'd80 * 9'(slot);
    endfunction

    // Take the new column from the ring words and the rectified pixel
    assign column_in_word = col_x[2:0];
    assign word           = col_x[9:3];
    assign last_word      = word == act_width[9:3] - 7'd1;
    assign ring_now       = col_x == 10'd0 ? (ring_slot == 3'd5 ? 3'd0 : ring_slot + 3'd1) : ring_slot;

    assign newest[6] = rect;

    // Tag the column with its row and the rows inside the frame
    always_comb begin
        tag_new.pixel      = col_pixel;
        tag_new.output_row = col_step >= 9'd3;
        tag_new.x          = col_x;
        tag_new.y          = col_step - 9'd3;
        tag_new.last       = col_x == act_width - 10'd1;
        tag_new.frame_last = col_frame_last;
        for (int j = 0; j < 7; j++)
            tag_new.rows[j] = {1'b0, col_step} + 10'(j) >= 10'd6
                           && {1'b0, col_step} + 10'(j) <= {1'b0, act_height} + 10'd5;
    end

    // Compare the 48 neighbours of the centre, (-3, -3) in bit 47
    always_comb begin
        logic [7:0] centre;
        logic [6:0] columns;
        int         index;

        centre = window[3][3];
        for (int i = 0; i < 7; i++) begin
            if (i < 3)
                columns[i] = tag[0].x >= 10'(3 - i);
            else if (i == 3)
                columns[i] = 1'b1;
            else
                columns[i] = {1'b0, tag[0].x} + 11'(i - 3) <= {1'b0, act_width} - 11'd1;
        end

        index = 47;
        census_bits = '0;
        for (int r = 0; r < 7; r++) begin
            for (int i = 0; i < 7; i++) begin
                if (r != 3 || i != 3) begin
                    census_bits[index] = tag[0].rows[r] && columns[i]
                                      && (i < 6 ? window[i][r] : newest[r]) < centre;
                    index = index - 1;
                end
            end
        end
    end

    // Shift the window by one column a slot
    always_ff @(posedge column_clk) begin
        for (int i = 0; i < 5; i++)
            window[i] <= window[i+1];
        window[5] <= newest;
    end

    always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++)
                tag[k] <= '0;
        end else begin
            tag[0] <= tag[1];
            tag[1] <= tag[2];
            tag[2] <= tag_new;
        end
    end

    // Queue the ring bytes of rows t-6 .. t-1. Row j is read at column
    // j + 1 of a word and its next word joins the queue at column j + 2,
    // behind the 5 - j bytes still queued, so the queue holds 13 - j bytes.
    // The captured word stays valid until then because the next read is
    // issued only at that column.
    for (genvar j = 0; j < 6; j++) begin : ring_rows
        localparam int LENGTH = 13 - j;

        logic [8*LENGTH-1:0] queue;

        always_ff @(posedge pixel_clk) begin
            queue <= queue >> 8;
            if (column_in_word == 3'(j + 2))
                queue[8*LENGTH-1 -: 64] <= captured;
        end

        assign newest[j] = queue[7:0];
    end

    // Pack the new row
    always_ff @(posedge pixel_clk)
        pack <= {rect, pack[63:8]};

    // Read the next word of the six rows at columns 1 to 6 of a word and
    // write the packed word after column 7. At a row's last word the reads
    // fetch word 0 for the next step, which lands one ring slot on.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            ring_request <= 1'b0;
        else
            ring_request <= col_enter && col_pixel && column_in_word != 3'd0;
    end

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n)
            ring_slot <= '0;
        else
            ring_slot <= ring_now;
    end

    always_ff @(posedge pixel_clk) begin
        logic [3:0] slot_sum;
        logic [2:0] slot;

        slot_sum = 4'(ring_now) + 4'(column_in_word) - 4'd1 + 4'(last_word);
        slot     = slot_sum >= 4'd6 ? 3'(slot_sum - 4'd6) : slot_sum[2:0];

        ring_write <= column_in_word == 3'd7;
        if (column_in_word == 3'd7) begin
            ring_addr <= row_base(ring_now) + 9'(word);
            ring_word <= word;
        end else begin
            ring_addr <= row_base(slot) + (last_word ? 9'd0 : 9'(word) + 9'd1);
            ring_word <= last_word ? 7'd0 : word + 7'd1;
        end
    end

    if (RIGHT) begin : right
        sgm_sram_512x64 u_cen_r (
            .clk  (clk),
            .men  (ring_request && run),
            .wen  (ring_write),
            .ren  (!ring_write),
            .addr (ring_addr),
            .din  (pack),
            .dout (ring_dout)
        );
    end else begin : left
        sgm_sram_512x64 u_cen_l (
            .clk  (clk),
            .men  (ring_request && run),
            .wen  (ring_write),
            .ren  (!ring_write),
            .addr (ring_addr),
            .din  (pack),
            .dout (ring_dout)
        );
    end

    // Capture the ring word beside the macro
    always_ff @(posedge gclk)
        captured <= ring_dout;

    // Register the descriptor of the centre column
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            desc_valid <= 1'b0;
        else
            desc_valid <= col_enter && tag[0].pixel && tag[0].output_row;
    end

    always_ff @(posedge column_clk) begin
        desc            <= census_bits;
        desc_x          <= tag[0].x;
        desc_y          <= tag[0].y;
        desc_last       <= tag[0].last;
        desc_frame_last <= tag[0].frame_last;
    end

    // Check that every word is read in all six slots before it is written.
    // The first step after reset has nothing to protect and is not checked.
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            primed <= 1'b0;
            for (int k = 0; k < 2; k++) begin
                read_word[k]  <= '0;
                read_count[k] <= '0;
            end
        end else if (ring_request) begin
            if (ring_write) begin
                primed <= 1'b1;
                read_count[ring_word[0]] <= '0;
            end else if (read_word[ring_word[0]] != ring_word) begin
                read_word[ring_word[0]]  <= ring_word;
                read_count[ring_word[0]] <= 3'd1;
            end else begin
                read_count[ring_word[0]] <= read_count[ring_word[0]] + 3'd1;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (ring_request && ring_write)
            assert (!primed || (read_word[ring_word[0]] == ring_word && read_count[ring_word[0]] == 3'd6))
                else $error("sgm_census: word %0d written before its six reads", ring_word);
    end

endmodule
