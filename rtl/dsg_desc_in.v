// The descriptor input registers every beat at the port and packs four beats
// into one 256-bit queue entry. desc_ready is a register that reserves queue
// room per descriptor when its beat 0 is taken, so the later beats of that
// descriptor always fit and a full queue stops the link only between
// descriptors.
module dsg_desc_in (
    input          clk,
    input          rst_n,
    input          desc_valid,
    input  [63:0]  desc_data,
    output         desc_ready,
    input          queue_release,
    output         write_valid,
    output [255:0] write_data
);

    localparam [6:0] QUEUE_DEPTH = 7'd64;

    reg         ready;
    reg         settled;
    reg [1:0]   port_beat;
    reg [3:0]   beat_slot;
    reg [63:0]  beat_data;
    reg [191:0] assembled;
    reg [6:0]   free_slots;

    wire take = desc_valid & ready;

    // Queue room
    // free_slots learns of a new descriptor two edges after its beat 0 is
    // taken. Within that window the next beat can only be beat 1 or 2, which
    // needs no room, so the count is exact whenever a beat 0 may follow.
    wire begun = beat_slot[0];
    wire room = (free_slots != 7'd0) | queue_release;
    wire mid_descriptor = take ? (port_beat != 2'd3) : (port_beat != 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            settled <= 1'b0;
            port_beat <= 2'd0;
            beat_slot <= 4'b0000;
            free_slots <= QUEUE_DEPTH;
        end else begin
            settled <= 1'b1;
            ready <= settled & (mid_descriptor | room);
            if (take)
                port_beat <= port_beat + 2'd1;
            beat_slot[0] <= take & (port_beat == 2'd0);
            beat_slot[1] <= take & (port_beat == 2'd1);
            beat_slot[2] <= take & (port_beat == 2'd2);
            beat_slot[3] <= take & (port_beat == 2'd3);
            free_slots <= free_slots - {6'd0, begun} + {6'd0, queue_release};
        end
    end

    // Beat packing
    always @(posedge clk) begin
        beat_data <= desc_data;
        if (beat_slot[0])
            assembled[63:0] <= beat_data;
        if (beat_slot[1])
            assembled[127:64] <= beat_data;
        if (beat_slot[2])
            assembled[191:128] <= beat_data;
    end

    assign desc_ready = ready;
    assign write_valid = beat_slot[3];
    assign write_data = {beat_data, assembled};

endmodule
