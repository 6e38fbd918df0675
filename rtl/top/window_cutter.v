module window_cutter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         dispatch_valid,
    input  wire [1:0]   dispatch_lane,
    input  wire         dispatch_slot,
    input  wire [5:0]   dispatch_column,
    input  wire [5:0]   dispatch_row,
    input  wire [53:0]  dispatch_header0,
    input  wire [53:0]  dispatch_header1,
    output wire [3:0]   engine_busy,
    output wire [3:0]   engine_slot,
    input  wire         write_valid,
    input  wire [1:0]   write_bank,
    input  wire [8:0]   write_address,
    output wire [3:0]   bank_enable,
    output wire [3:0]   bank_write,
    output wire [35:0]  bank_address,
    input  wire [255:0] bank_read_data,
    output wire [255:0] window_data,
    output wire [3:0]   window_last,
    output wire [3:0]   window_valid,
    input  wire [3:0]   window_ready
);

    // Flights across the band between the arbiters, each beside its bank, and the
    // engines, each above its lane's link. Every flight leaves a register and lands
    // in a register, with no logic on either side of the wire. Permits, row starts
    // and row addresses run from each engine to each bank, grants from each bank to
    // each engine, and each bank's captured word to every engine.
    wire [15:0]  permit_flight;
    wire [15:0]  start_flight;
    wire [143:0] address_flight;
    wire [15:0]  grant_flight;
    wire [255:0] word_flight;

    // bank arbiter, the writer always wins
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : arbiter
            localparam [1:0] INDEX = bank;

            reg        enable;
            reg        write;
            reg [8:0]  address;
            reg        read_issued;
            reg        read_pending;
            reg [63:0] captured;
            reg [3:0]  granted;

            wire [3:0]  want;
            wire [3:0]  start;
            wire [35:0] word_address;
            wire        writer = write_valid & (write_bank == INDEX);
            wire        engine_wants = |want;
            wire        engine_granted = engine_wants & ~writer;

            // Engines are granted in the order in which their rows began in this bank, and
            // those whose rows begin in this cycle go last. The first keeps the bank through
            // its row, so engines that meet here leave it a row apart rather than together.
            reg  [5:0] held;
            wire [5:0] order;
            wire [3:0] chosen;

            // engine i before engine j, for the pairs 01, 02, 03, 12, 13 and 23
            assign order[0] = (start[0] ~^ start[1]) ? held[0] : start[1];
            assign order[1] = (start[0] ~^ start[2]) ? held[1] : start[2];
            assign order[2] = (start[0] ~^ start[3]) ? held[2] : start[3];
            assign order[3] = (start[1] ~^ start[2]) ? held[3] : start[2];
            assign order[4] = (start[1] ~^ start[3]) ? held[4] : start[3];
            assign order[5] = (start[2] ~^ start[3]) ? held[5] : start[3];

            assign chosen[0] = engine_granted & want[0] & ~(want[1] & ~order[0]) & ~(want[2] & ~order[1])
                             & ~(want[3] & ~order[2]);
            assign chosen[1] = engine_granted & want[1] & ~(want[0] & order[0]) & ~(want[2] & ~order[3])
                             & ~(want[3] & ~order[4]);
            assign chosen[2] = engine_granted & want[2] & ~(want[0] & order[1]) & ~(want[1] & order[3])
                             & ~(want[3] & ~order[5]);
            assign chosen[3] = engine_granted & want[3] & ~(want[0] & order[2]) & ~(want[1] & order[4])
                             & ~(want[2] & order[5]);

            wire [8:0] chosen_address = ({9{chosen[0]}} & word_address[8:0])
                                      | ({9{chosen[1]}} & word_address[17:9])
                                      | ({9{chosen[2]}} & word_address[26:18])
                                      | ({9{chosen[3]}} & word_address[35:27]);

            // one port an engine: the permits landed from it, and its place in the row
            genvar requester;
            for (requester = 0; requester < 4; requester = requester + 1) begin : port
                reg       permit_landed;
                reg       start_landed;
                reg [8:0] address_landed;
                reg [3:0] pending;
                reg [3:0] next_word;

                // a row's first permit brings its first word, and each grant moves one word on
                wire [3:0] word_now = start_landed ? address_landed[3:0] : next_word;
                wire       taken = chosen[requester];

                assign want[requester] = permit_landed | (pending != 4'd0);
                assign start[requester] = start_landed;
                assign word_address[requester*9 +: 9] = {address_landed[8:4], word_now};

                always @(posedge clk) begin
                    address_landed <= address_flight[(requester*4 + bank)*9 +: 9];
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        permit_landed <= 1'b0;
                        start_landed <= 1'b0;
                        pending <= 4'd0;
                        next_word <= 4'd0;
                    end else begin
                        permit_landed <= permit_flight[requester*4 + bank];
                        start_landed <= start_flight[requester*4 + bank];
                        pending <= pending + {3'd0, permit_landed} - {3'd0, taken};
                        next_word <= word_now + {3'd0, taken};
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    write <= 1'b0;
                    address <= 9'd0;
                    read_issued <= 1'b0;
                    read_pending <= 1'b0;
                    held <= 6'b111111;
                    granted <= 4'd0;
                end else begin
                    enable <= writer | engine_wants;
                    write <= writer;
                    if (writer) begin
                        address <= write_address;
                    end else if (engine_wants) begin
                        address <= chosen_address;
                    end
                    read_issued <= engine_granted;
                    held <= order;
                    read_pending <= read_issued;
                    granted <= chosen;
                end
            end

            // the macro output is captured with no logic in front
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk(clk),
                .enable(read_pending),
                .scan_en(scan_en),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk) begin
                captured <= bank_read_data[bank*64 +: 64];
            end

            assign bank_enable[bank] = enable;
            assign bank_write[bank] = write;
            assign bank_address[bank*9 +: 9] = address;
            assign grant_flight[bank*4 +: 4] = granted;
            assign word_flight[bank*64 +: 64] = captured;
        end
    endgenerate

    // one engine a lane link
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : engine
            localparam [1:0] INDEX = lane;

            reg        busy;
            reg        started;
            reg [5:0]  first_row;
            reg [1:0]  header_left;
            reg [53:0] header0;
            reg [53:0] header1;
            reg        slot;
            reg [1:0]  shift;
            reg [3:0]  base_word;
            reg        reading;
            reg [5:0]  row;
            reg [4:0]  row_index;
            reg [3:0]  word;
            reg [3:0]  word_index;
            reg        producing;
            reg        row_end;
            reg [3:0]  outstanding;
            reg [3:0]  reserved;
            reg [3:0]  return_index;
            reg [47:0] previous;
            reg [7:0]  beats;
            reg [2:0]  write_pointer;
            reg [2:0]  read_pointer;
            reg [63:0] beat;
            reg [3:0]  permit;
            reg [3:0]  row_start;
            reg [3:0]  grant_landed;
            reg [3:0]  arriving;
            reg [3:0]  word_landed;

            wire [4*65-1:0]  storage;
            wire [255:0]     landed;

            wire load = dispatch_valid & (dispatch_lane == INDEX);
            wire [3:0] last_index = (shift == 2'd0) ? 4'd7 : 4'd8;
            wire header_push = busy & (header_left != 2'd0) & (reserved != 4'd4);
            wire pop = window_valid[lane] & window_ready[lane];
            wire grant_back = |grant_landed;

            // read position after a permit
            wire [3:0] advanced_word = row_end ? base_word : word + 4'd1;
            wire [3:0] advanced_word_index = row_end ? 4'd0 : word_index + 4'd1;
            wire [5:0] advanced_row = row + {5'd0, row_end};
            wire [4:0] advanced_row_index = row_index + {4'd0, row_end};
            wire       advanced_reading = ~(row_end & (row_index == 5'd31));
            wire       advanced_producing = ~row_end | (shift == 2'd0);
            wire       advanced_row_end = ~row_end & (word_index == last_index - 4'd1);

            // A permit for one word is sent only with room for its beat. A row's first
            // permit waits until every word of the row before has been granted, so that
            // the words return in order although the rows lie in different banks.
            wire [1:0] header_left_next = header_left - {1'b0, header_push};
            wire [3:0] reserved_kept = reserved + {3'd0, header_push} - {3'd0, pop};
            wire [3:0] reserved_taken = reserved_kept + {3'd0, producing};
            wire [3:0] outstanding_kept = outstanding - {3'd0, grant_back};
            wire       row_open = (word_index != 4'd0) | (outstanding_kept == 4'd0);
            wire       send = reading & (header_left_next == 2'd0) & (~producing | (reserved_kept != 4'd4)) & row_open;
            wire       send_start = send & (word_index == 4'd0);

            // words landed from the banks, in request order, one at most a cycle
            wire        return_valid = |word_landed;
            wire [63:0] return_word = ({64{word_landed[0]}} & landed[63:0])
                                    | ({64{word_landed[1]}} & landed[127:64])
                                    | ({64{word_landed[2]}} & landed[191:128])
                                    | ({64{word_landed[3]}} & landed[255:192]);
            wire        return_push = return_valid & ((shift == 2'd0) | (return_index != 4'd0));

            // a row of 8 or 9 words is shifted by ox mod 4
            always @(*) begin
                case (shift)
                    2'd0: beat = return_word;
                    2'd1: beat = {return_word[15:0], previous[47:0]};
                    2'd2: beat = {return_word[31:0], previous[47:16]};
                    default: beat = {return_word[47:0], previous[47:32]};
                endcase
            end

            wire        fifo_push = header_push | return_push;
            // no word returns while headers are pending, so their select needs no room check
            wire [63:0] push_data = (header_left != 2'd0) ? {10'd0, (header_left[1] ? header0 : header1)} : beat;
            wire        push_last = return_push & (beats == 8'd255);

            // The beat is registered at the multiplexer and written to the output FIFO a
            // cycle later, so that the multiplexer and the FIFO, which stands at the lane's
            // link, each have a cycle of their own. Its entry stays reserved until the beat
            // leaves the FIFO, so the FIFO never holds more than its reservations.
            reg         pushing;
            reg  [64:0] pushed;
            wire        push_clk;

            clock_gate u_push_gate (
                .clk(clk),
                .enable(fifo_push),
                .scan_en(scan_en),
                .gated_clk(push_clk)
            );

            always @(posedge push_clk) begin
                pushed <= {push_last, push_data};
            end

            // job registers load at dispatch, and the walk starts a cycle later
            wire header_clk;
            wire previous_clk;

            clock_gate u_header_gate (
                .clk(clk),
                .enable(load),
                .scan_en(scan_en),
                .gated_clk(header_clk)
            );

            always @(posedge header_clk) begin
                header0 <= dispatch_header0;
                header1 <= dispatch_header1;
                slot <= dispatch_slot;
                shift <= dispatch_column[1:0];
                base_word <= dispatch_column[5:2];
                first_row <= dispatch_row;
            end

            clock_gate u_previous_gate (
                .clk(clk),
                .enable(return_valid),
                .scan_en(scan_en),
                .gated_clk(previous_clk)
            );

            always @(posedge previous_clk) begin
                previous <= return_word[63:16];
            end

            // A row's first word, launched to its bank's arbiter with the row's first permit
            // and held through the row. Each bank has its own copy, so that every flight runs
            // from one register to one register.
            genvar target;
            for (target = 0; target < 4; target = target + 1) begin : launch
                localparam [1:0] BANK = target;

                wire      row_clk;
                reg [8:0] address;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(send_start & (row[1:0] == BANK)),
                    .scan_en(scan_en),
                    .gated_clk(row_clk)
                );

                always @(posedge row_clk) begin
                    address <= {slot, row[5:2], word};
                end

                assign address_flight[(lane*4 + target)*9 +: 9] = address;
            end

            // A bank's word lands two cycles after its grant, and is taken only by the
            // engine that the grant named.
            genvar source;
            for (source = 0; source < 4; source = source + 1) begin : landing
                wire       land_clk;
                reg [63:0] data;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(arriving[source]),
                    .scan_en(scan_en),
                    .gated_clk(land_clk)
                );

                always @(posedge land_clk) begin
                    data <= word_flight[source*64 +: 64];
                end

                assign landed[source*64 +: 64] = data;
            end

            // output fifo, filled only against reservations
            genvar entry_index;
            for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : entry
                localparam [1:0] ENTRY = entry_index;

                wire       entry_clk;
                reg [64:0] stored;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(pushing & (write_pointer[1:0] == ENTRY)),
                    .scan_en(scan_en),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk) begin
                    stored <= pushed;
                end

                assign storage[entry_index*65 +: 65] = stored;
            end

            assign window_valid[lane] = (write_pointer != read_pointer);
            assign window_data[lane*64 +: 64] = storage[read_pointer[1:0]*65 +: 64];
            assign window_last[lane] = storage[read_pointer[1:0]*65 + 64];
            assign engine_busy[lane] = busy;
            assign engine_slot[lane] = slot;
            assign permit_flight[lane*4 +: 4] = permit;
            assign start_flight[lane*4 +: 4] = row_start;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    started <= 1'b0;
                    header_left <= 2'd0;
                    reading <= 1'b0;
                    row <= 6'd0;
                    row_index <= 5'd0;
                    word <= 4'd0;
                    word_index <= 4'd0;
                    producing <= 1'b0;
                    row_end <= 1'b0;
                    outstanding <= 4'd0;
                    reserved <= 4'd0;
                    return_index <= 4'd0;
                    beats <= 8'd0;
                    write_pointer <= 3'd0;
                    read_pointer <= 3'd0;
                    pushing <= 1'b0;
                    permit <= 4'd0;
                    row_start <= 4'd0;
                    grant_landed <= 4'd0;
                    arriving <= 4'd0;
                    word_landed <= 4'd0;
                end else begin
                    started <= load;
                    if (load) begin
                        busy <= 1'b1;
                    end else if (push_last) begin
                        busy <= 1'b0;
                    end
                    if (started) begin
                        header_left <= 2'd2;
                        reading <= 1'b1;
                        row <= first_row;
                        row_index <= 5'd0;
                        word <= base_word;
                        word_index <= 4'd0;
                        producing <= (shift == 2'd0);
                        row_end <= 1'b0;
                        return_index <= 4'd0;
                        beats <= 8'd0;
                    end else begin
                        header_left <= header_left_next;
                        if (send) begin
                            reading <= advanced_reading;
                            row <= advanced_row;
                            row_index <= advanced_row_index;
                            word <= advanced_word;
                            word_index <= advanced_word_index;
                            producing <= advanced_producing;
                            row_end <= advanced_row_end;
                        end
                        if (return_valid) begin
                            if (return_index == last_index) begin
                                return_index <= 4'd0;
                            end else begin
                                return_index <= return_index + 4'd1;
                            end
                        end
                        if (return_push) begin
                            beats <= beats + 8'd1;
                        end
                    end
                    if (send) begin
                        reserved <= reserved_taken;
                    end else begin
                        reserved <= reserved_kept;
                    end
                    outstanding <= outstanding_kept + {3'd0, send};
                    pushing <= fifo_push;
                    write_pointer <= write_pointer + {2'd0, pushing};
                    read_pointer <= read_pointer + {2'd0, pop};
                    // launch of the permit flights, one bank a permit
                    permit <= {4{send}} & (4'd1 << row[1:0]);
                    row_start <= {4{send_start}} & (4'd1 << row[1:0]);
                    // landing of the grant flights, and the words' arrival two cycles on
                    grant_landed[0] <= grant_flight[lane];
                    grant_landed[1] <= grant_flight[4 + lane];
                    grant_landed[2] <= grant_flight[8 + lane];
                    grant_landed[3] <= grant_flight[12 + lane];
                    arriving <= grant_landed;
                    word_landed <= arriving;
                end
            end
        end
    endgenerate

endmodule
