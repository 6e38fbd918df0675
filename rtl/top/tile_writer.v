module tile_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sensor_request,
    input  wire        fifo_valid,
    input  wire [69:0] fifo_data,
    output wire        fifo_read,
    output reg         write_valid,
    output reg  [1:0]  write_bank,
    output reg  [8:0]  write_address,
    output reg  [63:0] write_data,
    input  wire [1:0]  tile_release,
    output reg  [1:0]  tile_complete,
    output wire [7:0]  tile_sequence,
    output wire [7:0]  tile_lost,
    output reg         tile_newest,
    output reg         tile_dropped
);

    reg [9:0]  count;
    reg        slot;
    reg [1:0]  used;
    reg [3:0]  sequence0;
    reg [3:0]  sequence1;
    reg [3:0]  lost_count;
    reg [3:0]  lost0;
    reg [3:0]  lost1;
    reg [3:0]  previous;
    reg        previous_valid;
    reg [63:0] beat;

    wire start = (count == 10'd0);
    wire free_slot = used[0];
    wire slot_free = ~(used[0] & used[1]);
    wire current_slot = start ? free_slot : slot;
    wire marked = fifo_data[69];
    wire last = fifo_data[68];
    wire final_beat = (count == 10'd1023);
    wire tile_end = last | final_beat;
    wire tile_good = last & final_beat;

    // A marked beat inside a tile drops that tile and is left in the fifo, so that it
    // starts the next tile from the following cycle, into a free slot like any other.
    wire restart = fifo_valid & ~start & marked;
    wire drop = restart | (fifo_read & tile_end & ~tile_good);
    // a sensor reset aborts the tile being written, which is lost like a dropped one
    wire cut = sensor_request & ~start;

    // Tiles lost just ahead of a complete tile: after an earlier complete tile, the gap
    // between the two sequence numbers, which also holds tiles whose start never reached
    // this writer; before one, the tiles dropped or cut here. Modulo 16 like the numbers.
    wire [3:0] sequence_now = slot ? sequence1 : sequence0;
    wire [3:0] lost_now = previous_valid ? sequence_now - previous - 4'd1 : lost_count;

    // a tile starts only into a free slot
    assign fifo_read = fifo_valid & (start ? slot_free : ~marked);
    assign tile_sequence = {sequence1, sequence0};
    assign tile_lost = {lost1, lost0};

    // beat register, then the bank write register behind the arbiter
    wire beat_clk;
    wire data_clk;

    clock_gate u_beat_gate (
        .clk(clk),
        .enable(fifo_read),
        .scan_en(scan_en),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk) begin
        beat <= fifo_data[63:0];
    end

    clock_gate u_data_gate (
        .clk(clk),
        .enable(write_valid),
        .scan_en(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        write_data <= beat;
    end

    // bank b holds rows with row mod 4 = b
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_bank <= 2'd0;
            write_address <= 9'd0;
        end else begin
            write_valid <= fifo_read;
            if (fifo_read) begin
                write_bank <= count[5:4];
                write_address <= {current_slot, count[9:6], count[3:0]};
            end
        end
    end

    // slot ownership
    // a tile is complete as its last beat leaves the fifo, and that beat reaches
    // its bank a cycle later, ahead of any read of the slot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 10'd0;
            slot <= 1'b0;
            used <= 2'b00;
            tile_complete <= 2'b00;
            tile_newest <= 1'b0;
            tile_dropped <= 1'b0;
            sequence0 <= 4'd0;
            sequence1 <= 4'd0;
            lost_count <= 4'd0;
            lost0 <= 4'd0;
            lost1 <= 4'd0;
            previous <= 4'd0;
            previous_valid <= 1'b0;
        end else begin
            tile_dropped <= drop;

            // tiles dropped or cut since the last complete tile
            if (drop | cut) begin
                lost_count <= lost_count + 4'd1;
            end

            if (sensor_request) begin
                count <= 10'd0;
                if (!start) begin
                    used[slot] <= 1'b0;
                end
            end else if (restart) begin
                count <= 10'd0;
                used[slot] <= 1'b0;
            end else if (fifo_read) begin
                if (start) begin
                    slot <= free_slot;
                    used[free_slot] <= 1'b1;
                    if (free_slot) begin
                        sequence1 <= fifo_data[67:64];
                    end else begin
                        sequence0 <= fifo_data[67:64];
                    end
                end
                if (tile_end) begin
                    count <= 10'd0;
                end else begin
                    count <= count + 10'd1;
                end
                if (tile_good) begin
                    tile_complete[current_slot] <= 1'b1;
                    tile_newest <= current_slot;
                    lost_count <= 4'd0;
                    previous <= sequence_now;
                    previous_valid <= 1'b1;
                    if (current_slot) begin
                        lost1 <= lost_now;
                    end else begin
                        lost0 <= lost_now;
                    end
                end else if (tile_end) begin
                    used[current_slot] <= 1'b0;
                end
            end
            if (tile_release[0]) begin
                used[0] <= 1'b0;
                tile_complete[0] <= 1'b0;
            end
            if (tile_release[1]) begin
                used[1] <= 1'b0;
                tile_complete[1] <= 1'b0;
            end
        end
    end

endmodule
