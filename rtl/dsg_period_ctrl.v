// The period controller decides when the banks drain. After a core reset it
// starts one clear, whose data is not stored. After a period-end descriptor it
// waits until every tile's done flag is set and the crossbar is empty, lets
// the last contributions land for a fixed flush time, and starts the drain
// once the previous map has left. It counts the 512 drain steps and gives the
// map buffer the row of each.
module dsg_period_ctrl (
    input        clk,
    input        rst_n,
    input  [3:0] tile_done,
    input        xbar_empty,
    input  [3:0] drain_valid,
    input        period_end,
    input        map_free,
    output reg   broadcast_enable,
    output reg   drain_start,
    output       drain_write,
    output [8:0] drain_row,
    output reg   map_start,
    output       clearing,
    output       period_busy
);

    localparam [2:0] CLEAR_START = 3'd0;
    localparam [2:0] CLEAR = 3'd1;
    localparam [2:0] RUN = 3'd2;
    localparam [2:0] WAIT_DONE = 3'd3;
    localparam [2:0] FLUSH = 3'd4;
    localparam [2:0] DRAIN = 3'd5;

    // drain_start rises nine cycles after the first all-done cycle.
    // Registering that condition, entering FLUSH and registering drain_start
    // take one cycle each, so the counter starts three short.
    localparam [3:0] FLUSH_CYCLES = 4'd9;
    localparam [3:0] FLUSH_LOAD = FLUSH_CYCLES - 4'd3;

    reg [2:0] state;
    reg [3:0] tile_done_q;
    reg [3:0] drain_valid_q;
    reg       all_done;
    reg [3:0] flush_left;
    reg [8:0] row;

    wire drain_step = &drain_valid_q;
    wire last_step = drain_step & (row == 9'd511);

    assign drain_write = drain_step & (state == DRAIN);
    assign drain_row = row;
    assign clearing = (state == CLEAR_START) | (state == CLEAR);
    assign period_busy = (state == WAIT_DONE) | (state == FLUSH) | (state == DRAIN);

    // Tile status, on the crossbar input stage
    always @(posedge clk) begin
        if (!rst_n) begin
            tile_done_q <= 4'b0000;
            drain_valid_q <= 4'b0000;
            all_done <= 1'b0;
        end else begin
            tile_done_q <= tile_done;
            drain_valid_q <= drain_valid;
            all_done <= (&tile_done_q) & xbar_empty;
        end
    end

    // Period sequence
    // broadcast_enable is kept as its own register, high exactly while the
    // state is RUN, so that the long wire to the broadcast unit starts at a
    // flop.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= CLEAR_START;
            broadcast_enable <= 1'b0;
            drain_start <= 1'b0;
            map_start <= 1'b0;
            flush_left <= 4'd0;
            row <= 9'd0;
        end else begin
            drain_start <= 1'b0;
            map_start <= 1'b0;

            if (drain_step)
                row <= row + 9'd1;

            case (state)
                CLEAR_START: begin
                    drain_start <= 1'b1;
                    row <= 9'd0;
                    state <= CLEAR;
                end
                CLEAR: begin
                    if (last_step) begin
                        broadcast_enable <= 1'b1;
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (period_end) begin
                        broadcast_enable <= 1'b0;
                        state <= WAIT_DONE;
                    end
                end
                WAIT_DONE: begin
                    if (all_done) begin
                        flush_left <= FLUSH_LOAD;
                        state <= FLUSH;
                    end
                end
                // map_free comes from the far side of the top, so it
                // reaches drain_start alone, and the state and row follow a
                // cycle later, still well before the first drain step.
                FLUSH: begin
                    if (flush_left != 4'd0) begin
                        flush_left <= flush_left - 4'd1;
                    end else if (drain_start) begin
                        row <= 9'd0;
                        state <= DRAIN;
                    end else if (map_free) begin
                        drain_start <= 1'b1;
                    end
                end
                DRAIN: begin
                    if (last_step) begin
                        map_start <= 1'b1;
                        broadcast_enable <= 1'b1;
                        state <= RUN;
                    end
                end
                default: begin
                    broadcast_enable <= 1'b0;
                    state <= CLEAR_START;
                end
            endcase
        end
    end

endmodule
