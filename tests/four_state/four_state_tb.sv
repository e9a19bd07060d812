// Four-state run of the RTL top: no control output is unknown after reset
`timescale 1ns/1ps

module four_state_tb;

    localparam integer WATCHDOG_CYCLES = 60000;
    localparam integer ERROR_PRINT_LIMIT = 20;
    localparam [2:0] ALL_TILES = 3'd7;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg          desc_valid = 1'b0;
    reg  [63:0]  desc_data = 64'd0;
    wire         desc_ready;
    wire         map_valid;
    wire [127:0] map_data;
    wire         map_last;
    reg          map_ready = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [19:0]  scan_out;

    dsg_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .desc_valid     (desc_valid),
        .desc_data      (desc_data),
        .desc_ready     (desc_ready),
        .map_valid      (map_valid),
        .map_data       (map_data),
        .map_last       (map_last),
        .map_ready      (map_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // Clocks
    // The ring clock starts at an odd offset, so that it keeps no fixed phase
    // against clk.
    always #0.4445 clk = ~clk;

    initial begin
        #1.3;
        forever begin
            ring_clk = 1'b1;
            #2.0;
            ring_clk = 1'b0;
            #2.0;
        end
    end

    // Resets at their minimum lengths, both from time zero
    reg core_released = 1'b0;
    reg ring_released = 1'b0;

    initial begin
        #24.0;
        rst_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        repeat (2) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        ring_released <= 1'b1;
    end

    // Control outputs
    wire [3:0] bcast_ready = {dut.u_tile3.bcast_ready, dut.u_tile2.bcast_ready,
                              dut.u_tile1.bcast_ready, dut.u_tile0.bcast_ready};
    wire [3:0] contrib_valid = {dut.u_tile3.contrib_valid, dut.u_tile2.contrib_valid,
                                dut.u_tile1.contrib_valid, dut.u_tile0.contrib_valid};
    wire [3:0] tile_done = {dut.u_tile3.tile_done, dut.u_tile2.tile_done,
                            dut.u_tile1.tile_done, dut.u_tile0.tile_done};
    wire [3:0] drain_valid = {dut.u_tile3.drain_valid, dut.u_tile2.drain_valid,
                              dut.u_tile1.drain_valid, dut.u_tile0.drain_valid};
    wire [3:0] tile_ring_valid = {dut.u_tile3.ring_out_valid, dut.u_tile2.ring_out_valid,
                                  dut.u_tile1.ring_out_valid, dut.u_tile0.ring_out_valid};
    wire [3:0] tile_ring_rst_n = {dut.u_tile3.ring_out_rst_n, dut.u_tile2.ring_out_rst_n,
                                  dut.u_tile1.ring_out_rst_n, dut.u_tile0.ring_out_rst_n};

    integer unknowns = 0;
    integer contributions = 0;
    integer core_checks = 0;
    integer ring_checks = 0;

    task check(input [8*24-1:0] name, input integer tile, input value);
        begin
            if (value !== 1'b0 && value !== 1'b1) begin
                unknowns = unknowns + 1;
                if (unknowns <= ERROR_PRINT_LIMIT) begin
                    if (tile < 0) begin
                        $display("UNKNOWN at %0.3f ns: %0s is %b", $realtime, name, value);
                    end else begin
                        $display("UNKNOWN at %0.3f ns: u_tile%0d.%0s is %b", $realtime, tile, name, value);
                    end
                end
            end
        end
    endtask

    // Each output is checked in every cycle of its clock once both resets
    // have been released.
    integer core_index;
    integer ring_index;

    always @(negedge clk) begin
        if (core_released && ring_released) begin
            core_checks = core_checks + 1;
            check("desc_ready", -1, desc_ready);
            check("map_valid", -1, map_valid);
            check("map_last", -1, map_last);
            for (core_index = 0; core_index < 20; core_index = core_index + 1) begin
                check("scan_out", -1, scan_out[core_index]);
            end
            for (core_index = 0; core_index < 4; core_index = core_index + 1) begin
                contributions = contributions + (contrib_valid[core_index] === 1'b1);
                check("bcast_ready", core_index, bcast_ready[core_index]);
                check("contrib_valid", core_index, contrib_valid[core_index]);
                check("tile_done", core_index, tile_done[core_index]);
                check("drain_valid", core_index, drain_valid[core_index]);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (core_released && ring_released) begin
            ring_checks = ring_checks + 1;
            check("ring_out_valid", -1, ring_out_valid);
            for (ring_index = 0; ring_index < 4; ring_index = ring_index + 1) begin
                check("ring_out_valid", ring_index, tile_ring_valid[ring_index]);
                check("ring_out_rst_n", ring_index, tile_ring_rst_n[ring_index]);
            end
        end
    end

    // Ring master
    // Every write goes to all tiles, and every read to one tile. A frame comes
    // back six cycles after it was sent, and one that was refused is sent
    // again.
    reg [55:0] frames [$];
    integer    pending = 0;
    integer    reads_taken = 0;
    reg [31:0] read_data;

    task ring_write(input [11:0] address, input [31:0] data);
        begin
            frames.push_back({1'b0, ALL_TILES, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00});
            pending = pending + 1;
        end
    endtask

    reg [55:0] sending;
    integer    sent_bytes = 7;
    integer    gap = 0;

    always @(posedge ring_clk) begin
        if (!ring_released) begin
            ring_in_valid <= 1'b0;
        end else if (sent_bytes < 7) begin
            ring_in_valid <= 1'b1;
            ring_in_data <= sending[55 - 8 * sent_bytes -: 8];
            sent_bytes = sent_bytes + 1;
        end else if (gap == 0 && frames.size() > 0) begin
            sending = frames.pop_front();
            ring_in_valid <= 1'b1;
            ring_in_data <= sending[55:48];
            sent_bytes = 1;
            gap = 1;
        end else begin
            ring_in_valid <= 1'b0;
            gap = 0;
        end
    end

    reg [55:0] returning;
    integer    returned_bytes = 0;
    integer    refused = 0;

    always @(posedge ring_clk) begin
        if (ring_released && ring_out_valid === 1'b1) begin
            returning = {returning[47:0], ring_out_data};
            returned_bytes = returned_bytes + 1;
            if (returned_bytes == 7) begin
                if (returning[55]) begin
                    if (returning[returning[54:52]] !== 1'b1) begin
                        frames.push_back({returning[55:40], 40'd0});
                        refused = refused + 1;
                    end else begin
                        read_data = {returning[15:8], returning[23:16], returning[31:24], returning[39:32]};
                        reads_taken = reads_taken + 1;
                    end
                end else if (returning[4:1] != 4'b1111) begin
                    frames.push_back({returning[55:8], 8'h00});
                    refused = refused + 1;
                end else begin
                    pending = pending - 1;
                end
            end
        end else begin
            returned_bytes = 0;
        end
    end

    // Descriptor link
    reg [63:0] beats [$];

    task descriptor(input [63:0] delay, input [63:0] doppler, input [63:0] slope, input [63:0] gain);
        begin
            beats.push_back(delay);
            beats.push_back(doppler);
            beats.push_back(slope);
            beats.push_back(gain);
        end
    endtask

    always @(posedge clk) begin
        if (desc_valid && desc_ready) begin
            void'(beats.pop_front());
        end
        desc_valid <= beats.size() > 0;
        if (beats.size() > 0) begin
            desc_data <= beats[0];
        end
    end

    // Map link
    integer map_beats = 0;
    reg     map_done = 1'b0;

    always @(posedge clk) begin
        map_ready <= core_released;
        if (map_valid === 1'b1 && map_ready) begin
            map_beats = map_beats + 1;
            if (map_last === 1'b1) begin
                map_done <= 1'b1;
            end
        end
    end

    // Tile STATUS
    // A register is read by two frames to its node: the first starts the
    // read, and the second brings its data back. Bit 3, the saturation flag,
    // must be known and clear after reset, and bits 31:4 read 0.
    integer status_reads = 0;

    task read_tile_status(input integer tile);
        integer taken;
        begin
            taken = reads_taken;
            frames.push_back({1'b1, tile[2:0] + 3'd1, 12'h007, 40'd0});
            wait (reads_taken == taken + 1);
            frames.push_back({1'b1, tile[2:0] + 3'd1, 12'h007, 40'd0});
            wait (reads_taken == taken + 2);
            status_reads = status_reads + 1;
            if (read_data[3] !== 1'b0 || read_data[31:4] !== 28'd0 || ^read_data[2:0] === 1'bx) begin
                unknowns = unknowns + 1;
                $display("UNKNOWN at %0.3f ns: u_tile%0d STATUS reads %b, expected bits 31:3 at 0", $realtime,
                         tile, read_data);
            end
        end
    endtask

    integer tile_index;

    // Stimulus
    // Slope tables are not reset, so they are loaded before any descriptor.
    integer entry;
    integer seed = 1;
    integer cycles = 0;

    always @(posedge clk) begin
        cycles = cycles + 1;
        if (cycles > WATCHDOG_CYCLES) begin
            $display("four-state run: watchdog after %0d clk cycles", WATCHDOG_CYCLES);
            finish_run(1);
        end
    end

    initial begin
        wait (core_released && ring_released);
        repeat (4) @(posedge ring_clk);
        for (tile_index = 0; tile_index < 4; tile_index = tile_index + 1) begin
            read_tile_status(tile_index);
        end

        // Grid of 8 x 8 facets, floor, slope shift, weights and slopes
        ring_write(12'h000, 32'h0000_0707);
        ring_write(12'h003, 32'd200);
        ring_write(12'h004, 32'd4);
        for (entry = 0; entry < 64; entry = entry + 1) begin
            ring_write(12'h100 + entry, 255 - 3 * entry);
        end
        for (entry = 0; entry < 512; entry = entry + 1) begin
            ring_write(12'h200 + entry, $random(seed));
        end
        wait (pending == 0);

        // Two descriptors, the second ending the period. Each beat lists its
        // fields from the top bit down.
        descriptor({16'sd0, 16'sd512, 16'sd1024, 16'sd2560},
                   {16'sd0, 16'sd256, 16'sd0, 16'sd768},
                   {16'sd512, 16'sd0, 16'sd0, 16'sd0},
                   {15'd0, 1'b0, 16'sd8, 16'sd16, 16'sd300});
        descriptor({16'sd4, 16'sd1024, 16'sd512, 16'sd3000},
                   {16'sd0, 16'sd0, 16'sd256, 16'sd1200},
                   {16'sd0, -16'sd300, 16'sd0, 16'sd200},
                   {15'd0, 1'b1, -16'sd8, 16'sd0, 16'sd500});
        wait (map_done);
        repeat (200) @(posedge clk);
        for (tile_index = 0; tile_index < 4; tile_index = tile_index + 1) begin
            read_tile_status(tile_index);
        end
        finish_run(0);
    end

    task finish_run(input integer timed_out);
        begin
            $display("four-state run: %0d clk and %0d ring_clk cycles checked, %0d ring frames refused and sent again",
                     core_checks, ring_checks, refused);
            $display("four-state run: %0d contributions, %0d map beats, %0d tile STATUS reads",
                     contributions, map_beats, status_reads);
            if (timed_out != 0 || unknowns != 0) begin
                $display("unknown control outputs: %0d", unknowns);
                $error("FOUR STATE FAIL");
            end else begin
                $display("FOUR STATE PASS");
            end
            $finish;
        end
    endtask

endmodule
