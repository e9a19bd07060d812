// Descriptor queue memory, 64 words of 256 bits, one port

module dsg_sram_64x256 (
    input          clk,
    input          scan_en,
    input          en,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    // Memory clock
    // The macro draws clock power on every edge whatever its enable, so its
    // clock runs only in access cycles. The enable carries no reset, since
    // the macro has no state to clear.
    wire gated_clk;

    dsg_clock_gate u_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    fakeram7_64x256 u_mem (
        .clk     (gated_clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
