// Slope table memory, 256 words of 32 bits, one port

module dsg_sram_256x32 (
    input         clk,
    input         en,
    input         we,
    input  [7:0]  addr,
    input  [31:0] wdata,
    output [31:0] rdata
);

    fakeram7_256x32 u_mem (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
