// Engine top-level testbench

`timescale 1ns / 1ps

module sgm_engine_tb;

    localparam int DISPARITIES = 24;
    localparam int SLOT = DISPARITIES / 8 + 1;
    localparam int RESET_CYCLES = 16;
    localparam int RECORD_WORDS = 18;
    localparam int AXI_TIMEOUT = 4000;
    localparam int SWEEP_CYCLES = 24;

    // Port outputs fall on the second edge after the raw reset falls, and test
    // reset_edges checks that edge. The other checks judge them from the fourth
    // edge on. The release runs through two synchronizer stages and the two
    // assertion stages.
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
    localparam int MODE_OPTIONAL = 2;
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
    string next_test = "";
    string fault_note = "";
    int seed = 1;
    int only_trial = -1;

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

    // Where pairing is undefined, unexpected frames are counted, not judged
    bit loose_output = 1'b0;
    int loose_frames = 0;
    bit watching = 1'b0;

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

    // latest start of frame of each camera, and whether a frame whose first
    // start of frame comes now is to be output
    int start_frame [2] = '{-1, -1};
    longint start_cycle [2] = '{-1, -1};
    longint start_period [2] = '{0, 0};
    bit take_frames = 1'b0;

    // First beat that each camera sent after the latest release of
    // rst_core_n, and its starts of frame since. Both are seen at the ports.
    localparam int BEAT_NONE = 0;
    localparam int BEAT_START = 1;
    localparam int BEAT_INSIDE = 2;
    int release_beat [2] = '{BEAT_NONE, BEAT_NONE};
    longint release_beat_cycle [2] = '{-1, -1};
    int release_starts [2] = '{0, 0};
    longint release_cycle = -1;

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
            if (fault_note != "")
                message = {message, " (", fault_note, ")"};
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
            int begun;

            // Skip an optional frame once both cameras are past it. This needs
            // every frame to start on the stream before the cameras begin the next.
            begun = start_frame[0] < start_frame[1] ? start_frame[0] : start_frame[1];
            while (expect_frames.size() > 1 && expect_modes[0] == MODE_OPTIONAL && expect_frames[0] < begun) begin
                note($sformatf("frame %0d did not come out, which is allowed here", expect_frames[0]));
                expect_frames.delete(0);
                expect_modes.delete(0);
            end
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
            if (monitor_frame < 0 && expect_frames.size() == 0 && loose_output) begin
                if (disp_tuser) begin
                    loose_frames++;
                    note("a frame starts on the stream while the pairing is undefined");
                end
                return;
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
                    if (row == 0 && index == 0) begin
                        if (start_cycle[camera] >= 0)
                            start_period[camera] = core_cycle - start_cycle[camera];
                        start_frame[camera] = frame;
                        start_cycle[camera] = core_cycle;
                    end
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
            // A write that meets a falling rst_core_n may be made even when it
            // is answered SLVERR, so the next read decides.
            if (responded && (response == OKAY || covered)) begin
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

        // wait for `count` frames after the first `base` of the run
        static task automatic wait_frames(input int base, input int count, input longint timeout_cycles, input string what);
            longint limit;
            limit = core_cycle + timeout_cycles;
            while (monitor_done < base + count) begin
                if (core_cycle > limit) begin
                    fail($sformatf("%s: %0d of %0d frames out within %0d cycles after the cameras stopped", what,
                                   monitor_done - base, count, timeout_cycles));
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
        // frame's output row r has left, or up to POSITION.ROW.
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
                        limit = int'(position[8:0]) + 1 < height ? int'(position[8:0]) + 1 : height;
                    else if (position[31:16] == 16'(frames_value + 1)) begin
                        if (int'(position[8:0]) >= filled)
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

        // The other camera overruns in frame `skipped` while the engine, held
        // by a low disp_tready, still needs row 0 of `first`, so `skipper` must
        // drop `skipped`, which it starts with a row of one beat (TUSER and
        // TLAST together). It then sends `next` slowly, and the stall ends just
        // before its row 7, which takes the last free ring slot. A dropped
        // frame that took a slot for its short row would overrun there.
        static task automatic skipped_short_row(input int first, input int skipped, input int next, input int skipper);
            string names [2] = '{"left", "right"};
            int other;
            int base;
            int period;
            int slow_period;
            bit released;
            logic [31:0] status;
            logic [31:0] position;
            logic [2:0] expected;
            longint limit;
            int frames_before;

            other = 1 - skipper;
            period = 400;
            slow_period = 2000;
            wait_idle();
            configure_frame(first, 1'b0);
            fill_offsets(first, 0);
            register_write(ADDR_STATUS, 32'h7);
            register_read(ADDR_POSITION, position);
            frames_before = int'(position[31:16]);
            base = monitor_done;
            expect_frame(first, MODE_WHOLE);
            expect_frame(next, MODE_WHOLE);
            set_cameras(period, PACE_SPREAD, 0);
            released = 1'b0;
            ready_hold = 1'b1;
            note($sformatf("cameras start frame %0d with disp_tready low, the %s camera overruns in frame %0d",
                           first, names[other], skipped));
            fork
                begin
                    send_one(other, first);
                    mark_row[other] = 8;
                    send_one(other, skipped);
                    mark_row[other] = -1;

                    // This camera's ring is full, so start `next` only once the
                    // engine has run on and freed a slot.
                    while (!released)
                        @(posedge clk_core);
                    repeat (slow_period) @(posedge clk_core);
                    send_one(other, next);
                end
                begin
                    send_one(skipper, first);

                    // wait for the overrun, then one beat of the dropped frame
                    limit = core_cycle + 60000;
                    while (irq !== 1'b1) begin
                        if (core_cycle > limit) begin
                            fail("no overrun interrupt");
                            break;
                        end
                        @(posedge clk_core);
                    end
                    if (mark_cycle[other] < 0 || core_cycle - mark_cycle[other] > 12)
                        fail($sformatf("overrun at cycle %0d, not at row 8 of frame %0d on the %s camera (cycle %0d)",
                                       core_cycle, skipped, names[other], mark_cycle[other]));
                    note($sformatf("the %s camera sends frame %0d as one row of one beat", names[skipper], skipped));
                    extra_beats[skipper] = 1 - frame_width(skipped) / 2;
                    frame_rows[skipper] = 1;
                    send_one(skipper, skipped);
                    extra_beats[skipper] = 0;
                    frame_rows[skipper] = 0;

                    row_period[skipper] = slow_period;
                    mark_row[skipper] = 6;
                    send_one(skipper, next);
                    mark_row[skipper] = -1;
                end
                begin
                    // release the stall 200 cycles before row 7 of `next`
                    while (mark_cycle[skipper] < 0)
                        @(posedge clk_core);
                    wait_until_cycle(mark_cycle[skipper] + slow_period - 200);
                    ready_hold = 1'b0;
                    released = 1'b1;
                    note($sformatf("disp_tready high again before row 7 of frame %0d", next));

                    // registers and offsets of `next` once `first` is out
                    wait_output(base + 1, 40000, $sformatf("frame %0d after the stall", first));
                    configure_frame(next, 1'b0, 1'b0);
                    fill_offsets(next, 0);
                end
            join
            wait_output(base + 2, 100000, $sformatf("frames %0d and %0d around the dropped frame", first, next));
            expected = 3'b001 | (other == 0 ? 3'b010 : 3'b100);
            status_read(status);
            if (status[2:0] !== expected)
                fail($sformatf("STATUS %h after the %s camera dropped frame %0d, expected FRAME_DONE and OVERRUN bits %b",
                               status, names[skipper], skipped, expected));
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != (frames_before + 2) % 65536)
                fail($sformatf("POSITION.FRAMES went from %0d to %0d over frames %0d and %0d and the dropped frame %0d",
                               frames_before, position[31:16], first, next, skipped));
            register_write(ADDR_STATUS, 32'h7);
            expect_irq(1'b0, 16, "overrun cleared");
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

            // a dropped frame that starts with a one-beat row
            skipped_short_row(1, 3, 5, 0);
            skipped_short_row(1, 3, 5, 1);
        endtask

        // The fast camera sends 24 rows of `first` while the slow one starts 9
        // rows late, so the engine stays before step 8 and the start of frame of
        // `dropped` finds no ring slot. With `cut` that start of frame also ends
        // `first` after 24 of its 48 rows. `dropped` must be lost on both
        // cameras, `first` must come out whole, or short when cut, and `next`
        // must pair both cameras again.
        static task automatic ring_slot_case(input int first, input int dropped, input int next, input int fast,
                                             input bit cut);
            string names [2] = '{"left", "right"};
            int slow;
            int base;
            int period;
            bit resume;
            logic [31:0] status;
            logic [31:0] position;
            logic [2:0] expected;
            longint limit;
            longint flagged;
            int rows;
            int rows_allowed;
            int frames_before;

            slow = 1 - fast;
            period = 400;
            wait_idle();
            configure_frame(first, 1'b0);
            fill_offsets(first, 0);
            register_write(ADDR_STATUS, 32'h7);
            register_read(ADDR_POSITION, position);
            frames_before = int'(position[31:16]);
            base = monitor_done;
            expect_frame(first, cut ? MODE_SHORT : MODE_WHOLE);
            expect_frame(next, MODE_WHOLE);
            set_cameras(period, PACE_SPREAD, 0);
            start_delay[slow] = 9 * period;
            if (cut)
                frame_rows[fast] = 24;
            resume = 1'b0;
            note($sformatf("cameras start frame %0d, the %s camera %s 24 rows ahead, then starts frame %0d with no free ring slot",
                           first, names[fast], cut ? string'("cuts it short") : string'("sends it whole"), dropped));
            fork
                begin
                    send_one(fast, first);
                    frame_rows[fast] = 0;
                    mark_row[fast] = 0;
                    send_one(fast, dropped);
                    mark_row[fast] = -1;
                    while (!resume)
                        @(posedge clk_core);
                    send_one(fast, next);
                end
                begin
                    mark_row[slow] = 0;
                    send_one(slow, first);
                    mark_row[slow] = -1;
                    start_delay[slow] = 0;
                    send_one(slow, dropped);
                    while (!resume)
                        @(posedge clk_core);
                    send_one(slow, next);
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
                    flagged = core_cycle;
                    if (mark_cycle[fast] < 0 || flagged - mark_cycle[fast] > 12)
                        fail($sformatf("overrun flagged at cycle %0d, not at the start of frame %0d (cycle %0d)", flagged,
                                       dropped, mark_cycle[fast]));
                    note($sformatf("start of frame %0d on the %s camera at cycle %0d, overrun flagged at cycle %0d", dropped,
                                   names[fast], mark_cycle[fast], flagged));

                    // The engine cannot be past the step that the slow camera's rows
                    // allow, counting its row under way as done, and a cut frame
                    // ends with that step or the next one.
                    if (cut) begin
                        rows_allowed = int'((flagged - mark_cycle[slow] + period - 1) / period) - 11;
                        wait_status(32'h1, 40000, $sformatf("FRAME_DONE of frame %0d, abandoned when the %s camera cut it", first,
                                                            names[fast]));
                        rows = close_short_frame();
                        if (rows > rows_allowed)
                            fail($sformatf("frame %0d ran on to %0d rows after the %s camera cut it, but the step under way at the overrun allows at most %0d",
                                           first, rows, names[fast], rows_allowed));
                    end else begin
                        wait_output(base + 1, 40000, $sformatf("frame %0d, whole before the overrun", first));
                    end

                    // registers and offsets of `next` once both cameras are between frames
                    while (camera_busy != 2'b00)
                        @(posedge clk_core);
                    configure_frame(next, 1'b0);
                    fill_offsets(next, 0);
                    note($sformatf("cameras start frame %0d", next));
                    resume = 1'b1;
                end
            join

            // both cameras must start `next` as one frame
            limit = core_cycle + 40000;
            while (monitor_done < base + 2 && core_cycle <= limit)
                @(posedge clk_core);
            if (monitor_done < base + 2) begin
                status_read(status);
                register_read(ADDR_POSITION, position);
                fail($sformatf("frame %0d did not come out within 40000 cycles of both cameras starting it (STATUS %h, POSITION %h)",
                               next, status, position));
            end
            expected = 3'b001 | (fast == 0 ? 3'b010 : 3'b100);
            status_read(status);
            if (status[2:0] !== expected)
                fail($sformatf("STATUS %h after the start of frame with no ring slot, expected FRAME_DONE and OVERRUN bits %b",
                               status, expected));

            // the dropped frame is not counted
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != (frames_before + 2) % 65536)
                fail($sformatf("POSITION.FRAMES went from %0d to %0d over frames %0d and %0d and the dropped frame %0d",
                               frames_before, position[31:16], first, next, dropped));
            register_write(ADDR_STATUS, 32'h7);
            expect_irq(1'b0, 16, "overrun cleared");
            note($sformatf("frame %0d paired both cameras after the overrun", next));
        endtask

        static task automatic test_ring_slot();
            load_case("ring_slot");
            watchdog_cycles = core_cycle + 400000;
            start_engine(0);
            register_write(ADDR_IRQ_EN, 32'h6);
            ring_slot_case(0, 2, 3, 0, 1'b0);
            ring_slot_case(0, 2, 3, 1, 1'b0);
            ring_slot_case(1, 2, 3, 0, 1'b1);
            ring_slot_case(1, 2, 3, 1, 1'b1);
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

        // Send `frame` once before its checked copy when the cameras have not
        // begun a frame since the latest core reset and either camera sent a
        // beat without TUSER after the release. That camera was still in a
        // frame, so the first frame after the release may be lost, and the
        // copy sent next, the second, must come out. With both cameras
        // between frames at the release nothing is sent here, and the caller
        // expects the first frame.
        static task automatic lead_in_after_reset(input int frame);
            string names [2] = '{"left", "right"};
            logic [31:0] status;
            logic [31:0] position;
            longint limit;
            int done;
            bit came_out;

            if (release_starts[0] != 0 || release_starts[1] != 0)
                return;
            for (int camera = 0; camera < 2; camera++)
                if (release_beat[camera] == BEAT_INSIDE)
                    note($sformatf("the %s camera sent a beat without TUSER %0d cycles after the release of rst_core_n, so it was in a frame",
                                   names[camera], release_beat_cycle[camera] - release_cycle));
            if (release_beat[0] != BEAT_INSIDE && release_beat[1] != BEAT_INSIDE) begin
                note($sformatf("both cameras were between frames at the release of rst_core_n, so frame %0d must come out",
                               frame));
                return;
            end

            // send the frame that may be lost
            done = monitor_done;
            expect_frame(frame, MODE_OPTIONAL);
            note($sformatf("cameras start frame %0d, the first after the release, which may be lost", frame));
            send_pair(frame);

            // Row step 0 of a taken frame begins before the cameras end it,
            // so BUSY or the stream shows it by now.
            repeat (1000) @(posedge clk_core);
            limit = core_cycle + 50000;
            status_read(status);
            while (status[8] || monitor_frame >= 0) begin
                if (core_cycle > limit) begin
                    fail($sformatf("frame %0d, the first after the release, did not end within 50000 cycles (STATUS %h, stream at row %0d)",
                                   frame, status, monitor_row));
                    return;
                end
                repeat (10) @(posedge clk_ctrl);
                status_read(status);
            end
            came_out = (monitor_done > done);
            if (!came_out) begin
                if (expect_frames.size() != 1 || expect_frames[0] != frame)
                    fail($sformatf("frame %0d did not come out, but %0d frames are expected", frame, expect_frames.size()));
                expect_frames.delete();
                expect_modes.delete();
                note($sformatf("frame %0d did not come out, which is allowed here", frame));
            end

            // check that a lost frame is not counted
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != (came_out ? 1 : 0))
                fail($sformatf("POSITION.FRAMES is %0d after frame %0d %s", position[31:16], frame,
                               came_out ? "came out" : "was lost"));
            note($sformatf("cameras send frame %0d again, the second after the release, which must come out", frame));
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
            lead_in_after_reset(3);
            stream(3, 1, 8, 1'b0, 1'b0, 0);

            // both together
            frame_with_reset(4, 1'b1, 1'b1, 5, 1'b0);
            wait_idle();
            start_engine(5);
            lead_in_after_reset(5);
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
                    lead_in_after_reset(frame);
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

        // Poll POSITION back to back while a pose estimator refills the
        // entries up to ROW with the offsets of the frame after the one
        // running. Every frame has its own offsets in every row.
        static task automatic test_position();
            logic [31:0] latest;
            int frames_before;
            int base;
            int polls;
            bit polling;

            load_case("position");
            watchdog_cycles = core_cycle + 200000;
            fault_note = "POSITION.FRAMES must change together with ROW, at the read of entry 0";
            agent_stop();
            wait_idle();
            start_engine(0);
            register_write(ADDR_STATUS, 32'h7);
            register_read(ADDR_POSITION, latest);
            frames_before = int'(latest[31:16]);
            set_cameras(300, PACE_BURST, 0);
            bready_percent = 100;
            rready_percent = 100;
            base = monitor_done;
            polls = 0;
            polling = 1'b1;
            fork
                // Grow the blanking by 3 cycles a frame, so that the frame
                // starts fall at every phase of the reads, which are 8 cycles apart.
                begin
                    for (int frame = 0; frame < frame_count; frame++) begin
                        expect_frame(frame, MODE_WHOLE);
                        note($sformatf("cameras start frame %0d", frame));
                        send_pair(frame);
                        repeat (4 * 300 + 3 * frame) @(posedge clk_core);
                    end
                    wait_output(base + frame_count, 40000, "frames with offsets refilled behind POSITION");
                    polling = 1'b0;
                end

                // poll back to back
                begin
                    logic [31:0] position;
                    logic [1:0] response;
                    bit responded;
                    bit overlap;
                    bit covered;
                    int frames_seen;
                    frames_seen = frames_before;
                    while (polling) begin
                        axil_read_raw(ADDR_POSITION, 1'b1, position, response, responded, overlap, covered);
                        if (!responded || response !== OKAY)
                            fail($sformatf("read of POSITION gave responded %b response %b", responded, response));
                        polls++;
                        if (int'(position[31:16]) != frames_seen) begin
                            if (position[8:0] != 9'd0)
                                fail($sformatf("POSITION reads %h, so FRAMES became %0d while ROW still holds row %0d of the frame before",
                                               position, position[31:16], position[8:0]));
                            frames_seen = int'(position[31:16]);
                        end
                        latest = position;
                    end
                end

                // refill up to ROW for frame FRAMES + 1
                begin
                    int next;
                    int filled;
                    int limit;
                    next = 0;
                    filled = 0;
                    while (polling) begin
                        if (int'(latest[31:16]) - frames_before != next) begin
                            next = int'(latest[31:16]) - frames_before;
                            filled = 0;
                        end
                        if (next < frame_count) begin
                            limit = int'(latest[8:0]) + 1;
                            if (limit > frame_height(next))
                                limit = frame_height(next);
                            while (filled < limit) begin
                                offset_write(filled, frame_offset(next, filled));
                                filled++;
                            end
                        end
                        @(posedge clk_ctrl);
                    end
                end
            join
            note($sformatf("%0d reads of POSITION", polls));
            if (int'(latest[31:16]) != frames_before + frame_count)
                fail($sformatf("POSITION.FRAMES went from %0d to %0d over %0d frames", frames_before, latest[31:16],
                               frame_count));
        endtask

        // Send frames first to first + count - 1 on both cameras, with
        // frame_gap cycles between them.
        static task automatic stream_pairs(input int first, input int count);
            for (int frame = first; frame < first + count; frame++) begin
                expect_frame(frame, MODE_WHOLE);
                note($sformatf("cameras start frame %0d (%0d x %0d)", frame, frame_width(frame), frame_height(frame)));
                send_pair(frame);
                repeat (frame_gap) @(posedge clk_core);
            end
        endtask

        // Both cameras send frames 0 and 1 at 96 x 16, and FRAME is set to
        // 64 x 20 for frame 2 while the engine still runs frame 0, so frame
        // 1 waits whole in the ring when the size changes.
        static task automatic test_frame_size();
            int base;
            logic [31:0] status;

            load_case("frame_size");
            watchdog_cycles = core_cycle + 100000;
            fault_note = "frame 1 was delivered at 96 x 16 before FRAME changed to 64 x 20, and must come out at that size";
            agent_stop();
            wait_idle();
            configure_frame(0, 1'b0);
            fill_offsets(2, 0);
            enable_engine(1'b1);
            register_write(ADDR_STATUS, 32'h7);
            base = monitor_done;
            expect_frame(0, MODE_WHOLE);
            expect_frame(1, MODE_WHOLE);
            expect_frame(2, MODE_WHOLE);

            // A 96-pixel step takes 396 cycles. At 276 cycles a row the
            // cameras end frame 1 at output row 12 of frame 0. Rows of 268
            // cycles overrun the ring, and rows of 280 end it at row 13.
            set_cameras(276, PACE_BURST, 0);
            note("cameras send frames 0 and 1 at 96 x 16");
            send_pair(0);
            send_pair(1);
            note($sformatf("FRAME written to 64 x 20 at output row %0d of frame %0d", monitor_row, monitor_frame));
            if (monitor_done != base)
                fail("frame 0 had left the stream before FRAME was written, so frame 1 may have started");
            configure_frame(2, 1'b0);
            status_read(status);
            if (status[2:1] !== 2'b00)
                fail($sformatf("STATUS %h, an overrun while the cameras sent frames 0 and 1", status));

            // frame 2 once frame 1 has freed enough of the ring
            while (!output_past(base + 1, 1, 4))
                @(posedge clk_core);
            set_cameras(300, PACE_BURST, 0);
            note("cameras send frame 2 at 64 x 20");
            send_pair(2);
            wait_output(base + 3, 20000, "frames 0 to 2 around the change of FRAME");
        endtask

        // Drop rst_core_n between two edges while both cameras stream and a
        // beat waits on a low disp_tready, and read the port levels after
        // each of the next three edges.
        static task automatic test_reset_edges();
            real phases [3] = '{0.3, 0.5, 0.8};
            logic [2:0] levels [3];
            int base;

            load_case("resets");
            watchdog_cycles = core_cycle + 200000;
            fault_note = "cam_l_tready, cam_r_tready and disp_tvalid must fall on the second clk_core edge of a core reset";
            agent_stop();
            for (int trial = 0; trial < 3; trial++) begin
                wait_idle();
                start_engine(trial);
                register_write(ADDR_STATUS, 32'h7);
                set_cameras(300, PACE_BURST, 0);
                lead_in_after_reset(trial);
                base = monitor_done;
                expect_frame(trial, MODE_WHOLE);
                note($sformatf("cameras start frame %0d, core reset at output row 1 at %0.1f of a period", trial,
                               phases[trial]));
                fork
                    send_pair(trial);
                    begin
                        while (!output_past(base, trial, 0))
                            @(posedge clk_core);
                        ready_hold = 1'b1;
                        do
                            @(posedge clk_core);
                        while (!(disp_tvalid === 1'b1 && disp_tready === 1'b0 && cam_tvalid === 2'b11));

                        // fall between edges, then sample after edges 1 to 3
                        #(phases[trial] * period_ns);
                        rst_core_n = 1'b0;
                        core_reset_epoch++;
                        flush_output();
                        reset_register_shadow();
                        for (int edge_index = 0; edge_index < 3; edge_index++) begin
                            @(posedge clk_core);
                            #(drive_delay);
                            levels[edge_index] = {cam_tready[0], cam_tready[1], disp_tvalid};
                        end
                        if (levels[0] !== 3'b111 || levels[1] !== 3'b000 || levels[2] !== 3'b000)
                            fail($sformatf("after edges 1, 2 and 3 of a core reset falling at %0.1f of a period, cam_l_tready reads %b %b %b, cam_r_tready %b %b %b and disp_tvalid %b %b %b, expected 1 0 0 each",
                                           phases[trial], levels[0][2], levels[1][2], levels[2][2], levels[0][1],
                                           levels[1][1], levels[2][1], levels[0][0], levels[1][0], levels[2][0]));
                        note($sformatf("cam_l_tready, cam_r_tready and disp_tvalid fell on the second edge"));
                        repeat (RESET_CYCLES - 3) @(posedge clk_core);
                        #(phases[trial] * period_ns);
                        rst_core_n = 1'b1;
                        ready_hold = 1'b0;
                    end
                join
                if (monitor_done != base)
                    fail("a frame came out across the core reset");
            end
        endtask

        // ENABLE lands after the start of frame 2 of the camera ahead and
        // before that of the camera behind. Frame 2 must be lost on both
        // cameras and frames 3 to last must each pair both cameras.
        static task automatic enable_between(input int ahead, input int skew, input int last);
            string names [2] = '{"left", "right"};
            int behind;
            int base;
            int period;
            longint enabled;

            behind = 1 - ahead;
            period = 288;
            wait_idle();
            enable_engine(1'b0);
            configure_frame(3, 1'b0);
            fill_offsets(3, 0);
            register_write(ADDR_STATUS, 32'h7);
            base = monitor_done;
            for (int frame = 3; frame <= last; frame++)
                expect_frame(frame, MODE_WHOLE);
            set_cameras(period, PACE_BURST, 0);
            start_delay[behind] = skew;
            fault_note = $sformatf("ENABLE set between the cameras' starts of frame 2, the %s camera %0d cycles behind",
                                   names[behind], skew);
            note($sformatf("cameras stream frames 0 to %0d, the %s camera %0d cycles behind, ENABLE set within frame 2's skew",
                           last, names[behind], skew));
            fork
                camera_stream(0, last, 4 * period);
                camera_stream(1, last, 4 * period);
                begin
                    while (mark_cycle[ahead] < 0)
                        @(posedge clk_core);
                    @(posedge clk_core);
                    enable_engine(1'b1);
                    enabled = core_cycle;
                    while (mark_cycle[behind] < 0)
                        @(posedge clk_core);
                    if (enabled > mark_cycle[behind])
                        fail($sformatf("the ENABLE write ended at cycle %0d, after the %s camera's start of frame 2 at cycle %0d",
                                       enabled, names[behind], mark_cycle[behind]));
                    note($sformatf("ENABLE written %0d cycles after the %s camera's start of frame 2 and %0d before the %s camera's",
                                   enabled - mark_cycle[ahead], names[ahead], mark_cycle[behind] - enabled, names[behind]));
                end
            join
            wait_frames(base, last - 2, 20000, $sformatf("frames 3 to %0d", last));
            enable_engine(1'b0);
            register_write(ADDR_STATUS, 32'h7);
            fault_note = "";
        endtask

        // One camera sends frames 0 to last with gap cycles between them,
        // and marks the start of frame 2.
        static task automatic camera_stream(input int camera, input int last, input int gap);
            for (int frame = 0; frame <= last; frame++) begin
                if (frame == 2) begin
                    mark_cycle[camera] = -1;
                    mark_row[camera] = 0;
                end
                send_one(camera, frame);
                mark_row[camera] = -1;
                start_delay[camera] = 0;
                repeat (gap) @(posedge clk_core);
            end
        endtask

        // Frames 3 to 11 in the first order, frames 3 to 6 in the others.
        static task automatic test_enable_skew();
            load_case("enable_skew");
            watchdog_cycles = core_cycle + 400000;
            agent_stop();
            enable_between(0, 60, 11);
            enable_between(1, 400, 6);
            enable_between(1, 60, 6);
            enable_between(0, 237, 6);
        endtask

        // One camera sends frames 0 to dropped - 1 alone at a beat a cycle,
        // and each overruns at row 24 and is dropped on both cameras. The
        // other camera then sends them, and must drop every one, before
        // both cameras send frames 5 to 10.
        static task automatic drops_case(input int first, input int dropped);
            string names [2] = '{"left", "right"};
            int other;
            int base;
            int frames_before;
            logic [31:0] position;
            logic [31:0] status;
            logic [2:1] flag;

            other = 1 - first;
            flag = (first == 0) ? 2'b01 : 2'b10;
            wait_idle();
            configure_frame(5, 1'b0);
            fill_offsets(5, 0);
            enable_engine(1'b1);
            register_write(ADDR_STATUS, 32'h7);
            register_read(ADDR_POSITION, position);
            frames_before = int'(position[31:16]);
            base = monitor_done;
            fault_note = $sformatf("frames 0 to %0d of the %s camera were dropped on both cameras, and the %s camera must drop as many",
                                   dropped - 1, names[first], names[other]);

            // rows back to back
            set_cameras(32, PACE_BURST, 0);
            note($sformatf("the %s camera sends frames 0 to %0d alone", names[first], dropped - 1));
            for (int frame = 0; frame < dropped; frame++)
                send_one(first, frame);
            repeat (100) @(posedge clk_core);
            status_read(status);
            if (status[2:0] !== {flag, 1'b0})
                fail($sformatf("STATUS %h after the %s camera overran alone, expected only its OVERRUN bit", status,
                               names[first]));
            note($sformatf("the %s camera sends frames 0 to %0d", names[other], dropped - 1));
            for (int frame = 0; frame < dropped; frame++)
                send_one(other, frame);

            // six frames together
            set_cameras(284, PACE_BURST, 0);
            frame_gap = 4 * 284;
            stream_pairs(5, 6);
            wait_frames(base, 6, 20000, "the six frames sent together after the drops");
            status_read(status);
            if (status[2:1] !== flag)
                fail($sformatf("STATUS %h after the six frames, expected only OVERRUN bits %b", status, flag));
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != frames_before + 6)
                fail($sformatf("POSITION.FRAMES went from %0d to %0d over six frames and %0d dropped ones", frames_before,
                               position[31:16], dropped));
            register_write(ADDR_STATUS, 32'h7);
            fault_note = "";
        endtask

        // Two, three and five frames dropped behind the left camera, and two
        // behind the right. Four dropped frames and three behind the right
        // are left out for run time.
        static task automatic test_drops();
            load_case("drops");
            watchdog_cycles = core_cycle + 400000;
            agent_stop();
            drops_case(0, 2);
            drops_case(1, 2);
            drops_case(0, 3);
            drops_case(0, 5);
        endtask

        // The camera ahead begins frame `dropped` with ENABLE clear and the
        // next frame with ENABLE set, and ENABLE is cleared before the other
        // camera begins either. The other camera must drop the first and take
        // the second, as the camera ahead did.
        static task automatic lead_case(input int ahead, input int dropped);
            string names [2] = '{"left", "right"};
            int behind;
            int taken;
            int base;
            int frames_before;
            logic [31:0] position;
            logic [31:0] status;

            behind = 1 - ahead;
            taken = dropped + 1;
            wait_idle();
            enable_engine(1'b0);
            configure_frame(taken, 1'b0);
            fill_offsets(taken, 0);
            register_write(ADDR_STATUS, 32'h7);
            register_read(ADDR_POSITION, position);
            frames_before = int'(position[31:16]);
            base = monitor_done;
            expect_frame(taken, MODE_WHOLE);
            fault_note = $sformatf("the %s camera dropped frame %0d and took frame %0d, and the %s camera must do the same",
                                   names[ahead], dropped, taken, names[behind]);

            // Send rows back to back. One frame of 16 rows fits the ring
            // whole, so the camera ahead never overruns.
            set_cameras(32, PACE_BURST, 0);
            note($sformatf("the %s camera sends frame %0d with ENABLE clear and frame %0d with it set",
                           names[ahead], dropped, taken));
            send_one(ahead, dropped);
            enable_engine(1'b1);
            send_one(ahead, taken);
            enable_engine(1'b0);

            // send the same two frames behind
            note($sformatf("ENABLE cleared, the %s camera sends frames %0d and %0d", names[behind], dropped, taken));
            send_one(behind, dropped);
            send_one(behind, taken);
            wait_frames(base, 1, 20000, $sformatf("frame %0d", taken));

            status_read(status);
            if (status[2:1] !== 2'b00)
                fail($sformatf("STATUS %h, an overrun with the %s camera two frames ahead", status, names[ahead]));
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != frames_before + 1)
                fail($sformatf("POSITION.FRAMES went from %0d to %0d over one taken frame", frames_before,
                               position[31:16]));
            register_write(ADDR_STATUS, 32'h7);
            fault_note = "";
        endtask

        // run each camera two frames ahead in turn
        static task automatic test_enable_lead();
            load_case("enable_skew");
            watchdog_cycles = core_cycle + 100000;
            agent_stop();
            lead_case(0, 0);
            lead_case(1, 2);
        endtask

        // wait until both cameras have begun `frame` of the stream
        static task automatic wait_begun(input int frame);
            while (start_frame[0] < frame || start_frame[1] < frame)
                @(posedge clk_core);
        endtask

        // A register write takes 10 to 20 core cycles. Move on past a start
        // of frame that falls within 40 cycles of now, so that the frame an
        // ENABLE write acts on is known.
        static task automatic away_from_starts();
            longint next;
            for (int pass = 0; pass < 2; pass++) begin
                for (int camera = 0; camera < 2; camera++) begin
                    next = start_cycle[camera] + start_period[camera];
                    if (core_cycle < start_cycle[camera] + 8)
                        wait_until_cycle(start_cycle[camera] + 8);
                    else if (core_cycle + 40 > next && core_cycle < next + 8)
                        wait_until_cycle(next + 8);
                end
            end
        endtask

        // Wait for a random moment within the next frame time, or with
        // `between` for one between the cameras' starts of the next frame,
        // the `ahead` camera's first.
        static task automatic enable_moment(input int ahead, input bit between);
            longint next;
            if (between) begin
                while (start_frame[ahead] <= start_frame[1 - ahead])
                    @(posedge clk_core);
                next = start_cycle[1 - ahead] + start_period[1 - ahead];
                wait_until_cycle(start_cycle[ahead] + $urandom_range(8, int'(next - start_cycle[ahead]) - 40));
            end else begin
                repeat ($urandom_range(0, int'(start_period[ahead]) - 1)) @(posedge clk_core);
            end
            away_from_starts();
        endtask

        // Expect each frame of a stream from 0 to last that finds
        // take_frames set at its first start of frame, on either camera.
        static task automatic follow_enable(input int last);
            for (int frame = 0; frame <= last; frame++) begin
                while (start_frame[0] < frame && start_frame[1] < frame)
                    @(posedge clk_core);
                if (take_frames)
                    expect_frame(frame, MODE_WHOLE);
                else
                    note($sformatf("frame %0d begun with ENABLE clear or while the pairing is undefined, so left out", frame));
            end
        endtask

        // wait for every expected frame, and name the first one missing
        static task automatic drain_output(input longint timeout_cycles, input string what);
            logic [31:0] status;
            logic [31:0] position;
            longint limit;
            int missing;
            limit = core_cycle + timeout_cycles;
            while (expect_frames.size() != 0 || monitor_frame >= 0) begin
                if (core_cycle > limit) begin
                    missing = expect_frames.size() + (monitor_frame >= 0 ? 1 : 0);
                    status_read(status);
                    register_read(ADDR_POSITION, position);
                    fail($sformatf("%s: %0d frames from frame %0d on did not come out within %0d cycles after the cameras stopped (STATUS %h, POSITION %h)",
                                   what, missing, monitor_frame >= 0 ? monitor_frame : expect_frames[0], timeout_cycles,
                                   status, position));
                    return;
                end
                @(posedge clk_core);
            end
        endtask

        // Both cameras stream frames 0 to 11 at 64 x 16, a row every 288
        // cycles and a frame every 5,680, the right camera `skew` cycles
        // behind. rst_core_n falls `fall` cycles after the left camera's
        // start of frame 3 and is released 24 cycles later, before the right
        // camera's. Frame 3 must be lost and frames from 4 on must pair.
        // ENABLE is then cleared at a random moment once both cameras have
        // begun frame 5, and set again at one after frame 6 or 7.
        static task automatic reset_between_case(input int fall, input int skew, input bit between);
            int period;
            int base;
            int done_at_reset;
            int resume;
            logic [31:0] status;
            logic [31:0] position;

            period = 288;
            wait_idle();
            configure_frame(0, 1'b0);
            fill_offsets(0, 0);
            enable_engine(1'b1);
            register_write(ADDR_STATUS, 32'h7);
            base = monitor_done;
            done_at_reset = base;
            set_cameras(period, PACE_BURST, 0);
            start_delay[1] = skew;
            start_frame = '{-1, -1};
            start_cycle = '{-1, -1};
            take_frames = 1'b1;
            fault_note = $sformatf("rst_core_n released between the cameras' starts of frame 3, the right camera %0d cycles behind, so frame 3 must be lost and every later frame must pair the same frame of both cameras",
                                   skew);
            note($sformatf("cameras stream frames 0 to 11, the right camera %0d cycles behind, core reset %0d cycles into frame 3 of the left",
                           skew, fall));
            fork
                camera_stream(0, 11, 1070);
                camera_stream(1, 11, 1070);
                follow_enable(11);
                begin
                    // A frame leaves the stream about 8,200 cycles after its
                    // start of frame, so the reset cuts frame 2 short.
                    while (start_frame[0] < 3)
                        @(posedge clk_core);
                    if (monitor_done != base + 2 || monitor_frame != 2)
                        fail($sformatf("%0d of frames 0 and 1 out and frame %0d on the stream by the left camera's start of frame 3",
                                       monitor_done - base, monitor_frame));
                    done_at_reset = monitor_done;
                    wait_until_cycle(start_cycle[0] + fall - 1);
                    take_frames = 1'b0;
                    reset_pulse(1'b1, 1'b0, real'($urandom_range(10, 90)) / 100.0, 24);
                    if (start_frame[1] >= 3)
                        fail("the right camera began frame 3 before the release, so the trial misses its case");
                    note($sformatf("rst_core_n released %0d cycles after the left camera's start of frame 3",
                                   core_cycle - start_cycle[0]));

                    // Registers are back at reset values and the offset table
                    // is kept. The engine cannot know the frame that the left
                    // camera began before the reset, so ENABLE is set once
                    // the right camera has begun frame 3 too.
                    configure_frame(4, 1'b0);
                    wait_begun(3);
                    take_frames = 1'b1;
                    enable_engine(1'b1);
                    note($sformatf("frame registers written again, ENABLE set %0d cycles after the right camera's start of frame 3",
                                   core_cycle - start_cycle[1]));

                    // clear ENABLE once both have begun frame 5
                    wait_begun(5);
                    enable_moment(0, 1'b0);
                    take_frames = 1'b0;
                    enable_engine(1'b0);
                    note($sformatf("ENABLE cleared in frame %0d of the left camera and %0d of the right", start_frame[0],
                                   start_frame[1]));

                    // set it again a frame or two later
                    resume = 6 + $urandom_range(0, 1);
                    wait_begun(resume);
                    enable_moment(0, between);
                    take_frames = 1'b1;
                    enable_engine(1'b1);
                    note($sformatf("ENABLE set in frame %0d of the left camera and %0d of the right", start_frame[0],
                                   start_frame[1]));
                end
            join
            drain_output(20000, "frames after the core reset");

            // The left camera was in frame 3 at the release and the right one
            // between frames, so frame 4 is the right camera's second.
            if (release_beat[0] != BEAT_INSIDE || release_beat[1] != BEAT_START)
                fail("the first beats after the release show another case, so the trial misses its case");

            status_read(status);
            if (status[2:1] !== 2'b00)
                fail($sformatf("STATUS %h, an overrun after the core reset", status));
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != monitor_done - done_at_reset)
                fail($sformatf("POSITION.FRAMES is %0d, but %0d frames came out after the core reset", position[31:16],
                               monitor_done - done_at_reset));
            register_write(ADDR_STATUS, 32'h7);
            fault_note = "";
        endtask

        // The report's run, a fall after the left camera's row 0 with the
        // right camera farther behind and ENABLE set again between the
        // cameras' starts of frame, and the right camera 100 cycles behind
        static task automatic test_reset_between();
            int fall;
            load_case("enable_skew");
            watchdog_cycles = core_cycle + 300000;
            agent_stop();
            reset_between_case(17, 325, 1'b0);
            fall = $urandom_range(60, 200);
            reset_between_case(fall, $urandom_range(fall + 60 > 250 ? fall + 60 : 250, 400), 1'b1);
            reset_between_case(17, 100, 1'b0);
        endtask

        // The left camera sends nine frames of 64 x 32 alone at a beat a
        // cycle. Row 24 of each finds its slot still needed, so each is
        // dropped on both cameras, and the left camera ends more frames ahead
        // than the engine keeps. Both cameras then send frames 0 to `last`, a
        // row every 284 cycles and a frame every 10,160, the `behind` camera
        // `skew` cycles late. ENABLE is cleared once both have begun frame 1
        // and set at a random moment within the frame time after both have
        // begun frame `resume`, with `between` while only one camera has
        // begun the next frame.
        static task automatic resync_case(input int behind, input int skew, input int resume, input int last,
                                          input bit between);
            string names [2] = '{"left", "right"};
            int frames_before;
            int done_at_set;
            int first_free;
            logic [31:0] status;
            logic [31:0] position;

            wait_idle();
            configure_frame(0, 1'b0);
            fill_offsets(0, 0);
            enable_engine(1'b1);
            register_write(ADDR_STATUS, 32'h7);
            register_read(ADDR_POSITION, position);
            frames_before = int'(position[31:16]);
            done_at_set = monitor_done;
            first_free = 0;
            fault_note = $sformatf("the left camera sent nine frames alone, and clearing and setting ENABLE must pair the cameras' next frames again, the %s camera %0d cycles behind",
                                   names[behind], skew);

            // rows back to back
            set_cameras(32, PACE_BURST, 0);
            note("the left camera sends nine frames alone");
            for (int frame = 0; frame < 9; frame++)
                send_one(0, frame);
            repeat (100) @(posedge clk_core);
            status_read(status);
            if (status[2:0] !== 3'b010)
                fail($sformatf("STATUS %h after the left camera overran alone, expected only OVERRUN_L", status));
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != frames_before)
                fail($sformatf("POSITION.FRAMES went from %0d to %0d over nine dropped frames", frames_before,
                               position[31:16]));

            // both cameras, with no frame expected until ENABLE is set again
            set_cameras(284, PACE_BURST, 0);
            start_delay[behind] = skew;
            start_frame = '{-1, -1};
            start_cycle = '{-1, -1};
            take_frames = 1'b0;
            loose_frames = 0;
            loose_output = 1'b1;
            note($sformatf("both cameras stream frames 0 to %0d, the %s camera %0d cycles behind", last, names[behind], skew));
            fork
                camera_stream(0, last, 1070);
                camera_stream(1, last, 1070);
                follow_enable(last);
                begin
                    wait_begun(1);
                    away_from_starts();
                    enable_engine(1'b0);
                    note($sformatf("ENABLE cleared in frame %0d of the left camera and %0d of the right", start_frame[0],
                                   start_frame[1]));

                    // set it at a random moment of the next frame time
                    wait_begun(resume);
                    enable_moment(1 - behind, between);
                    loose_output = 1'b0;
                    take_frames = 1'b1;
                    done_at_set = monitor_done;
                    enable_engine(1'b1);
                    first_free = (start_frame[0] > start_frame[1] ? start_frame[0] : start_frame[1]) + 1;
                    note($sformatf("ENABLE set in frame %0d of the left camera and %0d of the right, so frames %0d to %0d must pair",
                                   start_frame[0], start_frame[1], first_free, last));

                    // A frame stored before the set may still overrun, so
                    // clear STATUS once both cameras are past it.
                    wait_begun(first_free);
                    register_write(ADDR_STATUS, 32'h7);
                end
            join
            drain_output(30000, $sformatf("frames %0d to %0d after ENABLE was set", first_free, last));

            status_read(status);
            if (status[2:0] !== 3'b001)
                fail($sformatf("STATUS %h after frames %0d to %0d, expected FRAME_DONE alone", status, first_free, last));
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != frames_before + loose_frames + monitor_done - done_at_set)
                fail($sformatf("POSITION.FRAMES went from %0d to %0d, but %0d frames came out", frames_before,
                               position[31:16], loose_frames + monitor_done - done_at_set));
            register_write(ADDR_STATUS, 32'h7);
            fault_note = "";
        endtask

        // Frames 0 to 7 with ENABLE set after frame 3, so frames 5 to 7 and
        // often 4 are checked, once with each camera behind. In the second
        // trial frame 4 is begun by the right camera alone when ENABLE is
        // set. The report's run set it after frame 10 and checked frames 11
        // to 19.
        static task automatic test_enable_resync();
            load_case("drops");
            watchdog_cycles = core_cycle + 400000;
            agent_stop();
            resync_case(1, $urandom_range(0, 400), 3, 7, 1'b0);
            resync_case(0, $urandom_range(200, 400), 3, 7, 1'b1);
        endtask

        // note each frame that starts on the stream while `watching` is set
        static task automatic watch_output();
            while (watching) begin
                @(posedge clk_core);
                if (disp_tvalid === 1'b1 && disp_tready && disp_tuser === 1'b1 && core_low_edges == 0)
                    note($sformatf("a frame starts on the stream, the left camera in frame %0d and the right in frame %0d",
                                   start_frame[0], start_frame[1]));
            end
        endtask

        // Write ENABLE at a random moment between the cameras' starts of
        // `frame`, the `ahead` camera's first, or without `between` once
        // both cameras have begun `frame`. The interface does not give the cycle
        // in which the write takes effect, so the write must begin 8 cycles
        // or more after the start of frame before it and 40 cycles or more
        // before the one after it, and the trial fails if it does not.
        static task automatic enable_in_window(input int ahead, input int frame, input bit enable, input bit between);
            string names [2] = '{"left", "right"};
            string what;
            int opener;
            int closer;
            int closing;
            longint opened;
            longint latest;
            longint written;
            longint answered;

            opener = between ? ahead : 1 - ahead;
            closer = between ? 1 - ahead : ahead;
            closing = between ? frame : frame + 1;
            what = between ? $sformatf("between the cameras' starts of frame %0d", frame)
                           : $sformatf("after both cameras began frame %0d", frame);

            // wait for the window to open
            while (start_frame[opener] < frame)
                @(posedge clk_core);
            opened = start_cycle[opener];
            if (start_frame[closer] != closing - 1)
                fail($sformatf("the %s camera was in frame %0d when the %s camera began frame %0d, so the trial misses its case",
                               names[closer], start_frame[closer], names[opener], frame));
            latest = start_cycle[closer] + start_period[closer] - 40;
            if (latest < opened + 8)
                fail($sformatf("no room to write ENABLE %s, so the trial misses its case", what));

            // write at a random moment inside it
            wait_until_cycle(opened + 8 + $urandom_range(0, int'(latest - opened - 8)));
            written = core_cycle;
            enable_engine(enable);
            answered = core_cycle;

            // check the write against the start of frame that closes the window
            while (start_frame[closer] < closing)
                @(posedge clk_core);
            if (written < opened + 8 || written + 40 > start_cycle[closer] || answered >= start_cycle[closer])
                fail($sformatf("the write of ENABLE %0d ran from cycle %0d to %0d, outside the window %s from cycle %0d to %0d, so the trial misses its case",
                               enable, written, answered, what, opened + 8, start_cycle[closer] - 40));
            note($sformatf("ENABLE %s %s, written %0d cycles after the %s camera's start of frame %0d and answered %0d cycles before the %s camera's start of frame %0d",
                           enable ? string'("set") : string'("cleared"), what, written - opened, names[opener], frame,
                           start_cycle[closer] - answered, names[closer], closing));
        endtask

        // Both cameras stream frames 0 to `last` of case `name`, a row every
        // 288 cycles, the `behind` camera `skew` cycles late, with ENABLE set
        // from frame 0. rst_core_n falls at `place` and is released with a
        // register write in the first cycle after it. Software then writes
        // FRAME, PENALTY, the tracks and ENABLE at once, with ENABLE first,
        // second or last by `order`.
        //
        // Places: 0 just after the start of frame 1 of the camera ahead,
        // released before that of the camera behind; 1 released in the gap
        // between rows 0 and 1 of frame 1 of the camera ahead, before the
        // start of frame 1 of the camera behind; 2 with both cameras between
        // frames 0 and 1; 3 with both cameras in frame 1. Frame 1 must be
        // lost, except at place 2, where it must come out. Frame 2 may be
        // lost at place 3 alone, where it is the first frame that each camera
        // begins after the release. At places 0 and 1 it is the second that
        // the camera behind begins. Every other frame must come out whole and
        // pair the same frame of both cameras.
        //
        // A nonzero `pause` adds a step with the camera ahead first. ENABLE
        // is cleared between the cameras' starts of frame `pause`, set again
        // once both cameras have begun frame `pause` + 1, cleared between
        // their starts of frame `pause` + 3 and set again between their
        // starts of frame `pause` + 5. Frames `pause`, `pause` + 2, `pause` + 3
        // and `pause` + 6 must come out and the others must be lost, so
        // `last` is `pause` + 6.
        static task automatic reset_enable_case(input string name, input int place, input int ahead, input int skew,
                                                input int last, input int order, input int pause = 0);
            string names [2] = '{"left", "right"};
            string places [4];
            string orders [3] = '{"ENABLE in the first cycle, then the frame registers",
                                  "FRAME in the first cycle, then ENABLE and the other frame registers",
                                  "FRAME in the first cycle, then the other frame registers and ENABLE"};
            string promise;
            int behind;
            int period;
            int first;
            int kept;
            int done_at_reset;
            int delay;
            longint fall;
            longint released;
            longint enabled;
            longint configured;
            logic [31:0] data;
            logic [31:0] status;
            logic [31:0] position;

            behind = 1 - ahead;
            period = 288;
            first = (place == 2) ? 1 : 2;
            kept = (pause > 0) ? pause : last;
            done_at_reset = monitor_done;
            places[0] = $sformatf("just after the %s camera's start of frame 1", names[ahead]);
            places[1] = $sformatf("in the %s camera's gap between rows 0 and 1 of frame 1", names[ahead]);
            places[2] = "with both cameras between frames 0 and 1";
            places[3] = "with both cameras in frame 1";
            if (pause > 0 && last != pause + 6)
                fail($sformatf("a trial that pauses at frame %0d must stream up to frame %0d", pause, pause + 6));

            // start from an idle engine after a core reset
            wait_idle();
            load_case(name);
            reset_pulse(1'b1, 1'b0, real'($urandom_range(10, 90)) / 100.0);
            repeat (RELEASE_EDGES) @(posedge clk_core);
            configure_frame(0, 1'b0);
            fill_offsets(0, 0);
            enable_engine(1'b1);

            set_cameras(period, PACE_BURST, 0);
            start_delay[behind] = skew;
            start_frame = '{-1, -1};
            start_cycle = '{-1, -1};
            expect_frame(0, MODE_WHOLE);
            expect_frame(1, MODE_WHOLE);
            fault_note = $sformatf("ENABLE written at once after a core reset %s, the %s camera %0d cycles behind",
                                   places[place], names[behind], skew);
            note($sformatf("cameras stream frames 0 to %0d at %0d x %0d, the %s camera %0d cycles behind, core reset %s",
                           last, frame_width(0), frame_height(0), names[behind], skew, places[place]));
            watching = 1'b1;
            fork
                watch_output();
            join_none
            fork
                camera_stream(0, last, 1070);
                camera_stream(1, last, 1070);
                begin
                    // wait for the place of the fall
                    case (place)
                        0, 1: begin
                            delay = (place == 0) ? $urandom_range(3, 20) : $urandom_range(18, skew - 75);
                            while (start_frame[ahead] < 1)
                                @(posedge clk_core);
                            wait_until_cycle(start_cycle[ahead] + delay - 1);
                        end
                        2: begin
                            while (start_frame[behind] < 0 || camera_busy[behind])
                                @(posedge clk_core);
                            repeat ($urandom_range(0, 1070 - skew - 400)) @(posedge clk_core);
                        end
                        default: begin
                            delay = $urandom_range(40, (frame_height(1) - 1) * period - 120 - skew);
                            while (start_frame[behind] < 1)
                                @(posedge clk_core);
                            wait_until_cycle(start_cycle[behind] + delay - 1);
                        end
                    endcase

                    // hold the reset, then expect the frames after it
                    fall = core_cycle + 1;
                    hold_resets(1'b1, 1'b0, real'($urandom_range(10, 90)) / 100.0);
                    done_at_reset = monitor_done;
                    for (int frame = first; frame <= kept; frame++)
                        expect_frame(frame, (frame == 2 && place == 3) ? MODE_OPTIONAL : MODE_WHOLE);

                    // write the registers as software does after a reset
                    if (order == 0)
                        release_with_access(1'b1, 1'b0, ADDR_CTRL, 1'b1, 32'h1, data);
                    else
                        release_with_access(1'b1, 1'b0, ADDR_FRAME, 1'b1, frame_register(first, ADDR_FRAME), data);
                    released = core_cycle - core_high_edges;
                    enabled = core_cycle;
                    if (order == 1) begin
                        enable_engine(1'b1);
                        enabled = core_cycle;
                    end
                    for (int index = (order == 0) ? 0 : 1; index < CONFIG_REGISTERS; index++)
                        register_write(config_address(index), frame_register(first, config_address(index)));
                    if (order == 2) begin
                        enable_engine(1'b1);
                        enabled = core_cycle;
                    end
                    configured = core_cycle;
                    note($sformatf("rst_core_n fell at cycle %0d and was released at cycle %0d, %0d cycles after the %s camera's latest start of frame; written: %s, ENABLE at cycle %0d, all by cycle %0d",
                                   fall, released, released - start_cycle[ahead], names[ahead], orders[order], enabled,
                                   configured));

                    // check that the trial meets its case
                    if (place == 2 && (start_frame[0] >= 1 || start_frame[1] >= 1))
                        fail("a camera began frame 1 before the registers were written, so the trial misses its case");
                    if (place == 3 && (start_frame[0] >= 2 || start_frame[1] >= 2))
                        fail("a camera began frame 2 before the registers were written, so the trial misses its case");
                    if (place == 1 && released <= start_cycle[ahead] + 32)
                        fail($sformatf("rst_core_n was released before the end of the %s camera's row 0, so the trial misses its case",
                                       names[ahead]));
                    if (place < 2) begin
                        while (start_frame[behind] < 1)
                            @(posedge clk_core);
                        if (enabled >= start_cycle[behind])
                            fail($sformatf("ENABLE was set at cycle %0d, after the %s camera's start of frame 1 at cycle %0d, so the trial misses its case",
                                           enabled, names[behind], start_cycle[behind]));
                        if (place == 1 && start_cycle[behind] >= start_cycle[ahead] + period)
                            fail($sformatf("the %s camera began frame 1 after the %s camera's row 1, so the trial misses its case",
                                           names[behind], names[ahead]));
                        note($sformatf("the %s camera began frame 1 at cycle %0d, %0d cycles after ENABLE was set",
                                       names[behind], start_cycle[behind], start_cycle[behind] - enabled));
                    end
                    if (place == 2)
                        promise = $sformatf("frames 1 to %0d must come out and", last);
                    else if (place < 2)
                        promise = $sformatf("frame 1 must be lost on both cameras and frames 2 to %0d", last);
                    else
                        promise = $sformatf("frame 1 must be lost on both cameras, and frame 2 if it comes out and frames 3 to %0d",
                                            last);
                    if (pause == 0)
                        fault_note = $sformatf("ENABLE written %0d cycles after a core reset released %s, the %s camera %0d cycles behind, so %s must each pair the same frame of both cameras without ENABLE being set again",
                                               enabled - released, places[place], names[behind], skew, promise);
                    else
                        fault_note = $sformatf("ENABLE written %0d cycles after a core reset released %s, the %s camera %0d cycles behind, then cleared between the cameras' starts of frame %0d, set after both began frame %0d, cleared between their starts of frame %0d and set between their starts of frame %0d, so frame 1 must be lost, frames 2 to %0d, %0d, %0d and %0d must each pair the same frame of both cameras, and frames %0d, %0d and %0d must be lost",
                                               enabled - released, places[place], names[behind], skew, pause, pause + 1,
                                               pause + 3, pause + 5, pause, pause + 2, pause + 3, last, pause + 1,
                                               pause + 4, pause + 5);

                    // clear and set ENABLE between and within frames
                    if (pause > 0) begin
                        enable_in_window(ahead, pause, 1'b0, 1'b1);
                        enable_in_window(ahead, pause + 1, 1'b1, 1'b0);
                        expect_frame(pause + 2, MODE_WHOLE);
                        expect_frame(pause + 3, MODE_WHOLE);
                        enable_in_window(ahead, pause + 3, 1'b0, 1'b1);
                        enable_in_window(ahead, pause + 5, 1'b1, 1'b1);
                        expect_frame(last, MODE_WHOLE);
                    end
                end
            join
            drain_output(20000, "frames after the core reset");
            watching = 1'b0;

            // check the place against the first beats after the release
            if (release_beat[ahead] != ((place == 2) ? BEAT_START : BEAT_INSIDE)
                || release_beat[behind] != ((place == 3) ? BEAT_INSIDE : BEAT_START))
                fail($sformatf("the first beat after the release of the %s camera %s TUSER and of the %s camera %s, so the trial misses its case",
                               names[ahead], release_beat[ahead] == BEAT_START ? "carried" : "lacked", names[behind],
                               release_beat[behind] == BEAT_START ? "carried" : "lacked"));

            // check for overruns and that only the frames out are counted
            status_read(status);
            if (status[2:1] !== 2'b00)
                fail($sformatf("STATUS %h, an overrun after the core reset", status));
            register_read(ADDR_POSITION, position);
            if (int'(position[31:16]) != monitor_done - done_at_reset)
                fail($sformatf("POSITION.FRAMES is %0d, but %0d frames came out after the core reset", position[31:16],
                               monitor_done - done_at_reset));
            check_shadow_registers();
            note($sformatf("%0d frames came out after the core reset, up to frame %0d", monitor_done - done_at_reset, last));
            fault_note = "";
        endtask

        // In trials 0 and 1 the left camera runs about two rows ahead and the
        // reset falls just after its start of frame, at 64 x 32, which does
        // not fit the ring, and at 64 x 16. Trial 1 then clears and sets
        // ENABLE between and within frames up to frame 11. Trials 2 to 4
        // release the reset between the left camera's rows, between frames
        // and in mid-frame, and trial 5 between the right camera's rows with
        // the right camera ahead, so that the left camera's start of frame 1
        // is taken on trial and withdrawn. +trial=N runs trial N alone.
        static task automatic test_reset_enable();
            int skew;
            int ahead;
            int order;
            longint start;
            watchdog_cycles = core_cycle + 450000;
            agent_stop();
            bready_percent = 100;
            rready_percent = 100;
            for (int trial = 0; trial < 6; trial++) begin
                ahead = (trial < 3) ? 0 : (trial == 5) ? 1 : $urandom_range(0, 1);
                order = $urandom_range(0, (trial == 2 || trial == 5) ? 1 : 2);
                case (trial)
                    0, 1: skew = $urandom_range(540, 620);
                    2, 5: skew = $urandom_range(100, 250);
                    3: skew = $urandom_range(0, 300);
                    default: skew = $urandom_range(0, 400);
                endcase
                if (only_trial >= 0 && trial != only_trial)
                    continue;
                note($sformatf("trial %0d", trial));
                start = core_cycle;
                case (trial)
                    0: reset_enable_case("drops", 0, ahead, skew, 4, order);
                    1: reset_enable_case("enable_skew", 0, ahead, skew, 11, order, 5);
                    2: reset_enable_case("drops", 1, ahead, skew, 5, order);
                    3: reset_enable_case("enable_skew", 2, ahead, skew, 3, order);
                    4: reset_enable_case("enable_skew", 3, ahead, skew, 5, order);
                    default: reset_enable_case("drops", 1, ahead, skew, 5, order);
                endcase
                note($sformatf("trial %0d took %0d core cycles", trial, core_cycle - start));
            end
        endtask

        static task automatic run_test(input string name);
            case (name)
                "workload": test_workload();
                "min_period": test_min_period();
                "widths": test_widths();
                "stalls": test_stalls();
                "overrun": test_overrun();
                "ring_slot": test_ring_slot();
                "resets": test_resets();
                "reset_sweep": test_reset_sweep();
                "config": test_config();
                "registers": test_registers();
                "borders": test_borders();
                "position": test_position();
                "frame_size": test_frame_size();
                "reset_edges": test_reset_edges();
                "enable_skew": test_enable_skew();
                "drops": test_drops();
                "enable_lead": test_enable_lead();
                "reset_between": test_reset_between();
                "enable_resync": test_enable_resync();
                "reset_enable": test_reset_enable();
                default: fail($sformatf("unknown test %s", name));
            endcase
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

    // Track the camera beats after a core reset. The falling edge sees
    // the levels that the next rising edge samples, tready included.
    always @(negedge clk_core) begin
        if (!rst_core_n) begin
            release_beat = '{BEAT_NONE, BEAT_NONE};
            release_beat_cycle = '{-1, -1};
            release_starts = '{0, 0};
            release_cycle = -1;
        end else begin
            if (release_cycle < 0)
                release_cycle = core_cycle;
            for (int camera = 0; camera < 2; camera++) begin
                if (cam_tvalid[camera] === 1'b1 && cam_tready[camera] === 1'b1) begin
                    if (release_beat[camera] == BEAT_NONE) begin
                        release_beat[camera] = cam_tuser[camera] ? BEAT_START : BEAT_INSIDE;
                        release_beat_cycle[camera] = core_cycle;
                    end
                    if (cam_tuser[camera])
                        release_starts[camera]++;
                end
            end
        end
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
        void'($value$plusargs("then=%s", next_test));
        void'($value$plusargs("trial=%d", only_trial));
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

        Bench::run_test(test_name);

        // run the chained tests, a comma-separated list
        for (int start = 0, stop = 0; start < next_test.len(); start = stop + 1) begin
            stop = start;
            while (stop < next_test.len() && next_test.getc(stop) != ",")
                stop++;
            test_name = next_test.substr(start, stop - 1);
            fault_note = "";
            Bench::note($sformatf("test %s", test_name));
            Bench::run_test(test_name);
        end
        fault_note = "";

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
