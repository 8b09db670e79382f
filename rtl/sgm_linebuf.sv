// Line-buffer banks of one camera

module sgm_linebuf #(
    parameter bit RIGHT = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         run,
    input  logic         test_mode,

    input  logic         wr_load,
    input  logic         wr_pair,
    input  logic [8:0]   wr_addr,
    input  logic [63:0]  wr_even,
    input  logic [63:0]  wr_odd,

    input  logic         rd_enable,
    input  logic [35:0]  rd_addr,
    output logic [255:0] rd_word
);

    logic        gclk;

    logic        pending;
    logic        buffer_pair;
    logic [8:0]  buffer_addr;
    logic [63:0] buffer_word [2];

    logic        read_now;
    logic        write_now;
    logic        men [4];
    logic        wen [4];
    logic [8:0]  addr [4];
    logic [63:0] dout [4];

    sgm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // Hold the packed word pair until its banks are free. The gather read
    // takes the banks for one cycle in a slot, and a camera fills a word
    // pair at most every 8 cycles, so one buffered pair is enough.
    assign read_now  = rd_enable && run;
    assign write_now = pending && !read_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending <= 1'b0;
        else
            pending <= wr_load || (pending && !write_now);
    end

    always_ff @(posedge clk) begin
        if (wr_load) begin
            buffer_pair    <= wr_pair;
            buffer_addr    <= wr_addr;
            buffer_word[0] <= wr_even;
            buffer_word[1] <= wr_odd;
        end
    end

    // Steer each bank to the gather read or the buffered write
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            wen[b]  = write_now && buffer_pair == b[1];
            men[b]  = read_now || wen[b];
            addr[b] = read_now ? rd_addr[9*b +: 9] : buffer_addr;
        end
    end

    if (RIGHT) begin : right
        sgm_sram_512x64 u_lb_r0 (
            .clk  (clk),
            .men  (men[0]),
            .wen  (wen[0]),
            .ren  (read_now),
            .addr (addr[0]),
            .din  (buffer_word[0]),
            .dout (dout[0])
        );

        sgm_sram_512x64 u_lb_r1 (
            .clk  (clk),
            .men  (men[1]),
            .wen  (wen[1]),
            .ren  (read_now),
            .addr (addr[1]),
            .din  (buffer_word[1]),
            .dout (dout[1])
        );

        sgm_sram_512x64 u_lb_r2 (
            .clk  (clk),
            .men  (men[2]),
            .wen  (wen[2]),
            .ren  (read_now),
            .addr (addr[2]),
            .din  (buffer_word[0]),
            .dout (dout[2])
        );

        sgm_sram_512x64 u_lb_r3 (
            .clk  (clk),
            .men  (men[3]),
            .wen  (wen[3]),
            .ren  (read_now),
            .addr (addr[3]),
            .din  (buffer_word[1]),
            .dout (dout[3])
        );
    end else begin : left
        sgm_sram_512x64 u_lb_l0 (
            .clk  (clk),
            .men  (men[0]),
            .wen  (wen[0]),
            .ren  (read_now),
            .addr (addr[0]),
            .din  (buffer_word[0]),
            .dout (dout[0])
        );

        sgm_sram_512x64 u_lb_l1 (
            .clk  (clk),
            .men  (men[1]),
            .wen  (wen[1]),
            .ren  (read_now),
            .addr (addr[1]),
            .din  (buffer_word[1]),
            .dout (dout[1])
        );

        sgm_sram_512x64 u_lb_l2 (
            .clk  (clk),
            .men  (men[2]),
            .wen  (wen[2]),
            .ren  (read_now),
            .addr (addr[2]),
            .din  (buffer_word[0]),
            .dout (dout[2])
        );

        sgm_sram_512x64 u_lb_l3 (
            .clk  (clk),
            .men  (men[3]),
            .wen  (wen[3]),
            .ren  (read_now),
            .addr (addr[3]),
            .din  (buffer_word[1]),
            .dout (dout[3])
        );
    end

    // Capture every read word beside its macro
    always_ff @(posedge gclk) begin
        for (int b = 0; b < 4; b++)
            rd_word[64*b +: 64] <= dout[b];
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++)
            assert (!(read_now && wen[b]))
                else $error("sgm_linebuf: gather read and ingress write on bank %0d", b);
        assert (!(wr_load && pending && !write_now))
            else $error("sgm_linebuf: write buffer overwritten while full");
    end

endmodule
