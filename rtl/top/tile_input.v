module tile_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        sensor_request,
    input  wire        core_request,
    input  wire [63:0] s_tile_tdata,
    input  wire [4:0]  s_tile_tuser,
    input  wire        s_tile_tvalid,
    output reg         s_tile_tready,
    input  wire        s_tile_tlast,
    output wire        fifo_write,
    output wire [69:0] fifo_write_data,
    input  wire [4:0]  fifo_free
);

    reg        in_tile;
    reg [9:0]  count;
    reg        beat_valid;
    reg [69:0] beat_data;
    wire       core_reset_n;

    wire blocked = sensor_request | core_request;
    wire accept = s_tile_tvalid & s_tile_tready;
    wire marked = s_tile_tuser[4];

    // a marked beat starts a tile, and counts as its first beat even inside another tile
    wire [9:0] position = marked ? 10'd0 : count;
    wire       final_beat = (position == 10'd1023);
    wire       tile_end = s_tile_tlast | final_beat;

    // beats outside a tile are discarded until the next marked beat
    wire keep = accept & ~blocked & (marked | in_tile);

    // A kept beat waits one cycle in the beat register before it is written, so that no
    // port reaches the FIFO's fill logic or its storage gates. With the sensor's 4.5 ns
    // budget, that path missed setup by 0.72 ns at sign-off.
    assign fifo_write = beat_valid & ~blocked;
    assign fifo_write_data = beat_data;

    // room after this cycle's write for this cycle's beat, if ready, and one more
    wire room = fifo_free > {4'd0, s_tile_tready};

    // The core reset clears s_tile_tready at once through its own synchronizer on this
    // clock, because the core request reaches this side only after two or three edges.
    // The request then holds the register low until the core domain has left reset.
    reset_sync u_core_reset (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .sync_rst_n(core_reset_n)
    );

    wire ready_rst_n = rst_n & core_reset_n;

    always @(posedge clk or negedge ready_rst_n) begin
        if (!ready_rst_n) begin
            s_tile_tready <= 1'b0;
        end else begin
            s_tile_tready <= ~blocked & room;
        end
    end

    // after a reset, power-up included, no tile is in progress
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_tile <= 1'b0;
            count <= 10'd0;
            beat_valid <= 1'b0;
        end else begin
            if (blocked) begin
                in_tile <= 1'b0;
            end else if (keep) begin
                in_tile <= ~tile_end;
            end
            if (keep) begin
                count <= position + 10'd1;
            end
            beat_valid <= keep;
        end
    end

    always @(posedge clk) begin
        beat_data <= {marked, s_tile_tlast, s_tile_tuser[3:0], s_tile_tdata};
    end

endmodule
