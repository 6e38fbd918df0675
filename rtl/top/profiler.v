module profiler (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        sensor_clk,
    input  wire        sensor_rst_n,
    input  wire        ctrl_clk,
    input  wire        ctrl_rst_n,
    input  wire [63:0] s_tile_tdata,
    input  wire [4:0]  s_tile_tuser,
    input  wire        s_tile_tvalid,
    output wire        s_tile_tready,
    input  wire        s_tile_tlast,
    input  wire [63:0] s_lead_tdata,
    input  wire        s_lead_tvalid,
    output wire        s_lead_tready,
    input  wire        s_lead_tlast,
    output wire [63:0] m_result_tdata,
    output wire        m_result_tvalid,
    input  wire        m_result_tready,
    output wire        m_result_tlast,
    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out
);

    wire         core_reset_n;
    wire         sensor_reset_n;
    wire         ctrl_reset_n;
    wire         core_request;
    wire         sensor_request;
    wire         ctrl_request;
    wire         core_request_sensor;
    wire         sensor_request_core;

    wire         fifo_write;
    wire [69:0]  fifo_write_data;
    wire [4:0]   fifo_free;
    wire         fifo_read;
    wire [69:0]  fifo_read_data;
    wire         fifo_valid;

    wire         write_valid;
    wire [1:0]   write_bank;
    wire [8:0]   write_address;
    wire [63:0]  write_data;
    wire [1:0]   tile_release;
    wire [1:0]   tile_complete;
    wire [7:0]   tile_sequence;
    wire [7:0]   tile_lost;
    wire         tile_newest;
    wire         tile_dropped;

    wire [3:0]   bank_enable;
    wire [3:0]   bank_write;
    wire [35:0]  bank_address;
    wire [255:0] bank_read_data;

    wire         descriptor_valid;
    wire [54:0]  descriptor_data;
    wire         descriptor_read;

    wire [5:0]   lateral_offset;
    wire [1:0]   pass_limit;
    wire [15:0]  bridge_level;
    wire [15:0]  height_scale;
    wire [15:0]  initial_breakpoints;

    wire [3:0]   engine_busy;
    wire [3:0]   engine_slot;
    wire         dispatch_valid;
    wire [1:0]   dispatch_lane;
    wire         dispatch_slot;
    wire [5:0]   dispatch_column;
    wire [5:0]   dispatch_row;
    wire [53:0]  dispatch_header0;
    wire [53:0]  dispatch_header1;

    wire [3:0]   credit_return;
    wire         order_push;
    wire         order_error;
    wire [1:0]   order_lane;
    wire [15:0]  order_tag;
    wire [3:0]   order_tile;
    wire         order_ready;
    wire         lead_mismatch;
    wire         lead_done;

    wire [255:0] window_data;
    wire [3:0]   window_last;
    wire [3:0]   window_valid;
    wire [3:0]   window_ready;
    wire [255:0] win_data;
    wire [3:0]   win_last;
    wire [3:0]   win_valid;
    wire [3:0]   win_ready;
    wire [255:0] res_data;
    wire [3:0]   res_last;
    wire [3:0]   res_valid;
    wire [3:0]   res_ready;
    wire [255:0] result_data;
    wire [3:0]   result_last;
    wire [3:0]   result_valid;
    wire [3:0]   result_ready;

    // resets
    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .sync_rst_n(core_reset_n)
    );

    reset_sync u_sensor_reset (
        .clk(sensor_clk),
        .rst_n(sensor_rst_n),
        .test_mode(test_mode),
        .sync_rst_n(sensor_reset_n)
    );

    reset_sync u_ctrl_reset (
        .clk(ctrl_clk),
        .rst_n(ctrl_rst_n),
        .test_mode(test_mode),
        .sync_rst_n(ctrl_reset_n)
    );

    // reset requests, asserted and released on the domain's own clock
    sync_bit #(
        .STAGES(2)
    ) u_core_request (
        .clk(core_clk),
        .rst_n(1'b1),
        .d(~core_reset_n),
        .q(core_request)
    );

    sync_bit #(
        .STAGES(2)
    ) u_sensor_request (
        .clk(sensor_clk),
        .rst_n(1'b1),
        .d(~sensor_reset_n),
        .q(sensor_request)
    );

    sync_bit #(
        .STAGES(2)
    ) u_ctrl_request (
        .clk(ctrl_clk),
        .rst_n(1'b1),
        .d(~ctrl_reset_n),
        .q(ctrl_request)
    );

    // height-map input
    tile_input u_tile_input (
        .clk(sensor_clk),
        .rst_n(sensor_reset_n),
        .core_rst_n(core_rst_n),
        .test_mode(test_mode),
        .sensor_request(sensor_request),
        .core_request(core_request_sensor),
        .s_tile_tdata(s_tile_tdata),
        .s_tile_tuser(s_tile_tuser),
        .s_tile_tvalid(s_tile_tvalid),
        .s_tile_tready(s_tile_tready),
        .s_tile_tlast(s_tile_tlast),
        .fifo_write(fifo_write),
        .fifo_write_data(fifo_write_data),
        .fifo_free(fifo_free)
    );

    tile_fifo u_tile_fifo (
        .scan_en(scan_en),
        .sensor_clk(sensor_clk),
        .sensor_request(sensor_request),
        .write(fifo_write),
        .write_data(fifo_write_data),
        .write_free(fifo_free),
        .core_request_sensor(core_request_sensor),
        .core_clk(core_clk),
        .core_request(core_request),
        .core_reset_request(~core_reset_n),
        .read(fifo_read),
        .read_data(fifo_read_data),
        .read_valid(fifo_valid),
        .sensor_request_core(sensor_request_core)
    );

    tile_writer u_tile_writer (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .sensor_request(sensor_request_core),
        .fifo_valid(fifo_valid),
        .fifo_data(fifo_read_data),
        .fifo_read(fifo_read),
        .write_valid(write_valid),
        .write_bank(write_bank),
        .write_address(write_address),
        .write_data(write_data),
        .tile_release(tile_release),
        .tile_complete(tile_complete),
        .tile_sequence(tile_sequence),
        .tile_lost(tile_lost),
        .tile_newest(tile_newest),
        .tile_dropped(tile_dropped)
    );

    // tile banks
    tile_bank u_tile_bank0 (
        .clk(core_clk),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[8:0]),
        .write_data(write_data),
        .read_data(bank_read_data[63:0])
    );

    tile_bank u_tile_bank1 (
        .clk(core_clk),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[17:9]),
        .write_data(write_data),
        .read_data(bank_read_data[127:64])
    );

    tile_bank u_tile_bank2 (
        .clk(core_clk),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .address(bank_address[26:18]),
        .write_data(write_data),
        .read_data(bank_read_data[191:128])
    );

    tile_bank u_tile_bank3 (
        .clk(core_clk),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .address(bank_address[35:27]),
        .write_data(write_data),
        .read_data(bank_read_data[255:192])
    );

    // descriptors and dispatch
    lead_input u_lead_input (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .s_lead_tdata(s_lead_tdata),
        .s_lead_tvalid(s_lead_tvalid),
        .s_lead_tready(s_lead_tready),
        .s_lead_tlast(s_lead_tlast),
        .descriptor_valid(descriptor_valid),
        .descriptor_data(descriptor_data),
        .descriptor_read(descriptor_read)
    );

    dispatcher u_dispatcher (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .descriptor_valid(descriptor_valid),
        .descriptor_data(descriptor_data),
        .descriptor_read(descriptor_read),
        .tile_complete(tile_complete),
        .tile_sequence(tile_sequence),
        .tile_lost(tile_lost),
        .tile_newest(tile_newest),
        .tile_release(tile_release),
        .lateral_offset(lateral_offset),
        .pass_limit(pass_limit),
        .bridge_level(bridge_level),
        .height_scale(height_scale),
        .initial_breakpoints(initial_breakpoints),
        .engine_busy(engine_busy),
        .engine_slot(engine_slot),
        .dispatch_valid(dispatch_valid),
        .dispatch_lane(dispatch_lane),
        .dispatch_slot(dispatch_slot),
        .dispatch_column(dispatch_column),
        .dispatch_row(dispatch_row),
        .dispatch_header0(dispatch_header0),
        .dispatch_header1(dispatch_header1),
        .credit_return(credit_return),
        .order_push(order_push),
        .order_error(order_error),
        .order_lane(order_lane),
        .order_tag(order_tag),
        .order_tile(order_tile),
        .order_ready(order_ready),
        .lead_mismatch(lead_mismatch)
    );

    window_cutter u_window_cutter (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .dispatch_valid(dispatch_valid),
        .dispatch_lane(dispatch_lane),
        .dispatch_slot(dispatch_slot),
        .dispatch_column(dispatch_column),
        .dispatch_row(dispatch_row),
        .dispatch_header0(dispatch_header0),
        .dispatch_header1(dispatch_header1),
        .engine_busy(engine_busy),
        .engine_slot(engine_slot),
        .write_valid(write_valid),
        .write_bank(write_bank),
        .write_address(write_address),
        .bank_enable(bank_enable),
        .bank_write(bank_write),
        .bank_address(bank_address),
        .bank_read_data(bank_read_data),
        .window_data(window_data),
        .window_last(window_last),
        .window_valid(window_valid),
        .window_ready(window_ready)
    );

    // lanes and their link slices
    link_slice u_window_slice0 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(window_data[63:0]),
        .in_last(window_last[0]),
        .in_valid(window_valid[0]),
        .in_ready(window_ready[0]),
        .out_data(win_data[63:0]),
        .out_last(win_last[0]),
        .out_valid(win_valid[0]),
        .out_ready(win_ready[0])
    );

    lane u_lane0 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .win_data(win_data[63:0]),
        .win_valid(win_valid[0]),
        .win_last(win_last[0]),
        .win_ready(win_ready[0]),
        .res_data(res_data[63:0]),
        .res_valid(res_valid[0]),
        .res_last(res_last[0]),
        .res_ready(res_ready[0]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0])
    );

    link_slice u_result_slice0 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(res_data[63:0]),
        .in_last(res_last[0]),
        .in_valid(res_valid[0]),
        .in_ready(res_ready[0]),
        .out_data(result_data[63:0]),
        .out_last(result_last[0]),
        .out_valid(result_valid[0]),
        .out_ready(result_ready[0])
    );

    link_slice u_window_slice1 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(window_data[127:64]),
        .in_last(window_last[1]),
        .in_valid(window_valid[1]),
        .in_ready(window_ready[1]),
        .out_data(win_data[127:64]),
        .out_last(win_last[1]),
        .out_valid(win_valid[1]),
        .out_ready(win_ready[1])
    );

    lane u_lane1 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .win_data(win_data[127:64]),
        .win_valid(win_valid[1]),
        .win_last(win_last[1]),
        .win_ready(win_ready[1]),
        .res_data(res_data[127:64]),
        .res_valid(res_valid[1]),
        .res_last(res_last[1]),
        .res_ready(res_ready[1]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:2]),
        .scan_out(scan_out[3:2])
    );

    link_slice u_result_slice1 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(res_data[127:64]),
        .in_last(res_last[1]),
        .in_valid(res_valid[1]),
        .in_ready(res_ready[1]),
        .out_data(result_data[127:64]),
        .out_last(result_last[1]),
        .out_valid(result_valid[1]),
        .out_ready(result_ready[1])
    );

    link_slice u_window_slice2 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(window_data[191:128]),
        .in_last(window_last[2]),
        .in_valid(window_valid[2]),
        .in_ready(window_ready[2]),
        .out_data(win_data[191:128]),
        .out_last(win_last[2]),
        .out_valid(win_valid[2]),
        .out_ready(win_ready[2])
    );

    lane u_lane2 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .win_data(win_data[191:128]),
        .win_valid(win_valid[2]),
        .win_last(win_last[2]),
        .win_ready(win_ready[2]),
        .res_data(res_data[191:128]),
        .res_valid(res_valid[2]),
        .res_last(res_last[2]),
        .res_ready(res_ready[2]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[5:4]),
        .scan_out(scan_out[5:4])
    );

    link_slice u_result_slice2 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(res_data[191:128]),
        .in_last(res_last[2]),
        .in_valid(res_valid[2]),
        .in_ready(res_ready[2]),
        .out_data(result_data[191:128]),
        .out_last(result_last[2]),
        .out_valid(result_valid[2]),
        .out_ready(result_ready[2])
    );

    link_slice u_window_slice3 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(window_data[255:192]),
        .in_last(window_last[3]),
        .in_valid(window_valid[3]),
        .in_ready(window_ready[3]),
        .out_data(win_data[255:192]),
        .out_last(win_last[3]),
        .out_valid(win_valid[3]),
        .out_ready(win_ready[3])
    );

    lane u_lane3 (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .win_data(win_data[255:192]),
        .win_valid(win_valid[3]),
        .win_last(win_last[3]),
        .win_ready(win_ready[3]),
        .res_data(res_data[255:192]),
        .res_valid(res_valid[3]),
        .res_last(res_last[3]),
        .res_ready(res_ready[3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:6]),
        .scan_out(scan_out[7:6])
    );

    link_slice u_result_slice3 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .in_data(res_data[255:192]),
        .in_last(res_last[3]),
        .in_valid(res_valid[3]),
        .in_ready(res_ready[3]),
        .out_data(result_data[255:192]),
        .out_last(result_last[3]),
        .out_valid(result_valid[3]),
        .out_ready(result_ready[3])
    );

    // results
    result_collector u_result_collector (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .order_push(order_push),
        .order_error(order_error),
        .order_lane(order_lane),
        .order_tag(order_tag),
        .order_tile(order_tile),
        .order_ready(order_ready),
        .result_data(result_data),
        .result_last(result_last),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .m_result_tdata(m_result_tdata),
        .m_result_tvalid(m_result_tvalid),
        .m_result_tready(m_result_tready),
        .m_result_tlast(m_result_tlast),
        .credit_return(credit_return),
        .lead_done(lead_done)
    );

    // registers
    csr u_csr (
        .ctrl_clk(ctrl_clk),
        .ctrl_rst_n(ctrl_reset_n),
        .ctrl_request(ctrl_request),
        .core_clk(core_clk),
        .core_request(core_request),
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
        .lateral_offset(lateral_offset),
        .pass_limit(pass_limit),
        .bridge_level(bridge_level),
        .height_scale(height_scale),
        .initial_breakpoints(initial_breakpoints),
        .tile_dropped(tile_dropped),
        .lead_mismatch(lead_mismatch),
        .lead_done(lead_done)
    );

    // the top chains are stitched at scan insertion
    wire unused_scan_in = &scan_in[11:8];

    assign scan_out[11:8] = 4'd0;

endmodule
