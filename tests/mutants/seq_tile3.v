// Sequencer of tile 3 with the tile's reset and tile number registers
module seq_tile3 (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          bcast_valid,
    input  [63:0]  bcast_data,
    output         bcast_ready,
    input  [5:0]   last_column,
    input  [5:0]   last_row,
    input  [15:0]  delay_origin,
    input  [15:0]  doppler_origin,
    input          room,
    input          work_pending,
    output [1:0]   issue,
    output [1:0]   facet_valid,
    output [5:0]   facet_column0,
    output [5:0]   facet_column1,
    output [5:0]   facet_row,
    output [12:0]  facet_q0,
    output [12:0]  facet_q1,
    output [207:0] coefficients,
    output [16:0]  delay_offset,
    output [16:0]  doppler_offset,
    input          pipes_active,
    output         period_end,
    output         busy
);

    reg       core_rst_n;
    reg [1:0] tile_number;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
        tile_number <= 2'd3;
    end

    dsg_tile_seq u_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .tile_id        (tile_number),
        .bcast_valid    (bcast_valid),
        .bcast_data     (bcast_data),
        .bcast_ready    (bcast_ready),
        .last_column    (last_column),
        .last_row       (last_row),
        .delay_origin   (delay_origin),
        .doppler_origin (doppler_origin),
        .room           (room),
        .work_pending   (work_pending),
        .issue          (issue),
        .facet_valid    (facet_valid),
        .facet_column0  (facet_column0),
        .facet_column1  (facet_column1),
        .facet_row      (facet_row),
        .facet_q0       (facet_q0),
        .facet_q1       (facet_q1),
        .coefficients   (coefficients),
        .delay_offset   (delay_offset),
        .doppler_offset (doppler_offset),
        .pipes_active   (pipes_active),
        .period_end     (period_end),
        .busy           (busy)
    );

endmodule
