// The broadcast unit reads the next descriptor from the queue into a staging
// register and sends it to all four tiles as four beats on one bus. A start
// needs every tile's registered bcast_ready and at least six cycles since the
// previous start. The period controller holds off new starts during the clear
// and from a period-end descriptor until its drain is over, and it learns of
// that descriptor from a register one cycle after the start.
module dsg_bcast (
    input             clk,
    input             rst_n,
    input             enable,
    input  [3:0]      tile_ready,
    input             queue_write,
    input             queue_occupied,
    output reg        read_request,
    input             read_valid,
    input  [255:0]    read_data,
    output reg        bcast_valid,
    output reg [63:0] bcast_data,
    output reg        period_end,
    output            busy
);

    localparam PERIOD_END_BIT = 240;

    // The registered ready lags the tiles by one cycle, and a tile need not
    // lower bcast_ready until the fourth cycle after a start. With starts at
    // least six cycles apart, a registered ready that is high means that the
    // tile's own ready is still high in the cycle of the start. The same gap
    // covers the two cycles that the period controller takes to drop enable
    // after a period-end start.
    localparam [2:0] START_GAP = 3'd5;

    reg [3:0]   ready_q;
    reg         read_arriving;
    reg [255:0] stage;
    reg         stage_valid;
    reg         sending;
    reg [1:0]   next_beat;
    reg [2:0]   gap;

    wire startable = stage_valid & (&ready_q) & (gap == START_GAP);
    wire start = enable & startable;
    wire last_beat = sending & (next_beat == 2'd3);

    assign busy = stage_valid | read_valid | sending | bcast_valid;

    // Read request
    // The next read may issue while beat 2 goes out, because its data
    // reaches the staging register only after beat 3 has left it. The
    // request is a register loaded from this unit's next state, and
    // read_arriving repeats the queue's grant rule, so it equals read_valid
    // and the request never waits for the queue within a cycle. A start
    // never meets sending, so the next last beat follows from next_beat.
    wire granted = read_request & ~queue_write & queue_occupied;
    wire stage_valid_next = read_arriving | (stage_valid & ~last_beat);
    wire last_beat_next = sending & (next_beat == 2'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_request <= 1'b1;
            read_arriving <= 1'b0;
        end else begin
            read_request <= ~granted & (~stage_valid_next | last_beat_next);
            read_arriving <= granted;
        end
    end

    // Beat sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 4'b0000;
            stage_valid <= 1'b0;
            sending <= 1'b0;
            next_beat <= 2'd0;
            gap <= START_GAP;
            bcast_valid <= 1'b0;
            period_end <= 1'b0;
        end else begin
            ready_q <= tile_ready;
            bcast_valid <= start | sending;
            period_end <= start & stage[PERIOD_END_BIT];

            if (start) begin
                sending <= 1'b1;
                next_beat <= 2'd1;
                gap <= 3'd0;
            end else begin
                if (gap != START_GAP)
                    gap <= gap + 3'd1;
                if (sending)
                    next_beat <= next_beat + 2'd1;
                if (last_beat)
                    sending <= 1'b0;
            end

            if (read_valid)
                stage_valid <= 1'b1;
            else if (last_beat)
                stage_valid <= 1'b0;
        end
    end

    // Descriptor data
    // next_beat is 0 whenever nothing is being sent, so beat 0 can be loaded
    // in every cycle that could start a descriptor, enabled or not. enable
    // then reaches only the few control registers.
    always @(posedge clk) begin
        if (read_valid)
            stage <= read_data;
        if (startable | sending)
            bcast_data <= stage[{next_beat, 6'd0} +: 64];
    end

endmodule
