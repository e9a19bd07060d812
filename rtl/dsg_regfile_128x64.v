// Bank memory, 128 rows of 64 bits, one read and one write port

module dsg_regfile_128x64 (
    input         clk,
    input         scan_en,
    input         rd_en,
    input  [6:0]  rd_addr,
    output [63:0] rd_data,
    input         wr_en,
    input  [6:0]  wr_addr,
    input  [63:0] wr_data
);

    // Port clocks
    // The macro draws clock power on every edge whatever its enables, so each
    // port clock runs only in cycles with an access on that port. The enables
    // carry no reset, since the macro has no state to clear.
    wire read_clk;
    wire write_clk;

    dsg_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    dsg_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Rows are always written whole, so the mask is tied open
    fakeregfile_128x64 u_mem (
        .rclk      (read_clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wclk      (write_clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
