module dispatcher (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        descriptor_valid,
    input  wire [54:0] descriptor_data,
    output wire        descriptor_read,
    input  wire [1:0]  tile_complete,
    input  wire [7:0]  tile_sequence,
    input  wire [7:0]  tile_lost,
    input  wire        tile_newest,
    output wire [1:0]  tile_release,
    input  wire [5:0]  lateral_offset,
    input  wire [1:0]  pass_limit,
    input  wire [15:0] bridge_level,
    input  wire [15:0] height_scale,
    input  wire [15:0] initial_breakpoints,
    input  wire [3:0]  engine_busy,
    input  wire [3:0]  engine_slot,
    output wire        dispatch_valid,
    output wire [1:0]  dispatch_lane,
    output wire        dispatch_slot,
    output wire [5:0]  dispatch_column,
    output wire [5:0]  dispatch_row,
    output wire [53:0] dispatch_header0,
    output wire [53:0] dispatch_header1,
    input  wire [3:0]  credit_return,
    output wire        order_push,
    output wire        order_error,
    output wire [1:0]  order_lane,
    output wire [15:0] order_tag,
    output wire [3:0]  order_tile,
    input  wire        order_ready,
    output reg         lead_mismatch
);

    function [5:0] window_origin;
        input [5:0] pixel;
        begin
            if (pixel < 6'd16) begin
                window_origin = 6'd0;
            end else if (pixel > 6'd48) begin
                window_origin = 6'd32;
            end else begin
                window_origin = pixel - 6'd16;
            end
        end
    endfunction

    reg        current_valid;
    reg [54:0] current;
    reg [1:0]  closed;
    reg [1:0]  last_lane;
    reg [1:0]  credit0;
    reg [1:0]  credit1;
    reg [1:0]  credit2;
    reg [1:0]  credit3;

    wire [9:0]  center_column = current[9:0];
    wire [9:0]  center_row = current[19:10];
    wire [7:0]  angle = current[27:20];
    wire [5:0]  length = current[33:28];
    wire [15:0] tag = current[49:34];
    wire [3:0]  tile_number = current[53:50];
    wire        tile_last = current[54];

    // oldest complete tile that is still open
    wire [1:0] open_slot = tile_complete & ~closed;
    wire       older_slot = (&tile_complete) ? ~tile_newest : tile_complete[1];
    wire       tile_valid = |open_slot;
    wire       tile_slot = open_slot[older_slot] ? older_slot : ~older_slot;

    // descriptor number minus each slot's tile number, modulo 16, where the tiles lost just ahead
    // of a tile also count as older; both slots are compared so that the slot choice comes last
    wire [3:0] distance0 = tile_number - tile_sequence[3:0];
    wire [3:0] distance1 = tile_number - tile_sequence[7:4];
    wire [4:0] reach0 = {1'b0, distance0} + {1'b0, tile_lost[3:0]};
    wire [4:0] reach1 = {1'b0, distance1} + {1'b0, tile_lost[7:4]};
    wire [1:0] same = {distance1 == 4'd0, distance0 == 4'd0};
    wire [1:0] older = {distance1[3] | reach1[4], distance0[3] | reach0[4]};
    wire       same_tile = same[tile_slot];
    wire       older_tile = older[tile_slot];
    wire       newer_tile = ~older_tile & ~same_tile;
    wire       has_length = (length != 6'd0);
    wire       ready = current_valid & tile_valid;

    // lane choice, round robin over lanes with a credit and an idle engine
    wire [3:0] available;
    wire [1:0] lane_next1 = last_lane + 2'd1;
    wire [1:0] lane_next2 = last_lane + 2'd2;
    wire [1:0] lane_next3 = last_lane + 2'd3;
    wire [1:0] lane;
    wire       lane_found = |available;

    assign available[0] = (credit0 != 2'd0) & ~engine_busy[0];
    assign available[1] = (credit1 != 2'd0) & ~engine_busy[1];
    assign available[2] = (credit2 != 2'd0) & ~engine_busy[2];
    assign available[3] = (credit3 != 2'd0) & ~engine_busy[3];
    assign lane = available[lane_next1] ? lane_next1 : available[lane_next2] ? lane_next2 : available[lane_next3] ? lane_next3 : last_lane;

    // outcome
    wire dispatch = ready & same_tile & has_length & lane_found & order_ready;
    wire error_result = ready & older_tile & has_length & order_ready;
    wire consume_same = same_tile & (~has_length | (lane_found & order_ready));
    wire consume_older = older_tile & (~has_length | order_ready);
    wire consume = ready & (consume_same | consume_older);
    wire close = (consume & same_tile & tile_last) | (ready & newer_tile);

    assign descriptor_read = descriptor_valid & (~current_valid | consume);

    // window placement, where the relative center stays below 32 pixels so nine bits hold it
    wire [5:0] origin_column = window_origin(center_column[9:4]);
    wire [5:0] origin_row = window_origin(center_row[9:4]);
    wire [8:0] relative_column = center_column[8:0] - {origin_column[4:0], 4'd0};
    wire [8:0] relative_row = center_row[8:0] - {origin_row[4:0], 4'd0};

    assign dispatch_valid = dispatch;
    assign dispatch_lane = lane;
    assign dispatch_slot = tile_slot;
    assign dispatch_column = origin_column;
    assign dispatch_row = origin_row;
    assign dispatch_header0 = {pass_limit, tile_number, tag, length, angle, relative_row, relative_column};
    assign dispatch_header1 = {initial_breakpoints, height_scale, bridge_level, lateral_offset};

    assign order_push = dispatch | error_result;
    assign order_error = older_tile;
    assign order_lane = lane;
    assign order_tag = tag;
    assign order_tile = tile_number;

    // a closed slot is released once no engine reads it
    wire [1:0] reading;

    assign reading[0] = |(engine_busy & ~engine_slot);
    assign reading[1] = |(engine_busy & engine_slot);
    assign tile_release = closed & ~reading;

    // descriptor register
    wire current_clk;

    clock_gate u_current_gate (
        .clk(clk),
        .enable(descriptor_read),
        .scan_en(scan_en),
        .gated_clk(current_clk)
    );

    always @(posedge current_clk) begin
        current <= descriptor_data;
    end

    // credits, two a lane
    wire [3:0] spend = {4{dispatch}} & (4'd1 << lane);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            closed <= 2'b00;
            last_lane <= 2'd3;
            credit0 <= 2'd2;
            credit1 <= 2'd2;
            credit2 <= 2'd2;
            credit3 <= 2'd2;
            lead_mismatch <= 1'b0;
        end else begin
            lead_mismatch <= consume & older_tile;
            if (descriptor_read) begin
                current_valid <= 1'b1;
            end else if (consume) begin
                current_valid <= 1'b0;
            end
            closed <= (closed & ~tile_release) | ({2{close}} & {tile_slot, ~tile_slot});
            if (dispatch) begin
                last_lane <= lane;
            end
            credit0 <= credit0 - {1'b0, spend[0]} + {1'b0, credit_return[0]};
            credit1 <= credit1 - {1'b0, spend[1]} + {1'b0, credit_return[1]};
            credit2 <= credit2 - {1'b0, spend[2]} + {1'b0, credit_return[2]};
            credit3 <= credit3 - {1'b0, spend[3]} + {1'b0, credit_return[3]};
        end
    end

endmodule
