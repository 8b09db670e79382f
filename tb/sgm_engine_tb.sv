// Engine top-level testbench

`timescale 1ns / 1ps

module sgm_engine_tb;

    localparam int DISPARITIES = 24;
    localparam int SLOT = DISPARITIES / 8 + 1;
    localparam int RESET_CYCLES = 16;
    localparam int RECORD_WORDS = 18;
    localparam int AXI_TIMEOUT = 4000;
    localparam int SWEEP_CYCLES = 24;

    // Port flops take a reset that asserts on a clock edge, two edges after the
    // raw reset falls, so outputs are judged from the fourth edge on. The release
    // runs through two synchronizer stages and that same assertion pair.
    localparam int ASSERT_EDGES = 4;
    localparam int RELEASE_EDGES = 8;

    // register map and responses
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_IRQ_EN = 12'h00C;
    localparam logic [11:0] ADDR_FRAME = 12'h010;
    localparam logic [11:0] ADDR_PENALTY = 12'h014;
    localparam logic [11:0] ADDR_POSITION = 12'h018;
    localparam logic [11:0] ADDR_PARAM = 12'h01C;
    localparam logic [11:0] ADDR_TRACK_L = 12'h020;
    localparam logic [11:0] ADDR_TRACK_R = 12'h040;
    localparam logic [11:0] ADDR_OFFSET = 12'h800;

    // reset values
    localparam logic [31:0] ID_VALUE = 32'h5347_4D01;
    localparam logic [31:0] FRAME_RESET = 32'h01E0_0280;
    localparam logic [31:0] PENALTY_RESET = 32'h0000_3C0A;

    // output frame modes and camera pacing
    localparam int MODE_WHOLE = 0;
    localparam int MODE_SHORT = 1;
    localparam int PACE_BURST = 0;
    localparam int PACE_SPREAD = 1;
    localparam int PACE_RANDOM = 2;

    // clocks
    real period_ns = 8.51;
    real drive_delay = 0.851;
    logic clk_core = 1'b0;
    logic clk_ctrl = 1'b0;

    // ports
    logic rst_core_n = 1'b0;
    logic rst_ctrl_n = 1'b0;

    logic [1:0]       cam_tvalid = '0;
    logic [1:0][15:0] cam_tdata = '0;
    logic [1:0]       cam_tuser = '0;
    logic [1:0]       cam_tlast = '0;
    wire  [1:0]       cam_tready;

    wire  [15:0] disp_tdata;
    wire         disp_tvalid;
    logic        disp_tready = 1'b1;
    wire         disp_tuser;
    wire         disp_tlast;

    logic [11:0] axil_awaddr = '0;
    logic        axil_awvalid = 1'b0;
    wire         axil_awready;
    logic [31:0] axil_wdata = '0;
    logic [3:0]  axil_wstrb = '0;
    logic        axil_wvalid = 1'b0;
    wire         axil_wready;
    wire  [1:0]  axil_bresp;
    wire         axil_bvalid;
    logic        axil_bready = 1'b0;
    logic [11:0] axil_araddr = '0;
    logic        axil_arvalid = 1'b0;
    wire         axil_arready;
    wire  [31:0] axil_rdata;
    wire  [1:0]  axil_rresp;
    wire         axil_rvalid;
    logic        axil_rready = 1'b0;
    wire         irq;
    wire  [7:0]  scan_out;

    sgm_engine dut (
        .clk_core     (clk_core),
        .clk_ctrl     (clk_ctrl),
        .rst_core_n   (rst_core_n),
        .rst_ctrl_n   (rst_ctrl_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .cam_l_tdata  (cam_tdata[0]),
        .cam_l_tvalid (cam_tvalid[0]),
        .cam_l_tready (cam_tready[0]),
        .cam_l_tuser  (cam_tuser[0]),
        .cam_l_tlast  (cam_tlast[0]),
        .cam_r_tdata  (cam_tdata[1]),
        .cam_r_tvalid (cam_tvalid[1]),
        .cam_r_tready (cam_tready[1]),
        .cam_r_tuser  (cam_tuser[1]),
        .cam_r_tlast  (cam_tlast[1]),
        .disp_tdata   (disp_tdata),
        .disp_tvalid  (disp_tvalid),
        .disp_tready  (disp_tready),
        .disp_tuser   (disp_tuser),
        .disp_tlast   (disp_tlast),
        .axil_awaddr  (axil_awaddr),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_araddr  (axil_araddr),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .irq          (irq)
    );

    // reporting
    string test_name = "workload";
    int seed = 1;

    // vectors
    logic [31:0] frame_table [0:2047];
    logic [15:0] left_beats [0:65535];
    logic [15:0] right_beats [0:65535];
    logic [31:0] offset_memory [0:8191];
    logic [15:0] expect_memory [0:131071];
    int frame_count = 0;

    // cycle count and reset observation
    longint core_cycle = 0;
    int core_low_edges = 0;
    int core_high_edges = 0;
    int ctrl_low_edges = 0;
    int ctrl_high_edges = 0;
    int core_reset_epoch = 0;

    // output monitor state
    int expect_frames [$];
    int expect_modes [$];
    int monitor_frame = -1;
    int monitor_mode = MODE_WHOLE;
    int monitor_row = 0;
    int monitor_column = 0;
    int monitor_width = 0;
    int monitor_height = 0;
    int monitor_done = 0;
    longint monitor_beats = 0;

    // throughput window
    int measure_frame = -1;
    int measure_first_row = 0;
    int measure_last_row = 0;
    longint measure_start = -1;
    longint measure_end = -1;

    // stream beat of the previous edge
    logic        previous_valid = 1'b0;
    logic        previous_ready = 1'b0;
    logic [15:0] previous_data = '0;
    logic        previous_user = 1'b0;
    logic        previous_last = 1'b0;

    // disparity sink
    int ready_percent = 100;
    int long_stall_per_mille = 0;
    int long_stall_cycles = 0;
    bit ready_hold = 1'b0;
    int stall_left = 0;
    bit stall_pattern = 1'b0;

    // camera drivers
    int row_period [2] = '{400, 400};
    int pace [2] = '{PACE_SPREAD, PACE_SPREAD};
    int gap_percent [2] = '{0, 0};
    int start_delay [2] = '{0, 0};
    int extra_beats [2] = '{0, 0};
    int extra_rows [2] = '{0, 0};
    int sent_rows [2] = '{0, 0};
    int frame_rows [2] = '{0, 0};
    bit hold_start [2] = '{1'b0, 1'b0};
    int mark_row [2] = '{-1, -1};
    longint mark_cycle [2] = '{-1, -1};
    int frame_gap = 1000;
    bit [1:0] camera_busy = '0;

    // camera requests
    int camera_request [2] = '{-1, -1};
    event camera_posted;
    event camera_finished;

    // AXI4-Lite master
    int bready_percent = 100;
    int rready_percent = 100;

    // transfer queues and results
    int write_serial = 0;
    int write_ids [$];
    logic [11:0] write_addresses [$];
    logic [31:0] write_values [$];
    logic [3:0] write_strobes [$];
    bit write_now [$];
    logic [1:0] write_response [int];
    bit write_responded [int];
    bit write_overlap [int];
    bit write_covered [int];
    event write_posted;
    event write_finished;

    int read_serial = 0;
    int read_ids [$];
    logic [11:0] read_addresses [$];
    bit read_now [$];
    logic [31:0] read_data [int];
    logic [1:0] read_response [int];
    bit read_responded [int];
    bit read_overlap [int];
    bit read_covered [int];
    event read_posted;
    event read_finished;

    // register shadow of the writable fields
    logic [31:0] register_shadow [0:31];

    // offset table shadow
    logic [31:0] entry_shadow [0:511];
    logic [31:0] entry_other [0:511];
    bit entry_known [0:511];
    bit entry_written [0:511];

    localparam int CONFIG_REGISTERS = 14;

    // background AXI4-Lite traffic
    bit agent_enable = 1'b0;
    bit agent_busy = 1'b0;
    int agent_first = 64;
    int agent_last = 511;
    int agent_gap = 6;
    int agent_accesses = 0;

    // AXI4-Lite handshake counts
    int write_address_count = 0;
    int write_data_count = 0;
    int write_response_count = 0;
    int read_address_count = 0;
    int read_response_count = 0;
    logic previous_bvalid = 1'b0;
    logic previous_bready = 1'b0;
    logic [1:0] previous_bresp = '0;
    logic previous_rvalid = 1'b0;
    logic previous_rready = 1'b0;
    logic [1:0] previous_rresp = '0;
    logic [31:0] previous_rdata = '0;

    // watchdog limit
    longint watchdog_cycles = 400000;

    // bench routines, built once as static methods
    class Bench;

        static function automatic string reset_name(input bit core, input bit control);
            if (core && control)
                return "both resets";
            return core ? string'("rst_core_n") : string'("rst_ctrl_n");
        endfunction

        static function automatic string access_name(input bit write);
            return write ? string'("write") : string'("read");
        endfunction

        static function automatic string response_name(input logic [1:0] response);
            return (response === OKAY) ? string'("OKAY") : string'("SLVERR");
        endfunction

        static function automatic void note(input string message);
            $display("[%10.1f ns] %s", $realtime, message);
        endfunction

        // The simulation stops at the first $error, so the verdict is printed first.
        static function automatic void fail(input string message);
            $display("[%10.1f ns] ERROR %s: %s", $realtime, test_name, message);
            $display("BENCH FAIL");
            $error("%s", message);
        endfunction

        static task automatic load_case(input string name);
            string folder;
            folder = {"tests/cases/", name, "/"};
            $readmemh({folder, "frames.hex"}, frame_table);
            $readmemh({folder, "left.hex"}, left_beats);
            $readmemh({folder, "right.hex"}, right_beats);
            $readmemh({folder, "offsets.hex"}, offset_memory);
            $readmemh({folder, "expect.hex"}, expect_memory);
            frame_count = int'(frame_table[0]);
            if (frame_count < 1 || frame_count > 100)
                fail($sformatf("case %s holds no usable frame table", name));
            note($sformatf("case %s: %0d frames", name, frame_count));
        endtask

        static function automatic int frame_word(input int frame, input int index);
            return int'(frame_table[1 + frame * RECORD_WORDS + index]);
        endfunction

        static function automatic int frame_width(input int frame);
            return frame_word(frame, 0);
        endfunction

        static function automatic int frame_height(input int frame);
            return frame_word(frame, 1);
        endfunction

        static function automatic logic [31:0] frame_offset(input int frame, input int row);
            return offset_memory[frame_word(frame, 16) + row];
        endfunction

        static function automatic logic [15:0] camera_beat(input int camera, input int frame, input int index);
            int base;
            base = frame_word(frame, 15);
            return (camera == 0) ? left_beats[base + index] : right_beats[base + index];
        endfunction

        static function automatic logic [15:0] expected_word(input int frame, input int row, input int column);
            return expect_memory[frame_word(frame, 17) + row * frame_width(frame) + column];
        endfunction

        // frame registers of a frame record, in register order
        static function automatic logic [31:0] frame_register(input int frame, input logic [11:0] address);
            logic [31:0] width;
            logic [31:0] height;
            width = frame_width(frame);
            height = frame_height(frame);
            if (address == ADDR_FRAME)
                return {7'd0, height[8:0], 6'd0, width[9:0]};
            if (address == ADDR_PENALTY)
                return frame_word(frame, 2);
            if (address >= ADDR_TRACK_L && address < ADDR_TRACK_L + 24)
                return frame_word(frame, 3 + (address - ADDR_TRACK_L) / 4);
            if (address >= ADDR_TRACK_R && address < ADDR_TRACK_R + 24)
                return frame_word(frame, 9 + (address - ADDR_TRACK_R) / 4);
            return 32'd0;
        endfunction

        static function automatic bit core_reset_near();
            return !rst_core_n || core_high_edges < RELEASE_EDGES;
        endfunction

        static function automatic void expect_frame(input int frame, input int mode);
            expect_frames.push_back(frame);
            expect_modes.push_back(mode);
        endfunction

        static function automatic void start_output_frame();
            if (expect_frames.size() == 0) begin
                fail($sformatf("output beat %h with no frame expected", disp_tdata));
                return;
            end
            monitor_frame = expect_frames.pop_front();
            monitor_mode = expect_modes.pop_front();
            monitor_width = frame_width(monitor_frame);
            monitor_height = frame_height(monitor_frame);
            monitor_row = 0;
            monitor_column = 0;
        endfunction

        static function automatic void take_beat();
            logic [15:0] word;
            logic user;
            logic last;

            // a short frame ends at a row boundary where the next frame starts
            if (monitor_frame >= 0 && disp_tuser && monitor_column == 0 && monitor_row > 0 && monitor_mode == MODE_SHORT) begin
                note($sformatf("frame %0d ended short after %0d of %0d rows", monitor_frame, monitor_row, monitor_height));
                monitor_done++;
                monitor_frame = -1;
            end
            if (monitor_frame < 0)
                start_output_frame();
            if (monitor_frame < 0)
                return;

            word = expected_word(monitor_frame, monitor_row, monitor_column);
            user = (monitor_row == 0 && monitor_column == 0);
            last = (monitor_column == monitor_width - 1);
            if (disp_tdata !== word || disp_tuser !== user || disp_tlast !== last)
                fail($sformatf("frame %0d row %0d column %0d: expected %h/%b/%b (disparity %0d valid %0d cost %0d), got %h/%b/%b (disparity %0d valid %0d cost %0d)",
                               monitor_frame, monitor_row, monitor_column, word, user, last, word[5:0], word[6], word[14:7],
                               disp_tdata, disp_tuser, disp_tlast, disp_tdata[5:0], disp_tdata[6], disp_tdata[14:7]));
            monitor_beats++;

            // throughput window
            if (monitor_frame == measure_frame) begin
                if (monitor_row == measure_first_row && monitor_column == 0)
                    measure_start = core_cycle;
                if (monitor_row == measure_last_row && last)
                    measure_end = core_cycle;
            end

            monitor_column++;
            if (monitor_column == monitor_width) begin
                monitor_column = 0;
                monitor_row++;
            end
            if (monitor_row == monitor_height) begin
                if (monitor_mode == MODE_SHORT)
                    fail($sformatf("frame %0d was to be abandoned but came out whole", monitor_frame));
                note($sformatf("frame %0d matched, %0d x %0d words", monitor_frame, monitor_width, monitor_height));
                monitor_done++;
                monitor_frame = -1;
            end
        endfunction

        // drop every frame under way, as a core reset does
        static function automatic void flush_output();
            if (monitor_frame >= 0)
                note($sformatf("frame %0d cut by core reset at row %0d column %0d", monitor_frame, monitor_row, monitor_column));
            for (int index = 0; index < expect_frames.size(); index++)
                note($sformatf("frame %0d dropped by core reset before its output", expect_frames[index]));
            monitor_frame = -1;
            expect_frames.delete();
            expect_modes.delete();
        endfunction

        // end an abandoned frame once FRAME_DONE has been read
        static function automatic int close_short_frame();
            int rows;
            if (monitor_frame < 0 || monitor_mode != MODE_SHORT) begin
                fail("FRAME_DONE after an overrun, but no abandoned frame is under way on the stream");
                return 0;
            end
            if (monitor_column != 0 || monitor_row == 0 || monitor_row >= monitor_height) begin
                fail($sformatf("abandoned frame %0d stopped at row %0d column %0d", monitor_frame, monitor_row, monitor_column));
                return 0;
            end
            rows = monitor_row;
            note($sformatf("frame %0d ended short after %0d of %0d rows", monitor_frame, rows, monitor_height));
            monitor_done++;
            monitor_frame = -1;
            return rows;
        endfunction

        static task automatic wait_until_cycle(input longint cycle);
            while (core_cycle < cycle)
                @(posedge clk_core);
        endtask

        static task automatic camera_idle(input int camera, input int cycles);
            if (cycles <= 0)
                return;
            #(drive_delay);
            cam_tvalid[camera] = 1'b0;
            cam_tuser[camera] = 1'b0;
            cam_tlast[camera] = 1'b0;
            repeat (cycles) @(posedge clk_core);
        endtask

        static task automatic camera_frame(input int camera, input int frame);
            int width;
            int height;
            int rows;
            int count;
            int idle;
            longint cycle;
            longint row_start;
            logic [15:0] data;

            width = frame_width(frame);
            height = frame_height(frame);
            camera_busy[camera] = 1'b1;
            @(posedge clk_core);
            camera_idle(camera, start_delay[camera]);
            cycle = 0;

            // A cut frame ends after frame_rows row times, and the camera
            // starts its next frame at once.
            rows = frame_rows[camera] > 0 ? frame_rows[camera] : height + extra_rows[camera];
            for (int row = 0; row < rows; row++) begin
                count = width / 2 + extra_beats[camera];
                row_start = cycle;

                // a truncated frame keeps its row time but sends nothing
                if (sent_rows[camera] > 0 && row >= sent_rows[camera]) begin
                    camera_idle(camera, row_period[camera]);
                    cycle += row_period[camera];
                    continue;
                end
                for (int index = 0; index < count; index++) begin
                    // pace the beats
                    idle = 0;
                    if (pace[camera] == PACE_SPREAD)
                        idle = int'(row_start + longint'(index) * row_period[camera] / count - cycle);
                    else if (pace[camera] == PACE_RANDOM)
                        while ($urandom_range(0, 99) < gap_percent[camera])
                            idle++;
                    if (idle > 0) begin
                        camera_idle(camera, idle);
                        cycle += idle;
                    end

                    // beats past the row or the frame carry filler
                    if (row < height && index < width / 2)
                        data = camera_beat(camera, frame, row * (width / 2) + index);
                    else
                        data = 16'($urandom);
                    #(drive_delay);
                    cam_tdata[camera] = data;
                    cam_tvalid[camera] = 1'b1;
                    cam_tuser[camera] = (row == 0 && index == 0);
                    cam_tlast[camera] = (index == count - 1);
                    if (row == mark_row[camera] && index == 0)
                        mark_cycle[camera] = core_cycle;
                    @(posedge clk_core);
                    cycle++;

                    // A held frame stops after its first beat until released.
                    // The row times move with the release, so no burst follows.
                    if (row == 0 && index == 0 && hold_start[camera]) begin
                        #(drive_delay);
                        cam_tvalid[camera] = 1'b0;
                        cam_tuser[camera] = 1'b0;
                        while (hold_start[camera])
                            @(posedge clk_core);
                    end
                end
                idle = int'(row_start + row_period[camera] - cycle);
                camera_idle(camera, idle);
                cycle += (idle > 0) ? idle : 0;
            end
            camera_idle(camera, 1);
            camera_busy[camera] = 1'b0;
        endtask

        static task automatic send_pair(input int frame);
            camera_busy = 2'b11;
            camera_request[0] = frame;
            camera_request[1] = frame;
            ->camera_posted;
            while (camera_request[0] >= 0 || camera_request[1] >= 0)
                @(camera_finished);
        endtask

        static task automatic set_cameras(input int period, input int pacing, input int gaps);
            for (int camera = 0; camera < 2; camera++) begin
                row_period[camera] = period;
                pace[camera] = pacing;
                gap_percent[camera] = gaps;
                start_delay[camera] = 0;
                extra_beats[camera] = 0;
                extra_rows[camera] = 0;
                sent_rows[camera] = 0;
                frame_rows[camera] = 0;
                hold_start[camera] = 1'b0;
                mark_row[camera] = -1;
                mark_cycle[camera] = -1;
            end
        endtask

        static function automatic void check_response(input string what, input logic [1:0] response, input bit overlap,
                                               input bit covered);
            if (response !== OKAY && response !== SLVERR)
                fail($sformatf("%s answered %b", what, response));
            else if (response == SLVERR && !overlap)
                fail($sformatf("%s answered SLVERR outside core reset", what));
            else if (response == OKAY && covered)
                fail($sformatf("%s answered OKAY during core reset", what));
        endfunction

        static task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                      input bit now, output logic [1:0] response, output bit responded,
                                      output bit overlap, output bit covered);
            int id;
            id = write_serial;
            write_serial++;
            write_ids.push_back(id);
            write_addresses.push_back(address);
            write_values.push_back(data);
            write_strobes.push_back(strobes);
            write_now.push_back(now);
            ->write_posted;
            while (!write_responded.exists(id))
                @(write_finished);
            response = write_response[id];
            responded = write_responded[id];
            overlap = write_overlap[id];
            covered = write_covered[id];
            write_response.delete(id);
            write_responded.delete(id);
            write_overlap.delete(id);
            write_covered.delete(id);
        endtask

        static task automatic axil_read_raw(input logic [11:0] address, input bit now, output logic [31:0] data,
                                     output logic [1:0] response, output bit responded, output bit overlap,
                                     output bit covered);
            int id;
            id = read_serial;
            read_serial++;
            read_ids.push_back(id);
            read_addresses.push_back(address);
            read_now.push_back(now);
            ->read_posted;
            while (!read_responded.exists(id))
                @(read_finished);
            data = read_data[id];
            response = read_response[id];
            responded = read_responded[id];
            overlap = read_overlap[id];
            covered = read_covered[id];
            read_data.delete(id);
            read_response.delete(id);
            read_responded.delete(id);
            read_overlap.delete(id);
            read_covered.delete(id);
        endtask

        static function automatic logic [31:0] writable_mask(input logic [11:0] address);
            case (address)
                ADDR_CTRL: return 32'h0000_0001;
                ADDR_IRQ_EN: return 32'h0000_0007;
                ADDR_FRAME: return 32'h01FF_03FF;
                ADDR_PENALTY: return 32'h0000_FFFF;
                default: begin
                    if ((address >= ADDR_TRACK_L && address < ADDR_TRACK_L + 24)
                        || (address >= ADDR_TRACK_R && address < ADDR_TRACK_R + 24))
                        return 32'hFFFF_FFFF;
                    return 32'h0;
                end
            endcase
        endfunction

        static function automatic logic [31:0] strobe_mask(input logic [3:0] strobes);
            return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
        endfunction

        static function automatic void reset_register_shadow();
            for (int index = 0; index < 32; index++)
                register_shadow[index] = 32'd0;
            register_shadow[ADDR_ID / 4] = ID_VALUE;
            register_shadow[ADDR_FRAME / 4] = FRAME_RESET;
            register_shadow[ADDR_PENALTY / 4] = PENALTY_RESET;
            register_shadow[ADDR_PARAM / 4] = DISPARITIES;
            register_shadow[(ADDR_TRACK_L + 4) / 4] = 32'h0001_0000;
            register_shadow[(ADDR_TRACK_R + 4) / 4] = 32'h0001_0000;
        endfunction

        static task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobes = 4'hF);
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;
            logic [31:0] mask;

            // repeat a transfer that a reset dropped or refused
            do
                axil_write_raw(address, data, strobes, 1'b0, response, responded, overlap, covered);
            while (!responded || (response === SLVERR && overlap));
            if (response !== OKAY)
                fail($sformatf("write of %h answered %b", address, response));
            if (address < 12'h080) begin
                mask = writable_mask(address) & strobe_mask(strobes);
                register_shadow[address / 4] = (register_shadow[address / 4] & ~mask) | (data & mask);
            end
        endtask

        static task automatic register_read(input logic [11:0] address, output logic [31:0] data);
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;

            do
                axil_read_raw(address, 1'b0, data, response, responded, overlap, covered);
            while (!responded || (response === SLVERR && overlap));
            if (response !== OKAY)
                fail($sformatf("read of %h answered %b", address, response));
        endtask

        static task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                      input logic [31:0] mask = 32'hFFFF_FFFF);
            logic [31:0] data;
            register_read(address, data);
            if ((data & mask) !== (expected & mask))
                fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
        endtask

        static task automatic check_shadow_registers();
            check_register(ADDR_ID, ID_VALUE);
            check_register(ADDR_CTRL, register_shadow[ADDR_CTRL / 4]);
            check_register(ADDR_IRQ_EN, register_shadow[ADDR_IRQ_EN / 4]);
            check_register(ADDR_FRAME, register_shadow[ADDR_FRAME / 4]);
            check_register(ADDR_PENALTY, register_shadow[ADDR_PENALTY / 4]);
            check_register(ADDR_PARAM, DISPARITIES, 32'h0000_003F);
            for (int index = 0; index < 6; index++) begin
                check_register(ADDR_TRACK_L + 12'(4 * index), register_shadow[(ADDR_TRACK_L + 4 * index) / 4]);
                check_register(ADDR_TRACK_R + 12'(4 * index), register_shadow[(ADDR_TRACK_R + 4 * index) / 4]);
            end
        endtask

        static task automatic status_read(output logic [31:0] status);
            register_read(ADDR_STATUS, status);
        endtask

        static task automatic wait_status(input logic [31:0] mask, input int timeout_cycles, input string what);
            logic [31:0] status;
            longint limit;
            limit = core_cycle + timeout_cycles;
            status_read(status);
            while ((status & mask) == 0) begin
                if (core_cycle > limit) begin
                    fail($sformatf("%s not seen in STATUS within %0d cycles", what, timeout_cycles));
                    return;
                end
                repeat (20) @(posedge clk_ctrl);
                status_read(status);
            end
        endtask

        static task automatic expect_irq(input logic level, input int limit, input string what);
            for (int cycle = 0; cycle < limit; cycle++) begin
                if (irq === level)
                    return;
                @(posedge clk_ctrl);
            end
            fail($sformatf("irq did not go to %b within %0d control cycles (%s)", level, limit, what));
        endtask

        static task automatic offset_write(input int entry, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
            logic [31:0] mask;
            register_write(ADDR_OFFSET + 12'(4 * entry), data, strobes);
            mask = strobe_mask(strobes);
            if (!entry_written[entry] && strobes != 4'hF)
                fail($sformatf("partial write to offset entry %0d that holds no known value", entry));
            entry_shadow[entry] = (entry_shadow[entry] & ~mask) | (data & mask);
            entry_known[entry] = 1'b1;
            entry_written[entry] = 1'b1;
        endtask

        // Strobe only the bytes that change and put filler in the rest, so a
        // write that ignores WSTRB corrupts the neighbouring field.
        static task automatic offset_update(input int entry, input logic [31:0] value);
            logic [3:0] strobes;
            logic [31:0] filler;
            for (int lane = 0; lane < 4; lane++)
                strobes[lane] = (entry_shadow[entry][8 * lane +: 8] != value[8 * lane +: 8]);
            filler = $urandom;
            offset_write(entry, (value & strobe_mask(strobes)) | (filler & ~strobe_mask(strobes)), strobes);
            if (entry_shadow[entry] !== value)
                fail($sformatf("offset shadow of entry %0d is %h after its update to %h", entry, entry_shadow[entry], value));
        endtask

        static task automatic fill_offsets(input int frame, input int spare_entries);
            int height;
            height = frame_height(frame);
            for (int row = 0; row < height; row++)
                offset_write(row, frame_offset(frame, row));
            for (int row = height; row < height + spare_entries && row < 512; row++)
                offset_write(row, $urandom);
        endtask

        static task automatic check_offsets(input int first, input int last);
            logic [31:0] data;
            for (int entry = first; entry <= last; entry++) begin
                if (!entry_known[entry])
                    continue;
                register_read(ADDR_OFFSET + 12'(4 * entry), data);
                if (data !== entry_shadow[entry])
                    fail($sformatf("offset entry %0d reads %h, expected %h", entry, data, entry_shadow[entry]));
            end
        endtask

        static function automatic logic [11:0] config_address(input int index);
            if (index == 0)
                return ADDR_FRAME;
            if (index == 1)
                return ADDR_PENALTY;
            if (index < 8)
                return ADDR_TRACK_L + 12'(4 * (index - 2));
            return ADDR_TRACK_R + 12'(4 * (index - 8));
        endfunction

        // Write the frame registers that differ from the pending copies; with
        // by_bytes only the changed bytes are strobed, filler elsewhere.
        static task automatic configure_frame(input int frame, input bit by_bytes, input bit with_size = 1'b1);
            logic [11:0] address;
            logic [31:0] value;
            logic [31:0] current;
            logic [3:0] strobes;
            for (int index = with_size ? 0 : 1; index < CONFIG_REGISTERS; index++) begin
                address = config_address(index);
                value = frame_register(frame, address);
                current = register_shadow[address / 4];
                if (value == current)
                    continue;
                if (by_bytes) begin
                    for (int lane = 0; lane < 4; lane++)
                        strobes[lane] = (current[8 * lane +: 8] != value[8 * lane +: 8]);
                    register_write(address, (value & strobe_mask(strobes)) | ($urandom & ~strobe_mask(strobes)), strobes);
                end else begin
                    register_write(address, value);
                end
                check_register(address, value);
            end
        endtask

        static task automatic enable_engine(input bit enable);
            register_write(ADDR_CTRL, {31'd0, enable});
        endtask

        static task automatic agent_read_constant();
            logic [31:0] data;
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;
            bit use_id;
            use_id = $urandom_range(0, 1);
            axil_read_raw(use_id ? ADDR_ID : ADDR_PARAM, 1'b0, data, response, responded, overlap, covered);
            if (responded && response == OKAY) begin
                if (use_id && data !== ID_VALUE)
                    fail($sformatf("ID reads %h", data));
                if (!use_id && data[5:0] !== 6'(DISPARITIES))
                    fail($sformatf("PARAM reads %h", data));
            end
        endtask

        static task automatic agent_resolve(input int entry);
            logic [31:0] data;
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;
            axil_read_raw(ADDR_OFFSET + 12'(4 * entry), 1'b0, data, response, responded, overlap, covered);
            if (!responded || response != OKAY)
                return;
            if (!entry_written[entry]) begin
                // contents after power-up are undefined
                entry_shadow[entry] = data;
                entry_known[entry] = 1'b1;
                entry_written[entry] = 1'b1;
            end else if (entry_known[entry]) begin
                if (data !== entry_shadow[entry])
                    fail($sformatf("offset entry %0d reads %h, expected %h", entry, data, entry_shadow[entry]));
            end else begin
                if (data !== entry_shadow[entry] && data !== entry_other[entry])
                    fail($sformatf("offset entry %0d reads %h after an interrupted write, expected the whole old %h or new %h",
                                   entry, data, entry_shadow[entry], entry_other[entry]));
                entry_shadow[entry] = data;
                entry_known[entry] = 1'b1;
            end
        endtask

        static task automatic agent_write_entry(input bit with_read);
            int entry;
            logic [31:0] data;
            logic [31:0] merged;
            logic [31:0] read_data;
            logic [3:0] strobes;
            logic [1:0] response;
            logic [1:0] read_response;
            bit responded;
            bit read_responded;
            bit overlap;
            bit covered;

            entry = $urandom_range(agent_first, agent_last);
            if (!entry_known[entry])
                agent_resolve(entry);
            if (!entry_known[entry])
                return;
            data = $urandom;
            strobes = 4'($urandom_range(0, 15));
            merged = (entry_shadow[entry] & ~strobe_mask(strobes)) | (data & strobe_mask(strobes));
            read_responded = 1'b0;
            if (with_read) begin
                // a read of the address being written returns either whole value
                fork
                    axil_write_raw(ADDR_OFFSET + 12'(4 * entry), data, strobes, 1'b0, response, responded, overlap, covered);
                    begin
                        logic overlap_read;
                        logic covered_read;
                        repeat ($urandom_range(0, 3)) @(posedge clk_ctrl);
                        axil_read_raw(ADDR_OFFSET + 12'(4 * entry), 1'b0, read_data, read_response, read_responded,
                                      overlap_read, covered_read);
                    end
                join
                if (read_responded && read_response == OKAY && read_data !== entry_shadow[entry] && read_data !== merged)
                    fail($sformatf("offset entry %0d read during its write gives %h, expected old %h or new %h",
                                   entry, read_data, entry_shadow[entry], merged));
            end else begin
                axil_write_raw(ADDR_OFFSET + 12'(4 * entry), data, strobes, 1'b0, response, responded, overlap, covered);
            end
            if (responded) begin
                if (response == OKAY)
                    entry_shadow[entry] = merged;
            end else begin
                entry_other[entry] = merged;
                entry_known[entry] = 1'b0;
            end
        endtask

        static task automatic agent_read_any();
            logic [31:0] data;
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;
            axil_read_raw($urandom_range(0, 1) ? ADDR_STATUS : ADDR_POSITION, 1'b0, data, response, responded, overlap,
                          covered);
        endtask

        static task automatic agent_loop();
            forever begin
                if (!agent_enable) begin
                    agent_busy = 1'b0;
                    @(posedge clk_ctrl);
                    continue;
                end
                agent_busy = 1'b1;
                case ($urandom_range(0, 9))
                    0, 1: agent_read_constant();
                    2, 3, 4: agent_write_entry(1'b0);
                    5, 6, 7: agent_resolve($urandom_range(agent_first, agent_last));
                    8: agent_read_any();
                    default: agent_write_entry(1'b1);
                endcase
                agent_accesses++;
                agent_busy = 1'b0;
                repeat ($urandom_range(0, agent_gap)) @(posedge clk_ctrl);
            end
        endtask

        static task automatic agent_stop();
            agent_enable = 1'b0;
            while (agent_busy)
                @(posedge clk_ctrl);
        endtask

        // resets
        // Assert asynchronously at a fraction of a core cycle and hold for the
        // given number of core periods, so the release lands at the same phase.
        static task automatic reset_pulse(input bit core, input bit control, input real phase, input int cycles = RESET_CYCLES);
            @(posedge clk_core);
            #(phase * period_ns);
            if (core) begin
                rst_core_n = 1'b0;
                core_reset_epoch++;
                flush_output();
                reset_register_shadow();
            end
            if (control)
                rst_ctrl_n = 1'b0;
            note($sformatf("%s asserted for %0d core cycles", reset_name(core, control), cycles));
            #(cycles * period_ns);
            if (core)
                rst_core_n = 1'b1;
            if (control)
                rst_ctrl_n = 1'b1;
        endtask

        // Release on a control edge and present an access in that same cycle.
        // After rst_core_n the core side answers SLVERR for a few cycles, so
        // the access is then repeated and must complete.
        static task automatic release_with_access(input bit core, input bit control, input logic [11:0] address,
                                                  input bit write, input logic [31:0] data,
                                                  output logic [31:0] read_data);
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;
            longint start;

            @(posedge clk_ctrl);
            #(drive_delay);
            if (core)
                rst_core_n = 1'b1;
            if (control)
                rst_ctrl_n = 1'b1;
            start = core_cycle;
            if (write)
                axil_write_raw(address, data, 4'hF, 1'b1, response, responded, overlap, covered);
            else
                axil_read_raw(address, 1'b1, read_data, response, responded, overlap, covered);
            if (!responded || (response !== OKAY && !(core && response === SLVERR)))
                fail($sformatf("%s of %h in the first cycle after %s release gave responded %b response %b",
                               access_name(write), address, reset_name(core, control), responded, response));
            note($sformatf("%s of %h in the first cycle after %s release answered %s after %0d core cycles",
                           access_name(write), address, reset_name(core, control), response_name(response),
                           core_cycle - start));
            if (response === SLVERR) begin
                if (write)
                    register_write(address, data);
                else
                    register_read(address, read_data);
            end else if (write && address < 12'h080) begin
                register_shadow[address / 4] = data & writable_mask(address);
            end
        endtask

        static task automatic hold_resets(input bit core, input bit control, input real phase);
            @(posedge clk_core);
            #(phase * period_ns);
            if (core) begin
                rst_core_n = 1'b0;
                core_reset_epoch++;
                flush_output();
                reset_register_shadow();
            end
            if (control)
                rst_ctrl_n = 1'b0;
            repeat (RESET_CYCLES + 1) @(posedge clk_core);
        endtask

        // sequencing helpers
        static task automatic wait_output(input int target, input longint timeout_cycles, input string what);
            longint limit;
            limit = core_cycle + timeout_cycles;
            while (monitor_done < target) begin
                if (core_cycle > limit) begin
                    fail($sformatf("%s: %0d of %0d frames out after %0d cycles", what, monitor_done, target, timeout_cycles));
                    return;
                end
                @(posedge clk_core);
            end
        endtask

        // true once frame number `index` of the run is past output row `row`
        static function automatic bit output_past(input int index, input int frame, input int row);
            return monitor_done > index || (monitor_done == index && monitor_frame == frame && monitor_row > row);
        endfunction

        static task automatic wait_idle();
            logic [31:0] status;
            while (camera_busy != 2'b00 || expect_frames.size() != 0 || monitor_frame >= 0)
                @(posedge clk_core);
            status_read(status);
            while (status[8]) begin
                repeat (10) @(posedge clk_ctrl);
                status_read(status);
            end
        endtask

        // Refill the offsets of `next` while `frame` runs, entry r once the
        // frame's output row r has left, or by POSITION.ROW - 1.
        static task automatic refill_offsets(input int index, input int frame, input int next, input bit by_position,
                                      input int frames_value);
            int height;
            int filled;
            int limit;
            logic [31:0] position;
            height = frame_height(next);
            filled = 0;
            while (filled < height) begin
                if (by_position) begin
                    register_read(ADDR_POSITION, position);
                    if (position[31:16] == 16'(frames_value))
                        limit = int'(position[8:0]);
                    else if (position[31:16] == 16'(frames_value + 1)) begin
                        // ROW keeps the last row of the old frame until entry 0 is read
                        if (int'(position[8:0]) >= filled && int'(position[8:0]) != height - 1)
                            fail($sformatf("offset refill for frame %0d fell behind row %0d", next, position[8:0]));
                        limit = height;
                    end else if (position[31:16] > 16'(frames_value + 1)) begin
                        fail($sformatf("POSITION.FRAMES is %0d while frame %0d was expected to run", position[31:16], frame));
                        limit = height;
                    end else
                        limit = 0;
                end else begin
                    limit = filled;
                    while (limit < height && output_past(index, frame, limit))
                        limit++;
                end
                while (filled < limit) begin
                    offset_update(filled, frame_offset(next, filled));
                    filled++;
                end
                repeat (by_position ? 20 : 4) @(posedge clk_ctrl);
            end
        endtask

        // Stream frames first .. first + count - 1 without a pause. The frame
        // registers of the next frame are written once the output of the
        // current one reaches config_row, and its offsets refilled behind it.
        static task automatic stream(input int first, input int count, input int config_row, input bit by_bytes,
                              input bit by_position, input int frames_before);
            int base;
            base = monitor_done;
            for (int frame = first; frame < first + count; frame++)
                expect_frame(frame, MODE_WHOLE);
            fork
                begin
                    for (int frame = first; frame < first + count; frame++) begin
                        note($sformatf("cameras start frame %0d (%0d x %0d)", frame, frame_width(frame), frame_height(frame)));
                        send_pair(frame);
                        repeat (frame_gap) @(posedge clk_core);
                    end
                end
                begin
                    for (int frame = first; frame < first + count - 1; frame++) begin
                        while (!output_past(base + frame - first, frame, config_row - 1))
                            @(posedge clk_core);
                        configure_frame(frame + 1, by_bytes, 1'b0);
                        refill_offsets(base + frame - first, frame, frame + 1, by_position, frames_before + frame - first + 1);
                    end
                end
            join
            wait_output(base + count, 2000000, "stream");
        endtask

        // one frame from an idle engine, with its own size, registers and offsets
        static task automatic single_frame(input int frame, input int mode);
            wait_idle();
            configure_frame(frame, 1'b0);
            fill_offsets(frame, 0);
            expect_frame(frame, mode);
            note($sformatf("cameras start frame %0d (%0d x %0d)", frame, frame_width(frame), frame_height(frame)));
            send_pair(frame);
            if (mode == MODE_WHOLE)
                wait_output(monitor_done + 1, 2000000, "frame");
        endtask

        static task automatic start_engine(input int frame);
            configure_frame(frame, 1'b0);
            fill_offsets(frame, 64 - frame_height(frame));
            enable_engine(1'b1);
        endtask

        // tests
        static task automatic test_workload();
            real figure;
            int disparities;
            logic [31:0] status;

            load_case("workload");
            watchdog_cycles = 200000;
            start_engine(0);
            register_write(ADDR_IRQ_EN, 32'h6);

            // Cameras deliver a row 50 cycles faster than the engine's row of
            // 640 slots, with no blanking, so the engine sets the pace.
            set_cameras(640 * SLOT - 50, PACE_SPREAD, 0);
            start_delay[1] = 7;
            measure_frame = 0;
            measure_first_row = 4;
            measure_last_row = 11;
            expect_frame(0, MODE_WHOLE);
            note($sformatf("cameras start frame 0 (640 x 16), a row every %0d cycles", 640 * SLOT - 50));
            send_pair(0);
            wait_output(1, 200000, "workload");

            status_read(status);
            if (status[2:1] != 2'b00)
                fail($sformatf("overrun during the workload, STATUS %h", status));
            if (!status[0])
                fail($sformatf("FRAME_DONE clear after the workload, STATUS %h", status));
            if (irq !== 1'b0)
                fail("irq high after the workload with only overrun enabled");

            disparities = (measure_last_row - measure_first_row + 1) * frame_width(0);
            if (measure_start < 0 || measure_end <= measure_start)
                fail("throughput window was not seen");
            figure = real'(measure_end - measure_start) / real'(disparities - 1);
            note($sformatf("rows %0d to %0d: %0d disparities in %0d cycles", measure_first_row, measure_last_row,
                           disparities, measure_end - measure_start));
            $display("FIGURE cycles_per_disparity %0.4f", figure);
        endtask

        static task automatic test_min_period();
            logic [31:0] status;
            load_case("min_period");
            watchdog_cycles = 300000;
            start_engine(0);

            // rows just slower than the engine, three rows of vertical blanking
            set_cameras(640 * SLOT + 5, PACE_SPREAD, 0);
            start_delay[1] = 40;
            frame_gap = 3 * (640 * SLOT + 5);
            stream(0, 2, 8, 1'b0, 1'b0, 0);
            status_read(status);
            if (status[2:1] != 2'b00)
                fail($sformatf("overrun at a row period of %0d cycles, STATUS %h", 640 * SLOT + 5, status));
        endtask

        static task automatic test_widths();
            int width;
            load_case("widths");
            watchdog_cycles = 600000;
            start_engine(0);
            agent_first = 64;
            agent_enable = 1'b1;
            for (int frame = 0; frame < frame_count; frame++) begin
                // cameras ahead of the engine, in bursts
                width = frame_width(frame);
                set_cameras(width * SLOT * 3 / 4, PACE_RANDOM, 10);
                start_delay[1] = width / 4;
                single_frame(frame, MODE_WHOLE);
            end
            agent_stop();
            note($sformatf("%0d background accesses", agent_accesses));
        endtask

        static task automatic test_stalls();
            load_case("stalls");
            watchdog_cycles = 400000;
            start_engine(0);
            agent_enable = 1'b1;
            long_stall_per_mille = 1;
            long_stall_cycles = 300;
            stall_pattern = 1'b1;

            // cameras a little ahead within a row, with blanking for the stalls
            set_cameras(80 * SLOT + 80, PACE_RANDOM, 20);
            start_delay[1] = $urandom_range(0, 200);
            frame_gap = 12 * 80 * SLOT;
            stream(0, 3, 8, 1'b1, 1'b0, 0);

            wait_idle();
            configure_frame(3, 1'b0);
            fill_offsets(3, 0);
            set_cameras(96 * SLOT + 100, PACE_RANDOM, 25);
            frame_gap = 12 * 96 * SLOT;
            stream(3, 2, 8, 1'b1, 1'b0, 3);
            agent_stop();
            stall_pattern = 1'b0;
            long_stall_per_mille = 0;
        endtask

        // Drive one camera, or both on the same edge, into an overrun and
        // check the short frame, the flags and the whole frame that follows.
        // Causes: 0 disp_tready held low, 1 and 2 the left or right camera
        // fast after a late start, 3 an early start of frame on the left, 4
        // the right camera fast from the start, which drops the frame before
        // its first step, 5 an early start of frame on the right, 6 and 7 the
        // stall and the early start of frame with both cameras in step.
        static task automatic overrun_case(input int frame, input int cause, input logic [2:1] flags);
            string causes [8] = '{"disp_tready held low from row 4", "left camera fast", "right camera fast",
                                  "early start of frame on the left", "right camera fast from the start",
                                  "early start of frame on the right", "disp_tready held low from row 4, cameras in step",
                                  "early start of frame on both cameras"};
            bit stall;
            bit early;
            logic [31:0] status;
            int rows;
            int base;
            longint limit;

            early = (cause == 3 || cause == 5 || cause == 7);
            stall = (cause == 0 || cause == 6);
            wait_idle();
            configure_frame(frame, 1'b0);
            fill_offsets(frame, 0);
            register_write(ADDR_STATUS, 32'h7);
            base = monitor_done;
            if (cause != 4)
                expect_frame(frame, MODE_SHORT);
            if (early)
                expect_frame(frame + 1, MODE_WHOLE);
            set_cameras(400, PACE_SPREAD, 0);
            case (cause)
                0: start_delay[1] = 800;
                1, 2: begin
                    start_delay[cause - 1] = 3000;
                    row_period[cause - 1] = 220;
                end
                3: sent_rows[0] = 41;
                5: sent_rows[1] = 41;
                6: start_delay[1] = 0;
                7: sent_rows = '{41, 41};
                // The right camera must reach row 24, the first without a free
                // slot at frame start, before the left delivers row 9, which
                // step 0 waits for, so the frame drops before its first step.
                default: row_period[1] = 160;
            endcase
            note($sformatf("cameras start frame %0d, %s", frame, causes[cause]));
            fork
                begin
                    send_pair(frame);
                    if (early) begin
                        // the next frame starts before the cut one has ended
                        set_cameras(400, PACE_SPREAD, 0);
                        repeat (800) @(posedge clk_core);
                        note($sformatf("cameras start frame %0d", frame + 1));
                        send_pair(frame + 1);
                    end
                end
                begin
                    if (stall) begin
                        while (!(monitor_frame == frame && monitor_row >= 4))
                            @(posedge clk_core);
                        ready_hold = 1'b1;
                    end
                    limit = core_cycle + 60000;
                    while (irq !== 1'b1) begin
                        if (core_cycle > limit) begin
                            fail("no overrun interrupt");
                            break;
                        end
                        @(posedge clk_core);
                    end
                    repeat (300) @(posedge clk_core);
                    ready_hold = 1'b0;
                    if (cause != 4) begin
                        wait_status(32'h1, 40000, "FRAME_DONE of the abandoned frame");
                        rows = close_short_frame();
                        if (stall && rows < 5)
                            fail($sformatf("abandoned frame kept %0d rows, but 5 had started before the stall", rows));
                    end
                end
            join
            if (early)
                wait_output(base + 2, 100000, "frame after the early start of frame");
            status_read(status);
            if (status[2:1] !== flags)
                fail($sformatf("STATUS %h after the overrun, expected OVERRUN_R/L %b", status, flags));
            if (status[0] !== (cause != 4))
                fail($sformatf("STATUS %h after the overrun, FRAME_DONE should be %b", status, cause != 4));
            register_write(ADDR_STATUS, 32'h7);
            check_register(ADDR_STATUS, 32'h0, 32'h7);
            expect_irq(1'b0, 16, "overrun cleared");
            note($sformatf("overrun flags %b cleared", flags));

            // the next frame of both cameras comes out whole
            if (!early) begin
                set_cameras(400, PACE_SPREAD, 0);
                single_frame(frame + 1, MODE_WHOLE);
            end
            status_read(status);
            if (status[2:1] !== 2'b00)
                fail($sformatf("STATUS %h after the frame that follows an overrun", status));
        endtask

        // Overrun both cameras on one edge, the camera behind in the running
        // frame `first` and the camera ahead in the next frame, which carries
        // the beats of `dropped`. The camera behind cuts `first` short with an
        // early start of frame. With ring_full the camera ahead finds no ring
        // slot for a row, otherwise it sends an early start of frame too and
        // holds that new frame after its first beat. Both frames are lost, and
        // `next` must come out whole.
        static task automatic overrun_across(input int first, input int dropped, input int next, input int ahead,
                                             input bit ring_full);
            string names [2] = '{"left", "right"};
            int behind;
            int base;
            int period;
            bit resume;
            logic [31:0] status;
            longint limit;

            behind = 1 - ahead;
            period = 400;
            wait_idle();
            configure_frame(first, 1'b0);
            fill_offsets(first, 0);
            register_write(ADDR_STATUS, 32'h7);
            base = monitor_done;
            expect_frame(first, MODE_SHORT);
            expect_frame(next, MODE_WHOLE);
            set_cameras(period, PACE_SPREAD, 0);
            resume = 1'b0;

            // Frames of 16 rows keep the engine before step 8, so row 0 of
            // `first` holds its ring slot and the camera ahead has exactly 24
            // rows of room. With ring_full, row 8 of its second frame is the
            // first without a slot. Otherwise it starts its third frame after
            // 4 rows of the second. The start delay of the camera behind puts
            // its early start of frame on that same edge.
            if (ring_full) begin
                start_delay[behind] = 9 * period;
                frame_rows[behind] = 15;
            end else begin
                start_delay[behind] = 6 * period + 2;
                frame_rows[behind] = 14;
            end
            note($sformatf("cameras start frame %0d, the %s camera ahead %s on the edge of the early start of frame on the %s",
                           first, names[ahead], ring_full ? string'("runs out of ring slots in the next frame")
                           : string'("sends an early start of frame in the next frame"), names[behind]));
            fork
                begin
                    send_one(behind, first);
                    start_delay[behind] = 0;
                    frame_rows[behind] = 0;
                    mark_row[behind] = 0;
                    send_one(behind, dropped);
                    mark_row[behind] = -1;
                    while (!resume)
                        @(posedge clk_core);
                    hold_start[ahead] = 1'b0;
                    note($sformatf("cameras start frame %0d", next));
                    send_one(behind, next);
                end
                begin
                    send_one(ahead, first);
                    if (ring_full) begin
                        mark_row[ahead] = 8;
                        send_one(ahead, dropped);
                        mark_row[ahead] = -1;
                        while (!resume)
                            @(posedge clk_core);
                    end else begin
                        frame_rows[ahead] = 4;
                        send_one(ahead, dropped);
                        frame_rows[ahead] = 0;
                        hold_start[ahead] = 1'b1;
                        mark_row[ahead] = 0;
                    end
                    send_one(ahead, next);
                end
                begin
                    limit = core_cycle + 60000;
                    while (irq !== 1'b1) begin
                        if (core_cycle > limit) begin
                            fail("no overrun interrupt");
                            break;
                        end
                        @(posedge clk_core);
                    end
                    if (mark_cycle[0] < 0 || mark_cycle[0] != mark_cycle[1])
                        fail($sformatf("overrun beats at cycles %0d (left) and %0d (right), not on one edge", mark_cycle[0],
                                       mark_cycle[1]));
                    note($sformatf("both cameras overran on the edge after cycle %0d", mark_cycle[0]));
                    wait_status(32'h1, 40000, "FRAME_DONE of the abandoned frame");
                    void'(close_short_frame());

                    // registers and offsets of `next`, then both cameras go on
                    configure_frame(next, 1'b0, 1'b0);
                    fill_offsets(next, 0);
                    while (camera_busy[behind])
                        @(posedge clk_core);
                    resume = 1'b1;
                end
            join
            wait_output(base + 2, 100000, "frame after the overrun of both cameras");
            status_read(status);
            if (status[2:0] !== 3'b111)
                fail($sformatf("STATUS %h after the overrun of both cameras, expected FRAME_DONE, OVERRUN_L and OVERRUN_R",
                               status));
            register_write(ADDR_STATUS, 32'h7);
            check_register(ADDR_STATUS, 32'h0, 32'h7);
            expect_irq(1'b0, 16, "overrun cleared");
            note("overrun flags 11 cleared");
        endtask

        static task automatic test_overrun();
            load_case("overrun");
            watchdog_cycles = 800000;
            start_engine(0);
            register_write(ADDR_IRQ_EN, 32'h6);
            overrun_case(0, 0, 2'b01);
            overrun_case(2, 1, 2'b01);
            overrun_case(4, 2, 2'b10);
            overrun_case(6, 3, 2'b01);
            overrun_case(8, 4, 2'b10);
            overrun_case(6, 5, 2'b10);

            // both cameras on one edge
            overrun_case(2, 6, 2'b11);
            overrun_case(6, 7, 2'b11);
            overrun_across(1, 3, 5, 1, 1'b1);
            overrun_across(9, 1, 3, 0, 1'b0);
        endtask

        // frame `frame` with a reset of the given kind at output row `row`
        static task automatic frame_with_reset(input int frame, input bit core, input bit control, input int row,
                                        input bit exact);
            logic [31:0] data;
            real phase;
            int index;
            wait_idle();
            configure_frame(frame, 1'b0);
            fill_offsets(frame, 0);
            phase = real'($urandom_range(5, 95)) / 100.0;
            index = monitor_done;
            expect_frame(frame, MODE_WHOLE);
            note($sformatf("cameras start frame %0d, reset at output row %0d", frame, row));
            fork
                send_pair(frame);
                begin
                    while (!output_past(index, frame, row - 1))
                        @(posedge clk_core);
                    if (exact) begin
                        reset_pulse(core, control, phase);
                    end else if (control) begin
                        agent_stop();
                        hold_resets(core, control, phase);
                        if (core) begin
                            // an access presented in the first cycle after release
                            release_with_access(1'b1, 1'b1, ADDR_IRQ_EN, 1'b1, 32'h5, data);
                        end else begin
                            release_with_access(1'b0, 1'b1, ADDR_IRQ_EN, 1'b1, 32'h3, data);
                        end
                        check_register(ADDR_IRQ_EN, register_shadow[ADDR_IRQ_EN / 4]);
                        agent_enable = 1'b1;
                    end else begin
                        reset_pulse(1'b1, 1'b0, phase);
                    end
                end
            join
            if (core) begin
                // registers back at reset values, table kept
                agent_stop();
                check_register(ADDR_CTRL, 32'h0);
                check_register(ADDR_STATUS, 32'h0);
                check_register(ADDR_POSITION, 32'h0);
                check_register(ADDR_FRAME, FRAME_RESET);
                check_register(ADDR_PENALTY, PENALTY_RESET);
                register_write(ADDR_IRQ_EN, 32'h0);
                check_shadow_registers();
                check_offsets(0, 63);
                agent_enable = 1'b1;
                note("registers at reset values and offset table kept after core reset");
            end else begin
                wait_output(monitor_done + (monitor_frame >= 0 || expect_frames.size() > 0 ? 1 : 0), 100000, "frame after control reset");
                check_shadow_registers();
            end
        endtask

        // accesses while rst_core_n is held low answer SLVERR and change nothing
        static task automatic accesses_in_core_reset();
            logic [31:0] data;
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;
            agent_stop();
            hold_resets(1'b1, 1'b0, 0.3);
            axil_write_raw(ADDR_OFFSET + 12'(4 * 3), ~entry_shadow[3], 4'hF, 1'b0, response, responded, overlap, covered);
            if (!responded || response !== SLVERR)
                fail($sformatf("offset write during core reset gave responded %b response %b", responded, response));
            axil_write_raw(ADDR_IRQ_EN, 32'h7, 4'hF, 1'b0, response, responded, overlap, covered);
            if (!responded || response !== SLVERR)
                fail($sformatf("register write during core reset gave responded %b response %b", responded, response));
            axil_read_raw(ADDR_ID, 1'b0, data, response, responded, overlap, covered);
            if (!responded || response !== SLVERR || data !== 32'd0)
                fail($sformatf("ID read during core reset gave responded %b response %b data %h", responded, response, data));
            axil_read_raw(ADDR_OFFSET + 12'(4 * 3), 1'b0, data, response, responded, overlap, covered);
            if (!responded || response !== SLVERR || data !== 32'd0)
                fail($sformatf("offset read during core reset gave responded %b response %b data %h", responded, response, data));
            release_with_access(1'b1, 1'b0, ADDR_ID, 1'b0, 32'h0, data);
            if (data !== ID_VALUE)
                fail($sformatf("ID read in the first cycle after core reset gave %h", data));
            check_register(ADDR_IRQ_EN, 32'h0);
            check_offsets(0, 63);
            note("accesses during core reset answered SLVERR and changed nothing");
        endtask

        static task automatic test_resets();
            int kind;
            int frame;
            load_case("resets");
            watchdog_cycles = 600000;
            start_engine(0);
            agent_first = 64;
            agent_enable = 1'b1;
            set_cameras(400, PACE_RANDOM, 15);
            frame_gap = 2000;

            stream(0, 1, 8, 1'b0, 1'b0, 0);

            // rst_ctrl_n alone leaves the stream unchanged
            frame_with_reset(1, 1'b0, 1'b1, 6, 1'b0);

            // rst_core_n alone drops the frame
            frame_with_reset(2, 1'b1, 1'b0, 7, 1'b1);
            accesses_in_core_reset();
            agent_enable = 1'b1;
            wait_idle();
            start_engine(3);
            stream(3, 1, 8, 1'b0, 1'b0, 0);

            // both together
            frame_with_reset(4, 1'b1, 1'b1, 5, 1'b0);
            wait_idle();
            start_engine(5);
            stream(5, 1, 8, 1'b0, 1'b0, 0);

            // random kinds at random points of traffic
            frame = 6;
            while (frame < frame_count) begin
                kind = $urandom_range(0, 2);
                frame_with_reset(frame, kind != 1, kind != 0, $urandom_range(1, frame_height(frame) - 1), 1'b1);
                frame++;
                if (kind != 1 && frame < frame_count) begin
                    wait_idle();
                    start_engine(frame);
                    stream(frame, 1, 8, 1'b0, 1'b0, 0);
                    frame++;
                end
            end
            agent_stop();
            note($sformatf("%0d background accesses", agent_accesses));
        endtask

        // Assert a reset at each successive core cycle of one transfer and check
        // its response and that the target is whole old or whole new.
        static task automatic sweep_transfer(input int kind, input bit core, input bit control, input int offset,
                                      input bit first_cycle_check);
            logic [11:0] address;
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [31:0] data;
            logic [31:0] read_data;
            logic [31:0] reset_value;
            logic [3:0] strobes;
            logic [1:0] response;
            bit responded;
            bit overlap;
            bit covered;
            int entry;
            real phase;
            bit is_write;
            bit is_register;

            is_write = (kind == 0 || kind == 2);
            is_register = (kind < 2);
            entry = 200 + offset;
            address = is_register ? ADDR_TRACK_L : ADDR_OFFSET + 12'(4 * entry);
            reset_value = is_register ? 32'h0 : 32'hx;
            old_value = $urandom;
            data = $urandom;
            strobes = 4'b1011;
            new_value = (old_value & ~strobe_mask(strobes)) | (data & strobe_mask(strobes));
            if (is_register)
                register_write(address, old_value);
            else
                offset_write(entry, old_value);
            phase = real'($urandom_range(10, 90)) / 100.0;

            // start the transfer on a control edge, reset `offset` cycles later
            @(posedge clk_ctrl);
            fork
                begin
                    if (is_write)
                        axil_write_raw(address, data, strobes, 1'b1, response, responded, overlap, covered);
                    else
                        axil_read_raw(address, 1'b1, read_data, response, responded, overlap, covered);
                end
                begin
                    repeat (offset) @(posedge clk_core);
                    #(phase * period_ns);
                    if (core) begin
                        rst_core_n = 1'b0;
                        core_reset_epoch++;
                    end
                    if (control)
                        rst_ctrl_n = 1'b0;
                    #(RESET_CYCLES * period_ns);
                    if (!first_cycle_check) begin
                        if (core)
                            rst_core_n = 1'b1;
                        if (control)
                            rst_ctrl_n = 1'b1;
                    end
                end
            join
            if (control && !core && responded && response !== OKAY)
                fail($sformatf("transfer %0d at reset offset %0d answered %b under control reset", kind, offset, response));
            if (core && !control && !responded)
                fail($sformatf("transfer %0d at reset offset %0d got no response under core reset alone", kind, offset));
            if (!is_write && responded && response === OKAY && read_data !== old_value
                && !(core && is_register && read_data === reset_value))
                fail($sformatf("read at reset offset %0d returned %h, expected %h", offset, read_data, old_value));

            // read back, in the first cycle after release where asked
            if (first_cycle_check) begin
                release_with_access(core, control, address, 1'b0, 32'h0, data);
            end else begin
                while (rst_core_n !== 1'b1 || rst_ctrl_n !== 1'b1)
                    @(posedge clk_ctrl);
                register_read(address, data);
            end
            if (is_register && core) begin
                if (data !== reset_value && !(responded && response === OKAY && data === new_value))
                    fail($sformatf("register after core reset at offset %0d reads %h", offset, data));
            end else if (is_write) begin
                // A write that has reached the core when the core reset falls is
                // answered SLVERR and may still have been made, whole.
                if (responded && response === OKAY && data !== new_value)
                    fail($sformatf("write at reset offset %0d answered OKAY but reads %h, expected %h", offset, data, new_value));
                else if (data !== old_value && data !== new_value)
                    fail($sformatf("write at reset offset %0d left %h, neither whole old %h nor new %h", offset, data,
                                   old_value, new_value));
            end else if (data !== old_value) begin
                fail($sformatf("read at reset offset %0d changed the target to %h", offset, data));
            end
            if (!is_register) begin
                entry_shadow[entry] = data;
                entry_known[entry] = 1'b1;
                entry_written[entry] = 1'b1;
            end
            if (core)
                reset_register_shadow();
            else if (is_register)
                register_shadow[address / 4] = data;
            repeat (RELEASE_EDGES) @(posedge clk_core);
        endtask

        static task automatic test_reset_sweep();
            string names [4] = '{"register write", "register read", "offset write", "offset read"};
            int checks;
            int write_cycles;
            int read_cycles;
            longint start;
            load_case("reset_sweep");
            watchdog_cycles = 300000;
            reset_register_shadow();

            // the sweep must span a whole transfer
            start = core_cycle;
            register_write(ADDR_TRACK_L, 32'h1234_5678);
            write_cycles = int'(core_cycle - start);
            start = core_cycle;
            check_register(ADDR_TRACK_L, 32'h1234_5678);
            read_cycles = int'(core_cycle - start);
            note($sformatf("a register write takes %0d and a read %0d core cycles", write_cycles, read_cycles));
            if (write_cycles >= SWEEP_CYCLES || read_cycles >= SWEEP_CYCLES)
                fail($sformatf("transfers outlast the %0d-cycle sweep", SWEEP_CYCLES));
            checks = 0;
            for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
                for (int kind = 0; kind < 4; kind++) begin
                    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
                        sweep_transfer(kind, reset_kind != 1, reset_kind != 0, offset, offset % 2 == 1);
                        checks++;
                    end
                    note($sformatf("%s swept under %s", names[kind], reset_name(reset_kind != 1, reset_kind != 0)));
                end
            end
            note($sformatf("%0d transfers checked", checks));

            // the engine still runs a frame
            start_engine(0);
            set_cameras(400, PACE_SPREAD, 0);
            stream(0, 1, 8, 1'b0, 1'b0, 0);
        endtask

        // Hold the sink back over the last two rows of every other frame, so
        // the pipeline stops with pixels of the old frame in flight while the
        // cameras run ahead. The frame between lets the engine catch up.
        static task automatic stall_frame_ends(input int first, input int target);
            while (monitor_done < target) begin
                if (monitor_frame >= 0 && (monitor_done - first) % 2 == 0 && monitor_row >= monitor_height - 2) begin
                    ready_hold = 1'b1;
                    repeat (30) @(posedge clk_core);
                    ready_hold = 1'b0;
                end
                @(posedge clk_core);
            end
        endtask

        static task automatic test_config();
            logic [31:0] position;
            logic [31:0] status;
            load_case("config");
            watchdog_cycles = 400000;
            start_engine(0);

            // AXI4-Lite traffic on the table while rows read it
            agent_first = 16;
            agent_gap = 1;
            agent_enable = 1'b1;
            bready_percent = 60;
            rready_percent = 60;
            set_cameras(400, PACE_RANDOM, 10);
            frame_gap = 4 * 400;

            // frame registers written at mid-frame by bytes, offsets refilled by POSITION
            stream(0, frame_count, frame_height(0) / 2, 1'b1, 1'b1, 0);
            agent_stop();
            register_read(ADDR_POSITION, position);
            if (position[31:16] !== 16'(frame_count) || position[8:0] !== 9'(frame_height(frame_count - 1) - 1))
                fail($sformatf("POSITION reads %h after %0d frames", position, frame_count));
            check_offsets(0, 511);
            note($sformatf("%0d background accesses", agent_accesses));

            // the same frames back to back, each ready as the one before drains
            wait_idle();
            configure_frame(0, 1'b0);
            fill_offsets(0, 0);
            set_cameras(400, PACE_SPREAD, 0);
            frame_gap = 0;
            note("frames again with no blanking and the sink held back at frame ends");
            fork
                stream(0, frame_count, 8, 1'b0, 1'b0, 0);
                stall_frame_ends(monitor_done, monitor_done + frame_count);
            join
            status_read(status);
            if (status[2:1] !== 2'b00)
                fail($sformatf("STATUS %h after the frames with no blanking", status));
        endtask

        // A second read presented while RREADY holds back the first response
        // must wait for that response to be taken.
        static task automatic read_behind_held_response();
            logic [31:0] data [2];
            logic [1:0] response [2];
            int taken;
            int answered;
            int held;

            @(posedge clk_ctrl);
            #(drive_delay);
            axil_araddr = ADDR_ID;
            axil_arvalid = 1'b1;
            axil_rready = 1'b0;
            taken = 0;
            answered = 0;
            held = 0;
            for (int cycle = 0; answered < 2; cycle++) begin
                @(posedge clk_ctrl);
                if (axil_arvalid && axil_arready === 1'b1)
                    taken++;
                if (axil_rvalid === 1'b1 && axil_rready) begin
                    data[answered] = axil_rdata;
                    response[answered] = axil_rresp;
                    answered++;
                    held = 0;
                end else if (axil_rvalid === 1'b1) begin
                    held++;
                end
                if (cycle > AXI_TIMEOUT) begin
                    fail($sformatf("reads behind a held response: %0d addresses taken, %0d answered", taken, answered));
                    break;
                end

                // keep the second address up and release each response after 6 cycles
                #(drive_delay);
                axil_arvalid = (taken < 2);
                axil_araddr = (taken == 0) ? ADDR_ID : ADDR_PARAM;
                axil_rready = (held >= 6);
            end
            #(drive_delay);
            axil_arvalid = 1'b0;
            axil_rready = 1'b0;

            if (response[0] !== OKAY || data[0] !== ID_VALUE)
                fail($sformatf("read of ID behind a held response gave %b %h", response[0], data[0]));
            if (response[1] !== OKAY || data[1][5:0] !== 6'(DISPARITIES))
                fail($sformatf("read of PARAM queued behind a held response gave %b %h", response[1], data[1]));
            note("second read waited for the held response");
        endtask

        static task automatic send_one(input int camera, input int frame);
            camera_busy[camera] = 1'b1;
            camera_request[camera] = frame;
            ->camera_posted;
            while (camera_request[camera] >= 0)
                @(camera_finished);
        endtask

        // The right camera sends frame `first` fast and starts the next one
        // before the left has delivered the rows that the first step of `first`
        // waits for, so two right frames are queued when that frame starts.
        // With `drop_next` the right camera overruns in the next frame before
        // the left has begun it, so that frame is dropped on both cameras and
        // the one after it pairs up again.
        static task automatic right_frame_ahead(input int first, input bit drop_next);
            int base;
            int last;
            longint start;
            bit left_last;
            logic [31:0] status;

            wait_idle();
            configure_frame(first, 1'b0);
            fill_offsets(first, 0);
            register_write(ADDR_STATUS, 32'h7);
            base = monitor_done;
            last = drop_next ? first + 2 : first + 1;
            expect_frame(first, MODE_WHOLE);
            expect_frame(last, MODE_WHOLE);
            set_cameras(400, PACE_SPREAD, 0);
            row_period[1] = 300;
            start_delay[0] = 1500;
            left_last = 1'b0;
            note($sformatf("right camera starts frames %0d and %0d ahead of the left%s", first, first + 1,
                           drop_next ? ", and overruns in the second" : ""));
            start = core_cycle;
            fork
                begin
                    send_one(0, first);
                    start_delay[0] = 0;
                    if (drop_next)
                        send_one(0, first + 1);
                    left_last = 1'b1;
                    send_one(0, last);
                end
                begin
                    send_one(1, first);

                    // Start the next frame a row before the left completes row 9,
                    // at a row period that keeps it behind the gathered row.
                    wait_until_cycle(start + 5100);
                    row_period[1] = drop_next ? 160 : 600;
                    send_one(1, first + 1);
                    if (drop_next) begin
                        row_period[1] = 400;
                        start_delay[1] = 40;
                        while (!left_last)
                            @(posedge clk_core);
                        send_one(1, last);
                    end
                end
                begin
                    while (!output_past(base, first, 7))
                        @(posedge clk_core);
                    configure_frame(last, 1'b0, 1'b0);
                    refill_offsets(base, first, last, 1'b0, 0);
                end
            join
            wait_output(base + 2, 100000, "frames with the right camera ahead");
            status_read(status);
            if (status[2:1] !== (drop_next ? 2'b10 : 2'b00))
                fail($sformatf("STATUS %h after the frames with the right camera ahead", status));
            register_write(ADDR_STATUS, 32'h7);
        endtask

        static task automatic test_registers();
            logic [11:0] unlisted [6] = '{12'h038, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'h7FC};
            logic [31:0] data;
            logic [31:0] status;
            load_case("registers");
            watchdog_cycles = 400000;
            reset_register_shadow();

            // reset values
            check_shadow_registers();
            check_register(ADDR_STATUS, 32'h0);
            check_register(ADDR_POSITION, 32'h0);
            check_register(ADDR_PARAM, DISPARITIES);
            for (int index = 0; index < 6; index++)
                check_register(unlisted[index], 32'h0);
            note("reset values read back");

            // read-only and unlisted addresses ignore writes
            register_write(ADDR_ID, 32'hFFFF_FFFF);
            register_write(ADDR_PARAM, 32'hFFFF_FFFF);
            register_write(ADDR_POSITION, 32'hFFFF_FFFF);
            register_write(ADDR_STATUS, 32'hFFFF_FFFF);
            for (int index = 0; index < 6; index++)
                register_write(unlisted[index], 32'hFFFF_FFFF);
            check_register(ADDR_STATUS, 32'h0);
            check_register(ADDR_POSITION, 32'h0);
            for (int index = 0; index < 6; index++)
                check_register(unlisted[index], 32'h0);
            check_shadow_registers();

            // field widths and byte strobes
            register_write(ADDR_CTRL, 32'hFFFF_FFFE);
            register_write(ADDR_IRQ_EN, 32'hFFFF_FFF8);
            register_write(ADDR_FRAME, 32'hFFFF_FFFF);
            register_write(ADDR_PENALTY, 32'hA5A5_5A5A, 4'b0010);
            register_write(ADDR_TRACK_L, 32'h1122_3344, 4'b0101);
            register_write(ADDR_TRACK_R + 12'h14, 32'h5566_7788, 4'b1000);
            register_write(ADDR_TRACK_R + 12'h04, 32'h0000_00FF, 4'b0001);
            check_shadow_registers();
            for (int lane = 0; lane < 4; lane++)
                register_write(ADDR_TRACK_L + 12'h08, 32'hDEAD_BEEF, 4'(1 << lane));
            check_shadow_registers();
            register_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
            check_register(ADDR_IRQ_EN, 32'h7);
            register_write(ADDR_IRQ_EN, 32'h0);
            note("field masks and byte strobes read back");

            // read address held off while RREADY is low
            read_behind_held_response();

            start_engine(0);
            enable_engine(1'b0);
            set_cameras(400, PACE_SPREAD, 0);
            frame_gap = 1000;

            // beats while disabled are dropped
            note("cameras send frame 0 with ENABLE clear");
            send_pair(0);
            repeat (4000) @(posedge clk_core);
            check_register(ADDR_POSITION, 32'h0);
            check_register(ADDR_STATUS, 32'h0);

            // enabling in mid-frame waits for the next start of frame
            fork
                send_pair(1);
                begin
                    repeat (3000) @(posedge clk_core);
                    enable_engine(1'b1);
                end
            join
            repeat (4000) @(posedge clk_core);
            check_register(ADDR_POSITION, 32'h0, 32'hFFFF_0000);
            if (monitor_done != 0)
                fail("a frame came out that started while ENABLE was clear");

            // BUSY in mid-frame, FRAME_DONE after, irq masked
            configure_frame(2, 1'b0);
            fill_offsets(2, 0);
            expect_frame(2, MODE_WHOLE);
            note("cameras start frame 2");
            fork
                send_pair(2);
                begin
                    while (!output_past(0, 2, 5))
                        @(posedge clk_core);
                    check_register(ADDR_STATUS, 32'h100, 32'h101);
                end
            join
            wait_output(1, 100000, "frame 2");
            repeat (200) @(posedge clk_core);
            check_register(ADDR_STATUS, 32'h1, 32'h107);
            register_read(ADDR_POSITION, data);
            if (data[31:16] !== 16'd1 || data[8:0] !== 9'(frame_height(2) - 1))
                fail($sformatf("POSITION reads %h after one frame", data));
            if (irq !== 1'b0)
                fail("irq high with IRQ_EN clear");

            // irq follows STATUS and IRQ_EN
            register_write(ADDR_IRQ_EN, 32'h6);
            repeat (16) @(posedge clk_ctrl);
            if (irq !== 1'b0)
                fail("irq high with FRAME_DONE set but only overrun enabled");
            register_write(ADDR_IRQ_EN, 32'h1);
            expect_irq(1'b1, 16, "FRAME_DONE enabled");
            register_write(ADDR_STATUS, 32'h6);
            check_register(ADDR_STATUS, 32'h1, 32'h7);
            repeat (8) @(posedge clk_ctrl);
            if (irq !== 1'b1)
                fail("irq fell after writing 1 to clear bits that were not set");
            register_write(ADDR_STATUS, 32'h1);
            check_register(ADDR_STATUS, 32'h0, 32'h7);
            expect_irq(1'b0, 16, "FRAME_DONE cleared");
            register_write(ADDR_IRQ_EN, 32'h0);
            register_write(ADDR_STATUS, 32'h1);
            note("STATUS clears by writing 1 and irq follows IRQ_EN");

            // clearing ENABLE in mid-frame lets the frame complete, then stops
            configure_frame(3, 1'b0);
            fill_offsets(3, 0);
            expect_frame(3, MODE_WHOLE);
            note("cameras start frame 3, ENABLE cleared in mid-frame");
            fork
                begin
                    send_pair(3);

                    // write a new size once both cameras are between frames
                    if (monitor_done != 1 || monitor_frame != 3)
                        fail("frame 3 had left the stream before its cameras finished");
                    register_write(ADDR_FRAME, 32'h0020_0040);
                    check_register(ADDR_FRAME, 32'h0020_0040);
                    note($sformatf("FRAME written to 64 x 32 at output row %0d of frame 3", monitor_row));
                end
                begin
                    while (!output_past(1, 3, 2))
                        @(posedge clk_core);
                    enable_engine(1'b0);
                    register_write(ADDR_IRQ_EN, 32'h1);
                end
            join
            wait_output(2, 100000, "frame 3");
            expect_irq(1'b1, 64, "FRAME_DONE of frame 3");
            register_write(ADDR_STATUS, 32'h1);
            expect_irq(1'b0, 16, "FRAME_DONE of frame 3 cleared");
            note("cameras send frame 4 with ENABLE clear");
            send_pair(4);
            repeat (3000) @(posedge clk_core);
            check_register(ADDR_POSITION, 32'h0002_0000, 32'hFFFF_0000);
            check_register(ADDR_STATUS, 32'h0, 32'h107);

            // enabled again
            enable_engine(1'b1);
            configure_frame(5, 1'b0);
            fill_offsets(5, 0);
            stream(5, 1, 8, 1'b0, 1'b0, 2);
            check_register(ADDR_POSITION, 32'h0003_0000, 32'hFFFF_0000);

            // frames 0 to 4 again, with the right camera a frame ahead
            right_frame_ahead(0, 1'b0);
            right_frame_ahead(2, 1'b1);
        endtask

        static task automatic test_borders();
            load_case("borders");
            watchdog_cycles = 400000;
            start_engine(0);
            agent_first = 64;
            agent_enable = 1'b1;
            for (int frame = 0; frame < frame_count; frame++) begin
                // beat patterns that reach every cycle of the slot
                case (frame % 3)
                    0: set_cameras(frame_width(frame) * SLOT, PACE_BURST, 0);
                    1: set_cameras(frame_width(frame) * SLOT + 37, PACE_RANDOM, 40);
                    default: set_cameras(frame_width(frame) * SLOT + 11, PACE_SPREAD, 0);
                endcase
                start_delay[1] = $urandom_range(0, frame_width(frame) * SLOT / 2);
                if (frame >= 2) begin
                    // filler beats past the row and rows past the frame are dropped
                    extra_beats[frame % 2] = 3;
                    extra_rows[(frame + 1) % 2] = 2;
                end
                single_frame(frame, MODE_WHOLE);
            end
            agent_stop();
        endtask

    endclass

    // Inputs change a tenth of a period after the edge. Verilator runs a
    // non-blocking assignment of an initial-block task as a blocking one, so a
    // drive on the edge itself would race the flops.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        drive_delay = period_ns / 10.0;
        forever begin
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_ctrl = ~clk_ctrl;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    // core-side checks
    always @(posedge clk_core) begin
        core_cycle = core_cycle + 1;
        if (!rst_core_n) begin
            core_low_edges++;
            core_high_edges = 0;
        end else begin
            core_high_edges++;
            core_low_edges = 0;
        end

        if (core_low_edges >= ASSERT_EDGES) begin
            if (disp_tvalid !== 1'b0)
                Bench::fail("disp_tvalid is high during core reset");
            if (cam_tready !== 2'b00)
                Bench::fail($sformatf("cam tready is %b during core reset", cam_tready));
        end
        if (core_high_edges >= RELEASE_EDGES && cam_tready !== 2'b11)
            Bench::fail($sformatf("cam tready is %b outside core reset, so a camera is held back", cam_tready));

        // payload holds while stalled
        if (core_low_edges == 0 && core_high_edges > RELEASE_EDGES && previous_valid && !previous_ready) begin
            if (disp_tvalid !== 1'b1)
                Bench::fail("disp_tvalid fell while disp_tready was low");
            else if (disp_tdata !== previous_data || disp_tuser !== previous_user || disp_tlast !== previous_last)
                Bench::fail($sformatf("stalled beat changed from %h/%b/%b to %h/%b/%b", previous_data, previous_user,
                               previous_last, disp_tdata, disp_tuser, disp_tlast));
        end

        if (disp_tvalid === 1'b1 && disp_tready && core_low_edges == 0)
            Bench::take_beat();

        previous_valid = disp_tvalid;
        previous_ready = disp_tready;
        previous_data = disp_tdata;
        previous_user = disp_tuser;
        previous_last = disp_tlast;
    end

    // disparity sink
    always @(posedge clk_core) begin
        if (stall_left > 0)
            stall_left--;
        else if (long_stall_per_mille > 0 && $urandom_range(0, 999) < long_stall_per_mille)
            stall_left = $urandom_range(1, long_stall_cycles);
        if (ready_hold || stall_left > 0)
            disp_tready <= 1'b0;
        else if (ready_percent >= 100)
            disp_tready <= 1'b1;
        else
            disp_tready <= ($urandom_range(0, 99) < ready_percent);
    end

    // Alternate a sink slower than the engine, which keeps the output buffer
    // full and stops the pipeline at every phase, with a fast one.
    initial begin
        forever begin
            @(posedge clk_core);
            if (stall_pattern) begin
                ready_percent = 15;
                repeat ($urandom_range(500, 2500)) @(posedge clk_core);
                ready_percent = 95;
                repeat ($urandom_range(500, 2500)) @(posedge clk_core);
            end else begin
                ready_percent = 100;
            end
        end
    end

    // cameras, one process each so the driver is built once
    initial begin
        forever begin
            while (camera_request[0] < 0)
                @(camera_posted);
            Bench::camera_frame(0, camera_request[0]);
            camera_request[0] = -1;
            ->camera_finished;
        end
    end

    initial begin
        forever begin
            while (camera_request[1] < 0)
                @(camera_posted);
            Bench::camera_frame(1, camera_request[1]);
            camera_request[1] = -1;
            ->camera_finished;
        end
    end

    // Each AXI4-Lite channel is driven by one process that serves posted
    // transfers in order. A transfer dropped by rst_ctrl_n ends with responded
    // clear. Overlap says that rst_core_n was near, covered that it held throughout.
    initial begin
        int id;
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0] strobes;
        bit address_done;
        bit data_done;
        bit responded;
        logic [1:0] response;
        int order;
        int lead;
        int cycle;
        int start_epoch;
        bit start_near;
        bit start_covered;

        forever begin
            while (write_ids.size() == 0)
                @(write_posted);
            id = write_ids.pop_front();
            address = write_addresses.pop_front();
            data = write_values.pop_front();
            strobes = write_strobes.pop_front();
            if (!write_now.pop_front())
                @(posedge clk_ctrl);
            #(drive_delay);

            // address and data in either order or together
            order = $urandom_range(0, 2);
            lead = $urandom_range(1, 3);
            address_done = 1'b0;
            data_done = 1'b0;
            responded = 1'b0;
            response = OKAY;
            cycle = 0;
            start_epoch = core_reset_epoch;
            start_near = Bench::core_reset_near();
            start_covered = !rst_core_n && core_low_edges >= ASSERT_EDGES;
            forever begin
                axil_awvalid = !address_done && (order != 2 || cycle >= lead);
                axil_awaddr = address;
                axil_wvalid = !data_done && (order != 1 || cycle >= lead);
                axil_wdata = data;
                axil_wstrb = strobes;
                axil_bready = ($urandom_range(0, 99) < bready_percent);
                @(posedge clk_ctrl);
                if (!rst_ctrl_n)
                    break;
                if (axil_awvalid && axil_awready)
                    address_done = 1'b1;
                if (axil_wvalid && axil_wready)
                    data_done = 1'b1;
                if (axil_bvalid && axil_bready) begin
                    responded = 1'b1;
                    response = axil_bresp;
                    break;
                end
                cycle++;
                if (cycle > AXI_TIMEOUT) begin
                    Bench::fail($sformatf("write of %h got no response", address));
                    break;
                end
                #(drive_delay);
            end
            #(drive_delay);
            axil_awvalid = 1'b0;
            axil_wvalid = 1'b0;
            axil_bready = 1'b0;

            write_response[id] = response;
            write_responded[id] = responded;
            write_overlap[id] = start_near || core_reset_epoch != start_epoch || Bench::core_reset_near();
            write_covered[id] = start_covered && !rst_core_n && core_reset_epoch == start_epoch;
            if (responded)
                Bench::check_response($sformatf("write of %h", address), response, write_overlap[id], write_covered[id]);
            ->write_finished;
        end
    end

    // read channel
    initial begin
        int id;
        logic [11:0] address;
        logic [31:0] data;
        bit address_done;
        bit responded;
        logic [1:0] response;
        int cycle;
        int start_epoch;
        bit start_near;
        bit start_covered;

        forever begin
            while (read_ids.size() == 0)
                @(read_posted);
            id = read_ids.pop_front();
            address = read_addresses.pop_front();
            if (!read_now.pop_front())
                @(posedge clk_ctrl);
            #(drive_delay);

            address_done = 1'b0;
            responded = 1'b0;
            response = OKAY;
            data = '0;
            cycle = 0;
            start_epoch = core_reset_epoch;
            start_near = Bench::core_reset_near();
            start_covered = !rst_core_n && core_low_edges >= ASSERT_EDGES;
            forever begin
                axil_arvalid = !address_done;
                axil_araddr = address;
                axil_rready = ($urandom_range(0, 99) < rready_percent);
                @(posedge clk_ctrl);
                if (!rst_ctrl_n)
                    break;
                if (axil_arvalid && axil_arready)
                    address_done = 1'b1;
                if (axil_rvalid && axil_rready) begin
                    responded = 1'b1;
                    response = axil_rresp;
                    data = axil_rdata;
                    break;
                end
                cycle++;
                if (cycle > AXI_TIMEOUT) begin
                    Bench::fail($sformatf("read of %h got no response", address));
                    break;
                end
                #(drive_delay);
            end
            #(drive_delay);
            axil_arvalid = 1'b0;
            axil_rready = 1'b0;

            read_data[id] = data;
            read_response[id] = response;
            read_responded[id] = responded;
            read_overlap[id] = start_near || core_reset_epoch != start_epoch || Bench::core_reset_near();
            read_covered[id] = start_covered && !rst_core_n && core_reset_epoch == start_epoch;
            if (responded) begin
                Bench::check_response($sformatf("read of %h", address), response, read_overlap[id], read_covered[id]);
                if (response == SLVERR && data !== 32'd0)
                    Bench::fail($sformatf("read of %h answered SLVERR with data %h", address, data));
            end
            ->read_finished;
        end
    end

    // AXI4-Lite slave checks
    always @(posedge clk_ctrl) begin
        if (!rst_ctrl_n) begin
            ctrl_low_edges++;
            ctrl_high_edges = 0;
        end else begin
            ctrl_high_edges++;
            ctrl_low_edges = 0;
        end

        if (ctrl_low_edges >= ASSERT_EDGES) begin
            if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq} !== 6'b0)
                Bench::fail($sformatf("AXI4-Lite ready/valid or irq high during control reset (aw %b w %b ar %b b %b r %b irq %b)",
                               axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq));
        end

        if (ctrl_low_edges > 0) begin
            write_address_count = 0;
            write_data_count = 0;
            write_response_count = 0;
            read_address_count = 0;
            read_response_count = 0;
        end else if (ctrl_high_edges > 1) begin
            // responses hold until taken
            if (previous_bvalid && !previous_bready && (axil_bvalid !== 1'b1 || axil_bresp !== previous_bresp))
                Bench::fail("write response changed before it was taken");
            if (previous_rvalid && !previous_rready
                && (axil_rvalid !== 1'b1 || axil_rresp !== previous_rresp || axil_rdata !== previous_rdata))
                Bench::fail("read response changed before it was taken");

            // no response without a request
            if (axil_bvalid === 1'b1 && (write_response_count >= write_address_count
                                         || write_response_count >= write_data_count))
                Bench::fail("write response with no write outstanding");
            if (axil_rvalid === 1'b1 && read_response_count >= read_address_count)
                Bench::fail("read response with no read outstanding");

            // one write and one read at a time
            if (axil_awvalid && axil_awready === 1'b1 && write_address_count > write_response_count)
                Bench::fail("write address taken while a write is outstanding");
            if (axil_arvalid && axil_arready === 1'b1 && read_address_count > read_response_count)
                Bench::fail("read address taken while a read is outstanding");
            if (axil_bvalid === 1'b1 && axil_bresp !== OKAY && axil_bresp !== SLVERR)
                Bench::fail($sformatf("write response code %b", axil_bresp));
            if (axil_rvalid === 1'b1 && axil_rresp !== OKAY && axil_rresp !== SLVERR)
                Bench::fail($sformatf("read response code %b", axil_rresp));

            if (axil_awvalid && axil_awready === 1'b1)
                write_address_count++;
            if (axil_wvalid && axil_wready === 1'b1)
                write_data_count++;
            if (axil_bvalid === 1'b1 && axil_bready)
                write_response_count++;
            if (axil_arvalid && axil_arready === 1'b1)
                read_address_count++;
            if (axil_rvalid === 1'b1 && axil_rready)
                read_response_count++;
        end

        previous_bvalid = axil_bvalid;
        previous_bready = axil_bready;
        previous_bresp = axil_bresp;
        previous_rvalid = axil_rvalid;
        previous_rready = axil_rready;
        previous_rresp = axil_rresp;
        previous_rdata = axil_rdata;
    end

    // watchdog
    initial begin
        @(posedge clk_core);
        while (core_cycle < watchdog_cycles)
            @(posedge clk_core);
        Bench::fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
    end

    // main
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        Bench::reset_register_shadow();
        for (int entry = 0; entry < 512; entry++) begin
            entry_shadow[entry] = 32'd0;
            entry_other[entry] = 32'd0;
            entry_known[entry] = 1'b0;
            entry_written[entry] = 1'b0;
        end
        Bench::note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));

        // both resets from power-up
        rst_core_n = 1'b0;
        rst_ctrl_n = 1'b0;
        repeat (RESET_CYCLES + 4) @(posedge clk_core);
        #(0.4 * period_ns);
        rst_core_n = 1'b1;
        rst_ctrl_n = 1'b1;
        repeat (RELEASE_EDGES) @(posedge clk_core);

        fork
            Bench::agent_loop();
        join_none

        case (test_name)
            "workload": Bench::test_workload();
            "min_period": Bench::test_min_period();
            "widths": Bench::test_widths();
            "stalls": Bench::test_stalls();
            "overrun": Bench::test_overrun();
            "resets": Bench::test_resets();
            "reset_sweep": Bench::test_reset_sweep();
            "config": Bench::test_config();
            "registers": Bench::test_registers();
            "borders": Bench::test_borders();
            default: Bench::fail($sformatf("unknown test %s", test_name));
        endcase

        // nothing left over
        Bench::agent_stop();
        repeat (200) @(posedge clk_core);
        if (monitor_frame >= 0 || expect_frames.size() != 0)
            Bench::fail($sformatf("run ended with frame %0d under way and %0d frames outstanding", monitor_frame,
                           expect_frames.size()));
        Bench::note($sformatf("%0d frames and %0d beats checked in %0d core cycles", monitor_done, monitor_beats, core_cycle));
        $display("BENCH PASS");
        $finish;
    end

endmodule
