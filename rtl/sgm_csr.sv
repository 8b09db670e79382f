// Control and status registers

module sgm_csr #(
    parameter int DISPARITIES = 32
) (
    input  logic         clk_core,
    input  logic         clk_ctrl,
    input  logic         core_rst_n,
    input  logic         core_rst_sync_n,
    input  logic         ctrl_rst_sync_n,

    input  logic [11:2]  axil_awaddr,
    input  logic         axil_awvalid,
    output logic         axil_awready,
    input  logic [31:0]  axil_wdata,
    input  logic [3:0]   axil_wstrb,
    input  logic         axil_wvalid,
    output logic         axil_wready,
    output logic [1:0]   axil_bresp,
    output logic         axil_bvalid,
    input  logic         axil_bready,
    input  logic [11:2]  axil_araddr,
    input  logic         axil_arvalid,
    output logic         axil_arready,
    output logic [31:0]  axil_rdata,
    output logic [1:0]   axil_rresp,
    output logic         axil_rvalid,
    input  logic         axil_rready,
    output logic         irq,

    output logic         cfg_enable,
    output logic [9:0]   cfg_width,
    output logic [8:0]   cfg_height,
    input  logic         frame_load,
    input  logic [9:0]   frame_width,
    input  logic [8:0]   frame_height,
    input  logic         frame_counted,
    output logic [9:0]   act_width,
    output logic [8:0]   act_height,
    output logic [7:0]   act_p1,
    output logic [7:0]   act_p2,
    output logic [191:0] act_track_l,
    output logic [191:0] act_track_r,

    output logic         ofs_req,
    output logic         ofs_write,
    output logic [8:0]   ofs_addr,
    output logic [31:0]  ofs_wdata,
    output logic [3:0]   ofs_wstrb,
    input  logic         ofs_ack,
    input  logic [31:0]  ofs_rdata,

    input  logic         ev_overrun_l,
    input  logic         ev_overrun_r,
    input  logic         ev_frame_done,
    input  logic         busy,
    input  logic [8:0]   position_row
);

    // register word addresses
    localparam logic [9:0] REG_ID       = 10'd0;
    localparam logic [9:0] REG_CTRL     = 10'd1;
    localparam logic [9:0] REG_STATUS   = 10'd2;
    localparam logic [9:0] REG_IRQ_EN   = 10'd3;
    localparam logic [9:0] REG_FRAME    = 10'd4;
    localparam logic [9:0] REG_PENALTY  = 10'd5;
    localparam logic [9:0] REG_POSITION = 10'd6;
    localparam logic [9:0] REG_PARAM    = 10'd7;
    localparam logic [9:0] REG_TRACK_L  = 10'd8;
    localparam logic [9:0] REG_TRACK_R  = 10'd16;

    // reset values
    localparam logic [31:0]  ENGINE_ID    = 32'h5347_4D01;
    localparam logic [9:0]   WIDTH_RESET  = 10'd640;
    localparam logic [8:0]   HEIGHT_RESET = 9'd480;
    localparam logic [7:0]   P1_RESET     = 8'd10;
    localparam logic [7:0]   P2_RESET     = 8'd60;
    localparam logic [191:0] TRACK_RESET  = {128'd0, 32'h0001_0000, 32'd0};

    // control-domain state
    logic        ctrl_alive;
    logic        write_addr_held;
    logic        write_data_held;
    logic        read_addr_held;
    logic        request_open;
    logic        req_toggle;
    logic        req_write;
    logic [9:0]  req_addr;
    logic [9:0]  write_addr;
    logic [9:0]  read_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    logic        bresp_error;
    logic        rresp_error;

    // core-domain handshake
    logic        core_alive;
    logic        req_seen;
    logic        ack_toggle;
    logic        irq_pending;
    logic [31:0] resp_rdata;

    // register file
    logic            enable;
    logic [2:0]      status;
    logic [2:0]      irq_enable;
    logic [9:0]      width;
    logic [8:0]      height;
    logic [7:0]      p1;
    logic [7:0]      p2;
    logic [191:0]    track_left;
    logic [191:0]    track_right;
    logic [15:0]     frames;

    // Control domain

    assign axil_awready = ctrl_alive & ~write_addr_held;
    assign axil_wready  = ctrl_alive & ~write_data_held;
    assign axil_arready = ctrl_alive & ~read_addr_held;
    assign axil_bresp   = {bresp_error, 1'b0};
    assign axil_rresp   = {rresp_error, 1'b0};

    logic write_waiting;
    logic read_waiting;
    logic issue_write;
    logic issue_read;
    logic request_done;
    logic write_response;
    logic read_response;

    // pick the next request, writes first
    assign write_waiting = write_addr_held & write_data_held & ~axil_bvalid;
    assign read_waiting  = read_addr_held & ~axil_rvalid;
    assign issue_write   = ~request_open & write_waiting;
    assign issue_read    = ~request_open & ~write_waiting & read_waiting;

    // A core reset clears the acknowledge and the toggle follows it to 0, so
    // an open request then closes with SLVERR. A core already in reset gets
    // no request, and the access is answered at once.
    assign request_done   = request_open & (ack_toggle == req_toggle);
    assign write_response = (issue_write & ~core_alive) | (request_done & req_write);
    assign read_response  = (issue_read & ~core_alive) | (request_done & ~req_write);

    // Every control flop takes the synchronously asserted reset, so the side
    // stops on one edge and never leaves a handshake half cleared.
    always_ff @(posedge clk_ctrl) begin
        if (!ctrl_rst_sync_n) begin
            ctrl_alive      <= 1'b0;
            write_addr_held <= 1'b0;
            write_data_held <= 1'b0;
            read_addr_held  <= 1'b0;
            request_open    <= 1'b0;
            req_toggle      <= 1'b0;
            axil_bvalid     <= 1'b0;
            bresp_error     <= 1'b0;
            axil_rvalid     <= 1'b0;
            rresp_error     <= 1'b0;
            axil_rdata      <= 32'd0;
            irq             <= 1'b0;
        end else begin
            ctrl_alive <= 1'b1;
            irq        <= irq_pending;

            // take address and data
            if (axil_awvalid && axil_awready) begin
                write_addr_held <= 1'b1;
            end else if (axil_bvalid && axil_bready) begin
                write_addr_held <= 1'b0;
            end
            if (axil_wvalid && axil_wready) begin
                write_data_held <= 1'b1;
            end else if (axil_bvalid && axil_bready) begin
                write_data_held <= 1'b0;
            end
            if (axil_arvalid && axil_arready) begin
                read_addr_held <= 1'b1;
            end else if (axil_rvalid && axil_rready) begin
                read_addr_held <= 1'b0;
            end

            // hand the request to the core
            if (request_done) begin
                request_open <= 1'b0;
            end else if ((issue_write || issue_read) && core_alive) begin
                request_open <= 1'b1;
            end
            if (!core_alive) begin
                req_toggle <= 1'b0;
            end else if (issue_write || issue_read) begin
                req_toggle <= ~req_toggle;
            end

            // answer on B
            if (write_response) begin
                axil_bvalid <= 1'b1;
                bresp_error <= ~core_alive;
            end else if (axil_bready) begin
                axil_bvalid <= 1'b0;
            end

            // answer on R
            if (read_response) begin
                axil_rvalid <= 1'b1;
                rresp_error <= ~core_alive;
                axil_rdata  <= core_alive ? resp_rdata : 32'd0;
            end else if (axil_rready) begin
                axil_rvalid <= 1'b0;
            end
        end
    end

    // Request payload needs no reset: the core reads it only while a
    // request is open, and it never changes outside a handshake.
    always_ff @(posedge clk_ctrl) begin
        if (axil_awvalid && axil_awready) begin
            write_addr <= axil_awaddr;
        end
        if (axil_wvalid && axil_wready) begin
            write_data <= axil_wdata;
            write_strb <= axil_wstrb;
        end
        if (axil_arvalid && axil_arready) begin
            read_addr <= axil_araddr;
        end
        if (issue_write || issue_read) begin
            req_write <= issue_write;
            req_addr  <= issue_write ? write_addr : read_addr;
        end
    end

    // Core domain

    logic        accept;
    logic        offset_access;
    logic        register_write;
    logic [31:0] read_word;
    logic [2:0]  status_clear;

    // A low ctrl_alive means the control side is in reset and its toggle is
    // back at 0, so no request is taken until it returns.
    assign accept         = ctrl_alive & (req_toggle != req_seen) & ~ofs_req;
    assign offset_access  = req_addr[9];
    assign register_write = accept & req_write & ~offset_access;

    // read multiplexer
    always_comb begin
        read_word = 32'd0;
        case (req_addr)
            REG_ID:       read_word = ENGINE_ID;
            REG_CTRL:     read_word[0] = enable;
            REG_STATUS:   read_word = {23'd0, busy, 5'd0, status};
            REG_IRQ_EN:   read_word[2:0] = irq_enable;
            REG_FRAME:    read_word = {7'd0, height, 6'd0, width};
            REG_PENALTY:  read_word[15:0] = {p2, p1};
            REG_POSITION: read_word = {frames, 7'd0, position_row};
            REG_PARAM:    read_word[5:0] = 6'(DISPARITIES);
            default: begin
                for (int entry = 0; entry < 6; entry++) begin
                    if (req_addr == REG_TRACK_L + 10'(entry)) begin
                        read_word = track_left[32*entry +: 32];
                    end
                    if (req_addr == REG_TRACK_R + 10'(entry)) begin
                        read_word = track_right[32*entry +: 32];
                    end
                end
            end
        endcase
    end

    // pending registers
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable      <= 1'b0;
            irq_enable  <= 3'd0;
            width       <= WIDTH_RESET;
            height      <= HEIGHT_RESET;
            p1          <= P1_RESET;
            p2          <= P2_RESET;
            track_left  <= TRACK_RESET;
            track_right <= TRACK_RESET;
        end else if (register_write) begin
            case (req_addr)
                REG_CTRL: begin
                    if (write_strb[0]) begin
                        enable <= write_data[0];
                    end
                end
                REG_IRQ_EN: begin
                    if (write_strb[0]) begin
                        irq_enable <= write_data[2:0];
                    end
                end
                REG_FRAME: begin
                    if (write_strb[0]) begin
                        width[7:0] <= write_data[7:0];
                    end
                    if (write_strb[1]) begin
                        width[9:8] <= write_data[9:8];
                    end
                    if (write_strb[2]) begin
                        height[7:0] <= write_data[23:16];
                    end
                    if (write_strb[3]) begin
                        height[8] <= write_data[24];
                    end
                end
                REG_PENALTY: begin
                    if (write_strb[0]) begin
                        p1 <= write_data[7:0];
                    end
                    if (write_strb[1]) begin
                        p2 <= write_data[15:8];
                    end
                end
                default: begin
                    for (int entry = 0; entry < 6; entry++) begin
                        for (int i = 0; i < 4; i++) begin
                            if (write_strb[i] && req_addr == REG_TRACK_L + 10'(entry)) begin
                                track_left[32*entry + 8*i +: 8] <= write_data[8*i +: 8];
                            end
                            if (write_strb[i] && req_addr == REG_TRACK_R + 10'(entry)) begin
                                track_right[32*entry + 8*i +: 8] <= write_data[8*i +: 8];
                            end
                        end
                    end
                end
            endcase
        end
    end

    // status, set wins over clear
    assign status_clear = (register_write && req_addr == REG_STATUS && write_strb[0]) ? write_data[2:0] : 3'd0;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status <= 3'd0;
        end else begin
            status <= (status & ~status_clear) | {ev_overrun_r, ev_overrun_l, ev_frame_done};
        end
    end

    // Take the frame size that the frame was sent at, and the other
    // pending copies, when the frame starts
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            act_width   <= WIDTH_RESET;
            act_height  <= HEIGHT_RESET;
            act_p1      <= P1_RESET;
            act_p2      <= P2_RESET;
            act_track_l <= TRACK_RESET;
            act_track_r <= TRACK_RESET;
        end else if (frame_load) begin
            act_width   <= frame_width;
            act_height  <= frame_height;
            act_p1      <= p1;
            act_p2      <= p2;
            act_track_l <= track_left;
            act_track_r <= track_right;
        end
    end

    // frame count
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n)
            frames <= 16'd0;
        else if (frame_counted)
            frames <= frames + 16'd1;
    end

    assign cfg_enable = enable;
    assign cfg_width  = width;
    assign cfg_height = height;

    // Handshake flops launch into the control domain or the table port, so
    // they take the synchronously asserted reset. They keep running for the two
    // edges before it asserts, and an access made then completes whole.
    always_ff @(posedge clk_core) begin
        if (!core_rst_sync_n) begin
            core_alive  <= 1'b0;
            req_seen    <= 1'b0;
            ack_toggle  <= 1'b0;
            ofs_req     <= 1'b0;
            irq_pending <= 1'b0;
        end else begin
            core_alive  <= 1'b1;
            irq_pending <= |(status & irq_enable);

            // track the request toggle
            if (!ctrl_alive) begin
                req_seen <= 1'b0;
            end else if (accept) begin
                req_seen <= req_toggle;
            end

            // start an offset-table access and hold it until acknowledged
            if (accept && offset_access) begin
                ofs_req <= 1'b1;
            end else if (ofs_ack) begin
                ofs_req <= 1'b0;
            end

            // A table access completes even when the control side resets
            // meanwhile. Its acknowledge then copies the cleared req_seen,
            // so the dropped response is never mistaken for a new one.
            if (!ctrl_alive) begin
                ack_toggle <= 1'b0;
            end else if (accept && !offset_access) begin
                ack_toggle <= req_toggle;
            end else if (ofs_req && ofs_ack) begin
                ack_toggle <= req_seen;
            end
        end
    end

    // response data and table request payload
    always_ff @(posedge clk_core) begin
        if (accept) begin
            resp_rdata <= read_word;
        end else if (ofs_req && ofs_ack) begin
            resp_rdata <= ofs_rdata;
        end
        if (accept && offset_access) begin
            ofs_write <= req_write;
            ofs_addr  <= req_addr[8:0];
            ofs_wdata <= write_data;
            ofs_wstrb <= write_strb;
        end
    end

endmodule
