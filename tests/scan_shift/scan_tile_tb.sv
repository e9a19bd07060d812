// Scan flush of the tile's netlist: four chains, one tester clock
`timescale 1ns/1ps

module scan_tile_tb;

    reg tester_clock = 1'b0;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    always #5 tester_clock = ~tester_clock;

    // Functional inputs are held low. Shifting ignores them, and scan_en
    // also holds every clock gate open.
    dsg_tile dut (
        .clk            (tester_clock),
        .rst_n          (1'b0),
        .ring_clk       (tester_clock),
        .tile_id        (2'd0),
        .bcast_valid    (1'b0),
        .bcast_data     (64'd0),
        .contrib_credit (4'd0),
        .bank_valid     (1'b0),
        .bank_data      (35'd0),
        .drain_start    (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_rst_n  (1'b0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_flush #(.CHAINS(4)) u_flush (
        .clock    (tester_clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
