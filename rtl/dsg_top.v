// The diffuse-scatter generator places four scatter tiles around the
// crossbar. The top queues descriptors and broadcasts them to the tiles,
// decides when the banks drain into the map buffer, streams the map, and
// holds the first node of the configuration ring.
module dsg_top (
    input          clk,
    input          rst_n,
    input          desc_valid,
    input  [63:0]  desc_data,
    output         desc_ready,
    output         map_valid,
    output [127:0] map_data,
    output         map_last,
    input          map_ready,
    input          ring_clk,
    input          ring_rst_n,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,
    input          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [19:0]  scan_out
);

    // Core reset
    // The tiles register their reset once more, so the top's own core reset
    // takes one more stage here and both levels leave reset on one edge.
    wire sync_rst_n;
    reg  tile_rst_n;
    reg  core_rst_n;

    dsg_reset_sync u_core_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (sync_rst_n)
    );

    always @(posedge clk) begin
        tile_rst_n <= sync_rst_n;
        core_rst_n <= tile_rst_n;
    end

    // Descriptor input and queue
    wire         queue_write;
    wire [255:0] queue_write_data;
    wire         queue_read_request;
    wire         queue_read_grant;
    wire         queue_read_valid;
    wire [255:0] queue_read_data;
    wire [6:0]   queued;
    wire         queue_occupied;

    // The port registers clear one edge after core_rst_n falls, so the
    // handshake outputs are also gated by it. No beat is then taken in the
    // first cycle of the internal reset.
    wire desc_in_ready;
    wire map_out_valid;

    assign desc_ready = desc_in_ready && core_rst_n;
    assign map_valid = map_out_valid && core_rst_n;

    dsg_desc_in u_desc_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_in_ready),
        .queue_release (queue_read_grant),
        .write_valid   (queue_write),
        .write_data    (queue_write_data)
    );

    dsg_desc_queue u_queue (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .write_valid  (queue_write),
        .write_data   (queue_write_data),
        .read_request (queue_read_request),
        .read_grant   (queue_read_grant),
        .read_valid   (queue_read_valid),
        .read_data    (queue_read_data),
        .queued       (queued)
    );

    assign queue_occupied = queued != 7'd0;

    // Broadcast
    wire        broadcast_enable;
    wire [3:0]  bcast_ready;
    wire        bcast_valid;
    wire [63:0] bcast_data;
    wire        period_end;
    wire        bcast_busy;

    dsg_bcast u_bcast (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .enable         (broadcast_enable),
        .tile_ready     (bcast_ready),
        .queue_write    (queue_write),
        .queue_occupied (queue_occupied),
        .read_request   (queue_read_request),
        .read_valid     (queue_read_valid),
        .read_data      (queue_read_data),
        .bcast_valid    (bcast_valid),
        .bcast_data     (bcast_data),
        .period_end     (period_end),
        .busy           (bcast_busy)
    );

    // Period control and map buffer
    wire [3:0]   tile_done;
    wire         xbar_empty;
    wire [3:0]   drain_valid;
    wire [127:0] drain_data;
    wire         drain_start;
    wire         drain_write;
    wire [8:0]   drain_row;
    wire         map_start;
    wire         map_free;
    wire         map_busy;
    wire         clearing;
    wire         period_busy;

    dsg_period_ctrl u_period (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .tile_done        (tile_done),
        .xbar_empty       (xbar_empty),
        .drain_valid      (drain_valid),
        .period_end       (period_end),
        .map_free         (map_free),
        .broadcast_enable (broadcast_enable),
        .drain_start      (drain_start),
        .drain_write      (drain_write),
        .drain_row        (drain_row),
        .map_start        (map_start),
        .clearing         (clearing),
        .period_busy      (period_busy)
    );

    dsg_map_out u_map (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .drain_data  (drain_data),
        .drain_write (drain_write),
        .drain_row   (drain_row),
        .map_start   (map_start),
        .map_free    (map_free),
        .map_busy    (map_busy),
        .map_valid   (map_out_valid),
        .map_data    (map_data),
        .map_last    (map_last),
        .map_ready   (map_ready)
    );

    // Crossbar
    wire [3:0]   contrib_valid;
    wire [139:0] contrib_data;
    wire [15:0]  contrib_credit;
    wire [3:0]   bank_valid;
    wire [139:0] bank_data;

    dsg_xbar u_xbar (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (contrib_valid),
        .in_data   (contrib_data),
        .credit    (contrib_credit),
        .out_valid (bank_valid),
        .out_data  (bank_data),
        .empty     (xbar_empty)
    );

    // Ring node 0 and top registers
    wire        reg_req;
    wire        reg_write;
    wire [11:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        ring0_valid;
    wire [7:0]  ring0_data;
    wire        ring0_rst_n;

    dsg_ring_node #(
        .TILE (0)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_in_rst_n  (ring_rst_n),
        .ring_out_valid (ring0_valid),
        .ring_out_data  (ring0_data),
        .ring_out_rst_n (ring0_rst_n),
        .node_id        (3'd0),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .busy           (1'b0),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata)
    );

    dsg_top_regs u_regs (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .queued      (queued),
        .bcast_busy  (bcast_busy),
        .xbar_empty  (xbar_empty),
        .period_busy (period_busy),
        .clearing    (clearing),
        .map_busy    (map_busy),
        .map_start   (map_start)
    );

    // Scatter tiles
    wire       ring1_valid;
    wire [7:0] ring1_data;
    wire       ring1_rst_n;
    wire       ring2_valid;
    wire [7:0] ring2_data;
    wire       ring2_rst_n;
    wire       ring3_valid;
    wire [7:0] ring3_data;
    wire       ring3_rst_n;
    wire       ring4_valid;
    wire [7:0] ring4_data;
    wire       ring4_rst_n;
    wire [15:0] tile_scan_out;

    dsg_tile u_tile0 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .ring_clk       (ring_clk),
        .tile_id        (2'd0),
        .bcast_valid    (bcast_valid),
        .bcast_data     (bcast_data),
        .bcast_ready    (bcast_ready[0]),
        .contrib_valid  (contrib_valid[0]),
        .contrib_data   (contrib_data[34:0]),
        .contrib_credit (contrib_credit[3:0]),
        .bank_valid     (bank_valid[0]),
        .bank_data      (bank_data[34:0]),
        .drain_start    (drain_start),
        .drain_valid    (drain_valid[0]),
        .drain_data     (drain_data[31:0]),
        .tile_done      (tile_done[0]),
        .ring_in_valid  (ring0_valid),
        .ring_in_data   (ring0_data),
        .ring_in_rst_n  (ring0_rst_n),
        .ring_out_valid (ring1_valid),
        .ring_out_data  (ring1_data),
        .ring_out_rst_n (ring1_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (tile_scan_out[3:0])
    );

    dsg_tile u_tile1 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .ring_clk       (ring_clk),
        .tile_id        (2'd1),
        .bcast_valid    (bcast_valid),
        .bcast_data     (bcast_data),
        .bcast_ready    (bcast_ready[1]),
        .contrib_valid  (contrib_valid[1]),
        .contrib_data   (contrib_data[69:35]),
        .contrib_credit (contrib_credit[7:4]),
        .bank_valid     (bank_valid[1]),
        .bank_data      (bank_data[69:35]),
        .drain_start    (drain_start),
        .drain_valid    (drain_valid[1]),
        .drain_data     (drain_data[63:32]),
        .tile_done      (tile_done[1]),
        .ring_in_valid  (ring1_valid),
        .ring_in_data   (ring1_data),
        .ring_in_rst_n  (ring1_rst_n),
        .ring_out_valid (ring2_valid),
        .ring_out_data  (ring2_data),
        .ring_out_rst_n (ring2_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (tile_scan_out[7:4])
    );

    dsg_tile u_tile2 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .ring_clk       (ring_clk),
        .tile_id        (2'd2),
        .bcast_valid    (bcast_valid),
        .bcast_data     (bcast_data),
        .bcast_ready    (bcast_ready[2]),
        .contrib_valid  (contrib_valid[2]),
        .contrib_data   (contrib_data[104:70]),
        .contrib_credit (contrib_credit[11:8]),
        .bank_valid     (bank_valid[2]),
        .bank_data      (bank_data[104:70]),
        .drain_start    (drain_start),
        .drain_valid    (drain_valid[2]),
        .drain_data     (drain_data[95:64]),
        .tile_done      (tile_done[2]),
        .ring_in_valid  (ring2_valid),
        .ring_in_data   (ring2_data),
        .ring_in_rst_n  (ring2_rst_n),
        .ring_out_valid (ring3_valid),
        .ring_out_data  (ring3_data),
        .ring_out_rst_n (ring3_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (tile_scan_out[11:8])
    );

    dsg_tile u_tile3 (
        .clk            (clk),
        .rst_n          (tile_rst_n),
        .ring_clk       (ring_clk),
        .tile_id        (2'd3),
        .bcast_valid    (bcast_valid),
        .bcast_data     (bcast_data),
        .bcast_ready    (bcast_ready[3]),
        .contrib_valid  (contrib_valid[3]),
        .contrib_data   (contrib_data[139:105]),
        .contrib_credit (contrib_credit[15:12]),
        .bank_valid     (bank_valid[3]),
        .bank_data      (bank_data[139:105]),
        .drain_start    (drain_start),
        .drain_valid    (drain_valid[3]),
        .drain_data     (drain_data[127:96]),
        .tile_done      (tile_done[3]),
        .ring_in_valid  (ring3_valid),
        .ring_in_data   (ring3_data),
        .ring_in_rst_n  (ring3_rst_n),
        .ring_out_valid (ring4_valid),
        .ring_out_data  (ring4_data),
        .ring_out_rst_n (ring4_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (tile_scan_out[15:12])
    );

    // Ring output register, reset along the ring with the last node
    reg       ring_out_valid_q;
    reg [7:0] ring_out_data_q;

    always @(posedge ring_clk) begin
        if (!ring4_rst_n)
            ring_out_valid_q <= 1'b0;
        else
            ring_out_valid_q <= ring4_valid;
        ring_out_data_q <= ring4_data;
    end

    assign ring_out_valid = ring_out_valid_q;
    assign ring_out_data = ring_out_data_q;

    // Scan chains 4 to 19 run through the tiles. The flow stitches the top's
    // own chains 0 to 3.
    assign scan_out = {tile_scan_out, 4'b0000};

endmodule
