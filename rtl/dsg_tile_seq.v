// The sequencer receives each broadcast descriptor into an incoming buffer
// and hands its facets to the pipelines in the tile's order: rows y with y mod
// 4 equal to the tile number, and within a row the column pairs from the start
// pair onwards, wrapping. A pair is issued only while the merge reports room
// for it, so the pipelines never stall. The tile is busy from the first beat
// until every survivor has left, and a tile that goes from idle to busy issues
// nothing for 24 cycles, so that ring writes taken just before land first.
module dsg_tile_seq #(
    parameter PIPES = 2
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input      [1:0]   tile_id,

    // broadcast port
    input              bcast_valid,
    input      [63:0]  bcast_data,
    output reg         bcast_ready,

    // configuration
    input      [5:0]   last_column,
    input      [5:0]   last_row,
    input      [15:0]  delay_origin,
    input      [15:0]  doppler_origin,

    // merge
    input              room,
    input              work_pending,
    output     [1:0]   issue,

    // issue register (stage 0)
    output reg [1:0]   facet_valid,
    output reg [5:0]   facet_column0,
    output reg [5:0]   facet_column1,
    output reg [5:0]   facet_row,
    output reg [12:0]  facet_q0,
    output reg [12:0]  facet_q1,
    output     [207:0] coefficients,
    output     [16:0]  delay_offset,
    output     [16:0]  doppler_offset,

    input              pipes_active,
    output reg         period_end,
    output reg         busy
);

    localparam [4:0] HOLD_CYCLES = 5'd24;

    // Input register
    reg        beat_valid;
    reg [63:0] beat_data;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= bcast_valid;
    end

    always @(posedge clk) begin
        beat_data <= bcast_data;
    end

    // Incoming descriptor, one clock gate per beat
    reg        incoming_taken;
    reg        incoming_complete;
    reg  [1:0] beat;
    wire [240:0] incoming;

    wire beat_first = beat_valid && beat == 2'd0;
    wire beat_last = beat_valid && beat == 2'd3;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            // beat 3 keeps the gain fields and period_end only
            localparam integer WIDTH = (slice == 3) ? 49 : 64;

            wire             slice_clk;
            reg [WIDTH-1:0]  value;

            dsg_clock_gate u_gate (
                .clk         (clk),
                .enable      ((beat_valid && beat == slice) || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (slice_clk)
            );

            always @(posedge slice_clk) begin
                value <= beat_data[WIDTH-1:0];
            end

            assign incoming[64 * slice +: WIDTH] = value;
        end
    endgenerate

    // Start pair, (5 * tile_id) mod npairs, in two register steps
    wire [4:0] last_pair = last_column[5:1];
    wire [5:0] pair_count = {1'b0, last_pair} + 6'd1;
    wire [3:0] start_dividend = {tile_id, 2'b00} + {2'b00, tile_id};

    reg  [9:0] high_remainder;
    reg  [3:0] partial_remainder;
    reg  [8:0] low_remainder;
    reg  [4:0] start_pair;

    always @(*) begin
        high_remainder = {6'd0, start_dividend};
        if (high_remainder >= {1'b0, pair_count, 3'd0})
            high_remainder = high_remainder - {1'b0, pair_count, 3'd0};
        if (high_remainder >= {2'b00, pair_count, 2'd0})
            high_remainder = high_remainder - {2'b00, pair_count, 2'd0};
    end

    always @(posedge clk) begin
        partial_remainder <= high_remainder[3:0];
    end

    always @(*) begin
        low_remainder = {5'd0, partial_remainder};
        if (low_remainder >= {2'b00, pair_count, 1'b0})
            low_remainder = low_remainder - {2'b00, pair_count, 1'b0};
        if (low_remainder >= {3'b000, pair_count})
            low_remainder = low_remainder - {3'b000, pair_count};
    end

    reg [9:0] start_square;

    always @(posedge clk) begin
        start_pair <= low_remainder[4:0];
        start_square <= start_pair * start_pair;
    end

    // Facet order
    reg        running;
    reg        fresh;
    reg [4:0]  pair;
    reg [9:0]  pair_square;
    reg [5:0]  row;
    reg [11:0] row_square;
    reg        phase;
    reg [4:0]  hold;

    wire       has_rows = {4'd0, tile_id} <= last_row;
    wire       odd_present = !(pair == last_pair && !last_column[0]);
    wire       issue_now = running && room;
    wire       pair_done = issue_now && (PIPES == 2 || phase || !odd_present);
    wire [4:0] next_pair = (pair == last_pair) ? 5'd0 : pair + 5'd1;
    wire       row_done = pair_done && next_pair == start_pair;
    wire       rows_done = {1'b0, row} + 7'd4 > {1'b0, last_row};
    wire       descriptor_done = row_done && rows_done;
    wire       start = !running && incoming_complete && hold == 5'd0;
    wire       skip = start && !has_rows;
    wire       chain = descriptor_done && incoming_complete && !fresh;

    // The incoming descriptor moves to the current register with its first
    // pair, so that the facets still in stage 0 keep the fields they were
    // issued with.
    wire       load_current = issue_now && fresh;
    wire       release_incoming = load_current || skip;

    assign issue[0] = issue_now;
    assign issue[1] = (PIPES == 2) && issue_now && odd_present;

    // Current descriptor, aligned with the issue register. The bin origins
    // are taken off the constant terms here, once per descriptor.
    wire        [207:0] incoming_coefficients = {incoming[239:80], incoming[63:16]};
    wire signed [15:0]  incoming_dl0 = incoming[15:0];
    wire signed [15:0]  incoming_dp0 = incoming[79:64];
    wire signed [15:0]  delay_origin_signed = delay_origin;
    wire signed [15:0]  doppler_origin_signed = doppler_origin;
    wire signed [16:0]  incoming_delay_offset = incoming_dl0 - delay_origin_signed;
    wire signed [16:0]  incoming_doppler_offset = incoming_dp0 - doppler_origin_signed;
    wire                current_clk;
    reg                 current_period_end;
    reg         [207:0] current_coefficients;
    reg         [16:0]  current_delay_offset;
    reg         [16:0]  current_doppler_offset;

    dsg_clock_gate u_gate_current (
        .clk         (clk),
        .enable      (load_current || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk) begin
        current_period_end <= incoming[240];
        current_coefficients <= incoming_coefficients;
        current_delay_offset <= incoming_delay_offset;
        current_doppler_offset <= incoming_doppler_offset;
    end

    assign coefficients = current_coefficients;
    assign delay_offset = current_delay_offset;
    assign doppler_offset = current_doppler_offset;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 2'd0;
            incoming_taken <= 1'b0;
            incoming_complete <= 1'b0;
            bcast_ready <= 1'b0;
        end else begin
            if (beat_valid)
                beat <= beat + 2'd1;
            if (beat_first)
                incoming_taken <= 1'b1;
            else if (release_incoming)
                incoming_taken <= 1'b0;
            if (beat_last)
                incoming_complete <= 1'b1;
            else if (release_incoming)
                incoming_complete <= 1'b0;
            bcast_ready <= !beat_first && (!incoming_taken || release_incoming);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            fresh <= 1'b0;
            period_end <= 1'b0;
        end else begin
            if (start && has_rows)
                running <= 1'b1;
            else if (descriptor_done && !chain)
                running <= 1'b0;
            if ((start && has_rows) || chain)
                fresh <= 1'b1;
            else if (issue_now)
                fresh <= 1'b0;
            period_end <= (descriptor_done && (fresh ? incoming[240] : current_period_end))
                          || (skip && incoming[240]);
        end
    end

    // Squares of the pair and row follow them by differences, so that q
    // needs only adders at issue.
    wire [9:0]  next_pair_square = (pair == last_pair) ? 10'd0
                                 : pair_square + {4'd0, pair, 1'b0} + 10'd1;
    wire [11:0] next_row_square = row_square + {3'd0, row, 3'd0} + 12'd16;
    wire [3:0]  tile_square = {2'b00, tile_id} * {2'b00, tile_id};

    always @(posedge clk) begin
        if (!rst_n) begin
            pair <= 5'd0;
            pair_square <= 10'd0;
            row <= 6'd0;
            row_square <= 12'd0;
            phase <= 1'b0;
        end else if (start || chain) begin
            pair <= start_pair;
            pair_square <= start_square;
            row <= {4'd0, tile_id};
            row_square <= {8'd0, tile_square};
            phase <= 1'b0;
        end else if (pair_done) begin
            pair <= next_pair;
            pair_square <= next_pair_square;
            phase <= 1'b0;
            if (row_done) begin
                row <= row + 6'd4;
                row_square <= next_row_square;
            end
        end else if (issue_now) begin
            phase <= 1'b1;
        end
    end

    // Issue register
    wire [5:0]  column0 = (PIPES == 2) ? {pair, 1'b0} : {pair, phase};
    wire [5:0]  column1 = {pair, 1'b1};
    wire [12:0] even_q = {1'b0, pair_square, 2'b00} + {1'b0, row_square};
    wire [12:0] odd_q = even_q + {6'd0, pair, 2'b01};
    wire [12:0] column0_q = (PIPES == 2 || !phase) ? even_q : odd_q;

    always @(posedge clk) begin
        if (!rst_n)
            facet_valid <= 2'b00;
        else
            facet_valid <= issue;
    end

    always @(posedge clk) begin
        facet_column0 <= column0;
        facet_column1 <= column1;
        facet_row <= row;
        facet_q0 <= column0_q;
        facet_q1 <= odd_q;
    end

    // Busy and start hold
    wire busy_next = beat_valid || incoming_taken || running || hold != 5'd0
                     || facet_valid != 2'b00 || pipes_active || work_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            hold <= 5'd0;
        end else begin
            busy <= busy_next;
            if (!busy && beat_valid)
                hold <= HOLD_CYCLES;
            else if (hold != 5'd0)
                hold <= hold - 5'd1;
        end
    end

endmodule
