// Gather byte select

module sgm_gather (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic         test_mode,

    input  logic [255:0] word_l,
    input  logic [255:0] word_r,
    input  logic         first_in,
    input  logic [2:0]   even_byte_l,
    input  logic [2:0]   odd_byte_l,
    input  logic         swap_column_l,
    input  logic         swap_row_l,
    input  logic [3:0]   weight_x_l,
    input  logic [3:0]   weight_y_l,
    input  logic [2:0]   even_byte_r,
    input  logic [2:0]   odd_byte_r,
    input  logic         swap_column_r,
    input  logic         swap_row_r,
    input  logic [3:0]   weight_x_r,
    input  logic [3:0]   weight_y_r,

    output logic [31:0]  neighbours_l,
    output logic [3:0]   weight_x_out_l,
    output logic [3:0]   weight_y_out_l,
    output logic [31:0]  neighbours_r,
    output logic [3:0]   weight_x_out_r,
    output logic [3:0]   weight_y_out_r,
    output logic         first_out
);

    logic gclk;

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Pick the 2 x 2 neighbourhood from the four bank words. Banks 0 and 1
    // hold even ring slots and banks 2 and 3 odd ones, and even banks hold
    // even columns. The pixels leave as p00, p01, p10, p11 from the low byte.
    function automatic logic [31:0] neighbourhood(
        input logic [255:0] words,
        input logic [2:0]   even_byte,
        input logic [2:0]   odd_byte,
        input logic         swap_column,
        input logic         swap_row
    );
        logic [7:0] pixel [4];
        logic [7:0] top_even;
        logic [7:0] top_odd;
        logic [7:0] bottom_even;
        logic [7:0] bottom_odd;

        for (int b = 0; b < 4; b++) begin
            logic [2:0] byte_index;
            byte_index = b[0] ? odd_byte : even_byte;
            pixel[b]   = words[64*b + 8*byte_index +: 8];
        end

        top_even    = swap_row ? pixel[2] : pixel[0];
        top_odd     = swap_row ? pixel[3] : pixel[1];
        bottom_even = swap_row ? pixel[0] : pixel[2];
        bottom_odd  = swap_row ? pixel[1] : pixel[3];

        if (swap_column)
            return {bottom_even, bottom_odd, top_even, top_odd};
        return {bottom_odd, bottom_even, top_odd, top_even};
    endfunction

    // Register the neighbourhood at the resampler
    always_ff @(posedge gclk) begin
        neighbours_l   <= neighbourhood(word_l, even_byte_l, odd_byte_l, swap_column_l, swap_row_l);
        neighbours_r   <= neighbourhood(word_r, even_byte_r, odd_byte_r, swap_column_r, swap_row_r);
        weight_x_out_l <= weight_x_l;
        weight_y_out_l <= weight_y_l;
        weight_x_out_r <= weight_x_r;
        weight_y_out_r <= weight_y_r;
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            first_out <= 1'b0;
        else
            first_out <= first_in;
    end

endmodule
