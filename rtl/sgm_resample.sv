// Bilinear resampler

module sgm_resample (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        test_mode,

    input  logic [31:0] neighbours,
    input  logic [3:0]  weight_x,
    input  logic [3:0]  weight_y,
    input  logic        first_in,

    output logic [7:0]  rect,
    output logic        rect_first
);

    logic        gclk;

    logic [11:0] upper;
    logic [11:0] lower;
    logic [3:0]  weight_y_held;
    logic        first_held;
    logic [15:0] vertical;

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Interpolate along the row
    always_ff @(posedge gclk) begin
        upper         <= 12'(neighbours[7:0])   * 12'(5'd16 - 5'(weight_x)) + 12'(neighbours[15:8])  * 12'(weight_x);
        lower         <= 12'(neighbours[23:16]) * 12'(5'd16 - 5'(weight_x)) + 12'(neighbours[31:24]) * 12'(weight_x);
        weight_y_held <= weight_y;
    end

    // Interpolate across the rows and round
    assign vertical = 16'(upper) * 16'(5'd16 - 5'(weight_y_held)) + 16'(lower) * 16'(weight_y_held);

    always_ff @(posedge gclk) begin
        rect <= 8'((17'(vertical) + 17'd128) >> 8);
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            first_held <= 1'b0;
            rect_first <= 1'b0;
        end else begin
            first_held <= first_in;
            rect_first <= first_held;
        end
    end

endmodule
