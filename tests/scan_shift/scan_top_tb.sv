// Scan flush of the top's netlist with its tiles: twenty chains, one tester clock
`timescale 1ns/1ps

module scan_top_tb;

    reg tester_clock = 1'b0;
    wire [19:0] scan_in;
    wire [19:0] scan_out;

    always #5 tester_clock = ~tester_clock;

    // Functional inputs are held low. Shifting ignores them, and scan_en
    // also holds every clock gate open.
    dsg_top dut (
        .clk           (tester_clock),
        .rst_n         (1'b0),
        .desc_valid    (1'b0),
        .desc_data     (64'd0),
        .map_ready     (1'b0),
        .ring_clk      (tester_clock),
        .ring_rst_n    (1'b0),
        .ring_in_valid (1'b0),
        .ring_in_data  (8'd0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_flush #(.CHAINS(20)) u_flush (
        .clock    (tester_clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
