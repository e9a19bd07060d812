// The merge collects the survivors of the pipelines into one queue per
// destination bank and sends one contribution per cycle on the spoke, in
// round-robin order over the banks whose queue holds work and whose credit
// counter is above zero. A facet reserves a place in every queue from its issue
// until its pipeline names its bank, and in that bank's queue from then on, so
// no queue can overflow and the pipelines never wait. The merge also raises
// tile_done once the period-end descriptor has left the tile.
module dsg_merge #(
    parameter PIPES = 2,
    parameter STAGES = 7,
    parameter UNRESOLVED_STAGES = 1
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    // reservation
    input      [1:0]  issue,
    input      [1:0]  facet_valid,
    input      [2 * UNRESOLVED_STAGES - 1:0] unresolved_valid,
    input      [1:0]  resolve_valid,
    input      [1:0]  resolve_keep,
    input      [3:0]  resolve_bank,
    output reg        room,

    // survivors at stage 6
    input      [1:0]  result_valid,
    input      [1:0]  result_survive,
    input      [3:0]  result_bank,
    input      [21:0] result_bin,
    input      [47:0] result_power,

    // contribution spoke
    output reg        contrib_valid,
    output reg [34:0] contrib_data,
    input      [3:0]  contrib_credit,

    // period end
    input             period_end,
    input             drain_start,
    output reg        tile_done,

    output            work_pending
);

    // Queue depth
    // STAGES counts the stages from the issue register to the merge. Each of
    // them can hold a facet of each pipeline, and the pair being issued comes
    // on top. Pipeline 1 keeps its lane with PIPES = 1, so the depth does not
    // change with PIPES.
    localparam LANES = 2;
    localparam DEPTH = (STAGES + 1) * LANES;
    localparam POINTER_BITS = $clog2(DEPTH);
    localparam COUNT_BITS = $clog2(DEPTH + 1);
    localparam SUM_BITS = COUNT_BITS + 1;
    localparam UNKNOWN_BITS = LANES * (UNRESOLVED_STAGES + 2);

    localparam [POINTER_BITS:0] WRAP = DEPTH;
    localparam [SUM_BITS - 1:0] LIMIT = DEPTH;
    localparam [SUM_BITS - 1:0] PIPE_SLOTS = PIPES;
    localparam [2:0] CREDITS = 3'd4;

    // Pipeline 1 inputs count only when it exists
    wire [1:0] pipe_mask = (PIPES == 2) ? 2'b11 : 2'b01;
    wire [2 * UNRESOLVED_STAGES - 1:0] unresolved_mask = {{UNRESOLVED_STAGES{pipe_mask[1]}},
                                                          {UNRESOLVED_STAGES{1'b1}}};
    wire [1:0] issued = issue & pipe_mask;
    wire [1:0] stage0 = facet_valid & pipe_mask;
    wire [2 * UNRESOLVED_STAGES - 1:0] unresolved = unresolved_valid & unresolved_mask;
    wire [1:0] resolved = resolve_valid & pipe_mask;
    wire [1:0] kept = resolved & resolve_keep;
    wire [1:0] finished = result_valid & pipe_mask;
    wire [1:0] queued = finished & result_survive;
    wire [1:0] dropped = finished & ~result_survive;

    // A queue entry drops bin[1:0], which its bank and the rotation of
    // bin[10:2] give back.
    wire [32:0] survivor0 = {result_bin[10:2], result_power[23:0]};
    wire [32:0] survivor1 = (PIPES == 2) ? {result_bin[21:13], result_power[47:24]} : survivor0;
    wire [1:0]  survivor_bank0 = result_bank[1:0];
    wire [1:0]  survivor_bank1 = result_bank[3:2];

    // Credit input register (E3 of the credit loop)
    reg [3:0] credit_return;

    always @(posedge clk) begin
        if (!rst_n)
            credit_return <= 4'd0;
        else
            credit_return <= contrib_credit;
    end

    // Pointer step, wrapping at DEPTH, which need not be a power of two
    function [POINTER_BITS - 1:0] advance;
        input [POINTER_BITS - 1:0] pointer;
        input [1:0]                step;
        reg   [POINTER_BITS:0]     sum;
        begin
            sum = {1'b0, pointer} + {{(POINTER_BITS - 1){1'b0}}, step};
            if (sum >= WRAP)
                sum = sum - WRAP;
            advance = sum[POINTER_BITS - 1:0];
        end
    endfunction

    // Queue state
    reg  [POINTER_BITS - 1:0] write_pointer [0:3];
    reg  [POINTER_BITS - 1:0] read_pointer [0:3];
    reg  [COUNT_BITS - 1:0]   count [0:3];
    reg  [COUNT_BITS - 1:0]   reserved [0:3];
    reg  [2:0]                credit [0:3];
    reg  [1:0]                round_robin;

    wire [32:0]             entries [0:4 * DEPTH - 1];
    wire [32:0]             heads [0:3];
    wire [1:0]              head_bin_lows [0:3];
    wire [COUNT_BITS - 1:0] reserved_next [0:3];
    wire [3:0]              candidate;
    wire [3:0]              grant;
    wire [1:0]              grant_bank;
    wire                    send = candidate != 4'd0;

    // Round-robin pick
    wire [7:0] doubled = {candidate, candidate} >> round_robin;
    wire [1:0] offset = doubled[0] ? 2'd0 : doubled[1] ? 2'd1 : doubled[2] ? 2'd2 : 2'd3;

    assign grant_bank = round_robin + offset;
    assign grant = send ? (4'd1 << grant_bank) : 4'd0;

    genvar bank;
    genvar slot;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire       write0 = queued[0] && survivor_bank0 == bank;
            wire       write1 = queued[1] && survivor_bank1 == bank;
            wire [1:0] writes = {1'b0, write0} + {1'b0, write1};
            wire [POINTER_BITS - 1:0] second_pointer = advance(write_pointer[bank], {1'b0, write0});
            wire [POINTER_BITS - 1:0] write_pointer_next = advance(write_pointer[bank], writes);
            wire [POINTER_BITS - 1:0] read_pointer_next = advance(read_pointer[bank], {1'b0, grant[bank]});
            wire [1:0] increments = {1'b0, kept[0] && resolve_bank[1:0] == bank}
                                  + {1'b0, kept[1] && resolve_bank[3:2] == bank};
            wire [1:0] decrements = {1'b0, dropped[0] && survivor_bank0 == bank}
                                  + {1'b0, dropped[1] && survivor_bank1 == bank};

            assign candidate[bank] = count[bank] != {COUNT_BITS{1'b0}}
                                     && (credit[bank] != 3'd0 || credit_return[bank]);
            assign reserved_next[bank] = reserved[bank] + {{(COUNT_BITS - 2){1'b0}}, increments}
                                         - {{(COUNT_BITS - 2){1'b0}}, decrements}
                                         - {{(COUNT_BITS - 1){1'b0}}, grant[bank]};
            assign heads[bank] = entries[DEPTH * bank + read_pointer[bank]];

            // bin[1:0] of the head, found ahead of the grant mux
            localparam [1:0] BANK = bank;
            wire [1:0] head_rotation = {heads[bank][25] ^ heads[bank][26], heads[bank][29]} + {2{heads[bank][24]}};

            assign head_bin_lows[bank] = BANK - head_rotation;

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer[bank] <= {POINTER_BITS{1'b0}};
                    read_pointer[bank] <= {POINTER_BITS{1'b0}};
                    count[bank] <= {COUNT_BITS{1'b0}};
                    reserved[bank] <= {COUNT_BITS{1'b0}};
                    credit[bank] <= CREDITS;
                end else begin
                    write_pointer[bank] <= write_pointer_next;
                    read_pointer[bank] <= read_pointer_next;
                    count[bank] <= count[bank] + {{(COUNT_BITS - 2){1'b0}}, writes}
                                   - {{(COUNT_BITS - 1){1'b0}}, grant[bank]};
                    reserved[bank] <= reserved_next[bank];
                    credit[bank] <= credit[bank] + {2'd0, credit_return[bank]} - {2'd0, grant[bank]};
                end
            end

            // Queue entries, one clock gate each
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
                wire        take0 = write0 && write_pointer[bank] == slot;
                wire        take1 = write1 && second_pointer == slot;
                wire        slot_clk;
                reg  [32:0] value;

                dsg_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (take0 || take1 || !rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                always @(posedge slot_clk) begin
                    value <= take0 ? survivor0 : survivor1;
                end

                assign entries[DEPTH * bank + slot] = value;
            end
        end
    endgenerate

    // Room for a further issue: every bank must hold its reservations plus
    // every facet whose bank is still unknown, counted after this edge.
    wire [UNKNOWN_BITS - 1:0] unknown = {unresolved, stage0, issued};
    reg  [SUM_BITS - 1:0]     unknown_next;
    wire [SUM_BITS - 1:0]     demand = unknown_next + PIPE_SLOTS;
    reg                       room_next;
    integer                   position;
    integer                   index;

    always @(*) begin
        unknown_next = {SUM_BITS{1'b0}};
        for (position = 0; position < UNKNOWN_BITS; position = position + 1)
            unknown_next = unknown_next + {{(SUM_BITS - 1){1'b0}}, unknown[position]};
    end

    always @(*) begin
        room_next = 1'b1;
        for (index = 0; index < 4; index = index + 1) begin
            if ({1'b0, reserved_next[index]} + demand > LIMIT)
                room_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            room <= 1'b0;
        else
            room <= room_next;
    end

    // Output register (E0)
    wire [32:0] head = heads[grant_bank];
    wire [1:0]  head_bin_low = head_bin_lows[grant_bank];
    wire        contrib_clk;

    dsg_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (send || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (contrib_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            contrib_valid <= 1'b0;
            round_robin <= 2'd0;
        end else begin
            contrib_valid <= send;
            if (send)
                round_robin <= grant_bank + 2'd1;
        end
    end

    always @(posedge contrib_clk) begin
        if (!rst_n)
            contrib_data <= 35'd0;
        else
            contrib_data <= {head[32:24], head_bin_low, head[23:0]};
    end

    // Period end
    wire in_flight = stage0 != 2'd0 || unresolved != {(2 * UNRESOLVED_STAGES){1'b0}}
                     || resolved != 2'd0;
    wire holding = reserved[0] != {COUNT_BITS{1'b0}} || reserved[1] != {COUNT_BITS{1'b0}}
                   || reserved[2] != {COUNT_BITS{1'b0}} || reserved[3] != {COUNT_BITS{1'b0}};
    reg  period_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            period_pending <= 1'b0;
            tile_done <= 1'b0;
        end else begin
            if (period_end)
                period_pending <= 1'b1;
            else if (period_pending && !in_flight && !holding)
                period_pending <= 1'b0;
            if (drain_start)
                tile_done <= 1'b0;
            else if (period_pending && !in_flight && !holding)
                tile_done <= 1'b1;
        end
    end

    assign work_pending = holding || contrib_valid;

endmodule
