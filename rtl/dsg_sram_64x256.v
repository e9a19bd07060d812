// Descriptor queue memory, 64 words of 256 bits, one port

module dsg_sram_64x256 (
    input          clk,
    input          en,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    fakeram7_64x256 u_mem (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
