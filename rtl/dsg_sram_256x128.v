// Map buffer memory, 256 words of 128 bits, one port

module dsg_sram_256x128 (
    input          clk,
    input          scan_en,
    input          clock_en,
    input          en,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    // Memory clock
    // The macro draws clock power on every edge whatever its enable, so its
    // clock runs only in cycles that may access it. The caller raises
    // clock_en in every cycle with en, and in a few more: en follows the map
    // port's ready, which comes too late for the gate's setup. The enable
    // carries no reset, since the macro has no state to clear.
    wire gated_clk;

    dsg_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_en),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    fakeram_256x128 u_mem (
        .clk     (gated_clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
