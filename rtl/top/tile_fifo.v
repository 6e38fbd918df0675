module tile_fifo (
    input  wire        scan_en,
    input  wire        sensor_clk,
    input  wire        sensor_request,
    input  wire        write,
    input  wire [69:0] write_data,
    output wire [4:0]  write_free,
    output wire        core_request_sensor,
    input  wire        core_clk,
    input  wire        core_request,
    input  wire        core_reset_request,
    input  wire        read,
    output wire [69:0] read_data,
    output wire        read_valid,
    output wire        sensor_request_core
);

    reg  [4:0] write_binary;
    reg  [4:0] write_gray;
    reg  [4:0] read_binary;
    reg  [4:0] read_gray;
    wire [4:0] write_gray_core;
    wire [4:0] read_gray_sensor;
    wire [16*70-1:0] storage;

    // reset requests into the other domain
    // the core request is taken from the reset itself, not from its
    // core-side copy, so that s_tile_tready falls within two sensor edges
    sync_bit #(
        .STAGES(2)
    ) u_sensor_request_sync (
        .clk(core_clk),
        .rst_n(1'b1),
        .d(sensor_request),
        .q(sensor_request_core)
    );

    sync_bit #(
        .STAGES(2)
    ) u_core_request_sync (
        .clk(sensor_clk),
        .rst_n(1'b1),
        .d(core_reset_request),
        .q(core_request_sensor)
    );

    // gray pointers into the other domain
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : pointer_sync
            sync_bit #(
                .STAGES(4)
            ) u_write_sync (
                .clk(core_clk),
                .rst_n(1'b1),
                .d(write_gray[bit_index]),
                .q(write_gray_core[bit_index])
            );

            sync_bit #(
                .STAGES(4)
            ) u_read_sync (
                .clk(sensor_clk),
                .rst_n(1'b1),
                .d(read_gray[bit_index]),
                .q(read_gray_sensor[bit_index])
            );
        end
    endgenerate

    // write side
    wire [4:0] write_binary_next = write_binary + {4'd0, write};
    wire [4:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[4:1]};
    wire [4:0] read_binary_sensor;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : pointer_binary
            assign read_binary_sensor[bit_index] = ^read_gray_sensor[4:bit_index];
        end
    endgenerate

    // free entries after this cycle's write
    assign write_free = 5'd16 - (write_binary_next - read_binary_sensor);

    // pointers read across domains are cleared only by synchronized requests
    always @(posedge sensor_clk) begin
        if (sensor_request | core_request_sensor) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
        end
    end

    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1) begin : entry
            localparam [3:0] INDEX = entry_index;

            wire       entry_clk;
            reg [69:0] word;

            clock_gate u_gate (
                .clk(sensor_clk),
                .enable(write & (write_binary[3:0] == INDEX)),
                .scan_en(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= write_data;
            end

            assign storage[entry_index*70 +: 70] = word;
        end
    endgenerate

    // read side
    wire [4:0] read_binary_next = read_binary + {4'd0, read};

    assign read_valid = (read_gray != write_gray_core) & ~core_request & ~sensor_request_core;
    assign read_data = storage[read_binary[3:0]*70 +: 70];

    always @(posedge core_clk) begin
        if (core_request | sensor_request_core) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
        end
    end

endmodule
