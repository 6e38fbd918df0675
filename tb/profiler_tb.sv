`timescale 1ns/1ps

module profiler_tb;

    localparam OP_END = 0;
    localparam OP_TILE = 1;
    localparam OP_LEADS = 2;
    localparam OP_WAIT_RESULTS = 3;
    localparam OP_WAIT_CORE = 4;
    localparam OP_WRITE = 5;
    localparam OP_READ = 6;
    localparam OP_READY = 7;
    localparam OP_GAPS = 8;
    localparam OP_RESET = 9;
    localparam OP_WAIT_BEAT = 10;
    localparam OP_WAIT_SENT = 11;
    localparam OP_CUT = 12;
    localparam OP_TRAFFIC = 13;
    localparam OP_READ_WRITE = 14;
    localparam OP_TEST_MODE = 16;
    localparam OP_LEAD_COPIES = 17;
    localparam OP_PACE = 18;

    localparam PLAN_SIZE = 1024;
    localparam LEAD_SIZE = 1024;
    localparam RESULT_SIZE = 2048;
    localparam TILE_WORDS = 16384;
    localparam JOB_SIZE = 256;

    localparam ID_VALUE = 32'h534A5001;

    localparam STALL_CYCLES = 20000;
    localparam WATCHDOG_NS = 6000000.0;

    // ports

    reg         core_clk;
    reg         core_rst_n;
    reg         sensor_clk;
    reg         sensor_rst_n;
    reg         ctrl_clk;
    reg         ctrl_rst_n;

    wire [63:0] s_tile_tdata;
    wire [4:0]  s_tile_tuser;
    wire        s_tile_tvalid;
    wire        s_tile_tready;
    wire        s_tile_tlast;

    wire [63:0] s_lead_tdata;
    wire        s_lead_tvalid;
    wire        s_lead_tready;
    wire        s_lead_tlast;

    wire [63:0] m_result_tdata;
    wire        m_result_tvalid;
    reg         m_result_tready;
    wire        m_result_tlast;

    reg  [11:0] s_axil_awaddr;
    reg         s_axil_awvalid;
    wire        s_axil_awready;
    reg  [31:0] s_axil_wdata;
    reg  [3:0]  s_axil_wstrb;
    reg         s_axil_wvalid;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    reg         s_axil_bready;
    reg  [11:0] s_axil_araddr;
    reg         s_axil_arvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    reg         s_axil_rready;

    reg         test_mode;
    reg         scan_en;
    reg  [11:0] scan_in;
    wire [11:0] scan_out;

    profiler dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .sensor_clk(sensor_clk),
        .sensor_rst_n(sensor_rst_n),
        .ctrl_clk(ctrl_clk),
        .ctrl_rst_n(ctrl_rst_n),
        .s_tile_tdata(s_tile_tdata),
        .s_tile_tuser(s_tile_tuser),
        .s_tile_tvalid(s_tile_tvalid),
        .s_tile_tready(s_tile_tready),
        .s_tile_tlast(s_tile_tlast),
        .s_lead_tdata(s_lead_tdata),
        .s_lead_tvalid(s_lead_tvalid),
        .s_lead_tready(s_lead_tready),
        .s_lead_tlast(s_lead_tlast),
        .m_result_tdata(m_result_tdata),
        .m_result_tvalid(m_result_tvalid),
        .m_result_tready(m_result_tready),
        .m_result_tlast(m_result_tlast),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // case data

    reg [103:0] plan [0:PLAN_SIZE-1];
    reg [64:0]  leads [0:LEAD_SIZE-1];
    reg [64:0]  results [0:RESULT_SIZE-1];
    reg [63:0]  tiles [0:TILE_WORDS-1];

    string  test_name;
    integer seed;
    real    core_period;
    real    core_delta;
    real    sensor_delta;
    integer result_total;

    // run state

    integer errors;
    integer core_cycles;
    reg     checking;
    reg     power_on_done;
    reg     finished;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("ERROR at %0.3f ns, core cycle %0d: %0s", $realtime, core_cycles, message);
            if (errors >= 20) begin
                $display("BENCH FAIL (%0d errors)", errors);
                $finish;
            end
        end
    endtask

    // clocks

    initial begin
        core_clk = 1'b0;
        ctrl_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.474;
        end
        core_delta = core_period / 8.0;
        forever begin
            #(core_period / 2.0);
            core_clk = 1'b1;
            ctrl_clk = ~ctrl_clk;
            #(core_period / 2.0);
            core_clk = 1'b0;
        end
    end

    // the sensor clock gets a seed-dependent phase and a small jitter on every half period
    real    sensor_half;
    integer sensor_seed;
    initial begin
        sensor_clk = 1'b0;
        sensor_delta = 1.25;
        if (!$value$plusargs("seed=%d", sensor_seed)) begin
            sensor_seed = 1;
        end
        #(0.013 * ((sensor_seed * 7919 + 17) % 769));
        forever begin
            sensor_half = 4.9 + 0.004 * ($urandom % 51);
            #(sensor_half);
            sensor_clk = 1'b1;
            #(10.0 - sensor_half);
            sensor_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
    end

    // tile driver
    // a job is copies of a run of beats of one library tile; each copy's first beat carries the tile
    // number in s_tile_tuser[3:0] and, unless the job is unmarked, the start of tile in s_tile_tuser[4];
    // every other beat has s_tile_tuser[4] low and random low bits

    integer job_library [0:JOB_SIZE-1];
    integer job_beats [0:JOB_SIZE-1];
    integer job_last [0:JOB_SIZE-1];
    integer job_copies [0:JOB_SIZE-1];
    reg [3:0] job_user [0:JOB_SIZE-1];
    reg       job_marked [0:JOB_SIZE-1];

    integer tile_jobs;
    integer tile_gap_percent;
    reg     tile_cut_enable;
    integer tile_cut_requests;
    integer tile_cut_served;
    integer tile_restart_requests;
    integer tile_restart_served;
    // the sensor front end in reset with the block: it offers nothing
    reg     tile_hold;

    reg         tile_valid;
    reg  [63:0] tile_data;
    reg  [4:0]  tile_user;
    reg         tile_last;
    integer     tile_job;
    integer     tile_beat;
    integer     tile_copy;
    integer     tile_next_job;
    integer     tile_next_beat;
    integer     tile_next_copy;
    integer     tile_gap;
    integer     tile_done;
    integer     tile_accepted;

    assign s_tile_tvalid = tile_valid & sensor_rst_n & ~tile_hold;
    assign s_tile_tdata = tile_data;
    assign s_tile_tuser = tile_user;
    assign s_tile_tlast = tile_last;

    wire tile_take = s_tile_tvalid && s_tile_tready;

    always @(posedge sensor_clk) begin : tile_driver
        integer job;
        integer beat;
        integer copy;
        integer gap;
        reg load;
        if (tile_take) begin
            tile_accepted <= tile_accepted + 1;
            if (tile_beat + 1 == job_beats[tile_job] && tile_copy + 1 == job_copies[tile_job]) begin
                tile_done <= tile_job + 1;
            end
        end
        load = tile_take || !tile_valid;
        job = tile_next_job;
        beat = tile_next_beat;
        copy = tile_next_copy;
        gap = tile_gap;
        if (tile_restart_requests != tile_restart_served) begin
            // a restart drops the job that the reset cut, and offers the next job's first beat at once;
            // s_tile_tvalid is held low meanwhile, so the beat on offer may change
            tile_restart_served <= tile_restart_requests;
            job = (tile_valid ? tile_job : tile_next_job) + 1;
            beat = 0;
            copy = 0;
            gap = 0;
            load = 1'b1;
            tile_done <= job;
        end else if (tile_cut_requests != tile_cut_served && tile_take) begin
            tile_cut_served <= tile_cut_requests;
            if (beat != 0 && job_last[job] > beat + 16) begin
                beat = job_last[job] - 16;
            end
        end
        if (load) begin
            if (gap != 0) begin
                tile_gap <= gap - 1;
                tile_valid <= 1'b0;
                tile_next_job <= job;
                tile_next_beat <= beat;
                tile_next_copy <= copy;
            end else if (job < tile_jobs) begin
                tile_valid <= 1'b1;
                tile_data <= tiles[job_library[job] * 1024 + (beat % 1024)];
                tile_user <= (beat == 0) ? {job_marked[job], job_user[job]} : {1'b0, 4'($urandom)};
                tile_last <= (beat + 1 == job_last[job]);
                tile_job <= job;
                tile_beat <= beat;
                tile_copy <= copy;
                tile_gap <= 0;
                if (beat + 1 == job_beats[job] && copy + 1 < job_copies[job]) begin
                    tile_next_job <= job;
                    tile_next_beat <= 0;
                    tile_next_copy <= copy + 1;
                end else if (beat + 1 == job_beats[job]) begin
                    tile_next_job <= job + 1;
                    tile_next_beat <= 0;
                    tile_next_copy <= 0;
                end else begin
                    tile_next_job <= job;
                    tile_next_beat <= beat + 1;
                    tile_next_copy <= copy;
                end
                if (($urandom % 100) < tile_gap_percent) begin
                    tile_gap <= 1 + $urandom % 4;
                end
            end else begin
                tile_valid <= 1'b0;
                tile_next_job <= job;
                tile_next_beat <= beat;
                tile_next_copy <= copy;
            end
        end
    end

    // after the power-up reset, and after a reset with a restart, the tile on offer must start in the first
    // cycle in which s_tile_tready is high
    reg     start_watch;
    integer start_job;
    integer start_checks;

    always @(posedge sensor_clk) begin
        if (checking && start_watch && !tile_hold && sensor_rst_n && core_rst_n && s_tile_tready) begin
            start_watch <= 1'b0;
            if (tile_jobs > start_job) begin
                start_checks <= start_checks + 1;
                if (!(tile_take && tile_job == start_job && tile_beat == 0 && tile_copy == 0)) begin
                    $display("first cycle with s_tile_tready high: valid %0d, job %0d beat %0d, expected job %0d beat 0",
                             s_tile_tvalid, tile_job, tile_beat, start_job);
                    fail("the tile on offer did not start in the first cycle with s_tile_tready high");
                end
            end
        end
    end

    // lead driver

    // an entry of the leads file is sent lead_copies times in a row
    integer lead_copies [0:LEAD_SIZE-1];
    integer lead_limit;
    integer lead_next;
    integer lead_copy;
    integer lead_sent;
    integer lead_taken;
    integer lead_gap_percent;
    integer lead_gap;
    integer first_lead_cycle;
    reg         lead_valid;
    reg  [63:0] lead_data;
    reg         lead_last;

    assign s_lead_tvalid = lead_valid & core_rst_n;
    assign s_lead_tdata = lead_data;
    assign s_lead_tlast = lead_last;

    wire lead_take = s_lead_tvalid && s_lead_tready;

    always @(posedge core_clk) begin
        if (lead_take) begin
            lead_taken <= lead_taken + 1;
            if (lead_copy == 0) begin
                lead_sent <= lead_sent + 1;
            end
            if (first_lead_cycle < 0) begin
                first_lead_cycle <= core_cycles;
            end
        end
        if (lead_take || !lead_valid) begin
            if (lead_gap != 0) begin
                lead_gap <= lead_gap - 1;
                lead_valid <= 1'b0;
            end else if (lead_copy != 0 || lead_next < lead_limit) begin
                lead_valid <= 1'b1;
                if (lead_copy != 0) begin
                    lead_copy <= lead_copy - 1;
                end else begin
                    lead_data <= leads[lead_next][63:0];
                    lead_last <= leads[lead_next][64];
                    lead_copy <= lead_copies[lead_next] - 1;
                    lead_next <= lead_next + 1;
                end
                if (($urandom % 100) < lead_gap_percent) begin
                    lead_gap <= 1 + $urandom % 6;
                end
            end else begin
                lead_valid <= 1'b0;
            end
        end
    end

    // result ready

    integer ready_mode;
    integer ready_percent;
    integer ready_stretch;

    always @(posedge core_clk) begin
        case (ready_mode)
            0: m_result_tready <= 1'b1;
            1: m_result_tready <= ($urandom % 100) < ready_percent;
            2: m_result_tready <= 1'b0;
            default: begin
                if (ready_stretch == 0) begin
                    m_result_tready <= ~m_result_tready;
                    ready_stretch <= m_result_tready ? 30 + $urandom % 400 : 1 + $urandom % 40;
                end else begin
                    ready_stretch <= ready_stretch - 1;
                end
            end
        endcase
    end

    // result checker

    integer result_pointer;
    integer result_mark;
    integer first_result_cycle;
    integer steady_start_cycle;
    integer steady_end_cycle;
    integer pace_limit;
    integer pace_base;
    integer pace_start_cycle;
    integer pace_spans;
    integer pace_measured;
    reg         result_stalled;
    reg  [63:0] result_held_data;
    reg         result_held_last;
    reg         result_core_was_up;

    task automatic compare_field(input string name, input [63:0] expected, input [63:0] actual,
                                 input integer low, input integer width);
        reg [63:0] mask;
        begin
            mask = (width == 64) ? ~64'd0 : ((64'd1 << width) - 64'd1);
            if (((expected >> low) & mask) != ((actual >> low) & mask)) begin
                $display("  %0s [%0d:%0d]: model %0d (%0h), design %0d (%0h)", name, low + width - 1, low,
                         (expected >> low) & mask, (expected >> low) & mask, (actual >> low) & mask,
                         (actual >> low) & mask);
            end
        end
    endtask

    task automatic report_result(input integer index, input [63:0] expected, input [63:0] actual);
        begin
            $display("MISMATCH result %0d beat %0d, model tag %04h: model %016h, design %016h", index / 2,
                     index % 2, results[index - index % 2][15:0], expected, actual);
            if (index % 2 == 0) begin
                compare_field("lead tag", expected, actual, 0, 16);
                compare_field("tile number", expected, actual, 16, 4);
                compare_field("error", expected, actual, 20, 1);
                compare_field("clamp", expected, actual, 21, 1);
                compare_field("invalid fit", expected, actual, 22, 1);
                compare_field("passes", expected, actual, 23, 3);
                compare_field("wetting angle code", expected, actual, 26, 6);
                compare_field("fillet height", expected, actual, 32, 16);
                compare_field("fillet slope", expected, actual, 48, 16);
            end else begin
                compare_field("b1", expected, actual, 0, 8);
                compare_field("b2", expected, actual, 8, 8);
                compare_field("bridge gap minus", expected, actual, 16, 6);
                compare_field("bridge gap plus", expected, actual, 22, 6);
                compare_field("zero bits", expected, actual, 28, 36);
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (checking) begin
            if (!core_rst_n) begin
                if (m_result_tvalid) begin
                    fail("m_result_tvalid high while core_rst_n is low");
                end
                if (s_lead_tready) begin
                    fail("s_lead_tready high while core_rst_n is low");
                end
                if (result_pointer > result_mark) begin
                    fail("more results before a core reset than the model allows");
                end
                result_pointer <= result_mark;
            end else begin
                if (result_stalled && result_core_was_up) begin
                    if (!m_result_tvalid) begin
                        fail("m_result_tvalid dropped before the beat was taken");
                    end else if (m_result_tdata != result_held_data || m_result_tlast != result_held_last) begin
                        fail("m_result data changed while the beat was held");
                    end
                end
                if (m_result_tvalid && m_result_tready) begin
                    if (result_pointer >= result_total) begin
                        $display("unexpected result beat %016h last %0d", m_result_tdata, m_result_tlast);
                        fail("result beat beyond the model's results");
                    end else begin
                        if (m_result_tdata != results[result_pointer][63:0]) begin
                            report_result(result_pointer, results[result_pointer][63:0], m_result_tdata);
                            fail("result beat differs from the model");
                        end
                        if (m_result_tlast != results[result_pointer][64]) begin
                            fail("m_result_tlast differs from the model");
                        end
                    end
                    if (first_result_cycle < 0) begin
                        first_result_cycle <= core_cycles;
                    end
                    if (result_pointer == 32) begin
                        steady_start_cycle <= core_cycles;
                    end
                    if (result_pointer == 288) begin
                        steady_end_cycle <= core_cycles;
                    end
                    // a stream held to a steady rate, over the same span of its own results
                    if (pace_spans != 0 && result_pointer == pace_base + 32) begin
                        pace_start_cycle <= core_cycles;
                    end
                    if (pace_spans != 0 && result_pointer == pace_base + 288) begin
                        pace_measured <= pace_measured + 1;
                        $display("steady rate %0d cycles a lead from result %0d, held to %0d",
                                 (core_cycles - pace_start_cycle + 127) / 128, pace_base / 2 + 17, pace_limit);
                        if ((core_cycles - pace_start_cycle + 127) / 128 > pace_limit) begin
                            fail("results slower than the steady rate held");
                        end
                    end
                    result_pointer <= result_pointer + 1;
                end
            end
            result_stalled <= m_result_tvalid && !m_result_tready && core_rst_n;
            result_held_data <= m_result_tdata;
            result_held_last <= m_result_tlast;
            result_core_was_up <= core_rst_n;
        end
    end

    // reset checks on the other ports

    // every port's ready and valid must be low 1 ps after its reset falls, and s_tile_tready at every
    // sensor edge while either of its resets is low
    always @(negedge core_rst_n or negedge sensor_rst_n) begin
        #0.001;
        if (checking && s_tile_tready) begin
            fail("s_tile_tready high 1 ps after a sensor or core reset was asserted");
        end
    end

    always @(negedge core_rst_n) begin
        #0.001;
        if (checking && (s_lead_tready || m_result_tvalid)) begin
            fail("s_lead_tready or m_result_tvalid high 1 ps after core_rst_n was asserted");
        end
    end

    always @(negedge ctrl_rst_n) begin
        #0.001;
        if (checking && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
            fail("AXI4-Lite ready or valid high 1 ps after ctrl_rst_n was asserted");
        end
    end

    always @(posedge sensor_clk) begin
        if (checking && s_tile_tready && (!sensor_rst_n || !core_rst_n)) begin
            fail("s_tile_tready high while the sensor or core domain is in reset");
        end
    end

    // AXI4-Lite master

    integer register_delay;
    reg     write_busy;
    reg     read_busy;
    reg         write_response_held;
    reg  [1:0]  held_bresp;
    reg         read_response_held;
    reg  [31:0] held_rdata;
    reg  [1:0]  held_rresp;

    integer write_addresses;
    integer write_data;
    integer write_responses;
    integer read_addresses;
    integer read_responses;

    always @(posedge ctrl_clk) begin
        if (checking) begin
            if (!ctrl_rst_n) begin
                if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
                    fail("AXI4-Lite ready or valid high while ctrl_rst_n is low");
                end
                write_response_held <= 1'b0;
                read_response_held <= 1'b0;
                write_addresses <= 0;
                write_data <= 0;
                write_responses <= 0;
                read_addresses <= 0;
                read_responses <= 0;
            end else begin
                if (write_response_held && (!s_axil_bvalid || s_axil_bresp != held_bresp)) begin
                    fail("write response changed before bready");
                end
                if (read_response_held && (!s_axil_rvalid || s_axil_rdata != held_rdata || s_axil_rresp != held_rresp)) begin
                    fail("read response changed before rready");
                end
                if (s_axil_bvalid && (write_addresses <= write_responses || write_data <= write_responses)) begin
                    fail("write response before its address and data");
                end
                if (s_axil_rvalid && read_addresses <= read_responses) begin
                    fail("read response before its address");
                end
                write_addresses <= write_addresses + (s_axil_awvalid && s_axil_awready);
                write_data <= write_data + (s_axil_wvalid && s_axil_wready);
                write_responses <= write_responses + (s_axil_bvalid && s_axil_bready);
                read_addresses <= read_addresses + (s_axil_arvalid && s_axil_arready);
                read_responses <= read_responses + (s_axil_rvalid && s_axil_rready);
                write_response_held <= s_axil_bvalid && !s_axil_bready;
                held_bresp <= s_axil_bresp;
                read_response_held <= s_axil_rvalid && !s_axil_rready;
                held_rdata <= s_axil_rdata;
                held_rresp <= s_axil_rresp;
            end
        end
    end

    // the master drives on falling core_clk edges, where ctrl_clk never moves, and samples on rising
    // ctrl_clk edges; blocking drives avoid lost updates when two processes share these tasks
    task automatic axil_write(input [11:0] address, input [31:0] data, input [3:0] strobe,
                              output [1:0] response, output aborted);
        integer address_wait;
        integer data_wait;
        integer ready_wait;
        integer cycles;
        reg address_done;
        reg data_done;
        reg response_done;
        reg address_taken;
        reg data_taken;
        reg response_taken;
        begin
            while (write_busy) @(posedge ctrl_clk);
            write_busy = 1'b1;
            address_wait = $urandom % 3;
            data_wait = $urandom % 3;
            ready_wait = (register_delay > 0) ? $urandom % (register_delay + 1) : 0;
            address_done = 1'b0;
            data_done = 1'b0;
            response_done = 1'b0;
            aborted = 1'b0;
            response = 2'b11;
            cycles = 0;
            @(negedge core_clk);
            s_axil_awaddr = address;
            s_axil_wdata = data;
            s_axil_wstrb = strobe;
            while (!response_done && !aborted) begin
                if (!address_done && address_wait == 0) s_axil_awvalid = 1'b1;
                if (!data_done && data_wait == 0) s_axil_wvalid = 1'b1;
                if (address_done && data_done && ready_wait == 0) s_axil_bready = 1'b1;
                @(posedge ctrl_clk);
                cycles = cycles + 1;
                address_taken = s_axil_awvalid && s_axil_awready;
                data_taken = s_axil_wvalid && s_axil_wready;
                response_taken = s_axil_bvalid && s_axil_bready;
                if (!ctrl_rst_n) begin
                    aborted = 1'b1;
                end else begin
                    if (response_taken) begin
                        response = s_axil_bresp;
                    end
                    if (address_wait > 0) address_wait = address_wait - 1;
                    if (data_wait > 0) data_wait = data_wait - 1;
                    if (address_done && data_done && ready_wait > 0) ready_wait = ready_wait - 1;
                end
                @(negedge core_clk);
                if (!aborted) begin
                    if (address_taken) begin
                        address_done = 1'b1;
                        s_axil_awvalid = 1'b0;
                    end
                    if (data_taken) begin
                        data_done = 1'b1;
                        s_axil_wvalid = 1'b0;
                    end
                    if (response_taken) begin
                        response_done = 1'b1;
                        s_axil_bready = 1'b0;
                    end
                end
                if (cycles > 2000) begin
                    fail("AXI4-Lite write never completed");
                    aborted = 1'b1;
                end
            end
            if (aborted) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                s_axil_bready = 1'b0;
            end
            write_busy = 1'b0;
        end
    endtask

    task automatic axil_read(input [11:0] address, output [31:0] data, output [1:0] response,
                             output aborted);
        integer ready_wait;
        integer cycles;
        reg address_done;
        reg response_done;
        reg address_taken;
        reg response_taken;
        begin
            while (read_busy) @(posedge ctrl_clk);
            read_busy = 1'b1;
            ready_wait = (register_delay > 0) ? $urandom % (register_delay + 1) : 0;
            address_done = 1'b0;
            response_done = 1'b0;
            aborted = 1'b0;
            data = 32'd0;
            response = 2'b11;
            cycles = 0;
            @(negedge core_clk);
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            while (!response_done && !aborted) begin
                if (address_done && ready_wait == 0) s_axil_rready = 1'b1;
                @(posedge ctrl_clk);
                cycles = cycles + 1;
                address_taken = s_axil_arvalid && s_axil_arready;
                response_taken = s_axil_rvalid && s_axil_rready;
                if (!ctrl_rst_n) begin
                    aborted = 1'b1;
                end else begin
                    if (response_taken) begin
                        data = s_axil_rdata;
                        response = s_axil_rresp;
                    end
                    if (address_done && ready_wait > 0) ready_wait = ready_wait - 1;
                end
                @(negedge core_clk);
                if (!aborted) begin
                    if (address_taken) begin
                        address_done = 1'b1;
                        s_axil_arvalid = 1'b0;
                    end
                    if (response_taken) begin
                        response_done = 1'b1;
                        s_axil_rready = 1'b0;
                    end
                end
                if (cycles > 2000) begin
                    fail("AXI4-Lite read never completed");
                    aborted = 1'b1;
                end
            end
            if (aborted) begin
                s_axil_arvalid = 1'b0;
                s_axil_rready = 1'b0;
            end
            read_busy = 1'b0;
        end
    endtask

    task automatic check_read(input [11:0] address, input [31:0] expected, input [1:0] expected_response);
        reg [31:0] data;
        reg [1:0] response;
        reg aborted;
        begin
            axil_read(address, data, response, aborted);
            if (aborted) begin
                fail("register read aborted by a reset");
            end else if (data !== expected || response !== expected_response) begin
                $display("register %03h: model %08h resp %0d, design %08h resp %0d", address, expected,
                         expected_response, data, response);
                fail("register read differs from the model");
            end
        end
    endtask

    task automatic check_write(input [11:0] address, input [31:0] data, input [3:0] strobe,
                               input [1:0] expected_response);
        reg [1:0] response;
        reg aborted;
        begin
            axil_write(address, data, strobe, response, aborted);
            if (aborted) begin
                fail("register write aborted by a reset");
            end else if (response !== expected_response) begin
                $display("register %03h write: model resp %0d, design resp %0d", address, expected_response,
                         response);
                fail("register write response differs from the model");
            end
        end
    endtask

    // background register traffic, stopped by a ctrl reset

    reg        traffic_on;
    reg [31:0] traffic_value;

    initial begin : traffic
        reg [31:0] data;
        reg [1:0] response;
        reg aborted;
        traffic_on = 1'b0;
        forever begin
            wait (traffic_on);
            axil_read(12'h000, data, response, aborted);
            if (!aborted && (data !== ID_VALUE || response !== 2'b00)) begin
                fail("ID read during traffic differs");
            end
            if (traffic_on && !aborted) begin
                axil_write(12'h028, traffic_value, 4'hF, response, aborted);
                if (!aborted && response !== 2'b00) begin
                    fail("write during traffic got an error response");
                end
            end
            if (aborted) begin
                traffic_on = 1'b0;
            end
            repeat ($urandom % 4) @(posedge ctrl_clk);
        end
    end

    // resets

    task automatic align_to_ctrl;
        begin
            @(posedge core_clk);
            if (!ctrl_clk) begin
                @(posedge core_clk);
            end
        end
    endtask

    task automatic release_ctrl_and_read;
        begin
            ctrl_rst_n = 1'b1;
            check_read(12'h000, ID_VALUE, 2'b00);
        end
    endtask

    // mask: 1 core, 2 sensor, 4 ctrl; 8 the sensor front end resets with the block, drops the tile that
    // the reset cuts and offers the next one from the release of the last of the core and sensor resets
    task automatic apply_reset(input [3:0] mask, input integer extra, input integer mark, input integer preload,
                               input integer start);
        begin
            if (mask[2]) begin
                align_to_ctrl;
                #(core_delta);
            end else if (mask[0]) begin
                @(posedge core_clk);
                #(core_delta);
            end else begin
                @(posedge sensor_clk);
                #(sensor_delta);
            end
            if (mask[2]) begin
                traffic_on = 1'b0;
                ctrl_rst_n = 1'b0;
            end
            if (mask[0]) begin
                result_mark = mark;
                core_rst_n = 1'b0;
            end
            if (mask[1]) begin
                sensor_rst_n = 1'b0;
            end
            if (mask[3]) begin
                tile_hold = 1'b1;
                tile_restart_requests = tile_restart_requests + 1;
                start_job = start;
                start_watch = 1'b1;
            end else if ((mask[0] || mask[1]) && tile_cut_enable) begin
                tile_cut_requests = tile_cut_requests + 1;
            end
            lead_limit = lead_limit + preload;
            fork
                begin
                    if (mask[0]) begin
                        repeat (32 + extra) @(posedge core_clk);
                        #(core_delta);
                        core_rst_n = 1'b1;
                        if (sensor_rst_n) tile_hold = 1'b0;
                    end
                end
                begin
                    if (mask[1]) begin
                        repeat (32 + extra) @(posedge sensor_clk);
                        #(sensor_delta);
                        sensor_rst_n = 1'b1;
                        if (core_rst_n) tile_hold = 1'b0;
                    end
                end
                begin
                    if (mask[2]) begin
                        repeat (8 + extra) @(posedge ctrl_clk);
                        #(core_delta);
                        release_ctrl_and_read;
                    end
                end
            join
        end
    endtask

    // power-on reset: all three together at their minimum lengths
    initial begin
        core_rst_n = 1'b1;
        sensor_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        power_on_done = 1'b0;
        #1.0;
        core_rst_n = 1'b0;
        sensor_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        fork
            begin
                repeat (32) @(posedge core_clk);
                #(core_delta);
                core_rst_n = 1'b1;
            end
            begin
                repeat (32) @(posedge sensor_clk);
                #(sensor_delta);
                sensor_rst_n = 1'b1;
            end
            begin
                repeat (8) @(posedge ctrl_clk);
                #(core_delta);
                ctrl_rst_n = 1'b1;
            end
            begin
                repeat (2) @(posedge core_clk);
                @(posedge sensor_clk);
                checking = 1'b1;
            end
        join
        power_on_done = 1'b1;
    end

    // waits

    task automatic wait_core(input integer cycles);
        begin
            repeat (cycles) @(posedge core_clk);
        end
    endtask

    task automatic wait_results(input integer target);
        integer last_pointer;
        integer idle;
        begin
            last_pointer = result_pointer;
            idle = 0;
            while (result_pointer < target && idle < STALL_CYCLES) begin
                @(posedge core_clk);
                if (result_pointer != last_pointer) begin
                    last_pointer = result_pointer;
                    idle = 0;
                end else begin
                    idle = idle + 1;
                end
            end
            if (result_pointer < target) begin
                $display("waiting for result beat %0d of %0d, %0d descriptors sent, %0d tile jobs done",
                         result_pointer, target, lead_sent, tile_done);
                fail("results stalled");
                $display("BENCH FAIL (%0d errors)", errors);
                $finish;
            end
        end
    endtask

    task automatic wait_sent(input [1:0] streams);
        integer idle;
        integer progress;
        integer last_progress;
        begin
            idle = 0;
            last_progress = -1;
            while (idle < STALL_CYCLES && ((streams[0] && tile_done < tile_jobs)
                                          || (streams[1] && lead_sent < lead_limit))) begin
                @(posedge core_clk);
                progress = tile_accepted + lead_taken;
                if (progress != last_progress) begin
                    last_progress = progress;
                    idle = 0;
                end else begin
                    idle = idle + 1;
                end
            end
            if (idle >= STALL_CYCLES) begin
                $display("tile jobs %0d of %0d, descriptors %0d of %0d", tile_done, tile_jobs, lead_sent,
                         lead_limit);
                fail("streams stalled");
                $display("BENCH FAIL (%0d errors)", errors);
                $finish;
            end
        end
    endtask

    task automatic wait_beat(input integer job, input integer beat, input integer cycles, input integer clock);
        integer idle;
        begin
            idle = 0;
            @(posedge sensor_clk);
            while (!(tile_take && tile_job == job && tile_beat == beat) && idle < 4 * STALL_CYCLES) begin
                @(posedge sensor_clk);
                idle = idle + 1;
            end
            if (idle >= 4 * STALL_CYCLES) begin
                fail("tile beat never accepted");
            end
            if (clock == 0) begin
                repeat (cycles) @(posedge core_clk);
            end else begin
                repeat (cycles) @(posedge sensor_clk);
            end
        end
    endtask

    task automatic read_write_race(input [11:0] address, input [31:0] data, input [31:0] old_value);
        reg [31:0] value;
        reg [1:0] read_response;
        reg [1:0] write_response;
        reg read_aborted;
        reg write_aborted;
        begin
            @(posedge ctrl_clk);
            fork
                axil_write(address, data, 4'hF, write_response, write_aborted);
                axil_read(address, value, read_response, read_aborted);
            join
            // which of the two completes first is free, so either value is right
            if (value !== old_value && value !== data) begin
                $display("register %03h: read %08h during a write of %08h over %08h", address, value, data,
                         old_value);
                fail("read beside a write returned neither value");
            end
        end
    endtask

    // plan

    integer pc;
    reg [103:0] step;
    reg [7:0] code;
    reg [31:0] argument_a;
    reg [31:0] argument_b;
    reg [31:0] argument_c;

    initial begin : watchdog
        #(WATCHDOG_NS);
        $display("watchdog expired at plan step %0d", pc);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

    initial begin : main
        integer index;
        errors = 0;
        checking = 1'b0;
        finished = 1'b0;
        core_cycles = 0;
        tile_jobs = 0;
        tile_gap_percent = 0;
        tile_cut_enable = 1'b0;
        tile_cut_requests = 0;
        tile_cut_served = 0;
        tile_restart_requests = 0;
        tile_restart_served = 0;
        tile_hold = 1'b0;
        start_watch = 1'b1;
        start_job = 0;
        start_checks = 0;
        tile_valid = 1'b0;
        tile_data = 64'd0;
        tile_user = 5'd0;
        tile_last = 1'b0;
        tile_job = 0;
        tile_beat = 0;
        tile_copy = 0;
        tile_next_job = 0;
        tile_next_beat = 0;
        tile_next_copy = 0;
        tile_gap = 0;
        tile_done = 0;
        tile_accepted = 0;
        lead_limit = 0;
        lead_next = 0;
        lead_copy = 0;
        lead_sent = 0;
        lead_taken = 0;
        lead_gap_percent = 0;
        lead_gap = 0;
        lead_valid = 1'b0;
        lead_data = 64'd0;
        lead_last = 1'b0;
        first_lead_cycle = -1;
        ready_mode = 0;
        ready_percent = 100;
        ready_stretch = 0;
        m_result_tready = 1'b0;
        result_pointer = 0;
        result_mark = 0;
        first_result_cycle = -1;
        steady_start_cycle = -1;
        steady_end_cycle = -1;
        pace_limit = 0;
        pace_base = 0;
        pace_start_cycle = 0;
        pace_spans = 0;
        pace_measured = 0;
        result_stalled = 1'b0;
        result_held_data = 64'd0;
        result_held_last = 1'b0;
        result_core_was_up = 1'b0;
        register_delay = 0;
        write_busy = 1'b0;
        read_busy = 1'b0;
        write_addresses = 0;
        write_data = 0;
        write_responses = 0;
        read_addresses = 0;
        read_responses = 0;
        write_response_held = 1'b0;
        read_response_held = 1'b0;
        held_bresp = 2'b00;
        held_rdata = 32'd0;
        held_rresp = 2'b00;
        traffic_value = 32'd0;
        s_axil_awaddr = 12'd0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'd0;
        s_axil_wstrb = 4'd0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = 12'd0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 12'd0;
        pc = 0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (index = 0; index < PLAN_SIZE; index = index + 1) plan[index] = 104'd0;
        for (index = 0; index < RESULT_SIZE; index = index + 1) results[index] = 65'd0;
        for (index = 0; index < LEAD_SIZE; index = index + 1) lead_copies[index] = 1;
        $readmemh("tests/cases/tiles.hex", tiles);
        $readmemh({"tests/cases/", test_name, "_plan.hex"}, plan);
        $readmemh({"tests/cases/", test_name, "_leads.hex"}, leads);
        $readmemh({"tests/cases/", test_name, "_results.hex"}, results);
        result_total = 0;
        for (index = 0; index < PLAN_SIZE; index = index + 1) begin
            if (plan[index][103:96] == OP_END && result_total == 0) begin
                result_total = plan[index][95:64];
            end
        end
        $display("test %0s seed %0d core period %0.3f ns, %0d result beats expected", test_name, seed,
                 core_period, result_total);

        while (!finished) begin
            step = plan[pc];
            code = step[103:96];
            argument_a = step[95:64];
            argument_b = step[63:32];
            argument_c = step[31:0];
            pc = pc + 1;
            // the stream settings and the first tiles are taken during the power-up reset, so that the
            // first tile is on offer from the first cycle in which s_tile_tready is high
            if (code != OP_TILE && code != OP_READY && code != OP_GAPS && code != OP_CUT && !power_on_done) begin
                wait (power_on_done);
            end
            case (code)
                OP_TILE: begin
                    job_library[tile_jobs] = {16'd0, argument_a[15:0]};
                    job_copies[tile_jobs] = {16'd0, argument_a[31:16]} + 1;
                    job_beats[tile_jobs] = argument_b;
                    job_last[tile_jobs] = {16'd0, argument_c[15:0]};
                    job_user[tile_jobs] = argument_c[19:16];
                    job_marked[tile_jobs] = !argument_c[20];
                    tile_jobs = tile_jobs + 1;
                end
                OP_LEADS: lead_limit = lead_limit + argument_a;
                OP_LEAD_COPIES: begin
                    lead_copies[lead_limit] = argument_a;
                    lead_limit = lead_limit + 1;
                end
                OP_WAIT_RESULTS: wait_results(argument_a);
                OP_WAIT_CORE: wait_core(argument_a);
                OP_WRITE: check_write(argument_a[11:0], argument_b, argument_c[3:0], argument_c[5:4]);
                OP_READ: check_read(argument_a[11:0], argument_b, argument_c[5:4]);
                OP_READY: begin
                    ready_mode = argument_a;
                    ready_percent = argument_b;
                end
                OP_GAPS: begin
                    tile_gap_percent = argument_a;
                    lead_gap_percent = argument_b;
                    register_delay = argument_c;
                end
                OP_RESET: apply_reset(argument_a[3:0], {16'd0, argument_b[15:0]}, {8'd0, argument_c[23:0]},
                                      {24'd0, argument_c[31:24]}, {16'd0, argument_b[31:16]});
                OP_WAIT_BEAT: wait_beat(argument_a, {16'd0, argument_b[15:0]}, {16'd0, argument_b[31:16]},
                                        argument_c);
                OP_WAIT_SENT: wait_sent(argument_a[1:0]);
                OP_CUT: tile_cut_enable = argument_a[0];
                OP_TRAFFIC: begin
                    traffic_value = argument_b;
                    traffic_on = argument_a[0];
                    if (!argument_a[0]) begin
                        while (write_busy || read_busy) @(posedge ctrl_clk);
                    end
                end
                OP_PACE: begin
                    pace_limit = argument_a;
                    pace_base = argument_b;
                    pace_spans = pace_spans + 1;
                end
                OP_READ_WRITE: read_write_race(argument_a[11:0], argument_b, argument_c);
                OP_TEST_MODE: begin
                    @(negedge core_clk);
                    test_mode = argument_a[0];
                    scan_en = 1'b0;
                end
                OP_END: begin
                    wait_results(argument_a);
                    wait_core(500);
                    finished = 1'b1;
                end
                default: begin
                    fail("unknown plan step");
                    finished = 1'b1;
                end
            endcase
        end

        $display("%0d tile starts checked in the first cycle with s_tile_tready high", start_checks);
        $display("FIGURE cycles %0d", core_cycles);
        if (steady_end_cycle > 0) begin
            $display("FIGURE cycles_per_lead %0d", (steady_end_cycle - steady_start_cycle + 127) / 128);
        end
        if (first_result_cycle >= 0 && first_lead_cycle >= 0 && test_name == "workload") begin
            $display("FIGURE first_result_cycles %0d", first_result_cycle - first_lead_cycle);
        end
        if (pace_measured != pace_spans) begin
            fail("a stream held to a steady rate ended before its 145th result");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
