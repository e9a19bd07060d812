// The map buffer holds one drained map in two 256x128 SRAMs and streams it on
// the map link. A drain step writes row k with the four banks' lanes rotated
// by g(k) = (3 k[0] + 2 k[1] + 2 k[2] + k[5]) mod 4, so that lane l carries
// bin 4k + l. Reads have one cycle of latency, so an output register and one
// skid register keep a beat going every cycle while map_ready stays high.
module dsg_map_out (
    input              clk,
    input              rst_n,
    input              scan_en,
    input  [127:0]     drain_data,
    input              drain_write,
    input  [8:0]       drain_row,
    input              map_start,
    output             map_free,
    output reg         map_busy,
    output reg         map_valid,
    output reg [127:0] map_data,
    output reg         map_last,
    input              map_ready
);

    reg [127:0] drain_q;
    reg         reading;
    reg [8:0]   read_row;
    reg         in_flight;
    reg         in_flight_last;
    reg         in_flight_upper;
    reg         skid_valid;
    reg [127:0] skid_data;
    reg         skid_last;

    // Drain data, registered at the port
    always @(posedge clk) begin
        drain_q <= drain_data;
    end

    // Lane rotation
    wire [1:0]  rotation = {drain_row[1] ^ drain_row[2], drain_row[5]} + {2{drain_row[0]}};
    reg [127:0] row_data;

    always @(*) begin
        case (rotation)
            2'd0: row_data = drain_q;
            2'd1: row_data = {drain_q[31:0], drain_q[127:32]};
            2'd2: row_data = {drain_q[63:0], drain_q[127:64]};
            default: row_data = {drain_q[95:0], drain_q[127:96]};
        endcase
    end

    // Read issue
    // A read may issue when the beats held and in flight, less one taken
    // now, leave room for its data in the output and skid registers.
    wire       take = map_valid & map_ready;
    wire [1:0] fill = {1'b0, map_valid} + {1'b0, skid_valid} + {1'b0, in_flight};
    wire       space = (fill < 2'd2) | ((fill == 2'd2) & take);
    wire       read_issue = reading & space;

    // map_ready arrives late in the cycle, so the period controller sees the
    // end of a map only through map_busy, one cycle after the last beat.
    assign map_free = ~map_busy;

    // Map SRAMs, rows 0 to 255 and 256 to 511
    wire [7:0]   address = drain_write ? drain_row[7:0] : read_row[7:0];
    wire         lower_enable = drain_write ? ~drain_row[8] : read_issue & ~read_row[8];
    wire         upper_enable = drain_write ? drain_row[8] : read_issue & read_row[8];
    wire         lower_clock = drain_write ? ~drain_row[8] : reading & ~read_row[8];
    wire         upper_clock = drain_write ? drain_row[8] : reading & read_row[8];
    wire [127:0] lower_rdata;
    wire [127:0] upper_rdata;

    dsg_sram_256x128 u_map_sram0 (
        .clk      (clk),
        .scan_en  (scan_en),
        .clock_en (lower_clock),
        .en       (lower_enable),
        .we       (drain_write),
        .addr     (address),
        .wdata    (row_data),
        .rdata    (lower_rdata)
    );

    dsg_sram_256x128 u_map_sram1 (
        .clk      (clk),
        .scan_en  (scan_en),
        .clock_en (upper_clock),
        .en       (upper_enable),
        .we       (drain_write),
        .addr     (address),
        .wdata    (row_data),
        .rdata    (upper_rdata)
    );

    wire [127:0] read_word = in_flight_upper ? upper_rdata : lower_rdata;
    wire         output_free = ~map_valid | take;

    // Stream control
    always @(posedge clk) begin
        if (!rst_n) begin
            map_busy <= 1'b0;
            reading <= 1'b0;
            read_row <= 9'd0;
            in_flight <= 1'b0;
            skid_valid <= 1'b0;
            map_valid <= 1'b0;
            map_last <= 1'b0;
        end else begin
            if (map_start) begin
                map_busy <= 1'b1;
                reading <= 1'b1;
                read_row <= 9'd0;
            end else begin
                if (take & map_last)
                    map_busy <= 1'b0;
                if (read_issue) begin
                    read_row <= read_row + 9'd1;
                    if (read_row == 9'd511)
                        reading <= 1'b0;
                end
            end

            in_flight <= read_issue;

            if (output_free) begin
                if (skid_valid) begin
                    map_valid <= 1'b1;
                    map_last <= skid_last;
                    skid_valid <= in_flight;
                end else begin
                    map_valid <= in_flight;
                    map_last <= in_flight & in_flight_last;
                end
            end else if (in_flight) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // Stream data
    always @(posedge clk) begin
        if (read_issue) begin
            in_flight_last <= (read_row == 9'd511);
            in_flight_upper <= read_row[8];
        end

        if (output_free & skid_valid)
            map_data <= skid_data;
        else if (output_free & in_flight)
            map_data <= read_word;

        if (in_flight & ~(output_free & ~skid_valid)) begin
            skid_data <= read_word;
            skid_last <= in_flight_last;
        end
    end

endmodule
